# Release checks outside CI

RELEASE_DIR := $(BUILD)/release
TB_SOURCES  := $(RTL) $(wildcard sim/models/*.sv sim/tb/*.sv sim/tb/cpp/* sim/refmodel/*.cpp sim/refmodel/*.hpp)

.PHONY: coverage coverage-build coverage-test

# Line coverage ------------------------------------------------------------

COVERAGE_DIR    := $(RELEASE_DIR)/coverage
COVERAGE_SIM    := $(COVERAGE_DIR)/obj/Vtb_top
COVERAGE_SUITES ?= short
COVERAGE_BAR    ?= 90

# Build the testbench of mk/tb.mk again, with its own settings and line
# coverage added
$(COVERAGE_SIM): $(TB_SOURCES) mk/tb.mk mk/release.mk
	@echo "coverage: verilator --coverage-line, DUT from the RTL"
	$(call tb_verilate,$(COVERAGE_DIR)/obj,$(TB_DEFINES) --coverage-line,$(TB_DUT),)
	@test -x $@ || { echo "coverage: no image built, mk/tb.mk has no tb_verilate"; exit 1; }

coverage-build: $(COVERAGE_SIM)

# Run the suites through a wrapper that gives every case its own data file.
# The self-check cases run on the stand-in of mk/tb.mk, which holds no RTL,
# and leave a marker instead. A case that fails still counts towards
# coverage, a case that dies without writing its data is listed by the report.
coverage: $(COVERAGE_SIM)
	@$(MAKE) --no-print-directory $(TB_STANDIN_SIM)
	@rm -rf $(COVERAGE_DIR)/data $(COVERAGE_DIR)/logs
	@mkdir -p $(COVERAGE_DIR)/data
	@{ echo '#!/bin/sh'; \
	   echo 'for arg in "$$@"; do case $$arg in +case=*) name=$${arg##*/}; name=$${name%.case};; esac; done'; \
	   echo 'exec $(abspath $(COVERAGE_SIM)) "$$@" +verilator+coverage+file+$(abspath $(COVERAGE_DIR))/data/$$name.dat'; \
	 } > $(COVERAGE_DIR)/run_case.sh
	@{ echo '#!/bin/sh'; \
	   echo 'for arg in "$$@"; do case $$arg in +case=*) name=$${arg##*/}; name=$${name%.case};; esac; done'; \
	   echo ': > $(abspath $(COVERAGE_DIR))/data/$$name.standin'; \
	   echo 'exec $(abspath $(TB_STANDIN_SIM)) "$$@"'; \
	 } > $(COVERAGE_DIR)/run_standin.sh
	@chmod +x $(COVERAGE_DIR)/run_case.sh $(COVERAGE_DIR)/run_standin.sh
	@for suite in $(COVERAGE_SUITES); do \
	  echo "coverage: $$suite suite"; \
	  sim/tb/run_cases.py --sim $(COVERAGE_DIR)/run_case.sh --standin-sim $(COVERAGE_DIR)/run_standin.sh \
	    --jobs $(TB_JOBS) --logs $(COVERAGE_DIR)/logs --suite $$suite > $(COVERAGE_DIR)/$$suite.log 2>&1; \
	  tail -n 2 $(COVERAGE_DIR)/$$suite.log; \
	done
	@echo "coverage: merging $$(ls $(COVERAGE_DIR)/data | grep -c '\.dat$$') data files of $$(ls $(COVERAGE_DIR)/logs | wc -l) cases"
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

# Netlist smoke test ----------------------------------------------------------

NETLIST_DIR     := $(RELEASE_DIR)/netlist
NETLIST_JSON    := $(BUILD)/synth/$(TOP).json
NETLIST_CASE    := tests/cases/netlist/netlist_smoke.case
NETLIST_TIMEOUT ?= 7200
NETLIST_JOBS    ?= 3

# Yosys's fabric cell models come from the installed library at run time.
# NO_INCLUDES keeps out its I/O register and pad wrappers, which sim/models
# has too. The block RAM model of sim/netlist replaces the one of sim/models,
# which covers only the modes the RTL instantiates.
NETLIST_FABRIC   = $(addprefix $(shell yosys-config --datdir)/ecp5/,common_sim.vh ccu2c_sim.vh)
NETLIST_MODELS  := sim/netlist/DP16KD.sv $(filter-out sim/models/DP16KD.sv,$(wildcard sim/models/*.sv))

.PHONY: netlist-smoke netlist-build

# Write the mapped design of flow/synth.tcl as Verilog
$(NETLIST_DIR)/$(TOP).v: $(NETLIST_JSON) sim/netlist/write_netlist.tcl
	@mkdir -p $(@D)
	@echo "netlist-smoke: write_verilog of $(NETLIST_JSON)"
	IN=$< OUT=$@ yosys -q -l $(NETLIST_DIR)/write.log -c sim/netlist/write_netlist.tcl

# Build the testbench of mk/tb.mk around the netlist, with its settings.
# TB_WITH_DUT stays undefined and TB_NETLIST is set, so the commit monitor
# takes the counter totals from the host port's counter reads at the pins.
# The C++ of the flat netlist takes long to compile, so the code that runs
# once is compiled without optimization.
$(NETLIST_DIR)/obj/Vtb_top: $(NETLIST_DIR)/$(TOP).v $(NETLIST_MODELS) $(TB_SOURCES)
	@mkdir -p $(NETLIST_DIR)/obj
	@echo "netlist-smoke: verilator, DUT from the netlist"
	verilator $(TB_VFLAGS) -O1 -j $(NETLIST_JOBS) -Wno-SPECIFYIGN +define+NO_INCLUDES +define+TB_NETLIST \
	  --Mdir $(NETLIST_DIR)/obj -o Vtb_top -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" \
	  -CFLAGS "-std=c++17 -I$(CURDIR)/sim/refmodel -I$(CURDIR)/sim/tb/cpp" \
	  $(NETLIST_DIR)/$(TOP).v $(NETLIST_FABRIC) $(NETLIST_MODELS) $(TB_SV) $(abspath $(TB_CPP)) \
	  > $(NETLIST_DIR)/verilator.log 2>&1 || (tail -40 $(NETLIST_DIR)/verilator.log; exit 1)

netlist-build: $(NETLIST_DIR)/obj/Vtb_top

# Run the case on the netlist and on the RTL. The netlist's own verdict
# decides; the checks whose outcome differs from the RTL are listed.
netlist-smoke: $(NETLIST_DIR)/obj/Vtb_top
	@$(MAKE) --no-print-directory tb-build
	@echo "netlist-smoke: $(NETLIST_CASE) on the RTL"
	@timeout $(NETLIST_TIMEOUT) $(TB_SIM) +case=$(NETLIST_CASE) > $(NETLIST_DIR)/rtl.log 2>&1 || true
	@echo "netlist-smoke: $(NETLIST_CASE) on the netlist"
	@timeout $(NETLIST_TIMEOUT) $(NETLIST_DIR)/obj/Vtb_top +case=$(NETLIST_CASE) +link_sample_delay=0.83 \
	  > $(NETLIST_DIR)/netlist.log 2>&1; echo "netlist-smoke: exit $$?"
	@for run in rtl netlist; do \
	  grep -E "^\[ *[0-9.]+ us\] (PASS|FAIL|ERROR)" $(NETLIST_DIR)/$$run.log | sed 's/^\[[^]]*\] //' | sort -u > $(NETLIST_DIR)/$$run.checks; \
	done
	@grep -E "^\[.*(FAIL|ERROR)" $(NETLIST_DIR)/netlist.log | head -20 || true
	@echo "netlist-smoke: outcomes only on the netlist:"; comm -13 $(NETLIST_DIR)/rtl.checks $(NETLIST_DIR)/netlist.checks | sed 's/^/  /'
	@echo "netlist-smoke: outcomes only on the RTL:"; comm -23 $(NETLIST_DIR)/rtl.checks $(NETLIST_DIR)/netlist.checks | sed 's/^/  /'
	@rtl=$$(grep -E "^[0-9]+ passed, [0-9]+ failed$$" $(NETLIST_DIR)/rtl.log | tail -n 1); \
	 net=$$(grep -E "^[0-9]+ passed, [0-9]+ failed$$" $(NETLIST_DIR)/netlist.log | tail -n 1); \
	 echo "netlist-smoke: netlist $${net:-no closing line}, RTL $${rtl:-no closing line}"; \
	 case "$$net" in *" 0 failed") ;; *) exit 1;; esac; \
	 case "$$net" in "0 passed"*) exit 1;; esac

# Block RAM model test: the design's four block RAM modes, synthesized, must
# give the same read trace as the RTL with the RAM model of sim/models. A
# copy of the netlist model with the halves of the 36-bit read word swapped
# must not.
NETLIST_TEST     := $(NETLIST_DIR)/model-test
NETLIST_TEST_RTL := rtl/cache/cache_sdp_ram.sv rtl/sdram/sdram_line_ram.sv rtl/common/bram_2clk_outreg.sv \
                    sim/netlist/tests/bram_check.sv
NETLIST_TEST_VL  := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN +define+NO_INCLUDES \
                    --top-module tb_bram_check

.PHONY: netlist-model-test

# Build and trace one side: $(call netlist_trace,name,sources,defines)
define netlist_trace
	@echo "netlist-model-test: $(1)"
	$(NETLIST_TEST_VL) $(3) -Mdir $(NETLIST_TEST)/$(1) -o tb $(2) sim/netlist/tests/tb_bram_check.sv \
	  > $(NETLIST_TEST)/$(1).build.log 2>&1 || { tail -20 $(NETLIST_TEST)/$(1).build.log; exit 1; }
	$(NETLIST_TEST)/$(1)/tb +trace=$(NETLIST_TEST)/$(1).trace > $(NETLIST_TEST)/$(1).log 2>&1 \
	  || { tail -5 $(NETLIST_TEST)/$(1).log; exit 1; }
endef

netlist-model-test:
	@rm -rf $(NETLIST_TEST)
	@mkdir -p $(NETLIST_TEST)
	@echo "netlist-model-test: synth_ecp5 of bram_check"
	yosys -q -l $(NETLIST_TEST)/synth.log -p "read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v; \
	  read_slang -v $(shell yosys-config --datdir)/ecp5/cells_bb.v --top bram_check $(NETLIST_TEST_RTL); \
	  synth_ecp5 -nowidelut -top bram_check -json $(NETLIST_TEST)/bram_check.json"
	TOP=bram_check NAME=bram_check_netlist IN=$(NETLIST_TEST)/bram_check.json OUT=$(NETLIST_TEST)/bram_check_netlist.v \
	  yosys -q -l $(NETLIST_TEST)/write.log -c sim/netlist/write_netlist.tcl
	$(call netlist_trace,rtl,$(NETLIST_TEST_RTL) sim/models/DP16KD.sv,)
	$(call netlist_trace,netlist,$(NETLIST_TEST)/bram_check_netlist.v $(NETLIST_FABRIC) sim/netlist/DP16KD.sv,+define+NETLIST)
	python3 -c 'import sys; t = open(sys.argv[1]).read(); \
	  a = "latch_b <= {mem[word_b + 10'"'"'d1], mem[word_b]};"; b = "latch_b <= {mem[word_b], mem[word_b + 10'"'"'d1]};"; \
	  sys.exit("netlist-model-test: fault site not found once") if t.count(a) != 1 else open(sys.argv[2], "w").write(t.replace(a, b))' \
	  sim/netlist/DP16KD.sv $(NETLIST_TEST)/DP16KD_fault.sv
	$(call netlist_trace,fault,$(NETLIST_TEST)/bram_check_netlist.v $(NETLIST_FABRIC) $(NETLIST_TEST)/DP16KD_fault.sv,+define+NETLIST)
	@lines=$$(wc -l < $(NETLIST_TEST)/rtl.trace); \
	 data=$$(awk '{for (i = 3; i <= NF; i++) if ($$i !~ /^0+$$/) n++} END {print n + 0}' $(NETLIST_TEST)/rtl.trace); \
	 echo "netlist-model-test: $$lines trace lines, $$data non-zero read words"; \
	 test $$data -gt 1000 || { echo "netlist-model-test: too few reads return data"; exit 1; }; \
	 if cmp -s $(NETLIST_TEST)/rtl.trace $(NETLIST_TEST)/netlist.trace; then echo "netlist-model-test: netlist trace equals the RTL trace"; \
	 else diff $(NETLIST_TEST)/rtl.trace $(NETLIST_TEST)/netlist.trace | head -5; echo "netlist-model-test: FAIL, the traces differ"; exit 1; fi; \
	 if cmp -s $(NETLIST_TEST)/rtl.trace $(NETLIST_TEST)/fault.trace; then echo "netlist-model-test: FAIL, the planted fault gives the RTL trace"; exit 1; \
	 else echo "netlist-model-test: the planted fault changes $$(diff $(NETLIST_TEST)/rtl.trace $(NETLIST_TEST)/fault.trace | grep -c '^<') trace lines, as it must"; fi

# Bitstream -----------------------------------------------------------------

BITSTREAM_DIR    := $(RELEASE_DIR)/bitstream
BITSTREAM_CONFIG := $(BUILD)/pnr/seed$(SEED)/lipper.config

.PHONY: bitstream bitstream-test

# Pack the routed configuration of the committed seed, left by make pnr or
# make pnr-seeds. ecppack takes a configuration cut at a line boundary, so
# the nextpnr log must show a normal end.
BITSTREAM_LOG := $(dir $(BITSTREAM_CONFIG))nextpnr.log

bitstream:
	@mkdir -p $(BITSTREAM_DIR)
	@test -s $(BITSTREAM_CONFIG) || { echo "bitstream: no routed configuration $(BITSTREAM_CONFIG), run make pnr first"; exit 1; }
	@grep -q "Program finished normally" $(BITSTREAM_LOG) 2>/dev/null \
	  || { echo "bitstream: $(BITSTREAM_LOG) does not end normally, the configuration may be incomplete"; exit 1; }
	@grep -q "^result: met" $(dir $(BITSTREAM_CONFIG))summary.txt 2>/dev/null \
	  || echo "bitstream: note, seed $(SEED) has no 'result: met' in its summary"
	ecppack --compress --input $(BITSTREAM_CONFIG) --bit $(BITSTREAM_DIR)/$(TOP).bit > $(BITSTREAM_DIR)/ecppack.log 2>&1 \
	  || { tail -5 $(BITSTREAM_DIR)/ecppack.log; exit 1; }
	@echo "bitstream: $(BITSTREAM_DIR)/$(TOP).bit, $$(stat -c %s $(BITSTREAM_DIR)/$(TOP).bit) bytes from seed $(SEED)"

# ecppack on an empty configuration and on one with an unknown entry must fail
bitstream-test:
	@mkdir -p $(BITSTREAM_DIR)/test
	@: > $(BITSTREAM_DIR)/test/empty.config
	@printf '.device LFE5U-85F\n\n.tile R2C2:PLC2\nunknown_entry 1\n' > $(BITSTREAM_DIR)/test/garbled.config
	@status=0; for bad in empty garbled; do \
	  if ecppack --input $(BITSTREAM_DIR)/test/$$bad.config --bit $(BITSTREAM_DIR)/test/$$bad.bit \
	    > $(BITSTREAM_DIR)/test/$$bad.log 2>&1; then \
	    echo "bitstream-test: ecppack took the $$bad configuration"; status=1; \
	  else echo "bitstream-test: ecppack refused the $$bad configuration: $$(grep -v '^ *$$' $(BITSTREAM_DIR)/test/$$bad.log | tail -n 1)"; fi; \
	done; exit $$status

# Self-tests of the release checks
.PHONY: checks-test
checks-test: coverage-test fourstate-fault netlist-model-test bitstream-test

# Testbench suites for a release, where a known miss is a miss
.PHONY: tb-short-release tb-full-release
tb-short-release tb-full-release: tb-%-release:
	@mkdir -p $(RELEASE_DIR)
	@$(MAKE) --no-print-directory tb-$* > $(RELEASE_DIR)/tb-$*.log 2>&1; status=$$?; cat $(RELEASE_DIR)/tb-$*.log; \
	 known=$$(sed -n 's/^\([0-9]*\) known misses$$/\1/p' $(RELEASE_DIR)/tb-$*.log); \
	 test $$status -eq 0 || exit 1; \
	 test "$$known" = 0 || { echo "tb-$*: $${known:-an unknown number of} known misses, which a release does not accept"; exit 1; }

# Release run ---------------------------------------------------------------

RELEASE_REV   ?= HEAD
RELEASE_SKIP  ?=
RELEASE_ITEMS := lint synth pins tb-short tb-full coverage netlist-smoke fourstate checks-test pnr-seeds bitstream
RELEASE_RUN   := $(RELEASE_DIR)/run
RELEASE_ITEM_DIR := $(RELEASE_DIR)/items

.PHONY: release release-summary $(addprefix release-,$(RELEASE_ITEMS))

# Export the revision into a fresh folder and run every item there with a
# fresh build folder, so neither uncommitted edits nor old results count.
# Every item runs even when an earlier one missed.
release:
	@rm -rf $(RELEASE_RUN)
	@mkdir -p $(RELEASE_RUN)/src $(RELEASE_RUN)/build
	@git archive $(RELEASE_REV) | tar -x -C $(RELEASE_RUN)/src
	@{ echo "revision $$(git rev-parse --short $(RELEASE_REV)) ($(RELEASE_REV)), exported with git archive"; \
	   changed=$$(git status --porcelain --untracked-files=no | wc -l); \
	   if [ $$changed -ne 0 ]; then echo "the working tree has $$changed changed files, which are not part of this release"; fi; \
	   echo "started $$(date -u '+%Y-%m-%d %H:%M') UTC"; } > $(RELEASE_RUN)/build/source.txt
	@cat $(RELEASE_RUN)/build/source.txt
	@for item in $(RELEASE_ITEMS); do \
	  $(MAKE) --no-print-directory -C $(RELEASE_RUN)/src BUILD=$(abspath $(RELEASE_RUN)/build) \
	    RELEASE_SKIP="$(RELEASE_SKIP)" release-$$item || true; \
	done
	@$(MAKE) --no-print-directory -C $(RELEASE_RUN)/src BUILD=$(abspath $(RELEASE_RUN)/build) release-summary \
	  | tee $(RELEASE_DIR)/summary.txt; test $${PIPESTATUS[0]} -eq 0
release: SHELL := /bin/bash

# Run one item: its target, its log, its verdict and the lines that carry
# its figure. $(1) item, $(2) targets, $(3) pattern of the figure lines,
# $(4) further logs to take figures from. The last figure line is printed
# beside the verdict.
define release_item
release-$(1):
	@mkdir -p $(RELEASE_ITEM_DIR)
	@if echo " $(RELEASE_SKIP) " | grep -q " $(1) "; then \
	  echo "release: $(1) not run, left out with RELEASE_SKIP"; \
	  printf 'not run\n\nleft out with RELEASE_SKIP\n' > $(RELEASE_ITEM_DIR)/$(1).result; exit 0; \
	fi; \
	echo "release: $(1) started $$$$(date -u +%H:%M:%S)"; \
	start=$$$$(date +%s); \
	$(MAKE) -k --no-print-directory $(2) > $(RELEASE_ITEM_DIR)/$(1).log 2>&1; status=$$$$?; \
	minutes=$$$$(( ($$$$(date +%s) - start + 30) / 60 )); \
	if [ $$$$status -eq 0 ]; then verdict=met; else verdict=missed; fi; \
	figure=$$$$(grep -h -E '$(3)' $(4) $(RELEASE_ITEM_DIR)/$(1).log 2>/dev/null | sed 's/^ *//'); \
	{ echo "$$$$verdict"; echo "$$$$minutes min, exit $$$$status, log $(RELEASE_ITEM_DIR)/$(1).log"; \
	  echo "$$$${figure:-no figure in the log}"; } > $(RELEASE_ITEM_DIR)/$(1).result; \
	echo "release: $(1) $$$$verdict after $$$$minutes min"
endef

$(eval $(call release_item,lint,lint,^lint: [0-9]+ findings|^ERROR))
$(eval $(call release_item,synth,synth,^ +[0-9]+ +(LUT4|TRELLIS_FF|CCU2C|TRELLIS_DPR16X4|DP16KD)$$$$|ERROR))
$(eval $(call release_item,pins,pins,^check_pins: (PASS|FAIL)|^check_pins:.*netlist))
$(eval $(call release_item,tb-short,tb-short-release,^%Error|known misses$$$$|^[0-9]+ passed. [0-9]+ failed$$$$|^failed: |which a release))
$(eval $(call release_item,tb-full,tb-full-release,^%Error|known misses$$$$|^[0-9]+ passed. [0-9]+ failed$$$$|which a release|record rate:|expect |limits met|limit missed:,$(BUILD)/tb/logs/full_*.log))
$(eval $(call release_item,coverage,coverage,^%Error|^total |^coverage: [0-9.]+ %|no figure|no coverage data))
$(eval $(call release_item,netlist-smoke,netlist-smoke,^netlist-smoke: netlist |^ERROR|^%Error))
$(eval $(call release_item,fourstate,fourstate,^fourstate: (PASS|FAIL)|\] ERROR|^ERROR|unknown [0-9]+ times))
$(eval $(call release_item,checks-test,checks-test,^(coverage-test|fourstate-fault|netlist-model-test|bitstream-test): .*(passed|FAIL|caught|equals|changes|refused|took)))
$(eval $(call release_item,pnr-seeds,pnr-seeds,^== seed|^(hold|cdc) check: |^missed: |^result: |^seeds meeting every clock))
$(eval $(call release_item,bitstream,bitstream,^bitstream: ))

# nextpnr runs of pnr-seeds write beside their folders, which must exist
release-pnr-seeds: pnr-seeds-folder
.PHONY: pnr-seeds-folder
pnr-seeds-folder:
	@mkdir -p $(BUILD)/pnr

# Print every item with its verdict and figure, fail unless all are met
release-summary:
	@cat $(BUILD)/source.txt 2>/dev/null || true
	@echo "finished $$(date -u '+%Y-%m-%d %H:%M') UTC"
	@echo
	@met=0; missed=0; notrun=0; \
	for item in $(RELEASE_ITEMS); do \
	  result=$(RELEASE_ITEM_DIR)/$$item.result; \
	  if [ -s $$result ]; then verdict=$$(head -n 1 $$result); else verdict="not run"; fi; \
	  case "$$verdict" in met) met=$$((met + 1));; missed) missed=$$((missed + 1));; *) verdict="not run"; notrun=$$((notrun + 1));; esac; \
	  printf '%-14s %-8s %s\n' "$$item" "$$verdict" "$$(tail -n 1 $$result 2>/dev/null)"; \
	  if [ -s $$result ]; then tail -n +3 $$result | head -n -1; sed -n 2p $$result | grep .; fi | sed 's/^/                        /'; \
	done; \
	echo; \
	echo "release: $$met met, $$missed missed, $$notrun not run"; \
	test $$missed -eq 0 && test $$notrun -eq 0
