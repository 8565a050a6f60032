# Lint, synthesis, packing and place and route

TOP        ?= lipper_top
SIM_MODELS := $(wildcard sim/models/*.sv)
LPF        := constraints/lipper.lpf
SEED       ?= $(shell cat flow/seed)
NEXTPNR    := nextpnr-ecp5 --85k --speed 8 --package CABGA381

.PHONY: lint lint-verilator lint-slang synth synth-flat pack pnr pnr-seeds

lint: lint-verilator lint-slang

lint-verilator:
	@mkdir -p $(BUILD)
	@echo "lint: verilator $(TOP)"
	verilator --lint-only -Wall -Wno-fatal --timing --timescale 1ns/1ps --top-module $(TOP) flow/lint.vlt $(RTL) $(SIM_MODELS) 2>&1 | tee $(BUILD)/lint-verilator.log
	@scripts/check_lint.py $(BUILD)/lint-verilator.log

lint-slang:
	@mkdir -p $(BUILD)/lint
	@echo "lint: yosys read_slang $(TOP)"
	yosys -q -l $(BUILD)/lint/slang.log -p "read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v; read_slang -v $$(yosys-config --datdir)/ecp5/cells_bb.v --top $(TOP) $(RTL); hierarchy -check -top $(TOP)"

# Units side by side, then the top level around them
$(BUILD)/synth/$(TOP).json: $(RTL) flow/synth_units.sh flow/stitch_units.py
	@mkdir -p $(BUILD)/synth
	@echo "synth: $(TOP) from units"
	flow/synth_units.sh $(BUILD)/synth

synth: $(BUILD)/synth/$(TOP).json

# The flattened design in one run, about 16 minutes
synth-flat:
	@mkdir -p $(BUILD)/synth-flat
	TOP=$(TOP) OUT=$(BUILD)/synth-flat/$(TOP) yosys -q -l $(BUILD)/synth-flat/$(TOP).log -c flow/synth.tcl

$(BUILD)/pack/$(TOP).json: $(BUILD)/synth/$(TOP).json $(LPF)
	@mkdir -p $(BUILD)/pack
	@echo "pack: $(TOP)"
	$(NEXTPNR) --json $< --lpf $(LPF) --pack-only --write $@ --log $(BUILD)/pack/$(TOP).log

pack: $(BUILD)/pack/$(TOP).json

pnr: $(BUILD)/synth/$(TOP).json $(LPF)
	flow/pnr.sh $(BUILD)/synth/$(TOP).json $(BUILD)/pnr/seed$(SEED) $(SEED)

pnr-seeds: $(BUILD)/synth/$(TOP).json $(LPF)
	flow/pnr_seeds.sh $(BUILD)/synth/$(TOP).json $(BUILD)/pnr
