# Release checks outside CI

RELEASE_DIR := $(BUILD)/release
TB_SOURCES  := $(RTL) $(wildcard sim/models/*.sv sim/tb/*.sv sim/tb/cpp/* sim/refmodel/*.cpp sim/refmodel/*.hpp)

.PHONY: coverage coverage-build coverage-test

# Line coverage ------------------------------------------------------------

COVERAGE_DIR    := $(RELEASE_DIR)/coverage
COVERAGE_SIM    := $(COVERAGE_DIR)/obj/Vtb_top
COVERAGE_SUITES ?= short
COVERAGE_BAR    ?= 90

# Build the testbench of mk/tb.mk again, with line coverage
$(COVERAGE_SIM): $(TB_SOURCES) mk/tb.mk mk/release.mk
	@mkdir -p $(COVERAGE_DIR)/obj
	@echo "coverage: verilator --coverage-line, DUT from the RTL"
	verilator --binary --timing --coverage-line -O2 -j 3 --top-module tb_top -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1fs $(TB_DEFINES) --Mdir $(COVERAGE_DIR)/obj -o Vtb_top \
	  -CFLAGS "-std=c++17 -O2 -I$(CURDIR)/sim/refmodel -I$(CURDIR)/sim/tb/cpp" \
	  $(TB_DUT) $(TB_SV) $(abspath $(TB_CPP)) > $(COVERAGE_DIR)/verilator.log 2>&1 \
	  || (tail -40 $(COVERAGE_DIR)/verilator.log; exit 1)

coverage-build: $(COVERAGE_SIM)

# Run the suites through a wrapper that gives every case its own data file.
# A case that fails still counts towards coverage, a case that dies without
# writing its data is listed by the report.
coverage: $(COVERAGE_SIM)
	@rm -rf $(COVERAGE_DIR)/data $(COVERAGE_DIR)/logs
	@mkdir -p $(COVERAGE_DIR)/data
	@{ echo '#!/bin/sh'; \
	   echo 'for arg in "$$@"; do case $$arg in +case=*) name=$${arg##*/}; name=$${name%.case};; esac; done'; \
	   echo 'exec $(abspath $(COVERAGE_SIM)) "$$@" +verilator+coverage+file+$(abspath $(COVERAGE_DIR))/data/$$name.dat'; \
	 } > $(COVERAGE_DIR)/run_case.sh
	@chmod +x $(COVERAGE_DIR)/run_case.sh
	@for suite in $(COVERAGE_SUITES); do \
	  echo "coverage: $$suite suite"; \
	  sim/tb/run_cases.py --sim $(COVERAGE_DIR)/run_case.sh --jobs $(TB_JOBS) --logs $(COVERAGE_DIR)/logs --suite $$suite \
	    > $(COVERAGE_DIR)/$$suite.log 2>&1; \
	  tail -n 2 $(COVERAGE_DIR)/$$suite.log; \
	done
	@echo "coverage: merging $$(ls $(COVERAGE_DIR)/data | wc -l) data files of $$(ls $(COVERAGE_DIR)/logs | wc -l) cases"
	verilator_coverage --write $(COVERAGE_DIR)/merged.dat $(COVERAGE_DIR)/data/*.dat
	python3 scripts/coverage_report.py --bar $(COVERAGE_BAR) --cases $(COVERAGE_DIR)/logs --data $(COVERAGE_DIR)/data \
	  --report $(COVERAGE_DIR)/report.txt $(COVERAGE_DIR)/merged.dat $(filter rtl/%,$(RTL))

# The report on doctored data files: an empty file, an unparsed line and data
# without RTL points must give exit 2, a two-line file exactly 50 %
COVERAGE_TEST := $(COVERAGE_DIR)/test
COVERAGE_LINE  = C '\001f\002$(1)\001l\002$(2)\001t\002line\001page\002v_line/x\001S\002$(2)\001h\002tb_top.dut' $(3)

coverage-test:
	@mkdir -p $(COVERAGE_TEST)
	@: > $(COVERAGE_TEST)/empty.dat
	@printf '# SystemC::Coverage-3\nC garbled\n' > $(COVERAGE_TEST)/garbled.dat
	@printf "# SystemC::Coverage-3\n$(call COVERAGE_LINE,sim/tb/tb_top.sv,10,5)\n" > $(COVERAGE_TEST)/no_rtl.dat
	@printf "# SystemC::Coverage-3\n$(call COVERAGE_LINE,rtl/top/lipper_top.sv,10,5)\n$(call COVERAGE_LINE,rtl/top/lipper_top.sv,11,0)\n" \
	  > $(COVERAGE_TEST)/half.dat
	@status=0; for bad in empty garbled no_rtl; do \
	  python3 scripts/coverage_report.py $(COVERAGE_TEST)/$$bad.dat rtl/top/lipper_top.sv > $(COVERAGE_TEST)/$$bad.log 2>&1; rc=$$?; \
	  echo "coverage-test: $$bad data, exit $$rc: $$(tail -n 1 $(COVERAGE_TEST)/$$bad.log)"; \
	  test $$rc -eq 2 || status=1; \
	done; \
	python3 scripts/coverage_report.py $(COVERAGE_TEST)/half.dat rtl/top/lipper_top.sv > $(COVERAGE_TEST)/half.log 2>&1; rc=$$?; \
	echo "coverage-test: half data, exit $$rc: $$(tail -n 1 $(COVERAGE_TEST)/half.log)"; \
	test $$rc -eq 1 && grep -q "^coverage: 50.0 % of 2 RTL lines" $(COVERAGE_TEST)/half.log || status=1; \
	if [ $$status -eq 0 ]; then echo "coverage-test: passed"; else echo "coverage-test: FAILED"; fi; exit $$status

# Four-state run ------------------------------------------------------------

FOURSTATE_DIR    := $(RELEASE_DIR)/fourstate
FOURSTATE_SIMLIB  = $(shell yosys-config --datdir)/simlib.v
FOURSTATE_MODELS := $(wildcard sim/models/*.sv)
FOURSTATE_TB     := sim/fourstate/fourstate_tb.sv
FOURSTATE_RUN_US ?= 250

.PHONY: fourstate fourstate-fault

# Convert the RTL to Verilog that keeps x, then compile it with Yosys's
# internal cell models and the project's primitive models:
# $(call fourstate_build,folder,rtl files)
define fourstate_build
	@mkdir -p $(1)
	@echo "fourstate: yosys read_slang, proc, pmuxtree, write_verilog into $(1)"
	TOP=lipper_top OUT=$(1)/lipper_top_4s.v RTL="$(2)" yosys -q -l $(1)/convert.log -c sim/fourstate/convert.tcl \
	  > $(1)/convert.out 2>&1 || { grep ERROR $(1)/convert.out; exit 1; }
	@echo "fourstate: iverilog -g2012"
	iverilog -g2012 -o $(1)/fourstate.vvp -s fourstate_tb $(1)/lipper_top_4s.v $(FOURSTATE_SIMLIB) \
	  $(FOURSTATE_MODELS) $(FOURSTATE_TB) > $(1)/iverilog.log 2>&1 || { tail -20 $(1)/iverilog.log; exit 1; }
endef

$(FOURSTATE_DIR)/fourstate.vvp: $(RTL) $(FOURSTATE_MODELS) $(FOURSTATE_TB) sim/fourstate/convert.tcl
	$(call fourstate_build,$(FOURSTATE_DIR),$(RTL))

fourstate: $(FOURSTATE_DIR)/fourstate.vvp
	@echo "fourstate: running $(FOURSTATE_RUN_US) us after the resets"
	timeout 3600 vvp -n $(FOURSTATE_DIR)/fourstate.vvp +run_us=$(FOURSTATE_RUN_US) > $(FOURSTATE_DIR)/run.log 2>&1; \
	  status=$$?; grep -E "ERROR|^fourstate:|^\[" $(FOURSTATE_DIR)/run.log; \
	  test $$status -eq 0 && grep -q "^fourstate: PASS" $(FOURSTATE_DIR)/run.log

# Plant an x in a copy of lipper_top: a register without reset or initial
# value drives led[0]. The target succeeds only if the run reports led[0].
FOURSTATE_FAULT := $(FOURSTATE_DIR)/fault

$(FOURSTATE_FAULT)/lipper_top.sv: rtl/top/lipper_top.sv
	@mkdir -p $(@D)
	python3 -c 'import sys; t = open(sys.argv[1]).read(); \
	  a = "assign status_led = {sdram_init_done, &data_mode, &pll_lock};"; \
	  b = "logic planted_q;\n  always_ff @(posedge engine_clk) planted_q <= planted_q;\n" \
	      "  assign status_led = {sdram_init_done, &data_mode, planted_q};"; \
	  sys.exit("fourstate-fault: fault site not found once") if t.count(a) != 1 else open(sys.argv[2], "w").write(t.replace(a, b))' \
	  $< $@

$(FOURSTATE_FAULT)/fourstate.vvp: $(FOURSTATE_FAULT)/lipper_top.sv $(RTL) $(FOURSTATE_MODELS) $(FOURSTATE_TB) sim/fourstate/convert.tcl
	$(call fourstate_build,$(FOURSTATE_FAULT),$(filter-out rtl/top/lipper_top.sv,$(RTL)) $(FOURSTATE_FAULT)/lipper_top.sv)

fourstate-fault: $(FOURSTATE_FAULT)/fourstate.vvp
	@echo "fourstate-fault: running with an unreset register on led[0]"
	@timeout 3600 vvp -n $(FOURSTATE_FAULT)/fourstate.vvp +run_us=5 > $(FOURSTATE_FAULT)/run.log 2>&1 || true
	@grep -E "ERROR|FAIL" $(FOURSTATE_FAULT)/run.log || true
	@if grep -q "ERROR led\[0\] is x" $(FOURSTATE_FAULT)/run.log && grep -q "^fourstate: FAIL" $(FOURSTATE_FAULT)/run.log; then \
	  echo "fourstate-fault: caught, the check fails on the planted x"; \
	else echo "fourstate-fault: the planted x was not caught"; exit 1; fi
