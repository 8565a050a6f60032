# Pin plan, I/O primitive models and the I/O clock plan run

PINS_NETLIST := $(wildcard $(BUILD)/synth/lipper_top.json)

.PHONY: pins pins-test

pins:
	@echo "pins: checking constraints/lipper.lpf"
	python3 scripts/check_pins.py --lpf constraints/lipper.lpf $(if $(PINS_NETLIST),--netlist $(PINS_NETLIST))

pins-test:
	@echo "pins-test: committed LPF and planted faults"
	python3 tests/pins/test_check_pins.py
