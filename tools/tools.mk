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

# $(call mutant_equivalence,WORK_DIR,TOP,LIBS,CLOCKS,RESETS,SECONDS[,OPTIONS])
# A mutant against the design, RTL against RTL: in/golden.v (the design) and in/candidate.v (the mutant) are
# reference netlists of boxed_reference. The claim is from a reset alone, with registers free: the active-low
# inputs RESETS are held low for one tick of each clock and are free inputs after it, so a reset in mid-run is
# covered. Unless OPTIONS holds hold, a clear that ends at a clock edge may still act on that edge; with hold it
# does not, as in reset_equivalence. With edge in OPTIONS, every clear acts at its register's next clock edge
# instead of at once, which leaves out the part of a cycle between a reset's assertion and that edge. The checker
# then takes one-bit cells on both sides, so the golden is lowered as the candidate is, and both lowerings are
# proved first. Each job has SECONDS of wall-clock time.
define mutant_equivalence
	$(call lowered_candidate,$(1),$(2))
	$(call mutant_job,$(1),$(2),candidate.v,lowered.v,lowering,$(3),$(4),registers: paired,$(6),true)
	$(if $(filter edge,$(7)),$(call lowered_golden,$(1),$(2)))
	$(if $(filter edge,$(7)),$(call mutant_job,$(1),$(2),golden.v,golden.lowered.v,golden_lowering,$(3),$(4),registers: paired,$(6),true))
	$(call mutant_job,$(1),$(2),$(if $(filter edge,$(7)),golden.lowered.v,golden.v),lowered.v,equivalence,$(3),$(4),registers: free|mode: reset|reset: {$(call reset_map,$(5))}|reset_cycles: 1$(if $(word 2,$(4)),|settle_on: two_clocks)$(if $(filter hold,$(7)),|race: hold)$(if $(filter edge,$(7)),|clears: at_edge),$(6),$(if $(filter edge,$(7)),false,true))
endef

# $(call lowered_golden,WORK_DIR,TOP): in/golden.lowered.v from in/golden.v, as lowered_candidate
define lowered_golden
	cd -P $(1) && yosys -q -p "read_verilog -lib in/golden.v.boxes; read_verilog -icells in/golden.v; \
	  hierarchy -top $(2); techmap; setundef -zero; opt_clean; write_verilog -noattr -noexpr in/golden.lowered.v" \
	  > in/golden.lowered.v.log 2>&1 || { tail -20 in/golden.lowered.v.log; exit 1; }
endef

# $(call mutant_job,WORK_DIR,TOP,FIRST,SECOND,JOB,LIBS,CLOCKS,CLAIM,SECONDS,COARSE): in/FIRST against in/SECOND, both
# with the golden's boxes, CLAIM giving the job lines separated by |, COARSE whether the first holds word-level cells
define mutant_job
	status=1; cd -P $(1) && { \
	  echo "input_paths:"; \
	  echo "  - ['in/$(3)', 'in/golden.v.boxes']"; \
	  echo "  - ['in/$(4)', 'in/golden.v.boxes']"; \
	  echo "verilog_design1_top: '$(2)'"; \
	  echo "verilog_design2_top: '$(2)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(6)))]"; \
	  echo "$(8)" | tr '|' '\n'; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: $(10)"; \
	  echo "fine_cells: both"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(strip $(7)))]"; \
	  echo "control_rule: off"; \
	  echo "constants: {}"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(9)"; \
	  echo "report_json: $(5).json"; \
	  echo "trace_vcd: $(5).vcd"; \
	} > $(5).yaml && start=$$(date +%s.%N) && { $(EQUIVALENCE_TOOL) --config $(5).yaml > $(5).log 2>&1; status=$$?; } ; \
	end=$$(date +%s.%N); sed -n -e 's/.*\] Verdict: /$(5): /p' -e 's/.*\] Found difference for PO: /$(5): first difference at /p' $(5).log; \
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); points = report["comparison"]; \
	  print("%s: %d of %d points compared (%d outputs, %d box pins), %d differences, %.1f s" % (sys.argv[2], \
	  points["compare_points_compared"], points["compare_points_comparable"], report["counted"]["outputs_compared"], \
	  report["counted"]["box_pins_compared"], points["differences_found"], float(sys.argv[4]) - float(sys.argv[3])))' \
	  $(5).json $(5) $$start $$end 2>/dev/null; \
	exit $$status
endef

# $(call flattened,TOP,FILES,NAME,OUTPUT): the design under TOP as one module NAME, for miter_proof
define flattened
	@mkdir -p $(dir $(4))
	yosys -q -p "read_verilog $(2); hierarchy -top $(1); proc; flatten; rename $(1) $(3); write_verilog -noattr $(4)" \
	  > $(4).log 2>&1 || { tail -20 $(4).log; exit 1; }
endef

# $(call miter_proof,WORK_DIR,MITER_TOP,MITER_FILE,SECONDS)
# The open tools stand in where the checker leaves a proof undecided. in/design.v and in/mutant.v, each written by
# flattened, are joined by the miter, which sets the start and asserts the ports equal, and property-directed
# reachability proves the assertion for runs of any length. The clocks are free inputs, so their edges come in any
# order. Clears act at once, and a clear that ends at a clock edge does not act on that edge, as with hold in
# mutant_equivalence.
define miter_proof
	cd -P $(1) && printf '%s\n' '[options]' 'mode prove' 'multiclock on' 'timeout $(4)' '' '[engines]' 'abc pdr' '' \
	  '[script]' 'read_verilog -formal design.v mutant.v' 'read_verilog -formal -sv miter.sv' 'prep -top $(2)' '' \
	  '[files]' 'in/design.v' 'in/mutant.v' 'miter.sv $(abspath $(3))' > miter.sby
	status=1; cd -P $(1) && start=$$(date +%s.%N) && { sby -f miter.sby > miter.log 2>&1; status=$$?; }; end=$$(date +%s.%N); \
	sed -n -e 's/.*summary: engine_0 (abc pdr) returned /miter: /p' -e 's/.*summary: *\(failed assertion .*\)/miter: \1/p' \
	  -e 's/.*\(DONE .*\)/miter: \1/p' miter.log; \
	python3 -c 'import sys; print("miter: %.1f s" % (float(sys.argv[2]) - float(sys.argv[1])))' $$start $$end; \
	exit $$status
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
