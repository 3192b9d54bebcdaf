# CONTINUOUS INTEGRATION
# make test runs every step below, goes on past a failing one, and ends on a count of both.
TEST_STEPS = test-model test-cases test-grade-designs test-bench test-bench-160 test-bench-faults mutant-proofs test-signoff-top test-signoff-part test-place test-early
SIGNOFF_OUT = $(BUILD)/signoff/ci
BENCH_RUNS = $(shell python3 -c 'import json; print(" ".join(a.split()[0].split("=")[1] for a in json.load(open("designs/pfb_top.json"))["bench"]["plusargs"]))')

.PHONY: test $(TEST_STEPS)
test:
	@passed=0; failed=0; \
	for step in $(TEST_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "FAILED $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Reference model self-check, and the committed cases equal to what the generator writes now.
test-model:
	python3 model/test_model.py

test-cases:
	rm -rf $(BUILD)/cases
	python3 model/make_cases.py --out $(BUILD)/cases
	diff -r -x faults -x mutants tests/cases $(BUILD)/cases

# The 160 MHz grade's design files equal what make grade-designs writes.
test-grade-designs:
	python3 scripts/grade_designs.py --check

# Every bench run in the four-state simulator; sign-off runs the same bench in Verilator. Each run must judge
# the release of the core reset, and the reset_ring run updates against a skewed ring reset, which only these
# runs can.
BENCH_OUT ?= $(BUILD)/bench
BENCH_PERIOD ?=
test-bench:
	@set -e; for run in $(BENCH_RUNS); do \
	  args=$$(python3 -c "import json,sys; print([a for a in json.load(open('designs/pfb_top.json'))['bench']['plusargs'] if a.split()[0] == '+test=$$run'][0])"); \
	  $(MAKE) --no-print-directory bench-run RUN=$$run ARGS="$$args $(BENCH_PERIOD)"; echo "bench $$run passed"; \
	  grep "^reset release: [1-9][0-9]* releases\? judged" $(BENCH_OUT)/$$run/run.log \
	    || { echo "the $$run run judged no release of the core reset"; exit 1; }; \
	done
	@grep "^gated clocks: [1-9]" $(BENCH_OUT)/idle/run.log \
	  || { echo "the idle run did not judge the partitions' gated clocks"; exit 1; }
	@grep "^ring reset split: [1-9][0-9]* updates judged" $(BENCH_OUT)/reset_ring/run.log \
	  || { echo "the reset_ring run judged no update against a skewed ring reset"; exit 1; }
bench-run:
	$(call bench,$(BENCH_OUT)/$(RUN),$(ARGS))

# The same runs at the clock period of the 160 MHz grade.
GRADE_160_PERIOD = $(shell python3 -c 'import json; print([clock["period_ns"] for clock in json.load(open("designs/pfb_top_160.json"))["clocks"] if clock["port"] == "clk"][0])')
test-bench-160:
	@test -n "$(GRADE_160_PERIOD)" || { echo "designs/pfb_top_160.json gives no period for clk"; exit 1; }
	@$(MAKE) --no-print-directory test-bench BENCH_OUT=$(BUILD)/bench_160 BENCH_PERIOD=+period_ns=$(GRADE_160_PERIOD)

# The bench on faulty copies of the RTL, each a patch in tests/cases/faults applied to its own copy. A root
# gate held open, removed or opened a cycle late must fail the idle run with its message, and a gate below the
# root must pass the idle and workload runs with the gated clocks judged, the extra gate counted against the
# design's own idle run. A word gate of stage 0 without its test enable must fail the scan_mode run, which the
# design passes with as many gates judged. A partition released one edge after the other destinations of the
# core reset must fail the reset_core run on the reset release alone. A datapath made busy by a lone sample in
# the input register must reject exactly one coefficient write of the ring run and one BIST start of the bist
# run, those whose command reaches clk with the sample. A ring reset that clears each node's accepted update
# must split every update of the reset_ring run whose late node's reset falls after the request edge while
# the other four fall before it, and no other. A BIST start that also issues the access left over from the run
# before must fail the three top SRAMs in the bist run's start after streaming, and nothing else.
FAULTS = $(BUILD)/faults
FAULT_DIR = $(FAULTS)/$(FAULT)
.PHONY: fault-copy fault-run

test-bench-faults:
	$(call fault_fails,root_gate_held_open,idle,^ERROR .*u_part[0-3]: [0-9]* gated clock edges from cycle [0-9]* to .*after the drain limit)
	$(call fault_fails,root_gate_removed,idle,^BENCH FAIL: gated clocks: no root gate in u_part0$$)
	$(call fault_fails,root_gate_late,idle,^ERROR .*u_part[0-3]: 0 gated clock edges at the end of cycle [0-9]*$(comma) expected 1 for the sample)
	$(call fault_fails,word_gate_entry0_test_enable,scan_mode,$(ENTRY0_MISSED))
	$(call fault_fails,part_reset_late,reset_core,$(PART2_LATE))
	@log=$(FAULTS)/part_reset_late/reset_core/run.log; \
	releases=$$(sed -n "s/^reset release: \([0-9]*\) releases\? judged$$/\1/p" $$log); \
	test -n "$$releases" && test "$$releases" -gt 0 \
	  && test "$$(grep -c "^ERROR " $$log)" -eq $$((2 * releases)) \
	  && test "$$(grep -c "$(PART2_LATE)" $$log)" -eq $$releases \
	  && test "$$(grep -c "$(PART2_REGISTER_LATE)" $$log)" -eq $$releases \
	  || { echo "part_reset_late: other errors than partition 2 late at each of '$$releases' releases"; exit 1; }
	@log=$(FAULTS)/word_gate_entry0_test_enable/scan_mode/run.log; \
	test "$$(grep -c "$(ENTRY0_MISSED)" $$log)" -eq 4 -a "$$(grep -c "^ERROR .*scan mode: clock gate" $$log)" -eq 4 \
	  || { echo "word_gate_entry0_test_enable: other gates failed than word 0 of stage 0 in each partition"; exit 1; }
	@tail -1 $(BUILD)/bench/scan_mode/run.log | grep -qx "BENCH PASS" \
	  || { echo "word_gate_entry0_test_enable: no passing scan_mode run of the design to compare with"; exit 1; }
	@design=$$(sed -n "s/^scan mode: \([0-9]*\) clock gates judged.*/\1/p" $(BUILD)/bench/scan_mode/run.log); \
	copy=$$(sed -n "s/^scan mode: \([0-9]*\) clock gates judged.*/\1/p" $(FAULTS)/word_gate_entry0_test_enable/scan_mode/run.log); \
	test -n "$$design" && test "$$copy" = "$$design" \
	  || { echo "word_gate_entry0_test_enable: '$$copy' gates judged, the design '$$design'"; exit 1; }
	$(call fault_fails,busy_lone_sample,ring,$(LONE_WRITE_REJECTED))
	@test "$$(grep -c "$(LONE_WRITE_REJECTED)" $(FAULTS)/busy_lone_sample/ring/run.log)" -eq 1 \
	  || { echo "busy_lone_sample: not exactly one coefficient write rejected"; exit 1; }
	$(call fault_fails,busy_lone_sample,bist,$(LONE_START_REJECTED))
	@test "$$(grep -c "$(LONE_START_REJECTED)" $(FAULTS)/busy_lone_sample/bist/run.log)" -eq 1 \
	  || { echo "busy_lone_sample: not exactly one BIST start rejected"; exit 1; }
	$(call fault_fails,ring_pending_reset,reset_ring,$(RING_SPLIT))
	@log=$(FAULTS)/ring_pending_reset/reset_ring/run.log; \
	exposed=$$(sed -n "s/^ring reset split: [0-9]* updates judged.*, \([0-9]*\) with one node's reset after the request edge .*/\1/p" $$log); \
	test -n "$$exposed" && test "$$exposed" -gt 0 \
	  && test "$$(grep -c "^ERROR " $$log)" -eq "$$exposed" \
	  && test "$$(grep -c "$(RING_SPLIT)" $$log)" -eq "$$exposed" \
	  || { echo "ring_pending_reset: other errors than a split at each of '$$exposed' updates with one node's reset late"; exit 1; }
	$(call fault_fails,bist_start_access,bist,$(START_AFTER_STREAMING))
	@log=$(FAULTS)/bist_start_access/bist/run.log; \
	test "$$(grep -c "^ERROR " $$log)" -eq 2 \
	  && test "$$(grep -c "$(START_AFTER_STREAMING)" $$log)" -eq 1 \
	  && test "$$(grep -c "$(TOP_SRAMS_FAILING)" $$log)" -eq 1 \
	  || { echo "bist_start_access: other errors than the top SRAMs failing in the start after streaming"; exit 1; }
	@$(MAKE) --no-print-directory fault-copy FAULT=gate_below_root
	@for run in idle workload; do \
	  $(MAKE) --no-print-directory fault-run FAULT=gate_below_root RUN=$$run || exit 1; \
	  echo "gate_below_root: $$run passed"; \
	done
	@test -s $(BUILD)/bench/idle/run.log || { echo "gate_below_root: no idle run of the design to count its gates from"; exit 1; }
	@for part in 0 1 2 3; do \
	  design=$$(sed -n "s/^gated clocks: u_part$$part root gate .*u_clock.*, \([0-9]*\) gates\? below it$$/\1/p" $(BUILD)/bench/idle/run.log); \
	  copy=$$(sed -n "s/^gated clocks: u_part$$part root gate .*u_clock.*, \([0-9]*\) gates\? below it$$/\1/p" $(FAULTS)/gate_below_root/idle/run.log); \
	  test -n "$$design" -a -n "$$copy" && test "$$copy" -eq $$((design + 1)) \
	    || { echo "gate_below_root: u_part$$part shows '$$copy' gates below its root, the design '$$design'"; exit 1; }; \
	done
	@grep "^gated clocks: [1-9]" $(FAULTS)/gate_below_root/idle/run.log \
	  || { echo "gate_below_root: the idle run did not judge the partitions' gated clocks"; exit 1; }

# Word 0 of stage 0 fails in each partition, although it still opens on select[0] once in 32 edges.
ENTRY0_MISSED = ^ERROR .*scan mode: clock gate [^ ]*u_part[0-3]\.u_fft\.stage\[0\]\.u_butterfly\.addressed\.u_line\.entry\[0\]\.u_gate passed 0 clk edges in cycle [0-9]*.* wrong in [0-9]* of

# Partition 2 leaves the core reset one edge after the other destinations, at its pin and at its distribution
# register, in every release of the run, and nothing else fails.
PART2_LATE = ^ERROR .*reset release: pfb_tb\.dut\.u_part2\.rst_n rose at the start of cycle [0-9]*$(comma) 1 clk edge after 
PART2_REGISTER_LATE = ^ERROR .*reset release: pfb_tb\.dut\.u_reset\.part_rst_n\[2\] rose at the start of cycle [0-9]*$(comma) 1 clk edge after 

# The write or BIST start whose command reaches clk with the lone sample is rejected.
LONE_WRITE_REJECTED = ^ERROR .*coefficient write [0-9]* with a lone sample [0-9]* cycles after its update edge: .*wrong: cmd_rejected$$
LONE_START_REJECTED = ^ERROR .*BIST start with a lone sample [0-9]* cycles after its update edge$(comma) during the run: .*wrong: .*cmd_rejected$$

# The start after streaming reads address 0 of the three top SRAMs with the background of the run before.
START_AFTER_STREAMING = ^ERROR .*BIST start after streaming with loaded coefficients: ring [0-9a-f]*$(comma) expected [0-9a-f]* under [0-9a-f]*$(comma) wrong: bist_fail$$
TOP_SRAMS_FAILING = ^ERROR .*BIST: fail bits 00007 during a run with no fault$$

# The late node takes the update alone, and the other four drop it.
RING_SPLIT = ^ERROR .*ring reset split: ring_rst_n at [-+][0-9.]* ns$(comma) [a-z_0-9]* late$(comma) .*: .* took the update

# $(call fault_fails,FAULT,RUN,MESSAGE): the run on the copy fails, and its log holds MESSAGE
define fault_fails
	@$(MAKE) --no-print-directory fault-copy FAULT=$(1)
	@if $(MAKE) --no-print-directory fault-run FAULT=$(1) RUN=$(2) > $(FAULTS)/$(1)/$(2).out 2>&1; then \
	  echo "$(1): the $(2) run passed"; exit 1; fi
	@grep -m 1 "$(3)" $(FAULTS)/$(1)/$(2)/run.log \
	  || { tail -5 $(FAULTS)/$(1)/$(2)/run.log; echo "$(1): the $(2) run failed without the expected message"; exit 1; }
	@grep -q "^BENCH FAIL" $(FAULTS)/$(1)/$(2)/run.log || { echo "$(1): the $(2) run did not end in a bench failure"; exit 1; }
	@echo "$(1): the $(2) run failed as expected"
endef

fault-copy:
	rm -rf $(FAULT_DIR) && mkdir -p $(FAULT_DIR)
	cp -r rtl $(FAULT_DIR)/
	patch -d $(FAULT_DIR) -p1 --fuzz=0 --no-backup-if-mismatch < tests/cases/faults/$(FAULT).patch
	sed 's|rtl$$|$(FAULT_DIR)/rtl|' tb/pfb_tb.f > $(FAULT_DIR)/bench.f
	@test "$$(grep -c '$(FAULT_DIR)/rtl$$' $(FAULT_DIR)/bench.f)" -eq 2 || { echo "tb/pfb_tb.f names the RTL otherwise"; exit 1; }

# $(call run_plusargs,RUN): the plusargs that the design file gives the run
run_plusargs = $(shell python3 -c 'import json; print([a for a in json.load(open("designs/pfb_top.json"))["bench"]["plusargs"] if a.split()[0] == "+test=$(1)"][0])')

fault-run:
	$(call simulate,$(FAULT_DIR)/bench.f,pfb_tb,$(FAULT_DIR)/$(RUN)/run.log,$(call run_plusargs,$(RUN)))
	@tail -1 $(FAULT_DIR)/$(RUN)/run.log | grep -qx "BENCH PASS" || { tail -20 $(FAULT_DIR)/$(RUN)/run.log; exit 1; }

# Sign-off's function checks on the sources. Mutants are drawn over all the RTL at the top level, and coverage
# runs from the RTL freeze on.
test-signoff-top:
	signoff run signoff/pfb_top.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(SIGNOFF_OUT)/pfb_top
test-signoff-part:
	signoff run signoff/pfb_part.toml --only lock,design,bench -j $(THREADS) --out $(SIGNOFF_OUT)/pfb_part

# The partition through global placement, its rules, and its placed netlist proved equal to the RTL.
test-place:
	$(MAKE) --no-print-directory place-part check-floorplan equiv-part

# Constraints of each level and grade before routing: the partition on its placed DEF, the top on its netlist.
test-early: test-place
	signoff run signoff/pfb_part.toml --early $(BUILD)/pfb_part/4_place.def -j $(THREADS) --out $(SIGNOFF_OUT)/pfb_part.early
	$(MAKE) --no-print-directory synth-top
	signoff run signoff/pfb_top.toml --early $(BUILD)/pfb_top/1_synth.v -j $(THREADS) --out $(SIGNOFF_OUT)/pfb_top.early
	signoff run signoff/pfb_part_160.toml --early $(BUILD)/pfb_part/4_place.def -j $(THREADS) --out $(SIGNOFF_OUT)/pfb_part_160.early
	signoff run signoff/pfb_top_160.toml --early $(BUILD)/pfb_top/1_synth.v -j $(THREADS) --out $(SIGNOFF_OUT)/pfb_top_160.early
