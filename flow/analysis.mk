# ANALYSIS
# Where a level's cells and power go, on the layouts in $(BUILD). Each table
# lands in build/analysis. Timing is read one corner a session, as sign-off
# reads it.
ANALYSIS := $(BUILD)/analysis
analysis_macro_libs_fjf_tile_ss := $(fjf_tile_MACRO_LIBS)
analysis_macro_libs_fjf_tile_ff := $(fjf_tile_MACRO_LIBS_FAST)
analysis_macro_libs_pyramid_fjf_ss := $(KIT_LIB)/fakeram7_128x64.lib $(KIT_LIB)/fakeregfile_128x64.lib \
  $(BUILD)/fjf_tile/abstract/fjf_tile_ss.lib
analysis_macro_libs_pyramid_fjf_ff := $(KIT_LIB)/fakeram7_128x64.lib $(KIT_LIB)/fakeregfile_128x64.lib \
  $(BUILD)/fjf_tile/abstract/fjf_tile_ff.lib
analysis_session = DESIGN=$(1) RESULT_DIR=$(BUILD)/$(1) CELL_LIBS="$(CELL_LIBS_$(2))" \
  MACRO_LIBS="$(analysis_macro_libs_$(1)_$(2))" SDC=$(call level_sdc,$(1),func)

# HOLD REPAIR
# Each level's hold chains at the clock tree stage, on the placement
# estimate, and on the final layout's extraction, grouped by cause.
.PHONY: analysis analysis-hold analysis-gaps analysis-pins analysis-power
analysis: analysis-hold analysis-gaps analysis-pins analysis-power

analysis-hold:
	@mkdir -p $(ANALYSIS)
	@$(foreach level,$(LEVELS),$(foreach stage,9_cts:placement 13_final:extracted,\
	  $(call run_logged,$(ANALYSIS)/hold_$(level)_$(word 1,$(subst :, ,$(stage))).log,\
	    $(call analysis_session,$(level),ff) HOLD_STAGE=$(word 1,$(subst :, ,$(stage))) \
	    HOLD_PARASITICS=$(word 2,$(subst :, ,$(stage))) \
	    HOLD_OUT=$(ANALYSIS)/hold_$(level)_$(word 1,$(subst :, ,$(stage))).csv $(LAYOUT) flow/hold_cells.tcl) && \
	  echo "$(level) $(word 1,$(subst :, ,$(stage)))" && \
	  $(PYTHON) scripts/hold_groups.py $(ANALYSIS)/hold_$(level)_$(word 1,$(subst :, ,$(stage))).csv &&)) true

# STAGE AGAINST FINAL TIMING
# Every endpoint's slack at each stage against the final layout's, setup at
# SS and hold at FF.
GAP_STAGES := 9_cts:placement 10_global_route:global_route 13_final:extracted
analysis-gaps:
	@mkdir -p $(ANALYSIS)
	@$(foreach level,$(LEVELS),$(foreach corner,ss ff,$(foreach stage,$(GAP_STAGES),\
	  $(call run_logged,$(ANALYSIS)/slack_$(level)_$(word 1,$(subst :, ,$(stage)))_$(corner).log,\
	    $(call analysis_session,$(level),$(corner)) SLACK_STAGE=$(word 1,$(subst :, ,$(stage))) \
	    SLACK_PARASITICS=$(word 2,$(subst :, ,$(stage))) \
	    SLACK_OUT=$(ANALYSIS)/slack_$(level)_$(word 1,$(subst :, ,$(stage)))_$(corner).csv \
	    $(LAYOUT) flow/endpoint_slacks.tcl) &&))) true
	@$(foreach level,$(LEVELS),echo "$(level)" && \
	  $(PYTHON) scripts/slack_gap.py --check setup --final $(ANALYSIS)/slack_$(level)_13_final_ss.csv \
	    --stage $(ANALYSIS)/slack_$(level)_9_cts_ss.csv $(ANALYSIS)/slack_$(level)_10_global_route_ss.csv && \
	  $(PYTHON) scripts/slack_gap.py --check hold --final $(ANALYSIS)/slack_$(level)_13_final_ff.csv \
	    --stage $(ANALYSIS)/slack_$(level)_9_cts_ff.csv $(ANALYSIS)/slack_$(level)_10_global_route_ff.csv &&) true

# TILE INPUTS
# The earliest data at the tiles' input pins on the routed top, at FF.
analysis-pins:
	@mkdir -p $(ANALYSIS)
	@$(call run_logged,$(ANALYSIS)/tile_pins.log,$(call analysis_session,pyramid_fjf,ff) \
	  ARRIVAL_STAGE=13_final ARRIVAL_OUT=$(ANALYSIS)/tile_pins_ff.csv $(LAYOUT) flow/tile_pin_arrivals.tcl)
	@grep -h '^mean clk_core' $(ANALYSIS)/tile_pins.log
	@$(PYTHON) scripts/tile_pin_summary.py $(ANALYSIS)/tile_pins_ff.csv

# POWER
# Sign-off's power on the workload, split by kind of cell and by unit.
analysis-power:
	@mkdir -p $(ANALYSIS)
	@$(foreach level,$(LEVELS),\
	  signoff run signoff/$(level)$(grade_suffix).toml --only power --out $(ANALYSIS)/power_$(level) \
	    > $(ANALYSIS)/power_$(level).log 2>&1; tail -n 1 $(ANALYSIS)/power_$(level).log | grep -q '^SIGNOFF PARTIAL' && \
	  grep -h 'power_mw=' $(ANALYSIS)/power_$(level).log && \
	  $(PYTHON) scripts/power_groups.py $(ANALYSIS)/power_$(level) $(BUILD)/$(level) --depth 2 &&) true

# PLACEMENT BUFFERS
# The top's placement buffers by net group, by what each bare net breaks at
# SS with the platform's wire value and with that of M4 to M6, and by
# whether they are still in the routed layout. One session a wire value.
BUFFER_WORK := $(ANALYSIS)/buffers
BUFFER_LEFS := $(CELL_LEFS) $(KIT_LEF)/fakeram7_128x64.lef $(KIT_LEF)/fakeregfile_128x64.lef \
  $(BUILD)/fjf_tile/abstract/fjf_tile.lef
BUFFER_LAYERS := setRC M4 M5 M6
.PHONY: analysis-buffers
analysis-buffers:
	@mkdir -p $(BUFFER_WORK)
	@$(PYTHON) scripts/placement_buffers.py trace $(BUILD)/pyramid_fjf --lef $(BUFFER_LEFS) --out $(BUFFER_WORK)
	@$(foreach layer,$(BUFFER_LAYERS),\
	  $(call run_logged,$(BUFFER_WORK)/reasons_$(layer).log,$(call analysis_session,pyramid_fjf,ss) THREADS=1 \
	    BUFFER_NETS=$(BUFFER_WORK)/nets.csv BUFFER_OUT=$(BUFFER_WORK)/reasons_$(layer).csv \
	    BUFFER_WIRE_LAYER=$(filter-out setRC,$(layer)) $(LAYOUT) flow/placement_buffers.tcl) &&) true
	@$(PYTHON) scripts/placement_buffers.py report $(BUILD)/pyramid_fjf --lef $(BUFFER_LEFS) --work $(BUFFER_WORK)

# WHAT LIMITS A GRADE
# The base's routed layouts (the main design, as the grade's folder rebuilds
# it), timed at SS against the grade's constraints: the failing endpoints by
# cause, and what LVT and then SLVT on their paths alone would give
# (flow/grade_paths.tcl, scripts/grade_paths.py). The top is timed on the
# base's tile.
grade_base_macro_libs_fjf_tile := $(fjf_tile_MACRO_LIBS)
grade_base_macro_libs_pyramid_fjf := $(KIT_LIB)/fakeram7_128x64.lib $(KIT_LIB)/fakeregfile_128x64.lib \
  $(GRADE_BASE_BUILD)/fjf_tile/abstract/fjf_tile_ss.lib

.PHONY: analysis-grade
analysis-grade:
	@test -n "$(GRADE)" || { echo "analysis-grade: set GRADE to a speed grade"; exit 1; }
	@$(GRADE_BASE_MAKE) $(GRADE_BASE_BUILD)/fjf_tile/13_final.odb $(GRADE_BASE_BUILD)/pyramid_fjf/13_final.odb
	@mkdir -p $(ANALYSIS)
	@$(foreach level,$(LEVELS),\
	  $(call run_logged,$(ANALYSIS)/grade_paths_$(level).log,DESIGN=$(level) RESULT_DIR=$(GRADE_BASE_BUILD)/$(level) \
	    CELL_LIBS="$(filter-out $(call vt_libs_of,$(GRADE_FLAVOURS),SS),$(CELL_LIBS_SLOW))" \
	    MACRO_LIBS="$(grade_base_macro_libs_$(level))" SDC=$(call level_sdc,$(level),func) \
	    SWAP_LEFS="$(GRADE_CELL_LEFS)" SWAP_LIBS="$(call vt_libs_of,$(GRADE_FLAVOURS),SS)" SWAP_FIRST=L SWAP_SECOND=SL \
	    PATHS_OUT=$(ANALYSIS)/grade_paths_$(level).rpt $(LAYOUT) flow/grade_paths.tcl) && \
	  echo "$(level)" && grep -h '^grade paths' $(ANALYSIS)/grade_paths_$(level).log && \
	  $(PYTHON) scripts/grade_paths.py $(ANALYSIS)/grade_paths_$(level).rpt &&) true
