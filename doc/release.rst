Release checks
==============

A release of the FPGA image is signed off by one command, which runs every
check that stays outside CI on one revision and ends with a summary. Each
check is an item with a verdict (met, missed or not run) and the figures it
was judged on. The release passes only when every item is met.

Running a release
-----------------

You start a release of the current commit with::

   make release

The target exports the revision with ``git archive`` into
``build/release/run/src`` and runs every item there, with
``build/release/run/build`` as the build folder. Uncommitted edits in your
working tree and results of earlier runs therefore never count, and the
summary says when the working tree had changes that the release left out.
Every item runs even when an earlier one missed, so the summary is always
complete. The summary is printed at the end and kept in
``build/release/summary.txt``. ``make release`` exits with 0 only when every
item is met.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Effect
   * - ``RELEASE_REV``
     - ``HEAD``
     - the revision to export
   * - ``RELEASE_SKIP``
     - empty
     - items to leave out, each reported as not run, which fails the release
   * - ``COVERAGE_SUITES``
     - ``short``
     - testbench suites run for coverage, ``short full`` adds the full-length
       cases
   * - ``FOURSTATE_RUN_US``
     - 250
     - checked time of the four-state run after the domain resets
   * - ``NETLIST_TIMEOUT``
     - 7200
     - limit in seconds for each run of the netlist smoke case
   * - ``NETLIST_JOBS``
     - 3
     - parallel jobs of the netlist image build

The items run one after another. Without place and route a release takes
half an hour to an hour, the most in the netlist item (about 10 minutes to
build the image) and in synthesis. Place and route adds the time of the
slowest of four nextpnr processes, which run side by side. The testbench
suites run three cases at a time (``TB_JOBS``).

Items
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Target
     - Met when
   * - ``lint``
     - ``make lint``
     - Verilator ``-Wall`` reports no finding and Yosys ``read_slang``
       elaborates the design
   * - ``synth``
     - ``make synth``
     - ``flow/synth.tcl`` maps the design with ``synth_ecp5 -nowidelut``. The
       figures are the LUT4, carry, flip-flop, LUT RAM and block RAM counts.
   * - ``pins``
     - ``make pins``
     - every port has its pin and I/O standard in the LPF, the pin tables of
       the pinout match, and the frequency constraints name nets of the
       synthesized netlist
   * - ``tb-short``
     - ``make tb-short-release``
     - every case of the short suite passes. A case listed in
       ``tests/expected_failures.txt`` is a known miss, which CI accepts and
       a release does not.
   * - ``tb-full``
     - ``make tb-full-release``
     - the three full-length cases pass, which includes their ``limit`` and ``expect`` lines on
       the record and SDRAM line rates, again without known misses. The
       figures are the offered and committed record rates and the ``expect``
       results.
   * - ``coverage``
     - ``make coverage``
     - at least 90 % of the RTL lines are executed by the short suite
   * - ``netlist-smoke``
     - ``make netlist-smoke``
     - the smoke case passes with the synthesized netlist in place of the RTL
   * - ``fourstate``
     - ``make fourstate``
     - no control output is unknown after the domain resets are released
   * - ``checks-test``
     - ``make checks-test``
     - every release check fails on its doctored input (see below)
   * - ``pnr-seeds``
     - ``make pnr-seeds``
     - the committed seed and at least one of seeds 11, 23 and 37 meet every
       clock, hold and the clock crossing check (see the flow guide, Running
       the flow). The figures are the verdicts of all four seeds.
   * - ``bitstream``
     - ``make bitstream``
     - ``ecppack`` packs the routed configuration of the committed seed

A missed item keeps its log in ``build/release/run/build/release/items``, and
the summary names it. Each item can also be run alone in your working tree
with its target, and then writes to ``build/release/<item>``.

Line coverage
-------------

``make coverage`` builds the top-level testbench of ``mk/tb.mk`` again with
its own sources and settings (``tb_verilate``) and ``--coverage-line`` added,
and runs the short suite through a wrapper that gives each case its own data
file (``+verilator+coverage+file+``). The self-check cases run on the
loopback stand-in as in ``make tb-short``, hold no RTL and add nothing.
``verilator_coverage`` merges the files, and ``scripts/coverage_report.py``
counts the lines of the RTL only.

A line counts when a line coverage point of Verilator spans it, and it is
covered when at least one of those points was hit in any instance. Branch
points are not counted. The report gives a table per file and the total, and
writes the line numbers that were never executed to
``build/release/coverage/report.txt``. A case that fails still adds its
coverage. The report exits with 0 when the total reaches the bar, 1 below it
and 2 when the data is missing or cannot be read: an empty or unparsed data
file, no point in any RTL file, or a case on the RTL that ended without
writing its data. Such a case is named, and the figure of the other cases is
still printed.

Note that Verilator places line points in procedural code only. A file with
only continuous assignments and instances (``lipper_clocks.sv``,
``bram_2clk_outreg.sv``) and the packages have no points and are listed as
such, and continuous assignments elsewhere are not counted either.

Netlist smoke test
------------------

``make netlist-smoke`` takes ``build/synth/lipper_top.json`` of
``flow/synth.tcl``, the netlist that is placed and routed, and writes it as
Verilog with ``sim/netlist/write_netlist.tcl``. The testbench of
``mk/tb.mk`` is then built around the netlist without ``TB_WITH_DUT`` and
with ``TB_NETLIST``. A flat netlist keeps no internal names, so the
commit monitor cannot read the cache response bus, and the case
``tests/cases/netlist/netlist_smoke.case`` drives the reference model in
arrival order (``commit_monitor off``). It
opens 16 recipient windows on radio 0, sends records at 0.5 M/s and a
four-station exchange every 25 us from 220 us to 280 us, and expects at least
one answered exchange. The case lies in a folder of its own, so the short
suite does not run it.

The netlist image takes the Verilator settings of ``mk/tb.mk``
(``TB_VFLAGS``). Its C++ is compiled with ``-O1``, and the code that runs
once without optimization, because the flat netlist gives several hundred
large files. The same case runs on the RTL build of ``mk/tb.mk`` as well. The verdict is
the netlist run's own closing line, and the checks whose outcome differs
between the two runs are listed, which points to a difference between
synthesis and simulation.

The counter event pulses of the RTL image are not in the netlist either.
In the netlist image the commit monitor decodes the host port's responses
on the RGMII transmit pins, as the host agent does, and each counter read
there raises that counter's event total to the value read, one byte time
before the host agent handles the frame. The end of every run flushes the
radios and then reads all counters over the host port, so the end-of-run
checks compare the counters as the host sees them with the reference model
and the agents. CG_HOST_FRAMES is taken as the value read plus one, because
the host port counts a request only after its last operation.

Note what this leaves out on the netlist. The check that each counter read
lies between the event totals at the request and at the response only
tests that successive reads do not go backwards, since the totals come from
the reads. Pulses are not timed, so a limit of a full-length case on the
events within a measured interval cannot run on the netlist. A case that
resets the design during the run cannot run there either, because the
counters restart from zero and the totals do not.

To see that the test fails on wrong counters, the LUT that passes radio 0's
CR_RECORDS event into the host port (output ``\u_host.events [0]``) was set
to constant zero in a copy of the netlist. That run fails on the CR_RECORDS
check against the model and on the counter read (8 passed, 3 failed) and
passes every other check. The planted netlist is not part of
``make checks-test``, because it needs a second netlist image (about 6
minutes).

Each cell of the netlist has its model from exactly one file:

.. list-table::
   :header-rows: 1

   * - Cells
     - Model
   * - ``LUT4``, ``PFUMX``, ``L6MUX21``, ``CCU2C``, ``TRELLIS_FF``,
       ``TRELLIS_DPR16X4``
     - ``common_sim.vh`` and ``ccu2c_sim.vh`` of the installed Yosys
       (``yosys-config --datdir``), read at run time with ``NO_INCLUDES``
       defined
   * - ``DP16KD``
     - ``sim/netlist/DP16KD.sv``
   * - ``BB`` (written back from ``TRELLIS_IO``), ``EHXPLLL``,
       ``ECLKSYNCB``, ``CLKDIVF``, ``DELAYF``, ``DELAYG``, ``IDDRX1F``,
       ``IDDRX2F``, ``ODDRX1F``, ``ODDRX2F``
     - ``sim/models``

The choice follows from what each library can do. Yosys's ``cells_sim.v``
declares ``DP16KD`` as a black box without behaviour, and its
``cells_ff.vh`` and ``cells_io.vh`` define ``BB`` and the I/O registers again,
so only the two fabric files are read, and ``NO_INCLUDES`` keeps them from
pulling in the other two. The ``DP16KD`` model of ``sim/models`` covers the
modes the RTL instantiates, but synthesis also infers block RAMs in the
read-before-write mode, with reads on port A and byte enables on the address
pins. ``sim/netlist/DP16KD.sv`` covers every mode that ``synth_ecp5`` writes
and stops on any other. Synthesis maps the ``BB`` pads of the SDRAM data bus
to ``TRELLIS_IO``, whose Yosys model compares ``T`` with z, which Verilator
rejects. ``write_netlist.tcl`` therefore writes these cells back as ``BB``,
and it fails if a pad of any other direction appears.

``make netlist-model-test`` checks the block RAM model. It synthesizes
``sim/netlist/tests/bram_check.sv``, which holds the four block RAM modes of
the design (one-clock memories of 36-bit and 18-bit mode, an inferred
dual-clock memory and ``bram_2clk_outreg`` at both widths), and runs the RTL
with the model of ``sim/models`` and the netlist with the model of
``sim/netlist`` on the same stimulus. The read traces must be equal, and a
copy of the netlist model with the halves of the 36-bit word swapped must
change them.

Four-state run
--------------

Verilator has only two states, so ``make fourstate`` runs ``lipper_top``
under Icarus Verilog 13. Icarus cannot read the RTL, so
``sim/fourstate/convert.tcl`` converts it with Yosys: ``read_slang``, then
``proc`` and ``pmuxtree``, then ``write_verilog``. No other pass runs,
because ``opt``, ``setundef`` and the mapping passes replace undefined bits
with constants. The conversion treats x as follows:

* A register without reset or initial value is written without an
  initializer and starts as x. An initial value in the RTL is kept.
* Memories start as x.
* An x constant in the RTL stays x. ``proc`` ends with ``opt_expr -keepdc``,
  which leaves every x bit as it is.
* An ``if`` becomes a ``?:`` operator, and a ``case`` becomes a tree of them
  through ``pmuxtree``. An unknown condition therefore gives x in every bit
  where the branches differ. This is more pessimistic than the RTL in an
  event simulator, which takes the ``else`` branch or the default. Without
  ``pmuxtree``, ``write_verilog`` prints a parallel multiplexer as a
  ``casez`` function, which would take its default input for an unknown
  select and hide the x.

The converted design is compiled with Yosys's ``simlib.v`` (for the internal
cells that ``write_verilog`` leaves as instances), the primitive models of
``sim/models`` and ``sim/fourstate/fourstate_tb.sv``. The testbench runs the
25 MHz oscillator, ``rgmii_rxc`` and the four link clocks at 300 MHz with
offsets of up to 150 ppm, holds every link pair low so that the links train
and never lock, and leaves the SDRAM data bus floating. It holds ``rst_n`` for
2 us and waits until all five domain resets inside ``lipper_clocks`` are
released, which must happen within 100 us. From then on it checks these
outputs for x and z at the release and at every change:

* ``radio0_tx_clk`` to ``radio3_tx_clk`` and the two pairs of every radio
* ``sdram_clk``, ``sdram_cke``, ``sdram_cs_n``, ``sdram_ras_n``,
  ``sdram_cas_n``, ``sdram_we_n``, ``sdram_dqm``
* ``rgmii_txc``, ``rgmii_tx_ctl``, ``rgmii_txd``
* ``led``, ``host_irq``

``sdram_ba`` and ``sdram_a`` must be known at every rising edge of
``sdram_clk`` that carries a command other than NOP, and ``sdram_dq`` may
float but never be x. Each clock output must toggle. The run must see at
least one SDRAM command, so that the address check is not empty, which is
why it lasts 250 us, past the power-up wait of the SDRAM initialization.

``make fourstate-fault`` plants a register without reset or initial value on
``led[0]`` in a copy of ``lipper_top`` and passes only when the run reports
``led[0]`` as x.

Bitstream
---------

``make bitstream`` packs ``build/pnr/seed<N>/lipper.config`` of the
committed seed with ``ecppack --compress`` into
``build/release/bitstream/lipper_top.bit``. The configuration must exist and
the nextpnr log of the same run must end normally. ``ecppack`` accepts a
configuration cut at a line boundary, so the log is the only sign of a
complete one. A seed that did not meet timing is noted.

Self-tests of the checks
------------------------

``make checks-test`` runs the doctored inputs of every check written
for the release:

.. list-table::
   :header-rows: 1

   * - Target
     - Input
     - Expected
   * - ``coverage-test``
     - an empty data file, an unparsed point, data without RTL points, and
       two RTL lines with one hit
     - exit 2 for the first three, exactly 50.0 % and exit 1 for the last
   * - ``fourstate-fault``
     - an unreset register on ``led[0]``
     - ``led[0]`` reported as x, the run fails
   * - ``netlist-model-test``
     - the block RAM modes of the design, and a model with the 36-bit halves
       swapped
     - equal traces, then differing traces
   * - ``bitstream-test``
     - an empty configuration and one with an unknown entry
     - ``ecppack`` refuses both

What the checks cannot see
--------------------------

* Coverage counts executed lines, not checked behaviour. It does not count
  continuous assignments, branches or toggles, and a line executed by a
  failing case counts like any other.
* The netlist smoke test runs one short case at zero delay. It shows that
  synthesis kept the function on that path, not timing, and it cannot see a
  mismatch in logic that the case does not reach. Clock and I/O primitives
  come from the project's own models in both runs, so a fault shared by a
  model and the RTL's use of it is not found. The block RAM model is checked
  against the modes the design uses today.
* The four-state run covers reset and link training only, with no traffic
  and no host requests. Its ``?:`` semantics can report an x that the
  device, where every flip-flop and block RAM starts from its configured
  value, would never show. The primitive models of ``sim/models`` start
  from known values, so an x that only the device's start-up would create in
  them is not seen.
* The bitstream item shows that the routed configuration packs. It does not
  load or run it.
* Nothing here replaces the interface timing budgets for the pins, which
  nextpnr does not time.
