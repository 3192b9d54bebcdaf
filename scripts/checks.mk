VERIFY_THREADS ?= 3
SIM_THREADS = $(VERIFY_THREADS)
include tools/sim.mk

.PHONY: verification-checks check-reset-x check-reset-x-netlist $(addprefix check-reset-x-,$(GRADES)) \
	$(addprefix check-reset-x-netlist-,$(GRADES)) check-scan check-scan-part check-scan-top \
	check-idle-power $(addprefix check-idle-power-,$(GRADES))

CHECKS ?= $(BUILD)/checks
CHECK_STAGE ?= final
CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
TB = $(patsubst ./%,%,$(CHECK_SRC)/tb)
RTL = $(patsubst ./%,%,$(CHECK_SRC)/rtl)
SRAM_MODELS = $(TB)/models/sram_fault_pkg.sv $(TB)/models/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
	$(TB)/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v $(TB)/models/RM_IHPSG13_1P_64x64_c2_bm_bist.v
PART_NETLIST = $(PART)/$(CHECK_STAGE).v
TOP_NETLIST = $(CHECK_TOP)/$(CHECK_STAGE).v

verification-checks: check-reset-x check-reset-x-netlist check-scan check-idle-power

# $(call need,FILES): stop with the name of the first file that is missing
need = @for file in $(1); do test -f $$file || { echo "missing $$file"; exit 1; }; done

# $(call file_list,LIST,FILES): a simulator file list, one file a line
define file_list
	@mkdir -p $(dir $(1))
	@printf '%s\n' $(2) > $(1)
endef

# CELL MODELS
# Every flop and latch output gets 10 ps. The clock tree and the clock gates still switch in zero time, so a
# flop on a deeper branch is triggered later in the same time step and would otherwise take its
# neighbour's new value.
NETLIST_CELLS = $(CELL_MODELS)/sg13g2_udp.v $(CHECKS)/cells/sg13g2_stdcell.v
$(CHECKS)/cells/sg13g2_stdcell.v: $(CELL_MODELS)/sg13g2_stdcell.v
	@mkdir -p $(@D)
	sed -e 's/^\(\s*\)buf (\(Q\|Q_N\), /\1buf #(0.01) (\2, /' $< > $@
	@test "$$(grep -c 'buf #(0.01) (Q,' $@)" -gt 10 || { echo "no flop outputs found in $<"; rm -f $@; exit 1; }

# FOUR-STATE RESET
# From all-X, both resets for their minimum length with the clocks running, then no control output may be
# unknown. The RTL and the netlists of both levels run the same testbench. Each grade runs it at the clk period
# of its top design file, in a folder of its own (reset_x at 140 MHz, reset_x_160 at 160 MHz).
reset_x_dir = $(CHECKS)/reset_x$(call grade_suffix,$(1))
design_period = $(shell python3 -c 'import json, sys; print([clock["period_ns"] for clock in \
	json.load(open(sys.argv[1]))["clocks"] if clock["port"] == "clk"][0])' designs/pfb_top$(call grade_suffix,$(1)).json)
# $(call need_period,GRADE): stop unless the grade's design file gives a clk period
need_period = @test -n "$(call design_period,$(1))" \
	|| { echo "designs/pfb_top$(call grade_suffix,$(1)).json gives no period for clk"; exit 1; }

check-reset-x:
	@$(MAKE) --no-print-directory -k $(addprefix check-reset-x-,$(GRADES))

check-reset-x-netlist:
	@$(MAKE) --no-print-directory -k $(addprefix check-reset-x-netlist-,$(GRADES))

$(addprefix check-reset-x-,$(GRADES)): check-reset-x-%:
	$(call need_period,$*)
	$(call file_list,$(call reset_x_dir,$*)/rtl.f,+incdir+$(RTL) -y $(RTL) +libext+.v+.sv $(SRAM_MODELS) \
	  $(TB)/models/sg13g2_slgcp_1.v $(TB)/reset_x_tb.sv)
	$(call simulate,$(call reset_x_dir,$*)/rtl.f,reset_x_tb,$(call reset_x_dir,$*)/rtl.log,+period_ns=$(call design_period,$*))
	@grep "^RESET X PASS" $(call reset_x_dir,$*)/rtl.log || { tail -5 $(call reset_x_dir,$*)/rtl.log; exit 1; }

$(addprefix check-reset-x-netlist-,$(GRADES)): check-reset-x-netlist-%: $(CHECKS)/cells/sg13g2_stdcell.v
	$(call need,$(PART_NETLIST) $(TOP_NETLIST))
	$(call need_period,$*)
	$(call file_list,$(call reset_x_dir,$*)/$(CHECK_STAGE).f,$(NETLIST_CELLS) $(SRAM_MODELS) $(PART_NETLIST) \
	  $(TOP_NETLIST) $(TB)/reset_x_tb.sv)
	$(call simulate,$(call reset_x_dir,$*)/$(CHECK_STAGE).f,reset_x_tb,$(call reset_x_dir,$*)/$(CHECK_STAGE).log,$(SIM_NETLIST) \
	  +period_ns=$(call design_period,$*))
	@grep "^RESET X PASS" $(call reset_x_dir,$*)/$(CHECK_STAGE).log || { tail -5 $(call reset_x_dir,$*)/$(CHECK_STAGE).log; exit 1; }

# SCAN SHIFT
# Every chain of the stitched netlist in shift mode: a pattern goes in at scan_in and must come out at
# scan_out exactly as many shifts later as the layout's chain file counts flops.
SCAN = $(CHECKS)/scan

# $(call scan_shift,LEVEL,NETLISTS,CHAIN_FILE,RING_CHAIN,TOP_PARAMETER[,OPTIONS])
# The chain file gives each chain's clock and length. The testbench shifts the last chain on ring_clk and
# the others on clk, as the interface specification assigns them. OPTIONS go to the simulator as they are.
define scan_shift
	$(call need,$(2) $(3))
	@mkdir -p $(SCAN)
	awk '/^chain/ { clock = ($$2 == $(4)) ? "ring_clk" : "clk"; chains++; \
	  if ($$3 != clock) { print "chain " $$2 " is on " $$3 ", not " clock > "/dev/stderr"; exit 1 } \
	  printf "+chain%s=%s ", $$2, $$6 } END { if (chains != $(4) + 1) exit 1 }' $(3) > $(SCAN)/$(1).chains \
	  || { echo "$(3) does not hold chains 0 to $(4)"; exit 1; }
	$(call file_list,$(SCAN)/$(1).f,$(NETLIST_CELLS) $(SRAM_MODELS) $(2) $(TB)/scan_shift_tb.sv)
	$(call simulate,$(SCAN)/$(1).f,scan_shift_tb,$(SCAN)/$(1).log,$(SIM_NETLIST) \
	  $(call sim_parameter,TOP=$(5)) $$(cat $(SCAN)/$(1).chains) $(6))
	@grep "^chain [0-9]*:" $(SCAN)/$(1).log
	@grep "^SCAN SHIFT PASS" $(SCAN)/$(1).log || { tail -5 $(SCAN)/$(1).log; exit 1; }
endef

check-scan: check-scan-part check-scan-top

check-scan-part: $(CHECKS)/cells/sg13g2_stdcell.v
	$(call scan_shift,pfb_part,$(PART_NETLIST),$(PART)/scan_chains.txt,2,0)

check-scan-top: $(CHECKS)/cells/sg13g2_stdcell.v
	$(call scan_shift,pfb_top,$(PART_NETLIST) $(TOP_NETLIST),$(CHECK_TOP)/scan_chains.txt,8,1)

# IDLE POWER
# Standard-cell power with in_valid held low over that of the sustained workload, from the bench's workload
# and idle runs on the netlists of both levels, at the typical corner, macros left out. Each run goes
# twice: once to find its window, and once more to dump the activity inside it. The inputs are copied
# first, so that a layout stage that writes them meanwhile cannot mix two versions.
# The testbench reads its cases by paths relative to the folder that it runs in, so the simulator runs in
# $(CHECK_SRC), and every path that it is given is absolute.
# Each grade runs the bench at its own period and times the power with its own functional SDC, in a folder of
# its own (power at 140 MHz, power_160 at 160 MHz).
POWER = $(abspath $(CHECKS)/power)
POWER_IN = $(POWER)/in
IDLE_POWER_LIMIT_PCT = 15
check-idle-power-%: POWER = $(abspath $(CHECKS)/power$(call grade_suffix,$*))
check-idle-power-%: CLK_PERIOD_NS = $(call grade_period,$*)
POWER_SPEF = $(if $(filter final 6_route,$(CHECK_STAGE)),$(PART)/6_route.spef $(CHECK_TOP_SPEF))
TYP_CELLS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_INPUTS = $(PART_NETLIST) $(TOP_NETLIST) $(PART)/$(CHECK_STAGE).def $(CHECK_TOP)/$(CHECK_STAGE).def \
	$(POWER_SPEF) $(PART)/views/pfb_part.lef $(PART)/views/pfb_part_typ.lib
POWER_FILES = $(abspath $(NETLIST_CELLS) $(SRAM_MODELS) $(POWER_IN)/pfb_part.v $(POWER_IN)/pfb_top.v \
	$(TB)/pfb_tb.sv $(TB)/activity_window.sv)

# $(call power_run,RUN,WINDOW_OPTIONS)
define power_run
	$(call simulate,$(POWER)/bench.f,pfb_tb activity_window,$(POWER)/$(1).log,$(SIM_NETLIST) +test=$(1) \
	  +period_ns=$(CLK_PERIOD_NS),$(CHECK_SRC))
	python3 scripts/idle_power.py window $(POWER)/$(1).log --period-ns $(CLK_PERIOD_NS) $(2) > $(POWER)/$(1).window
	$(call simulate,$(POWER)/bench.f,pfb_tb activity_window,$(POWER)/$(1)_dump.log,$(SIM_NETLIST) +test=$(1) \
	  +period_ns=$(CLK_PERIOD_NS) $$(cat $(POWER)/$(1).window) +window_file=$(POWER)/$(1).vcd,$(CHECK_SRC))
	@grep "^FIGURE stream" $(POWER)/$(1).log > $(POWER)/$(1).stream
	@grep "^FIGURE stream" $(POWER)/$(1)_dump.log | cmp -s - $(POWER)/$(1).stream \
	  || { echo "the dumping run of $(1) took another stream window"; exit 1; }
	python3 scripts/idle_power.py trim $(POWER)/$(1).vcd
endef

POWER_PART_SCOPES = $(foreach part,0 1 2 3,pfb_tb/dut/u_part$(part))

# $(call level_power,LEVEL,LEFS,LIBS,SDC,SCOPES)
# A routed level is read with its extracted parasitics, and an earlier stage with the placement estimate.
define level_power
	LEF_FILES="$(TECH_LEF) $(2)" LIB_FILES="$(3)" DEF_FILE=$(POWER_IN)/$(1).def SDC_FILE=$(4) \
	SPEF_FILE="$(if $(POWER_SPEF),$(POWER_IN)/$(1).spef)" LEAST_ANNOTATED_PCT=95 \
	ACTIVITIES="$(foreach scope,$(5),workload=$(POWER)/workload.vcd=$(scope) idle=$(POWER)/idle.vcd=$(scope))" \
	  openroad -exit -no_splash -no_init -threads $(VERIFY_THREADS) scripts/idle_power.tcl > $(POWER)/$(1).log 2>&1 \
	  || { tail -5 $(POWER)/$(1).log; exit 1; }
endef

check-idle-power:
	@$(MAKE) --no-print-directory -k $(addprefix check-idle-power-,$(GRADES))

$(addprefix check-idle-power-,$(GRADES)): check-idle-power-%: $(CHECKS)/cells/sg13g2_stdcell.v
	$(call need,$(POWER_INPUTS) $(foreach level,pfb_top pfb_part,constraints/$(level)_$(call grade_mode,$*).sdc))
	@test -n "$(CLK_PERIOD_NS)" || { echo "constraints/pfb_top_$(call grade_mode,$*).sdc states no clk_period"; exit 1; }
	rm -rf $(POWER) && mkdir -p $(POWER_IN)
	cp $(PART_NETLIST) $(POWER_IN)/pfb_part.v
	cp $(TOP_NETLIST) $(POWER_IN)/pfb_top.v
	cp $(PART)/$(CHECK_STAGE).def $(POWER_IN)/pfb_part.def
	cp $(CHECK_TOP)/$(CHECK_STAGE).def $(POWER_IN)/pfb_top.def
	$(if $(POWER_SPEF),cp $(word 1,$(POWER_SPEF)) $(POWER_IN)/pfb_part.spef)
	$(if $(POWER_SPEF),cp $(word 2,$(POWER_SPEF)) $(POWER_IN)/pfb_top.spef)
	cp $(PART)/views/pfb_part.lef $(PART)/views/pfb_part_typ.lib $(POWER_IN)
	$(call file_list,$(POWER)/bench.f,$(POWER_FILES))
	$(call power_run,workload,)
	$(call power_run,idle,--idle)
	$(call level_power,pfb_top,$(CELL_LEF) $(foreach macro,$(TOP_MACROS),$(SRAM_DIR)/lef/$(macro).lef) \
	  $(POWER_IN)/pfb_part.lef,$(TYP_CELLS) $(foreach macro,$(TOP_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib) \
	  $(POWER_IN)/pfb_part_typ.lib,constraints/pfb_top_$(call grade_mode,$*).sdc,pfb_tb/dut)
	$(call level_power,pfb_part,$(CELL_LEF) $(SRAM_DIR)/lef/$(BANK).lef,$(TYP_CELLS) \
	  $(SRAM_DIR)/lib/$(BANK)_typ_1p20V_25C.lib,constraints/pfb_part_$(call grade_mode,$*).sdc,$(POWER_PART_SCOPES))
	python3 scripts/idle_power.py ratio $(POWER)/pfb_top.log $(POWER)/pfb_part.log --parts 5 \
	  --grade $* --period-ns $(CLK_PERIOD_NS) --limit-pct $(IDLE_POWER_LIMIT_PCT)
