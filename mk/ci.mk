# Continuous integration: the test command of the README

.PHONY: test test-checks test-build

# Run synthesis and packing beside the checks. The short suite, the longest
# of them, starts first and takes seven cases at a time, and six targets run
# at once, so that the unit tests and planted faults do not wait for it.
test: export TB_JOBS = 7
test:
	@echo "test: lint, unit tests, testbench, synthesis and packing"
	$(MAKE) --no-print-directory -j6 -O test-build test-checks

test-build: pack

test-checks: tb-short tb-runner-test mutants lint cache-lint pins-test flow-test refmodel-test unit-tests doc-check doc-check-test

# Unit testbenches of every unit
.PHONY: unit-tests
unit-tests: link-test window-test datapath-test cache-test cache-rules cache-demand sdram-test host-test

# Check a planted fault: the testbench must build and then fail
MUTANT_CASES ?= steady_misses training_order link_drop_midframe

.PHONY: tb-mutant mutants
tb-mutant:
	@$(MAKE) --no-print-directory tb-build || { echo "mutant does not build"; exit 3; }
	sim/tb/run_cases.py --sim $(TB_SIM) --jobs 3 --logs $(TB_BUILD)/mutant-logs $(MUTANT_CASES)

mutants:
	scripts/mutate.py run --logs $(BUILD)/mutate
