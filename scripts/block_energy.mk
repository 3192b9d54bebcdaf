# BLOCK ENERGY WHEN IDLE AND IN SCAN SHIFT
# The views give the sustained workload only. The integration notes also give the block's energy per clk cycle
# with in_valid held low, from each grade's idle run (make check-idle-power-GRADE), and its energy per shift
# cycle, from a window of steady shifting in the top's scan shift simulation. Each run reads one level's VCD
# scope with the corner's cell and SRAM Liberty and sign-off's parasitics, as the workload's block power runs
# do. Each copy reads its own scope, since the copies need not switch alike, and the block adds the top's own
# run and one run of each copy.
BLOCK_ENERGY = $(BUILD)/block_energy
ENERGY_JOBS ?= 4
ENERGY_LEAST_ANNOTATED_PCT = 95
ENERGY_COPIES = part0 part1 part2 part3
SHIFT_PERIOD_NS = $(shell sed -n 's/^set clk_period \([0-9.]*\)$$/\1/p' constraints/pfb_top_shift.sdc)
SHIFT_WINDOW_CYCLES = 128
SHIFT_WINDOW = $(SCAN)/pfb_top_window
# Shift runs at its own period in both grades, on the same layouts, so it is run once, named with the first
# grade, whose parasitics it reads.
SHIFT_GRADE = $(firstword $(GRADES))

energy_level_runs = pfb_top_$(1) $(foreach copy,$(ENERGY_COPIES),pfb_part_$(1)_$(copy))
ENERGY_RUNS = $(foreach corner,$(POWER_CORNERS),$(foreach grade,$(GRADES),\
	$(call energy_level_runs,$(grade)_$(corner)_idle)) $(call energy_level_runs,$(SHIFT_GRADE)_$(corner)_shift))
ENERGY_FILES = $(foreach run,$(ENERGY_RUNS),$(BLOCK_ENERGY)/$(run).tsv)
IDLE_VCDS = $(foreach grade,$(GRADES),$(CHECKS)/power$(call grade_suffix,$(grade))/idle.vcd)

# $(call energy_lefs,LEVEL), $(call energy_libs,LEVEL,CORNER), $(call energy_def,LEVEL),
# $(call energy_spef,LEVEL,GRADE,CORNER): one level's views, layout and sign-off's parasitics
level_macros = $(if $(filter pfb_part,$(1)),$(BANK),$(TOP_MACROS))
energy_lefs = $(TECH_LEF) $(CELL_LEF) $(foreach macro,$(call level_macros,$(1)),$(SRAM_DIR)/lef/$(macro).lef) \
	$(if $(filter pfb_top,$(1)),$(PART)/views/pfb_part.lef)
energy_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(call cell_corner,$(2)).lib \
	$(foreach macro,$(call level_macros,$(1)),$(BLOCK_POWER)/lib/$(macro)_$(call sram_corner,$(2)).lib) \
	$(if $(filter pfb_top,$(1)),$(BLOCK_POWER)/lib/pfb_part_$(2).lib)
energy_def = $(if $(filter pfb_part,$(1)),$(PART),$(CHECK_TOP))/final.def
energy_spef = $(SIGNOFF_REPORTS)/$(1)$(call grade_suffix,$(2))/parasitics/$(call cell_corner,$(3)).spef

# $(call energy_run,LEVEL,CORNER,SDC,SPEF,VCD,SCOPE,LOG,TABLE)
define energy_run
	LEF_FILES="$(call energy_lefs,$(1))" LIB_FILES="$(call energy_libs,$(1),$(2))" DEF_FILE=$(call energy_def,$(1)) \
	  SPEF_FILE=$(4) SDC_FILE=$(3) VCD=$(5) VCD_SCOPE=$(6) LEAST_ANNOTATED_PCT=$(ENERGY_LEAST_ANNOTATED_PCT) \
	  OUT_FILE=$(8) timeout $(CHECK_TIME_LIMIT) openroad -exit -no_splash -no_init -threads 1 scripts/block_power.tcl \
	  > $(7) 2>&1
endef

# A run is named LEVEL_GRADE_CORNER_ACTIVITY, with _COPY for a partition (pfb_part_160_slow_idle_part2).
energy_word = $(word $(1),$(subst _, ,$*))
energy_level = pfb_$(call energy_word,2)
energy_grade = $(call energy_word,3)
energy_corner = $(call energy_word,4)
energy_activity = $(call energy_word,5)
energy_copy = $(call energy_word,6)
energy_shift = $(filter shift,$(energy_activity))
energy_vcd = $(if $(energy_shift),$(SHIFT_WINDOW).vcd,$(CHECKS)/power$(call grade_suffix,$(energy_grade))/idle.vcd)
energy_scope = $(if $(energy_shift),scan_shift_tb/level/dut,pfb_tb/dut)$(if $(energy_copy),/u_$(energy_copy))
energy_log = $(BLOCK_ENERGY)/$*.log
energy_run_spef = $(call energy_spef,$(energy_level),$(energy_grade),$(energy_corner))
energy_sdc = constraints/$(energy_level)_$(if $(energy_shift),shift,$(call grade_mode,$(energy_grade))).sdc

.PHONY: block-energy block-energy-faults

block-energy:
	@test -n "$(SHIFT_PERIOD_NS)" || { echo "constraints/pfb_top_shift.sdc states no clk_period"; exit 1; }
	$(MAKE) --no-print-directory $(IDLE_VCDS) $(SHIFT_WINDOW).vcd
	$(MAKE) --no-print-directory -j $(ENERGY_JOBS) $(ENERGY_FILES)
	python3 scripts/block_energy.py table --runs $(BLOCK_ENERGY) \
	  $(foreach grade,$(GRADES),--grade $(grade)=$(call grade_period,$(grade))) --shift-grade $(SHIFT_GRADE) \
	  --shift-period-ns $(SHIFT_PERIOD_NS) --power-json $(HANDOFF)/timing/power.json --block-power $(BLOCK_POWER) \
	  > $(BLOCK_ENERGY)/energy.txt || { cat $(BLOCK_ENERGY)/energy.txt; exit 1; }
	@cat $(BLOCK_ENERGY)/energy.txt

# IDLE WINDOWS
# Each grade's idle window comes from its own idle power check, which is run when the window is missing. A
# window from other netlists than the ones here stops the energy runs.
$(foreach grade,$(GRADES),$(eval $(CHECKS)/power$(call grade_suffix,$(grade))/idle.vcd: ; \
	$$(MAKE) --no-print-directory check-idle-power-$(grade)))

# $(call idle_inputs_match,GRADE)
define idle_inputs_match
	@for level in pfb_part:$(PART_NETLIST) pfb_top:$(TOP_NETLIST); do \
	  cmp -s $(CHECKS)/power$(call grade_suffix,$(1))/in/$${level%%:*}.v $${level#*:} || { \
	  echo "$(CHECKS)/power$(call grade_suffix,$(1)) holds an idle run of another $${level%%:*} netlist:" \
	    "make check-idle-power-$(1)"; exit 1; }; done
endef

# SHIFT WINDOW
# The scan shift simulation of the top, with every chain shifting on through a window that opens once the
# longest chain holds only the pattern. A collision read of a two-port SRAM gives the stored word, not X, and
# the window must then hold no X change at all.
$(SHIFT_WINDOW).vcd: $(CHECKS)/cells/sg13g2_stdcell.v $(TB)/scan_shift_tb.sv $(SRAM_MODELS) $(PART_NETLIST) \
	  $(TOP_NETLIST) $(CHECK_TOP)/scan_chains.txt
	@test -n "$(SHIFT_PERIOD_NS)" || { echo "constraints/pfb_top_shift.sdc states no clk_period"; exit 1; }
	$(call scan_shift,pfb_top_window,$(PART_NETLIST) $(TOP_NETLIST),$(CHECK_TOP)/scan_chains.txt,8,1,\
	  +window_file=$@.new +window_cycles=$(SHIFT_WINDOW_CYCLES) +sram_collision_stored)
	python3 scripts/idle_power.py trim $@.new
	python3 scripts/block_energy.py check-vcd $@.new --period-ns $(SHIFT_PERIOD_NS) --cycles $(SHIFT_WINDOW_CYCLES) \
	  > $(SHIFT_WINDOW).check || { cat $(SHIFT_WINDOW).check; exit 1; }
	@cat $(SHIFT_WINDOW).check
	@mv $@.new $@

# RUNS
# The VCD reader only warns where the window's clock period differs from the constraints' or a clock pin has
# no transitions, so either message fails the run.
$(BLOCK_ENERGY)/%.tsv: scripts/block_power.tcl $(POWER_SRAM_LIBS) $(POWER_PART_LIBS) \
	  $$(call energy_def,$$(energy_level)) $$(energy_vcd) $$(energy_run_spef)
	@mkdir -p $(@D)
	$(if $(energy_shift),,$(call idle_inputs_match,$(energy_grade)))
	$(call energy_run,$(energy_level),$(energy_corner),$(energy_sdc),$(energy_run_spef),$(energy_vcd),$(energy_scope),$(energy_log),$@.new) \
	  || { tail -5 $(energy_log); echo "block energy $* failed"; exit 1; }
	@grep -q "^BLOCK POWER DONE" $(energy_log) || { tail -5 $(energy_log); exit 1; }
	@! grep "STA-145[23]" $(energy_log)
	@mv $@.new $@
	@grep "^ANNOTATED\|^DYNAMIC\|^LEAKAGE" $(energy_log) | tr '\n' ' ' | sed 's/^/$* /;s/ $$/\n/'

# FAULTS
# Each bad input must stop its run with its own message: the idle window read under a scope that names no
# copy, a partition read under the top's scope (which sets only the pins that share a name), a window that
# does not exist, and a shift window with an X change (tests/cases/faults).
ENERGY_FAULTS = $(BLOCK_ENERGY)/faults
ENERGY_FAULT_VCD = $(firstword $(IDLE_VCDS))
ENERGY_FAULT_SDC = constraints/pfb_part_$(call grade_mode,$(SHIFT_GRADE)).sdc
ENERGY_FAULT_SPEF = $(call energy_spef,pfb_part,$(SHIFT_GRADE),typ)
# $(call energy_fault_run,VCD,SCOPE,OUTPUT): one partition run at the typical corner, OUTPUT.log and OUTPUT.tsv
energy_fault_run = $(call energy_run,pfb_part,typ,$(ENERGY_FAULT_SDC),$(ENERGY_FAULT_SPEF),$(1),$(2),$(3).log,$(3).tsv)

# $(call energy_fault,NAME,MESSAGE,COMMAND)
define energy_fault
	@if $(3); then echo "$(1): the run passed on a bad input"; exit 1; fi
	@grep -m 1 "$(2)" $(ENERGY_FAULTS)/$(1).log \
	  || { tail -5 $(ENERGY_FAULTS)/$(1).log; echo "$(1): the run failed without the expected message"; exit 1; }
	@echo "$(1): failed as expected" | tee -a $(ENERGY_FAULTS)/summary.txt

endef

block-energy-faults: $(POWER_SRAM_LIBS) $(ENERGY_FAULT_VCD)
	@rm -rf $(ENERGY_FAULTS) && mkdir -p $(ENERGY_FAULTS)
	$(call energy_fault,wrong_scope,^Error: .*block power: .* sets 0 pins under pfb_tb/dut/u_part4$(comma) of,\
	  $(call energy_fault_run,$(ENERGY_FAULT_VCD),pfb_tb/dut/u_part4,$(ENERGY_FAULTS)/wrong_scope))
	$(call energy_fault,top_scope,^Error: .*block power: .* sets [1-9][0-9]* pins under pfb_tb/dut$(comma) of,\
	  $(call energy_fault_run,$(ENERGY_FAULT_VCD),pfb_tb/dut,$(ENERGY_FAULTS)/top_scope))
	$(call energy_fault,missing_window,^Error: .*cannot read file .*missing.vcd,\
	  $(call energy_fault_run,$(ENERGY_FAULTS)/missing.vcd,pfb_tb/dut/u_part0,$(ENERGY_FAULTS)/missing_window))
	$(call energy_fault,x_change,^VCD CHECK FAILED: [0-9]* X or Z changes,\
	  python3 scripts/block_energy.py check-vcd tests/cases/faults/shift_window_x.vcd --period-ns 50 --cycles 2 \
	  > $(ENERGY_FAULTS)/x_change.log)
	@echo "BLOCK ENERGY FAULTS: 4 bad inputs failed as expected" | tee -a $(ENERGY_FAULTS)/summary.txt
