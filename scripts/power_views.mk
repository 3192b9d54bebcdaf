# BLOCK POWER AT EACH CORNER
# Sign-off gives the power at the typical corner only. Each level is run again at every corner and grade with
# sign-off's activity of that grade, that corner's cell and SRAM Liberty and sign-off's parasitics of the same
# corner, and every instance is put in the clock domain that it switches with. The typical runs give the
# domains of sign-off's own instance power. The partition's views carry no power, so the top's runs count its
# own cells, and each copy adds one partition run.
BLOCK_POWER = $(BUILD)/block_power
POWER_CORNERS = slow typ fast
POWER_LEVELS = pfb_part pfb_top
BLOCK_POWER_RUNS = $(foreach level,$(POWER_LEVELS),$(foreach grade,$(GRADES),\
	$(foreach corner,$(POWER_CORNERS),$(level)_$(grade)_$(corner))))
BLOCK_POWER_FILES = $(foreach run,$(BLOCK_POWER_RUNS),$(BLOCK_POWER)/$(run).tsv)

# $(call cell_corner,CORNER), $(call sram_corner,CORNER): the kit's names of each corner
cell_corner = $(if $(filter slow,$(1)),slow_1p08V_125C,$(if $(filter fast,$(1)),fast_1p32V_m40C,typ_1p20V_25C))
sram_corner = $(if $(filter fast,$(1)),fast_1p32V_m55C,$(call cell_corner,$(1)))

# The timer takes a macro's outputs as launched by its clock, and then leaves them and the pins that they drive
# without activity. The power runs read a copy of each SRAM's Liberty and of the partition's views whose
# clock-to-output arcs are combinational.
POWER_SRAMS = $(BANK) $(TOP_MACROS)
POWER_SRAM_LIBS = $(foreach macro,$(POWER_SRAMS),$(foreach corner,$(POWER_CORNERS),\
	$(BLOCK_POWER)/lib/$(macro)_$(call sram_corner,$(corner)).lib))
POWER_PART_LIBS = $(foreach corner,$(POWER_CORNERS),$(BLOCK_POWER)/lib/pfb_part_$(corner).lib)
define power_copy
	@mkdir -p $(@D)
	sed 's/timing_type *: *rising_edge *;/timing_type : combinational ;/' $< > $@
	@test "$$(grep -c 'timing_type : combinational ;' $@)" -gt 0 || { echo "no clock-to-output arcs found in $<"; rm $@; exit 1; }
endef
$(BLOCK_POWER)/lib/RM_%.lib: $(SRAM_DIR)/lib/RM_%.lib
	$(power_copy)
$(BLOCK_POWER)/lib/pfb_part_%.lib: $(PART)/views/pfb_part_%.lib
	$(power_copy)

power_level = pfb_$(word 2,$(subst _, ,$*))
power_grade = $(word 3,$(subst _, ,$*))
power_corner = $(word 4,$(subst _, ,$*))
power_report = $(SIGNOFF_REPORTS)/$(power_level)$(call grade_suffix,$(power_grade))
power_sram_libs = $(foreach macro,$(if $(filter pfb_part,$(power_level)),$(BANK),$(TOP_MACROS)),\
	$(BLOCK_POWER)/lib/$(macro)_$(call sram_corner,$(power_corner)).lib)
power_lefs = $(TECH_LEF) $(CELL_LEF) $(foreach macro,$(if $(filter pfb_part,$(power_level)),$(BANK),$(TOP_MACROS)),\
	$(SRAM_DIR)/lef/$(macro).lef) $(if $(filter pfb_top,$(power_level)),$(PART)/views/pfb_part.lef)
power_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(call cell_corner,$(power_corner)).lib $(power_sram_libs) \
	$(if $(filter pfb_top,$(power_level)),$(BLOCK_POWER)/lib/pfb_part_$(power_corner).lib)
power_def = $(if $(filter pfb_part,$(power_level)),$(PART),$(CHECK_TOP))/final.def

.PHONY: block-power
block-power: $(BLOCK_POWER_FILES)

.SECONDEXPANSION:
$(BLOCK_POWER)/%.tsv: scripts/block_power.tcl $(POWER_SRAM_LIBS) $(POWER_PART_LIBS) $$(power_def) \
	  $$(power_report)/activity/activity.tcl $$(power_report)/parasitics/$$(call cell_corner,$$(power_corner)).spef
	@mkdir -p $(@D)
	LEF_FILES="$(power_lefs)" LIB_FILES="$(power_libs)" DEF_FILE=$(power_def) \
	  SPEF_FILE=$(power_report)/parasitics/$(call cell_corner,$(power_corner)).spef \
	  SDC_FILE=constraints/$(power_level)_$(call grade_mode,$(power_grade)).sdc \
	  ACTIVITY=$(power_report)/activity/activity.tcl LEAST_ANNOTATED_PCT=99 OUT_FILE=$@.new \
	  timeout $(CHECK_TIME_LIMIT) openroad -exit -no_splash -no_init -threads 1 scripts/block_power.tcl \
	  > $(BLOCK_POWER)/$*.log 2>&1 || { tail -5 $(BLOCK_POWER)/$*.log; echo "block power $* failed"; exit 1; }
	@grep -q "^BLOCK POWER DONE" $(BLOCK_POWER)/$*.log || { tail -5 $(BLOCK_POWER)/$*.log; exit 1; }
	@mv $@.new $@
	@grep "^DYNAMIC\|^LEAKAGE" $(BLOCK_POWER)/$*.log | tr '\n' ' ' | sed 's/^/$* /;s/ $$/\n/'

# POWER-BEARING VIEWS
# The top's timing views get the block's leakage and an internal power table on each clock pin, from the 140 MHz
# grade. Each view is then read back in a one-instance wrapper at every grade's clk period and at ring_clk, and
# its clk energy, ring_clk energy and leakage are each held to their own source: sign-off's power for the
# typical view, the corner runs for the others.
POWER_READBACK = $(HANDOFF_WORK)/power
RING_PERIOD_NS = $(shell sed -n 's/^set ring_period \([0-9.]*\)$$/\1/p' constraints/pfb_top_func_mode.sdc)
POWER_VIEW_FILES = timing/power.json timing/power_views.txt timing/power_check.txt timing/power_check_faults.txt

# $(call power_readback,VIEW,GRADE,LOG)
define power_readback
	$(call layout_check,scripts/power_readback.tcl,$(3),VIEW=$(1) WORK_DIR=$(dir $(3)) \
	  CLK_PERIOD=$(call grade_period,$(2)) RING_PERIOD=$(RING_PERIOD_NS))

endef

.PHONY: power-views power-check-faults
power-views: $(BLOCK_POWER_FILES)
	@test -n "$(RING_PERIOD_NS)" || { echo "constraints/pfb_top_func_mode.sdc states no ring_period"; exit 1; }
	@mkdir -p $(HANDOFF)/timing $(POWER_READBACK)
	python3 scripts/power_views.py write --block-power $(BLOCK_POWER) --signoff $(SIGNOFF_REPORTS) \
	  $(foreach grade,$(GRADES),--grade $(grade)=$(call grade_period,$(grade))) --views $(CHECK_TOP)/views \
	  --out $(HANDOFF)/timing --commit $(HANDOFF_COMMIT) > $(HANDOFF)/timing/power_views.txt \
	  || { cat $(HANDOFF)/timing/power_views.txt; exit 1; }
	$(foreach grade,$(GRADES),$(foreach corner,$(POWER_CORNERS),\
	  $(call power_readback,$(HANDOFF)/timing/pfb_top_$(corner).lib,$(grade),$(POWER_READBACK)/$(grade)_$(corner).log)))
	python3 scripts/power_views.py check --summary $(HANDOFF)/timing/power.json \
	  $(foreach grade,$(GRADES),$(foreach corner,$(POWER_CORNERS),$(grade)=$(corner)=$(POWER_READBACK)/$(grade)_$(corner).log)) \
	  > $(HANDOFF)/timing/power_check.txt || { cat $(HANDOFF)/timing/power_check.txt; exit 1; }
	@tail -1 $(HANDOFF)/timing/power_check.txt
	@$(MAKE) --no-print-directory power-check-faults

# Each faulty copy of the typical view must fail the check with its own miss: without the ring_clk table, with
# the leakage written in mW where the library counts pW, and with the energy per cycle in both transitions.
POWER_FAULTS = no_ring_table leakage_in_mw energy_in_both
POWER_FAULT_GRADE = $(firstword $(GRADES))
power_fault_miss_no_ring_table = ^MISS grade $(POWER_FAULT_GRADE), typ: ring_clk energy pJ 0.000000 against
power_fault_miss_leakage_in_mw = ^MISS grade $(POWER_FAULT_GRADE), typ: leakage mW 0.000000 against
power_fault_miss_energy_in_both = ^MISS grade $(POWER_FAULT_GRADE), typ: clk energy pJ
# $(call power_fault,FAULT)
define power_fault
	python3 scripts/power_views.py fault --fault $(1) $(HANDOFF)/timing/pfb_top_typ.lib $(POWER_READBACK)/faults/$(1).lib
	$(call power_readback,$(POWER_READBACK)/faults/$(1).lib,$(POWER_FAULT_GRADE),$(POWER_READBACK)/faults/$(1).log)
	@if python3 scripts/power_views.py check --summary $(HANDOFF)/timing/power.json \
	  $(POWER_FAULT_GRADE)=typ=$(POWER_READBACK)/faults/$(1).log > $(POWER_READBACK)/faults/$(1).txt; then \
	  cat $(POWER_READBACK)/faults/$(1).txt; echo "$(1): the power check passed a faulty view"; exit 1; fi
	@grep -q "^HAND-OFF POWER CHECK FAILED" $(POWER_READBACK)/faults/$(1).txt \
	  && grep -m 1 "$(power_fault_miss_$(1))" $(POWER_READBACK)/faults/$(1).txt \
	  || { cat $(POWER_READBACK)/faults/$(1).txt; echo "$(1): the check failed without the expected miss"; exit 1; }
	@{ echo "$(1): failed as expected"; grep "^MISS\|^HAND-OFF" $(POWER_READBACK)/faults/$(1).txt; } \
	  >> $(HANDOFF)/timing/power_check_faults.txt

endef

power-check-faults:
	@mkdir -p $(POWER_READBACK)/faults
	@rm -f $(HANDOFF)/timing/power_check_faults.txt
	$(foreach fault,$(POWER_FAULTS),$(call power_fault,$(fault)))
	@echo "HAND-OFF POWER CHECK FAULTS: $(words $(POWER_FAULTS)) faulty views failed as expected" \
	  | tee -a $(HANDOFF)/timing/power_check_faults.txt
