Window units
============

The window datapath applies status records to their windows, and the trigger
tracker turns each trigger-based exchange into its block-ack stream. Four
modules in ``rtl/window`` do this work:

* ``record_plan`` and ``row_modify`` are combinational and sit inside the
  session cache pipeline, ``record_plan`` at S2 and ``row_modify`` at S5. One
  instance of each serves all radios.
* ``window_unit`` (one per radio) decodes the frames of its link, sends status
  records to the cache, parks records that miss, and packs retry lists.
* ``trigger_ba`` (one per radio) tracks two open exchanges, protects their
  windows and builds the BA frames.

Their shared types are in ``window_pkg``. The window rules themselves (what a
record does to a window) are in the specification, Window rules, and this
document only says how the hardware carries them out.

Row operations
--------------

A request that touches window rows is split at S2 into one to five row
operations (``row_op_t``), one per row, all under the handle lock. Each
operation carries every mask it needs, so S5 does no planning and no
operation depends on a header that is not yet written.

.. list-table::
   :header-rows: 1

   * - Kind
     - Row
     - ``clear``
     - ``mark``
     - Result at S5
   * - ``RK_RECIPIENT``
     - 1 to 4
     - positions to clear
     - positions to set
     - ``(row & ~clear) | mark``
   * - ``RK_COUNT``
     - 4 to 7
     - bit j initializes count j
     - bit j increments count j
     - counts, and the positions whose count reached the retry limit
   * - ``RK_ACK``
     - 1
     - positions to initialize
     - hole candidates (WinStart to the new high-water SN, less this
       record's acknowledgements)
     - acknowledged bits, drop marks, hole search, retry and drop masks
   * - ``RK_READ``
     - any
     - unused
     - unused
     - no write

``RK_ACK`` also carries the record's acknowledged bits (``bits_a``), its
attempted and unacknowledged bits (``bits_b``) and the 64-bit slot of the row
they belong to (``slot``). Operations beyond ``op_count`` are undefined.

Planning
--------

``record_plan`` takes the request and the hot header of the hit line and
returns the status, the operation list and the new header.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Type
     - Meaning
   * - ``req``
     - in
     - ``cache_req_t``
     - the granted request
   * - ``header``
     - in
     - ``header_t``
     - hot header of the hit line
   * - ``status``
     - out
     - ``resp_status_e``
     - RS_DONE, RS_CLOSED, RS_KEY or RS_STALE
   * - ``op_count``
     - out
     - 3 bits
     - 1 to 5 operations
   * - ``ops``
     - out
     - ``row_ops_t``
     - operations in issue order, entry 0 first
   * - ``new_header``
     - out
     - ``header_t``
     - the header to pass to every ``row_modify`` of the request

A record is checked in the order of the specification (Record outcomes):
closed or bad window (or a size code out of range) gives RS_CLOSED, a wrong
AID, TID or role gives RS_KEY, and a record that changes nothing gives
RS_STALE. Each of these has one ``RK_READ`` operation that writes nothing,
so you can run or drop it. The cache runs the operations only for RS_DONE.

Recipient records
~~~~~~~~~~~~~~~~~

Because the base SN is a multiple of 64, the offset from WinStart of record
bit i takes one of two upper parts, chosen by whether i is at or above the
low six bits of WinStart. The plan therefore classifies all 64 bits (inside,
beyond the window end, stale) with four flags and one thermometer instead of
64 subtractors. The most advanced bit beyond the end moves the window, and a
jump of the window size or more clears the whole new window.

The clear range always ends at the record's own position, so the operations
go back from the record's row: operation 0 is always the record's row, which
also carries the set bits, and the others cover the rows the range spans. A
range that wraps back into its own row is one operation with a two-piece
mask, so no row is written twice by one record. The masks are built per block
of 64 positions from the start and end thermometers.

Originator records
~~~~~~~~~~~~~~~~~~

The 64 SNs of a record share one count row (row 4 + slot). The initialize
range from the old high-water SN + 1 to the new one spans one count row per
block of 64 positions, so the count operations are the record's row and then
the rows back to the start of that range, at most four. Row 1 comes last.
``RK_COUNT`` leaves in the record context (``context_out``) the positions
whose new count reached the retry limit, and ``RK_ACK`` sets their
acknowledged bits, reports them in the drop mask and runs the hole search.

The plan treats the high-water SN as lying from WinStart - 1 to the window
end, which every sequence of records and opens keeps. Under that condition
the most advanced attempted bit is ahead of the high-water SN exactly when
any attempted bit is, which spares an encoder on the path.

BA reads
~~~~~~~~

For ``OP_BA_READ`` the plan returns the rows that hold the shorter of the BA
length and the window size from WinStart, one ``RK_READ`` each, in circular
order over rows 1 to 4. A length of 1,024 from a WinStart that is not on a
row boundary reads the first row twice, five reads in all. A closed or bad
window gives RS_CLOSED and an originator window RS_KEY.

Row modify
----------

``row_modify`` is the S5 logic. Its ``header`` input is the plan's new header
of the request, and ``context_in`` must be the ``context_out`` of the previous
operation that passed S5 (zero after reset). Every operation other than
``RK_COUNT`` returns a zero context, so the first operation of a record sees
zero without gating.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``op``, ``row_in``, ``context_in``, ``header``
     - in
     - operation, row read at S3 and S4, record context, planned header
   * - ``write``, ``row_out``
     - out
     - write enable and the row to write at S6
   * - ``context_out``
     - out
     - positions that reached the retry limit, for the next operation
   * - ``header_out``
     - out
     - header to write; WinStart comes from the hole search on ``RK_ACK``
   * - ``retry_mask``, ``drop_mask``
     - out
     - valid on ``RK_ACK``, in record bit order

Hole search
~~~~~~~~~~~

The search finds the first position that is not done in circular order from
WinStart. It splits the 256 positions into 16 groups of 16. For every group
it computes in parallel whether it holds a hole and the index of its first
hole, once over all positions and once over those at or above WinStart. A
one-hot pick of the first group then selects the index: the search at or
above WinStart wins, and otherwise the search over all positions gives a
hole that lies past the wrap, in the next 256 SNs. When there is no hole the
new WinStart is the high-water SN + 1. The WinStart thermometers are written
as shifts of a constant, so that they map to single LUTs and not to carry
chains.

Window unit
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``rec_valid``, ``rec_ready``, ``rec_type``, ``rec_body``
     - in, out
     - frames from ``link_rx``
   * - ``req_valid``, ``req_ready``, ``req``
     - out, in
     - records to the cache, requester REQ_WIN0 + RADIO, tag = entry
   * - ``resp_valid``, ``resp``, ``wake_valid``, ``wake_handle``
     - in
     - shared response bus and wakes
   * - ``trig_valid``, ``trig_ready``, ``trig_type``, ``trig_body``
     - out, in
     - checked schedules and exchange ends to ``trigger_ba``
   * - ``seen_valid``, ``seen_exch``, ``seen_last``
     - out
     - a recipient record was read from the FIFO
   * - ``done_valid``, ``done_exch``, ``done_last``
     - out
     - a recipient record finished (any status but RS_MISS)
   * - ``query_exch`` (2 x 8), ``query_busy`` (2)
     - in, out
     - whether a recipient record of the exchange is still waiting, in
       flight or parked
   * - ``stat_valid``, ``stat_body``
     - out
     - link status frames, one cycle each, for the supervisor
   * - ``retry_valid``, ``retry_ready``, ``retry_body``
     - out, in
     - retry frames to the retry queue of ``link_tx``
   * - ``retry_wait`` (10)
     - in
     - lone-entry wait in engine cycles, 64 by default
   * - ``events`` (16)
     - out
     - CR_RECORDS, CR_KEY_MISMATCH, CR_STALE, CR_CLOSED, CR_TRIGGERS,
       CR_FRAMING_ERR, CR_RETRY_DROP

Record store and miss queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every accepted record takes one of 12 entries until its final response. An
entry is ready, in flight or parked. A new record for a handle that already
has an entry links to the youngest one (the tail of that handle's chain) and
is not issued until that entry is freed, so a handle never has two records in
flight or parked, and its records land in arrival order. Records of other
handles issue as soon as they are ready, which gives hit under miss. A
response of RS_MISS parks the entry, and a wake for its handle makes it ready
again; it may miss again. The miss queue is the set of parked entries and
entries waiting behind another, and the unit takes no further record while
it holds 8 (MISSQ_DEPTH). Schedules, exchange ends and link status frames are
taken whenever their receiver is ready.

A record whose base SN is not a multiple of 64 is discarded and counted in
CR_STALE, and its last flag still reports the end of its exchange. A schedule
with a count of 0 or above 16 or a length code above 4, and a frame of
unknown type, count in CR_FRAMING_ERR.

Retry packing
~~~~~~~~~~~~~

An originator record with a non-empty retry or drop mask makes one entry for
each, retry first, in the order the records complete. Two entries make a
frame. An entry that finds no partner within ``retry_wait`` cycles leaves
alone. The frame goes to a one-frame output register, and a frame that finds
the register still full is dropped and CR_RETRY_DROP counts each of its
entries, one pulse per cycle.

Trigger tracker
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``trig_*``, ``seen_*``, ``query_exch``, ``query_busy``
     - in, out
     - from and to the window unit of the same radio
   * - ``link_down``
     - in
     - the radio's link dropped
   * - ``req_valid``, ``req_ready``, ``req``, ``resp_valid``, ``resp``,
       ``wake_valid``, ``wake_handle``
     - out, in
     - cache requests as REQ_BA0 + RADIO: protect, unprotect, BA reads
   * - ``ba_valid``, ``ba_ready``, ``ba_type``, ``ba_body``, ``ba_level`` (7)
     - out, in
     - BA frames to ``link_tx`` and its BA queue level
   * - ``abort_interval`` (20), ``late_limit`` (10)
     - in
     - registers, 540,000 cycles (6 ms) and 120 cycles by default
   * - ``events`` (16)
     - out
     - CR_ABORT_TIME, CR_ABORT_SUPER, CR_LATE_BA

The tracker has two exchange slots. A schedule takes a free slot and protects
each of its handles with ``OP_PROTECT``. A protect that misses has started a
prefetch but holds no protection, so the tracker protects that window again
after the wake for its handle. It keeps, per station, whether it holds a
protection, and releases exactly those with ``OP_UNPROTECT`` when the
exchange is answered or aborted. A slot becomes free only after its releases
have completed.

An exchange ends on a recipient record with its ID and the last flag, or on
an exchange end frame, at the moment the window unit reads it. Aborts follow
the specification (Trigger tracker): a schedule that finds both slots in use
aborts the older exchange that has not ended and waits while its slot is
released, and waits without an abort if both have ended; a schedule with
the ID of an open exchange aborts it; the end of the younger exchange aborts
the older one if it is still open; no record for the abort interval or a
link drop aborts with CR_ABORT_TIME. A link drop also stops a build in
progress.

The protect, unprotect and BA read requests share one request port. One job
(protect all of a slot, release all of a slot, or build) owns the port at a
time, and the tag of each request is its station number, so the responses
need no other matching. The build has priority.

BA builder
~~~~~~~~~~

The builder starts on an ended exchange once the window unit reports that no
record of that exchange is waiting, in flight or parked, the older exchange
first. It then reads the windows in schedule order with ``OP_BA_READ``. A
station starts only while the BA queue holds at most 4 frames, counting the
builder's own output register, so the builders of four radios that start
together share the pipeline and each stream stays ahead of its link. A read
that misses gives status missing at once, because a fill would take longer
than the stream allows.

The rows of a station are held in a five-row buffer. A 64-bit funnel makes
one bitmap word per cycle from two consecutive row words, shifted by the low
six bits of WinStart, starting at the word that holds WinStart. Words at and
beyond the shorter of the window size and the BA length are zero. Three words
fill the station frame after its header fields and four words each
continuation frame, so a station takes 1, 1, 2, 3 or 5 frames for lengths 64
to 1,024. A station that is not OK is one station frame with zero AID, TID,
SSN and bitmap. CR_LATE_BA counts an exchange whose first frame leaves the
builder more than ``late_limit`` cycles after its end was read.

Latency
~~~~~~~

With the windows cached, the first frame is ready about 20 cycles after the
last record of the exchange completes in the pipeline: 4 cycles to start the
build and issue the first read, the pipeline, 2 rows, and 6 cycles of funnel
and output register. The tracker testbench, whose stub cache answers in 6 to
8 cycles and grants 80 % of the time, measured at most 24 cycles from the end
to the first frame. After that a station of 1,024 bits takes about 30
cycles to read and frame against 108 cycles for the link to send its five
frames, and a 64-bit station 15 cycles against 22, so the stream has no gap.

Verification
------------

``make window-test`` lints the four modules and runs three testbenches
(``rtl/window/tb``) in about 45 s. ``make window-test-fault`` plants one
fault per testbench in a copy of the sources and passes only when each
testbench fails on its fault.

.. list-table::
   :header-rows: 1

   * - Testbench
     - Checks
     - Result (seed 1)
   * - ``tb_window_rows``
     - ``record_plan`` and every ``row_modify`` of a request against a
       behavioural model of the window rules written in the testbench, on
       random row contents: all 1,024 recipient positions, all 256
       acknowledged bits and counts, header, status, retry and drop masks.
       Window jumps of 1, 63, 64, 255, 256, 700, 1,023, 1,024 and 2,047
       positions for every size and for WinStart near 4095, random sequences
       of both roles, counts that reach every retry limit and saturate,
       rejected records, BA read row lists.
     - pass, 20,825 checks
   * - ``tb_window_unit``
     - stub cache with misses and delayed wakes: every record lands once and
       in arrival order per handle, no handle has two records in flight,
       records overtake parked ones, a stall only with 8 records waiting,
       exchange queries, retry entries in order or counted as dropped, lone
       entries only after the wait, routing and event counts
     - pass, 846 records, 194 overtakes
   * - ``tb_trigger_ba``
     - stub cache holding window rows: every BA frame against a model of the
       funnel, no gap with one frame taken per 22 cycles, protection back to
       zero after every exchange, a missing window, the wait for a parked
       record, time-out, supersede, third schedule and link-down aborts, the
       late count
     - pass, 555 frames

The planted faults are: a row modify that forgets the initialize mask on the
acknowledged row, a window unit that issues a record while an older one of
its handle is unfinished, and a funnel shifted by five bits of WinStart
instead of six. Each testbench failed on its fault.

Not checked here: the units inside the real session cache, the schedule that
waits while both exchanges have ended, four builders sharing the pipeline,
and resets in mid-traffic. The top-level testbench covers the integration.

Timing
~~~~~~

``make window-timing`` synthesizes ``record_plan`` and ``row_modify`` alone
between registers (``rtl/window/tb/window_timing.sv``) with ``synth_ecp5
-nowidelut`` and places them with ``nextpnr-ecp5 --out-of-context`` against
120 MHz, a third above the engine clock.

.. list-table::
   :header-rows: 1

   * - Block
     - Logic cells (TRELLIS_COMB)
     - FF
     - Fmax (seed 1)
     - Levels on the critical path
   * - ``row_modify``
     - 4,220
     - 1,650
     - 96.9 MHz
     - 12
   * - ``record_plan``
     - 9,706
     - 3,508
     - 43.4 MHz
     - 25

Neither meets 120 MHz. ``row_modify`` meets the 90 MHz engine clock alone,
with little margin left for the routing to and from the block RAM in the
cache. ``record_plan`` cannot share S2 with the tag compare. It needs a
pipeline stage of its own, and even then it misses the target (see Known
weaknesses).

Known weaknesses
----------------

* ``record_plan`` reaches 43 MHz alone, against 120 MHz. Its longest paths go
  from the record bits through the top-bit and range logic to the per-row
  masks and the variable place of the ``RK_ACK`` operation. The cache runs it
  after the tag compare in one cycle. Splitting it over two stages (row
  numbers and counts early, masks a cycle later, where S3 and S4 leave time)
  is the next step.
* An originator record that is applied and also names SNs outside its window
  is reported RS_DONE, so it is not counted in CR_STALE as the specification
  requires. The response format has no field for it. A status such as
  ``RS_PARTIAL`` that the cache runs like RS_DONE would fix it.
* The originator plan assumes a high-water SN from WinStart - 1 to the
  window end. A host open that breaks this is not detected.
* ``trigger_ba`` re-protects a window after the wake that ends its prefetch,
  which the specification does not mention.
