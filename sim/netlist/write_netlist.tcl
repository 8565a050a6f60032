# Simulation netlist of the mapped design

yosys -import

read_json $::env(IN)

# Drop the scope records, they name hierarchy and drive nothing
delete t:\$scopeinfo

# Write the bidirectional pads back as BB. Yosys's TRELLIS_IO model tests T
# against z, which Verilator does not take, and BB of sim/models behaves the
# same for a driven T. Input and output pads are not expected.
select -assert-none t:TRELLIS_IO r:DIR!=BIDIR %i
setparam -unset DIR t:TRELLIS_IO
chtype -set BB t:TRELLIS_IO

# Rename the top module where both designs meet in one testbench
if {[info exists ::env(NAME)]} {
  yosys rename $::env(TOP) $::env(NAME)
}

write_verilog -noattr $::env(OUT)
