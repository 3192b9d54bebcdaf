include tools/layout_checks.mk

# TOP UNDER CHECK
# By default the top that make builds. Another layout of it is named here with its last stage, its sign-off
# report folder and the copy of the sources that it was built from. Make only requires such a layout's files
# to exist and never builds them for a check.
CHECK_TOP ?= $(TOP)
CHECK_TOP_STAGE ?= 7_eco
CHECK_TOP_NAME ?= pfb_top
CHECK_TOP_SPEF ?= $(CHECK_TOP)/7_eco.spef
CHECK_SRC ?= .
LAYOUT_CHECKS_DIR ?= $(BUILD)/checks

# $(call made,FILES): those of FILES that make builds, in the folder of $(TOP)
made = $(filter $(TOP)/%,$(1))

# GRADES
# The same layouts are judged at 140 MHz (mode func, sign-off configurations pfb_part and pfb_top) and at
# 160 MHz (mode func160, configurations pfb_part_160 and pfb_top_160). Scan shift and ring_clk are the same in
# both. The 140 MHz grade keeps the folder and file names of release 2, and GRADES=140 on the command line
# runs the checks and builds the hand-off for it alone.
GRADES = 140 160
# $(call grade_mode,GRADE): the functional mode, whose SDC is constraints/LEVEL_MODE.sdc
grade_mode = $(if $(filter 140,$(1)),func,func$(1))
# $(call grade_suffix,GRADE): added to sign-off report folders and to the checks' folders and files
grade_suffix = $(if $(filter 140,$(1)),,_$(1))
# $(call grade_period,GRADE): the core period in ns, read from the line of the grade's SDC that states it
grade_period = $(shell sed -n 's/^set clk_period \([0-9.]*\)$$/\1/p' constraints/pfb_top_$(call grade_mode,$(1)).sdc)
# $(call grade_runs,GRADE): the flat sessions that judge a grade
grade_runs = $(foreach mode,$(call grade_mode,$(1)) shift,$(mode)_slow $(mode)_fast)

RC_DIR = $(LAYOUT_CHECKS_DIR)/parasitics
FLAT_DIR = $(LAYOUT_CHECKS_DIR)/flat_timing
IR_DIR = $(LAYOUT_CHECKS_DIR)/ir_drop
FLAT_RUNS = $(foreach grade,$(GRADES),$(call grade_mode,$(grade))_slow $(call grade_mode,$(grade))_fast) \
	shift_slow shift_fast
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
RC_DEF_pfb_part = $(PART)/final.def
RC_DEF_pfb_top = $(CHECK_TOP)/final.def
parasitic-corners: $(RC_DIR)/pfb_part_max.spef $(RC_DIR)/pfb_top_max.spef
$(RC_DIR)/%_max.spef $(RC_DIR)/%_min.spef $(RC_DIR)/%_nominal.spef: FORCE
	@mkdir -p $(RC_DIR)
	@LEVEL=$* DEF_FILE=$(RC_DEF_$*) LEF_FILES="$(RC_LEFS_$*)" OUT_DIR=$(RC_DIR) \
	  timeout $(CHECK_TIME_LIMIT) openroad -exit -no_splash -no_init -threads $(CHECK_THREADS) \
	  scripts/extract_corners.tcl > $(RC_DIR)/$*.log 2>&1 \
	  || { tail -5 $(RC_DIR)/$*.log; echo "extraction of $* failed, see $(RC_DIR)/$*.log"; exit 1; }
	@tail -1 $(RC_DIR)/$*.log

# FLAT TIMING
# Both levels linked flat, one session for each mode and corner: slow with max RC, fast with min RC. The shift
# sessions count in every grade.
flat-timing: $(FLAT_SUMMARIES)
	tclsh scripts/flat_timing_report.tcl -grades "$(GRADES)" $(FLAT_SUMMARIES)
$(FLAT_DIR)/%/summary.txt: parasitic-corners
	$(call layout_check,scripts/flat_timing.tcl,$(FLAT_DIR)/$*.log,MODE=$(firstword $(subst _, ,$*)) \
	  CORNER=$(lastword $(subst _, ,$*)) OUT_DIR=$(FLAT_DIR)/$* RC_DIR=$(RC_DIR) \
	  PART_NETLIST=$(PART)/final.v TOP_NETLIST=$(CHECK_TOP)/final.v)

# PARTITION BUDGETS
# Every pin of each partition instance in its placed context against the partition's own budget, from the flat
# sessions. Each grade has its own budget set, judged on its functional and the shift sessions, and both are
# judged even where one fails. Each pin's figures and margins go to a table beside them.
# $(call budget_tables,GRADE): the pin tables of a grade's sessions
budget_tables = $(foreach run,$(call grade_runs,$(1)),$(FLAT_DIR)/$(run)/partition_pins.tsv)
partition-budgets: $(FLAT_SUMMARIES)
	@status=0; $(foreach grade,$(GRADES),tclsh scripts/partition_budgets.tcl \
	  -pins $(FLAT_DIR)/partition_budgets$(call grade_suffix,$(grade)).tsv $(call budget_tables,$(grade)) \
	  || status=1; echo;) exit $$status

# CLOCK INSERTION
# Every register and SRAM clock pin of both levels, from the flat sessions. A functional session at the
# typical corner, with nominal RC, gives the typical insertion delays of the integration notes; it is timed
# like the others but judged only here. The clock arrivals do not depend on the period, so the 140 MHz
# sessions alone are judged.
INSERTION_RUNS = func_slow func_fast shift_slow shift_fast func_typ
clock-insertion: $(foreach run,$(INSERTION_RUNS),$(FLAT_DIR)/$(run)/summary.txt)
	tclsh scripts/clock_insertion.tcl $(foreach run,$(INSERTION_RUNS),$(FLAT_DIR)/$(run)/clock_sinks.tsv)

# IR DROP
# Each level draws sign-off's power of each of its instances, from the workload's streaming window, at each
# grade from that grade's sign-off reports. Every partition copy draws the partition's sign-off power, which is
# that of its bench copy u_part0. The partition is fed over its TopMetal1 pins, and the top only at the ends of
# its TopMetal2 straps, at the points that sign-off's IR drop takes.
IR_COPIES = u_part0 u_part1 u_part2 u_part3
IR_TOP_SOURCES = signoff/pfb_top_both.sources.toml
# $(call ir_dir,GRADE), $(call part_report,GRADE), $(call top_report,GRADE)
ir_dir = $(IR_DIR)$(call grade_suffix,$(1))
part_report = $(SIGNOFF_REPORTS)/pfb_part$(call grade_suffix,$(1))
top_report = $(SIGNOFF_REPORTS)/$(CHECK_TOP_NAME)$(call grade_suffix,$(1))
IR_PART_POWER = $(call part_report,140)/power/instances.tsv
IR_TOP_POWER = $(call top_report,140)/power/instances.tsv
IR_PART_POWER_160 = $(call part_report,160)/power/instances.tsv
IR_TOP_POWER_160 = $(call top_report,160)/power/instances.tsv

.PHONY: $(addprefix ir-drop-,$(GRADES))
ir-drop:
	@$(MAKE) --no-print-directory -k $(addprefix ir-drop-,$(GRADES))
$(addprefix ir-drop-,$(GRADES)): ir-drop-%:
	$(call layout_check,scripts/ir_drop.tcl,$(call ir_dir,$*)/pfb_part.log,LEVEL=pfb_part \
	  DATABASE=$(PART)/6_route.odb INSTANCE_POWER=$(IR_PART_POWER$(call grade_suffix,$*)) \
	  OUT_DIR=$(call ir_dir,$*)/pfb_part)
	$(call layout_check,scripts/ir_drop.tcl,$(call ir_dir,$*)/pfb_top.log,LEVEL=pfb_top \
	  DATABASE=$(CHECK_TOP)/$(CHECK_TOP_STAGE).odb INSTANCE_POWER=$(IR_TOP_POWER$(call grade_suffix,$*)) \
	  PART_POWER=$(IR_PART_POWER$(call grade_suffix,$*)) PART_VIEWS=$(PART)/views SOURCES=$(IR_TOP_SOURCES) \
	  COPIES="$(IR_COPIES)" OUT_DIR=$(call ir_dir,$*)/pfb_top)
	tclsh scripts/ir_drop_report.tcl -grade $* $(call ir_dir,$*)/pfb_part $(call ir_dir,$*)/pfb_top $(IR_COPIES)

# The same with the top fed at the west ends of its straps alone, the case of a chip that joins one side only.
# It gives a figure for the integration notes, in a folder of its own for each grade, and is not part of the
# release checks.
.PHONY: ir-drop-west
ir-drop-west:
	$(MAKE) --no-print-directory ir-drop IR_TOP_SOURCES=signoff/pfb_top_west.sources.toml IR_DIR=$(IR_DIR)_west

# ROUTED FLOORPLAN RULES
floorplan-routed: floorplan-routed-part floorplan-routed-top
floorplan-routed-part:
	LEVEL=pfb_part LEF_FILES="$(TECH_LEF) $(PART_LEFS)" DEF_FILE=$(PART)/final.def \
	  timeout $(CHECK_TIME_LIMIT) openroad -exit -no_splash -no_init flow/check_floorplan.tcl
floorplan-routed-top:
	LEVEL=pfb_top LEF_FILES="$(TECH_LEF) $(TOP_LEFS)" DEF_FILE=$(CHECK_TOP)/final.def \
	  timeout $(CHECK_TIME_LIMIT) openroad -exit -no_splash -no_init flow/check_floorplan.tcl

# LINE PATHS
# The partition's addressed delay lines at the slow corner with max RC: the worst setup path into each stage's
# words, out of its words and select register, and out of its read-ahead register.
.PHONY: line-paths
line-paths: $(RC_DIR)/pfb_part_max.spef
	$(call layout_check,scripts/line_paths.tcl,$(LAYOUT_CHECKS_DIR)/line_paths.log,PART_NETLIST=$(PART)/final.v \
	  RC_DIR=$(RC_DIR) OUT_DIR=$(LAYOUT_CHECKS_DIR)/line_paths)

# WORST PATHS
# The top's five worst setup paths at the slow corner and hold paths at the fast one, over both modes, from its
# sign-off reports, for the release record.
.PHONY: worst-paths
worst-paths:
	@mkdir -p $(LAYOUT_CHECKS_DIR)
	python3 scripts/worst_paths.py --count 5 $(SIGNOFF_REPORTS)/$(CHECK_TOP_NAME)/timing/*/slow_1p08V_125C/setup.rpt \
	  > $(LAYOUT_CHECKS_DIR)/worst_setup.rst || { cat $(LAYOUT_CHECKS_DIR)/worst_setup.rst; exit 1; }
	python3 scripts/worst_paths.py --count 5 $(SIGNOFF_REPORTS)/$(CHECK_TOP_NAME)/timing/*/fast_1p32V_m40C/hold.rpt \
	  > $(LAYOUT_CHECKS_DIR)/worst_hold.rst || { cat $(LAYOUT_CHECKS_DIR)/worst_hold.rst; exit 1; }
	@cat $(LAYOUT_CHECKS_DIR)/worst_setup.rst $(LAYOUT_CHECKS_DIR)/worst_hold.rst

# SRAM AND REORDER PATHS
# The top's SRAMs at the slow corner with max RC and the fast one with min RC: worst setup and hold into each
# SRAM and out of it, and the lead of each SRAM clock pin over the registers of its unit, for the release record.
.PHONY: sram-paths
SRAM_PATH_DIR = $(LAYOUT_CHECKS_DIR)/sram_paths
# SRAM_PATH_MODE=func160 times the paths at the 160 MHz grade; the clock leads do not depend on the grade.
SRAM_PATH_MODE ?= func
sram-paths: $(RC_DIR)/pfb_top_max.spef
	$(call layout_check,scripts/sram_paths.tcl,$(SRAM_PATH_DIR)/slow.log,CORNER=slow TOP_NETLIST=$(CHECK_TOP)/final.v \
	  RC_DIR=$(RC_DIR) PART_VIEWS=$(PART)/views OUT_DIR=$(SRAM_PATH_DIR) MODE=$(SRAM_PATH_MODE))
	$(call layout_check,scripts/sram_paths.tcl,$(SRAM_PATH_DIR)/fast.log,CORNER=fast TOP_NETLIST=$(CHECK_TOP)/final.v \
	  RC_DIR=$(RC_DIR) PART_VIEWS=$(PART)/views OUT_DIR=$(SRAM_PATH_DIR) MODE=$(SRAM_PATH_MODE))
	@column -t -s '	' $(SRAM_PATH_DIR)/sram_paths_slow.tsv $(SRAM_PATH_DIR)/sram_paths_fast.tsv
