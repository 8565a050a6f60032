# lipper-ba

lipper-ba is the FPGA image of a block-ack and retry offload engine for
four-radio Wi-Fi 7 access points, on an ECP5-85 (LFE5U-85F, speed grade 8,
CABGA381). It takes MPDU status records and trigger schedules from four radios
over 1.2 Gb/s LVDS links, keeps 8,192 station/TID windows in a 32-bit SDR
SDRAM behind a 512-line session cache, returns the block-ack contents of every
trigger-based exchange and a retry list to each radio, and is managed by a
host over RGMII. All RTL is SystemVerilog.

## Test command

```
make test
```

It runs lint (Verilator and Yosys read_slang), the pin check and its planted
faults, the reference model's unit tests, the short top-level testbench cases
against the reference model, the planted-fault check, synthesis of the whole
design with `synth_ecp5 -nowidelut` and packing with `nextpnr-ecp5
--pack-only`. CI runs it through `.ci/run`, which installs what it uses.

Full-size runs stay outside CI:

| Command | What it runs |
|---|---|
| `make model` | the Murphi protocol models |
| `make release` | full-length testbench cases, coverage, the netlist smoke test, the four-state run, place and route on four seeds, packing |
| `make pnr` | place and route of the committed seed |

Tools: Yosys 0.69 with read_slang, nextpnr-ecp5 0.11.1, ecppack, Verilator
5.046, Icarus Verilog 13, the Trellis database, and rumur from Debian's
packages. `build/` holds every result and is never committed.

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | link format, window record and rules, ordering, cache, SDRAM, exchanges, host port, link loss, resets, load and budgets |
| doc/interface.rst | ports and registers at the boundary, where requests meet |
| doc/design_review.rst | faults found in the plan, their fixes and the tests that cover them |
| doc/microarchitecture.rst | unit split and internal interfaces |
| doc/pinout.rst, doc/timing_budgets.rst | pin, bank and clock plan, interface timing budgets |
| doc/protocol_models.rst | the Murphi models, what they cover and what they leave out |
| doc/verification.rst | testbench, reference model and cases |

## Status

This section is rewritten at every landing with the commit its figures come
from.
