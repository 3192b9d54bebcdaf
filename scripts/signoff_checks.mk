include tools/layout_checks.mk

LAYOUT_CHECKS_DIR = $(BUILD)/checks
RC_DIR = $(LAYOUT_CHECKS_DIR)/parasitics
FLAT_DIR = $(LAYOUT_CHECKS_DIR)/flat_timing
IR_DIR = $(LAYOUT_CHECKS_DIR)/ir_drop
FLAT_RUNS = func_slow func_fast shift_slow shift_fast
FLAT_SUMMARIES = $(foreach run,$(FLAT_RUNS),$(FLAT_DIR)/$(run)/summary.txt)

.PHONY: signoff-checks parasitic-corners flat-timing partition-budgets clock-insertion ir-drop \
	floorplan-routed floorplan-routed-part floorplan-routed-top
signoff-checks: flat-timing partition-budgets clock-insertion ir-drop floorplan-routed

# These checks run in full every time and fail on a missing input. They read the routed levels as they stand,
# except that the partition's RC corners also feed its timing views and so depend on its routed DEF: after a
# change to the partition's flow, a check first remakes the partition stages that the change touches.

# RC CORNERS
# Each level is extracted again from its routed DEF in OpenROAD, which gives the same parasitics as sign-off's
# extraction (the router's own has about 5% more capacitance), with a max and a min RC file beside the nominal.
RC_LEFS_pfb_part = $(TECH_LEF) $(PART_LEFS)
RC_LEFS_pfb_top = $(TECH_LEF) $(TOP_LEFS)
parasitic-corners: $(RC_DIR)/pfb_part_max.spef $(RC_DIR)/pfb_top_max.spef
$(RC_DIR)/%_max.spef $(RC_DIR)/%_min.spef $(RC_DIR)/%_nominal.spef: FORCE
	@mkdir -p $(RC_DIR)
	@LEVEL=$* DEF_FILE=$(BUILD)/$*/final.def LEF_FILES="$(RC_LEFS_$*)" OUT_DIR=$(RC_DIR) \
	  timeout $(CHECK_TIME_LIMIT) openroad -exit -no_splash -no_init -threads $(CHECK_THREADS) \
	  scripts/extract_corners.tcl > $(RC_DIR)/$*.log 2>&1 \
	  || { tail -5 $(RC_DIR)/$*.log; echo "extraction of $* failed, see $(RC_DIR)/$*.log"; exit 1; }
	@tail -1 $(RC_DIR)/$*.log

# FLAT TIMING
# Both levels linked flat, one session for each mode and corner: slow with max RC, fast with min RC.
flat-timing: $(FLAT_SUMMARIES)
	tclsh scripts/flat_timing_report.tcl $(FLAT_SUMMARIES)
$(FLAT_DIR)/%/summary.txt: parasitic-corners
	$(call layout_check,scripts/flat_timing.tcl,$(FLAT_DIR)/$*.log,MODE=$(firstword $(subst _, ,$*)) \
	  CORNER=$(lastword $(subst _, ,$*)) OUT_DIR=$(FLAT_DIR)/$* RC_DIR=$(RC_DIR) \
	  PART_NETLIST=$(PART)/final.v TOP_NETLIST=$(TOP)/final.v)

# PARTITION BUDGETS
# Every pin of each partition instance in its placed context against the partition's own budget, from the flat
# sessions. Each pin's figures and margins go to a table beside them.
partition-budgets: $(FLAT_SUMMARIES)
	tclsh scripts/partition_budgets.tcl -pins $(FLAT_DIR)/partition_budgets.tsv \
	  $(foreach run,$(FLAT_RUNS),$(FLAT_DIR)/$(run)/partition_pins.tsv)

# CLOCK INSERTION
# Every register and SRAM clock pin of both levels, from the flat sessions.
clock-insertion: $(FLAT_SUMMARIES)
	tclsh scripts/clock_insertion.tcl $(foreach run,$(FLAT_RUNS),$(FLAT_DIR)/$(run)/clock_sinks.tsv)

# IR DROP
# The activity is the bench's workload on the final netlists over its streaming window, which the idle-power
# check dumps, so that check is a prerequisite and runs first even when make signoff names it later. Each
# partition copy takes its own lane's activity, and the top draws the four copies' power at their pins.
IR_COPIES = u_part0 u_part1 u_part2 u_part3
IR_ACTIVITY = $(LAYOUT_CHECKS_DIR)/power/workload.vcd
IR_LEAST_ANNOTATED_PCT = 95
IR_PART_POWER = $(foreach copy,$(IR_COPIES),$(IR_DIR)/pfb_part/$(copy)/power.txt)

ir-drop: $(IR_DIR)/pfb_top/power.txt
	tclsh scripts/ir_drop_report.tcl $(IR_DIR)/pfb_part $(IR_DIR)/pfb_top $(IR_COPIES)
$(IR_ACTIVITY): check-idle-power ;
$(IR_DIR)/pfb_part/%/power.txt: $(RC_DIR)/pfb_part_nominal.spef $(IR_ACTIVITY)
	$(call layout_check,scripts/ir_drop.tcl,$(IR_DIR)/pfb_part/$*.log,LEVEL=pfb_part \
	  DATABASE=$(PART)/6_route.odb SPEF=$< ACTIVITY=$(IR_ACTIVITY) SCOPE=pfb_tb/dut/$* \
	  LEAST_ANNOTATED_PCT=$(IR_LEAST_ANNOTATED_PCT) OUT_DIR=$(IR_DIR)/pfb_part/$*)
$(IR_DIR)/pfb_top/power.txt: $(RC_DIR)/pfb_top_nominal.spef $(IR_ACTIVITY) $(IR_PART_POWER)
	$(call layout_check,scripts/ir_drop.tcl,$(IR_DIR)/pfb_top.log,LEVEL=pfb_top \
	  DATABASE=$(TOP)/6_route.odb SPEF=$< ACTIVITY=$(IR_ACTIVITY) SCOPE=pfb_tb/dut \
	  LEAST_ANNOTATED_PCT=$(IR_LEAST_ANNOTATED_PCT) OUT_DIR=$(IR_DIR)/pfb_top PART_VIEWS=$(PART)/views \
	  PART_POWER="$(foreach copy,$(IR_COPIES),$(copy)=$(IR_DIR)/pfb_part/$(copy)/power.txt)")

# ROUTED FLOORPLAN RULES
floorplan-routed: floorplan-routed-part floorplan-routed-top
floorplan-routed-part:
	LEVEL=pfb_part LEF_FILES="$(TECH_LEF) $(PART_LEFS)" DEF_FILE=$(PART)/final.def \
	  timeout $(CHECK_TIME_LIMIT) openroad -exit -no_splash -no_init flow/check_floorplan.tcl
floorplan-routed-top:
	LEVEL=pfb_top LEF_FILES="$(TECH_LEF) $(TOP_LEFS)" DEF_FILE=$(TOP)/final.def \
	  timeout $(CHECK_TIME_LIMIT) openroad -exit -no_splash -no_init flow/check_floorplan.tcl
