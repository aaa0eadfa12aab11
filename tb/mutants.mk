# MUTANT ANSWERS
# Every survivor of the mutant checks has its mutant as a patch in
# tests/mutants/. It is answered by a unit bench that passes on a copy of the
# design and fails on the patched copy, or by a proof that the patched copy
# equals the design, from a reset, at the outputs of a proof module in
# tests/mutants/proofs/. Each answer works on its own copies in build/mutants/.
MUTANT_WORK := $(BUILD)/mutants
MUTANT_PATCHES := tests/mutants
PROOF_MODULES := tests/mutants/proofs
TILE_PROOF_RTL := rtl/fjf_pkg.sv rtl/common/fjf_clock_gate.sv rtl/common/fjf_regfile_64x64.sv $(RTL_TILE)

# UNIT BENCHES
counter_BENCH := fjf_counter_tb
counter_BENCH_FILE := tests/units/fjf_counter_tb.sv
counter_BENCH_RTL := rtl/top/fjf_counter.sv

tile_BENCH := fjf_tile_tb
tile_BENCH_FILE := tests/units/fjf_tile_tb.sv
tile_BENCH_RTL := $(fjf_tile_RTL) models/fakeregfile_64x64.sv

# The bank-load bench also watches the read port of the tile's buffer macro.
bank_load_BENCH := fjf_bank_load_tb
bank_load_BENCH_FILE := tests/units/fjf_bank_load_tb.sv
bank_load_BENCH_RTL := $(fjf_tile_RTL) models/fakeregfile_64x64.sv

# PROOF MODULES
# Boxes are modules that the mutant leaves alone. Both copies keep them as
# instances, compared at their pins, and their outputs are free. A proof runs
# on MUTANT_PROVE unless its module names another prover, and the formal
# prover reads the clock gate's function instead of the cell library.
bank_load_reads_TOP := fjf_bank_load_reads
bank_load_reads_RTL := rtl/fjf_pkg.sv rtl/tile/fjf_tile_bank_load.sv $(PROOF_MODULES)/fjf_bank_load_reads.sv
bank_load_reads_RESET := reset_n
bank_load_reads_BOXES :=

tile_reset_pulses_TOP := fjf_tile_reset_pulses
tile_reset_pulses_RTL := $(TILE_PROOF_RTL) $(PROOF_MODULES)/fjf_tile_reset_pulses.sv
tile_reset_pulses_RESET := reset_request_n
tile_reset_pulses_BOXES := fjf_gather fjf_tower_bank fjf_seed_sum_bank fjf_regfile_64x64 fjf_tile_bank_load

compactor_ring_hold_TOP := fjf_compactor_ring_hold
compactor_ring_hold_RTL := rtl/fjf_pkg.sv rtl/top/fjf_fifo_control.sv rtl/top/fjf_compactor.sv \
  $(PROOF_MODULES)/fjf_compactor_ring_hold.sv
compactor_ring_hold_RESET := core_rst_n
compactor_ring_hold_BOXES :=

# The inverted row clock needs a prover that follows both clock edges.
FORMAL_PROOF_RTL := $(TILE_PROOF_RTL) $(PROOF_MODULES)/ICGx1_ASAP7_75t_R.sv $(PROOF_MODULES)/fakeregfile_64x64.sv

tile_list_gaps_TOP := fjf_tile_list_gaps
tile_list_gaps_RTL := $(FORMAL_PROOF_RTL) $(PROOF_MODULES)/fjf_tile_list_gaps.sv
tile_list_gaps_RESET := core_rst_n
tile_list_gaps_BOXES := fjf_tower_bank fjf_tile_bank_load fjf_regfile_64x64
tile_list_gaps_PROVE := env INVARIANTS=$(PROOF_MODULES)/fjf_tile_list_gaps_invariants.svh \
  MAY_DIFFER="u_tile.u_seed_sum_bank.g_row[93]. u_tile.u_pipeline.l4_own u_tile.u_pipeline.l4_neighbours \
  u_tile.u_pipeline.x1_own u_tile.u_pipeline.x1_beaten u_tile.u_pipeline.x1_above_threshold" $(MUTANT_PROVE_FORMAL)
tile_list_gaps_BUDGET := 1200

# SURVIVORS
# Each entry is the survivor's patch name and the bench or proof module that
# answers it. The open ones have neither a bench that catches them nor a
# finished proof, and their proofs are kept to be run again.
MUTANT_TESTS := events_carry_early:counter l3_valid_stuck:tile load_read_side_every_edge:tile \
  pipeline_gate_reset:tile load_start_stall:bank_load
MUTANT_PROOFS := load_read_word_hold:bank_load_reads l4_pass_reset:tile_reset_pulses \
  seed_row_clock_inverted:tile_list_gaps compactor_intake_ring:compactor_ring_hold
MUTANT_OPEN :=

mutant_name = $(word 1,$(subst :, ,$(1)))
mutant_by = $(word 2,$(subst :, ,$(1)))

# $(1) name, $(2) bench, $(3) patch
mutant_test = $(PYTHON) scripts/mutant_answer.py test $(1) --patch $(3) --work $(MUTANT_WORK)/$(1) \
  --bench $($(2)_BENCH) --bench-file $($(2)_BENCH_FILE) --files "$($(2)_BENCH_RTL)" \
  --cell-models "$(SEQUENTIAL_MODEL)" --simulate "$(UNIT_SIMULATE)"

# $(1) name, $(2) proof module, $(3) patch
mutant_proof = $(PYTHON) scripts/mutant_answer.py proof $(1) --patch $(3) --work $(MUTANT_WORK)/$(1) \
  --top $($(2)_TOP) --files "$($(2)_RTL)" --boxes "$($(2)_BOXES)" --reset $($(2)_RESET) \
  --cell-libs "$(CELL_LIBS_SLOW)" --threads $(THREADS) --budget $(or $($(2)_BUDGET),900) \
  --prove '$(or $($(2)_PROVE),$(MUTANT_PROVE))'

define mutant_rules
.PHONY: mutant-answer-$(call mutant_name,$(2))
mutant-answer-$(call mutant_name,$(2)):
	@$$(call mutant_$(1),$(call mutant_name,$(2)),$(call mutant_by,$(2)),$(MUTANT_PATCHES)/$(call mutant_name,$(2)).patch)
endef
$(foreach entry,$(MUTANT_TESTS),$(eval $(call mutant_rules,test,$(entry))))
$(foreach entry,$(MUTANT_PROOFS) $(MUTANT_OPEN),$(eval $(call mutant_rules,proof,$(entry))))

# Every answer runs even after one has failed, and the target fails at the
# end if any did.
MUTANT_OPEN_NAMES = $(foreach entry,$(MUTANT_OPEN),$(call mutant_name,$(entry)))
mutant_loop = failed=""; \
  for name in $(1); do \
    if ! $(MAKE) --no-print-directory mutant-answer-$$name; then failed="$$failed $$name"; fi; \
  done; \
  if [ -n "$$failed" ]; then echo "$(2): FAILED:$$failed"; exit 1; fi; \
  echo "$(2): all $(words $(1)) answered; $(if $(MUTANT_OPEN_NAMES),still open: $(MUTANT_OPEN_NAMES),none open)"

# A patch in tests/mutants/ without an entry in one of the three lists is a
# survivor that nothing answers or runs, so mutant-open fails on it.
MUTANT_LISTED = $(foreach entry,$(MUTANT_TESTS) $(MUTANT_PROOFS) $(MUTANT_OPEN),$(call mutant_name,$(entry)))
MUTANT_UNLISTED = $(filter-out $(MUTANT_LISTED),$(basename $(notdir $(wildcard $(MUTANT_PATCHES)/*.patch))))

.PHONY: mutant-answers mutant-open
mutant-answers:
	@$(call mutant_loop,$(foreach entry,$(MUTANT_TESTS) $(MUTANT_PROOFS),$(call mutant_name,$(entry))),mutant-answers)

mutant-open:
	@if [ -n "$(strip $(MUTANT_UNLISTED))" ]; then \
	  echo "mutant-open: FAILED: survivors with neither an answer nor an open entry: $(strip $(MUTANT_UNLISTED))"; exit 1; fi
ifeq ($(strip $(MUTANT_OPEN)),)
	@echo "mutant-open: none open, all $(words $(MUTANT_LISTED)) survivors in tests/mutants/ have a bench or a proof (make mutant-answers)"
else
	@$(call mutant_loop,$(MUTANT_OPEN_NAMES),mutant-open)
endif

# The check must reject a patch that changes only a comment, which no bench
# can catch, and a proof of a patch that does change the tile: the pipeline's
# control gate kept shut in a reset while the stall is high, on both
# provers. The compactor's proof must fail once the SRAM outputs in its proof
# module may change on every edge. mutant-open must fail on a survivor that
# no list names.
.PHONY: mutant-answers-fails
mutant-answers-fails:
	@mkdir -p $(MUTANT_WORK)/bad
	@if $(call mutant_test,bad_comment,tile,$(MUTANT_PATCHES)/bad/comment_only.patch) \
	  > $(MUTANT_WORK)/bad/comment.log 2>&1; then \
	  cat $(MUTANT_WORK)/bad/comment.log; echo "mutant answers took a comment change as caught"; exit 1; fi
	@grep 'passes on the patched copy' $(MUTANT_WORK)/bad/comment.log
	@if $(call mutant_proof,bad_proof,tile_reset_pulses,$(MUTANT_PATCHES)/pipeline_gate_reset.patch) \
	  > $(MUTANT_WORK)/bad/proof.log 2>&1; then \
	  cat $(MUTANT_WORK)/bad/proof.log; echo "mutant answers proved a changed tile equal"; exit 1; fi
	@grep 'no proof' $(MUTANT_WORK)/bad/proof.log
	@if $(call mutant_proof,bad_formal,tile_list_gaps,$(MUTANT_PATCHES)/pipeline_gate_reset.patch) \
	  > $(MUTANT_WORK)/bad/formal.log 2>&1; then \
	  cat $(MUTANT_WORK)/bad/formal.log; echo "the formal prover proved a changed tile equal"; exit 1; fi
	@grep 'no proof (exit 1)' $(MUTANT_WORK)/bad/formal.log
	@if $(call mutant_proof,bad_ring,compactor_ring_hold,$(MUTANT_PATCHES)/bad/ring_data_every_edge.patch) \
	  > $(MUTANT_WORK)/bad/ring.log 2>&1; then \
	  cat $(MUTANT_WORK)/bad/ring.log; echo "mutant answers proved the compactor equal with free SRAM outputs"; exit 1; fi
	@grep 'no proof (exit 1)' $(MUTANT_WORK)/bad/ring.log
	@if $(MAKE) --no-print-directory mutant-open MUTANT_TESTS="$(filter-out load_start_stall:%,$(MUTANT_TESTS))" \
	  > $(MUTANT_WORK)/bad/open.log 2>&1; then \
	  cat $(MUTANT_WORK)/bad/open.log; echo "mutant-open passed with a survivor left out"; exit 1; fi
	@grep 'neither an answer nor an open entry: load_start_stall' $(MUTANT_WORK)/bad/open.log
	@echo "mutant answers reject a comment change, a false proof on each prover, the compactor's proof without the SRAM hold and an unlisted survivor, as they should"
