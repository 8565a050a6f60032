# Four-state conversion for Icarus

yosys -import

set top     $::env(TOP)
set out     $::env(OUT)
set sources $::env(RTL)
set datdir  [exec yosys-config --datdir]

# Read the primitives as black boxes, so that Icarus takes them from sim/models
read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v
read_slang -v $datdir/ecp5/cells_bb.v --top $top {*}$sources
hierarchy -check -top $top

# Turn processes into multiplexers and flip-flops, then parallel multiplexers
# into trees of two-input ones. Write_verilog prints a parallel multiplexer as
# a casez function, which takes its default input for an unknown select, so
# the tree is needed to carry the unknown to the output. No other pass is run,
# because opt, setundef and the mapping passes replace undefined bits with
# constants. proc ends with opt_expr -keepdc, which leaves every x bit as it is.
yosys proc
pmuxtree

# Write every module except the black boxes
write_verilog -noattr $out
