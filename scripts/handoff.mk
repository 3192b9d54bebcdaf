# HAND-OFF
# What chip integration takes, in $(HANDOFF) with a manifest: the assembled GDS, the top's abstract and timing
# views with the block's power, both levels' netlists and parasitics, the pin plan, and for each grade its stand-alone constraints,
# budget set and flat timing. Nothing here rebuilds a layout beyond what 'make top' would.
HANDOFF ?= $(BUILD)/handoff
HANDOFF_COMMIT = $(shell git describe --always --dirty)
HANDOFF_WORK ?= $(BUILD)/handoff_work
HANDOFF_JOBS ?= 3
SIGNOFF_REPORTS ?= $(BUILD)/signoff
HANDOFF_LEVELS = pfb_part pfb_top
HANDOFF_MODES = $(foreach grade,$(GRADES),$(call grade_mode,$(grade))) shift
HANDOFF_CORNERS = slow typ fast
HANDOFF_RUNS = $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
	$(foreach corner,$(HANDOFF_CORNERS),$(level)_$(mode)_$(corner))))
FLAT_SINKS = $(foreach run,$(INSERTION_RUNS),$(FLAT_DIR)/$(run)/clock_sinks.tsv)

# $(call rc_corner,CORNER): the RC corner that goes with each timing corner, as in sign-off and flat timing
rc_corner = $(if $(filter slow,$(1)),max,$(if $(filter fast,$(1)),min,nominal))
# $(call run_word,N,RUN): level, mode or corner of a run named LEVEL_MODE_CORNER
run_word = $(if $(filter 1,$(1)),pfb_$(word 2,$(subst _, ,$(2))),$(word $(1),$(subst _, ,$(2))))

.PHONY: handoff handoff-package handoff-sdc views-top

# TOP VIEWS
# One session for each corner, each with its own RC corner of the routed top.
TOP_VIEWS = $(CHECK_TOP)/views/pfb_top.lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(CHECK_TOP)/views/pfb_top_$(corner).lib)
TOP_VIEW_SPEFS = $(foreach rc,max nominal min,$(RC_DIR)/pfb_top_$(rc).spef)
TOP_VIEW_DATABASE = $(CHECK_TOP)/$(CHECK_TOP_STAGE).odb
views-top: $(TOP_VIEWS)
# The extraction dates its files, so the views' stamp takes the parasitics without that line.
$(CHECK_TOP)/views.sum: $(call made,$(TOP_VIEW_DATABASE)) flow/pfb_top/views.tcl $(TOP_FLOW) $(TOP_SDC) \
	  $(TOP_VIEW_SPEFS) FORCE
	$(call need,$(TOP_VIEW_DATABASE))
	@mkdir -p $(@D)
	@{ md5sum $(TOP_VIEW_DATABASE) $(filter-out FORCE $(TOP_VIEW_DATABASE) $(TOP_VIEW_SPEFS),$^); \
	  for spef in $(TOP_VIEW_SPEFS); do grep -v '^\*DATE' $$spef | md5sum | sed "s|-\$$|$$spef|"; done; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(CHECK_TOP)/views/pfb_top.lef: $(CHECK_TOP)/views/pfb_top_slow.lib
$(CHECK_TOP)/views/pfb_top_%.lib: $(CHECK_TOP)/views.sum
	$(call layout,flow/pfb_top/views.tcl,$(CHECK_TOP),views_$*,$(TOP_SETTINGS) VIEW_CORNER=$* \
	  VIEW_STAGE=$(CHECK_TOP_STAGE) VIEW_SPEF=$(RC_DIR)/pfb_top_$(call rc_corner,$*).spef)

HANDOFF_FILES = layout/pfb_top.gds layout/pfb_top.lef \
	$(foreach corner,$(HANDOFF_CORNERS),timing/pfb_top_$(corner).lib) \
	netlist/pfb_top.v netlist/pfb_part.v \
	$(foreach level,$(HANDOFF_LEVELS),$(foreach rc,max nominal min,parasitics/$(level)_$(rc).spef)) \
	partition/pfb_part.lef $(foreach corner,$(HANDOFF_CORNERS),partition/pfb_part_$(corner).lib) \
	$(foreach run,$(HANDOFF_RUNS),constraints/$(run).sdc) constraints/readback.txt \
	$(POWER_VIEW_FILES) pin_plan.rst timing/views_check.txt flat_timing/summary.txt flat_timing/clock_insertion.txt \
	$(foreach run,$(FLAT_RUNS),flat_timing/paths_$(run).rpt) \
	$(foreach grade,$(GRADES),budgets$(call grade_suffix,$(grade)).json \
	  $(addprefix flat_timing/partition_budgets$(call grade_suffix,$(grade)),.txt .tsv))

handoff: handoff-package

# $(call handoff_budgets,GRADE): the partition budget check of one grade and the budget set that it judged
# The check may fail on misses of its own, which the package records with their margins. Only a check that
# cannot run stops the hand-off.
define handoff_budgets
	tclsh scripts/partition_budgets.tcl -pins $(HANDOFF)/flat_timing/partition_budgets$(call grade_suffix,$(1)).tsv \
	  $(call budget_tables,$(1)) > $(HANDOFF)/flat_timing/partition_budgets$(call grade_suffix,$(1)).txt; \
	  grep -q "^PARTITION BUDGETS $(1) MHz \(PASSED\|FAILED\)" \
	  $(HANDOFF)/flat_timing/partition_budgets$(call grade_suffix,$(1)).txt \
	  || { cat $(HANDOFF)/flat_timing/partition_budgets$(call grade_suffix,$(1)).txt; exit 1; }
	python3 scripts/handoff_budgets.py --work $(HANDOFF_WORK) --grade $(1) --period-ns $(call grade_period,$(1)) \
	  --modes $(call grade_mode,$(1)) shift \
	  --margins $(HANDOFF)/flat_timing/partition_budgets$(call grade_suffix,$(1)).tsv \
	  --verdict $(HANDOFF)/flat_timing/partition_budgets$(call grade_suffix,$(1)).txt --commit $(HANDOFF_COMMIT) \
	  --output $(HANDOFF)/budgets$(call grade_suffix,$(1)).json

endef

# PACKAGE
# Each grade's functional runs are read back against that grade's sign-off reports, and shift against every
# grade's. A grade whose flat timing misses, or whose reports do not pass, stops the hand-off; GRADES=140 then
# packages the 140 MHz grade alone.
handoff-package: $(if $(call made,$(CHECK_TOP)/final.gds),top) views-top flat-timing \
	  $(FLAT_DIR)/func_typ/summary.txt
	$(call need,$(addprefix $(CHECK_TOP)/,final.gds final.def final.v) $(PART)/final.v $(PART)/final.def \
	  $(PART_VIEWS))
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(addprefix $(HANDOFF)/,layout timing netlist parasitics partition constraints flat_timing) $(HANDOFF_WORK)
	cp $(CHECK_TOP)/final.gds $(HANDOFF)/layout/pfb_top.gds
	cp $(CHECK_TOP)/views/pfb_top.lef $(HANDOFF)/layout/
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) block-power
	$(MAKE) --no-print-directory power-views
	cp $(CHECK_TOP)/final.v $(HANDOFF)/netlist/pfb_top.v
	cp $(PART)/final.v $(HANDOFF)/netlist/pfb_part.v
	cp $(foreach level,$(HANDOFF_LEVELS),$(foreach rc,max nominal min,$(RC_DIR)/$(level)_$(rc).spef)) \
	  $(HANDOFF)/parasitics/
	cp $(PART_VIEWS) $(HANDOFF)/partition/
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff-sdc
	python3 scripts/handoff_compare.py --work $(HANDOFF_WORK) --signoff $(SIGNOFF_REPORTS) --build $(BUILD) \
	  --report pfb_top=$(CHECK_TOP_NAME) --layout pfb_part=$(PART)/final.def --layout pfb_top=$(CHECK_TOP)/final.def \
	  $(foreach grade,$(GRADES),--grade $(call grade_mode,$(grade))=$(call grade_suffix,$(grade))) \
	  --runs $(HANDOFF_RUNS) > $(HANDOFF)/constraints/readback.txt \
	  || { cat $(HANDOFF)/constraints/readback.txt; exit 1; }
	python3 scripts/handoff_views.py --work $(HANDOFF_WORK) --logs $(CHECK_TOP)/logs \
	  $(foreach grade,$(GRADES),--mode $(call grade_mode,$(grade))) \
	  $(addprefix $(HANDOFF)/,$(filter timing/%.lib,$(HANDOFF_FILES))) > $(HANDOFF)/timing/views_check.txt \
	  || { cat $(HANDOFF)/timing/views_check.txt; exit 1; }
	$(foreach grade,$(GRADES),$(call handoff_budgets,$(grade)))
	tclsh scripts/clock_insertion.tcl $(FLAT_SINKS) > $(HANDOFF)/flat_timing/clock_insertion.txt \
	  || { cat $(HANDOFF)/flat_timing/clock_insertion.txt; exit 1; }
	tclsh scripts/flat_timing_report.tcl -grades "$(GRADES)" $(FLAT_SUMMARIES) > $(HANDOFF)/flat_timing/summary.txt \
	  || { cat $(HANDOFF)/flat_timing/summary.txt; exit 1; }
	$(foreach run,$(FLAT_RUNS),cp $(FLAT_DIR)/$(run)/paths.rpt $(HANDOFF)/flat_timing/paths_$(run).rpt;)
	python3 scripts/pin_plan.py --commit $(shell git rev-parse --short HEAD) --output $(HANDOFF)/pin_plan.rst \
	  --level $(CHECK_TOP)/final.def $(CHECK_TOP)/views/pfb_top.lef --level $(PART)/final.def $(PART)/views/pfb_part.lef
	python3 scripts/handoff_manifest.py --commit $(HANDOFF_COMMIT) $(HANDOFF) $(HANDOFF_FILES)

# STAND-ALONE SDC
# Each level, mode and corner: the committed SDC written out resolved on the hand-off netlist and parasitics,
# then read back alone in a fresh session with the same netlist and parasitics.
handoff-sdc: $(foreach run,$(HANDOFF_RUNS),$(addprefix $(HANDOFF_WORK)/$(run).,facts readback))

# $(call handoff_session,SCRIPT,LOG,SETTINGS)
define handoff_session
	@$(3) timeout $(CHECK_TIME_LIMIT) openroad -exit -no_splash -no_init -threads 1 $(1) > $(2) 2>&1 \
	  || { tail -5 $(2); echo "$(1) failed, see $(2)"; exit 1; }
	@tail -1 $(2)
endef

handoff_level = $(call run_word,1,$*)
handoff_corner = $(call run_word,4,$*)
handoff_settings = LEVEL=$(handoff_level) CORNER=$(handoff_corner) NETLIST=$(HANDOFF)/netlist/$(handoff_level).v \
	PART_VIEWS=$(HANDOFF)/partition
handoff_spef = $(HANDOFF)/parasitics/$(handoff_level)_$(call rc_corner,$(handoff_corner)).spef

$(HANDOFF_WORK)/%.facts:
	$(call handoff_session,scripts/handoff_sdc.tcl,$(HANDOFF_WORK)/$*.resolve.log,$(handoff_settings) \
	  MODE=$(call run_word,3,$*) SPEF=$(handoff_spef) OUT_SDC=$(HANDOFF)/constraints/$*.sdc FACTS=$@ \
	  COMMIT=$(HANDOFF_COMMIT))
$(HANDOFF_WORK)/%.readback: $(HANDOFF_WORK)/%.facts
	$(call handoff_session,scripts/handoff_readback.tcl,$(HANDOFF_WORK)/$*.readback.log,$(handoff_settings) \
	  SPEF=$(handoff_spef) SDC=$(HANDOFF)/constraints/$*.sdc FACTS=$@)
