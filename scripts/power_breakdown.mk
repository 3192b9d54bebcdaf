.PHONY: power-breakdown

# POWER BREAKDOWN
# Sign-off's power of every instance of a level, summed by unit and by class, from the level's power report
# and routed netlist. Cells without a hierarchical name are placed by their connections in the netlist.
# Only a NAME given on the command line selects the levels, so that a NAME in the environment cannot. The
# 160 MHz configurations (NAME=pfb_part_160 or pfb_top_160) judge the same netlists.
POWER_BREAKDOWN_DIR = $(BUILD)/checks/power_breakdown
POWER_BREAKDOWN_LEVELS = $(if $(filter command line,$(origin NAME)),$(NAME),pfb_part pfb_top)
POWER_NETLIST_pfb_part = $(PART)/final.v
POWER_NETLIST_pfb_top = $(TOP)/final.v
POWER_NETLIST_pfb_part_160 = $(PART)/final.v
POWER_NETLIST_pfb_top_160 = $(TOP)/final.v

# $(call power_breakdown,LEVEL)
define power_breakdown
	python3 scripts/power_breakdown.py --name $(1) --report $(SIGNOFF_REPORTS)/$(1)/power/instances.tsv \
	  --netlist $(or $(POWER_NETLIST_$(1)),$(error power breakdown: no netlist known for level $(1))) \
	  --liberty $(TYP_CELLS) --sram 'RM_IHPSG13_*' --block pfb_part --out $(POWER_BREAKDOWN_DIR)

endef

power-breakdown:
	$(foreach level,$(POWER_BREAKDOWN_LEVELS),$(call power_breakdown,$(level)))
