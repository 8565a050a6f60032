`verilator_config
// The shared package's SDRAM address helpers each use part of the handle,
// and most of its constants belong to other units
lint_off -rule UNUSEDSIGNAL -file "*/lipper_pkg.sv"
lint_off -rule UNUSEDPARAM -file "*/lipper_pkg.sv"
