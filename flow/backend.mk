# BACKEND STAGES
# Scan stitching, clock tree, routing, ECO and the final database follow the
# placement stages under the same rules: one script and one saved database a
# stage, rebuilt when a stamped input changes.
BACKEND_STAGES := 8_stitch 9_cts 10_global_route 11_detail_route 12_eco 13_final
STAGES += $(BACKEND_STAGES)
ROUTE_THREADS ?= 8
PYTHON_EXE ?= python3
# OpenROAD's extraction (flow/parasitics.tcl) of a written DEF, which the
# routed repair and the final stage also run from their sessions
export EXTRACT := openroad -no_splash -exit

# The fakeregfiles and fakerams have no layout and stay empty cells in the
# GDS, so they are black boxes to the decks.
CELL_GDS := $(strip $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
  $(foreach flavour,$(GRADE_CELL_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds))
GDS_ALLOW_EMPTY := fakeregfile_.* fakeram7_.*
fjf_tile_MACRO_GDS :=
pyramid_fjf_MACRO_GDS := $(BUILD)/fjf_tile/final.gds

fjf_tile_MACRO_LIBS_FAST := $(fjf_tile_MACRO_LIBS)
pyramid_fjf_MACRO_LIBS_FAST := $(patsubst %_ss.lib,%_ff.lib,$(pyramid_fjf_MACRO_LIBS))

define backend_variables
$(BUILD)/$(1)/%: export MACRO_LIBS_FAST := $($(1)_MACRO_LIBS_FAST)
$(BUILD)/$(1)/%: export CELL_LIBS_FAST := $(CELL_LIBS_FAST)
# Private, so that the stages that detailed routing pulls in, down to the
# tile below a top, keep the thread count in their stamps.
$(BUILD)/$(1)/11_detail_route.sum $(BUILD)/$(1)/11_detail_route.odb: private export THREADS := $(ROUTE_THREADS)
endef
$(foreach level,$(LEVELS),$(eval $(call backend_variables,$(level))))

backend_inputs = flow/corners.tcl flow/scan_order.tcl $($(1)_MACRO_LIBS_FAST) $(ROUTE_REPAIR_HOOK)
# The routed repair and the final stage time on OpenROAD's extraction. The
# repair starts from that of the routed layout.
extraction_inputs = $(if $(filter 12_eco 13_final,$(2)),flow/openroad_extraction.tcl flow/parasitics.tcl \
  $(if $(filter 12_eco,$(2)),$(BUILD)/$(1)/11_detail_route_openroad.spef))
$(foreach level,$(LEVELS),$(foreach stage,$(if $(GRADE),13_final,$(BACKEND_STAGES)),\
  $(eval $(call stage_rules,$(level),$(stage),$(call stage_before,$(level),$(stage)) \
    $(call backend_inputs,$(level)) $(call extraction_inputs,$(level),$(stage))))))

define routed_extraction_rules
$(BUILD)/$(1)/11_detail_route_openroad.spef: $(BUILD)/$(1)/11_detail_route.odb flow/parasitics.tcl $($(1)_MACRO_LEFS)
	@echo "parasitics: $(1) 11_detail_route"
	@$$(call run_logged,$(BUILD)/$(1)/logs/11_detail_route_openroad.log,PARASITICS_DEF=$(BUILD)/$(1)/11_detail_route.def \
	  PARASITICS_OUT=$$@ $(EXTRACT) flow/parasitics.tcl)
endef
ifeq ($(GRADE),)
$(foreach level,$(LEVELS),$(eval $(call routed_extraction_rules,$(level))))
endif

# SPEED GRADE ECO
# A grade's stages start from the base, the main design of the same checkout,
# whose routed ECO database a make without GRADE rebuilds in a folder of its
# own under the grade's, the top there on the base's own tile. The scan
# chains, the netlist before layout and the placed stage are the base's, and
# are copied beside the grade's stages for the checks that read them. The
# grade's stamp holds that database's content, so the grade is redone only
# when the base's layout or the grade's own inputs change. The flavour is
# chosen on OpenROAD's extraction of the base's wires (base.spef), since the
# router's own reads long nets lighter than sign-off's.
GRADE_BASE_BUILD := $(BUILD)/base
GRADE_BASE_MAKE = $(MAKE) --no-print-directory GRADE= BUILD=$(GRADE_BASE_BUILD) \
  TOP_TILE_VIEWS=$(GRADE_BASE_BUILD)/fjf_tile/abstract
# The grade's netlist before layout is the base's.
SYNTH_BUILD := $(if $(GRADE),$(GRADE_BASE_BUILD),$(BUILD))

define grade_rules
$(GRADE_BASE_BUILD)/$(1)/12_eco.odb: FORCE
	@$(GRADE_BASE_MAKE) $$@

$(BUILD)/$(1)/12_trunk.sum: $(GRADE_BASE_BUILD)/$(1)/12_eco.odb FORCE
	@$(PYTHON) scripts/stamp.py $$@ flow/grade_trunk.tcl $(GRADE_BASE_BUILD)/$(1)/12_eco.odb \
	  $$(call backend_inputs,$(1)) $$(call level_inputs,$(1))

$(BUILD)/$(1)/12_trunk.odb: $(BUILD)/$(1)/12_trunk.sum
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "layout: $(1) 12_trunk of grade $(GRADE)"
	@$$(call run_logged,$(BUILD)/$(1)/logs/12_trunk.log,GRADE_BASE=$(GRADE_BASE_BUILD)/$(1)/12_eco.odb \
	  THREADS=$(ROUTE_THREADS) $$(LAYOUT) flow/grade_trunk.tcl)
	@grep -h '^grade trunk' $(BUILD)/$(1)/logs/12_trunk.log

$(BUILD)/$(1)/base.spef: $(BUILD)/$(1)/12_trunk.odb flow/parasitics.tcl $($(1)_MACRO_LEFS)
	@echo "parasitics: $(1) 12_trunk of grade $(GRADE)"
	@$$(call run_logged,$(BUILD)/$(1)/logs/base_parasitics.log,PARASITICS_DEF=$(BUILD)/$(1)/12_trunk.def \
	  PARASITICS_OUT=$$@ $(EXTRACT) flow/parasitics.tcl)

$(BUILD)/$(1)/12_eco.sum: $(BUILD)/$(1)/12_trunk.odb $(BUILD)/$(1)/base.spef FORCE
	@$(PYTHON) scripts/stamp.py $$@ flow/grade_eco.tcl $(BUILD)/$(1)/12_trunk.odb $(BUILD)/$(1)/base.spef \
	  $$(call backend_inputs,$(1)) $(GRADE_CELL_LEFS) $$(call level_inputs,$(1))

$(BUILD)/$(1)/12_eco.odb: $(BUILD)/$(1)/12_eco.sum
	@echo "layout: $(1) 12_eco of grade $(GRADE)"
	@$$(call run_logged,$(BUILD)/$(1)/logs/12_eco.log,GRADE_BASE=$(BUILD)/$(1)/12_trunk.odb \
	  GRADE_PARASITICS=$(BUILD)/$(1)/base.spef GRADE_LEFS="$(GRADE_CELL_LEFS)" $$(LAYOUT) flow/grade_eco.tcl)
	@grep -h '^grade eco: flavour' $(BUILD)/$(1)/logs/12_eco.log
	@cp $(GRADE_BASE_BUILD)/$(1)/scan_chains.txt $(GRADE_BASE_BUILD)/$(1)/scan_chains_stitched.txt \
	  $(GRADE_BASE_BUILD)/$(1)/synth.v $(GRADE_BASE_BUILD)/$(1)/7_detail_place.def $(GRADE_BASE_BUILD)/$(1)/spares.txt \
	  $(BUILD)/$(1)/
endef
ifneq ($(GRADE),)
$(foreach level,$(LEVELS),$(eval $(call grade_rules,$(level))))
endif

# FINAL VIEWS
# The final stage writes the DEF and netlist that sign-off reads, and
# OpenROAD's extraction of that DEF, which loads long nets as sign-off does
# and which the clock checks and flat timing read. The GDS is merged from
# that DEF and the kit's cell layouts.
define final_rules
$(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v $(BUILD)/$(1)/final_openroad.spef: $(BUILD)/$(1)/13_final.odb
	@test -f $$@ && touch $$@

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.def scripts/merge_gds.py $($(1)_MACRO_GDS)
	$$(call run_logged,$(BUILD)/$(1)/logs/merge_gds.log,$(PYTHON_EXE) scripts/merge_gds.py \
	  --def $(BUILD)/$(1)/final.def --top $(1) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lefs "$(TECH_LEF) $(CELL_LEFS) $($(1)_MACRO_LEFS)" \
	  --gds "$(CELL_GDS) $($(1)_MACRO_GDS)" --allow-empty "$(GDS_ALLOW_EMPTY)" --out $$@)
endef
$(foreach level,$(LEVELS),$(eval $(call final_rules,$(level))))

# TIMING VIEWS
# Each corner is written in a session of its own, because with several
# corners loaded every view takes the slow clock-to-output.
fjf_tile_MACRO_LIBS_TYPICAL := $(fjf_tile_MACRO_LIBS)
pyramid_fjf_MACRO_LIBS_TYPICAL := $(patsubst %_ss.lib,%_tt.lib,$(pyramid_fjf_MACRO_LIBS))
view_libs_ss = $(CELL_LIBS_SLOW) $($(1)_MACRO_LIBS)
view_libs_tt = $(CELL_LIBS_tt) $($(1)_MACRO_LIBS_TYPICAL)
view_libs_ff = $(CELL_LIBS_FAST) $($(1)_MACRO_LIBS_FAST)
write_view = $(call run_logged,$(BUILD)/$(1)/logs/views_$(2).log,\
  VIEW_CORNER=$(2) VIEW_LIBS="$(call view_libs_$(2),$(1))" $(LAYOUT) flow/views.tcl)

define view_rules
$(BUILD)/$(1)/abstract/$(1).lef $(BUILD)/$(1)/abstract/$(1)_ss.lib &: $(BUILD)/$(1)/13_final.odb flow/views.tcl
	@mkdir -p $(BUILD)/$(1)/abstract
	@$$(call write_view,$(1),ss)

$(BUILD)/$(1)/abstract/$(1)_tt.lib: $(BUILD)/$(1)/13_final.odb flow/views.tcl $($(1)_MACRO_LIBS_TYPICAL)
	@mkdir -p $(BUILD)/$(1)/abstract
	@$$(call write_view,$(1),tt)

$(BUILD)/$(1)/abstract/$(1)_ff.lib: $(BUILD)/$(1)/13_final.odb flow/views.tcl $($(1)_MACRO_LIBS_FAST)
	@mkdir -p $(BUILD)/$(1)/abstract
	@$$(call write_view,$(1),ff)
endef
$(eval $(call view_rules,fjf_tile))

# TOP VIEWS
# The top's views go to the chip, so they are written from the func SDC
# without set_driving_cell, whose cell the model would count into every arc.
# Each corner's session also writes the router's extraction beside its view.
# That SPEF stays in the build, since the hand-off takes OpenROAD's. The
# abstract is opened over the keep-out only once the layout is seen to be
# clear there.
view_macro_libs_ss = $($(1)_MACRO_LIBS)
view_macro_libs_tt = $($(1)_MACRO_LIBS_TYPICAL)
view_macro_libs_ff = $($(1)_MACRO_LIBS_FAST)

$(TOP_VIEWS)/view.func.sdc: $(call level_sdc,pyramid_fjf,func)
	@mkdir -p $(@D)
	@sed '/^ *set_driving_cell /d' $< > $@
	@if grep -n set_driving_cell $@; then rm $@; echo "set_driving_cell is left in the views' SDC"; exit 1; fi

define top_view_rules
$(TOP_VIEWS)/pyramid_fjf_$(1).lib $(TOP_VIEWS)/pyramid_fjf_$(1).spef $(if $(filter ss,$(1)),$(TOP_VIEWS)/pyramid_fjf.closed.lef) &: \
  $(TOP_VIEW_BUILD)/13_final.odb flow/handoff_views.tcl $(TOP_VIEWS)/view.func.sdc $(call view_macro_libs_$(1),pyramid_fjf)
	@echo "layout: pyramid_fjf views $(1)"
	@mkdir -p $(TOP_VIEW_BUILD)/logs
	@$$(call run_logged,$(TOP_VIEW_BUILD)/logs/views_$(1).log,VIEW_CORNER=$(1) VIEW_DIR=$(TOP_VIEWS) \
	  RESULT_DIR=$(TOP_VIEW_BUILD) SDC=$(TOP_VIEWS)/view.func.sdc VIEW_LIBS="$(call view_libs_$(1),pyramid_fjf)" \
	  $(LAYOUT) flow/handoff_views.tcl)
	@grep -h '^clock insertion' $(TOP_VIEW_BUILD)/logs/views_$(1).log
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call top_view_rules,$(corner))))

$(TOP_VIEWS)/pyramid_fjf.lef: $(TOP_VIEWS)/pyramid_fjf.closed.lef $(TOP_VIEW_BUILD)/final.def \
  scripts/open_keepout.py scripts/keepout_check.py flow/pyramid_fjf/settings.tcl
	@$(keepout) $(TOP_VIEW_BUILD)
	@$(PYTHON) scripts/open_keepout.py --lef $< --tech $(TECH_LEF) --settings flow/pyramid_fjf/settings.tcl --out $@

# TARGETS BY LEVEL
define backend_targets
.PHONY: stitch-$(short_$(1)) cts-$(short_$(1)) route-$(short_$(1)) final-$(short_$(1)) views-$(short_$(1))
stitch-$(short_$(1)): $(BUILD)/$(1)/8_stitch.odb
cts-$(short_$(1)): $(BUILD)/$(1)/9_cts.odb
route-$(short_$(1)): $(BUILD)/$(1)/11_detail_route.odb
final-$(short_$(1)): $(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.gds
endef
$(foreach level,$(LEVELS),$(eval $(call backend_targets,$(level))))
views-tile: $(BUILD)/fjf_tile/abstract/fjf_tile.lef $(foreach corner,ss tt ff,$(BUILD)/fjf_tile/abstract/fjf_tile_$(corner).lib)
# The top's views come from the database of the release 1.7 ECO, which is
# built on the routed tile's views.
ifneq ($(TOP_TILE_VIEWS),$(BUILD)/fjf_tile/abstract)
views-top:
	@$(ROUTED_MAKE) views-top
else
views-top: $(TOP_VIEWS)/pyramid_fjf.lef $(foreach corner,$(VIEW_CORNERS),$(TOP_VIEWS)/pyramid_fjf_$(corner).lib)
endif

# CLOCK CHECK
# Skew across the registers and slew at every clock-tree pin, at each corner
# and mode of the routed level, judged on OpenROAD's extraction of the final
# layout. The worst slew on the router's extraction is printed beside it.
# The skew limit is the specification's, and the slew limit is the SDC's
# clock-path transition limit. Every pin's slew goes to
# clock_slew_MODE_CORNER.csv beside the log.
CLOCK_SKEW_LIMIT := $(or $(GRADE_CLOCK_SKEW_LIMIT),100)
MODES := func shift
CORNERS := slow fast
clock_check = DESIGN=$(1) RESULT_DIR=$(4) MACRO_LIBS="$($(1)_MACRO_LIBS)" \
  MACRO_LIBS_FAST="$($(1)_MACRO_LIBS_FAST)" CELL_LIBS_FAST="$(CELL_LIBS_FAST)" \
  CHECK_STAGE=13_final CHECK_CORNER=$(2) CHECK_SDC=$(3) CHECK_PARASITICS=$(or $(5),$(BUILD)/$(1)/final_openroad.spef) \
  CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) $(LAYOUT) flow/clock_check.tcl

define clock_check_rules
.PHONY: clock-check-$(short_$(1))
clock-check-$(short_$(1)): $(BUILD)/$(1)/13_final.odb flow/clock_check.tcl $(BUILD)/$(1)/final_openroad.spef
	@$$(foreach mode,$(MODES),$$(foreach corner,$(CORNERS),\
	  $$(call run_logged,$(BUILD)/$(1)/logs/clock_check_$$(mode)_$$(corner).log,\
	    $$(call clock_check,$(1),$$(corner),$$(call level_sdc,$(1),$$(mode)),$(BUILD)/$(1))) && \
	  grep -h '^clock check' $(BUILD)/$(1)/logs/clock_check_$$(mode)_$$(corner).log &&)) true
endef
$(foreach level,$(LEVELS),$(eval $(call clock_check_rules,$(level))))

# The check must reject a tile in which one flop takes the clock straight
# from the port, ahead of the whole tree, and one in which a clock leaf
# buffer is swapped for a BUFx2, whose slew is far over the limit. It must
# also refuse an SDC without a clock-path slew limit. The faults read the
# tile's own extraction, since neither moves a wire.
CLOCK_FAULT_SDC ?= constraints/fjf_tile.func.sdc
WEAK_CLOCK_CELL := BUFx2_ASAP7_75t_R
BAD_CLOCK := $(BUILD)/bad_clock
.PHONY: clock-check-fails
clock-check-fails: $(BUILD)/fjf_tile/13_final.odb $(BUILD)/fjf_tile/final_openroad.spef flow/clock_check.tcl \
  scripts/bypass_clock.tcl scripts/weak_clock_buffer.tcl
	@grep -q '^ *set_max_transition .*-clock_path' $(CLOCK_FAULT_SDC) || \
	  { echo "$(CLOCK_FAULT_SDC) sets no clock-path slew limit to plant a fault against"; exit 1; }
	@rm -rf $(BAD_CLOCK) && mkdir -p $(BAD_CLOCK)/bypass $(BAD_CLOCK)/weak
	@SOURCE=$(BUILD)/fjf_tile/13_final.odb RESULT=$(BAD_CLOCK)/bypass/13_final.odb \
	  $(LAYOUT) scripts/bypass_clock.tcl > $(BAD_CLOCK)/bypass.log 2>&1
	@if $(call clock_check,fjf_tile,slow,$(CLOCK_FAULT_SDC),$(BAD_CLOCK)/bypass) \
	  > $(BAD_CLOCK)/skew.log 2>&1; then \
	  grep '^clock check' $(BAD_CLOCK)/skew.log; echo "clock check passed a flop outside the tree"; exit 1; fi
	@grep -h '^CLOCK CHECK FAILED: skew' $(BAD_CLOCK)/skew.log
	@SOURCE=$(BUILD)/fjf_tile/13_final.odb RESULT=$(BAD_CLOCK)/weak/13_final.odb WEAK_CELL=$(WEAK_CLOCK_CELL) \
	  $(LAYOUT) scripts/weak_clock_buffer.tcl > $(BAD_CLOCK)/weak.log 2>&1
	@grep -h '^weak clock buffer' $(BAD_CLOCK)/weak.log
	@if $(call clock_check,fjf_tile,slow,$(CLOCK_FAULT_SDC),$(BAD_CLOCK)/weak) \
	  > $(BAD_CLOCK)/slew.log 2>&1; then \
	  grep '^clock check' $(BAD_CLOCK)/slew.log; echo "clock check passed a clock slew over the SDC's limit"; exit 1; fi
	@grep -h -A2 '^CLOCK CHECK FAILED: .* over the slew limit' $(BAD_CLOCK)/slew.log
	@weak=$$(sed -n 's/^weak clock buffer: \([^ ]*\) .*/\1/p' $(BAD_CLOCK)/weak.log) && \
	  awk -F, -v pin="$$weak/Y" '$$1 == pin && $$5 > $$6 {found = 1} END {exit !found}' \
	    $(BAD_CLOCK)/weak/logs/clock_slew_*_slow.csv || { echo "clock check did not find $$weak over the limit"; exit 1; }
	@sed '/^ *set_max_transition .*-clock_path/d' $(CLOCK_FAULT_SDC) > $(BAD_CLOCK)/unlimited.sdc
	@if $(call clock_check,fjf_tile,slow,$(BAD_CLOCK)/unlimited.sdc,$(BUILD)/fjf_tile) \
	  > $(BAD_CLOCK)/unlimited.log 2>&1; then \
	  grep '^clock check' $(BAD_CLOCK)/unlimited.log; echo "clock check passed an SDC without a clock slew limit"; exit 1; fi
	@grep -h '^CLOCK CHECK FAILED: .* sets no clock-path slew limit' $(BAD_CLOCK)/unlimited.log
	@echo "clock check rejects a flop outside the tree, a weak clock buffer and an SDC without a clock slew limit, as it should"

# The sign-off command's faults check runs this in a copy of the project,
# where it clocks one flop of the routed tile from the port in place.
.PHONY: plant-clock-bypass
plant-clock-bypass: $(BUILD)/fjf_tile/13_final.odb
	@SOURCE=$(BUILD)/fjf_tile/13_final.odb RESULT=$(BUILD)/fjf_tile/13_final.odb $(LAYOUT) scripts/bypass_clock.tcl

# SCAN FLUSH
CELL_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v) \
  $(PLATFORM_DIR)/verilog/stdcell/empty.v
fjf_tile_MACRO_MODELS := models/fakeregfile_64x64.sv
pyramid_fjf_MACRO_MODELS := models/fakeram7_128x64.sv models/fakeregfile_128x64.sv \
  models/fakeregfile_64x64.sv $(BUILD)/fjf_tile/final.v
# Both clocks of the top run in shift mode, in phase, so each of its chains
# shifts on its own clock.
fjf_tile_SCAN_CLOCKS := clk_core
pyramid_fjf_SCAN_CLOCKS := clk_core clk_cfg
# The tiles' chains reach the top's ports through each copy, tile k on chains
# 4 + 2k and 5 + 2k, so the top's flush shifts through all 20.
TILE_FIRST_CHAINS := 0=4 1=6 2=8 3=10 4=12 5=14 6=16 7=18
pyramid_fjf_SCAN_BLOCKS := $(foreach copy,$(TILE_FIRST_CHAINS),--block u_tile$(copy)=$(BUILD)/fjf_tile/scan_chains.txt)
scan_flush = $(PYTHON) scripts/scan_flush.py --netlist $(BUILD)/$(1)/final.v \
  --chains $(BUILD)/$(1)/scan_chains.txt --top $(1) --models "$(CELL_MODELS) $($(1)_MACRO_MODELS)" \
  $(foreach clock,$($(1)_SCAN_CLOCKS),--clock $(clock)) $($(1)_SCAN_BLOCKS) --simulate "$(SCAN_SIMULATE)"

define scan_flush_rules
.PHONY: scan-flush-$(short_$(1))
scan-flush-$(short_$(1)): $(BUILD)/$(1)/final.v scripts/scan_flush.py
	@$$(call scan_flush,$(1)) --work $(BUILD)/$(1)/scan_flush
endef
$(foreach level,$(LEVELS),$(eval $(call scan_flush_rules,$(level))))

# The flush must fail on a netlist in which one scan input of a chain is
# tied low.
.PHONY: scan-flush-fails
scan-flush-fails: $(BUILD)/fjf_tile/final.v scripts/scan_flush.py
	@if $(call scan_flush,fjf_tile) --work $(BUILD)/bad_scan --break-chain > $(BUILD)/bad_scan.log 2>&1; then \
	  cat $(BUILD)/bad_scan.log; echo "scan flush passed a broken chain"; exit 1; fi
	@grep -q 'scan_flush: FAIL' $(BUILD)/bad_scan.log
	@grep -h 'chain 0 cycle' $(BUILD)/bad_scan.log | head -3
	@echo "scan flush rejects a broken chain, as it should"

# FLAT TIMING
# The top with every copy of the routed tile, its netlist and parasitics,
# in one session a mode and corner, on OpenROAD's extraction of both final
# layouts. In func the stall and broadcast paths of each copy must meet
# setup and hold, and clk_core's skew over all flops of the hierarchy must
# stay within the specification's limit. In shift the scan paths into and
# out of each copy must meet setup at SS and hold at FF.
FLAT_DIR := $(BUILD)/pyramid_fjf/flat
FLAT_LEFS := $(filter-out %/fjf_tile.lef,$(pyramid_fjf_MACRO_LEFS)) $(fjf_tile_MACRO_LEFS)
FLAT_MACRO_LIBS := $(filter-out %/fjf_tile_ss.lib,$(pyramid_fjf_MACRO_LIBS)) $(fjf_tile_MACRO_LIBS)
FLAT_SPEFS := $(BUILD)/pyramid_fjf/final_openroad.spef $(BUILD)/fjf_tile/final_openroad.spef
flat_timing = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_DIR=$(4) FLAT_LEFS="$(FLAT_LEFS)" \
  FLAT_LIBS="$(CELL_LIBS_$(2)) $(FLAT_MACRO_LIBS)" SDC=$(or $(5),$(call level_sdc,pyramid_fjf,$(1))) \
  TOP_NETLIST=$(3)/final.v TOP_SPEF=$(or $(6),$(BUILD)/pyramid_fjf/final_openroad.spef) \
  TILE_NETLIST=$(BUILD)/fjf_tile/final.v TILE_SPEF=$(BUILD)/fjf_tile/final_openroad.spef \
  CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) $(LAYOUT) flow/flat_timing.tcl
CELL_LIBS_slow := $(CELL_LIBS_SLOW)
CELL_LIBS_fast := $(CELL_LIBS_FAST)

.PHONY: flat-timing-top flat-timing-fails
flat-timing-top: $(BUILD)/pyramid_fjf/final.v $(BUILD)/fjf_tile/final.v $(FLAT_SPEFS) flow/flat_timing.tcl
	@mkdir -p $(FLAT_DIR)
	@$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),\
	  $(call run_logged,$(FLAT_DIR)/flat_$(mode)_$(corner).log,\
	    $(call flat_timing,$(mode),$(corner),$(BUILD)/pyramid_fjf,$(FLAT_DIR))) && \
	  grep -h 'clk_core skew\|every stall\|every scan\|shift .*: u_tile' $(FLAT_DIR)/flat_$(mode)_$(corner).log &&)) true

# The check must reject a top whose tile 3 takes clk_core straight from the
# port, ahead of its delay buffers and the whole tree, and in shift the
# scan inputs launched 1 ns earlier than the shift SDC allows, which breaks
# hold at FF on every chain into a tile.
flat-timing-fails: $(BUILD)/pyramid_fjf/final.v $(BUILD)/fjf_tile/final.v $(FLAT_SPEFS) flow/flat_timing.tcl
	@rm -rf $(BUILD)/bad_flat && mkdir -p $(BUILD)/bad_flat
	@$(PYTHON) scripts/plant_fault.py tile3-clock-from-port $(BUILD)/pyramid_fjf/final.v $(BUILD)/bad_flat/final.v
	@if $(call flat_timing,func,slow,$(BUILD)/bad_flat,$(BUILD)/bad_flat) > $(BUILD)/bad_flat/flat.log 2>&1; then \
	  grep 'clk_core skew' $(BUILD)/bad_flat/flat.log; echo "flat timing passed a tile clocked from the port"; exit 1; fi
	@grep -h 'clk_core skew\|^FLAT TIMING FAILED' $(BUILD)/bad_flat/flat.log
	@grep -q '^FLAT TIMING FAILED: .*skew' $(BUILD)/bad_flat/flat.log
	@sed 's/-min 0 \$$core_inputs/-min -1000 $$core_inputs/' $(call level_sdc,pyramid_fjf,shift) > $(BUILD)/bad_flat/early_scan.sdc
	@! cmp -s $(call level_sdc,pyramid_fjf,shift) $(BUILD)/bad_flat/early_scan.sdc || \
	  { echo "found no scan input hold budget to plant a fault in"; exit 1; }
	@if $(call flat_timing,shift,fast,$(BUILD)/pyramid_fjf,$(BUILD)/bad_flat,$(BUILD)/bad_flat/early_scan.sdc) \
	  > $(BUILD)/bad_flat/shift.log 2>&1; then \
	  grep 'shift fast: u_tile' $(BUILD)/bad_flat/shift.log; echo "flat timing passed scan inputs 1 ns early"; exit 1; fi
	@grep -h '^FLAT TIMING FAILED' $(BUILD)/bad_flat/shift.log
	@grep -q '^FLAT TIMING FAILED: shift fast: .*scan_in hold' $(BUILD)/bad_flat/shift.log
	@echo "flat timing rejects a tile clocked from the port and scan inputs 1 ns early, as it should"
