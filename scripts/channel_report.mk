.PHONY: channel-report

# CHANNEL REPORT
# What the routed top runs through each channel between the partitions, by signal group, with the worst
# flat slack of each net in both modes: setup at the slow corner with max RC, hold at the fast one with min RC.
# The same sessions list the worst paths of the design.
CHANNEL_DIR = $(LAYOUT_CHECKS_DIR)/channels
CHANNEL_RUNS = func_slow func_fast shift_slow shift_fast
CHANNEL_SLACK = $(foreach run,$(CHANNEL_RUNS),$(CHANNEL_DIR)/$(run).tsv)

channel-report: $(CHANNEL_SLACK)
	python3 scripts/channel_report.py --def $(CHECK_TOP)/final.def --lef $(TECH_LEF) $(TOP_LEFS) \
	  --slack $(CHANNEL_SLACK) --out $(CHANNEL_DIR)
$(CHANNEL_DIR)/%.tsv: parasitic-corners
	$(call layout_check,scripts/channel_report.tcl,$(CHANNEL_DIR)/$*.log,MODE=$(firstword $(subst _, ,$*)) \
	  CORNER=$(lastword $(subst _, ,$*)) RC_DIR=$(RC_DIR) PART_NETLIST=$(PART)/final.v TOP_NETLIST=$(CHECK_TOP)/final.v \
	  OUT_FILE=$@ PATHS_FILE=$(CHANNEL_DIR)/$*_paths.rpt)
