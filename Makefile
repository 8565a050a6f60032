# lipper-ba build

BUILD ?= build
export BUILD

# Packages first, then every unit
RTL_PKG   := $(wildcard rtl/pkg/*.sv) $(filter-out rtl/pkg/%,$(wildcard rtl/*/*_pkg.sv))
RTL_UNITS := $(filter-out $(RTL_PKG),$(wildcard rtl/*/*.sv))
RTL       := $(RTL_PKG) $(RTL_UNITS)
export RTL

.PHONY: all help
all: help

help:
	@echo "make test      lint, short testbench cases, synthesis and packing (CI)"
	@echo "make model     protocol models (outside CI)"
	@echo "make release   full-length runs, coverage, netlist and four-state runs, four place-and-route seeds"

include $(sort $(wildcard mk/*.mk))
