# RELEASE 2.1: FOLDED SATURATION STATUS
# The 2.1 top RTL is proved equal to the released 2.0 top with the saturation patch applied, RTL against RTL,
# with the partition a black box of its ports on both sides. The 2.1 side is taken from release 2.1 itself,
# since 3.0 changed the reset distribution (make reset-proof), or from the tree that FOLD_SOURCES names.
FOLD_BASE = 2436bcc
FOLD_RELEASE = ffa09c0
FOLD = $(BUILD)/fold_proof
FOLD_SOURCES ?= $(FOLD)/release
# The top's files and the partition's own module, which is read for its ports alone.
FOLD_FILES = $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("designs/pfb_top.json"))["files"] if not f.startswith("rtl/part_")))')
FOLD_LIBS = $(SLOW_CELLS) $(foreach macro,$(TOP_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)

.PHONY: fold-proof
fold-proof:
	@git cat-file -e '$(FOLD_BASE)^{commit}' 2>/dev/null || { \
	  echo "fold-proof: commit $(FOLD_BASE) (release 2.0) is not in this checkout, so the released top cannot be extracted"; exit 1; }
	rm -rf $(FOLD) && mkdir -p $(FOLD)/released $(FOLD)/in

	# RELEASED TOP
	git archive $(FOLD_BASE) rtl eco/input_saturation | tar -x -C $(FOLD)/released
	mkdir -p $(FOLD)/release
	git archive $(FOLD_RELEASE) rtl | tar -x -C $(FOLD)/release
	patch -d $(FOLD)/released -p1 --quiet --no-backup-if-mismatch < $(FOLD)/released/eco/input_saturation/rtl.patch

	# REFERENCES
	$(call boxed_reference,pfb_top,$(addprefix $(FOLD)/released/,$(FOLD_FILES)),$(FOLD_LIBS),$(FOLD)/in/golden.v,pfb_part)
	$(call boxed_reference,pfb_top,$(addprefix $(FOLD_SOURCES)/,$(FOLD_FILES)),$(FOLD_LIBS),$(FOLD)/in/candidate.v,pfb_part)

	# PROOF
	$(call reference_equivalence,$(FOLD),pfb_top,$(FOLD_LIBS),clk ring_clk,)
