SHELL := /bin/bash
.DELETE_ON_ERROR:

THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3

include flow/grade.mk
BUILD := build$(if $(GRADE),/$(GRADE))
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
# A level's constraints in a mode, the grade's where one is built.
level_sdc = constraints/$(1)$(grade_suffix).$(2).sdc
STAGES := 1_floorplan 2_macros 3_pdn 4_pins 5_scan 6_global_place 7_detail_place
stage_number = $(firstword $(subst _, ,$(1)))
stage_name = $(patsubst $(call stage_number,$(1))_%,%,$(1))
stage_script = $(firstword $(wildcard flow/$(1)/$(call stage_name,$(2)).tcl) flow/$(call stage_name,$(2)).tcl)
stage_before = $(BUILD)/$(1)/$(word $(call stage_number,$(2)),synth.v $(addsuffix .odb,$(STAGES)))
# Scripts that a stage sources besides its own.
stage_inputs_6_global_place := flow/spares.tcl

define level_variables
$(BUILD)/$(1)/% doc/images/$(1).png doc/images/$(1)_routed.png: export DESIGN := $(1)
$(BUILD)/$(1)/% doc/images/$(1).png doc/images/$(1)_routed.png: export RESULT_DIR := $(BUILD)/$(1)
$(BUILD)/$(1)/% doc/images/$(1).png doc/images/$(1)_routed.png: export SDC := $(call level_sdc,$(1),func)
$(BUILD)/$(1)/% doc/images/$(1).png doc/images/$(1)_routed.png: export MACRO_LIBS := $($(1)_MACRO_LIBS)
$(BUILD)/$(1)/% doc/images/$(1).png doc/images/$(1)_routed.png: export MACRO_LEFS := $($(1)_MACRO_LEFS)
$(BUILD)/$(1)/% doc/images/$(1).png doc/images/$(1)_routed.png: export BLACKBOXES := $($(1)_BLACKBOXES)
$(BUILD)/$(1)/% doc/images/$(1).png doc/images/$(1)_routed.png: export RTL_FILES := $($(1)_RTL)
$(BUILD)/$(1)/% doc/images/$(1).png doc/images/$(1)_routed.png: export CLOCKS := $($(1)_CLOCKS)
endef
export THREADS PLATFORM_DIR TECH_LEF CELL_LEFS DONT_USE SYNTH_DONT_USE
export CELL_LIBS := $(CELL_LIBS_SLOW)
$(foreach level,$(LEVELS),$(eval $(call level_variables,$(level))))

level_inputs = flow/common.tcl flow/$(1)/settings.tcl $(if $(GRADE),flow/$(1)/settings_$(GRADE).tcl) \
  $(wildcard flow/$(1)/pin_places.txt) $(call level_sdc,$(1),func) \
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

# A speed grade takes its synthesis and its layout up to the routed ECO stage
# from its base, the main design built in the grade's folder by a make without
# GRADE (flow/backend.mk), so a grade's make has no rule for them.
ifeq ($(GRADE),)
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))
$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),\
  $(eval $(call stage_rules,$(level),$(stage),$(call stage_before,$(level),$(stage)) $(stage_inputs_$(stage))))))
else
GRADE_BASE_FILES := $(foreach level,$(LEVELS),$(addprefix $(BUILD)/$(level)/,synth.v checks.ok eq.ok \
  $(addsuffix .odb,$(STAGES) 8_stitch 9_cts 10_global_route 11_detail_route)))
$(GRADE_BASE_FILES):
	@echo "grade $(GRADE): $@ is the main design's; it is built in $(GRADE_BASE_BUILD) by make GRADE= BUILD=$(GRADE_BASE_BUILD)"
	@exit 1
endif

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
# The top's testbench runs as sign-off's bench check runs it: built once
# from the design file, each run started from the project root.
BENCH_MODELS := models/fakeram7_128x64.sv models/fakeregfile_128x64.sv models/fakeregfile_64x64.sv
.PHONY: bench
bench:
	@$(PYTHON) scripts/run_bench.py --design designs/pyramid_fjf.json --work $(BUILD)/bench \
	  --models "$(BENCH_MODELS)" --cell-models "$(SEQUENTIAL_MODEL)" --build "$(BENCH_BUILD)"

# HAND-OFF VIEWS
# Each level's views go to build/handoff/LEVEL: the merged GDS, the LEF
# abstract, Liberty and parasitics at SS, TT and FF, the final netlist with
# its scan chain order, the SDC of each mode and the list of spare cells. The
# tile's are the views that the top was built on. The top is built on the
# routed tile's views, so its targets run in a make of their own. From
# release 1.7 the top's views are those of its metal-only ECO.
HANDOFF := $(BUILD)/handoff
VIEW_CORNERS := ss tt ff
TOP_VIEW_BUILD := $(BUILD)/pyramid_fjf_eco
TOP_VIEWS := $(TOP_VIEW_BUILD)/abstract
view_build_fjf_tile := $(BUILD)/fjf_tile
view_build_pyramid_fjf := $(TOP_VIEW_BUILD)
ROUTED_MAKE = $(MAKE) --no-print-directory TOP_TILE_VIEWS=$(BUILD)/fjf_tile/abstract
handoff_gds = $(HANDOFF)/$(1)/$(1).gds
handoff_lef = $(HANDOFF)/$(1)/$(1).lef
handoff_lib = $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib)
handoff_netlist = $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).scan_chains.txt
handoff_spef = $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef)
handoff_sdc = $(HANDOFF)/$(1)/$(1).func.sdc $(HANDOFF)/$(1)/$(1).shift.sdc
handoff_spares = $(HANDOFF)/$(1)/$(1).spares.csv

.PHONY: views gds lef lib netlist spef sdc spares
views: gds lef lib netlist spef sdc spares
gds lef lib netlist spef sdc spares:
	@$(ROUTED_MAKE) $(foreach level,$(LEVELS),$(call handoff_$@,$(level)))

copy_view = @mkdir -p $(@D) && cp $< $@

define handoff_rules
$(HANDOFF)/$(1)/$(1).gds: $(view_build_$(1))/final.gds
	$$(copy_view)
$(HANDOFF)/$(1)/$(1).v: $(view_build_$(1))/final.v
	$$(copy_view)
$(HANDOFF)/$(1)/$(1).scan_chains.txt: $(view_build_$(1))/final.v
	@mkdir -p $$(@D) && cp $(view_build_$(1))/scan_chains.txt $$@
$(HANDOFF)/$(1)/$(1).lef: $(view_build_$(1))/abstract/$(1).lef
	$$(copy_view)
$(HANDOFF)/$(1)/$(1)_%.lib: $(view_build_$(1))/abstract/$(1)_%.lib
	$$(copy_view)
$(HANDOFF)/$(1)/$(1).%.sdc: constraints/$(1)$(grade_suffix).%.sdc
	$$(copy_view)
$(HANDOFF)/$(1)/$(1).spares.csv: $(view_build_$(1))/final.def scripts/spare_list.py
	@$(PYTHON) scripts/spare_list.py $(1) --def $$< --lefs "$(CELL_LEFS) $($(1)_MACRO_LEFS)" --out $$@

# The SPEFs are OpenROAD's extraction of the final DEF, made as sign-off
# makes its own. The kit has one set of extraction rules, so sign-off times
# SS, TT and FF on that one extraction, and the TT and FF files are copies.
$(view_build_$(1))/handoff_parasitics.sum: $(view_build_$(1))/final.def $($(1)_MACRO_LEFS) FORCE
	@$(PYTHON) scripts/stamp.py $$@ $(view_build_$(1))/final.def flow/parasitics.tcl $($(1)_MACRO_LEFS) \
	  --text "$(TECH_LEF) $(CELL_LEFS) $(PLATFORM_DIR)"

$(call handoff_spef,$(1)) &: $(view_build_$(1))/handoff_parasitics.sum
	@mkdir -p $(HANDOFF)/$(1) $(view_build_$(1))/logs
	@echo "parasitics: $(1) for hand-off"
	@$$(call run_logged,$(view_build_$(1))/logs/handoff_parasitics.log,PARASITICS_DEF=$(view_build_$(1))/final.def \
	  PARASITICS_OUT=$(HANDOFF)/$(1)/$(1)_ss.spef MACRO_LEFS="$($(1)_MACRO_LEFS)" $$(EXTRACT) flow/parasitics.tcl)
	@cp $(HANDOFF)/$(1)/$(1)_ss.spef $(HANDOFF)/$(1)/$(1)_tt.spef
	@cp $(HANDOFF)/$(1)/$(1)_ss.spef $(HANDOFF)/$(1)/$(1)_ff.spef
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))

# READING THE VIEWS BACK
# The top's views are read once as the chip would: the abstract and the
# Liberty in a fresh session with the kit's LEFs, the abstract placed in an
# empty die with cells and wires in its keep-out, and the Liberty timed
# against the specification's port budgets at SS and FF. Each read fails on a
# bad finding or a missing view.
READ_DIR := $(BUILD)/readback
KEEPOUT_SIZE = $(shell sed -n 's/^set keepout_size *\([0-9.]*\).*/\1/p' flow/pyramid_fjf/settings.tcl)
KEEPOUT_LAYERS := M1 M2 M3 M4 M5
SENSOR_CELL := BUFx2_ASAP7_75t_R
SENSOR_ROUTING_LAYERS := M2-M5
READ_CORNERS := ss ff
BUDGETS_SDC := $(call level_sdc,pyramid_fjf,budgets)
top_handoff = $(HANDOFF)/pyramid_fjf/pyramid_fjf
read_abstract = BLOCK=pyramid_fjf BLOCK_LEF=$(1) BLOCK_LIBS="$(2)" KEEPOUT_SIZE=$(KEEPOUT_SIZE) \
  KEEPOUT_LAYERS="$(KEEPOUT_LAYERS)" SUPPLY_LAYER=M9 $(LAYOUT) flow/read_abstract.tcl
read_placement = BLOCK=pyramid_fjf BLOCK_LEF=$(1) READ_DIR=$(2) TECH_LEF=$(READ_DIR)/overlap_tech.lef \
  KEEPOUT_SIZE=$(KEEPOUT_SIZE) SENSOR_CELL=$(SENSOR_CELL) ROUTING_LAYERS=$(SENSOR_ROUTING_LAYERS) \
  $(LAYOUT) flow/read_placement.tcl
read_timing = BLOCK=pyramid_fjf READ_CORNER=$(1) BLOCK_LEF=$(top_handoff).lef BLOCK_LIB=$(2) \
  CELL_LIBS="$(CELL_LIBS_$(1))" SDC=$(3) READ_DIR=$(4) $(LAYOUT) flow/read_timing.tcl

# The reads take the routed top, so they run in a make on the routed tile's
# views.
.PHONY: read-views read-views-abstract read-views-place read-views-timing read-views-fails
ifneq ($(TOP_TILE_VIEWS),$(BUILD)/fjf_tile/abstract)
read-views read-views-abstract read-views-place read-views-timing read-views-fails:
	@$(ROUTED_MAKE) $@
else
read-views: read-views-abstract read-views-place read-views-timing

read-views-abstract: $(top_handoff).lef $(foreach corner,$(VIEW_CORNERS),$(top_handoff)_$(corner).lib)
	@mkdir -p $(READ_DIR)
	@$(call run_logged,$(READ_DIR)/abstract.log,$(call read_abstract,$<,$(filter %.lib,$^)))
	@grep -h '^read abstract' $(READ_DIR)/abstract.log

# The kit ships its technology LEF with the OVERLAP layer commented out. The
# placement read declares it in a copy, so that the placer takes the block's
# footprint with the keep-out cut out.
$(READ_DIR)/overlap_tech.lef: $(TECH_LEF)
	@mkdir -p $(@D)
	@sed 's/^#\(LAYER OVERLAP\|  TYPE OVERLAP ;\|END OVERLAP\)$$/\1/' $< > $@
	@grep -q '^  TYPE OVERLAP ;' $@ || { rm $@; echo "no OVERLAP layer to declare in $<"; exit 1; }

read-views-place: $(top_handoff).lef $(READ_DIR)/overlap_tech.lef
	@$(call run_logged,$(READ_DIR)/placement.log,$(call read_placement,$<,$(READ_DIR)/placement))
	@grep -h '^read placement' $(READ_DIR)/placement.log

read-views-timing: $(top_handoff).lef $(foreach corner,$(READ_CORNERS),$(top_handoff)_$(corner).lib) $(BUDGETS_SDC)
	@mkdir -p $(READ_DIR)
	@$(foreach corner,$(READ_CORNERS),$(call run_logged,$(READ_DIR)/timing_$(corner).log,\
	  $(call read_timing,$(corner),$(top_handoff)_$(corner).lib,$(BUDGETS_SDC),$(READ_DIR)/timing)) && \
	  grep -h '^read timing' $(READ_DIR)/timing_$(corner).log &&) true

# Each read must reject a bad view: the abstract with an M3 obstruction
# planted in the keep-out and without its VSS pin, the abstract that still
# closes the keep-out in placement, and a Liberty view whose jet_ready setup
# is 400 ps longer in timing.
BAD_VIEWS := $(READ_DIR)/bad

read-views-fails: $(top_handoff).lef $(top_handoff)_ss.lib $(TOP_VIEWS)/pyramid_fjf.closed.lef \
  $(READ_DIR)/overlap_tech.lef scripts/plant_view_fault.py
	@rm -rf $(BAD_VIEWS) && mkdir -p $(BAD_VIEWS)
	@$(PYTHON) scripts/plant_view_fault.py obstruction --lef $(top_handoff).lef --layer M3 \
	  --keepout $(KEEPOUT_SIZE) --out $(BAD_VIEWS)/obstruction.lef
	@if $(call read_abstract,$(BAD_VIEWS)/obstruction.lef,$(top_handoff)_ss.lib) > $(BAD_VIEWS)/obstruction.log 2>&1; then \
	  cat $(BAD_VIEWS)/obstruction.log; echo "abstract read passed an obstruction in the keep-out"; exit 1; fi
	@grep -h '^READ ABSTRACT FAILED: obstruction on M3 in the keep-out' $(BAD_VIEWS)/obstruction.log
	@$(PYTHON) scripts/plant_view_fault.py supply --lef $(top_handoff).lef --net VSS --out $(BAD_VIEWS)/supply.lef
	@if $(call read_abstract,$(BAD_VIEWS)/supply.lef,$(top_handoff)_ss.lib) > $(BAD_VIEWS)/supply.log 2>&1; then \
	  cat $(BAD_VIEWS)/supply.log; echo "abstract read passed an abstract without VSS"; exit 1; fi
	@grep -h '^READ ABSTRACT FAILED: no GROUND pin VSS' $(BAD_VIEWS)/supply.log
	@if $(call read_placement,$(TOP_VIEWS)/pyramid_fjf.closed.lef,$(BAD_VIEWS)/placement) \
	  > $(BAD_VIEWS)/placement.log 2>&1; then \
	  cat $(BAD_VIEWS)/placement.log; echo "placement read passed an abstract that closes the keep-out"; exit 1; fi
	@grep -h '^READ PLACEMENT FAILED' $(BAD_VIEWS)/placement.log
	@$(PYTHON) scripts/plant_view_fault.py setup --lib $(top_handoff)_ss.lib --pin jet_ready --add 400 \
	  --out $(BAD_VIEWS)/setup_ss.lib
	@if $(call read_timing,ss,$(BAD_VIEWS)/setup_ss.lib,$(BUDGETS_SDC),$(BAD_VIEWS)/timing) \
	  > $(BAD_VIEWS)/timing.log 2>&1; then \
	  cat $(BAD_VIEWS)/timing.log; echo "timing read passed a negative slack"; exit 1; fi
	@grep -h '^READ TIMING FAILED: jet ready in setup' $(BAD_VIEWS)/timing.log
	@echo "the reads reject a keep-out obstruction, a missing supply pin, a closed keep-out and a negative slack, as they should"
endif

# PINS AGAINST A RELEASE
# The hand-off LEFs are compared with those of an earlier release, outline
# and every pin shape, so an integrator can tell whether a new LEF is
# needed. PIN_RELEASE names a folder that holds LEVEL/LEVEL.lef of that
# release's hand-off.
PIN_RELEASE ?=
.PHONY: pins-against-release pins-against-release-fails
pins-against-release: lef
	@test -n "$(PIN_RELEASE)" || { echo "pins-against-release: set PIN_RELEASE to a release's hand-off folder"; exit 1; }
	@$(foreach level,$(LEVELS),$(PYTHON) scripts/lef_pins.py $(PIN_RELEASE)/$(level)/$(level).lef $(call handoff_lef,$(level)) &&) true

# The comparison must reject a copy of the top's LEF with one pin moved by
# one track.
pins-against-release-fails: lef
	@mkdir -p $(OWN_CHECKS)
	@awk '!moved && $$1 == "RECT" { $$2 += 0.048; $$4 += 0.048; moved = 1 } { print }' \
	  $(call handoff_lef,pyramid_fjf) > $(OWN_CHECKS)/pin_moved.lef
	@if $(PYTHON) scripts/lef_pins.py $(call handoff_lef,pyramid_fjf) $(OWN_CHECKS)/pin_moved.lef; then \
	  echo "the pin comparison passed a moved pin"; exit 1; fi
	@echo "the pin comparison rejects a moved pin, as it should"

# REGISTER BLOCK PROOF
# Release 1.3 writes each halo map bit under its own byte strobe. The
# register block is proved equal to release 1.2's, taken from git, in both
# directions. Neither target runs in CI.
REGS_RELEASE := 77352bc
REGS_RTL := rtl/fjf_pkg.sv rtl/top/fjf_counter.sv rtl/top/fjf_saturating_counter.sv rtl/top/fjf_regs.sv
REGS_WORK := $(BUILD)/regs_proof
REGS_BUDGET := 600
REGS_MERGED_PATCH := tests/mutants/bad/regs_merged_write.patch
regs_prove = GOLDEN_DIR=$(1) CANDIDATE_DIR=$(2) WORK_DIR=$(3) FILES="$(REGS_RTL)" CELL_LIBS="$(CELL_LIBS_SLOW)" \
  THREADS=$(THREADS) BUDGET=$(REGS_BUDGET) $(REGS_PROVE)

.PHONY: regs-release regs-proof regs-proof-fails
regs-release:
	@command -v git > /dev/null || { echo "regs-release: git is needed to take release 1.2's register block"; exit 1; }
	@git rev-parse --verify --quiet $(REGS_RELEASE)^{commit} > /dev/null || \
	  { echo "regs-release: commit $(REGS_RELEASE) (release 1.2) is not in this checkout"; exit 1; }
	@rm -rf $(REGS_WORK)/release_1.2
	@for file in $(REGS_RTL); do \
	  mkdir -p $(REGS_WORK)/release_1.2/$$(dirname $$file) && \
	  git show $(REGS_RELEASE):$$file > $(REGS_WORK)/release_1.2/$$file || exit 1; \
	done

regs-proof: regs-release
	@status=0; \
	echo "register block: release 1.2 golden, this checkout candidate"; \
	$(call regs_prove,$(REGS_WORK)/release_1.2,.,$(REGS_WORK)/forward) || status=1; \
	echo "register block: this checkout golden, release 1.2 candidate"; \
	$(call regs_prove,.,$(REGS_WORK)/release_1.2,$(REGS_WORK)/reverse) || status=1; \
	if [ $$status -ne 0 ]; then echo "regs-proof: FAILED"; exit 1; fi; \
	echo "regs-proof: the register block equals release 1.2's in both directions"

# The proof must find a difference in a copy whose halo map takes the merged
# write data again. A proof that ends without a decision fails this target.
regs-proof-fails: regs-release $(REGS_MERGED_PATCH)
	@rm -rf $(REGS_WORK)/merged_write && mkdir -p $(REGS_WORK)/merged_write
	@cp --parents $(REGS_RTL) $(REGS_WORK)/merged_write/
	@patch -d $(REGS_WORK)/merged_write -p1 --forward --batch -i $(CURDIR)/$(REGS_MERGED_PATCH) \
	  > $(REGS_WORK)/merged_write/patch.log 2>&1 || \
	  { cat $(REGS_WORK)/merged_write/patch.log; echo "regs-proof-fails: $(REGS_MERGED_PATCH) does not apply"; exit 1; }
	@status=0; \
	$(call regs_prove,$(REGS_WORK)/release_1.2,$(REGS_WORK)/merged_write,$(REGS_WORK)/merged_proof) \
	  > $(REGS_WORK)/merged_proof.log 2>&1 || status=$$?; \
	cat $(REGS_WORK)/merged_proof.log; \
	if [ $$status -eq 0 ]; then echo "regs-proof-fails: the proof passed the merged write"; exit 1; fi; \
	if [ $$status -ne 1 ] || ! grep -q '^register proof: not equivalent' $(REGS_WORK)/merged_proof.log; then \
	  echo "regs-proof-fails: the proof broke or stayed undecided (exit $$status), which is not the expected failure"; exit 1; fi
	@echo "the register block proof rejects the merged halo map write, as it should"

# CI
.PHONY: ci signoff-fast
signoff-fast:
	signoff run signoff/fjf_tile.toml --only lock,design,bench,mutants --out $(BUILD)/signoff/fjf_tile.fast
	signoff run signoff/pyramid_fjf.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/pyramid_fjf.fast
	$(MAKE) eco-src
	signoff run signoff/pyramid_fjf_eco.toml --only lock,design,bench,coverage --out $(BUILD)/signoff/pyramid_fjf_eco.fast

# Each speed grade's configurations and limits files are read as the sign-off
# command reads them; the grade's builds and checks run in make signoff-GRADE.
.PHONY: validate-grades
validate-grades:
	@$(foreach grade,$(GRADES),$(foreach level,$(LEVELS),\
	  signoff validate signoff/$(level)_$(grade).limits.toml && signoff validate signoff/$(level)_$(grade).toml &&)) true
	@$(foreach config,pyramid_fjf_eco $(foreach grade,$(GRADES),pyramid_fjf_$(grade)_eco),\
	  signoff validate signoff/$(config).toml &&) true

ci: signoff-fast
	$(MAKE) validate-grades
	$(MAKE) checks-tile
	$(MAKE) eq-tile
	$(MAKE) early-tile
	$(MAKE) early-top
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-top
	$(MAKE) check-floorplan-fails
	$(MAKE) check-spares
	$(MAKE) check-spares-top
	$(MAKE) check-spares-fails
	$(MAKE) mutant-answers

.PHONY: versions clean
versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD)/fjf_tile $(BUILD)/pyramid_fjf $(BUILD)/bad_floorplan $(HANDOFF) $(READ_DIR) \
	  $(if $(GRADE),$(GRADE_BASE_BUILD))

include flow/backend.mk
include flow/signoff.mk
include tb/mutants.mk
include flow/eco.mk
include flow/analysis.mk
