`verilator_config
// Package constants and address helpers serve every unit, so each unit uses
// only some of them, and the SDRAM address helpers use part of the handle
lint_off -rule UNUSEDPARAM -file "*lipper_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*lipper_pkg.sv"

// Outputs of the units that the top level leaves open on purpose
lint_off -rule PINCONNECTEMPTY -file "*lipper_top.sv"

// Status of the I/O cells and units that no register reads yet
lint_off -rule UNUSEDSIGNAL -file "*lipper_top.sv" -match "*rx_clk_toggle*"
lint_off -rule UNUSEDSIGNAL -file "*lipper_top.sv" -match "*rx_gear_ready*"
lint_off -rule UNUSEDSIGNAL -file "*lipper_top.sv" -match "*rx_delay_cflag*"
lint_off -rule UNUSEDSIGNAL -file "*lipper_top.sv" -match "*link_up*"
lint_off -rule UNUSEDSIGNAL -file "*lipper_top.sv" -match "*fifo_high_water*"

// The cache takes the ECC result of each row, not of the completion
lint_off -rule UNUSEDSIGNAL -file "*lipper_top.sv" -match "*cpl_ecc_*"

// The simulation checks of the top level sample the engine reset
lint_off -rule SYNCASYNCNET -file "*lipper_top.sv" -match "*engine_rst_n*"

// The simulation checks of the link reset handshakes sample the resets in
// clocked blocks, which the synthesized logic never does
lint_off -rule SYNCASYNCNET -file "*link_rx_line.sv" -match "*rx_rst_n*"
lint_off -rule SYNCASYNCNET -file "*link_rx.sv" -match "*engine_rst_n*"
lint_off -rule SYNCASYNCNET -file "*link_rx_line.sv" -match "*ptr_rst_n*"
lint_off -rule SYNCASYNCNET -file "*link_tx.sv" -match "*_rst_n*"
