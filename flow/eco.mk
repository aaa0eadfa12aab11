# FUNCTIONAL ECO
# A change to a frozen release is kept as patches in eco/. They are applied
# to a copy of the frozen RTL, model, case generator and testbench under
# build/eco/src, so that the frozen files still rebuild the release. The copy
# is synthesized, the changed logic is copied into the routed top
# (scripts/eco_netlist.py), and the ECO stage places, routes and repairs only
# that logic on the routed database (flow/functional_eco.tcl). Its sign-off
# configuration, signoff/pyramid_fjf_eco.toml, comes with the change and
# holds the frozen layout and the size goals of that change. Release 1.1's
# change is part of the RTL since release 1.2. Release 1.7's trailer flag is
# the change pending in eco/.
ECO_SRC := $(BUILD)/eco/src
ECO_BUILD := $(BUILD)/pyramid_fjf_eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl model tb tests/gen_cases.py
ECO_FROZEN_FILES := $(sort $(shell find $(ECO_COPIED) -type f 2>/dev/null))
# The copy's RTL: the frozen files and those that the patches add.
ECO_RTL_NAMES := $(sort $(wildcard rtl/*/*.sv) $(shell sed -n 's,^+++ b/\(rtl/.*\.sv\)$$,\1,p' $(ECO_PATCHES) /dev/null))
ECO_RTL := $(addprefix $(ECO_SRC)/,rtl/fjf_pkg.sv $(filter rtl/common/%,$(ECO_RTL_NAMES)) \
  $(filter rtl/tile/%,$(ECO_RTL_NAMES)) $(filter rtl/top/%,$(ECO_RTL_NAMES)))
FROZEN_TOP := $(BUILD)/pyramid_fjf

# The ECO is built on the routed tile's views, like the routed top.
ifneq ($(TOP_TILE_VIEWS),$(BUILD)/fjf_tile/abstract)
ECO_TARGETS := eco-src bench-eco synth-eco eco-top final-eco signoff-run-eco eco-checks eco-size \
  clock-check-eco scan-flush-eco slvt-share-eco keepout-eco xcheck-eco-rtl xcheck-eco-synth \
  xcheck-eco-final flat-timing-eco
.PHONY: $(ECO_TARGETS)
$(ECO_TARGETS):
	@$(ROUTED_MAKE) $@
else

# PATCHED COPY
# The cases of the patched bench are generated in the copy by its own
# generator and model.
$(ECO_SRC)/copy.sum: FORCE
	@$(PYTHON) scripts/stamp.py $@ $(ECO_PATCHES) $(ECO_FROZEN_FILES)

$(ECO_SRC)/applied.ok: $(ECO_SRC)/copy.sum
	@echo "eco: patching a copy of the frozen sources"
	@rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb $(ECO_SRC)/tests
	@mkdir -p $(ECO_SRC)/tests
	@cp -r rtl model tb $(ECO_SRC)/
	@cp tests/gen_cases.py $(ECO_SRC)/tests/
	@$(foreach patch,$(ECO_PATCHES),patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $(patch) &&) true
	@$(PYTHON) $(ECO_SRC)/tests/gen_cases.py --out $(ECO_SRC)/tests/cases > $(ECO_SRC)/cases.log
	@touch $@

eco-src: $(ECO_SRC)/applied.ok

# PATCHED BENCH
# The copy's bench runs as the sign-off's bench check runs it: built once
# from the ECO's design file, and each run started from the project root
# with the first clock's period last.
ECO_BENCH_MODELS := models/fakeram7_128x64.sv models/fakeregfile_128x64.sv models/fakeregfile_64x64.sv

bench-eco: $(ECO_SRC)/applied.ok
	@$(PYTHON) scripts/run_bench.py --design designs/pyramid_fjf_eco.json --work $(BUILD)/eco/bench \
	  --models "$(ECO_BENCH_MODELS)" --cell-models "$(SEQUENTIAL_MODEL)" --build "$(BENCH_BUILD)"

# SYNTHESIS
$(ECO_BUILD)/%: export DESIGN := pyramid_fjf
$(ECO_BUILD)/%: export RESULT_DIR := $(ECO_BUILD)
$(ECO_BUILD)/%: export SDC := constraints/pyramid_fjf.func.sdc
$(ECO_BUILD)/%: export MACRO_LIBS := $(pyramid_fjf_MACRO_LIBS)
$(ECO_BUILD)/%: export MACRO_LEFS := $(pyramid_fjf_MACRO_LEFS)
$(ECO_BUILD)/%: export MACRO_LIBS_FAST := $(pyramid_fjf_MACRO_LIBS_FAST)
$(ECO_BUILD)/%: export CELL_LIBS_FAST := $(CELL_LIBS_FAST)
$(ECO_BUILD)/%: export BLACKBOXES := $(pyramid_fjf_BLACKBOXES)
$(ECO_BUILD)/%: export CLOCKS := $(pyramid_fjf_CLOCKS)
$(ECO_BUILD)/%: export RTL_FILES := $(ECO_RTL)

$(ECO_BUILD)/synth.sum: $(ECO_SRC)/applied.ok $(pyramid_fjf_MACRO_LIBS) $(pyramid_fjf_MACRO_LEFS) FORCE
	@$(PYTHON) scripts/stamp.py $@ tools/synth.tcl $(ECO_RTL) constraints/pyramid_fjf.func.sdc \
	  $(pyramid_fjf_MACRO_LIBS) $(pyramid_fjf_MACRO_LEFS) --text "$(CELL_LIBS_SLOW) $(SYNTH_DONT_USE) $(pyramid_fjf_BLACKBOXES)"

$(ECO_BUILD)/synth.v: $(ECO_BUILD)/synth.sum
	@mkdir -p $(ECO_BUILD)/logs
	@echo "synthesis: pyramid_fjf with the patches of eco/"
	@$(call run_logged,$(ECO_BUILD)/logs/synth.log,$(SYNTHESIZE))
	@$(SYNTH_SUMMARY) $(ECO_BUILD)/logs/synth.log

synth-eco: $(ECO_BUILD)/synth.v

# PATCHED NETLIST
# The frozen top's routed netlist with the cones that the change touches.
# Its report gives the size of the patch before any layout.
ECO_LEFS := $(CELL_LEFS) $(pyramid_fjf_MACRO_LEFS) $(KIT_LEF)/fakeregfile_64x64.lef

$(ECO_BUILD)/patched.v: $(ECO_BUILD)/synth.v $(FROZEN_TOP)/synth.v $(FROZEN_TOP)/final.v scripts/eco_netlist.py
	@echo "eco: patched netlist"
	@$(PYTHON) scripts/eco_netlist.py --old $(FROZEN_TOP)/synth.v --new $(ECO_BUILD)/synth.v \
	  --routed $(FROZEN_TOP)/final.v --lefs "$(ECO_LEFS)" --libs "$(CELL_LIBS_SLOW)" \
	  --out $@ --report $(ECO_BUILD)/patch.rpt

eco-size: $(ECO_BUILD)/patched.v
	@head -n 7 $(ECO_BUILD)/patch.rpt

# ECO STAGE
$(ECO_BUILD)/13_final.sum: $(ECO_BUILD)/patched.v $(FROZEN_TOP)/13_final.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ flow/functional_eco.tcl $(ECO_BUILD)/patched.v \
	  $(FROZEN_TOP)/13_final.odb $(FROZEN_TOP)/scan_chains.txt $(ECO_HOOK) $(call backend_inputs,pyramid_fjf) \
	  $(call level_inputs,pyramid_fjf)

$(ECO_BUILD)/13_final.odb: $(ECO_BUILD)/13_final.sum
	@mkdir -p $(ECO_BUILD)/logs
	@echo "layout: pyramid_fjf functional ECO"
	@$(call run_logged,$(ECO_BUILD)/logs/13_final.log,START_DB=$(FROZEN_TOP)/13_final.odb \
	  START_CHAINS=$(FROZEN_TOP)/scan_chains.txt ECO_NETLIST=$(ECO_BUILD)/patched.v THREADS=$(ROUTE_THREADS) \
	  $(LAYOUT) flow/functional_eco.tcl)
	@grep -h '^timing 13_final\|^eco: [0-9]' $(ECO_BUILD)/logs/13_final.log

$(ECO_BUILD)/final.def $(ECO_BUILD)/final.v $(ECO_BUILD)/final.spef: $(ECO_BUILD)/13_final.odb
	@test -f $@ && touch $@

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.def scripts/merge_gds.py $(pyramid_fjf_MACRO_GDS)
	$(call run_logged,$(ECO_BUILD)/logs/merge_gds.log,$(PYTHON_EXE) scripts/merge_gds.py \
	  --def $(ECO_BUILD)/final.def --top pyramid_fjf --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lefs "$(TECH_LEF) $(CELL_LEFS) $(pyramid_fjf_MACRO_LEFS)" \
	  --gds "$(CELL_GDS) $(pyramid_fjf_MACRO_GDS)" --allow-empty "$(GDS_ALLOW_EMPTY)" --out $@)

eco-top: $(ECO_BUILD)/13_final.odb
final-eco: $(ECO_BUILD)/final.def $(ECO_BUILD)/final.gds

# OWN CHECKS ON THE ECO LAYOUT
clock-check-eco: $(ECO_BUILD)/13_final.odb flow/clock_check.tcl
	@$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),\
	  $(call run_logged,$(ECO_BUILD)/logs/clock_check_$(mode)_$(corner).log,\
	    $(call clock_check,pyramid_fjf,$(corner),constraints/pyramid_fjf.$(mode).sdc,$(ECO_BUILD))) && \
	  grep -h '^clock check' $(ECO_BUILD)/logs/clock_check_$(mode)_$(corner).log &&)) true

scan-flush-eco: $(ECO_BUILD)/final.v scripts/scan_flush.py
	@$(PYTHON) scripts/scan_flush.py --netlist $(ECO_BUILD)/final.v --chains $(ECO_BUILD)/scan_chains.txt \
	  --top pyramid_fjf --models "$(CELL_MODELS) $(pyramid_fjf_MACRO_MODELS)" \
	  $(foreach clock,$(pyramid_fjf_SCAN_CLOCKS),--clock $(clock)) $(pyramid_fjf_SCAN_BLOCKS) \
	  --simulate "$(SCAN_SIMULATE)" --work $(ECO_BUILD)/scan_flush

slvt-share-eco: $(ECO_BUILD)/final.v
	@$(slvt_share) --level pyramid_fjf=$(ECO_BUILD) --block fjf_tile=$(BUILD)/fjf_tile

keepout-eco: $(ECO_BUILD)/final.def
	@$(keepout) $(ECO_BUILD)

xcheck-eco-rtl: $(ECO_SRC)/applied.ok
	@$(call xcheck,xcheck_eco_rtl,$(ECO_RTL),$(SEQUENTIAL_MODEL),$(XCHECK_SIMULATE))

xcheck-eco-synth: $(ECO_BUILD)/synth.v
	@$(call xcheck,xcheck_eco_synth,$(ECO_BUILD)/synth.v $(BUILD)/fjf_tile/final.v,$(CELL_MODELS),$(XCHECK_SIMULATE_NETLIST))

xcheck-eco-final: $(ECO_BUILD)/final.v
	@$(call xcheck,xcheck_eco_final,$(ECO_BUILD)/final.v $(BUILD)/fjf_tile/final.v,$(CELL_MODELS),$(XCHECK_SIMULATE_NETLIST))

ECO_FLAT_DIR := $(ECO_BUILD)/flat
eco_flat_timing = FLAT_MODE=func FLAT_CORNER=$(1) FLAT_DIR=$(ECO_FLAT_DIR) FLAT_LEFS="$(FLAT_LEFS)" \
  FLAT_LIBS="$(CELL_LIBS_$(1)) $(FLAT_MACRO_LIBS)" SDC=constraints/pyramid_fjf.func.sdc \
  TOP_NETLIST=$(ECO_BUILD)/final.v TOP_SPEF=$(ECO_BUILD)/final.spef \
  TILE_NETLIST=$(BUILD)/fjf_tile/final.v TILE_SPEF=$(BUILD)/fjf_tile/final.spef \
  CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) $(LAYOUT) flow/flat_timing.tcl

flat-timing-eco: $(ECO_BUILD)/final.v $(BUILD)/fjf_tile/final.v flow/flat_timing.tcl
	@mkdir -p $(ECO_FLAT_DIR)
	@$(foreach corner,$(CORNERS),\
	  $(call run_logged,$(ECO_FLAT_DIR)/flat_$(corner).log,$(call eco_flat_timing,$(corner))) && \
	  grep -h 'clk_core skew\|every stall' $(ECO_FLAT_DIR)/flat_$(corner).log &&) true

# The own checks on the ECO layout, one after the other.
eco-checks: clock-check-eco scan-flush-eco slvt-share-eco keepout-eco xcheck-eco-rtl xcheck-eco-synth \
  xcheck-eco-final flat-timing-eco

signoff-run-eco:
	@mkdir -p $(BUILD)/signoff/logs
	@signoff run signoff/pyramid_fjf_eco.toml --out $(BUILD)/signoff/pyramid_fjf_eco \
	  > $(BUILD)/signoff/logs/run_pyramid_fjf_eco.log 2>&1; tail -n 12 $(BUILD)/signoff/logs/run_pyramid_fjf_eco.log
	@tail -n 1 $(BUILD)/signoff/logs/run_pyramid_fjf_eco.log | grep -q '^SIGNOFF PASS'
endif

# PICTURE
# The routed ECO layout, drawn by the generic rule for routed pictures.
ifneq ($(TOP_TILE_VIEWS),$(BUILD)/fjf_tile/abstract)
.PHONY: pictures-eco
pictures-eco:
	@$(ROUTED_MAKE) doc/images/pyramid_fjf_eco_routed.png
else
doc/images/pyramid_fjf_eco_routed.png: export RESULT_DIR := $(ECO_BUILD)
doc/images/pyramid_fjf_eco_routed.png: export MACRO_LEFS := $(pyramid_fjf_MACRO_LEFS)
endif

.PHONY: clean-eco
clean: clean-eco
clean-eco:
	rm -rf $(BUILD)/eco $(ECO_BUILD)
