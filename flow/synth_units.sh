#!/usr/bin/env bash
# Synthesis of the top level from separately synthesized units
#
# ABC9 takes about 16 minutes on the flattened design but under two on its
# largest unit, so every unit is synthesized alone, side by side, and the top
# level is mapped with the units as black boxes and then stitched and
# flattened. No logic is optimized across a unit boundary.
set -euo pipefail

out=$1
jobs=${SYNTH_JOBS:-8}
mkdir -p "$out/units"
datdir=$(yosys-config --datdir)
read_cells="read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v"
read_sv="read_slang -v $datdir/ecp5/cells_bb.v"

# Units: netlist name, module, parameter overrides, instances in lipper_top
units=(
  "session_cache session_cache - u_cache"
  "sdram_subsystem sdram_subsystem - u_sdram"
  "host_port host_port - u_host"
  "link_supervisor link_supervisor - u_supervisor"
  "link_rx link_rx - gen_radio[0].u_link_rx,gen_radio[1].u_link_rx,gen_radio[2].u_link_rx,gen_radio[3].u_link_rx"
  "link_tx link_tx - gen_radio[0].u_link_tx,gen_radio[1].u_link_tx,gen_radio[2].u_link_tx,gen_radio[3].u_link_tx"
)
for r in 0 1 2 3; do
  units+=("window_unit_r$r window_unit RADIO=$r gen_radio[$r].u_window")
  units+=("trigger_ba_r$r trigger_ba RADIO=$r gen_radio[$r].u_trigger")
done

# Synthesize every unit alone
synth_unit() {
  local name=$1 module=$2 params=$3
  local overrides=""
  [ "$params" != "-" ] && overrides="-G $params"
  yosys -q -l "$out/units/$name.log" -p "$read_cells; $read_sv --top $module $overrides $RTL; \
    synth_ecp5 -nowidelut -top $module; rename $module ${name}__unit; \
    write_json $out/units/$name.json; tee -q -o $out/units/$name.stat stat"
  echo "synth: unit $name done"
}
export -f synth_unit
export out read_cells read_sv RTL
printf '%s\n' "${units[@]}" | cut -d' ' -f1-3 | xargs -P "$jobs" -L 1 bash -c 'synth_unit "$0" "$1" "$2"'

# Map the top level around the units, then stitch and flatten
blackboxes=""
for unit in "${units[@]}"; do
  module=$(echo "$unit" | cut -d' ' -f2)
  case " $blackboxes " in *" $module "*) ;; *) blackboxes="$blackboxes $module" ;; esac
done
bbargs=$(for module in $blackboxes; do echo -n "--blackboxed-module $module "; done)
map=""
for unit in "${units[@]}"; do
  read -r name module params instances <<< "$unit"
  map="$map $name:$instances"
done
echo "synth: top level"
yosys -q -l "$out/top_read.log" -p "$read_cells; $read_sv --top lipper_top $bbargs $RTL; proc; delete =A:blackbox =A:whitebox; \
  write_json $out/top_read.json"
python3 flow/stitch_units.py stub "$out/top_read.json" "$out/units" "$out/top_stub.json" $map
yosys -q -l "$out/top_glue.log" -p "$read_cells; read_json $out/top_stub.json; \
  synth_ecp5 -nowidelut -top lipper_top; write_json $out/top_glue.json"

# Put the unit netlists in place of the black boxes and flatten
python3 flow/stitch_units.py fill "$out/top_glue.json" "$out/units" "$out/top_filled.json" $map
yosys -q -l "$out/lipper_top.log" -p "read_json $out/top_filled.json; hierarchy -top lipper_top; \
  flatten; opt_clean; select -assert-none t:*__unit $(for module in $blackboxes; do echo -n "t:$module "; done); \
  write_json $out/flat.json; tee -q -o $out/lipper_top.stat.txt stat"
python3 flow/stitch_units.py names "$out/flat.json" "${LPF:-constraints/lipper.lpf}" "$out/lipper_top.json"

grep -E "^\s+[0-9]+\s+(LUT4|CCU2C|TRELLIS_FF|DP16KD|TRELLIS_DPR16X4|EHXPLLL)$" "$out/lipper_top.stat.txt" | tail -6
