#!/usr/bin/env bash
# Gate hold proof of one unit

set -u
unit=$1
source=$2
out=$3
budget=$4
depth=$5
frozen=${6:-}
formal=$(cd "$(dirname "$0")" && pwd)
label=${GATE_HOLD_LABEL:-gate-hold-proof}

# Keep the temporary files of ABC on a short path, where it does not hang
export TMPDIR=/tmp

say() {
  echo "$label: $unit $*"
}

# Stop with 1 for a counterexample or a difference and with 2 for no answer,
# so that a negative case can tell the two apart
stop() {
  say "$2"
  echo "$1" > "$out/result"
  exit "$1"
}

rm -rf "$out"
mkdir -p "$out"
started=$(date +%s)

# Track the unit's budget
spend() {
  allowed=$(( budget - ($(date +%s) - started) ))
  test $allowed -gt 0 || stop 2 "FAILED, the budget of $budget s is spent"
}

# List the sources
sources() {
  python3 - "$1" "$formal/wtrs_clock_gate.sv" <<'EOF'
import json, sys
root, gate = sys.argv[1], sys.argv[2]
files = json.load(open(root + "/design.json"))["files"]
print(" ".join(gate if f.endswith("/wtrs_clock_gate.sv") else root + "/" + f for f in files))
EOF
}

files=$(sources "$source") || stop 2 "FAILED, no file list in $source/design.json"

# Build the hold model
spend
timeout $allowed yosys -q -l "$out/hold_model.log" -y "$formal/gate_model.py" -- --top "$unit" --mode hold \
  --output "$out/hold.il" --map "$out/hold.map" $files > /dev/null 2>&1 \
  || stop 2 "FAILED, no hold model, log in $out/hold_model.log"
checks=$(grep -c ' checked ' "$out/hold.map")
bits=$(awk '$3 == "checked" { sum += $2 } END { print sum + 0 }' "$out/hold.map")
test "$checks" -gt 0 || stop 2 "FAILED, no register behind the unit gate"
say "$checks registers ($bits bits) behind u_unit_gate, $(wc -l < "$out/hold.map") in the unit"

# Prove the hold by PDR, then by k-induction
for task in pdr induction; do
  spend
  sed -e "s/@TOP@/$unit/g" -e "s/@BUDGET@/$allowed/g" -e "s/@DEPTH@/$depth/g" "$formal/gate_hold.sby" > "$out/hold.sby"
  start=$(date +%s)
  (cd "$out" && timeout $((allowed + 60)) sby -f hold.sby "$task" > "$task.out" 2>&1)
  seconds=$(( $(date +%s) - start ))
  verdict=$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' "$out/$task.out" | tail -n 1)
  case "$verdict" in
    PASS) say "hold PASS ($task, $seconds s)" ;;
    FAIL)
      grep -h 'failed assertion\|counterexample trace' "$out/$task.out" | sed 's/^SBY *[0-9:]* *//'
      stop 1 "hold FAIL ($task, $seconds s), trace in $out/hold_$task/engine_0" ;;
    *) stop 2 "hold FAILED, $task gave ${verdict:-no answer} after $seconds s, log in $out/$task.out" ;;
  esac
done

if test -z "$frozen"; then
  say "hold PROVEN ($(( $(date +%s) - started )) s)"
  echo 0 > "$out/result"
  exit 0
fi

# Build the plain and frozen models
frozen_files=$(sources "$frozen") || stop 2 "FAILED, no file list in $frozen/design.json"
spend
timeout $allowed yosys -q -l "$out/plain_model.log" -y "$formal/gate_model.py" -- --top "$unit" --mode plain \
  --output "$out/plain.il" --map "$out/plain.map" $files > /dev/null 2>&1 \
  || stop 2 "FAILED, no plain model, log in $out/plain_model.log"
spend
timeout $allowed yosys -q -l "$out/frozen_model.log" -y "$formal/gate_model.py" -- --top "$unit" --mode plain \
  --output "$out/frozen.il" --map "$out/frozen.map" $frozen_files > /dev/null 2>&1 \
  || stop 2 "FAILED, no frozen model, log in $out/frozen_model.log"

# Compare the registers by name and width
if ! diff <(cut -d ' ' -f 1,2 "$out/frozen.map") <(cut -d ' ' -f 1,2 "$out/plain.map") > "$out/registers.diff"; then
  stop 1 "equivalence FAIL, the registers differ from the frozen RTL, see $out/registers.diff"
fi

# Prove the two models equal
sed "s/@TOP@/$unit/g" "$formal/gate_equiv.ys" > "$out/equiv.ys"
spend
start=$(date +%s)
(cd "$out" && timeout $allowed yosys -q -l equiv.log equiv.ys > /dev/null 2>&1)
status=$?
seconds=$(( $(date +%s) - start ))
if test $status -ne 0; then
  unproven=$(sed -n 's/.* and \([0-9]*\) are unproven.*/\1/p' "$out/equiv.log" | tail -n 1)
  stop 2 "equivalence FAILED, exit $status after $seconds s, ${unproven:-no count of} unproven pairs, log in $out/equiv.log"
fi
pairs=$(sed -n 's/.*Of those cells \([0-9]*\) are proven.*/\1/p' "$out/equiv.log" | tail -n 1)
say "equivalence PASS ($pairs pairs proven, $(wc -l < "$out/plain.map") registers paired, $seconds s)"

say "PROVEN ($(( $(date +%s) - started )) s)"
echo 0 > "$out/result"
