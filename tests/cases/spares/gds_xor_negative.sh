#!/bin/bash
# GDS XOR on copies with one added box, and on a truncated file

python=$1
source_gds=$2
[ -f "$source_gds" ] || { echo "gds-xor-negative: FAILED, no $source_gds"; exit 1; }
out_dir=$3
mkdir -p "$out_dir"
failed=0

# Make the bad copies
"$python" tests/cases/spares/add_shape.py "$source_gds" "$out_dir/metal2.gds" --layer 10/0 || exit 1
"$python" tests/cases/spares/add_shape.py "$source_gds" "$out_dir/filler.gds" --layer 8/22 || exit 1
head -c 2000000 "$source_gds" > "$out_dir/truncated.gds"

# Run the XOR and expect an exit code, a summary and a table row
expect() {
  local name=$1 copy=$2 method=$3 code=$4 summary=$5 row=$6
  local table=$out_dir/$name.txt
  echo "gds-xor-negative: $name, method $method"
  rm -f "$table"
  "$python" scripts/gds_xor.py "$source_gds" "$copy" --method "$method" --output "$table" > "$out_dir/$name.log" 2>&1
  local status=$?
  grep -E 'summary|FAIL' "$out_dir/$name.log"
  if [ $status -ne "$code" ]; then
    echo "gds-xor-negative: FAILED, $name gave exit $status, not $code"
    failed=1
  elif [ -n "$summary" ] && ! grep -Eq "$summary" "$table"; then
    echo "gds-xor-negative: FAILED, $name lacks the summary $summary"
    failed=1
  elif [ -n "$row" ] && ! grep -Eq "$row" "$table"; then
    echo "gds-xor-negative: FAILED, $name lacks the row $row"
    failed=1
  else
    echo "gds-xor-negative: $name as expected"
  fi
}

# Check that the box on Metal2 is found alone, with its area, by both methods
for method in cells flat; do
  expect "metal2_$method" "$out_dir/metal2.gds" $method 1 \
    '^Summary: 1 of [0-9]+ layers differ: Metal2\.drawing \(10/0\)$' \
    '^ +10/0 +Metal2\.drawing +[0-9]+ +[0-9]+ +1\.0000  differs$'
done

# Check that a layer of one file alone is reported
expect filler "$out_dir/filler.gds" cells 1 \
  '^Summary: 1 of [0-9]+ layers differ: Metal1\.filler \(8/22\)$' \
  '^ +8/22 +Metal1\.filler +0 +1 +1\.0000  differs, only in ECO$'

# Check that a file that cannot be read stops the XOR
expect truncated "$out_dir/truncated.gds" cells 2 "" ""

test $failed -eq 0 && echo "gds-xor-negative: passed" || { echo "gds-xor-negative: FAILED"; exit 1; }
