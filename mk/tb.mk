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

# Top-level testbench: the loopback stand-in until the top level exists
TB_TOP_RTL := $(wildcard rtl/top/lipper_top.sv)
ifeq ($(TB_TOP_RTL),)
TB_DUT     := sim/tb/stub/lipper_top_stub.sv
TB_DUT_CPP := sim/tb/stub/stub_sdram.cpp sim/tb/stub/stub_engine.cpp
TB_DEFINES :=
else
TB_DUT     := $(RTL) $(wildcard sim/models/*.sv)
TB_DUT_CPP :=
TB_DEFINES := +define+TB_WITH_DUT
endif

TB_SV  := sim/tb/tb_dpi_pkg.sv sim/tb/radio_agent.sv sim/tb/sdram_agent.sv sim/tb/rgmii_agent.sv \
          sim/tb/commit_monitor.sv sim/tb/tb_top.sv
TB_CPP := $(wildcard sim/tb/cpp/*.cpp) $(REFMODEL_SRC) sim/refmodel/refmodel_dpi.cpp $(TB_DUT_CPP)
TB_HDR := $(wildcard sim/tb/cpp/*.hpp) $(REFMODEL_HDR)
TB_SIM := $(TB_BUILD)/obj/Vtb_top
TB_JOBS ?= 3

.PHONY: tb-build tb-short tb-full

$(TB_SIM): $(TB_SV) $(TB_DUT) $(TB_CPP) $(TB_HDR) mk/tb.mk
	@mkdir -p $(TB_BUILD)/obj
	@echo "tb-build: verilator, DUT from $(if $(TB_TOP_RTL),the RTL,the loopback stand-in)"
	verilator --binary --timing -O2 -j 4 --top-module tb_top -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1fs $(TB_DEFINES) --Mdir $(TB_BUILD)/obj -o Vtb_top \
	  -CFLAGS "-std=c++17 -O2 -I$(CURDIR)/sim/refmodel -I$(CURDIR)/sim/tb/cpp" \
	  $(TB_DUT) $(TB_SV) $(abspath $(TB_CPP)) > $(TB_BUILD)/verilator.log 2>&1 \
	  || (tail -40 $(TB_BUILD)/verilator.log; exit 1)

tb-build: $(TB_SIM)

tb-short: $(TB_SIM)
	sim/tb/run_cases.py --sim $(TB_SIM) --jobs $(TB_JOBS) --logs $(TB_BUILD)/logs --suite short

tb-full: $(TB_SIM)
	sim/tb/run_cases.py --sim $(TB_SIM) --jobs $(TB_JOBS) --logs $(TB_BUILD)/logs --suite full
