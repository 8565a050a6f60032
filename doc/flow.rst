Place and route flow and sign-off checks
========================================

The design is synthesized by Yosys (``read_slang``, ``synth_ecp5
-nowidelut``) and placed and routed by nextpnr-ecp5 0.11 for the LFE5U-85F,
speed grade 8, CABGA381. Every run leaves its files in one folder, which four
scripts in ``flow/`` judge: a timing summary, a hold check, a clock crossing
check and a placement picture. nextpnr checks setup inside each clock and
hold only between clocks it sees as related, so the hold and crossing checks
close the rest.

Running the flow
----------------

You run synthesis and one place-and-route seed with::

   make synth
   make pnr            # the committed seed in flow/seed
   make pnr SEED=23    # any other seed

``flow/synth_units.sh`` writes ``build/synth/lipper_top.json``, and
``flow/pnr.sh`` places and routes it into ``build/pnr/seed<N>/`` with the LPF
and ``flow/edge_clocks.py``, then runs the four scripts. Each script runs even
when one before it has failed, and a non-zero exit of nextpnr or of any
script fails the run. Outputs of an earlier run in the folder are removed
first. nextpnr is stopped when its
placement has not reached the router after ``PNR_PLACE_TIMEOUT`` seconds
(default 2700) or the run passes ``PNR_TIMEOUT`` (default ``3h``), and the
run then leaves ``stopped.txt`` with the reason and fails. The placement
limit is there because nextpnr 0.11.1 computes the legaliser's attempt limit
per cell in a 32-bit ``int``, which can overflow so that a cell that cannot
be placed stalls the run.

A release runs four seeds side by side with ``make pnr-seeds``.
``flow/pnr_seeds.sh`` runs the committed seed and three of seeds 11, 23, 37
and 1, at most ``PNR_JOBS`` (default 4) at a time, and writes one table of all
four to ``build/pnr/seeds.txt``, in this form:

.. code-block:: text

   clock              target      seed 1     seed 11     seed 23     seed 37
   engine_clk          90.00     52.69 F     51.88 F     54.93 F     50.69 F
   rx_clk[0]          150.00    127.96 F    121.88 F    119.52 F    135.35 F
   hold check                       pass        pass        pass        pass
   cdc check                        fail        fail        fail        fail
   result                         missed      missed      missed      missed
   seeds meeting every clock: 0 of 4 (committed seed met: 0)

``F`` marks a clock below its target. A seed is met only when its summary
ends with ``result: met`` and both the hold and the crossing check ran and
passed. A missing or unparsed summary is not met, and a stopped seed shows
``stopped`` with its reason under the table. The target passes only when the
committed seed and at least one other are met. No seed is run with
``--timing-allow-fail`` or ``--lpf-allow-unconstrained``, and nextpnr's
``set_false_path`` is not used because it has no effect.

===================  ==========================  ===================================
File                 Written by                  Contents
===================  ==========================  ===================================
``report.json``      nextpnr ``--report``        achieved and target frequency per
                                                 clock, utilization, critical paths
``nextpnr.log``      nextpnr ``--log``           the full log, with the final ``Max
                                                 frequency`` line of every clock
``routed.json``      nextpnr ``--write``         the routed netlist with the
                                                 placement (``NEXTPNR_BEL``) of
                                                 every cell
``routed.sdf``       nextpnr ``--sdf``           minimum and maximum cell and
                                                 interconnect delays, setup and hold
                                                 figures
``hold_report.txt``  ``flow/hold_check.py``      hold slack per clock and the worst
                                                 paths
``cdc_report.txt``   ``flow/cdc_check.py``       every clock crossing and its
                                                 synchronizer
``summary.txt``      ``flow/timing_summary.py``  the verdict of the run
``placement.png``    ``flow/placement_png.py``   the placement by unit
===================  ==========================  ===================================

The hold and crossing checks need ``routed.sdf``. You run the scripts by hand
in this order, so that the summary takes in the checks::

   python3 flow/hold_check.py build/pnr/seed1
   python3 flow/cdc_check.py build/pnr/seed1
   python3 flow/timing_summary.py build/pnr/seed1
   python3 flow/placement_png.py build/pnr/seed1/routed.json build/pnr/seed1/placement.png

Every script takes ``--lpf`` (default ``$LPF``, else
``constraints/lipper.lpf``) for the clock names and frequencies, and exits
with 0 on a pass, 1 on a failure and 2 when a file, section or line cannot be
read or the script stops on an unexpected error, which is never a pass. The
hold and crossing checks remove their earlier report when they start and,
when they stop on an error, still write one that ends with the error and
``result: fail``.

The design is placed by the heap placer with no region or fence.
``flow/edge_clocks.py`` runs in nextpnr after packing (``--pre-place``) on
every run. It checks the edge clock of every bank against the Pin, clock and
reset plan (Edge clocks and dividers) and stops the run with ``edge_clocks:
ERROR`` on any difference. It runs after the edge clocks are routed, so it
can check nextpnr's assignment but not choose it. The routing demand is drawn
by ``flow/wire_map.py <routed.json> <png>``, which counts the general routing
wires each tile uses, and ``flow/route_progress.py <nextpnr.log>...``
tabulates router1's arcs left over time.

Timing summary
--------------

``timing_summary.py <folder>`` reads ``report.json``, ``nextpnr.log`` and the
``FREQUENCY`` statements of the LPF. Every constrained clock is looked up in
the report under the names nextpnr gives a promoted or buffered clock net
(``$glbnet$``, ``$TRELLIS_IO_IN``). It prints one row per clock:

========================  ==========================================================================================================================  ============================
Result                    Meaning                                                                                                                     Verdict
========================  ==========================================================================================================================  ============================
``PASS``, ``FAIL``        achieved against target, slack in ns at the target period                                                                   ``FAIL`` misses the run
``no interior paths``     nextpnr matched the constraint and names the clock, but no register path lies inside it                                     passes, listed
``no registers``          the constrained net only reaches PLL, divider, edge clock or I/O logic edge clock inputs (``clk_25m`` feeds the PLLs only)  passes, listed with the pins
                                                                                                                                                      it reaches
``FAIL (not in report)``  any other constrained clock nextpnr did not time                                                                            misses the run
``(not in LPF)``          a clock nextpnr timed that the LPF does not name                                                                            misses the run if it fails
                                                                                                                                                      its derived target
========================  ==========================================================================================================================  ============================

A constraint that nextpnr dropped because its net does not exist, and any
hold or minimum-delay error that nextpnr reports, also miss the run. The
summary then lists the main resources and the worst paths of the report, each
with its start and end cell and top-level unit. Paths between two clocks are
marked, because nextpnr reports their delay but does not check them. Last, it
takes in ``hold_report.txt`` and ``cdc_report.txt``, both of which must be
there. A report that is absent, empty or does not end with a ``result:`` line
(as one cut short by a crash) is shown as ``missing`` and misses the run. A
report older than ``routed.json`` belongs to an earlier run and stops the
summary with exit code 2. The summary ends with ``result: met`` only when
every clock passes and both checks report ``result: pass``, otherwise with
``result: missed``. The setup analysis behind it is
nextpnr's own: single-corner, with zero delay on the primary and edge clock
trees, pad paths unconstrained and paths between unrelated clocks unchecked.

Hold check
----------

``hold_check.py <folder>`` checks every register-to-register path inside one
clock for hold, from the minimum delays of ``routed.sdf`` and the connections
and placement of ``routed.json``. Registers are the slice flip-flops, the
write ports of LUT RAM, both ports of every DP16KD and the fabric pins of the
I/O logic, each with the hold figure that the SDF gives for the pin.

The clock of a register pin is traced back through DCCA, ECLKSYNCB, edge
clock buffers and single-input LUTs to its root: an input pin, a PLL output,
a divider output or a register. Two pins with the same root are one clock.
The trace keeps every interconnect and cell delay on the way, so a clock that
reaches some registers through fabric arrives late at them, as in the device.
For each endpoint the check first bounds the slack with the earliest arrival
from any launch register of the same clock::

   slack = launch clock (min) + clock to output (min) + data path (min)
           - capture clock (max) - hold - network skew

An endpoint whose bound is negative, and the endpoints that could hold the
worst slack of their clock, are then redone launch register by launch register
with the common part of the two clock paths removed. Only these exact figures
are reported as violations.

nextpnr gives the primary and edge clock networks zero delay, so the check
takes these *assumed* skews between two sinks of one network in different
tiles, set in ``hold_check.py``, until the device data sheet's figures replace
them:

========================================  ==========================================
Network                                   Assumed skew, ns
========================================  ==========================================
Primary clock (DCCA and the global tree)  0.30
Edge clock                                0.15
========================================  ==========================================

Two sinks in one tile share their branch and get no skew. When the capture
register hangs on a network that the launch register does not, the insertion
delay of that network decides the slack, and no figure for it exists, so the
check reports the path as ``unbounded`` and fails. Launch on the network and
capture on fabric is safe with zero insertion delay. nextpnr's own hold
report is not enough: on the ``hold_skew`` test design it misses the hazard
that this check finds.

What it does not cover:

* I/O logic (IDDRX2F, ODDRX2F, DELAYF) is checked at its fabric pins only,
  with nextpnr's placeholder figures (hold 0, setup 0.1 ns, clock to output
  0.5 ns). The gearing transfer and the pad side belong to the interface
  budgets.
* Paths between two roots, including CLKOP and CLKOS of one PLL, which belong
  to the crossing check.
* Falling-edge registers and inverted clocks, which are compared as if both
  edges were rising, pessimistic by half a period.
* Corners. The SDF minimum delays are nextpnr's single set, without a derate,
  and the slice data-input figures (setup 0, hold 0.21 to 0.23 ns) are taken
  as the database gives them.

Clock crossing check
--------------------

``cdc_check.py <folder>`` reads ``routed.json`` (or a synthesized netlist with
``--netlist``) and lists every clock crossing: a register input whose logic
cone contains a register, a block RAM output or a LUT RAM output of another
clock root. Clock names come from the LPF ``FREQUENCY`` constraints on any
net of the clock path, else from the root net. A block RAM pin belongs to the
clock of its port, except in the 36-bit mode, where port A writes through
``DIA`` and ``DIB`` and port B reads through ``DOA`` and ``DOB``.

A PLL (``EHXPLLL``) takes part as well. Its ``LOCK`` and ``INTLOCK`` outputs
change with no clock, so each is a launch point of its own, shown as ``PLL
lock``, and must reach every register through a synchronizer. Its control
inputs (``PHASESTEP``, ``PHASEDIR``, ``PHASESEL0``, ``PHASESEL1``,
``PHASELOADREG``, ``STDBY``, ``PLLWAKESYNC``, ``RST`` and the ``ENCLK`` pins)
are capture points in the domain of its reference clock ``CLKI``. Every
crossing must end in one of these:

=============================================================  ============================
Synchronizer                                                   Recognised by
=============================================================  ============================
``sync_bits``                                                  a flip-flop from
                                                               ``rtl/common/sync_bits.sv``
                                                               whose output net is
                                                               ``meta``, fed directly by
                                                               exactly one register of the
                                                               other clock
``pulse_sync``                                                 the same, where the
                                                               synchronizer is the
                                                               ``u_sync`` instance of a
                                                               ``pulse_sync``
``async_fifo gray pointer``, ``link_frame_fifo gray pointer``  the same, where the
                                                               synchronizer is the
                                                               ``u_rd2wr`` or ``u_wr2rd``
                                                               instance of an
                                                               ``async_fifo`` or
                                                               ``link_frame_fifo``
``reset_sync``                                                 the asynchronous reset pin
                                                               of a flip-flop from
                                                               ``reset_sync.sv``
``gear_sync start-up reset``                                   the reset pin of an I/O
                                                               logic cell driven directly
                                                               by a register of
                                                               ``gear_sync.sv``, which
                                                               releases it while the edge
                                                               clock is stopped
``PLL control register``                                       a PLL control input driven
                                                               directly by exactly one
                                                               flip-flop, with no logic
                                                               between
``req/ack handshake data``                                     a flip-flop that takes a
                                                               register of the other clock,
                                                               directly or through a
                                                               multiplexer, and whose
                                                               inputs reach, within three
                                                               register stages of its own
                                                               clock, the output register
                                                               of a ``sync_bits`` fed from
                                                               that other clock (the
                                                               snapshot of the link
                                                               statistics and the delay
                                                               line request)
``async_fifo memory read``                                     the read path of a LUT RAM
                                                               inside an ``async_fifo``
``<module> block RAM``, ``dual-clock block RAM``               a block RAM whose two ports
                                                               run on two clocks, named
                                                               after the module that owns
                                                               it (``bram_2clk_outreg``,
                                                               ``link_frame_fifo``), or a
                                                               LUT RAM read in another
                                                               clock than it is written
=============================================================  ============================

Any other crossing, and any logic or second source ahead of a ``meta``
flip-flop or a PLL control input, is listed as ``UNSYNCHRONIZED`` and fails
the check.

Every crossing with a routed path between two registers is then bounded. The
latest arrival at the capture pin, from the launch clock, clock-to-output,
cell and interconnect delays of ``routed.sdf`` and relative to the earliest
capture clock, is compared with one period of the destination clock (Interface
timing budgets, Clock crossings). The release of a ``reset_sync`` is listed
with its delay but has no bound, and the memories are listed as ``inside the
memory``. A crossing from ``PLL lock`` has no launch clock and is listed as
``asynchronous, no bound``. A PLL control register is bounded against one
period of the reference clock. Each multi-bit ``sync_bits`` group is also
bounded in skew: the spread of the arrivals at its ``meta`` flip-flops (latest
maximum minus earliest minimum, plus the assumed network skew of each side
whose bits span more than one tile) must be below the shorter of the two clock
periods. A group of lock bits gets no such bound, because each bit is an event
of its own PLL. Without an SDF, or without a frequency for either clock, a
crossing is not bounded and the check fails.

In the 36-bit mode nextpnr gives ``DOA`` only a clock-to-output arc from
``CLKA``, also where port B reads through it, so the read path of a
dual-clock block RAM is not timed by nextpnr at all. The check times these
paths itself. The latest arrival at every register of the read clock that
``DOA`` reaches, with the ``CLKA`` figure and the setup of the capture pin,
must be below the read clock period, and the earliest arrival must leave a
positive hold slack after the hold figure and the assumed primary clock skew.
Any other path is reported as ``MISSED`` and fails. The hold check leaves
these paths out. The crossings of the design are listed in the Pin, clock and
reset plan (Clock crossings).

The check sees structure, not behaviour. It does not show that a pointer is
gray coded, that pulses into ``pulse_sync`` are four destination cycles apart,
that handshake data is held while the request is high, that resets are
released in order, that ``PHASEDIR`` is set before ``PHASESTEP`` rises, or
that the pointer protocol of a dual-clock block RAM guards its data. It does
not see that ``gear_sync`` stops the edge clock around the release of the
gearing reset. It treats every pair of roots as unrelated, and paths from and
to pins belong to the interface budgets.

Placement picture
-----------------

``placement_png.py <routed.json> <picture.png>`` draws a 600 by 600 pixel
picture of the die, 4 by 5 pixels per tile, in the colour of the top-level
unit with the most cells in that tile. The unit is the first level of the
cell's name (``u_cache``), or the level below a ``gen_radio[r]`` block, so
that the four radios share one colour per unit (``u_link_rx``). Other cells
are grey. A legend gives each unit's colour and cell count. The file is
written with Python's ``zlib`` and ``struct`` only and stays under 100 kB.

Netlist checks
--------------

Three scripts read the unit netlists that ``make synth`` leaves in
``build/synth/units/``, without place and route::

   make unit-size
   make cache-levels        # CACHE_LEVEL_LIMIT=7 unless set
   make unit-boundaries
   make netlist-checks-test

They exit with 0 on a pass, 1 on a failure and 2 when a netlist, a module, a
cell type or a file they need cannot be read. None of them is part of CI.
``unit-size`` needs a second synthesis of the cache (about 4 minutes), and
the others take seconds.

Size by unit
~~~~~~~~~~~~

``flow/unit_size.py`` counts the LUT4, CCU2C, LUT RAM (``TRELLIS_DPR16X4``),
flip-flop and block RAM (``DP16KD`` and ``PDPW16KD``) cells of every unit
netlist and sets them beside the estimate rows of the requirements (The
parts). The LUTs column counts two LUT4 for each CCU2C. A cell of any other
type stops the script. The table judges nothing, because the estimate is not
a target. Each estimate row stands for these units:

.. list-table::
   :header-rows: 1

   * - Estimate row
     - Units
   * - Link receiver, link transmitter
     - ``link_rx`` and ``link_tx``, four of each from one netlist
   * - Window datapath
     - ``window_unit_r0`` to ``_r3``, and ``record_plan``, ``row_prepare``
       and ``row_modify`` inside the cache (one shared copy)
   * - Trigger tracker and block-ack builder
     - ``trigger_ba_r0`` to ``_r3``
   * - Session cache
     - ``session_cache`` less the four modules above and below
   * - Prefetch, eviction, writeback merge, ECC
     - ``line_engine``
   * - SDRAM controller
     - ``sdram_subsystem``, which also holds the line buffers and the ECC
   * - Host port
     - ``host_port``
   * - Clock, reset and link supervisor
     - ``link_supervisor`` and the top level (``top_glue.json``: clocks, I/O
       cells and glue), whose PLL, I/O and clock cells are left out

The window datapath and the line engine are flattened into the cache's unit
netlist, so the target synthesizes ``session_cache`` a second time with these
four modules kept apart (``read_slang --keep-hierarchy`` and the
``keep_hierarchy`` attribute) and subtracts their cells from the flat unit
netlist. Whatever flattening gains or loses across their boundaries falls in
the session cache row, and the generated text states the size of that error.
The last row is the stitched design (``lipper_top.stat.txt``).
``make unit-size`` writes ``build/netlist/unit_size.rst``, and the copy below
must be replaced when the RTL changes.

.. include:: unit_size.rst

LUT levels of the session cache
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/cache_levels.py`` counts the largest number of cells on any path
through the cache's unit netlist. A LUT4, a CCU2C and a LUT RAM read count
one level each, and so does every CCU2C along a carry chain, which overstates
carry paths. Paths start at flip-flops, block RAM outputs, LUT RAM contents
and input ports, and end at every flip-flop input but the clock, the inputs
of block RAM, the write pins of LUT RAM and output ports.

A register is placed in a pipeline stage by its name, with the table at the
top of the script. A register named after a stage holds the operation in that
stage (``s2``, ``s2_class``), so the path from an S2 register into an S3
register is S2's work. The state that S2 reads and writes (directory walk,
overflow lines, free lists, grace list, rows in flight) counts as S2, the
action register as the line engine, and each memory is a group of its own.
Synthesis leaves about a fifth of the cache's flip-flops without their RTL
name. Such a flip-flop is placed by the ``always_ff`` block that its ``src``
attribute gives, in the stages of the registers that block assigns. Where
these are several, the net at its D input can pick one (``s2 <= s1d``), and
otherwise the group carries all of them (``S1b/S1c/S1d/S2``). A register that
matches no entry is listed as ``unassigned``.

For every pair of start and end stage the script prints the deepest path, the
number of end pins over the limit and the path itself, with the net name after
every cell, and fails when any pair exceeds ``--limit``. The full report goes
to ``build/netlist/cache_levels.txt``. Levels are not delays, because most of
a routed engine path is routing.

Registered unit boundaries
~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/unit_boundaries.py`` checks every output bit of the fourteen engine
unit netlists (``session_cache``, ``window_unit_r*``, ``trigger_ba_r*``,
``sdram_subsystem``, ``host_port``, ``link_rx``, ``link_tx`` and
``link_supervisor``). A bit passes when it comes straight from a flip-flop,
from a block RAM output in ``OUTREG`` mode, from an input port or from a
constant. Every other output is listed by port with its bits, drivers, depth
and the registers and inputs behind it, on every port of
``sdram_subsystem`` too. ``flow/unit_boundaries.allow`` lists the outputs that
may stay unregistered, one a line: a unit, a port (both may hold ``*``) and
the reason. An entry without a reason stops the check with exit code 2, and
an entry that matches no unregistered output fails it. The list is empty. The
check sees outputs only, one unit at a time, so input paths, paths through
two units and the clock domains of the ports are outside it.

Tests of the netlist checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make netlist-checks-test`` runs ``flow/tests/netlist_tests.py`` on small
netlists from ``flow/tests/designs/``:

.. list-table::
   :header-rows: 1

   * - Case
     - Design or input
     - Expected
   * - deep chain
     - ``deep_chain.v``, ten LUT4 from an S2 to an S3 register, two from
       S4 to S5, and a LUT4, two CCU2C and a LUT RAM read from S5 to S6
     - exit 1 at limits 7 and 9 with 10, 2 and 4 levels, exit 0 at 10
   * - loop, missing netlist
     - ``comb_loop.v``, a file that does not exist
     - exit 2
   * - combinational outputs
     - ``comb_out.sv``, a ready from a register and an input and a level
       from an adder
     - exit 1 with exactly these two ports listed
   * - allow list
     - both ports allowed, then a third entry that matches nothing, then an
       entry without a reason
     - exit 0, then 1 with ``STALE ALLOW ENTRY``, then 2
   * - size table
     - small netlists in place of every unit and part
     - exit 0 and a table
   * - missing unit, multiplier
     - ``link_tx.json`` removed, a ``host_port.json`` with a MULT18X18D
     - exit 2


Tests
-----

``make flow-test`` (in CI) synthesizes and places the small designs in
``flow/tests/designs/`` and the clock plan wrapper ``tests/pins/io_plan_top.sv``
with the heap placer, runs each script, on doctored copies of a run too, and
fails unless every result is the expected one.

========================================  =============================================================================================================================================================  ============================
Case                                      Design or input                                                                                                                                                Expected
========================================  =============================================================================================================================================================  ============================
met design                                ``pipeline`` at 100 MHz, with the hold and crossing checks run first                                                                                           summary exit 0, ``result:
                                                                                                                                                                                                         met``
missed design                             ``pipeline`` at 500 MHz                                                                                                                                        summary exit 1
dropped constraint                        ``FREQUENCY`` on a net that does not exist                                                                                                                     summary exit 1
missing report, unparsed log line         ``report.json`` removed, a ``Max frequency`` line garbled                                                                                                      summary exit 2
clock missing from report                 LPF of another design                                                                                                                                          summary exit 1
two-clock design                          ``cdc_sync``, with a handshake snapshot and a 36-bit block RAM                                                                                                 hold exit 0, crossings exit
                                                                                                                                                                                                         0 with every synchronizer
                                                                                                                                                                                                         named and bounded, summary
                                                                                                                                                                                                         ``result: met``
fabric clock hazard                       ``hold_skew``, capture clock through six LUTs                                                                                                                  hold exit 1 on the launch to
                                                                                                                                                                                                         capture path
doctored late clock                       1.5 ns added to one primary clock pin of ``pipeline``                                                                                                          hold exit 1 at that register
unparsed or missing SDF                   a garbled ``IOPATH`` line, ``routed.sdf`` removed                                                                                                              hold exit 2
unsynchronized bus                        ``cdc_unsync``                                                                                                                                                 crossings exit 1, summary
                                                                                                                                                                                                         exit 1
PLL lock and phase control                ``cdc_pll``, a lock bit taken straight into a register and a gate ahead of ``PHASEDIR``, beside a synchronized lock bit, a lock into ``reset_sync`` and a      crossings exit 1 at the lock
                                          registered ``PHASESTEP``                                                                                                                                       register and ``PHASEDIR``,
                                                                                                                                                                                                         the other three named
stale hold report                         a passing ``hold_report.txt`` older than ``routed.json``                                                                                                       summary exit 2
missing, cut or empty check report        ``hold_report.txt`` of ``cdc_sync`` absent, ``cdc_report.txt`` cut after four lines, and empty                                                                 summary exit 1 with
                                                                                                                                                                                                         ``missing``, ``result:
                                                                                                                                                                                                         missed``
crashed checks                            a cell of ``cdc_sync`` without a type                                                                                                                          hold and crossings exit 2
                                                                                                                                                                                                         with ``result: fail`` in the
                                                                                                                                                                                                         report, summary exit 1
doctored gray skew                        12 ns added to one pointer bit of ``cdc_sync``                                                                                                                 crossings exit 1, ``NOT
                                                                                                                                                                                                         BOUNDED``
crossings without SDF                     ``routed.sdf`` removed, and the synthesized netlist of ``cdc_sync``                                                                                            crossings exit 1 with every
                                                                                                                                                                                                         synchronizer named and the
                                                                                                                                                                                                         pointers not bounded
snapshot on a local strobe                ``cdc_unsync``, a register taken on a counter of its own clock                                                                                                 crossings exit 1 at
                                                                                                                                                                                                         ``snapshot``
36-bit read taken as 18 bits              ``DATA_WIDTH_B`` of the ``cdc_sync`` block RAM set to 18                                                                                                       crossings exit 1 from
                                                                                                                                                                                                         ``DOA``
doctored level and snapshot delays        14 ns added to the ``u_flag`` input and to one snapshot bit of ``cdc_sync``                                                                                    crossings exit 1, ``NOT
                                                                                                                                                                                                         BOUNDED``
doctored block RAM reads                  14 ns added to one ``DOA`` path of the ``cdc_sync`` block RAM, and every ``DOA`` path set to -3 ns                                                             crossings exit 1, ``MISSED``
                                                                                                                                                                                                         on setup and on hold
edge clock plan                           ``io_plan_top`` with ``flow/edge_clocks.py``, placement only                                                                                                   nextpnr exit 0, the edge
                                                                                                                                                                                                         clock plan of the eight 
                                                                                                                                                                                                         banks printed 
swapped edge clock plan, no radio clocks  the bank 7 entries of the plan swapped, and ``pipeline`` with the script                                                                                       nextpnr exit 1 with
                                                                                                                                                                                                         ``edge_clocks: ERROR``
seed table                                four seed folders of test summaries, one with the crossing check not run, one with an unparsed clock line, and two ``stopped.txt`` (one beside a met summary)  exit 0 with 2 of 4 met, exit
                                                                                                                                                                                                         1 for ``unchecked`` and ``no
                                                                                                                                                                                                         summary``, ``stopped`` for
                                                                                                                                                                                                         both stopped seeds
stopped run                               ``flow/pnr.sh`` on ``io_plan_top`` with ``PNR_TIMEOUT=1s``                                                                                                     exit non-zero with ``nextpnr
                                                                                                                                                                                                         exit 124``
stopped placement                         ``flow/pnr.sh`` on ``io_plan_top`` with ``PNR_PLACE_TIMEOUT=0``                                                                                                exit non-zero with
                                                                                                                                                                                                         ``placement not finished``,
                                                                                                                                                                                                         ``nextpnr exit 124`` and
                                                                                                                                                                                                         ``stopped.txt``
crashed hold check in a run               ``flow/pnr.sh`` on ``pipeline`` with a copy of the hold check that raises an exception and no edge clock plan                                                  exit non-zero with nextpnr
                                                                                                                                                                                                         exit 0 and ``hold check:
                                                                                                                                                                                                         fail``
picture                                   ``cdc_sync``, and a missing netlist                                                                                                                            600 by 600 PNG under 100 kB,
                                                                                                                                                                                                         exit 2 without a netlist
========================================  =============================================================================================================================================================  ============================

``make flow-scale`` adds a replicated datapath (``scale.sv``, about 53,000
LUTs and carries) and checks that the hold and crossing checks finish within
three minutes on it. It stays outside CI because nextpnr needs about a
quarter of an hour for the design.
