# Pin plan, I/O primitive models and the I/O clock plan run

PINS_NETLIST := $(wildcard $(BUILD)/synth/lipper_top.json)

.PHONY: pins pins-test

pins:
	@echo "pins: checking constraints/lipper.lpf"
	python3 scripts/check_pins.py --lpf constraints/lipper.lpf --doc doc/pinout.rst $(if $(PINS_NETLIST),--netlist $(PINS_NETLIST))

pins-test:
	@echo "pins-test: committed LPF and planted faults"
	python3 tests/pins/test_check_pins.py

# I/O and clock plan: lipper_clocks and lipper_io placed and routed in io_plan_top
IO_PLAN     := $(BUILD)/io/plan
IO_PLAN_SRC := rtl/common/reset_sync.sv rtl/io/gear_sync.sv rtl/io/lipper_clocks.sv rtl/io/lipper_io.sv tests/pins/io_plan_top.sv
ECP5_BB     := $(shell yosys-config --datdir)/ecp5/cells_bb.v

.PHONY: io-plan

io-plan:
	@mkdir -p $(IO_PLAN)
	@echo "io-plan: synthesizing io_plan_top"
	yosys -q -l $(IO_PLAN)/synth.log -p "read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v; read_slang -v $(ECP5_BB) --top io_plan_top $(IO_PLAN_SRC); synth_ecp5 -nowidelut -top io_plan_top -json $(IO_PLAN)/io_plan_top.json"
	@echo "io-plan: checking the LPF against the netlist"
	python3 scripts/check_pins.py --lpf constraints/lipper.lpf --netlist $(IO_PLAN)/io_plan_top.json --top io_plan_top
	@echo "io-plan: place and route, then the clock plan check"
	nextpnr-ecp5 --85k --speed 8 --package CABGA381 --json $(IO_PLAN)/io_plan_top.json \
	  --lpf constraints/lipper.lpf --post-route tests/pins/clock_plan_check.py \
	  --report $(IO_PLAN)/report.json --log $(IO_PLAN)/nextpnr.log > $(IO_PLAN)/clock_plan.txt 2>&1; \
	  status=$$?; \
	  grep -E "Promoted|Max frequency|clock_plan|ERROR" $(IO_PLAN)/nextpnr.log $(IO_PLAN)/clock_plan.txt | sed 's/^[^:]*://' | sort -u; \
	  echo "io-plan: nextpnr exit $$status"; exit $$status

# ECP5 primitive models: gearing self-test in Icarus and Verilator, and a
# mutant IDDRX2F whose ALIGNWD does nothing, which the self-test must reject
IO_MODELS := $(BUILD)/io/models
MODELS    := $(wildcard sim/models/*.sv)

.PHONY: io-models

io-models:
	@mkdir -p $(IO_MODELS)/mutant
	@echo "io-models: Icarus"
	iverilog -g2012 -o $(IO_MODELS)/tb_gearing.vvp $(MODELS) sim/models/tests/tb_gearing.sv
	vvp -n $(IO_MODELS)/tb_gearing.vvp
	@echo "io-models: Verilator"
	verilator --binary --timing -Wall --top-module tb_gearing -Mdir $(IO_MODELS)/verilator -o tb_gearing \
	  $(MODELS) sim/models/tests/tb_gearing.sv > $(IO_MODELS)/verilator.log 2>&1 || (cat $(IO_MODELS)/verilator.log; exit 1)
	$(IO_MODELS)/verilator/tb_gearing
	@echo "io-models: mutant IDDRX2F without word slip must fail"
	sed 's/offset <= offset - 2.d1;/offset <= offset;/' sim/models/IDDRX2F.sv > $(IO_MODELS)/mutant/IDDRX2F.sv
	@if cmp -s sim/models/IDDRX2F.sv $(IO_MODELS)/mutant/IDDRX2F.sv; then echo "io-models: FAIL mutation not applied"; exit 1; fi
	iverilog -g2012 -o $(IO_MODELS)/mutant.vvp $(filter-out sim/models/IDDRX2F.sv,$(MODELS)) \
	  $(IO_MODELS)/mutant/IDDRX2F.sv sim/models/tests/tb_gearing.sv
	@if vvp -n $(IO_MODELS)/mutant.vvp > $(IO_MODELS)/mutant.log 2>&1; then \
	  cat $(IO_MODELS)/mutant.log; echo "io-models: FAIL mutant passed"; exit 1; \
	else grep "FAIL" $(IO_MODELS)/mutant.log; echo "io-models: ok   mutant rejected"; fi
