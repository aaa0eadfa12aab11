#!/bin/bash
# Proves a layout netlist equal to the RTL with scan held off. Inputs come from
# the environment: DESIGN, NETLIST, RTL_FILES, CELL_LIBS, MACRO_LIBS,
# BLACKBOXES, STAGES, CLOCKS, THREADS and WORK_DIR.
set -euo pipefail

# eqcheck refuses paths through links and inputs in its own folder.
mkdir -p "$WORK_DIR"
work=$(realpath "$WORK_DIR")
rm -rf "$work"/{ref,net,stages,job.yaml,report.json,eq.log}
mkdir -p "$work/ref" "$work/net"

libs=()
for lib in $CELL_LIBS $MACRO_LIBS; do
  libs+=(--lib "$lib")
done
for box in ${BLACKBOXES:-}; do
  libs+=(--blackbox "$box")
done
gatesyn ref --top "$DESIGN" "${libs[@]}" -I rtl --remove-port scan_out \
  --findings "$work/ref/findings.txt" -o "$work/ref/ref.v" $RTL_FILES
python3 scripts/drop_ports.py "$NETLIST" "$work/net/net.v" --top "$DESIGN" --port scan_out
# Without STAGES the proof runs without synthesis's intermediate netlists,
# as for a netlist that another synthesis made.
if [ -n "${STAGES:-}" ]; then
  cp -r "$STAGES" "$work/stages"
fi

golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/ref/findings.txt"; then
  golden_x=dont_care
fi
liberty=$(for lib in $CELL_LIBS $MACRO_LIBS; do printf "'%s', " "$(realpath "$lib")"; done)
clocks=$(for clock in $CLOCKS; do printf "'%s', " "$clock"; done)
sed -e "s|@DESIGN@|$DESIGN|" -e "s|@LIBERTY@|${liberty%, }|" -e "s|@GOLDEN_X@|$golden_x|" \
    -e "s|@CLOCKS@|${clocks%, }|" -e "s|@THREADS@|$THREADS|" \
    tools/eq/job.yaml.in > "$work/job.yaml"
if [ -z "${STAGES:-}" ]; then
  sed -i '/^hints:/d' "$work/job.yaml"
fi
if [ "$(wc -w <<< "$CLOCKS")" -gt 1 ]; then
  echo "control_rule: off" >> "$work/job.yaml"
fi

cd "$work"
eqcheck --config job.yaml
