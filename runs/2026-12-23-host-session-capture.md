# Host port: session registers taken at the command, DELAY_STEP refusal

The host session probe of the same day showed that a write of SESS_HANDLE
while a row read waited for its wake changed the command. The sequencer built
every reissue from the session registers as they were then and compared wakes
with the present SESS_HANDLE, so the command could stay busy until an engine
reset. The register block now takes SESS_HANDLE, SESS_KEY, SESS_PARAMS and
SESS_WINSTART into a command copy at the SESS_CMD write, and the request, its
reissue and the wake compare read only that copy. The high-water SN of an
open is formed from WinStart at the same write, so its register beside
SESS_WINSTART is gone. SESS_DATA0-7 now have the engine reset.

A DELAY_STEP write that names a lane of a radio whose delay request runs is
decoded as busy and answered 0xE3, and nothing is written. The host port
takes `delay_busy` from the top level and registers it once. The tap counts
in the top level are held at 0 and 127 and are reset by `rst_n` alone,
through a `reset_sync` of their own in the engine domain, because the
engine reset also follows PLL C's lock and an engine reset leaves the DELAYF
settings in place.

## Probe

The probe of the host session record was extended and run in a copy of the
host unit testbench (not committed), on the new RTL and on the RTL before
the change. It reads SESS_DATA after the engine reset of the reset cases,
writes all four session registers while a row read of handle 0x777 waits
for its wake, then opens with the new values, and sends DELAY_STEP writes
with radio 2 busy.

    probe: SESS_DATA after engine reset: 00000000 00000000 ... 00000000
    probe: SESS_CMD 00020503, cache requests 2
    probe: request 3 kind 4 handle 0777 aid 123 tid 3 row 5
    probe: request 4 kind 4 handle 0777 aid 123 tid 3 row 5
    probe: open handle 0555 aid 456 tid 7 role 1 size 2 retry 2 mask 5 winstart abc high abb
    probe: statuses ... op:'he3, addr:'h30, data:'h110 ... op:'he3, addr:'h30, data:'h120 ...
    tb_host: PASS

The RTL before the change failed 23 of the probe's checks: SESS_DATA kept
the row of the last read over the engine reset, the row read stayed busy
(SESS_CMD 00010503) after one request, and both steps of the busy radio
were answered 0x82.

The tap count block was copied out of `lipper_top.sv` by a script into a
small testbench (not committed). 130 up steps leave lane 0 at 127, a down
step at 0 leaves 0, an engine reset alone keeps the counts and a board reset
clears them. The block before the change wrapped to 2 and to 127 and lost
the counts at the engine reset. A step sent with `delay_busy` high stops the
run on the top level's simulation check.

## Size and timing

`make host-timing` on the RTL before the change (aec8c16) and after it, and
`make unit-size` after it, whose host_port row agrees with the host-timing
synthesis.

| host_port | Before | After |
|---|---|---|
| LUT4 | 3,342 | 3,325 |
| CCU2C | 588 | 586 |
| TRELLIS_FF | 3,155 | 3,212 |
| DP16KD | 3 | 3 |
| host_clk, seed 1 / 2 (MHz) | 182.88 / 168.35 | 180.47 / 174.31 |
| engine_clk, seed 1 / 2 (MHz) | 142.69 / 142.84 | 132.01 / 138.99 |

The command copy holds 65 flip-flops and `delay_busy` four. Every target
passes (167 MHz and 120 MHz). The worst engine path is inside the counter
block on both seeds before and after, from the slot registers into the
pending sum (`u_regs.u_counters.s1_add`), whose RTL did not change. A count
of LUT4 levels in the two synthesized netlists (a script over
`flow/netlist_graph.py`, not committed) gives no added level on any register
of the register block. The access stage that takes the decoded status went
from 9 to 8 levels, the bus answer stays at 8, the sequencer at 7, and the
command copy takes 2. The counter block's `s1_add` went from 8 to 9 levels
in the new synthesis, and the worst engine path of seed 1 (7.57 ns, 2.02 ns
logic and 5.56 ns routing) ends there.

## Not run

The top-level testbench has no case that steps the receive delay, so the
refusal and the top level's check were run only in the unit copies above.
The routed top level was not run.
