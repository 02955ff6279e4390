#!/bin/bash
# Spare use on the base layout and on edited copies

pnr_dir=$1
out_dir=$2
listing=$pnr_dir/spare_cells.txt
for file in "$listing" "$pnr_dir/final.v" "$pnr_dir/final.def"; do
  [ -f "$file" ] || { echo "spare-table-used-check: FAILED, no $file"; exit 1; }
done
mkdir -p "$out_dir"
failed=0

# Run the table on one layout and compare its lines with the expected ones
check() {
  local layout=$1 name=$2
  shift 2
  echo "spare-table-used-check: $name from $layout"
  if ! python3 scripts/spare_table.py "$listing" --layout "$layout" --output "$out_dir/$name.rst" > "$out_dir/$name.log" 2>&1; then
    tail -n 5 "$out_dir/$name.log"
    echo "spare-table-used-check: FAILED, $name did not run"
    failed=1
    return
  fi
  grep -E ' [0-9]+ used|: used |WARNING' "$out_dir/$name.log"
  for line in "$@"; do
    if ! grep -qxF "$line" "$out_dir/$name.log"; then
      echo "spare-table-used-check: FAILED, $name lacks the line: $line"
      failed=1
      return
    fi
  done
  echo "spare-table-used-check: $name as expected"
}

# Edit a copy and make sure the edit took
edit() {
  local source=$1 copy=$2
  shift 2
  sed "$@" "$source" > "$copy"
  if cmp -s "$source" "$copy"; then
    echo "spare-table-used-check: FAILED, the edit of $copy did not take"
    exit 1
  fi
}

all_free="spare_table: 80 groups, 1120 spare cells, 0 used, 1120 free, written to"
one_used="spare_table: 80 groups, 1120 spare cells, 1 used, 1119 free, written to"

# Check the base layout, every spare free
check "$pnr_dir/final.v" base_netlist "$all_free $out_dir/base_netlist.rst"
check "$pnr_dir/final.def" base_def "$all_free $out_dir/base_def.rst"

# Move one input to a logic net
edit "$pnr_dir/final.v" "$out_dir/input_logic.v" \
  -e 's/^\( sg13g2_nand2_1 spare_00_nand2_1_0 (\.A(\)spare_00_low_0)/\1ahb_hsel)/'
check "$out_dir/input_logic.v" input_logic "$one_used $out_dir/input_logic.rst" \
  "spare_table: used spare_00_nand2_1_0: A ahb_hsel, B spare_00_low_0, Y open"
edit "$pnr_dir/final.def" "$out_dir/input_logic.def" \
  -e 's/^\(    - spare_00_low_0 ( spare_00_tie_0 L_LO )\) ( spare_00_nand2_1_0 A )/\1/' \
  -e 's/^\(    - ahb_hsel ( PIN ahb_hsel ) ( input15 A )\)/\1 ( spare_00_nand2_1_0 A )/'
check "$out_dir/input_logic.def" input_logic_def "$one_used $out_dir/input_logic_def.rst" \
  "spare_table: used spare_00_nand2_1_0: A ahb_hsel, B spare_00_low_0, Y open"

# Move one input to the tie net of another group, still free
edit "$pnr_dir/final.v" "$out_dir/input_tie.v" \
  -e 's/^\( sg13g2_nand2_1 spare_00_nand2_1_0 (\.A(\)spare_00_low_0)/\1spare_05_low_2)/'
check "$out_dir/input_tie.v" input_tie "$all_free $out_dir/input_tie.rst"

# Connect one output
edit "$pnr_dir/final.v" "$out_dir/output_logic.v" \
  -e 's/^\( sg13g2_inv_2 spare_00_inv_2_0 (\.A(spare_00_low_1)\));/\1,\n    .Y(eco_spare_net));/'
check "$out_dir/output_logic.v" output_logic "$one_used $out_dir/output_logic.rst" \
  "spare_table: used spare_00_inv_2_0: A spare_00_low_1, Y eco_spare_net"

test $failed -eq 0 && echo "spare-table-used-check: passed" || { echo "spare-table-used-check: FAILED"; exit 1; }
