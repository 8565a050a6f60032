# Continuous integration: the test command of the README

.PHONY: test test-checks test-build

# Run synthesis and packing beside the checks, they take the longest
test:
	@echo "test: lint, unit tests, testbench, synthesis and packing"
	$(MAKE) --no-print-directory -j4 -O test-build test-checks

test-build: pack

test-checks: lint pins-test refmodel-test tb-short
