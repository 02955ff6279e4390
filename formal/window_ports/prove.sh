#!/usr/bin/env bash
# Port proof of the cross-scan window

set -u
present=$1
out=$2
budget=$3
depth=$4
ports_depth=$5
base=$6
root=$(pwd)
here=$(cd "$(dirname "$0")" && pwd)
formal=$(dirname "$here")
label=${WINDOW_PORTS_LABEL:-window-port-proof}

# Keep the temporary files of ABC on a short path, where it does not hang
export TMPDIR=/tmp

say() {
  echo "$label: $*"
}

# Stop with 1 for a counterexample and with 2 for no answer
stop() {
  say "$2"
  echo "$1" > "$out/result"
  exit "$1"
}

rm -rf "$out"
mkdir -p "$out"
started=$(date +%s)

spend() {
  allowed=$(( budget - ($(date +%s) - started) ))
  test $allowed -gt 0 || stop 2 "FAILED, the budget of $budget s is spent"
}

# Take the earlier form from Git under its own module name
git -C "$root" show "$base:rtl/wtrs_xs_resampler.sv" 2>/dev/null \
  | sed 's/^module wtrs_xs_resampler$/module wtrs_xs_resampler_earlier/' > "$out/earlier.sv"
grep -q '^module wtrs_xs_resampler_earlier$' "$out/earlier.sv" \
  || stop 2 "FAILED, no resampler at $base"

# List the sources of each form, with the proofs' gate in place of the kit gate
sources() {
  python3 - "$root" "$formal/wtrs_clock_gate.sv" "$1" <<'PYTHON'
import json, sys
root, gate, resampler = sys.argv[1:]
files = json.load(open(root + "/design.json"))["files"]
names = {"rtl/wtrs_clock_gate.sv": gate, "rtl/wtrs_xs_resampler.sv": resampler}
print(" ".join(names.get(f, root + "/" + f) for f in files))
PYTHON
}

# Build each form's unit model with every gate as an enable
for form in present earlier; do
  case $form in
    present) top=wtrs_xs_resampler; file=$(realpath "$present") ;;
    earlier) top=wtrs_xs_resampler_earlier; file=$(realpath "$out/earlier.sv") ;;
  esac
  spend
  timeout $allowed yosys -q -l "$out/${form}_model.log" -y "$formal/gate_model.py" -- --top $top --mode plain \
    --unit-gate none --output "$out/$form.il" --map "$out/$form.map" $(sources "$file") > /dev/null 2>&1 \
    || stop 2 "FAILED, no $form model, log in $out/${form}_model.log"
done

# Join the two forms
spend
timeout $allowed yosys -q -l "$out/miter.log" -y "$here/port_model.py" -- --present "$out/present.il" \
  --earlier "$out/earlier.il" --present-map "$out/present.map" --earlier-map "$out/earlier.map" \
  --wrapper "$here/window_ports.sv" --output "$out/miter.il" --pairs "$out/pairs.txt" > /dev/null 2>&1 \
  || stop 2 "FAILED, no port model, log in $out/miter.log"
say "$(sed -n 's/^port model: //p' "$out/miter.log"), reference $base"

# Prove by k-induction. Where only the induction step fails, search for a
# trace from reset, which keeps the register pairs' checks that the shared
# reads depend on.
run_task() {
  spend
  sed -e "s/@DEPTH@/$depth/g" -e "s/@PORTS_DEPTH@/$ports_depth/g" -e "s/@BUDGET@/$allowed/g" \
    "$here/window_ports.sby" > "$out/window_ports.sby"
  start=$(date +%s)
  (cd "$out" && timeout $((allowed + 60)) sby -f window_ports.sby "$1" > "$1.out" 2>&1)
  seconds=$(( $(date +%s) - start ))
  verdict=$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' "$out/$1.out" | tail -n 1)
  if test "$verdict" = FAIL; then
    grep -h 'failed assertion\|counterexample trace' "$out/$1.out" | sed 's/^SBY *[0-9:]* *//'
    stop 1 "FAIL ($1, $seconds s), trace in $out/window_ports_$1/engine_0"
  fi
}

run_task induction
case "$verdict" in
  PASS) say "ports PROVEN by k-induction at depth $depth ($seconds s)" ;;
  UNKNOWN)
    say "the induction step fails at depth $depth ($seconds s), searching $ports_depth cycles from reset"
    run_task ports
    stop 2 "FAILED, undecided: ${verdict:-no answer} within $ports_depth cycles after $seconds s, log in $out/ports.out" ;;
  *) stop 2 "FAILED, induction gave ${verdict:-no answer} after $seconds s, log in $out/induction.out" ;;
esac

say "PASS ($(( $(date +%s) - started )) s)"
echo 0 > "$out/result"
