#!/bin/bash
# Proves a patched copy of the design equal to the original, from a reset, at
# the outputs of a proof module. Inputs come from the environment: TOP,
# GOLDEN_DIR, CANDIDATE_DIR, FILES (relative to both copies), BOXES, RESET,
# RESET_CYCLES, CELL_LIBS, THREADS, BUDGET and WORK_DIR.
set -euo pipefail

# eqcheck refuses paths through links and inputs in its own folder.
mkdir -p "$WORK_DIR"
work=$(realpath "$WORK_DIR")
rm -rf "$work"/{ref,net,stages,job.yaml,report.json,eq.log,ref.log,synth.log,eqcheck.out}
mkdir -p "$work/ref" "$work/net"

libs=()
for lib in $CELL_LIBS; do
  libs+=(--lib "$lib")
done
for box in ${BOXES:-}; do
  libs+=(--blackbox "$box")
done

# The original is the reference. The patched copy is synthesized, and
# synthesis proves its own netlist against that copy's RTL.
(cd "$GOLDEN_DIR" && gatesyn ref --top "$TOP" "${libs[@]}" --ignore-assertions -I rtl \
  --findings "$work/ref/findings.txt" -o "$work/ref/ref.v" $FILES) > "$work/ref.log" 2>&1
(cd "$CANDIDATE_DIR" && gatesyn --top "$TOP" "${libs[@]}" --ignore-assertions -I rtl --threads "$THREADS" \
  --same-polarity --stages "$work/stages" -o "$work/net/net.v" $FILES) > "$work/synth.log" 2>&1
grep -h 'PROOF-001' "$work/synth.log"

golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/ref/findings.txt"; then
  golden_x=dont_care
fi
liberty=$(for lib in $CELL_LIBS; do printf "'%s', " "$(realpath "$lib")"; done)
sed -e "s|@DESIGN@|$TOP|" -e "s|@LIBERTY@|${liberty%, }|" -e "s|@GOLDEN_X@|$golden_x|" \
    -e "s|@RESET@|$RESET|" -e "s|@RESET_CYCLES@|$RESET_CYCLES|" -e "s|@THREADS@|$THREADS|" \
    -e "s|@BUDGET@|$BUDGET|" tools/eq/mutant_job.yaml.in > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -h 'Verdict' eqcheck.out
exit $status
