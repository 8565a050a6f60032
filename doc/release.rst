Release checks
==============

A release of the FPGA image is signed off by one command that runs every
check kept outside CI on one revision. Each item is met, missed or not run,
with the figures it was judged on, and the release passes only when every
item is met.

Running a release
-----------------

You start a release of the current commit with::

   make release

The target exports the revision with ``git archive`` into
``build/release/run/src`` and runs every item there, with
``build/release/run/build`` as the build folder, so uncommitted edits and
earlier results never count, and the summary says when the working tree had
changes that were left out. Every item runs even when an earlier one missed.
The summary is kept in ``build/release/summary.txt``, a missed item keeps its
log in ``build/release/run/build/release/items``, and ``make release`` exits
with 0 only when every item is met. Each item can also run alone in your
working tree with its target, which writes to ``build/release/<item>``.

====================  =======  ==============================================
Variable              Default  Effect
====================  =======  ==============================================
``RELEASE_REV``       HEAD     revision to export
``RELEASE_SKIP``      empty    items left out, each reported as not run,
                               which fails the release
``COVERAGE_SUITES``   short    testbench suites run for coverage, ``short
                               full`` adds the full-length cases
``FOURSTATE_RUN_US``  250      checked time of the four-state run after the
                               domain resets
``NETLIST_TIMEOUT``   7200     limit in seconds for each run of the netlist
                               smoke case
``NETLIST_JOBS``      3        parallel jobs of the netlist image build
====================  =======  ==============================================

Without place and route a release takes half an hour to an hour, and place
and route adds the slowest of four nextpnr runs side by side.

=================  ==========================  ==================================
Item               Target                      Met when
=================  ==========================  ==================================
``lint``           ``make lint``               Verilator ``-Wall`` reports no
                                               finding and Yosys ``read_slang``
                                               elaborates the design
``synth``          ``make synth``              ``synth_ecp5 -nowidelut`` maps
                                               the design; the figures are the
                                               LUT4, carry, flip-flop, LUT RAM
                                               and block RAM counts
``pins``           ``make pins``               every port has its pin and I/O
                                               standard, the pin tables of the
                                               pin plan match the LPF, and the
                                               frequency constraints name nets
                                               of the synthesized netlist
``tb-short``       ``make tb-short-release``   every case of the short suite
                                               passes, with no known miss
                                               accepted
``tb-full``        ``make tb-full-release``    the three full-length cases pass
                                               with their ``limit`` and
                                               ``expect`` lines, with no known
                                               miss accepted
``coverage``       ``make coverage``           the short suite executes at least
                                               90 % of the RTL lines
``netlist-smoke``  ``make netlist-smoke``      the smoke case passes with the
                                               synthesized netlist in place of
                                               the RTL
``fourstate``      ``make fourstate``          no control output is unknown
                                               after the domain resets
``checks-test``    ``make checks-test``        every release check fails on its
                                               doctored input
``pnr-seeds``      ``make pnr-seeds``          the committed seed and at least
                                               one of seeds 11, 23 and 37 meet
                                               every clock, hold and the
                                               crossing check (Place and route
                                               flow, Running the flow)
``bitstream``      ``make bitstream``          ``ecppack`` packs the routed
                                               configuration of the committed
                                               seed
=================  ==========================  ==================================

Line coverage
-------------

``make coverage`` builds the top-level testbench with ``--coverage-line``
and runs the short suite, each case with its own data file.
``verilator_coverage`` merges the files and ``scripts/coverage_report.py``
counts the RTL lines only. A line counts when a Verilator line point spans
it, and it is covered when one of those points was hit in any instance.
Branch points are not counted, and a failing case still adds its coverage.
The lines never executed go to ``build/release/coverage/report.txt``. The
script exits with 0 at or above the bar, 1 below it, and 2 when data is
missing or unreadable (an empty or unparsed file, no point in any RTL file,
or a case on the RTL that wrote no data). Verilator places line points in
procedural code only, so continuous assignments are not counted, and files
with only assignments and instances (``lipper_clocks.sv``,
``bram_2clk_outreg.sv``) and the packages have no points.

Netlist smoke test
------------------

``make netlist-smoke`` writes ``build/synth/lipper_top.json``, the netlist
that is placed and routed, as Verilog with ``sim/netlist/write_netlist.tcl``
and builds the testbench around it with ``TB_NETLIST`` (C++ at ``-O1``). The
case ``tests/cases/netlist/netlist_smoke.case`` opens 16 recipient windows on
radio 0, sends records at 0.5 M/s and a four-station exchange every 25 us
from 220 us to 280 us, and expects at least one answered exchange. It sits in
its own folder, so the short suite does not run it. A flat netlist has no
internal names, so the case drives the model in arrival order
(``commit_monitor off``). The same case runs on the RTL image, and the checks
whose outcome differs between the two runs are listed.

In the netlist image the commit monitor decodes the host port's responses at
the RGMII transmit pins, and each counter read raises that counter's event
total to the value read. The end checks therefore compare the counters as
the host sees them, with CG_HOST_FRAMES taken as the value read plus one,
because the port counts a request after its last operation. The check that
each counter read lies between the totals at request and response only shows
that reads do not go backwards, and neither a full-length ``limit`` nor a
case that resets the design can run there. The planted netlist fault (radio
0's CR_RECORDS event tied to zero) is not part of ``make checks-test``,
because it needs a second netlist image.

Each netlist cell takes its model from exactly one file:

=====================================================  ===========================
Cells                                                  Model
=====================================================  ===========================
``LUT4``, ``PFUMX``, ``L6MUX21``, ``CCU2C``,           ``common_sim.vh`` and
``TRELLIS_FF``, ``TRELLIS_DPR16X4``                    ``ccu2c_sim.vh`` of the
                                                       installed Yosys, read with
                                                       ``NO_INCLUDES`` defined
``DP16KD``                                             ``sim/netlist/DP16KD.sv``
``BB``, ``EHXPLLL``, ``ECLKSYNCB``, ``CLKDIVF``,       ``sim/models``
``DELAYF``, ``DELAYG``, ``IDDRX1F``, ``IDDRX2F``,
``ODDRX1F``, ``ODDRX2F``
=====================================================  ===========================

Yosys's ``cells_sim.v`` declares ``DP16KD`` without behaviour and defines
``BB`` and the I/O registers again, so only the two fabric files are read.
``sim/netlist/DP16KD.sv`` covers every mode that ``synth_ecp5`` writes,
including inferred read-before-write memories with byte enables on the
address pins, and stops on any other.
``write_netlist.tcl`` writes the ``TRELLIS_IO`` pads of the SDRAM data bus
back as ``BB``, because Verilator rejects the Yosys model's compare with z,
and fails on a pad of any other direction.

``make netlist-model-test`` synthesizes ``sim/netlist/tests/bram_check.sv``
(the design's four block RAM modes) and runs the RTL with the ``sim/models``
block RAM and the netlist with ``sim/netlist/DP16KD.sv`` on one stimulus. The
read traces must be equal, and a model with the halves of the 36-bit word
swapped must change them.

Four-state run
--------------

``make fourstate`` runs ``lipper_top`` under Icarus Verilog 13.
``sim/fourstate/convert.tcl`` converts the RTL with Yosys ``read_slang``,
``proc``, ``pmuxtree`` and ``write_verilog`` and nothing else, because
``opt``, ``setundef`` and the mapping passes replace undefined bits with
constants. A register without reset or initial value and every memory start
as x, and an x constant stays x (``proc`` ends with ``opt_expr -keepdc``).
``if`` and ``case`` become ``?:`` trees, so an unknown condition gives x in
every bit where the branches differ, which is more pessimistic than an event
simulator. Without ``pmuxtree`` a parallel multiplexer would become a
``casez`` function that takes its default on an unknown select.

The design runs with Yosys's ``simlib.v``, the primitive models of
``sim/models`` and ``sim/fourstate/fourstate_tb.sv``. The testbench runs the
oscillator, ``rgmii_rxc`` and the four link clocks with offsets of up to
150 ppm, holds every link pair low so that the links train and never lock,
and leaves the SDRAM data bus floating. It holds ``rst_n`` for 2 us, and all
five domain resets in ``lipper_clocks`` must be released within 100 us. From
the release on it checks these outputs for x and z at every change:

* ``radio0_tx_clk`` to ``radio3_tx_clk`` and the two pairs of every radio,
* ``sdram_clk``, ``sdram_cke``, ``sdram_cs_n``, ``sdram_ras_n``,
  ``sdram_cas_n``, ``sdram_we_n``, ``sdram_dqm``,
* ``rgmii_txc``, ``rgmii_tx_ctl``, ``rgmii_txd``, ``led``, ``host_irq``.

``sdram_ba`` and ``sdram_a`` must be known at every ``sdram_clk`` rising edge
with a command other than NOP, and ``sdram_dq`` may float but never be x.
Every clock output must toggle, and at least one SDRAM command must be seen,
which is why the run lasts 250 us, past the SDRAM power-up wait.

Bitstream
---------

``make bitstream`` packs ``build/pnr/seed<N>/lipper.config`` of the committed
seed with ``ecppack --compress`` into
``build/release/bitstream/lipper_top.bit``. The nextpnr log of the same run
must end normally, because ``ecppack`` accepts a configuration cut at a line
boundary. A seed that did not meet timing is noted.

Self-tests of the checks
------------------------

``make checks-test`` runs every release check on a doctored input:

========================  ===================================  ================================
Target                    Input                                Expected
========================  ===================================  ================================
``coverage-test``         an empty data file, an unparsed      exit 2 for the first three,
                          point, data without RTL points, two  exactly 50.0 % and exit 1 for
                          RTL lines with one hit               the last
``fourstate-fault``       an unreset register on ``led[0]``    ``led[0]`` reported as x, the
                                                               run fails
``netlist-model-test``    the design's block RAM modes, and a  equal traces, then differing
                          model with the 36-bit halves         traces
                          swapped
``bitstream-test``        an empty configuration and one with  ``ecppack`` refuses both
                          an unknown entry
========================  ===================================  ================================

What the checks cannot see
--------------------------

* Coverage counts executed lines, not checked behaviour, and no branches,
  toggles or continuous assignments.
* The netlist smoke test runs one short case at zero delay. It shows that
  synthesis kept the function on that path, not timing, and the clock and
  I/O primitives come from the project's own models in both runs, so a fault
  shared by a model and the RTL's use of it is not found. The block RAM model
  is checked against the modes the design uses today.
* The four-state run covers reset and training only, without traffic or host
  requests. Its ``?:`` semantics can report an x that the configured device
  never shows, and the primitive models start from known values, so an x
  that only the device's start-up would create in them is not seen.
* The bitstream item shows that the routed configuration packs, not that it
  loads or runs.
* Nothing here replaces the interface timing budgets for the pins.
