#!/bin/bash
# Mutant proof against the unmutated RTL

# Case, view of the store banks (macro or memory), work folder, budget in seconds, threads
name=$1
banks=$2
work=$3
budget=$4
threads=$5
root=$PWD
cases=tests/cases/mutants
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
top=$(python3 -c 'import json; print(json.load(open("design.json"))["top"])')
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Fail the case, not only this step, on any setup error
stop() {
  echo "mutant-proof: $name: $1"
  exit 10
}

# Pick the store banks' view
libraries="$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"
models=""
case $banks in
  macro) libraries="$libraries $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib" ;;
  memory) models=$cases/store_bank_model.v ;;
  *) stop "unknown view of the store banks '$banks'" ;;
esac

# Copy the RTL and apply the mutant
rm -rf "$work" && mkdir -p "$work/source" "$work/proof/in" || stop "no work folder $work"
cp --parents $files $models "$work/source/" || stop "copy of the RTL failed"
patch -p1 -s -d "$work/source" < $cases/$name.patch > "$work/patch.log" 2>&1 || stop "the patch does not apply, see $work/patch.log"
mutated=$(for file in $files $models; do printf '%s ' "$work/source/$file"; done)
echo "mutant-proof: $name, store banks as $banks, work folder $work"

# Reference of the unmutated design
gatesyn ref --top $top $(printf -- '--lib %s ' $libraries) --findings "$work/proof/in/reference.found" \
  -o "$work/proof/in/reference.v" $files $models > "$work/reference.log" 2>&1 \
  || { tail -n 20 "$work/reference.log"; stop "no reference"; }

# Synthesize the mutated copy
gatesyn tools/mutant_proof/synth.tcl $top "$work/synth" constraints/func.sdc $threads "$libraries" $mutated \
  > "$work/synth.log" 2>&1 || { tail -n 20 "$work/synth.log"; stop "synthesis failed"; }
cp "$work/synth/$top.v" "$work/proof/in/netlist.v" && cp -r "$work/synth/stages" "$work/proof/in/stages" \
  || stop "no netlist or stages"

# Run the job in the real folder, since the checker refuses a path through a link
cd "$(realpath "$work/proof")" || stop "no proof folder"
python3 "$root/tools/eqcheck/write_job.py" "$root/design.json" in/reference.found --budget $budget \
  --threads $threads $(printf -- '--lib %s ' $libraries) > write_job.log || stop "no job file"
start=$(date +%s)
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
if grep -q "Verdict" run.log; then grep -h "Verdict" run.log | cut -c 1-200; else tail -n 5 run.log; fi
grep -h "Found difference\|diagnosis" run.log | head -n 3 | cut -c 1-200
echo "mutant-proof: $name exit $status after $(( $(date +%s) - start )) s"
exit $status
