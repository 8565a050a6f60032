# Reference model and top-level testbench

TB_BUILD   := $(BUILD)/tb
CXX        ?= g++
TB_CXXFLAGS := -std=c++17 -O2 -Wall -Wextra

REFMODEL_SRC := sim/refmodel/lipper_model.cpp
REFMODEL_HDR := sim/refmodel/lipper_model.hpp

.PHONY: refmodel-test

$(TB_BUILD)/model_tests: $(REFMODEL_SRC) $(REFMODEL_HDR) sim/refmodel/tests/model_tests.cpp
	@mkdir -p $(TB_BUILD)
	$(CXX) $(TB_CXXFLAGS) -o $@ $(REFMODEL_SRC) sim/refmodel/tests/model_tests.cpp

refmodel-test: $(TB_BUILD)/model_tests
	@echo "refmodel-test: reference model unit tests"
	$(TB_BUILD)/model_tests

# Top-level testbench. The DUT is lipper_top once it exists. Cases marked
# standin or selftest check the testbench itself and always run on a second
# image built around the loopback stand-in.
TB_TOP_RTL    := $(wildcard rtl/top/lipper_top.sv)
TB_STANDIN    := sim/tb/stub/lipper_top_stub.sv
TB_STANDIN_CPP := sim/tb/stub/stub_sdram.cpp sim/tb/stub/stub_engine.cpp
ifeq ($(TB_TOP_RTL),)
TB_DUT     := $(TB_STANDIN)
TB_DUT_CPP := $(TB_STANDIN_CPP)
TB_DEFINES :=
else
TB_DUT     := $(RTL) $(wildcard sim/models/*.sv)
TB_DUT_CPP :=
TB_DEFINES := +define+TB_WITH_DUT
endif

TB_SV  := sim/tb/tb_dpi_pkg.sv sim/tb/radio_agent.sv sim/tb/sdram_agent.sv sim/tb/rgmii_agent.sv \
          sim/tb/commit_monitor.sv sim/tb/perf_monitor.sv sim/tb/tb_top.sv
TB_CPP := $(wildcard sim/tb/cpp/*.cpp) $(REFMODEL_SRC) sim/refmodel/refmodel_dpi.cpp $(TB_DUT_CPP)
TB_HDR := $(wildcard sim/tb/cpp/*.hpp) $(REFMODEL_HDR)
TB_JOBS ?= 3

# Verilator settings. Registers without reset start at zero as in the device,
# and --x-initial-edge gives every asynchronous reset its edge at time zero,
# so registers with one start at their reset value as after configuration.
# TB_TRACE=1 builds a separate image that dumps VCD (+vcd=FILE). An
# unconnected input port is still reported, because it leaves a unit dead in
# the image without failing any build.
TB_OPT    ?= -O2
TB_VFLAGS := --binary --timing -O2 --x-assign fast --x-initial fast --x-initial-edge -j 4 \
             --top-module tb_top -Wno-fatal -Wno-lint -Wwarn-PINMISSING -Wno-style -Wno-ZERODLY \
             --timescale 1ns/1fs
ifeq ($(TB_TRACE),1)
TB_OBJ    := $(TB_BUILD)/obj_trace
TB_VFLAGS += --trace +define+TB_TRACE
else
TB_OBJ    := $(TB_BUILD)/obj
endif
TB_SIM := $(TB_OBJ)/Vtb_top

# Build one image: $(call tb_verilate,folder,defines,dut files,extra C++)
define tb_verilate
	@mkdir -p $(1)
	verilator $(TB_VFLAGS) $(2) --Mdir $(1) -o Vtb_top \
	  -CFLAGS "-std=c++17 $(TB_OPT) -I$(CURDIR)/sim/refmodel -I$(CURDIR)/sim/tb/cpp" \
	  $(3) $(TB_SV) $(abspath $(TB_CPP) $(4)) > $(1)/verilator.log 2>&1 \
	  || (tail -40 $(1)/verilator.log; exit 1)
	@grep -E '^%(Warning|Error)' $(1)/verilator.log || true
endef

.PHONY: tb-build tb-short tb-full

$(TB_SIM): $(TB_SV) $(TB_DUT) $(TB_CPP) $(TB_HDR) mk/tb.mk
	@echo "tb-build: verilator, DUT from $(if $(TB_TOP_RTL),the RTL,the loopback stand-in)"
	$(call tb_verilate,$(TB_OBJ),$(TB_DEFINES),$(TB_DUT),)

ifeq ($(TB_TOP_RTL),)
TB_STANDIN_SIM := $(TB_SIM)
else
TB_STANDIN_SIM := $(TB_BUILD)/obj_standin/Vtb_top
$(TB_STANDIN_SIM): $(TB_SV) $(TB_STANDIN) $(TB_CPP) $(TB_STANDIN_CPP) $(TB_HDR) mk/tb.mk
	@echo "tb-build: verilator, loopback stand-in for the testbench self-checks"
	$(call tb_verilate,$(TB_BUILD)/obj_standin,,$(TB_STANDIN),$(TB_STANDIN_CPP))
endif

tb-build: $(TB_SIM) $(TB_STANDIN_SIM)

TB_RUN = sim/tb/run_cases.py --sim $(TB_SIM) --standin-sim $(TB_STANDIN_SIM) --jobs $(TB_JOBS) \
         --logs $(TB_BUILD)/logs

tb-short: tb-build
	$(TB_RUN) --suite short

# A full-length case runs for about 100 s, so one that takes 15 minutes has hung
tb-full: tb-build
	$(TB_RUN) --suite full --timeout 900

# Case runner on synthetic logs. TB_RUNNER names another runner to test.
.PHONY: tb-runner-test tb-known-fault
TB_RUNNER ?= sim/tb/run_cases.py

tb-runner-test:
	@echo "tb-runner-test: known-miss matching of $(TB_RUNNER)"
	python3 sim/tb/tests/run_cases_test.py --runner $(TB_RUNNER)

# Plant M7, which stops the abort of an exchange whose closing record was
# lost, and run closing_record_corrupt while it stays a listed known miss
tb-known-fault:
	@echo "tb-known-fault: a fault in a listed case's path must fail the suite"
	scripts/mutate.py run --ids M7 --jobs 1 --logs $(BUILD)/known-fault
