.PHONY: power-sources power-sources-check

# POWER SOURCES
# Sign-off's IR drop of the top is fed where the chip joins the TopMetal2 straps: at both ends of each, and for
# the one-sided case at the west ends only. The lists are written from the routed top DEF into signoff/ and
# committed; the check writes them again beside the build and fails where a strap cannot be joined at both ends
# or the committed lists differ from the layout's.
POWER_SOURCES_DIR = $(LAYOUT_CHECKS_DIR)/power_sources
POWER_SOURCES_ENDS = both west
POWER_SOURCES_COMMIT ?= $(shell git log -1 --format=%h -- $(LAYOUT_SOURCES))
POWER_SOURCES_DEF ?= $(CHECK_TOP)/final.def

power-sources: $(call made,$(POWER_SOURCES_DEF))
	$(call need,$(POWER_SOURCES_DEF))
	for ends in $(POWER_SOURCES_ENDS); do \
	  python3 scripts/power_sources.py --def $(POWER_SOURCES_DEF) --ends $$ends --commit $(POWER_SOURCES_COMMIT) \
	    --out signoff/pfb_top_$$ends.sources.toml || exit 1; done

power-sources-check: $(call made,$(POWER_SOURCES_DEF))
	$(call need,$(POWER_SOURCES_DEF))
	@mkdir -p $(POWER_SOURCES_DIR)
	@for ends in $(POWER_SOURCES_ENDS); do \
	  python3 scripts/power_sources.py --def $(POWER_SOURCES_DEF) --ends $$ends \
	    --out $(POWER_SOURCES_DIR)/pfb_top_$$ends.sources.toml || exit 1; \
	  grep -v '^#' signoff/pfb_top_$$ends.sources.toml > $(POWER_SOURCES_DIR)/committed_$$ends.toml; \
	  grep -v '^#' $(POWER_SOURCES_DIR)/pfb_top_$$ends.sources.toml > $(POWER_SOURCES_DIR)/built_$$ends.toml; \
	  cmp -s $(POWER_SOURCES_DIR)/committed_$$ends.toml $(POWER_SOURCES_DIR)/built_$$ends.toml \
	    || { echo "POWER SOURCES FAIL: signoff/pfb_top_$$ends.sources.toml differs from the routed top; run make power-sources"; exit 1; }; \
	done
	@echo "POWER SOURCES PASS: the committed feed points are the routed top's"
