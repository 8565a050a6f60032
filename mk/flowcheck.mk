# Sign-off script tests

FLOWCHECK := $(BUILD)/flowcheck

.PHONY: flow-test flow-scale

# Small designs through yosys and nextpnr, expected verdicts of every script
flow-test:
	@mkdir -p $(FLOWCHECK)
	@echo "flow-test: sign-off scripts on the test designs"
	python3 flow/tests/run_tests.py $(FLOWCHECK)/tests

# Run time on a 50,000-LUT design, outside CI because nextpnr takes long
flow-scale:
	@mkdir -p $(FLOWCHECK)
	@echo "flow-scale: sign-off scripts on the replicated datapath"
	python3 flow/tests/run_tests.py --scale $(FLOWCHECK)/tests
