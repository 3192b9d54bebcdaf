.PHONY: current-density

# SUPPLY CURRENT DENSITY
# Every supply segment and via array of both levels against the technology LEF's DC limits, at the currents of
# sign-off's static IR run. The limits hold for 105 C in the kit's process specification, and the currents are
# at the typical IR corner, so the check applies no derating. Signal nets, AC, RMS and peak current, currents
# inside macros and cells, and self-heating are not checked here.
CURRENT_DENSITY_DIR = $(LAYOUT_CHECKS_DIR)/current_density
CURRENT_DENSITY_LEFS = $(sort $(PART_LEFS) $(TOP_LEFS))

current-density:
	python3 scripts/current_density.py --tech-lef $(TECH_LEF) $(foreach lef,$(CURRENT_DENSITY_LEFS),--lef $(lef)) \
	  --partition pfb_part --level pfb_part $(SIGNOFF_REPORTS)/pfb_part/ir $(PART)/final.def \
	  --level pfb_top $(SIGNOFF_REPORTS)/$(CHECK_TOP_NAME)/ir $(CHECK_TOP)/final.def --out $(CURRENT_DENSITY_DIR)
