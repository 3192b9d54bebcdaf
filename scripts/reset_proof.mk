# RELEASE 3.0: RESET DISTRIBUTION
# The top RTL of the checkout is proved against the top released as 2.1, with the partition a black box of its
# ports. The distribution registers now take their clear from the synchronizer and two of them are new, so they
# cannot be paired with those of 2.1 one to one, and the proof runs in two steps. The top is proved register by
# register against the checkout's top with the 2.1 reset block put back, in which output_rst_n and framer_rst_n
# are wires from core_rst_n. That block is then proved against the checkout's own from a reset of both pins.
# RESET_SOURCES names another tree to take the checkout's side from.
RESET_BASE = ffa09c0
RESET_PROOF = $(BUILD)/reset_proof
RESET_SOURCES ?= .
RESET_RELEASED = $(RESET_PROOF)/released/rtl
RESET_BLOCK_FILES = rtl/reset_sync.v rtl/top_reset.v

.PHONY: reset-proof
reset-proof:
	@git cat-file -e '$(RESET_BASE)^{commit}' 2>/dev/null || { \
	  echo "reset-proof: commit $(RESET_BASE) (release 2.1) is not in this checkout, so the released top cannot be extracted"; exit 1; }
	rm -rf $(RESET_PROOF) && mkdir -p $(RESET_PROOF)/released $(RESET_PROOF)/hybrid $(RESET_PROOF)/top/in $(RESET_PROOF)/block/in

	# RELEASED TOP
	git archive $(RESET_BASE) rtl | tar -x -C $(RESET_PROOF)/released

	# 2.1 RESET BLOCK WITH THE NEW PORTS
	sed -e 's/^\(    output reg  \[3:0\] part_rst_n,\)$$/    output wire       output_rst_n,\n    output wire       framer_rst_n,\n\1/' \
	  -e 's/^endmodule$$/    assign output_rst_n = core_rst_n;\n    assign framer_rst_n = core_rst_n;\n\nendmodule/' \
	  $(RESET_RELEASED)/top_reset.v > $(RESET_PROOF)/top_reset_ports.v
	@diff $(RESET_RELEASED)/top_reset.v $(RESET_PROOF)/top_reset_ports.v | grep '^[<>]' | sort > $(RESET_PROOF)/top_reset_ports.diff; \
	test "$$(grep -c '^>' $(RESET_PROOF)/top_reset_ports.diff)" -eq 5 -a "$$(grep -c '^<' $(RESET_PROOF)/top_reset_ports.diff)" -eq 0 \
	  || { echo "reset-proof: the 2.1 reset block did not take the two ports and their assigns"; exit 1; }
	cp -r $(RESET_SOURCES)/rtl $(RESET_PROOF)/hybrid/
	cp $(RESET_PROOF)/top_reset_ports.v $(RESET_PROOF)/hybrid/rtl/top_reset.v

	# TOP
	@echo "reset-proof: top, register by register"
	$(call boxed_reference,pfb_top,$(addprefix $(RESET_PROOF)/released/,$(FOLD_FILES)),$(FOLD_LIBS),$(RESET_PROOF)/top/in/golden.v,pfb_part)
	$(call boxed_reference,pfb_top,$(addprefix $(RESET_PROOF)/hybrid/,$(FOLD_FILES)),$(FOLD_LIBS),$(RESET_PROOF)/top/in/candidate.v,pfb_part)
	$(call reference_equivalence,$(RESET_PROOF)/top,pfb_top,$(FOLD_LIBS),clk ring_clk,)

	# RESET BLOCK
	@echo "reset-proof: reset block, from a reset"
	$(call boxed_reference,top_reset,$(RESET_RELEASED)/reset_sync.v $(RESET_PROOF)/top_reset_ports.v,$(SLOW_CELLS),$(RESET_PROOF)/block/in/golden.v,)
	$(call boxed_reference,top_reset,$(addprefix $(RESET_SOURCES)/,$(RESET_BLOCK_FILES)),$(SLOW_CELLS),$(RESET_PROOF)/block/in/candidate.v,)
	$(call reset_equivalence,$(RESET_PROOF)/block,top_reset,$(SLOW_CELLS),clk ring_clk,rst_n ring_rst_n)
