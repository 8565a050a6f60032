# Window datapath: out-of-context timing of record_plan, row_prepare and row_modify

BUILD ?= build
DATAPATH_BUILD := $(BUILD)/datapath

DATAPATH_SRC := rtl/pkg/lipper_pkg.sv rtl/window/window_pkg.sv rtl/window/record_plan.sv \
                rtl/window/row_prepare.sv rtl/window/row_modify.sv rtl/window/tb/datapath_timing.sv
DATAPATH_TIMING_TOPS := datapath_plan_timing datapath_prepare_timing datapath_modify_timing
DATAPATH_MHZ   ?= 120
DATAPATH_SEEDS ?= 1 2
DATAPATH_PNR   := nice -n 5 nextpnr-ecp5 --85k --speed 8 --package CABGA381 --out-of-context

.PHONY: datapath-timing
.PRECIOUS: $(DATAPATH_BUILD)/timing/%.json

$(DATAPATH_BUILD)/timing/%.json: $(DATAPATH_SRC)
	@mkdir -p $(dir $@)
	@echo "datapath-timing: synthesizing $*"
	nice -n 5 yosys -l $(DATAPATH_BUILD)/timing/$*.synth.log -q -p \
	  "read_slang $(DATAPATH_SRC) --top $*; synth_ecp5 -nowidelut -top $* -json $@"

# The seeds of one block run side by side. A missed target, a failed place
# and route or a report without a final frequency fails the target once
# every block has been reported.
datapath-timing: SHELL := /bin/bash
datapath-timing: $(foreach top,$(DATAPATH_TIMING_TOPS),$(DATAPATH_BUILD)/timing/$(top).json)
	@status=0; for top in $(DATAPATH_TIMING_TOPS); do \
	  echo "datapath-timing: placing $$top against $(DATAPATH_MHZ) MHz, seeds $(DATAPATH_SEEDS)"; \
	  for seed in $(DATAPATH_SEEDS); do \
	    rpt=$(DATAPATH_BUILD)/timing/$$top.seed$$seed.rpt; rm -f $$rpt; \
	    ( $(DATAPATH_PNR) --seed $$seed --freq $(DATAPATH_MHZ) --json $(DATAPATH_BUILD)/timing/$$top.json \
	        --log $$rpt > /dev/null 2>&1; echo $$? > $$rpt.status ) & \
	  done; wait; \
	  for seed in $(DATAPATH_SEEDS); do \
	    rpt=$(DATAPATH_BUILD)/timing/$$top.seed$$seed.rpt; \
	    line=$$(grep -s "Max frequency for clock" $$rpt | tail -1); \
	    if [ -z "$$line" ]; then \
	      echo "datapath-timing: $$top seed $$seed: no timing result, nextpnr exit status $$(cat $$rpt.status 2>/dev/null)"; status=1; \
	    else \
	      echo "datapath-timing: $$top seed $$seed: $${line#*Max frequency for clock }"; \
	      if echo "$$line" | grep -q "FAIL at"; then status=1; \
	      elif [ "$$(cat $$rpt.status)" != 0 ]; then echo "datapath-timing: $$top seed $$seed: nextpnr failed"; status=1; fi; \
	    fi; \
	  done; \
	done; \
	if [ $$status -ne 0 ]; then echo "datapath-timing: FAIL"; exit 1; fi; \
	echo "datapath-timing: every block meets $(DATAPATH_MHZ) MHz on every seed"
