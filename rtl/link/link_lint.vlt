`verilator_config
// Package constants and address helpers serve every unit, so each unit uses
// only some of them, and the SDRAM address helpers use part of the handle
lint_off -rule UNUSEDPARAM -file "*lipper_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*lipper_pkg.sv"

// The simulation checks of the reset handshakes sample the resets in clocked
// blocks, which the synthesized logic never does
lint_off -rule SYNCASYNCNET -file "*link_rx_line.sv" -match "*rx_rst_n*"
lint_off -rule SYNCASYNCNET -file "*link_rx.sv" -match "*engine_rst_n*"
lint_off -rule SYNCASYNCNET -file "*link_rx_line.sv" -match "*ptr_rst_n*"
lint_off -rule SYNCASYNCNET -file "*link_tx.sv" -match "*_rst_n*"
