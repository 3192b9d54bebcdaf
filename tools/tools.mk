SYNTH_TOOL = gatesyn
LAYOUT_TOOL = laypnr -exit -no_splash -threads $(THREADS)
EQUIVALENCE_TOOL = eqcheck

# $(call synthesize,TOP,SDC,FILES,LIBS,LEFS,NETLIST)
define synthesize
	@mkdir -p $(dir $(6))/logs
	SYNTH_TOP=$(1) SYNTH_SDC=$(2) SYNTH_FILES="$(3)" SYNTH_LIBS="$(4)" SYNTH_TECH_LEF=$(TECH_LEF) \
	SYNTH_LEFS="$(5)" SYNTH_NETLIST=$(6) SYNTH_STAGES=$(dir $(6))stages SYNTH_REPORTS=$(dir $(6))reports \
	SYNTH_THREADS=$(THREADS) $(SYNTH_TOOL) tools/synth.tcl > $(dir $(6))logs/1_synth.log 2>&1 \
	  || { tail -20 $(dir $(6))logs/1_synth.log; exit 1; }
	@grep -h "FLOW-040" $(dir $(6))logs/1_synth.log
endef

# The tree builder spends skew on timing unless its own skew bound is given, so the clock stages pass it on.
TREE_OPTIONS = -max_skew 0.15

# $(call layout,SCRIPT,BUILD_DIR,STAGE[,SETTINGS])
# A constraint that names nothing only warns in the layout tool, so its messages fail the stage here.
UNMATCHED = STA-036[3-8]|STA-0471
define layout
	@mkdir -p $(2)/logs
	$(4) BUILD_DIR=$(2) THREADS=$(THREADS) TREE_OPTIONS="$(TREE_OPTIONS)" $(LAYOUT_TOOL) $(1) > $(2)/logs/$(3).log 2>&1 \
	  || { tail -30 $(2)/logs/$(3).log; exit 1; }
	@! grep -E "$(UNMATCHED)" $(2)/logs/$(3).log
	@grep -h "^STAGE" $(2)/logs/$(3).log || true
endef

# $(call reference,TOP,FILES,LIBS,OUTPUT,REMOVED_PORTS)
define reference
	@mkdir -p $(dir $(4))
	$(SYNTH_TOOL) ref --top $(1) $(foreach lib,$(3),--lib $(lib)) $(foreach port,$(5),--remove-port $(port)) \
	  -o $(4) $(2) > $(4).log 2>&1 || { tail -20 $(4).log; exit 1; }
endef

# $(call equivalence,WORK_DIR,TOP,LIBS,HINTS,CLOCKS,CONSTANTS)
# The checker refuses inputs in its own folder and paths through links, so it runs in the real folder and
# reads its inputs from in/ below it.
define equivalence
	cd -P $(1) && { \
	  echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(2)'"; \
	  echo "verilog_design2_top: '$(2)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(3))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(5))]"; \
	  echo "control_rule: off"; \
	  echo "constants: {$(6)}"; \
	  echo "hints: ['$(4)']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: report.json"; \
	} > job.yaml && $(EQUIVALENCE_TOOL) --config job.yaml > eqcheck.log 2>&1; \
	status=$$?; tail -5 eqcheck.log; exit $$status
endef

comma := ,
space := $(empty) $(empty)

# $(call boxed_reference,TOP,FILES,LIBS,OUTPUT,BOXES)
# As reference, with the modules in BOXES kept as black boxes of their ports.
define boxed_reference
	@mkdir -p $(dir $(4))
	$(SYNTH_TOOL) ref --top $(1) $(foreach lib,$(3),--lib $(lib)) $(foreach box,$(5),--blackbox $(box)) \
	  --findings $(4).findings -o $(4) $(2) > $(4).log 2>&1 || { tail -20 $(4).log; exit 1; }
endef

# $(call reference_equivalence,WORK_DIR,TOP,LIBS,CLOCKS,CONSTANTS)
# RTL against RTL: in/golden.v and in/candidate.v are reference netlists of boxed_reference, registers paired by
# name. The checker takes word-level cells in the golden only, so Yosys lowers the candidate to one-bit cells
# (its x constants to 0), and the lowering is proved against the candidate's own reference before the golden is
# compared with it. A golden x stays free, so an x that any output can see fails both jobs.
define reference_equivalence
	$(call lowered_candidate,$(1),$(2))
	$(call reference_job,$(1),$(2),candidate,lowering,$(3),$(4),$(5))
	$(call reference_job,$(1),$(2),golden,equivalence,$(3),$(4),$(5))
endef

# $(call lowered_candidate,WORK_DIR,TOP): in/lowered.v from in/candidate.v, once the two sides' boxes agree
define lowered_candidate
	cd -P $(1) && { cmp -s in/golden.v.boxes in/candidate.v.boxes \
	  || { echo "The black boxes of the two sides differ:"; diff in/golden.v.boxes in/candidate.v.boxes; exit 1; }; }
	cd -P $(1) && yosys -q -p "read_verilog -lib in/candidate.v.boxes; read_verilog -icells in/candidate.v; \
	  hierarchy -top $(2); techmap; setundef -zero; opt_clean; write_verilog -noattr -noexpr in/lowered.v" \
	  > in/lowered.v.log 2>&1 || { tail -20 in/lowered.v.log; exit 1; }
endef

# $(call reference_job,WORK_DIR,TOP,GOLDEN,JOB,LIBS,CLOCKS,CONSTANTS[,CLAIM]): in/GOLDEN.v against in/lowered.v,
# register by register unless CLAIM gives other job lines, separated by |
define reference_job
	cd -P $(1) && { \
	  echo "input_paths:"; \
	  echo "  - ['in/$(3).v', 'in/$(3).v.boxes']"; \
	  echo "  - ['in/lowered.v', 'in/candidate.v.boxes']"; \
	  echo "verilog_design1_top: '$(2)'"; \
	  echo "verilog_design2_top: '$(2)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(5)))]"; \
	  echo "$(or $(8),registers: paired)" | tr '|' '\n'; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "fine_cells: both"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(strip $(6)))]"; \
	  echo "control_rule: off"; \
	  echo "constants: {$(7)}"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: $(4).json"; \
	} > $(4).yaml && $(EQUIVALENCE_TOOL) --config $(4).yaml > $(4).log 2>&1; \
	status=$$?; sed -n -e 's/.*\] Verdict: /$(4): /p' -e 's/.*\] diagnosis: \(points that differ\)/$(4): \1/p' $(4).log; \
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); points = report["comparison"]; \
	  registers = report.get("registers"); \
	  print("%s: %d of %d points compared (%d outputs, %d box pins), %s, %d differences" % (sys.argv[2], \
	  points["compare_points_compared"], points["compare_points_comparable"], report["counted"]["outputs_compared"], \
	  report["counted"]["box_pins_compared"], "%d registers paired" % registers["paired"] if registers else "registers not paired", \
	  points["differences_found"])); \
	  report["why"] and print("%s: %s" % (sys.argv[2], report["why"]))' \
	  $(4).json $(4) 2>/dev/null; \
	exit $$status
endef

# $(call reset_equivalence,WORK_DIR,TOP,LIBS,CLOCKS,RESETS)
# As reference_equivalence, but the second job claims equality from a reset alone: both sides start with the
# active-low inputs RESETS held low for one tick, registers are free, and the reset's later assertions are
# free inputs. A clear that ends at a clock edge is taken not to act on that edge (race: hold), which holds
# where removal is met, so the claim rests on the removal checks of sign-off.
reset_map = $(subst @, ,$(subst |,$(comma) ,$(subst $(space),|,$(strip $(patsubst %,%:@0,$(1))))))
define reset_equivalence
	$(call lowered_candidate,$(1),$(2))
	$(call reference_job,$(1),$(2),candidate,lowering,$(3),$(4),)
	$(call reference_job,$(1),$(2),golden,equivalence,$(3),$(4),,registers: free|mode: reset|reset: {$(call reset_map,$(5))}|reset_cycles: 1|race: hold)
endef

# $(call bench,RUN_FOLDER,PLUSARGS)
# The testbench in the four-state simulator, one run per call; it exits non-zero on an error or assertion.
SIM_TOOL = poppy
define bench
	@mkdir -p $(1)
	$(SIM_TOOL) sim -f tb/pfb_tb.f --top pfb_tb --seed 1 --threads $(SIM_THREADS) $(2) > $(1)/run.log 2>&1 \
	  || { tail -20 $(1)/run.log; exit 1; }
	@tail -1 $(1)/run.log | grep -qx "BENCH PASS" || { tail -20 $(1)/run.log; exit 1; }
endef
