Place and route flow and sign-off checks
========================================

The design is synthesized by Yosys (``read_slang`` and ``synth_ecp5
-nowidelut``) and placed and routed by nextpnr-ecp5 0.11 for the LFE5U-85F,
speed grade 8, CABGA381. Every place-and-route run leaves its files in one
folder, and four scripts in ``flow/`` judge that folder: a timing summary, a
hold check, a clock crossing check and a placement picture. nextpnr times the
register paths inside each clock at their maximum delay and checks hold only
between clocks it sees as related, so the hold and crossing checks fill the
gaps that a release must close.

Running the flow
----------------

You run synthesis and one place-and-route seed with::

   make synth
   make pnr            # the committed seed in flow/seed
   make pnr SEED=23    # any other seed

``flow/synth.tcl`` writes ``build/synth/lipper_top.json``. ``flow/pnr.sh``
places and routes it into ``build/pnr/seed<N>/`` with
``constraints/lipper.lpf`` and then runs the timing summary and the placement
picture. A release runs four seeds side by side::

   make pnr-seeds

``flow/pnr_seeds.sh`` runs the committed seed and seeds 11, 23 and 37, prints
the summary of all four and passes only when the committed seed and at least
one other end with ``result: met``. No seed is run with
``--timing-allow-fail`` or ``--lpf-allow-unconstrained``.

The run folder holds these files:

.. list-table::
   :header-rows: 1

   * - File
     - Written by
     - Contents
   * - ``report.json``
     - nextpnr ``--report``
     - achieved and target frequency per clock, utilization, critical paths
   * - ``nextpnr.log``
     - nextpnr ``--log``
     - the full log, with the final ``Max frequency`` line of every clock
   * - ``routed.json``
     - nextpnr ``--write``
     - the routed netlist with the placement (``NEXTPNR_BEL``) of every cell
   * - ``routed.sdf``
     - nextpnr ``--sdf``
     - minimum and maximum cell and interconnect delays, setup and hold figures
   * - ``hold_report.txt``
     - ``flow/hold_check.py``
     - hold slack per clock and the worst paths
   * - ``cdc_report.txt``
     - ``flow/cdc_check.py``
     - every clock crossing and its synchronizer
   * - ``summary.txt``
     - ``flow/timing_summary.py``
     - the verdict of the run
   * - ``placement.png``
     - ``flow/placement_png.py``
     - the placement by unit

The hold and crossing checks need ``routed.sdf``, so the place-and-route
command must include ``--sdf``. Run the checks in this order, so that the
summary takes in their results::

   python3 flow/hold_check.py build/pnr/seed1
   python3 flow/cdc_check.py build/pnr/seed1
   python3 flow/timing_summary.py build/pnr/seed1
   python3 flow/placement_png.py build/pnr/seed1/routed.json build/pnr/seed1/placement.png

Every script takes ``--lpf`` (default ``$LPF``, else
``constraints/lipper.lpf``) for the clock names and frequencies. The checks
exit with 0 on a pass, 1 on a failure and 2 when a file, a section or a line
cannot be read. An exit code of 2 is never a pass.

Timing summary
--------------

``timing_summary.py <folder>`` reads ``report.json``, ``nextpnr.log`` and the
``FREQUENCY`` statements of the LPF. Every constrained clock is looked up in
the report under the names nextpnr gives a promoted or buffered clock net
(``$glbnet$``, ``$TRELLIS_IO_IN``). It prints one row per clock:

.. list-table::
   :header-rows: 1

   * - Result
     - Meaning
     - Verdict
   * - ``PASS``, ``FAIL``
     - achieved against target, slack in ns at the target period
     - ``FAIL`` misses the run
   * - ``no interior paths``
     - nextpnr matched the constraint and names the clock, but no register
       path lies inside it
     - passes, listed
   * - ``no registers``
     - the constrained net only reaches PLL, divider, edge clock or I/O logic
       edge clock inputs (``clk_25m`` feeds the PLLs only)
     - passes, listed with the pins it reaches
   * - ``FAIL (not in report)``
     - any other constrained clock nextpnr did not time
     - misses the run
   * - ``(not in LPF)``
     - a clock nextpnr timed that the LPF does not name
     - misses the run if it fails its derived target

A constraint that nextpnr dropped because its net does not exist, and any
hold or minimum-delay error that nextpnr itself reports, also miss the run.
The summary then lists the main resources (LUTs and carries, flip-flops, LUT
RAM, block RAM, multipliers, PLLs, dividers, edge clock syncs, primary clocks,
I/O and I/O logic) and the worst paths of the report, each with its start and
end cell and the top-level unit they are in. Paths between two clocks are
marked, because nextpnr reports their delay but does not check them. Last, it
takes in ``hold_report.txt`` and ``cdc_report.txt`` where they exist and says
plainly when they do not. A report older than ``routed.json`` belongs to an
earlier run and stops the summary with exit code 2. The summary ends with
``result: met`` only when every clock passes and every check that was run
passes, otherwise with ``result: missed``.

What it does not cover: the summary shows nextpnr's own setup analysis, which
is single-corner, gives the primary and edge clock trees zero delay, leaves
pad paths unconstrained and does not check a path between two clocks that it
sees as unrelated.

Hold check
----------

``hold_check.py <folder>`` checks every register-to-register path inside one
clock for hold, from the minimum delays of ``routed.sdf`` and the connections
and placement of ``routed.json``. Registers are the slice flip-flops, the
write ports of LUT RAM, both ports of every DP16KD and the fabric pins of the
I/O logic, each with the hold figure that the SDF gives for the pin.

The clock of a register pin is traced back from its clock net through DCCA,
ECLKSYNCB and edge clock buffers and through single-input LUTs to its
root: an input pin, a PLL output, a divider output or a register. Two pins with
the same root are one clock. The trace keeps every interconnect and cell delay
on the way, so a clock that reaches some registers through fabric routing or
LUTs arrives late at them, as it does in the device.

For each endpoint the check first bounds the slack with the earliest arrival
from any launch register of the same clock::

   slack = launch clock (min) + clock to output (min) + data path (min)
           - capture clock (max) - hold - network skew

An endpoint whose bound is negative, and the endpoints that could hold the
worst slack of their clock, are then redone launch register by launch register
with the common part of the two clock paths removed. Only these exact figures
are reported as violations.

nextpnr's timing database has no delays for the primary and edge clock
networks and gives them zero delay. The check therefore takes these *assumed*
skews between two sinks of one network in different tiles:

.. list-table::
   :header-rows: 1

   * - Network
     - Assumed skew, ns
   * - Primary clock (DCCA and the global tree)
     - 0.30
   * - Edge clock
     - 0.15

Both are estimates that must be replaced by the device data sheet's clock
skew figures. They are set in ``hold_check.py``. Two sinks in one tile share
their branch and get no skew. When the capture register hangs on a network
that the launch register does not, the insertion delay of that network
decides the slack, and no figure for it exists. The check reports such a path
as ``unbounded`` and fails. The opposite case, launch on the network and
capture on fabric, is safe to take with zero insertion delay.

Note that nextpnr 0.11 does report some hold violations. On the
``hold_skew`` test design it flags only the path from the late fabric clock
back to the primary clock (at -0.02 ns) and misses the real hazard in the
other direction, which the hold check finds at -3.6 ns.

What it does not cover:

* I/O logic (IDDRX2F, ODDRX2F, DELAYF) is checked at its fabric pins only,
  with nextpnr's uncharacterized placeholder figures (hold 0, setup 0.1 ns,
  clock to output 0.5 ns). The transfer between edge clock and system clock
  inside the gearing and the pad side are not checked. Their timing is part
  of the interface budgets.
* Paths between two roots, including CLKOP and CLKOS of one PLL. These belong
  to the crossing check.
* Falling-edge registers and inverted clocks. The check compares them as if
  both edges were rising, which is pessimistic by half a period.
* Corners. The SDF minimum delays are nextpnr's single set of minimum figures,
  without a derate. The slice data-input figures (setup 0, hold 0.21 to
  0.23 ns) are taken as the database gives them.

Clock crossing check
--------------------

``cdc_check.py <folder>`` reads ``routed.json`` (or a synthesized netlist with
``--netlist``) and lists every clock crossing: a register input whose logic
cone contains a register, or a LUT RAM output, of another clock root. Clock
names come from the LPF ``FREQUENCY`` constraints on any net of the clock
path, else from the root net. Every crossing must end in one of these:

.. list-table::
   :header-rows: 1

   * - Synchronizer
     - Recognised by
   * - ``sync_bits``
     - a flip-flop from ``rtl/common/sync_bits.sv`` whose output net is
       ``meta``, fed directly by exactly one register of the other clock
   * - ``pulse_sync``
     - the same, inside an instance whose other cells come from
       ``pulse_sync.sv``
   * - ``async_fifo gray pointer``
     - the same, inside an instance whose other cells come from
       ``async_fifo.sv``
   * - ``reset_sync``
     - the asynchronous reset pin of a flip-flop from ``reset_sync.sv``
   * - ``gear_sync start-up reset``
     - the reset pin of an I/O logic cell driven directly by a register of
       ``gear_sync.sv``, which releases it while the edge clock is stopped
   * - ``async_fifo memory read``
     - the read path of a LUT RAM inside an ``async_fifo``
   * - ``async_fifo block RAM``, ``dual-clock block RAM``, ``dual-clock memory read``
     - a DP16KD whose two ports run on two clocks, or a LUT RAM read in another
       clock than it is written

Any other crossing, and any logic or second source ahead of a ``meta``
flip-flop, is listed as ``UNSYNCHRONIZED`` with its registers and fails the
check.

Each multi-bit ``sync_bits`` group is then bounded in the routed delays. For
every bit the arrival at the ``meta`` flip-flop is taken relative to its own
capture clock, from the launch clock, clock-to-output and interconnect
delays, at minimum and maximum. The spread (latest maximum minus earliest
minimum, plus the assumed network skew of each side whose bits span more than
one tile) must be below the shorter of the two clock periods. The destination
period alone is not enough, because a gray pointer must not change twice
within the spread. Without an SDF, or without a frequency for either clock,
the group is reported as not bounded and the check fails.

What it does not cover: it checks structure, not behaviour. It does not show
that a pointer is gray coded, that pulses into ``pulse_sync`` are four
destination cycles apart, that resets are released in order, or that the
pointer protocol of a dual-clock block RAM really guards its data. It does not
see that ``gear_sync`` stops the edge clock around the release of the
gearing reset. It treats every pair of roots as unrelated, so a path between
CLKOP and CLKOS of one PLL needs a synchronizer or is reported. Paths from and to pins are outside it and
are covered by the interface timing budgets.

Placement picture
-----------------

``placement_png.py <routed.json> <picture.png>`` draws a 600 by 600 pixel
picture of the die, one block of 4 by 5 pixels per tile, in the colour of the
top-level unit with the most cells in that tile. The unit is the first level
of the cell's hierarchical name (``u_cache``, ``u_link_rx0``), and cells of
the top level or of nextpnr's own making are grey (``other``). A legend under
the die gives each unit's colour and cell count. The file is written with
Python's ``zlib`` and ``struct`` only and stays well under 100 kB.

Tests
-----

``make flow-test`` runs ``flow/tests/run_tests.py``. It synthesizes and places
the small designs in ``flow/tests/designs/`` with nextpnr's default heap
placer, runs each script and fails unless
every result is the expected one. Doctored copies of a run are made in their
own folders.

.. list-table::
   :header-rows: 1

   * - Case
     - Design or input
     - Expected
   * - met design
     - ``pipeline`` at 100 MHz
     - summary exit 0, ``result: met``
   * - missed design
     - ``pipeline`` at 500 MHz
     - summary exit 1
   * - dropped constraint
     - ``FREQUENCY`` on a net that does not exist
     - summary exit 1
   * - missing report, unparsed log line
     - ``report.json`` removed, a ``Max frequency`` line garbled
     - summary exit 2
   * - clock missing from report
     - LPF of another design
     - summary exit 1
   * - two-clock design
     - ``cdc_sync``
     - hold exit 0, crossings exit 0 with every synchronizer named, summary
       ``result: met``
   * - fabric clock hazard
     - ``hold_skew``, capture clock through six LUTs
     - hold exit 1 on the launch to capture path
   * - doctored late clock
     - 1.5 ns added to one primary clock pin of ``pipeline``
     - hold exit 1 at that register
   * - unparsed or missing SDF
     - a garbled ``IOPATH`` line, ``routed.sdf`` removed
     - hold exit 2
   * - unsynchronized bus
     - ``cdc_unsync``
     - crossings exit 1, summary exit 1
   * - stale hold report
     - a passing ``hold_report.txt`` older than ``routed.json``
     - summary exit 2
   * - doctored gray skew
     - 12 ns added to one pointer bit of ``cdc_sync``
     - crossings exit 1, ``NOT BOUNDED``
   * - crossings without SDF
     - ``routed.sdf`` removed, and the synthesized netlist of ``cdc_sync``
     - crossings exit 1 with every synchronizer named and the pointers not
       bounded
   * - picture
     - ``cdc_sync``, and a missing netlist
     - 600 by 600 PNG under 100 kB, exit 2 without a netlist

``make flow-scale`` adds a replicated datapath (``scale.sv``) and checks that
the hold and crossing checks finish within three minutes on it. It stays
outside CI because nextpnr needs about a quarter of an hour for the design.
One run gave these figures:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - nextpnr, heap placer, one core
     - 14 min
     - 53,432 LUTs and carries, 31,200 flip-flops, clock at 243.8 MHz
   * - ``hold_check.py``
     - 18 s, 1.1 GB
     - 40,560 endpoints, worst slack 0.102 ns
   * - ``cdc_check.py``
     - 16 s, 0.9 GB
     - no crossing
   * - ``timing_summary.py``, ``placement_png.py``
     - 0.1 s, 2.5 s
     - met, 5 kB picture
