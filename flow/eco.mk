# FUNCTIONAL ECO
# A change to a frozen release is kept as patches in eco/. They are applied
# to a copy of the frozen RTL, model, case generator and testbench under
# build/eco/src, so that the frozen files still rebuild the release. The copy
# is synthesized as the reference of the change. Release 1.7's change is
# wired from spare cells on release 1.6's routed top by metal alone
# (flow/spare_eco.tcl), and its sign-off configuration,
# signoff/pyramid_fjf_eco.toml, holds the frozen layout and the size goals of
# that change.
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
ECO_TARGETS := eco-src bench-eco synth-eco eco-top final-eco signoff-run-eco eco-checks eco-checks-fail \
  clock-check-eco scan-flush-eco slvt-share-eco keepout-eco xcheck-eco-rtl xcheck-eco-synth \
  xcheck-eco-final flat-timing-eco eco-wires spares-eco eq-final-eco eq-eco-fails eco-masks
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
bench-eco: $(ECO_SRC)/applied.ok
	@$(PYTHON) scripts/run_bench.py --design designs/pyramid_fjf_eco.json --work $(BUILD)/eco/bench \
	  --models "$(BENCH_MODELS)" --cell-models "$(SEQUENTIAL_MODEL)" --build "$(BENCH_BUILD)"

# SYNTHESIS
$(ECO_BUILD)/%: export DESIGN := pyramid_fjf
$(ECO_BUILD)/%: export RESULT_DIR := $(ECO_BUILD)
$(ECO_BUILD)/%: export SDC := $(call level_sdc,pyramid_fjf,func)
$(ECO_BUILD)/%: export MACRO_LIBS := $(pyramid_fjf_MACRO_LIBS)
$(ECO_BUILD)/%: export MACRO_LEFS := $(pyramid_fjf_MACRO_LEFS)
$(ECO_BUILD)/%: export MACRO_LIBS_FAST := $(pyramid_fjf_MACRO_LIBS_FAST)
$(ECO_BUILD)/%: export CELL_LIBS_FAST := $(CELL_LIBS_FAST)
$(ECO_BUILD)/%: export BLACKBOXES := $(pyramid_fjf_BLACKBOXES)
$(ECO_BUILD)/%: export CLOCKS := $(pyramid_fjf_CLOCKS)
$(ECO_BUILD)/%: export RTL_FILES := $(ECO_RTL)

$(ECO_BUILD)/synth.sum: $(ECO_SRC)/applied.ok $(pyramid_fjf_MACRO_LIBS) $(pyramid_fjf_MACRO_LEFS) FORCE
	@$(PYTHON) scripts/stamp.py $@ tools/synth.tcl $(ECO_RTL) $(call level_sdc,pyramid_fjf,func) \
	  $(pyramid_fjf_MACRO_LIBS) $(pyramid_fjf_MACRO_LEFS) --text "$(CELL_LIBS_SLOW) $(SYNTH_DONT_USE) $(pyramid_fjf_BLACKBOXES)"

$(ECO_BUILD)/synth.v: $(ECO_BUILD)/synth.sum
	@mkdir -p $(ECO_BUILD)/logs
	@echo "synthesis: pyramid_fjf with the patches of eco/"
	@$(call run_logged,$(ECO_BUILD)/logs/synth.log,$(SYNTHESIZE))
	@$(SYNTH_SUMMARY) $(ECO_BUILD)/logs/synth.log

synth-eco: $(ECO_BUILD)/synth.v

# METAL-ONLY ECO STAGE
# The change is wired from spare cells on the frozen top's final database
# (flow/spare_eco.tcl, with the change's gates in ECO_RECIPE). The patched
# copy's synthesis stays the reference that the ECO netlist is proved
# against.
ECO_RECIPE := eco/trailer_flag.tcl

$(ECO_BUILD)/13_final.sum: $(FROZEN_TOP)/13_final.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ flow/spare_eco.tcl $(ECO_RECIPE) $(FROZEN_TOP)/13_final.odb \
	  $(FROZEN_TOP)/scan_chains.txt flow/openroad_extraction.tcl flow/parasitics.tcl $(call backend_inputs,pyramid_fjf) \
	  $(call level_inputs,pyramid_fjf)

$(ECO_BUILD)/13_final.odb: $(ECO_BUILD)/13_final.sum
	@mkdir -p $(ECO_BUILD)/logs
	@echo "layout: pyramid_fjf metal-only ECO"
	@$(call run_logged,$(ECO_BUILD)/logs/13_final.log,START_DB=$(FROZEN_TOP)/13_final.odb \
	  START_CHAINS=$(FROZEN_TOP)/scan_chains.txt ECO_RECIPE=$(ECO_RECIPE) THREADS=$(ROUTE_THREADS) \
	  $(LAYOUT) flow/spare_eco.tcl)
	@grep -h '^timing 13_final\|^spare eco: ' $(ECO_BUILD)/logs/13_final.log

$(ECO_BUILD)/final.def $(ECO_BUILD)/final.v $(ECO_BUILD)/final.spef $(ECO_BUILD)/final_openroad.spef: $(ECO_BUILD)/13_final.odb
	@test -f $@ && touch $@

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.def scripts/merge_gds.py $(pyramid_fjf_MACRO_GDS)
	$(call run_logged,$(ECO_BUILD)/logs/merge_gds.log,$(PYTHON_EXE) scripts/merge_gds.py \
	  --def $(ECO_BUILD)/final.def --top pyramid_fjf --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lefs "$(TECH_LEF) $(CELL_LEFS) $(pyramid_fjf_MACRO_LEFS)" \
	  --gds "$(CELL_GDS) $(pyramid_fjf_MACRO_GDS)" --allow-empty "$(GDS_ALLOW_EMPTY)" --out $@)

eco-top: $(ECO_BUILD)/13_final.odb
final-eco: $(ECO_BUILD)/final.def $(ECO_BUILD)/final.gds

# OWN CHECKS ON THE ECO LAYOUT
# The main design's checks, on the ECO's final database and its OpenROAD
# extraction, and three of the ECO's own: every wire but the change's is the
# frozen top's (eco-wires), the spares in use are wired as the stage's list
# says and every other spare is still held (spares-eco), and the ECO netlist
# is equal to the patched RTL (eq-final-eco).
clock-check-eco: $(ECO_BUILD)/13_final.odb flow/clock_check.tcl $(ECO_BUILD)/final_openroad.spef
	@$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),\
	  $(call run_logged,$(ECO_BUILD)/logs/clock_check_$(mode)_$(corner).log,\
	    $(call clock_check,pyramid_fjf,$(corner),$(call level_sdc,pyramid_fjf,$(mode)),$(ECO_BUILD),$(ECO_BUILD)/final_openroad.spef)) && \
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
flat-timing-eco: $(ECO_BUILD)/final.v $(BUILD)/fjf_tile/final.v $(ECO_BUILD)/final_openroad.spef \
  $(BUILD)/fjf_tile/final_openroad.spef flow/flat_timing.tcl
	@mkdir -p $(ECO_FLAT_DIR)
	@$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),\
	  $(call run_logged,$(ECO_FLAT_DIR)/flat_$(mode)_$(corner).log,\
	    $(call flat_timing,$(mode),$(corner),$(ECO_BUILD),$(ECO_FLAT_DIR),,$(ECO_BUILD)/final_openroad.spef)) && \
	  grep -h 'clk_core skew\|every stall\|every scan\|shift .*: u_tile' $(ECO_FLAT_DIR)/flat_$(mode)_$(corner).log &&)) true

eco-wires: $(ECO_BUILD)/final.def $(FROZEN_TOP)/final.def scripts/eco_wires.py
	@$(PYTHON) scripts/eco_wires.py --start $(FROZEN_TOP)/final.def --eco $(ECO_BUILD)/final.def \
	  > $(ECO_BUILD)/eco_wires.txt || { cat $(ECO_BUILD)/eco_wires.txt; exit 1; }
	@cat $(ECO_BUILD)/eco_wires.txt

spares-eco: $(ECO_BUILD)/final.def
	@$(call check_spares,pyramid_fjf,$(ECO_BUILD)/final.def,--final --in-use $(ECO_BUILD)/spares_in_use.txt)

# The ECO netlist descends from release 1.6's synthesis, not from the
# patched copy's, so neither synthesis's intermediate netlists lead the proof
# (with either it ended undecided after about five minutes); it runs without
# them.
eq-final-eco: $(ECO_BUILD)/final.v $(ECO_BUILD)/synth.v
	@echo "equivalence: pyramid_fjf ECO netlist against the patched RTL"
	@$(call run_logged,$(ECO_BUILD)/logs/eq_final.log,DESIGN=pyramid_fjf RTL_FILES="$(ECO_RTL)" \
	  MACRO_LIBS="$(pyramid_fjf_MACRO_LIBS)" BLACKBOXES="$(pyramid_fjf_BLACKBOXES)" CLOCKS="$(pyramid_fjf_CLOCKS)" \
	  NETLIST=$(ECO_BUILD)/final.v STAGES= WORK_DIR=$(ECO_BUILD)/eq_final $(EQUIVALENCE))

# The proof must reject an ECO netlist that writes the flag into jet words
# too (the AND in front of bit 62 takes the flag for bit 63).
eq-eco-fails: $(ECO_BUILD)/final.v $(ECO_SRC)/applied.ok
	@rm -rf $(OWN_CHECKS)/bad_eq && mkdir -p $(OWN_CHECKS)/bad_eq
	@$(PYTHON) scripts/plant_fault.py eco-flag-in-jet-words $(ECO_BUILD)/final.v $(OWN_CHECKS)/bad_eq/final.v
	@status=0; DESIGN=pyramid_fjf RTL_FILES="$(ECO_RTL)" MACRO_LIBS="$(pyramid_fjf_MACRO_LIBS)" \
	  BLACKBOXES="$(pyramid_fjf_BLACKBOXES)" CLOCKS="$(pyramid_fjf_CLOCKS)" NETLIST=$(OWN_CHECKS)/bad_eq/final.v STAGES= \
	  WORK_DIR=$(OWN_CHECKS)/bad_eq/eq $(EQUIVALENCE) > $(OWN_CHECKS)/bad_eq/eq.log 2>&1 || status=$$?; \
	  if [ $$status -ne 1 ]; then tail -n 5 $(OWN_CHECKS)/bad_eq/eq.log; \
	    echo "eq-eco-fails: exit $$status, where a difference (exit 1) was expected"; exit 1; fi
	@grep -h 'Verdict' $(OWN_CHECKS)/bad_eq/eq.log | cut -c1-160
	@echo "the ECO's equivalence rejects a netlist that writes the flag into jet words, as it should"

# The wire and spare checks must reject an ECO layout in which one wire of a
# net outside the change moved by a track, an ECO net runs a jog on M1, and
# one pin of a spare in use was left open.
eco-checks-fail: $(ECO_BUILD)/final.def
	@rm -rf $(OWN_CHECKS)/bad_eco && mkdir -p $(OWN_CHECKS)/bad_eco
	@$(PYTHON) scripts/plant_fault.py eco-wire-moved-m1-jog-spare-open $(ECO_BUILD)/final.def $(OWN_CHECKS)/bad_eco/final.def
	@if $(PYTHON) scripts/eco_wires.py --start $(FROZEN_TOP)/final.def --eco $(OWN_CHECKS)/bad_eco/final.def \
	  > $(OWN_CHECKS)/bad_eco/wires.log 2>&1; then \
	  cat $(OWN_CHECKS)/bad_eco/wires.log; echo "wire check passed a moved wire"; exit 1; fi
	@grep -h '^FAIL every net whose pins stayed' $(OWN_CHECKS)/bad_eco/wires.log
	@grep -h '^FAIL no wire or patch of the ECO on M1' $(OWN_CHECKS)/bad_eco/wires.log
	@if $(call check_spares,pyramid_fjf,$(OWN_CHECKS)/bad_eco/final.def,--final --in-use $(ECO_BUILD)/spares_in_use.txt) \
	  > $(OWN_CHECKS)/bad_eco/spares.log 2>&1; then \
	  cat $(OWN_CHECKS)/bad_eco/spares.log; echo "spare check passed an open pin of a spare in use"; exit 1; fi
	@grep -h '^FAIL .*spares in use' $(OWN_CHECKS)/bad_eco/spares.log
	@echo "the ECO's wire and spare checks reject a moved wire, an M1 jog and an open spare pin, as they should"

# A grade's ECO against its base's: whether one set of masks from V1 up
# serves both bins (a report, not a check).
eco-masks: $(ECO_BUILD)/final.def scripts/eco_wires.py
	@test -n "$(GRADE)" || { echo "eco-masks: set GRADE to a speed grade"; exit 1; }
	@$(GRADE_BASE_MAKE) final-eco
	@$(PYTHON) scripts/eco_wires.py --masks --start $(GRADE_BASE_BUILD)/pyramid_fjf_eco/final.def \
	  --eco $(ECO_BUILD)/final.def | tee $(ECO_BUILD)/eco_masks.txt

# The own checks on the ECO layout, one after the other.
eco-checks: eco-wires spares-eco eq-final-eco clock-check-eco scan-flush-eco slvt-share-eco keepout-eco \
  xcheck-eco-rtl xcheck-eco-synth xcheck-eco-final flat-timing-eco

signoff-run-eco:
	@mkdir -p $(BUILD)/signoff/logs
	@signoff run signoff/pyramid_fjf$(grade_suffix)_eco.toml --out $(BUILD)/signoff/pyramid_fjf$(grade_suffix)_eco \
	  > $(BUILD)/signoff/logs/run_pyramid_fjf$(grade_suffix)_eco.log 2>&1; \
	  tail -n 12 $(BUILD)/signoff/logs/run_pyramid_fjf$(grade_suffix)_eco.log
	@tail -n 1 $(BUILD)/signoff/logs/run_pyramid_fjf$(grade_suffix)_eco.log | grep -q '^SIGNOFF PASS'
endif

# PICTURE
# The routed ECO layout, drawn by the generic rule for routed pictures.
ifneq ($(TOP_TILE_VIEWS),$(BUILD)/fjf_tile/abstract)
.PHONY: pictures-eco
pictures-eco:
	@$(ROUTED_MAKE) doc/images/pyramid_fjf_eco_routed.png doc/images/pyramid_fjf_eco_change.png
else
doc/images/pyramid_fjf_eco_routed.png doc/images/pyramid_fjf_eco_change.png: export RESULT_DIR := $(ECO_BUILD)
doc/images/pyramid_fjf_eco_routed.png doc/images/pyramid_fjf_eco_change.png: export MACRO_LEFS := $(pyramid_fjf_MACRO_LEFS)

# The change up close: the jet FIFO, the spare group east of it and the new
# nets, highlighted with the spares in use and the supply left out. Only
# OpenROAD's GUI draws a highlight, offscreen here.
ECO_PICTURE_AREA := 280 110 350 200
doc/images/pyramid_fjf_eco_change.png: $(ECO_BUILD)/final.def flow/picture.tcl
	@mkdir -p doc/images
	@echo "picture: $@"
	@$(call run_logged,$(ECO_BUILD)/logs/picture_change.log,QT_QPA_PLATFORM=offscreen \
	  PICTURE=$@ PICTURE_DEF=final.def PICTURE_AREA="$(ECO_PICTURE_AREA)" \
	  PICTURE_HIGHLIGHT="eco_* $$(cut -d' ' -f1 $(ECO_BUILD)/spares_in_use.txt | sort -u | tr '\n' ' ')" \
	  openroad -no_splash -gui -exit flow/picture.tcl)
endif

.PHONY: clean-eco
clean: clean-eco
clean-eco:
	rm -rf $(BUILD)/eco $(ECO_BUILD)
