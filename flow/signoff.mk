# OWN CHECKS
# Targets that the sign-off command does not measure. Each judges what is
# built now and fails when its input is missing.
OWN_CHECKS := $(BUILD)/ownchecks

# SLVT SHARE
# Standard cells of each level's final netlist (the latest stage's before
# routing), fill, decap and tap cells aside. The top is counted alone and
# with every copy of the tile.
SLVT_SHARE_LIMIT := 32
slvt_share = $(PYTHON) scripts/slvt_share.py --limit $(SLVT_SHARE_LIMIT)

.PHONY: slvt-share-tile slvt-share-top slvt-share-fails
slvt-share-tile:
	@$(slvt_share) --level fjf_tile=$(BUILD)/fjf_tile

slvt-share-top:
	@$(slvt_share) --level pyramid_fjf=$(BUILD)/pyramid_fjf --block fjf_tile=$(BUILD)/fjf_tile

# The check must reject the tile's netlist with every third cell made SLVT.
slvt-share-fails:
	@rm -rf $(OWN_CHECKS)/bad_slvt && mkdir -p $(OWN_CHECKS)/bad_slvt
	@test -f $(BUILD)/fjf_tile/final.v || { echo "slvt-share-fails: $(BUILD)/fjf_tile/final.v is missing"; exit 1; }
	@$(PYTHON) scripts/plant_fault.py third-of-cells-slvt $(BUILD)/fjf_tile/final.v $(OWN_CHECKS)/bad_slvt/final.v
	@if $(slvt_share) --level fjf_tile=$(OWN_CHECKS)/bad_slvt/final.v > $(OWN_CHECKS)/bad_slvt/check.log 2>&1; then \
	  cat $(OWN_CHECKS)/bad_slvt/check.log; echo "SLVT check passed a netlist with a third of its cells in SLVT"; exit 1; fi
	@grep -h 'own cells' $(OWN_CHECKS)/bad_slvt/check.log
	@grep -q 'FAIL: SLVT share over' $(OWN_CHECKS)/bad_slvt/check.log
	@echo "SLVT check rejects a netlist with a third of its cells in SLVT, as it should"

# KEEP-OUT
# The top's final DEF (the latest stage's before routing) against the box
# and layers of its layout settings.
keepout = $(PYTHON) scripts/keepout_check.py --settings flow/pyramid_fjf/settings.tcl \
  --lefs "$(TECH_LEF) $(CELL_LEFS) $(pyramid_fjf_MACRO_LEFS)" --def

.PHONY: keepout-top keepout-fails
keepout-top:
	@$(keepout) $(BUILD)/pyramid_fjf

# The check must reject the top with a cell, a signal wire on M3 and a
# supply stripe on M2 planted in the keep-out.
keepout-fails:
	@rm -rf $(OWN_CHECKS)/bad_keepout && mkdir -p $(OWN_CHECKS)/bad_keepout
	@$(PYTHON) scripts/plant_keepout_fault.py --def $(BUILD)/pyramid_fjf --settings flow/pyramid_fjf/settings.tcl \
	  --out $(OWN_CHECKS)/bad_keepout/planted.def
	@if $(keepout) $(OWN_CHECKS)/bad_keepout/planted.def > $(OWN_CHECKS)/bad_keepout/check.log 2>&1; then \
	  cat $(OWN_CHECKS)/bad_keepout/check.log; echo "keep-out check passed a layout with faults in the keep-out"; exit 1; fi
	@grep -h 'inside the keep-out' $(OWN_CHECKS)/bad_keepout/check.log
	@for kind in cell 'signal wire' 'supply wire'; do \
	  grep -q -E "keepout: [0-9]+ $$kind inside" $(OWN_CHECKS)/bad_keepout/check.log || \
	    { echo "keep-out check missed the planted $$kind"; exit 1; }; done
	@echo "keep-out check rejects a cell, a wire and a supply stripe in the keep-out, as it should"

# FOUR-STATE SIMULATION
# Both resets at their minimum lengths from an unknown start, then idle
# ports. The top's netlists run with the routed tile's netlist.
SEQUENTIAL_MODEL := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_*.v)
XCHECK_MACRO_MODELS := models/fakeram7_128x64.sv models/fakeregfile_128x64.sv models/fakeregfile_64x64.sv
xcheck = $(PYTHON) scripts/xcheck.py --work $(OWN_CHECKS)/$(1) \
  --files "$(2) $(XCHECK_MACRO_MODELS) tb/xcheck_tb.sv" --cell-models "$(3)" --simulate "$(4)"

.PHONY: xcheck-rtl xcheck-synth xcheck-final xcheck-fails
xcheck-rtl:
	@$(call xcheck,xcheck_rtl,$(pyramid_fjf_RTL),$(SEQUENTIAL_MODEL),$(XCHECK_SIMULATE))

xcheck-synth:
	@$(call xcheck,xcheck_synth,$(SYNTH_BUILD)/pyramid_fjf/synth.v $(BUILD)/fjf_tile/final.v,$(CELL_MODELS),$(XCHECK_SIMULATE_NETLIST))

xcheck-final:
	@$(call xcheck,xcheck_final,$(BUILD)/pyramid_fjf/final.v $(BUILD)/fjf_tile/final.v,$(CELL_MODELS),$(XCHECK_SIMULATE_NETLIST))

# The check must reject the RTL with jet_valid left out of the reset.
xcheck-fails:
	@rm -rf $(OWN_CHECKS)/bad_xcheck && mkdir -p $(OWN_CHECKS)/bad_xcheck
	@$(PYTHON) scripts/plant_fault.py jet-valid-unreset rtl/top/fjf_output_skid.sv \
	  $(OWN_CHECKS)/bad_xcheck/fjf_output_skid.sv
	@if $(call xcheck,bad_xcheck/work,$(filter-out rtl/top/fjf_output_skid.sv,$(pyramid_fjf_RTL)) \
	  $(OWN_CHECKS)/bad_xcheck/fjf_output_skid.sv,$(SEQUENTIAL_MODEL),$(XCHECK_SIMULATE)) \
	  > $(OWN_CHECKS)/bad_xcheck/check.log 2>&1; then \
	  cat $(OWN_CHECKS)/bad_xcheck/check.log; echo "four-state check passed an unreset jet_valid"; exit 1; fi
	@grep -m 3 '^cycle' $(OWN_CHECKS)/bad_xcheck/check.log
	@grep -q 'unknown:.* jet_valid' $(OWN_CHECKS)/bad_xcheck/check.log
	@echo "four-state check rejects an unreset jet_valid, as it should"

# EQUIVALENCE OF THE FINAL NETLISTS
# Each level's final netlist, spares and repair included, against the RTL,
# as CI proves the placed tile's.
define eq_final_rules
.PHONY: eq-final-$(short_$(1))
eq-final-$(short_$(1)):
	@echo "equivalence: $(1) final netlist against the RTL"
	@mkdir -p $(BUILD)/$(1)/logs
	@$$(call run_logged,$(BUILD)/$(1)/logs/eq_final.log,DESIGN=$(1) RTL_FILES="$($(1)_RTL)" \
	  MACRO_LIBS="$($(1)_MACRO_LIBS)" BLACKBOXES="$($(1)_BLACKBOXES)" CLOCKS="$($(1)_CLOCKS)" \
	  NETLIST=$(BUILD)/$(1)/final.v STAGES=$(SYNTH_BUILD)/$(1)/synth_stages WORK_DIR=$(BUILD)/$(1)/eq_final \
	  $$(EQUIVALENCE))
	@grep -h 'Verdict' $(BUILD)/$(1)/logs/eq_final.log | sed 's/.*Verdict/verdict/; s/).*/)/'
endef
$(foreach level,$(LEVELS),$(eval $(call eq_final_rules,$(level))))

# SPARE CELLS
# Each level's spares against the plan (the group in flow/spares.tcl, the
# figures in the level's settings) and the list that placement wrote: every
# planned spare present, of its master, at its place and FIXED, every input
# tied, no output loaded, the area share, and the farthest register from a
# whole group. CI judges the placed layouts, make signoff the final ones.
check_spares = $(PYTHON) scripts/check_spares.py $(1) --def $(2) --list $(BUILD)/$(1)/spares.txt \
  --settings flow/$(1)/settings.tcl --lefs "$(CELL_LEFS) $($(1)_MACRO_LEFS)" $(3)

.PHONY: check-spares check-spares-top spares-tile spares-top check-spares-fails
check-spares: $(BUILD)/fjf_tile/7_detail_place.odb
	@$(call check_spares,fjf_tile,$(BUILD)/fjf_tile/7_detail_place.def)

check-spares-top: $(BUILD)/pyramid_fjf/7_detail_place.odb
	@$(call check_spares,pyramid_fjf,$(BUILD)/pyramid_fjf/7_detail_place.def)

spares-tile:
	@$(call check_spares,fjf_tile,$(BUILD)/fjf_tile/final.def,--final)

spares-top:
	@$(call check_spares,pyramid_fjf,$(BUILD)/pyramid_fjf/final.def,--final)

# The check must reject the placed tile with one spare removed and one
# spare input left open.
check-spares-fails: $(BUILD)/fjf_tile/7_detail_place.odb
	@rm -rf $(OWN_CHECKS)/bad_spares && mkdir -p $(OWN_CHECKS)/bad_spares
	@$(PYTHON) scripts/plant_fault.py spare-removed-input-open $(BUILD)/fjf_tile/7_detail_place.def \
	  $(OWN_CHECKS)/bad_spares/7_detail_place.def
	@if $(call check_spares,fjf_tile,$(OWN_CHECKS)/bad_spares/7_detail_place.def) \
	  > $(OWN_CHECKS)/bad_spares/check.log 2>&1; then \
	  cat $(OWN_CHECKS)/bad_spares/check.log; echo "spare check passed a removed spare and an open input"; exit 1; fi
	@grep -h '^FAIL' $(OWN_CHECKS)/bad_spares/check.log
	@grep -q '^FAIL every planned spare is present' $(OWN_CHECKS)/bad_spares/check.log
	@grep -q '^FAIL no spare input is open' $(OWN_CHECKS)/bad_spares/check.log
	@echo "spare check rejects a removed spare and an open input, as it should"

# CELL COUNTS
# Standard cells of the placed and the final layout of each level, fill, tap
# and decap cells aside, split by where they came from. The goals of release
# 1.2 bound the hold-repair cells over the block (every copy of the tile and
# the top) and the buffers that the top's placement repair adds.
MAX_HOLD_CELLS := 5000
MAX_PLACEMENT_BUFFERS := 6000
cell_goals = $(PYTHON) scripts/cell_count.py --block $(BUILD)/pyramid_fjf --tile $(BUILD)/fjf_tile \
  --max-hold-cells $(1) --max-placement-buffers $(2)

.PHONY: cell-count cell-count-fails
cell-count:
	@$(foreach level,$(LEVELS),echo "$(level)" && $(PYTHON) scripts/cell_count.py $(BUILD)/$(level) --area $(CELL_LEFS) &&) true
	@$(call cell_goals,$(MAX_HOLD_CELLS),$(MAX_PLACEMENT_BUFFERS))

# The check must reject the built layouts against goals one cell below
# their own counts.
cell-count-fails:
	@mkdir -p $(OWN_CHECKS)
	@$(call cell_goals,$(MAX_HOLD_CELLS),$(MAX_PLACEMENT_BUFFERS)) > $(OWN_CHECKS)/cell_count.log 2>&1 || true
	@hold=$$(sed -n 's/^hold-repair cells over the block: \([0-9]*\) .*/\1/p' $(OWN_CHECKS)/cell_count.log); \
	buffers=$$(sed -n "s/^buffers of the top's placement repair: \([0-9]*\),.*/\1/p" $(OWN_CHECKS)/cell_count.log); \
	test -n "$$hold" -a -n "$$buffers" || { echo "cell-count-fails: no counts in $(OWN_CHECKS)/cell_count.log"; exit 1; }; \
	if $(call cell_goals,$$((hold - 1)),$$((buffers - 1))) > $(OWN_CHECKS)/cell_count_bad.log 2>&1; then \
	  cat $(OWN_CHECKS)/cell_count_bad.log; echo "cell count passed counts over its goals"; exit 1; fi
	@grep -h 'CELL COUNT FAILED: hold-repair cells and placement buffers' $(OWN_CHECKS)/cell_count_bad.log
	@echo "cell count rejects counts over its goals, as it should"

# SIGN-OFF RUNS
define signoff_run_rules
.PHONY: signoff-run-$(short_$(1))
signoff-run-$(short_$(1)):
	@mkdir -p $(BUILD)/signoff/logs
	@signoff run signoff/$(1)$(grade_suffix).toml --out $(BUILD)/signoff/$(1)$(grade_suffix) \
	  > $(BUILD)/signoff/logs/run_$(1)$(grade_suffix).log 2>&1; \
	  tail -n 12 $(BUILD)/signoff/logs/run_$(1)$(grade_suffix).log
	@tail -n 1 $(BUILD)/signoff/logs/run_$(1)$(grade_suffix).log | grep -q '^SIGNOFF PASS'
endef
$(foreach level,$(LEVELS),$(eval $(call signoff_run_rules,$(level))))

# MAKE SIGNOFF
# Every level is rebuilt from an empty build folder, the tile first and the
# top on the routed tile's views, then judged by the sign-off command and
# the own checks. Each step runs even after one has failed, and the run
# fails at the end if any did. Only SIGNOFF PASS counts as passed.
FLAT_TIMING_TARGET ?= flat-timing-top
SIGNOFF_STEPS := clean:clean build-tile:final-tile,views-tile signoff-tile:signoff-run-tile \
  build-top:final-top signoff-top:signoff-run-top build-eco:synth-eco,final-eco,views-top signoff-eco:signoff-run-eco \
  clock-check-tile:clock-check-tile clock-check-top:clock-check-top clock-check-eco:clock-check-eco \
  scan-flush-tile:scan-flush-tile scan-flush-top:scan-flush-top scan-flush-eco:scan-flush-eco \
  slvt-share-tile:slvt-share-tile slvt-share-top:slvt-share-top slvt-share-eco:slvt-share-eco \
  keepout-top:keepout-top keepout-eco:keepout-eco \
  spares-tile:spares-tile spares-top:spares-top spares-eco:spares-eco eco-wires:eco-wires,eco-checks-fail \
  eq-final:eq-final-tile,eq-final-top,eq-final-eco,eq-eco-fails \
  xcheck-rtl:xcheck-rtl,xcheck-eco-rtl xcheck-synth:xcheck-synth,xcheck-eco-synth \
  xcheck-final:xcheck-final,xcheck-eco-final \
  flat-timing:$(FLAT_TIMING_TARGET),flat-timing-eco cell-count:cell-count read-views:views,read-views \
  $(if $(GRADE),pins-against-base:pins-against-base eco-masks:eco-masks)

.PHONY: signoff
signoff:
	@mkdir -p $(BUILD)/signoff/logs
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  name=$${step%%:*}; targets=$${step#*:}; log=$(BUILD)/signoff/logs/$$name.log; \
	  echo "sign-off step $$name: make $${targets//,/ }"; \
	  if $(ROUTED_MAKE) $${targets//,/ } > $$log 2>&1; then echo "  passed"; \
	  else failed="$$failed $$name"; tail -n 8 $$log | sed 's/^/  /'; echo "  FAILED, see $$log"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: FAILED:$$failed"; exit 1; fi; \
	echo "make signoff: every level and every own check passed"

# SPEED GRADES
# make signoff-1g25 builds and judges the 1.25 GHz grade as make signoff
# does the main design, in build/1g25. The grade must drop into the base's
# slot, so its hand-off LEFs are compared with the base's (outline, every
# pin's direction, use, layer and shapes) as the grade's folder rebuilds
# them.
.PHONY: signoff-1g25 pins-against-base
signoff-1g25:
	@$(MAKE) --no-print-directory GRADE=1g25 signoff

pins-against-base:
	@test -n "$(GRADE)" || { echo "pins-against-base: set GRADE to a speed grade"; exit 1; }
	@$(GRADE_BASE_MAKE) lef
	@$(MAKE) --no-print-directory pins-against-release PIN_RELEASE=$(GRADE_BASE_BUILD)/handoff
