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
