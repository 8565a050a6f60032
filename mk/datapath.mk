# Window datapath: out-of-context timing of record_plan, row_prepare and row_modify

BUILD ?= build
DATAPATH_BUILD := $(BUILD)/datapath

DATAPATH_SRC := rtl/pkg/lipper_pkg.sv rtl/window/window_pkg.sv rtl/window/record_plan.sv \
                rtl/window/row_prepare.sv rtl/window/row_modify.sv rtl/window/tb/datapath_timing.sv
DATAPATH_TIMING_TOPS := datapath_plan_timing datapath_plan_select_timing datapath_prepare_timing datapath_modify_timing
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

# Hand-worked plan cases of the lazy count initialization and RS_PARTIAL
.PHONY: datapath-test
datapath-test: SHELL := /bin/bash
datapath-test:
	@mkdir -p $(DATAPATH_BUILD)/plan
	@echo "datapath-test: building tb_datapath_plan"
	verilator --binary --timing -O2 -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_datapath_plan \
	  -Mdir $(DATAPATH_BUILD)/plan/obj -o tb_datapath_plan rtl/pkg/lipper_pkg.sv rtl/window/window_pkg.sv \
	  rtl/window/record_plan.sv rtl/window/row_prepare.sv rtl/window/tb/tb_datapath_plan.sv \
	  > $(DATAPATH_BUILD)/plan/build.log 2>&1 || { tail -20 $(DATAPATH_BUILD)/plan/build.log; exit 1; }
	timeout 60 $(DATAPATH_BUILD)/plan/obj/tb_datapath_plan | tee $(DATAPATH_BUILD)/plan/run.log; test $${PIPESTATUS[0]} -eq 0
	@grep -q "tb_datapath_plan: PASS" $(DATAPATH_BUILD)/plan/run.log

# Plant each fault in a copy of its file, written as file::text::replacement;
# the testbench must fail on every one
DATAPATH_FAULT_1 := record_plan.sv::zero_from_d[j] = {1'b0, init_start[5:0]};::zero_from_d[j] = 7'd0;
DATAPATH_FAULT_2 := row_prepare.sv::(is_count && i < COUNTS_PER_ROW && stored_zero[i])::1'b0
DATAPATH_FAULT_3 := record_plan.sv::status_d = RS_PARTIAL;::status_d = RS_DONE;

.PHONY: datapath-test-fault
datapath-test-fault: SHELL := /bin/bash
datapath-test-fault:
	@status=0; for n in 1 2 3; do \
	  case $$n in \
	    1) fault="$(DATAPATH_FAULT_1)";; \
	    2) fault="$(DATAPATH_FAULT_2)";; \
	    3) fault="$(DATAPATH_FAULT_3)";; \
	  esac; \
	  dir=$(DATAPATH_BUILD)/fault/$$n; rm -rf $$dir; mkdir -p $$dir/rtl; \
	  cp rtl/window/record_plan.sv rtl/window/row_prepare.sv $$dir/rtl/; \
	  file=$${fault%%::*}; rest=$${fault#*::}; from=$${rest%%::*}; to=$${rest#*::}; \
	  python3 -c 'import sys; p, a, b = sys.argv[1:]; t = open(p).read(); \
	    sys.exit("fault site not found once") if t.count(a) != 1 else open(p, "w").write(t.replace(a, b))' \
	    $$dir/rtl/$$file "$$from" "$$to" || { echo "datapath-test-fault: fault $$n not planted"; status=1; continue; }; \
	  echo "datapath-test-fault: fault $$n, '$$to' in $$file"; \
	  verilator --binary --timing -O2 -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_datapath_plan \
	    -Mdir $$dir/obj -o tb rtl/pkg/lipper_pkg.sv rtl/window/window_pkg.sv $$dir/rtl/record_plan.sv \
	    $$dir/rtl/row_prepare.sv rtl/window/tb/tb_datapath_plan.sv > $$dir/build.log 2>&1 \
	    || { echo "datapath-test-fault: fault $$n: build failed"; status=1; continue; }; \
	  timeout 60 $$dir/obj/tb > $$dir/run.log 2>&1; \
	  if grep -q "tb_datapath_plan: PASS" $$dir/run.log; then \
	    echo "datapath-test-fault: fault $$n passed the testbench"; status=1; \
	  elif grep -q "tb_datapath_plan: FAIL" $$dir/run.log; then \
	    grep -m 2 "^FAIL" $$dir/run.log; \
	  else \
	    tail -3 $$dir/run.log; echo "datapath-test-fault: fault $$n broke without a check failing"; status=1; \
	  fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "datapath-test-fault: FAIL"; exit 1; fi; \
	echo "datapath-test-fault: the testbench failed on each fault"
