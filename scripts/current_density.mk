.PHONY: current-density $(addprefix current-density-,$(GRADES))

# SUPPLY CURRENT DENSITY
# Every supply segment and via array of both levels against the technology LEF's DC limits, at the currents of
# sign-off's static IR run of each grade, which must count the four partition copies at the partition's power. The limits hold for 105 C in the kit's process specification, and the
# currents are at the typical IR corner, so the check applies no derating. Signal nets, AC, RMS and peak current,
# currents inside macros and cells, and self-heating are not checked here.
CURRENT_DENSITY_DIR = $(LAYOUT_CHECKS_DIR)/current_density
CURRENT_DENSITY_LEFS = $(sort $(PART_LEFS) $(TOP_LEFS))

current-density:
	@$(MAKE) --no-print-directory -k $(addprefix current-density-,$(GRADES))
$(addprefix current-density-,$(GRADES)): current-density-%:
	python3 scripts/current_density.py --grade $* --tech-lef $(TECH_LEF) \
	  $(foreach lef,$(CURRENT_DENSITY_LEFS),--lef $(lef)) --partition pfb_part \
	  --level pfb_part $(call part_report,$*)/ir $(PART)/final.def \
	  --level pfb_top $(call top_report,$*)/ir $(CHECK_TOP)/final.def \
	  --block-power $(call top_report,$*)/report.json $(call part_report,$*)/report.json $(words $(IR_COPIES)) \
	  --out $(CURRENT_DENSITY_DIR)$(call grade_suffix,$*)
