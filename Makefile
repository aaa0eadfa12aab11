SHELL := /bin/bash
.DELETE_ON_ERROR:

THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
BUILD := build
PYTHON ?= python3

include flow/kit.mk
include tools/tools.mk

# DESIGNS
RTL_COMMON := rtl/fjf_pkg.sv $(sort $(wildcard rtl/common/*.sv))
RTL_TILE := $(sort $(wildcard rtl/tile/*.sv))
RTL_TOP := $(sort $(wildcard rtl/top/*.sv))
TILE_VIEWS := $(BUILD)/fjf_tile/placed_views

fjf_tile_RTL := $(RTL_COMMON) $(RTL_TILE)
fjf_tile_MACRO_LIBS := $(KIT_LIB)/fakeregfile_64x64.lib
fjf_tile_MACRO_LEFS := $(KIT_LEF)/fakeregfile_64x64.lef
fjf_tile_BLACKBOXES :=
fjf_tile_CLOCKS := clk_core

# CI builds the top around the placed tile's abstract and timing view.
# Routed builds of the top set TOP_TILE_VIEWS to the routed tile's views
# (build/fjf_tile/abstract), which rebuilds the top from synthesis.
TOP_TILE_VIEWS ?= $(TILE_VIEWS)
pyramid_fjf_RTL := $(RTL_COMMON) $(RTL_TILE) $(RTL_TOP)
pyramid_fjf_MACRO_LIBS := $(KIT_LIB)/fakeram7_128x64.lib $(KIT_LIB)/fakeregfile_128x64.lib \
  $(TOP_TILE_VIEWS)/fjf_tile_ss.lib
pyramid_fjf_MACRO_LEFS := $(KIT_LEF)/fakeram7_128x64.lef $(KIT_LEF)/fakeregfile_128x64.lef \
  $(TOP_TILE_VIEWS)/fjf_tile.lef
pyramid_fjf_BLACKBOXES := fjf_tile
pyramid_fjf_CLOCKS := clk_core clk_cfg

LEVELS := fjf_tile pyramid_fjf
STAGES := 1_floorplan 2_macros 3_pdn 4_pins 5_scan 6_global_place 7_detail_place
stage_number = $(firstword $(subst _, ,$(1)))
stage_name = $(patsubst $(call stage_number,$(1))_%,%,$(1))
stage_script = $(firstword $(wildcard flow/$(1)/$(call stage_name,$(2)).tcl) flow/$(call stage_name,$(2)).tcl)
stage_before = $(BUILD)/$(1)/$(word $(call stage_number,$(2)),synth.v $(addsuffix .odb,$(STAGES)))

define level_variables
$(BUILD)/$(1)/% doc/images/$(1).png doc/images/$(1)_routed.png: export DESIGN := $(1)
$(BUILD)/$(1)/% doc/images/$(1).png doc/images/$(1)_routed.png: export RESULT_DIR := $(BUILD)/$(1)
$(BUILD)/$(1)/% doc/images/$(1).png doc/images/$(1)_routed.png: export SDC := constraints/$(1).func.sdc
$(BUILD)/$(1)/% doc/images/$(1).png doc/images/$(1)_routed.png: export MACRO_LIBS := $($(1)_MACRO_LIBS)
$(BUILD)/$(1)/% doc/images/$(1).png doc/images/$(1)_routed.png: export MACRO_LEFS := $($(1)_MACRO_LEFS)
$(BUILD)/$(1)/% doc/images/$(1).png doc/images/$(1)_routed.png: export BLACKBOXES := $($(1)_BLACKBOXES)
$(BUILD)/$(1)/% doc/images/$(1).png doc/images/$(1)_routed.png: export RTL_FILES := $($(1)_RTL)
$(BUILD)/$(1)/% doc/images/$(1).png doc/images/$(1)_routed.png: export CLOCKS := $($(1)_CLOCKS)
endef
export THREADS PLATFORM_DIR TECH_LEF CELL_LEFS DONT_USE SYNTH_DONT_USE
export CELL_LIBS := $(CELL_LIBS_SLOW)
$(foreach level,$(LEVELS),$(eval $(call level_variables,$(level))))

level_inputs = flow/common.tcl flow/$(1)/settings.tcl constraints/$(1).func.sdc \
  $($(1)_MACRO_LIBS) $($(1)_MACRO_LEFS) --text "$(CELL_LIBS_SLOW) $(DONT_USE) $(THREADS)"
run_logged = $(2) > $(1) 2>&1 || { tail -n 30 $(1); echo "failed, see $(1)"; exit 1; }

.PHONY: FORCE
FORCE:

# SYNTHESIS
define synthesis_rules
$(BUILD)/$(1)/synth.sum: $$($(1)_MACRO_LIBS) $$($(1)_MACRO_LEFS) FORCE
	@$(PYTHON) scripts/stamp.py $$@ tools/synth.tcl $$($(1)_RTL) constraints/$(1).func.sdc \
	  $$($(1)_MACRO_LIBS) $$($(1)_MACRO_LEFS) --text "$$(CELL_LIBS_SLOW) $$(SYNTH_DONT_USE) $$($(1)_BLACKBOXES)"

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.sum
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "synthesis: $(1)"
	@$$(call run_logged,$(BUILD)/$(1)/logs/synth.log,$$(SYNTHESIZE))
	@$$(SYNTH_SUMMARY) $(BUILD)/$(1)/logs/synth.log
endef

# LAYOUT
define stage_rules
$(BUILD)/$(1)/$(2).sum: $(3) FORCE
	@$(PYTHON) scripts/stamp.py $$@ $$(call stage_script,$(1),$(2)) $(3) $$(call level_inputs,$(1))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).sum
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "layout: $(1) $(2)"
	@$$(call run_logged,$(BUILD)/$(1)/logs/$(2).log,$$(LAYOUT) $$(call stage_script,$(1),$(2)))
endef

define level_rules
$(call synthesis_rules,$(1))

# Untimed paths, unmatched constraints, illegal macros and open supplies fail here.
$(BUILD)/$(1)/checks.ok: $(BUILD)/$(1)/7_detail_place.odb flow/checks.tcl
	@echo "checks: $(1)"
	@$$(call run_logged,$(BUILD)/$(1)/logs/checks.log,CHECK_STAGE=7_detail_place \
	  CHECK_HOOK=$$(CHECK_HOOK) $$(LAYOUT_CHECKS) flow/checks.tcl)
	@touch $$@

$(BUILD)/$(1)/eq.ok: $(BUILD)/$(1)/7_detail_place.odb flow/netlist.tcl $$(EQUIVALENCE)
	@echo "equivalence: $(1) 7_detail_place against the RTL"
	@$$(call run_logged,$(BUILD)/$(1)/logs/netlist.log,NETLIST_STAGE=7_detail_place $$(LAYOUT) flow/netlist.tcl)
	@$$(call run_logged,$(BUILD)/$(1)/logs/eq.log,NETLIST=$(BUILD)/$(1)/7_detail_place.v \
	  STAGES=$(BUILD)/$(1)/synth_stages WORK_DIR=$(BUILD)/$(1)/eq $$(EQUIVALENCE))
	@touch $$@
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))
$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),\
  $(eval $(call stage_rules,$(level),$(stage),$(call stage_before,$(level),$(stage))))))

# TILE VIEWS
# Each corner's timing view is written in a session of its own, since a
# session with several corners gives every view the slow clock-to-output.
.PHONY: tile-views
tile-views: $(TILE_VIEWS)/fjf_tile.lef $(foreach corner,ss tt ff,$(TILE_VIEWS)/fjf_tile_$(corner).lib)

$(TILE_VIEWS)/fjf_tile.lef: $(BUILD)/fjf_tile/7_detail_place.odb flow/abstract.tcl
	@mkdir -p $(TILE_VIEWS)
	@echo "layout: fjf_tile abstract"
	@$(call run_logged,$(BUILD)/fjf_tile/logs/abstract.log,VIEW_DIR=$(TILE_VIEWS) $(LAYOUT) flow/abstract.tcl)

$(TILE_VIEWS)/fjf_tile_%.lib: $(BUILD)/fjf_tile/7_detail_place.odb flow/timing_view.tcl
	@mkdir -p $(TILE_VIEWS)
	@echo "layout: fjf_tile timing view $*"
	@$(call run_logged,$(BUILD)/fjf_tile/logs/timing_view_$*.log,CORNER=$* CELL_LIBS="$(CELL_LIBS_$*)" VIEW_DIR=$(TILE_VIEWS) \
	  $(LAYOUT) flow/timing_view.tcl)

# TARGETS BY LEVEL
short_fjf_tile := tile
short_pyramid_fjf := top
define level_targets
.PHONY: synth-$(short_$(1)) floorplan-$(short_$(1)) global-place-$(short_$(1)) place-$(short_$(1))
.PHONY: checks-$(short_$(1)) eq-$(short_$(1)) early-$(short_$(1))
synth-$(short_$(1)): $(BUILD)/$(1)/synth.v
floorplan-$(short_$(1)): $(BUILD)/$(1)/4_pins.odb
global-place-$(short_$(1)): $(BUILD)/$(1)/6_global_place.odb
place-$(short_$(1)): $(BUILD)/$(1)/7_detail_place.odb
checks-$(short_$(1)): $(BUILD)/$(1)/checks.ok
eq-$(short_$(1)): $(BUILD)/$(1)/eq.ok
endef
$(foreach level,$(LEVELS),$(eval $(call level_targets,$(level))))

# SIGN-OFF BEFORE ROUTING
early-tile: $(BUILD)/fjf_tile/7_detail_place.odb
	signoff run signoff/fjf_tile.toml --early $(BUILD)/fjf_tile/7_detail_place.def --out $(BUILD)/signoff/fjf_tile.early

early-top: $(BUILD)/pyramid_fjf/synth.v tile-views
	signoff run signoff/pyramid_fjf.toml -D tile_views=$(TILE_VIEWS) --early $(BUILD)/pyramid_fjf/synth.v --out $(BUILD)/signoff/pyramid_fjf.early

# FLOORPLAN CHECK
.PHONY: check-floorplan check-floorplan-top check-floorplan-fails
check_floorplan = MACRO_LEFS="$($(1)_MACRO_LEFS)" $(PYTHON) scripts/check_floorplan.py $(1) $(2)

check-floorplan: $(BUILD)/fjf_tile/7_detail_place.odb
	$(call check_floorplan,fjf_tile,$(BUILD)/fjf_tile)

check-floorplan-top: $(BUILD)/pyramid_fjf/7_detail_place.odb
	$(call check_floorplan,pyramid_fjf,$(BUILD)/pyramid_fjf)

# The check must reject a tile whose pin has been moved onto the west edge.
check-floorplan-fails: $(BUILD)/fjf_tile/7_detail_place.odb
	@rm -rf $(BUILD)/bad_floorplan && mkdir -p $(BUILD)/bad_floorplan
	@cp $(BUILD)/fjf_tile/1_floorplan.def $(BUILD)/bad_floorplan/
	@$(PYTHON) scripts/misplace_pin.py $(BUILD)/fjf_tile/7_detail_place.def \
	  $(BUILD)/bad_floorplan/7_detail_place.def scan_en
	@if $(call check_floorplan,fjf_tile,$(BUILD)/bad_floorplan) > $(BUILD)/bad_floorplan/check.log 2>&1; then \
	  cat $(BUILD)/bad_floorplan/check.log; echo "floorplan check passed a misplaced pin"; exit 1; fi
	@grep -q 'pin scan_en' $(BUILD)/bad_floorplan/check.log
	@echo "floorplan check rejects a misplaced pin, as it should"

# PICTURES
.PHONY: pictures
pictures: doc/images/fjf_tile.png doc/images/pyramid_fjf.png
doc/images/%.png: $(BUILD)/%/7_detail_place.odb flow/picture.tcl
	@mkdir -p doc/images
	@echo "picture: $@"
	@$(call run_logged,$(BUILD)/$*/logs/picture.log,QT_QPA_PLATFORM=offscreen \
	  PICTURE=$@ PICTURE_DEF=7_detail_place.def openroad -no_splash -exit flow/picture.tcl)

# The routed pictures need the routed tile's views at the top.
.PHONY: pictures-routed
pictures-routed:
	@$(ROUTED_MAKE) doc/images/fjf_tile_routed.png doc/images/pyramid_fjf_routed.png
doc/images/%_routed.png: $(BUILD)/%/final.def flow/picture.tcl
	@mkdir -p doc/images
	@echo "picture: $@"
	@$(call run_logged,$(BUILD)/$*/logs/picture_routed.log,QT_QPA_PLATFORM=offscreen \
	  PICTURE=$@ PICTURE_DEF=final.def openroad -no_splash -exit flow/picture.tcl)

# BENCH
BENCH_MAKEFILE ?= tb/bench.mk
.PHONY: bench
bench:
	@test -f $(BENCH_MAKEFILE) || { echo "bench: $(BENCH_MAKEFILE) is missing"; exit 1; }
	$(MAKE) -f $(BENCH_MAKEFILE)

# HAND-OFF VIEWS
# Each level's final views go to build/handoff/LEVEL. The top is built on
# the routed tile's views, so its targets run in a make of their own.
HANDOFF := $(BUILD)/handoff
ROUTED_MAKE = $(MAKE) --no-print-directory TOP_TILE_VIEWS=$(BUILD)/fjf_tile/abstract
handoff_gds = $(HANDOFF)/$(1)/$(1).gds
handoff_lef = $(HANDOFF)/$(1)/$(1).lef
handoff_lib = $(HANDOFF)/$(1)/$(1)_ss.lib $(HANDOFF)/$(1)/$(1)_ff.lib
handoff_netlist = $(HANDOFF)/$(1)/$(1).v
handoff_spef = $(HANDOFF)/$(1)/$(1).spef
handoff_sdc = $(HANDOFF)/$(1)/$(1).func.sdc $(HANDOFF)/$(1)/$(1).shift.sdc

.PHONY: views gds lef lib netlist spef sdc
views: gds lef lib netlist spef sdc
gds lef lib netlist spef sdc:
	@$(ROUTED_MAKE) $(foreach level,$(LEVELS),$(call handoff_$@,$(level)))

copy_view = @mkdir -p $(@D) && cp $< $@

# The SPEF is the final stage's extraction, written beside its DEF.
define handoff_rules
$(HANDOFF)/$(1)/$(1).gds: $(BUILD)/$(1)/final.gds
	$$(copy_view)
$(HANDOFF)/$(1)/$(1).v: $(BUILD)/$(1)/final.v
	$$(copy_view)
$(HANDOFF)/$(1)/$(1).spef: $(BUILD)/$(1)/final.def
	@mkdir -p $$(@D) && cp $(BUILD)/$(1)/final.spef $$@
$(HANDOFF)/$(1)/$(1).lef: $(BUILD)/$(1)/abstract/$(1).lef
	$$(copy_view)
$(HANDOFF)/$(1)/$(1)_%.lib: $(BUILD)/$(1)/abstract/$(1)_%.lib
	$$(copy_view)
$(HANDOFF)/$(1)/$(1).%.sdc: constraints/$(1).%.sdc
	$$(copy_view)
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))

# CI
.PHONY: ci signoff-fast
signoff-fast:
	signoff run signoff/fjf_tile.toml --only lock,design,bench,mutants --out $(BUILD)/signoff/fjf_tile.fast
	signoff run signoff/pyramid_fjf.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/pyramid_fjf.fast

ci: signoff-fast
	$(MAKE) checks-tile
	$(MAKE) eq-tile
	$(MAKE) early-tile
	$(MAKE) early-top
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-top
	$(MAKE) check-floorplan-fails
	$(MAKE) mutant-answers

.PHONY: versions clean
versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD)/fjf_tile $(BUILD)/pyramid_fjf $(BUILD)/bad_floorplan

include flow/backend.mk
include flow/signoff.mk
include tb/mutants.mk
