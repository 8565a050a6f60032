# Window units: lint, unit testbenches, planted faults, out-of-context timing

BUILD ?= build
WINDOW_BUILD := $(BUILD)/window

WINDOW_PKG := rtl/pkg/lipper_pkg.sv rtl/window/window_pkg.sv
WINDOW_ROWS := rtl/window/record_plan.sv rtl/window/row_prepare.sv rtl/window/row_modify.sv
WINDOW_RTL := $(WINDOW_ROWS) rtl/common/event_merge.sv rtl/window/window_unit.sv rtl/window/trigger_ba.sv
WINDOW_TOPS := record_plan row_prepare row_modify window_unit trigger_ba

# Row planning and modify against the rule model, then the two units
WINDOW_TBS := tb_window_rows tb_window_unit tb_trigger_ba
WINDOW_SRC_tb_window_rows := $(WINDOW_ROWS)
WINDOW_SRC_tb_window_unit := rtl/common/event_merge.sv rtl/window/window_unit.sv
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

# Faults, each in its own copy of the sources, written as
# file::text::replacement. A run is named by its testbench, with a suffix
# after a dot for a further fault, and the testbench must fail on each.
# The second tracker fault keeps one BA read out for every length, the
# third aborts an exchange that has ended at a link drop.
WINDOW_FAULT_RUNS := tb_window_rows tb_window_unit tb_trigger_ba tb_trigger_ba.reads tb_trigger_ba.drop \
                     tb_window_unit.stale tb_trigger_ba.protect tb_trigger_ba.held
WINDOW_FAULT_tb_window_rows := row_modify.sv::assign open_pos = ~row_in | prepared.clear;::assign open_pos = ~row_in;
WINDOW_FAULT_tb_window_unit := window_unit.sv::if (state[e] == E_READY && !pred_valid[e]) begin::if (state[e] == E_READY) begin
WINDOW_FAULT_tb_trigger_ba  := trigger_ba.sv::>> b_header.win_start[4:0])::>> b_header.win_start[3:0])
WINDOW_FAULT_tb_trigger_ba.reads := trigger_ba.sv::= b_two_reads ? !q_busy::= 1 == 0 ? !q_busy
WINDOW_FAULT_tb_trigger_ba.drop := trigger_ba.sv::if (open_slot[s] && link_down)::if (x_state[s] != X_FREE && x_state[s] != X_CLOSING && link_down)
WINDOW_FAULT_tb_window_unit.stale := window_unit.sv::= stale_event;::= stale_done || stale_read;
WINDOW_FAULT_tb_trigger_ba.protect := trigger_ba.sv::build_request && !protect_left[b_slot] &&::build_request &&
WINDOW_FAULT_tb_trigger_ba.held := trigger_ba.sv::abort_time[1]) + 3::abort_time[1]) + 0 * 3

window-test-fault: SHELL := /bin/bash
window-test-fault:
	@status=0; for run in $(WINDOW_FAULT_RUNS); do \
	  tb=$${run%%.*}; \
	  case $$run in \
	    tb_window_rows) fault='$(WINDOW_FAULT_tb_window_rows)'; src='$(WINDOW_SRC_tb_window_rows)';; \
	    tb_window_unit) fault='$(WINDOW_FAULT_tb_window_unit)'; src='$(WINDOW_SRC_tb_window_unit)';; \
	    tb_trigger_ba)  fault='$(WINDOW_FAULT_tb_trigger_ba)';  src='$(WINDOW_SRC_tb_trigger_ba)';; \
	    tb_trigger_ba.reads) fault='$(WINDOW_FAULT_tb_trigger_ba.reads)'; src='$(WINDOW_SRC_tb_trigger_ba)';; \
	    tb_trigger_ba.drop) fault='$(WINDOW_FAULT_tb_trigger_ba.drop)'; src='$(WINDOW_SRC_tb_trigger_ba)';; \
	    tb_window_unit.stale) fault='$(WINDOW_FAULT_tb_window_unit.stale)'; src='$(WINDOW_SRC_tb_window_unit)';; \
	    tb_trigger_ba.protect) fault='$(WINDOW_FAULT_tb_trigger_ba.protect)'; src='$(WINDOW_SRC_tb_trigger_ba)';; \
	    tb_trigger_ba.held) fault='$(WINDOW_FAULT_tb_trigger_ba.held)'; src='$(WINDOW_SRC_tb_trigger_ba)';; \
	    *) echo "window-test-fault: $$run: no fault"; status=1; continue;; \
	  esac; \
	  dir=$(WINDOW_BUILD)/fault/$$run; rm -rf $$dir; mkdir -p $$dir/rtl; \
	  file=$${fault%%::*}; rest=$${fault#*::}; from=$${rest%%::*}; to=$${rest#*::}; \
	  for f in $$src; do cp $$f $$dir/rtl/; done; \
	  python3 -c 'import sys; p, a, b = sys.argv[1:]; t = open(p).read(); \
	    sys.exit("fault site not found once") if t.count(a) != 1 else open(p, "w").write(t.replace(a, b))' \
	    $$dir/rtl/$$file "$$from" "$$to" || { echo "window-test-fault: $$tb: fault not planted"; status=1; continue; }; \
	  echo "window-test-fault: $$run, $$tb with '$$to' in $$file"; \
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

# Each unit alone between registers, out of context, against a third above
# the 90 MHz engine clock on two seeds. radio_timing joins one radio's window
# unit and tracker as in the top level. Run it with -j 2 to place two at a
# time. The datapath blocks have their own target, datapath-timing.
WINDOW_TIMING_TOPS ?= window_unit_timing trigger_ba_timing radio_timing
WINDOW_MHZ_window_unit_timing   ?= 120
WINDOW_MHZ_trigger_ba_timing    ?= 120
WINDOW_MHZ_radio_timing         ?= 120
WINDOW_SEEDS_window_unit_timing ?= 1 2
WINDOW_SEEDS_trigger_ba_timing  ?= 1 2
WINDOW_SEEDS_radio_timing       ?= 1 2

WINDOW_TIMING_RUNS := $(foreach top,$(WINDOW_TIMING_TOPS),$(foreach seed,$(WINDOW_SEEDS_$(top)),$(top).seed$(seed)))

# A missed target, a failed or missing place and route, or a report without
# a final frequency fails the target after all runs have been reported
window-timing: SHELL := /bin/bash
window-timing: $(foreach run,$(WINDOW_TIMING_RUNS),$(WINDOW_BUILD)/timing/$(run).rpt)
	@status=0; for run in $(WINDOW_TIMING_RUNS); do \
	  rpt=$(WINDOW_BUILD)/timing/$$run.rpt; \
	  echo "window-timing: $$run"; \
	  grep -sE "^Info:\s+(TRELLIS_COMB|TRELLIS_FF|DP16KD):" $$rpt | head -3; \
	  line=$$(grep -s "Max frequency for clock" $$rpt | tail -1); \
	  exit_line=$$(grep -s "^nextpnr exit status" $$rpt | tail -1); \
	  if [ -z "$$line" ]; then \
	    echo "window-timing: $$run: no timing result, $${exit_line:-no exit status}"; status=1; \
	  else \
	    echo "$$line"; \
	    if echo "$$line" | grep -q "FAIL at"; then echo "window-timing: $$run misses its target"; status=1; \
	    elif [ "$$exit_line" != "nextpnr exit status 0" ]; then \
	      echo "window-timing: $$run: nextpnr failed, $${exit_line:-no exit status}"; status=1; fi; \
	  fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "window-timing: FAIL"; exit 1; fi; \
	echo "window-timing: every block meets its target"

# Place one block on one seed: $(1) block, $(2) seed
define window_pnr_run
$(WINDOW_BUILD)/timing/$(1).seed$(2).rpt: $(WINDOW_BUILD)/timing/$(1).json
	@echo "window-timing: placing $(1), seed $(2), against $(WINDOW_MHZ_$(1)) MHz"
	@rm -f $$@ $$@.part
	@nice -n 5 $(WINDOW_PNR) --out-of-context --seed $(2) --freq $(WINDOW_MHZ_$(1)) \
	  --json $$< --log $$@.part > /dev/null 2>&1; echo "nextpnr exit status $$$$?" >> $$@.part
	@mv $$@.part $$@
endef

$(foreach top,$(WINDOW_TIMING_TOPS),$(foreach seed,$(WINDOW_SEEDS_$(top)),$(eval $(call window_pnr_run,$(top),$(seed)))))

WINDOW_TIMING_SRC := rtl/pkg/lipper_pkg.sv rtl/common/event_merge.sv rtl/window/window_unit.sv rtl/window/trigger_ba.sv \
                     rtl/window/tb/window_timing.sv

# Synthesize one block and check that its memories went where they belong
$(WINDOW_BUILD)/timing/%.json: $(WINDOW_TIMING_SRC)
	@mkdir -p $(dir $@)
	$(YOSYS) -l $(WINDOW_BUILD)/timing/$*.synth.log -q -p \
	  "read_slang $(WINDOW_TIMING_SRC) --top $*; \
	   synth_ecp5 -nowidelut -top $* -json $@"
	@stats=$$(awk '/Printing statistics/ { text = ""; seen = 1 } seen { text = text $$0 "\n" } END { printf "%s", text }' \
	  $(WINDOW_BUILD)/timing/$*.synth.log); \
	if [ -z "$$stats" ]; then echo "window-timing: $*: no statistics in the synthesis log"; rm -f $@; exit 1; fi; \
	echo "$$stats" | grep -E "^ +[0-9]+ +(DP16KD|TRELLIS_DPR16X4)$$" | sort -u || true; \
	if echo "$$stats" | grep -q '\$$mem'; then \
	  echo "window-timing: $*: a memory was left unmapped"; rm -f $@; exit 1; fi
