# SIGN-OFF'S SURVIVING MUTANTS
# Each survivor that the verification notes hold equivalent at the ports is proved here against the design. rtl/
# is copied, the mutant's patch from tests/cases/mutants applied to the copy, and the equivalence checker compares
# the two at the smallest scope that holds the mutated register and every reader of it, from a reset. A scope is
# the checkout's own modules under a wrapper in tests/cases/mutants, which joins them as their parent does and
# holds the conditions that the notes state. The patch and the wrapper of each proof are variables, so that a bad
# input can be given in their place.
MUTANTS = $(BUILD)/mutant_proofs
MUTANT_CASES = tests/cases/mutants
MUTANT_SECONDS ?= 600
MUTANT_PROOFS = mutant-proof-sweep-output mutant-proof-capture-first mutant-proof-read-valid mutant-proof-ring-reset
REORDER_LIBS = $(SLOW_CELLS) $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
HISTORY_LIBS = $(SLOW_CELLS) $(SRAM_DIR)/lib/$(BANK)_slow_1p08V_125C.lib

.PHONY: mutant-proofs $(MUTANT_PROOFS)

# Every proof runs, one after another, and the target fails if any of them does.
mutant-proofs:
	@failed=""; for proof in $(MUTANT_PROOFS); do \
	  $(MAKE) --no-print-directory $$proof || failed="$$failed $$proof"; \
	done; \
	test -z "$$failed" || { echo "mutant-proofs: not proved:$$failed"; exit 1; }

# $(call mutant_copy,NAME,PATCH): rtl/ and a copy with the patch applied, under $(MUTANTS)/NAME
define mutant_copy
	rm -rf $(MUTANTS)/$(1) && mkdir -p $(MUTANTS)/$(1)/mutant $(MUTANTS)/$(1)/proof/in
	cp -r rtl $(MUTANTS)/$(1)/mutant/
	patch -d $(MUTANTS)/$(1)/mutant -p1 --fuzz=0 --no-backup-if-mismatch < $(2)
endef

# $(call mutant_references,NAME,SCOPE,WRAPPER,RTL_FILES,LIBS): the wrapper over the checkout's files and over the copy
define mutant_references
	$(call boxed_reference,$(2),$(3) $(4),$(5),$(MUTANTS)/$(1)/proof/in/golden.v,)
	$(call boxed_reference,$(2),$(3) $(addprefix $(MUTANTS)/$(1)/mutant/,$(4)),$(5),$(MUTANTS)/$(1)/proof/in/candidate.v,)
endef

# TOP: START INVERTED IN THE LOGIC OF SWEEP_FIRST_OUTPUT
# The register is read only by the reorder unit, as the tag of a sweep is pushed, so the scope is the schedule
# with the reorder unit. Their two resets are separate inputs.
SWEEP_OUTPUT_PATCH ?= $(MUTANT_CASES)/sweep_first_output_start_inverted.patch
SWEEP_OUTPUT_SCOPE ?= $(MUTANT_CASES)/schedule_reorder.v
SCHEDULE_FILES = rtl/cell_clock_gate.v rtl/sram_2p_256x32.v rtl/top_schedule.v rtl/top_reorder.v

mutant-proof-sweep-output:
	$(call mutant_copy,sweep_output,$(SWEEP_OUTPUT_PATCH))
	$(call mutant_references,sweep_output,schedule_reorder,$(SWEEP_OUTPUT_SCOPE),$(SCHEDULE_FILES),$(REORDER_LIBS))
	$(call mutant_equivalence,$(MUTANTS)/sweep_output/proof,schedule_reorder,$(REORDER_LIBS),clk,schedule_rst_n reorder_rst_n,$(MUTANT_SECONDS))

# TOP: CAPTURE_FIRST WITHOUT ITS RESET
# The register is read only by the reorder unit. Requantizer and reorder unit share one reset, as in pfb_top, and
# the partition's fft_valid and fft_first are free inputs, in reset too.
CAPTURE_FIRST_PATCH ?= $(MUTANT_CASES)/capture_first_unreset.patch
CAPTURE_FIRST_SCOPE ?= $(MUTANT_CASES)/requant_reorder.v
REQUANT_FILES = rtl/cell_clock_gate.v rtl/sram_2p_256x32.v rtl/top_requant.v rtl/top_reorder.v

mutant-proof-capture-first:
	$(call mutant_copy,capture_first,$(CAPTURE_FIRST_PATCH))
	$(call mutant_references,capture_first,requant_reorder,$(CAPTURE_FIRST_SCOPE),$(REQUANT_FILES),$(REORDER_LIBS))
	$(call mutant_equivalence,$(MUTANTS)/capture_first/proof,requant_reorder,$(REORDER_LIBS),clk,rst_n,$(MUTANT_SECONDS))

# PARTITION: READ_VALID OF THE HISTORY WITHOUT ITS RESET
# The history alone, with its banks compared at their pins and rd_valid held low while rst_n is low. From the
# assertion of a reset to the next clock edge the mutant still holds a read that the design has cleared, so a
# reset during a sweep reads one more row at that edge, and the proof takes every clear to act at the clock edge.
# READ_VALID_CLEARS=once gives the same proof with clears acting at once, which shows that read.
READ_VALID_PATCH ?= $(MUTANT_CASES)/read_valid_unreset.patch
READ_VALID_SCOPE ?= $(MUTANT_CASES)/history_reset_rule.v
READ_VALID_CLEARS ?= edge
HISTORY_FILES = rtl/sram_2p_256x16.v rtl/part_history.v

mutant-proof-read-valid:
	$(call mutant_copy,read_valid,$(READ_VALID_PATCH))
	$(call mutant_references,read_valid,history_reset_rule,$(READ_VALID_SCOPE),$(HISTORY_FILES),$(HISTORY_LIBS))
	$(call mutant_equivalence,$(MUTANTS)/read_valid/proof,history_reset_rule,$(HISTORY_LIBS),clk,rst_n,$(MUTANT_SECONDS),$(filter edge,$(READ_VALID_CLEARS)))

# PARTITION: SECOND STAGE OF THE RING-SIDE CORE RESET SYNCHRONIZER WITHOUT ITS RESET
# The partition's ring node, with no ring_update taken at the first ring_clk edge of a core reset and every core
# reset lasting until that edge. The equivalence checker leaves this proof undecided, so the open tools' prover
# stands in; RING_RESET_PROVER=checker runs the checker's job instead.
RING_RESET_PATCH ?= $(MUTANT_CASES)/core_reset_stage2_unreset.patch
RING_RESET_SCOPE ?= $(MUTANT_CASES)/ring_node_reset_rule.v
RING_RESET_PROVER ?= open
RING_FILES = rtl/cell_sync.v rtl/reset_sync.v rtl/ring_link.v rtl/part_ring.v
RING_PROOF = $(MUTANTS)/ring_reset/proof

mutant-proof-ring-reset:
	$(call mutant_copy,ring_reset,$(RING_RESET_PATCH))
ifeq ($(RING_RESET_PROVER),checker)
	$(call mutant_references,ring_reset,ring_node_reset_rule,$(RING_RESET_SCOPE),$(RING_FILES),$(SLOW_CELLS))
	$(call mutant_equivalence,$(RING_PROOF),ring_node_reset_rule,$(SLOW_CELLS),clk ring_clk,rst_n ring_rst_n,$(MUTANT_SECONDS),hold)
else
	$(call flattened,ring_node_reset_rule,$(RING_RESET_SCOPE) $(RING_FILES),design_node,$(RING_PROOF)/in/design.v)
	$(call flattened,ring_node_reset_rule,$(RING_RESET_SCOPE) $(addprefix $(MUTANTS)/ring_reset/mutant/,$(RING_FILES)),mutant_node,$(RING_PROOF)/in/mutant.v)
	$(call miter_proof,$(RING_PROOF),ring_node_miter,$(MUTANT_CASES)/ring_node_miter.sv,$(MUTANT_SECONDS))
endif
