Microarchitecture
=================

This document describes how the RTL is divided into units and how the units
talk to each other. The behaviour seen at the pins is in the specification,
and the field positions of every format are in ``rtl/pkg/lipper_pkg.sv``,
which all units import. Where this document and the package disagree, the
package is right and this document must be corrected.

Units and clock domains
-----------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module and folder
     - Count
     - Clock
   * - Top level, I/O cells, PLLs, reset synchronizers
     - ``lipper_top`` (``rtl/top``), ``lipper_clocks`` and I/O wrappers (``rtl/io``)
     - 1
     - all
   * - Link receiver
     - ``link_rx`` (``rtl/link``)
     - 4
     - rx_clk r and engine
   * - Link transmitter with its BA and retry queues
     - ``link_tx`` (``rtl/link``)
     - 4
     - engine and tx_clk left or right
   * - Link supervisor
     - ``link_supervisor`` (``rtl/link``)
     - 1
     - engine
   * - Window unit (record decode, miss queue, retry packing)
     - ``window_unit`` (``rtl/window``)
     - 4
     - engine
   * - Row modify and record planning
     - ``row_modify``, ``record_plan`` (``rtl/window``), instantiated in the cache pipeline
     - 1
     - engine
   * - Trigger tracker and BA builder
     - ``trigger_ba`` (``rtl/window``)
     - 4
     - engine
   * - Session cache pipeline, tag store, overflow store, write-back entries
     - ``session_cache`` (``rtl/cache``)
     - 1
     - engine
   * - Prefetch, eviction, fill install, flush walk
     - ``line_engine`` (``rtl/cache``)
     - 1
     - engine
   * - SDRAM controller, line buffers, ECC
     - ``sdram_subsystem`` (``rtl/sdram``)
     - 1
     - engine and sdram_clk
   * - Host port, register bus, counters, session commands
     - ``host_port`` (``rtl/host``)
     - 1
     - host_clk and engine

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

``window_unit`` takes every frame of its radio. Status records become cache
requests. Trigger schedules and exchange ends go to ``trigger_ba`` of the same
radio. Link status frames update the link supervisor's view of the radio.

Cache requests
--------------

Every requester drives a ``cache_req_t`` with ``req_valid`` and receives
``req_ready`` when S0 grants it. Responses (``cache_resp_t``) leave S6 on one
bus shared by all requesters, qualified by ``resp_valid`` and the requester
number. A requester may have several requests in flight and matches
responses by tag. Requester numbers and the fixed S0 priority are the
``REQ_*`` constants of the package.

Handle lock
~~~~~~~~~~~

An operation locks its handle from its grant in S0 until its last row write
in S6. S0 grants no other operation for a locked handle. Operations for other
handles are granted every cycle. Because of the lock, no operation can read a
row or a header that an older operation of the same handle has yet to write,
so the pipeline needs no row or header forwarding. The cost is a gap of about
seven cycles between two operations for one handle, against at least eleven
cycles between records of one window at the specified rates.

Record expansion
~~~~~~~~~~~~~~~~

A record is granted as one operation. In S2 the pipeline reads the hot header
of the hit way and plans the record (``record_plan``): which rows it touches,
the new WinStart and high-water SN, and the ranges of positions to clear or
initialize in each row. The first row operation replaces the granted one, and
the remaining row operations (at most three) are inserted at S0 ahead of all
requesters in the following cycles. They carry their own parameters, so no
later operation depends on a header that is not yet written. The lock covers
the whole sequence.

For an originator record the attempt-count rows come first and row 1 last.
The attempt-count operations compute the drop mask in S5 and pass it in a
record context register to the row 1 operation, which sets the acknowledged
bits, marks dropped positions done and runs the hole search that moves
WinStart. The response of the last operation carries the retry and drop masks.

BA reads
~~~~~~~~

``OP_BA_READ`` is expanded like a record. It returns the hot header and then
the bitmap rows that hold the ``len_code`` positions from WinStart, in order
and under one lock, so that the BA builder sees one consistent window. Each
response carries its number (``seq``) and ``last`` marks the final one.

Misses and wakes
~~~~~~~~~~~~~~~~

A record or fetch that misses gets ``RS_MISS``. The cache has by then requested
the fill, or one is already under way. The requester parks the record and
reissues it after ``wake_valid`` with its handle (``wake_handle``), which the
cache asserts when a line for the handle becomes valid or a write-back entry
that refused merges is freed. Because of the handle lock the wake always
follows the miss response. A reissued record can miss again, and is parked
again.

Engine to SDRAM
---------------

``line_engine`` sends ``sdram_cmd_t`` commands and receives ``sdram_cpl_t``
completions. Row data crosses through the line buffers of
``sdram_subsystem``:

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``wb_row_valid``, ``wb_row_ready``, ``wb_row_entry`` (2), ``wb_row_index`` (3), ``wb_row_data`` (256)
     - in
     - one row of a write-back line, check bytes are generated inside
   * - ``fill_row_req``, ``fill_row_entry``, ``fill_row_index``
     - in
     - read one row of a filled line
   * - ``fill_row_valid``, ``fill_row_data`` (256), ``fill_row_corrected``, ``fill_row_uncorrectable``
     - out
     - the corrected row and its ECC result

A write-back command is sent only after its eight rows were accepted. A fill
entry is read only after its completion. The subsystem serves demand fills
first, then write-backs, then prefetch fills, and executes write-backs in
command order.

Counters
--------

Every unit drives one-cycle event pulses in the engine domain, indexed by the
``CR_*`` and ``CG_*`` constants. A unit in another domain carries its events
across with ``pulse_sync``. The host port counts them in 32-bit counters.
