`verilator_config
// Package constants and address helpers serve every unit, so each unit uses
// only some of them, and the SDRAM address helpers use part of the handle
lint_off -rule UNUSEDPARAM -file "*lipper_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*lipper_pkg.sv"
