#!/bin/bash
# Exit 0: equivalent, 1: a difference found, 2: no decision.
set -euo pipefail

# A step that breaks must not end with exit 1, which stands for a difference.
trap 'echo "register proof: no decision"; exit 2' ERR

root=$(pwd)
golden=$(realpath "$GOLDEN_DIR")
candidate=$(realpath "$CANDIDATE_DIR")

no_decision() {
  echo "$1"
  echo "register proof: no decision"
  exit 2
}

# eqcheck refuses paths through links and inputs in its own folder.
mkdir -p "$WORK_DIR"
work=$(realpath "$WORK_DIR")
rm -rf "$work"/{ref,net,*.yaml,*.json,*.log,*.out}
mkdir -p "$work/ref" "$work/net"

# REFERENCE AND NETLIST
libs=()
for lib in $CELL_LIBS; do
  libs+=(--lib "$lib")
done
(cd "$golden" && gatesyn ref --top fjf_regs "${libs[@]}" --ignore-assertions -I rtl \
  --findings "$work/ref/findings.txt" -o "$work/ref/ref.v" $FILES) > "$work/ref.log" 2>&1 \
  || no_decision "reference of the golden copy failed, see $work/ref.log"
(cd "$candidate" && RESULT_DIR="$work/net" gatesyn "$root/tools/eq/regs_synth.tcl") > "$work/synth.log" 2>&1 \
  || no_decision "synthesis of the candidate copy failed, see $work/synth.log"

# The jobs prove the golden RTL against the candidate's netlist. They say
# something of the candidate's RTL only where synthesis proved its own steps.
self_check=$(grep -h 'PROOF-001' "$work/synth.log" | head -n 1 || true)
echo "${self_check:-no self-check in $work/synth.log}"
grep -q 'PROOF-001.*self-check: proved' <<< "$self_check" \
  || no_decision "synthesis did not prove the candidate's netlist against its RTL"

# JOBS
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/ref/findings.txt"; then
  golden_x=dont_care
fi
liberty=$(for lib in $CELL_LIBS; do printf "'%s', " "$(realpath "$lib")"; done)
for job in paired reset; do
  sed -e "s|@LIBERTY@|${liberty%, }|" -e "s|@GOLDEN_X@|$golden_x|" -e "s|@THREADS@|$THREADS|" \
      -e "s|@BUDGET@|$BUDGET|" -e "s|@JOB@|$job|" "$root/tools/eq/regs_job.yaml.in" > "$work/$job.yaml"
done
cat >> "$work/paired.yaml" <<EOF
registers: paired
polarity: either
controls: plain
EOF
cat >> "$work/reset.yaml" <<EOF
mode: reset
reset: {cfg_rst_n: 0, cfg_reset_n: 0}
reset_cycles: 3
EOF

# PROOFS
# Both jobs run even when the first fails. Only exit 0 with its verdict line
# passes, and only exit 1 with a NOT-EQUIVALENT line counts as a difference.
cd "$work"
differs=0
undecided=0
for job in paired reset; do
  code=0
  timeout $((BUDGET + 120)) eqcheck --config "$job.yaml" > "$job.out" 2>&1 || code=$?
  verdict=$(grep -h 'Verdict:' "$job.out" | tail -n 1 | sed 's/^.*Verdict: //' || true)
  if [ "$code" -eq 124 ]; then
    echo "$job: ran past $((BUDGET + 120)) s"
    undecided=1
  elif [ -z "$verdict" ]; then
    echo "$job: exit $code without a verdict, see $work/$job.out"
    undecided=1
  else
    echo "$job: $verdict"
    case "$code:$verdict" in
      "0:EQUIVALENT (exit 0)"*) ;;
      "1:NOT-EQUIVALENT (exit 1)"*) differs=1 ;;
      *) undecided=1 ;;
    esac
  fi
done

if [ $undecided -ne 0 ]; then
  echo "register proof: no decision"
  exit 2
fi
if [ $differs -ne 0 ]; then
  echo "register proof: not equivalent"
  exit 1
fi
echo "register proof: equivalent"
