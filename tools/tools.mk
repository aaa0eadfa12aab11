# SYNTHESIS
SYNTHESIZE = gatesyn tools/synth.tcl
SYNTH_SUMMARY = grep -h 'FLOW-040'

# LAYOUT
# The checks stage runs under --no-guess, so a constraint that matches
# nothing stops it as an error.
LAYOUT = laypnr -no_splash -exit
LAYOUT_CHECKS = laypnr -no_splash --no-guess -exit
CHECK_HOOK = tools/hooks/checks.tcl
export ROUTE_REPAIR_HOOK := tools/hooks/route_repair.tcl

# EQUIVALENCE
EQUIVALENCE = tools/eq/run.sh

# SIMULATION
SIMULATE = poppy

# The testbench is compiled once into obj/ of its work folder, with
# Verilator's options, and each run starts that binary.
BENCH_BUILD = poppy verilate --binary --timing -Wno-fatal -Mdir obj -f

TOOL_VERSIONS = gatesyn --version; laypnr --version; poppy --version; eqcheck --version

# SCAN FLUSH
# The flush bench runs on the layout netlist with timing checks off.
SCAN_SIMULATE = poppy sim -nospecify --top scan_flush_tb -f

# FOUR-STATE CHECK
# The RTL runs with the clock gate's kit model, the netlists with timing
# checks off.
XCHECK_SIMULATE = poppy sim --top xcheck_tb -f
XCHECK_SIMULATE_NETLIST = poppy sim -nospecify --top xcheck_tb -f

# MUTANT ANSWERS
# Unit benches run in four states. A proof synthesizes the patched copy and
# proves it against the reference of the original, from a reset.
UNIT_SIMULATE = tools/sim/unit_bench.sh
MUTANT_PROVE = tools/eq/mutant_proof.sh

# eqcheck finds no relation between a row clock and its inverse, so that
# proof runs on Yosys and SBY, which follow both clock edges.
MUTANT_PROVE_FORMAL = tools/eq/mutant_formal.sh

# REGISTER BLOCK PROOF
# The register block is synthesized with its registers kept by name and
# proved against another copy's RTL, registers paired and from a reset.
REGS_PROVE = tools/eq/regs_proof.sh
