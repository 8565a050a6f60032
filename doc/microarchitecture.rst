Microarchitecture
=================

This document describes how the RTL is divided into units and how the units
talk to each other. The behaviour seen at the pins is in the specification,
and the field positions of every format are in ``rtl/pkg/lipper_pkg.sv``,
which all units import. Where this document and the package disagree, the
package is right and this document must be corrected.

Units and clock domains
-----------------------

The table lists the modules as they stand in ``rtl`` and the instance
names that ``lipper_top`` gives them. The per-radio units sit in the
generate block ``gen_radio[r]`` for r = 0 to 3.

.. list-table::
   :header-rows: 1

   * - Unit
     - Modules (folder)
     - Instance in ``lipper_top``
     - Clock
   * - Top level
     - ``lipper_top`` (``rtl/top``)
     -
     - all
   * - PLLs, edge clocks and domain resets
     - ``lipper_clocks`` (``rtl/io``)
     - ``u_clocks``
     - all
   * - I/O cells and receive gearing start
     - ``lipper_io``, ``gear_sync`` (``rtl/io``)
     - ``u_io``
     - all
   * - Link receiver with its alignment, parser and receive FIFO
     - ``link_rx``, ``link_rx_align``, ``link_frame_fifo`` (``rtl/link``)
     - ``gen_radio[r].u_link_rx``
     - rx_clk r and engine
   * - Link transmitter with its BA and retry queues
     - ``link_tx``, ``link_frame_fifo`` (``rtl/link``)
     - ``gen_radio[r].u_link_tx``
     - engine and tx_clk left or right
   * - Link supervisor
     - ``link_supervisor`` (``rtl/link``)
     - ``u_supervisor``
     - engine
   * - Window unit (record decode, per-handle order and parking, retry
       packing)
     - ``window_unit`` (``rtl/window``)
     - ``gen_radio[r].u_window``
     - engine
   * - Trigger tracker and BA builder
     - ``trigger_ba`` (``rtl/window``)
     - ``gen_radio[r].u_trigger``
     - engine
   * - Session cache pipeline, directory, overflow store, write-back
       entries, and the line engine (prefetch, eviction, fill install, flush
       walk), with the record planning and row modify of the window rules
     - ``session_cache``, ``cache_arbiter``, ``line_engine``,
       ``cache_lut_ram``, ``cache_sdp_ram``, ``cache_pkg`` (``rtl/cache``),
       ``record_plan``, ``row_prepare``, ``row_modify``, ``window_pkg``
       (``rtl/window``)
     - ``u_cache``
     - engine
   * - SDRAM controller, line buffers, ECC
     - ``sdram_subsystem``, ``sdram_ctrl``, ``sdram_wait``,
       ``sdram_line_ram``, ``sdram_pkg`` (``rtl/sdram``)
     - ``u_sdram``
     - engine and sdram_clk
   * - Host port, register bus, counters, session commands
     - ``host_port``, ``host_rx_mac``, ``host_tx_mac``, ``host_request``,
       ``host_regs``, ``host_counters``, ``host_regs_pkg``,
       ``host_eth_pkg`` (``rtl/host``)
     - ``u_host``
     - host_clk and engine
   * - Synchronizers and clock crossings shared by the units
     - ``reset_sync``, ``sync_bits``, ``pulse_sync``, ``async_fifo``,
       ``bram_2clk_outreg`` (``rtl/common``)
     - inside the units
     -

The synthesis flow (``flow/synth_units.sh``) synthesizes the cache, the SDRAM
subsystem, the host port, the supervisor and every per-radio unit alone, maps
the rest of the top level around them as black boxes and stitches the
netlists, so no logic is optimized across a unit boundary.

All engine-side interfaces use valid/ready handshakes. A transfer happens on a
rising edge of the clock where both are high. Every reset is active low and
released synchronously by ``reset_sync``.

Top-level ports
---------------

``lipper_top`` has the ports below and nothing else. Each LVDS pair is one
port, the positive pin, with the negative pin implied by the I/O cell. Radio
ports exist for r = 0 to 3 (``radio0_rx_clk`` and so on).

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Standard
   * - ``clk_25m``
     - in
     - 1
     - LVCMOS25
   * - ``rst_n``
     - in
     - 1
     - LVCMOS25
   * - ``led``
     - out
     - 3
     - LVCMOS25
   * - ``radio<r>_rx_clk``
     - in
     - 1
     - LVDS
   * - ``radio<r>_rx_d``
     - in
     - 2
     - LVDS
   * - ``radio<r>_tx_clk``
     - out
     - 1
     - LVDS
   * - ``radio<r>_tx_d``
     - out
     - 2
     - LVDS
   * - ``sdram_clk``, ``sdram_cke``, ``sdram_cs_n``, ``sdram_ras_n``, ``sdram_cas_n``, ``sdram_we_n``, ``sdram_dqm``
     - out
     - 1 each
     - LVCMOS33
   * - ``sdram_ba``
     - out
     - 2
     - LVCMOS33
   * - ``sdram_a``
     - out
     - 12
     - LVCMOS33
   * - ``sdram_dq``
     - inout
     - 32
     - LVCMOS33
   * - ``rgmii_rxc``, ``rgmii_rx_ctl``
     - in
     - 1 each
     - LVCMOS33
   * - ``rgmii_rxd``
     - in
     - 4
     - LVCMOS33
   * - ``rgmii_txc``, ``rgmii_tx_ctl``
     - out
     - 1 each
     - LVCMOS33
   * - ``rgmii_txd``
     - out
     - 4
     - LVCMOS33
   * - ``host_irq``
     - out
     - 1
     - LVCMOS33

Record path
-----------

``link_rx`` delivers one checked frame per transfer on the engine side:

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``rec_valid``, ``rec_ready``
     - 1, 1
     - handshake
   * - ``rec_type``
     - 8
     - frame type byte
   * - ``rec_body``
     - 256
     - frame body

``link_rx`` passes every CRC-good frame of the eight known types, so
``window_unit`` takes every frame of its radio. Status records become cache
requests. Trigger schedules and exchange ends go to ``trigger_ba`` of the same
radio. Link status frames are dropped, and frames of the types the FPGA sends
are dropped and counted (specification, Frames).

Cache requests
--------------

Every requester drives a ``cache_req_t`` with ``req_valid`` and receives
``req_ready`` when S0 grants it. It holds the request unchanged until then.
Responses (``cache_resp_t``) leave S6 on one bus shared by all requesters,
qualified by ``resp_valid`` and the requester number. Requester numbers and
the fixed S0 priority are the ``REQ_*`` constants of the package.

A requester may have several requests in flight and matches responses by
tag, but a window unit has at most one record per handle in flight. It holds
a record for a handle that already has one in the pipeline until that
record's response, and parks it behind that record on ``RS_MISS``. Without
this, a record presented while an earlier one of its handle missed could be
granted before the woken earlier one (specification, Requesters).

The pipeline follows the decisions of the protocol models document, which
the specification states as rules: the handle lock, where a record is
applied, the victim and eviction sequence, the fill kinds, the write-back
entry rules and the protection count.

Handle lock
~~~~~~~~~~~

An operation locks its handle from its grant in S0 until its last row write
in S6, and the lock is released at the end of that cycle. S0 grants no other
operation for a locked handle. Operations for other handles are granted every
cycle. Because of the lock, no operation can read a row or a header that an
older operation of the same handle has yet to write, so the pipeline needs no
row or header forwarding. The gap it puts between two operations for one
handle, and the load that keeps it from holding a radio back, are given in
the specification (Handle lock, Load and budgets).

Record expansion
~~~~~~~~~~~~~~~~

A record is granted as one operation. In S1c the pipeline selects the hot
header of the hit way, and ``record_plan`` plans the record over S1c and S1d
into registers: which rows it touches, the new WinStart and high-water SN, and the ranges of positions to
clear or initialize in each row. The plan has up to five row operations
(``MAX_ROW_OPS``). S2 sends the first to S3 and inserts the others straight
into S3 in the following cycles while S0 to S2 hold, which gives the same
order and issue slots as inserting them at S0 ahead of all requesters.
``row_prepare`` expands each into its masks in S4. The operations carry their
own parameters, so no later operation depends on a header that is not yet
written. The lock covers the whole sequence.

A recipient record has its own bitmap row and a clear of each further row
that the entering positions span, at most four rows. An originator record has
the count row of its attempted SNs, if it has any, and then row 1, so it has
at most two operations. The other count rows that a raise of the high-water
SN covers are initialized by lowering their zero-from fields in the header
(specification, Lazy count initialization), and the count operation carries
its row's old zero-from so that counts at and above it read as 0. The count
operation computes the drop mask in S5 and passes it in a record context
register to the row 1 operation, which sets the acknowledged bits, marks
dropped positions done and runs the hole search that moves WinStart. The
response of the last operation carries the retry and drop masks.

BA reads
~~~~~~~~

``OP_BA_READ`` is expanded like a record. It returns the hot header and then
the bitmap rows that hold the ``len_code`` positions from WinStart, in order
and under one lock, so that the BA builder sees one consistent window. A
1,024-bit read from a WinStart that is not on a row boundary takes five rows,
because the first and last positions share a row. Each response carries its
number (``seq``) and ``last`` marks the final one.

Misses and wakes
~~~~~~~~~~~~~~~~

A record or fetch that misses gets ``RS_MISS``. The cache has by then requested
the fill, or one is already under way. The requester parks the record and
reissues it after ``wake_valid`` with its handle (``wake_handle``), which the
cache asserts at the last row write of a fill install, and when a write-back
entry that refused merges is freed. Because of the handle lock the wake always
follows the miss response. A reissued record can miss again, and is parked
again.

Engine to SDRAM
---------------

The line engine in ``session_cache`` sends ``sdram_cmd_t`` commands and
receives ``sdram_cpl_t`` completions, and row data crosses through the line
buffers of ``sdram_subsystem``:

.. list-table::
   :header-rows: 1

   * - Port of ``sdram_subsystem``
     - Direction
     - Meaning
   * - ``cmd_valid``, ``cmd_ready``, ``cmd``
     - in, out, in
     - one command, not ready while a write-back row is being written
   * - ``cpl_valid``, ``cpl``, ``cpl_ecc_corrected``, ``cpl_ecc_uncorrectable``
     - out
     - one completion, with the ECC result of a fill. The engine takes it in
       the cycle it is shown.
   * - ``wb_row_valid``, ``wb_row_ready``, ``wb_row_entry`` (2), ``wb_row_index`` (3), ``wb_row_data`` (256)
     - in, out, in, in, in
     - one row of a write-back line, check bytes are generated inside
   * - ``fill_row_req``, ``fill_row_ready``, ``fill_row_entry``, ``fill_row_index``
     - in, out, in, in
     - read one row of a filled line
   * - ``fill_row_valid``, ``fill_row_data`` (256), ``fill_row_corrected``, ``fill_row_uncorrectable``
     - out
     - the corrected row and its ECC result
   * - ``init_done``
     - out
     - SDRAM initialization finished
   * - ``evt_ecc_corr``, ``evt_ecc_uncorr``
     - out
     - counter events

A write-back command is sent only after its eight rows were accepted. A fill
entry is read only after its completion. The subsystem serves demand fills
first, then write-backs, then prefetch fills, and executes write-backs in
command order.

The command FIFO has one place per fill and write-back entry, eight in all,
and each entry keeps at most one command outstanding, so the line engine
never waits to push one. A shorter FIFO can deadlock a rewrite against a
fill (design review, PM-2). The completion FIFO also has eight places.

Counters
--------

Every unit drives one-cycle event pulses in the engine domain, indexed by the
``CR_*`` and ``CG_*`` constants. A unit in another domain carries its events
across with ``pulse_sync``. The host port counts them in 32-bit counters.
