# lipper-ba synthesis for the ECP5-85

yosys -import

set top      $::env(TOP)
set out      $::env(OUT)
set sources  $::env(RTL)
set datdir   [exec yosys-config --datdir]

# Read primitives and sources. read_slang needs the black boxes as a library
# as well, or it drops the PLL parameters.
read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v
read_slang -v $datdir/ecp5/cells_bb.v --top $top {*}$sources

# Map to the device
synth_ecp5 -nowidelut -top $top -json $out.json
tee -o $out.stat.txt stat
