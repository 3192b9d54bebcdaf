# CONTINUOUS INTEGRATION
# make test runs every step below, goes on past a failing one, and ends on a count of both.
TEST_STEPS = test-model test-cases test-bench test-signoff-top test-signoff-eco test-signoff-part test-place test-early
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
	diff -r tests/cases $(BUILD)/cases

# Every bench run in the four-state simulator; sign-off runs the same bench in Verilator.
test-bench:
	@set -e; for run in $(BENCH_RUNS); do \
	  args=$$(python3 -c "import json,sys; print([a for a in json.load(open('designs/pfb_top.json'))['bench']['plusargs'] if a.split()[0] == '+test=$$run'][0])"); \
	  $(MAKE) --no-print-directory bench-run RUN=$$run ARGS="$$args"; echo "bench $$run passed"; \
	done
	@grep "^gated clocks: [1-9]" $(BUILD)/bench/idle/run.log \
	  || { echo "the idle run did not judge the partitions' gated clocks"; exit 1; }
bench-run:
	$(call bench,$(BUILD)/bench/$(RUN),$(ARGS))

# Sign-off's function checks on the sources. Mutants are drawn over all the RTL at the top level, and coverage
# runs from the RTL freeze on.
test-signoff-top:
	signoff run signoff/pfb_top.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(SIGNOFF_OUT)/pfb_top
# The same on the release 1.2 sources, patched into a copy under the build folder.
test-signoff-eco:
	$(MAKE) --no-print-directory eco-source
	signoff run signoff/pfb_top_input_saturation.toml --only lock,design,bench,mutants,coverage -j $(THREADS) \
	  --out $(SIGNOFF_OUT)/pfb_top_input_saturation
test-signoff-part:
	signoff run signoff/pfb_part.toml --only lock,design,bench -j $(THREADS) --out $(SIGNOFF_OUT)/pfb_part

# The partition through global placement, its rules, and its placed netlist proved equal to the RTL.
test-place:
	$(MAKE) --no-print-directory place-part check-floorplan equiv-part

# Constraints of each level before routing: the partition on its placed DEF, the top on its netlist.
test-early: test-place
	signoff run signoff/pfb_part.toml --early $(BUILD)/pfb_part/4_place.def -j $(THREADS) --out $(SIGNOFF_OUT)/pfb_part.early
	$(MAKE) --no-print-directory synth-top
	signoff run signoff/pfb_top.toml --early $(BUILD)/pfb_top/1_synth.v -j $(THREADS) --out $(SIGNOFF_OUT)/pfb_top.early
