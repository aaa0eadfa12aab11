#!/bin/bash
# Proves a patched copy of the design equal to the original on Yosys and SBY,
# for mutants that eqcheck leaves undecided. Inputs come from the environment
# as for mutant_proof.sh (TOP, GOLDEN_DIR, CANDIDATE_DIR, FILES, BOXES, RESET,
# RESET_CYCLES, BUDGET and WORK_DIR), and optionally INVARIANTS, a file of
# assertions on the registers of both copies, and MAY_DIFFER, the registers
# that they leave out of the equality of the two copies.
set -euo pipefail

mkdir -p "$WORK_DIR"
work=$(realpath "$WORK_DIR")
rm -rf "$work"/{gold.*,gate.*,pins.json,miter.sv,proof.sby,proof,yosys.log}
root=$(pwd)

# Yosys's ABC hangs with a long TMPDIR.
export TMPDIR=/tmp

# Each copy is flattened with its boxes turned into pins of the proof module,
# and every register is exposed, so that the miter can start both copies from
# one state.
boxes=""
box_cells=""
for box in ${BOXES:-}; do
  boxes+="blackbox $box\$*; "
  box_cells+="t:$box\$* "
done
evert=""
[ -n "$box_cells" ] && evert="expose -evert $box_cells;"
for copy in gold gate; do
  dir=$GOLDEN_DIR
  [ "$copy" = gate ] && dir=$CANDIDATE_DIR
  pins_json=""
  [ "$copy" = gold ] && pins_json="write_json $work/pins.json;"
  (cd "$dir" && yosys -q -l "$work/$copy.log" -p "read_slang -I rtl --ignore-assertions --keep-hierarchy --top $TOP $FILES; hierarchy -top $TOP; proc; \
    $boxes flatten; opt_clean; $evert rename $TOP $copy; hierarchy -top $copy; $pins_json \
    expose -dff; opt_clean; write_rtlil $work/$copy.il; write_json $work/$copy.json") > /dev/null
done

python3 "$root/tools/eq/mutant_miter.py" --gold "$work/gold.json" --gate "$work/gate.json" --pins "$work/pins.json" \
  --clock "${CLOCK:-clk_core}" --reset "$RESET" --reset-cycles "$RESET_CYCLES" \
  --invariants "${INVARIANTS:+$(realpath "$GOLDEN_DIR")/$INVARIANTS}" --may-differ "${MAY_DIFFER:-}" -o "$work/miter.sv"

# k-induction over half cycles. The invariants are proved together with the
# outputs and make the property inductive over a few steps, where abc pdr
# did not finish. Yices is safe here, since no sum is wider than 13 bits.
cat > "$work/proof.sby" <<EOF
[options]
mode prove
depth ${DEPTH:-3}
multiclock on

[engines]
smtbmc yices

[script]
read_rtlil gold.il
read_rtlil gate.il
read_verilog -formal -sv miter.sv
prep -top miter_top

[files]
$work/gold.il
$work/gate.il
$work/miter.sv
EOF

cd "$work"
status=0
timeout "$BUDGET" sby -f proof.sby > sby.log 2>&1 || status=$?
grep -hE 'summary|DONE|Assert failed' sby.log | tail -n 4 || true

# SBY ends with 2 on a run in which the copies differ, and with other codes
# where induction failed or the run broke. Only a finished proof passes.
case $status in
  0) exit 0 ;;
  2) exit 1 ;;
  124) echo "the proof ran past $BUDGET s"; exit 2 ;;
  *) exit 5 ;;
esac
