# Window units: lint, unit testbenches, planted faults, out-of-context timing

BUILD ?= build
WINDOW_BUILD := $(BUILD)/window

WINDOW_PKG := rtl/pkg/lipper_pkg.sv rtl/window/window_pkg.sv
WINDOW_ROWS := rtl/window/record_plan.sv rtl/window/row_prepare.sv rtl/window/row_modify.sv
WINDOW_RTL := $(WINDOW_ROWS) rtl/window/window_unit.sv rtl/window/trigger_ba.sv
WINDOW_TOPS := record_plan row_prepare row_modify window_unit trigger_ba

# Row planning and modify against the rule model, then the two units
WINDOW_TBS := tb_window_rows tb_window_unit tb_trigger_ba
WINDOW_SRC_tb_window_rows := $(WINDOW_ROWS)
WINDOW_SRC_tb_window_unit := rtl/window/window_unit.sv
WINDOW_SRC_tb_trigger_ba  := rtl/window/trigger_ba.sv
WINDOW_SEED ?= 1

VERILATOR ?= verilator
YOSYS     ?= yosys
WINDOW_PNR := nextpnr-ecp5 --85k --speed 8 --package CABGA381

.PHONY: window-lint window-test window-test-fault window-timing
.PRECIOUS: $(WINDOW_BUILD)/timing/%.json

# The shared package has constants and helpers that no window unit uses
$(WINDOW_BUILD)/lint.vlt:
	@mkdir -p $(dir $@)
	printf '`verilator_config\nlint_off -rule UNUSEDPARAM -file "*/lipper_pkg.sv"\nlint_off -rule UNUSEDSIGNAL -file "*/lipper_pkg.sv"\n' > $@

window-lint: $(WINDOW_BUILD)/lint.vlt
	@for top in $(WINDOW_TOPS); do \
	  echo "window-lint: $$top"; \
	  $(VERILATOR) --lint-only -Wall $(WINDOW_BUILD)/lint.vlt $(WINDOW_PKG) $(WINDOW_RTL) --top-module $$top || exit 1; \
	done
	@echo "window-lint: clean"

# Build and run one testbench: $(1) testbench, $(2) folder, $(3) sources
define window_sim
	@mkdir -p $(2)
	@echo "window-test: building $(1) in $(2)"
	$(VERILATOR) --binary --timing -O2 -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module $(1) \
	  -Mdir $(2)/obj -o $(1) $(WINDOW_PKG) $(3) rtl/window/tb/$(1).sv > $(2)/build.log 2>&1 \
	  || { tail -20 $(2)/build.log; exit 1; }
	@echo "window-test: running $(1), seed $(WINDOW_SEED)"
	timeout 600 $(2)/obj/$(1) +seed=$(WINDOW_SEED) | tee $(2)/run.log; test $${PIPESTATUS[0]} -eq 0
	@grep -q "$(1): PASS" $(2)/run.log
endef

window-test: SHELL := /bin/bash
window-test: window-lint
	$(call window_sim,tb_window_rows,$(WINDOW_BUILD)/rows,$(WINDOW_SRC_tb_window_rows))
	$(call window_sim,tb_window_unit,$(WINDOW_BUILD)/unit,$(WINDOW_SRC_tb_window_unit))
	$(call window_sim,tb_trigger_ba,$(WINDOW_BUILD)/ba,$(WINDOW_SRC_tb_trigger_ba))
	@echo "window-test: passed"

# One fault per testbench, each in its own copy of the sources, written as
# file::text::replacement. Every testbench must fail on its fault.
WINDOW_FAULT_tb_window_rows := row_modify.sv::assign open_pos = ~row_in | prepared.clear;::assign open_pos = ~row_in;
WINDOW_FAULT_tb_window_unit := window_unit.sv::if (state[e] == E_READY && !pred_valid[e]) begin::if (state[e] == E_READY) begin
WINDOW_FAULT_tb_trigger_ba  := trigger_ba.sv::>> b_header.win_start[4:0])::>> b_header.win_start[3:0])

window-test-fault: SHELL := /bin/bash
window-test-fault:
	@status=0; for tb in $(WINDOW_TBS); do \
	  case $$tb in \
	    tb_window_rows) fault='$(WINDOW_FAULT_tb_window_rows)'; src='$(WINDOW_SRC_tb_window_rows)';; \
	    tb_window_unit) fault='$(WINDOW_FAULT_tb_window_unit)'; src='$(WINDOW_SRC_tb_window_unit)';; \
	    tb_trigger_ba)  fault='$(WINDOW_FAULT_tb_trigger_ba)';  src='$(WINDOW_SRC_tb_trigger_ba)';; \
	  esac; \
	  dir=$(WINDOW_BUILD)/fault/$$tb; rm -rf $$dir; mkdir -p $$dir/rtl; \
	  file=$${fault%%::*}; rest=$${fault#*::}; from=$${rest%%::*}; to=$${rest#*::}; \
	  for f in $$src; do cp $$f $$dir/rtl/; done; \
	  python3 -c 'import sys; p, a, b = sys.argv[1:]; t = open(p).read(); \
	    sys.exit("fault site not found once") if t.count(a) != 1 else open(p, "w").write(t.replace(a, b))' \
	    $$dir/rtl/$$file "$$from" "$$to" || { echo "window-test-fault: $$tb: fault not planted"; status=1; continue; }; \
	  echo "window-test-fault: $$tb with '$$to' in $$file"; \
	  $(VERILATOR) --binary --timing -O2 -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module $$tb \
	    -Mdir $$dir/obj -o $$tb $(WINDOW_PKG) $$(for f in $$src; do echo $$dir/rtl/$$(basename $$f); done) \
	    rtl/window/tb/$$tb.sv > $$dir/build.log 2>&1 || { echo "window-test-fault: $$tb: build failed"; status=1; continue; }; \
	  timeout 600 $$dir/obj/$$tb +seed=$(WINDOW_SEED) > $$dir/run.log 2>&1; \
	  if grep -q "$$tb: PASS" $$dir/run.log; then \
	    echo "window-test-fault: $$tb passed on the planted fault"; status=1; \
	  elif grep -q "$$tb: FAIL" $$dir/run.log; then \
	    grep -m 3 "FAIL" $$dir/run.log; echo "window-test-fault: $$tb failed on the planted fault, as it must"; \
	  else \
	    tail -5 $$dir/run.log; echo "window-test-fault: $$tb broke without a check failing"; status=1; \
	  fi; \
	done; exit $$status

# Each block alone between registers, out of context, against its own
# target: a third above the 90 MHz engine clock for the two blocks that share
# a stage with the cache's own logic, 150 MHz for the mask expansion
WINDOW_TIMING_TOPS := plan_timing prepare_timing modify_timing
WINDOW_MHZ_plan_timing    ?= 120
WINDOW_MHZ_prepare_timing ?= 150
WINDOW_MHZ_modify_timing  ?= 120

# A missed target, a failed or missing place and route, or a report without
# a final frequency fails the target after all blocks have been reported
window-timing: SHELL := /bin/bash
window-timing: $(foreach top,$(WINDOW_TIMING_TOPS),$(WINDOW_BUILD)/timing/$(top).json)
	@status=0; for top in $(WINDOW_TIMING_TOPS); do \
	  case $$top in \
	    plan_timing)    mhz=$(WINDOW_MHZ_plan_timing);; \
	    prepare_timing) mhz=$(WINDOW_MHZ_prepare_timing);; \
	    modify_timing)  mhz=$(WINDOW_MHZ_modify_timing);; \
	  esac; \
	  rpt=$(WINDOW_BUILD)/timing/$$top.rpt; rm -f $$rpt; \
	  echo "window-timing: placing $$top against $$mhz MHz"; \
	  if $(WINDOW_PNR) --out-of-context --seed 1 --freq $$mhz \
	       --json $(WINDOW_BUILD)/timing/$$top.json --log $$rpt > /dev/null 2>&1; \
	  then pnr=0; else pnr=1; fi; \
	  grep -sE "^Info:\s+(TRELLIS_COMB|TRELLIS_FF|CCU2C):" $$rpt | head -3; \
	  line=$$(grep -s "Max frequency for clock" $$rpt | tail -1); \
	  if [ -z "$$line" ]; then \
	    echo "window-timing: $$top: no timing result, nextpnr exit status $$pnr"; status=1; \
	  else \
	    echo "$$line"; \
	    if echo "$$line" | grep -q "FAIL at"; then echo "window-timing: $$top misses $$mhz MHz"; status=1; \
	    elif [ $$pnr -ne 0 ]; then echo "window-timing: $$top: nextpnr failed"; status=1; fi; \
	  fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "window-timing: FAIL"; exit 1; fi; \
	echo "window-timing: every block meets its target"

$(WINDOW_BUILD)/timing/%.json: $(WINDOW_PKG) $(WINDOW_ROWS) rtl/window/tb/window_timing.sv
	@mkdir -p $(dir $@)
	$(YOSYS) -l $(WINDOW_BUILD)/timing/$*.synth.log -q -p \
	  "read_slang $(WINDOW_PKG) $(WINDOW_ROWS) rtl/window/tb/window_timing.sv --top $*; \
	   synth_ecp5 -nowidelut -top $* -json $@"
