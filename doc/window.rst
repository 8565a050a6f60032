Window units
============

The window datapath applies status records to their windows, and the trigger
tracker turns each trigger-based exchange into its block-ack stream. Five
modules in ``rtl/window`` do this work:

* ``record_plan``, ``row_prepare`` and ``row_modify`` sit inside the session
  cache pipeline. ``record_plan`` has two register stages of its own and
  runs in S1c and S1d, and ``row_prepare`` and ``row_modify`` are
  combinational at S4 and S5. One instance of each serves all radios. The
  last step of the hole search, ``hole_pick`` in ``window_pkg``, runs at S6.
* ``window_unit`` (one per radio) decodes the frames of its link, sends status
  records to the cache, parks records that miss, and packs retry lists.
* ``trigger_ba`` (one per radio) tracks two open exchanges, protects their
  windows and builds the BA frames.

Their shared types are in ``window_pkg``. The window rules themselves (what a
record does to a window) are in the specification, Window rules, and this
document only says how the hardware carries them out.

Row operations
--------------

A request that touches window rows is planned into one to five row
operations, one per row, all under the handle lock. A recipient record takes
one to four, an originator record one or two, and only a BA read takes five.
The plan is compact: an operation (``row_op_t``, 42 bits) holds its row, its
kind, the 64-bit word of the record in the row (``slot``), two in-row ranges
as 8-bit positions and, for a count row, the row's zero-from, and the
request's two 64-bit record bitmaps (``record_bits_t``) are given once for
all its operations. The cache carries these through S3 and S4, where
``row_prepare`` expands the operation in S4 into the 256-bit masks that
``row_modify`` applies in S5 (``prepared_op_t``). Only one operation is in
S4 at a time, so there is one expansion in hardware.

.. list-table::
   :header-rows: 1

   * - Kind
     - Row
     - ``clear`` range
     - Record bits
     - Result at S5
   * - ``RK_RECIPIENT``
     - 1 to 4
     - positions to clear
     - ``a`` set at ``slot``, first operation only
     - ``(row & ~clear) | set``
   * - ``RK_COUNT``
     - 4 to 7
     - counts to initialize, and every count at and above ``zero_from``
     - ``b`` increments, first operation only
     - counts, and the positions whose count reached the retry limit
   * - ``RK_ACK``
     - 1
     - positions to initialize
     - ``a`` acknowledged, ``b`` attempted
     - acknowledged bits, drop marks, hole search, retry and drop masks
   * - ``RK_READ``
     - any
     - unused
     - unused
     - no write

A range (``row_range_t``) is empty unless ``any`` is set. It covers
``first`` to ``last`` when ``first`` is not above ``last``, and otherwise
``first`` to the row end and the row start to ``last``, which is how a range
that goes around storage meets its own row. With ``at_ws`` it starts at the
position of the planned WinStart instead of ``first``. Count rows use
positions 0 to 63, one per count. ``RK_ACK`` also has the hole range
(``hole_range_t``), from the planned WinStart to ``last``. The
``zero_from`` field of ``RK_COUNT`` is the row's zero-from before the record
(64 when no count of the row reads as 0), and it is 0 in the other kinds.
The record bits
hold only bits inside the window (originator) or not stale (recipient).
Operations beyond ``op_count`` are undefined.

Planning
--------

``record_plan`` takes the request and the hot header of the hit line and
returns the status, the operation list, the record bits and the new header.
Its outputs are registered and valid ``PLAN_LATENCY`` (2, in
``window_pkg``) enabled clock edges after the inputs were presented. Both
register levels load only while ``enable`` is 1, so the cache can hold the
plan with its stage. The registers have no reset.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Type
     - Meaning
   * - ``clk``, ``enable``
     - in
     - 1 bit each
     - engine clock, load enable of both stages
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
     - RS_DONE, RS_PARTIAL, RS_CLOSED, RS_KEY or RS_STALE
   * - ``op_count``
     - out
     - 3 bits
     - 1 to 5 operations
   * - ``ops``
     - out
     - ``row_ops_t``
     - operations in issue order, entry 0 first
   * - ``bits``
     - out
     - ``record_bits_t``
     - record bits for every operation of the request
   * - ``new_header``
     - out
     - ``header_t``
     - the header to pass to ``row_prepare`` and ``row_modify``

A record is checked in the order of the specification (Record outcomes):
closed or bad window (or a size code out of range) gives RS_CLOSED, a wrong
AID, TID or role gives RS_KEY, and a record that changes nothing gives
RS_STALE. Each of these has one ``RK_READ`` operation that writes nothing,
so you can run or drop it. An originator record that is applied but also
names SNs outside its window gives RS_PARTIAL, which the cache must run and
answer like RS_DONE. The window unit counts it in CR_RECORDS and CR_STALE.

The first stage classifies the record bits and does the work that needs
the 64 bits or the header arithmetic: the part flags, the top searches, the
bits ahead of the high-water SN, the new WinStart block, the initialize
start and the hole range of a held window. The cache selects the header
late in that cycle, so every reduction of a bitmap under a mask from the
header stops at groups of four bits there, and the second stage finishes
the ORs. The searches run on the chosen bitmap (originator: attempted,
recipient: received), whose request kind arrives with the request ahead of
the header. The second stage builds the operations, the status, the BA row
count and the new header.

Because the base SN is a multiple of 64, the offset from WinStart of record
bit i takes one of two upper parts, chosen by whether i is at or above the
low six bits of WinStart (the high part) or below them (the low part). Every
bit of a part is classified alike, so the plan works on a few flags per part
(inside, beyond the window end, stale, twice the window size ahead) and on
two top indices: that of all bits, which is the top of the high part when it
has one, and that of the low part. The search of all bits needs the request
alone and runs to the end in the first stage. The search of the low part
needs the WinStart bits and stops at four groups of 16, and the second
stage makes its last pick. The position one above a top, for the new
WinStart of a recipient move, is the top plus one in the second stage.

Recipient records
~~~~~~~~~~~~~~~~~

The most advanced bit beyond the end moves the window. The clear range
always ends at the record's own position, so the operations go back from
the record's row: operation 0 is always the record's row, which also sets
the record bits, and the others cover the rows the range spans. A near move
clears from the old window end, and a jump of more than the window size (far)
clears the whole new window, so its range starts at the planned WinStart
(``at_ws``). A jump of exactly the window size clears the same positions
either way. A range that goes around into its own row is one operation, so no
row is written twice by one record.

Originator records
~~~~~~~~~~~~~~~~~~

The 64 SNs of a record share one count row (row 4 + slot), so a record with
attempted SNs in the window has its count row and then row 1, and one
without has row 1 alone. Counts are initialized lazily (specification,
Lazy count initialization). When the record raises the high-water SN, the
initialize range from the old high-water SN + 1 to the new one is cleared
in the count row and in row 1 by the operations' ``clear`` ranges. The
other count rows that the range covers are not read. ``record_plan`` sets
their zero-from in the new header instead: 0 for a row the range covers
whole, and the range start for the row it starts in. The range starts
``slot - init_start[7:6]`` blocks back from the record's row, and a range
that goes around into the record's block covers the other three rows whole.
The written count row gets zero-from 64, and its old zero-from travels with
the count operation, so that ``row_prepare`` initializes every count at and
above it along with the range.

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

Row prepare
-----------

``row_prepare`` is the S4 logic. It builds each 256-bit mask from two
thermometers of 16-bit shifts, one LUT per position to combine them, so no
comparator or carry chain sits in front of the outputs. For ``RK_COUNT`` a
third thermometer from ``zero_from`` is ORed into the lower 64 bits of
``clear``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``op``, ``bits``, ``header``
     - in
     - operation, record bits and planned header of the request
   * - ``prepared``
     - out
     - ``prepared_op_t``, registered by the cache into S5

.. list-table::
   :header-rows: 1

   * - Field
     - Meaning
   * - ``clear``
     - positions to clear or initialize, counts to initialize (the range and
       every count at and above ``zero_from``)
   * - ``set``
     - record positions to set or acknowledge, counts to increment
   * - ``hole_high``, ``hole_low``
     - hole candidates at and above the WinStart position, and below it
       (past the wrap), without the record's acknowledged positions
   * - ``tried``
     - attempted and not acknowledged, in record bit order
   * - ``slot``
     - record word, for ``RK_COUNT`` the count row's block
   * - ``wrap_page``, ``all_done``
     - WinStart[11:8] + 1 and the new high-water SN + 1, for the hole pick

Row modify
----------

``row_modify`` is the S5 logic. ``context_in`` must be the ``context_out`` of
the previous operation that passed S5, and the cache gives zero to the first
operation of a request. Every operation other than ``RK_COUNT`` returns a
zero context.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``prepared``, ``row_in``, ``context_in``, ``retry_limit``
     - in
     - prepared operation, row read at S3, record context, planned limit
   * - ``write``, ``row_out``
     - out
     - write enable and the row to write at S6
   * - ``context_out``
     - out
     - positions that reached the retry limit, for the next operation
   * - ``search``
     - out
     - ``hole_search_t``, hole search per word, valid on ``RK_ACK``
   * - ``retry_mask``, ``drop_mask``
     - out
     - valid on ``RK_ACK``, in record bit order

Hole search
~~~~~~~~~~~

The search finds the first position that is not done in circular order from
WinStart. ``row_modify`` forms the holes at and above the WinStart position
and those below it, and for each of the four 64-position words of row 1 it
returns whether each part has a hole and the index of its first one, found
by two levels of priority picks over groups of four. The cache registers the
result into S6, where ``hole_pick`` chooses the first word: a hole at or
above WinStart wins, otherwise a hole below it lies past the wrap, in the
next 256 SNs, and when there is no hole the new WinStart is the high-water
SN + 1. The cache writes and returns the header with that WinStart, and the
row 0 operation that ends a write-back merge takes it from S6 in the same
cycle.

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
     - checked schedules and exchange ends to ``trigger_ba``. ``trig_ready``
       is the tracker's empty input register, and no frame is taken while it
       is low.
   * - ``seen_valid``, ``seen_exch``, ``seen_last``
     - out
     - a recipient record was read from the FIFO
   * - ``done_valid``, ``done_exch``, ``done_last``
     - out
     - a recipient record finished (any status but RS_MISS), registered
   * - ``query_exch`` (2 x 8), ``query_busy`` (2)
     - in, out
     - whether a recipient record of the exchange is still waiting, in
       flight or parked, registered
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
       CR_FRAMING_ERR, CR_RETRY_DROP, registered

Record store and miss queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every accepted record takes one of 8 entries (MISSQ_DEPTH) until its final
response. An entry is ready, in flight or parked. A new record for a handle that already
has an entry links to the youngest one (the tail of that handle's chain) and
is not issued until that entry is freed, so a handle never has two records in
flight or parked, and its records land in arrival order. Records of other
handles issue as soon as they are ready, which gives hit under miss. A
response of RS_MISS parks the entry, and a wake for its handle makes it ready
again; it may miss again. The miss queue is the set of parked entries and
entries waiting behind another. The unit takes a record only when an entry is
free, so it stops reading its receive FIFO only while it holds 8 records,
and the miss queue never holds more than 8. The room must count the records
in flight as well, because each of them can still be answered RS_MISS and
park. Schedules, exchange ends and link status frames are taken whenever
their receiver is ready.

A record is taken in its second cycle at the input at the earliest. In its
first cycle the unit compares its handle with every entry and registers the
result. The room for it (a free entry) and the entry it will take are
registers too, computed without the accept of the
cycle before, and the entry is written with the frame in every cycle that
can take a record. A record accepted in one cycle leaves the next frame in
its first cycle, so that room and entry are exact whenever they are used.
The receiver reads a record from its FIFO as four words, one a cycle, so
records come at most every fourth cycle and the compare costs one cycle of
latency and no rate. Every frame waits while ``trig_ready`` is low, so that
no record reaches the tracker ahead of a schedule read before it. A wake is taken one cycle late,
with its handle already compared with the entries. A miss answered in the
cycle of the delayed wake puts its record straight back in line, and a miss
answered before it has been parked by then and is readied by the wake.

The outputs toward the cache (``req_valid``, ``req``) come from registers
and the payload block RAM's output register. ``query_busy`` shows the
entries of the previous cycle. It still covers every record read before the
end of its exchange, because the end reaches the tracker through its input
register a cycle after the read.

A record whose base SN is not a multiple of 64 is discarded and counted in
CR_STALE, and its last flag still reports the end of its exchange. A record
answered RS_PARTIAL counts in CR_RECORDS and in CR_STALE and is otherwise
handled like RS_DONE, retry and drop masks included. When a record with a
bad base SN is read in the cycle in which a stale or partial record
completes, the two events pass ``event_merge``, which holds the second and
counts it in a later cycle without a stale event. A schedule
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

Schedules, exchange ends and the arrival of recipient records enter input
registers first. The schedule's exchange ID and the record's are compared
with the IDs of both slots on the way in. A slot changes its ID only while
it is free and opens only by taking the held schedule, so the registered
compare still holds for every open slot when the frame is used.
``trig_ready`` is the empty input register, so a schedule that waits for a
slot holds the window unit's input. The window unit and the tracker
therefore never decide a frame together in one cycle.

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
link drop aborts with CR_ABORT_TIME. A schedule held in the input register
while the link is down is taken and counted in CR_ABORT_TIME without opening
an exchange, because the window unit counted it in CR_TRIGGERS when reading
it. None of these aborts an exchange that has ended. A build in progress at a link drop runs to its end, and an ended
exchange that waits is built after it, so every BA frame of an exchange that
had ended before the drop reaches ``link_tx``, which discards and counts it
(CR_BA_DISCARD, CR_ANSWER_LOST).

The protect, unprotect and BA read requests share one request port, and the
tag of each request is its station number. One job (protect all of a slot,
release all of a slot, or build) owns the port at a time. At most four
protects are picked and not yet answered, as many as the cache holds open for
one radio, so that a protect never waits in the request register, where it
could not be withdrawn. Protect jobs serve the older exchange first. A build
that waits for the port stops the protects of the other slot, lets the
protect job of its own slot run, and takes the port once every protect of its
exchange has been issued, while those protects may still wait in the cache
for a location. The other slot's protects resume after the build. The tracker keeps, per
station, which protects are out, and the builder reads no station whose
protect is out, so a response with that station's tag is always the
protect's. Unprotects are issued only while no other request is out, and BA
reads only while nothing but protects is out.

BA builder
~~~~~~~~~~

The builder starts on an ended exchange once the window unit reports that no
record of that exchange is waiting, in flight or parked, the older exchange
first. It then reads the windows in schedule order with ``OP_BA_READ``. The
next read is issued only while the frames in the BA queue, in the output
register, still to make for the station being emitted and due from a station
read ahead add up to at most 4, so the builders of four radios that start
together share the pipeline and each stream stays ahead of its link. A
station read ahead counts as 1 frame for lengths of 64 and 128 bits and as 2
for 256 bits. A read that misses gives status missing at once, because a
fill would take longer than the stream allows.

For lengths of 64 to 256 bits the builder keeps up to two reads out, and for
512 and 1,024 bits one. A read at the longest S0 wait of the response
deadline chain (24 cycles) returns its last row 37 cycles after its issue
when it has two rows, and the builder can issue the next read into the same
entry two cycles later, so each entry is used once every 39 cycles. A
station of one frame needs a read every 21.6 cycles (one 36-byte frame at
150 MHz), which two entries give (19.5 cycles) and one does not. Stations of
two, three and five frames need a read every 43.2, 64.8 and 108 cycles
against 39, 40 and 42 cycles for their reads of two, three and five rows, so
one read is enough there. Two reads of at most two rows each hold S0 for at
most four row operations, within the five per builder that the response
deadline chain counts. Two reads of 512 or 1,024 bits could hold it for six
or ten, so those lengths keep one read out.

Reads are answered in the order they were granted, and the builder matches
each response to its read by the full station number held in the read's
entry, one entry per station number parity. The emitter takes the stations
in schedule order, so the BA contents and their order do not depend on the
number of reads out.

The rows of a station are held in the station buffer, eight 16-word LUT
RAMs of one 32-bit half word of a row each. For stations of up to 256 bits,
whose reads return at most two rows, the buffer is four banks of four rows
addressed by the low two bits of the station number, because the station
being emitted and two stations read ahead can be held at once. For longer
stations it is two banks of eight rows addressed by the parity.

A 32-bit funnel makes one bitmap half word per cycle from two consecutive
half words of the buffer, shifted by the low five bits of WinStart,
starting at the half word that holds WinStart. Half words at and beyond the
shorter of the window size and the BA length are zero. Six half words fill
the station frame after its header fields and eight each continuation
frame, so a station takes 1, 1, 2, 3 or 5 frames for lengths 64 to 1,024. A station that is not OK is one station frame with zero AID, TID,
SSN and bitmap. CR_LATE_BA counts an exchange whose first frame leaves the
builder more than ``late_limit`` cycles after its end was read.

Latency
~~~~~~~

With the windows cached, the first frame is ready about 21 cycles after the
last record of the exchange completes in the pipeline: 5 cycles to start the
build and issue the first read (one of them for the registered
``query_busy``), the pipeline, 2 rows, and 6 cycles of funnel and output
register. The window unit adds one cycle before the record is issued, for
its handle compare. The tracker testbench, whose stub cache answers in 6 to
8 cycles and grants 80 % of the time, measured at most 27, 29 and 27 cycles
on seeds 1 to 3 from the end at its input to the first frame, against 26 on
each before the input registers. CR_LATE_BA keeps its 120-cycle meaning,
because the exchange's age starts at 1 when its end leaves the input
register. After that the reads out keep the stream ahead of the link for
every length while each read waits at most the 24 cycles at S0 that the
response deadline chain counts (BA builder).

Verification
------------

``make window-test`` lints the five modules and runs three testbenches
(``rtl/window/tb``) in about a minute. ``make window-test-fault`` plants one
fault per testbench in a copy of the sources and passes only when each
testbench fails on its fault.

.. list-table::
   :header-rows: 1

   * - Testbench
     - Checks
     - Result (seed 1)
   * - ``tb_window_rows``
     - ``record_plan``, then ``row_prepare``, ``row_modify`` and
       ``hole_pick`` for every operation of a request, against a
       behavioural model of the window rules written in the testbench, on
       random row contents: all 1,024 recipient positions, all 256
       acknowledged bits and counts, header, status, retry and drop masks.
       Window jumps of 1, 63, 64, 255, 256, 700, 1,023, 1,024 and 2,047
       positions for every size and for WinStart near 4095, random sequences
       of both roles, counts that reach every retry limit and saturate,
       rejected records, BA read row lists. The plan is clocked through its
       two stages, and a disabled edge with an inverted request in front
       comes between the enabled edges and after the last.
     - pass, 20,829 checks
   * - ``tb_datapath_plan``
     - ``record_plan`` and ``row_prepare`` on ten originator records worked
       by hand from the specification: its example in Lazy count
       initialization, a raise over the whole window, across SN 4095, inside
       one row and around into its own block, a first attempt in a row with
       a lowered zero-from, an acknowledgement alone, a record partly and
       wholly outside its window, a record with no bit. Zero-from,
       operations, high-water SN, status and the initialized counts of the
       count operation.
     - pass, 68 checks
   * - ``tb_window_unit``
     - stub cache with misses and delayed wakes: every record lands once and
       in arrival order per handle, no handle has two records in flight,
       records overtake parked ones, a stall only with 8 records held, at
       most 8 records held and at most 8 in the miss queue, exchange queries, retry entries in order or counted as dropped, lone
       entries only after the wait, routing and event counts, RS_PARTIAL
       counted as applied and stale, no record passed while the tracker
       holds a schedule, schedules followed at once by records, and a
       record with a bad base SN offered in the cycle of each of 16 stale
       and partial responses, which CR_STALE counts 32 times
     - pass, 922 records, 38 partial, at most 8 waiting and 8 held
   * - ``tb_trigger_ba``
     - stub cache holding window rows: every BA frame against a model of the
       funnel, no gap with one frame taken per 22 cycles, protection back to
       zero after every exchange, a missing window, the wait for a parked
       record, time-out, supersede, third schedule and link-down aborts, the
       late count, at most four protects out, no BA read of a window whose
       protect is unanswered, the first frame within 60 cycles of the end
       while three protects are held 300 cycles, the wait for a held
       protect of the first station, no gap at one frame per 21 cycles
       with every read answered at the longest S0 wait of the response
       deadline chain (37 cycles for two rows), for each length with the
       bitmap across the most rows, a link drop six frames into the stream
       of one ended exchange while a second ended one waits (all 80 frames
       of both made during the drop, no abort), two schedules of the same
       16 windows each ended at once (every window protected twice, no BA
       read of an unprotected window), and a schedule behind two ended
       exchanges when the link drops (aborted once in CR_ABORT_TIME, no BA
       frame, the end behind it ignored)
     - pass, 1,314 frames

The recipient model takes the new window end as the high-water SN when a
record moves the window. That end can lie exactly 2,048 from the old
high-water SN, so that neither SN is ahead of the other, and it is still the
most advanced SN set in the window. With the plan split into two stages and
before lazy count initialization, ``tb_window_rows`` passed seed 1 with the
same checks, operation counts per record and status counts as the
single-cycle plan. With lazy count initialization it passes seeds 1 to 4.

``make datapath-test`` runs ``tb_datapath_plan``, and
``make datapath-test-fault`` plants three faults in copies of the plan and
the prepare and passes only when the testbench fails on each: the start row
of a raise lowered to 0 instead of the range start, the zero-from
thermometer left out of the count initialization, and RS_DONE in place of
RS_PARTIAL. It failed on each.

The planted faults are: a row modify that forgets the initialize mask on the
acknowledged row, a window unit that issues a record while an older one of
its handle is unfinished, and a funnel shifted by four bits of WinStart
instead of five. Each testbench failed on its fault. The new checks of
``tb_window_unit`` were also run once on hand-made faults in a copy of the
unit, outside ``window-test-fault``: records taken while ``trig_ready`` is
low (the order check failed), RS_PARTIAL left out of CR_STALE (the status
counts failed), a record taken in its first cycle with the compare of the
previous frame (the check for two records of a handle in flight failed),
and the registered free entry without the entry freed in the same cycle
(the waiting recount failed). The unit no longer keeps the count, so the
recount is gone, and on seed 1 that fault now fails the stall check (frames
stopped with 7 records outstanding). The new checks of ``tb_trigger_ba`` failed on
the tracker before this change (more than four protects out, the first
frame 325 cycles after the end) and on a builder that reads a station whose
protect is out (the BA read check failed). The check at the longest read
waits failed on seed 1 with the builder that kept one read out for every
length (24 gaps, at lengths of 64 and 128 bits), and
``window-test-fault`` plants that builder as a second tracker fault. The
link drop phase failed on the tracker that aborted ended exchanges at a
drop and stopped the build (74 of the 80 frames not made, and both
exchanges counted as aborted), and on each half of it alone. The tracker
abort is the third tracker fault of ``window-test-fault``. The
earlier slow-pipeline phase, whose stub answers in 16 to 18 cycles, showed
gaps with that builder on seeds 5, 10, 21, 22 and 37 of 1 to 40, and none
with two reads out.

The depth checks of ``tb_window_unit`` were run on the earlier unit, which
had 12 entries and a room that counted only the waiting entries. They failed
on seed 1 with 12 records held and 12 in the miss queue, because records in
flight parked after the room was taken. The top-level testbench counts the
miss queue level (``miss_queue_hwm``) from the unit's entry states in the
same way as ``tb_window_unit``. With the earlier
unit, ``full_overload`` reached 9 on every radio. With 8 entries it reaches
8, 8, 8 and 7, and the full-load cases reach 3 to 5 against their limit of
8.

Not checked here: the units inside the real session cache, the schedule that
waits while both exchanges have ended, four builders sharing the pipeline,
and resets in mid-traffic. ``tb_window_unit`` models the tracker's input
register in its harness, so the two units run together only in the
top-level testbench. The cache unit testbench replaces the three
datapath modules by doubles with the same ports, and the top-level testbench
covers the integration.

Timing
~~~~~~

``make datapath-timing`` synthesizes each datapath block alone between
registers (``rtl/window/tb/datapath_timing.sv``) with ``synth_ecp5
-nowidelut``, places it with ``nextpnr-ecp5 --out-of-context`` on seeds 1 and
2 side by side, and fails when a block misses 120 MHz, a third above the
engine clock, or has no timing result. The ``record_plan`` harness registers
the inputs only, because the plan registers its own outputs. A second
``record_plan`` harness puts a header select like the cache's in front of
it, an AND-OR of six registered headers with a registered one-hot select. The
``row_modify`` harness passes the record context from one cycle to the next
through a register and runs ``hole_pick`` in the following stage, as the
cache does. The FF counts include the harness registers.

.. list-table::
   :header-rows: 1

   * - Block
     - Logic cells (TRELLIS_COMB)
     - FF
     - Fmax, seeds 1 and 2
     - LUT levels on the critical path (seed 1)
   * - ``record_plan``
     - 1,785
     - 1,003
     - 134.1, 121.1 MHz
     - 8
   * - ``record_plan`` behind the header select
     - 2,127
     - 1,414
     - 123.0, 128.4 MHz
     - 9
   * - ``row_prepare``
     - 2,739
     - 1,300
     - 163.4, 164.0 MHz
     - 6
   * - ``row_modify``, hole pick at S6
     - 3,782
     - 2,322
     - 141.5, 143.3 MHz
     - 8

The single-cycle ``record_plan`` reached 83.9 and 84.8 MHz with the same
flow. On seed 1 the worst path of the two-stage plan runs in the first
stage from the request kind through the bitmap choice into the search of
all bits (7.5 ns alone, 8.1 ns behind the select), and on seed 2 in the
second stage into the new header (8.3 ns) or, behind the select, in the
first stage from the select through the header masks (7.8 ns). About three
quarters of each is routing. A version with the whole reductions in the
first stage reached 149.8 and 143.9 MHz alone but only 114.0 and 112.9 MHz
behind the select. The run record of the datapath gives the steps and the
paths.

Unit timing
~~~~~~~~~~~

``make window-timing`` synthesizes ``window_unit`` and ``trigger_ba`` each
with every port registered, and the two joined as in the top level
(``radio_timing``) with the ports toward the link, the cache and the
registers registered, all in ``rtl/window/tb/window_timing.sv``. It places
each on seeds 1 and 2 against 120 MHz and fails when a run misses the
target, has no timing result or fails in nextpnr, or when synthesis leaves a
memory unmapped. Run it with ``-j 2`` to place two at a time. The window
unit keeps its payloads in 4 DP16KD and its summaries in distributed RAM.

.. list-table::
   :header-rows: 1

   * - Block
     - Logic cells (TRELLIS_COMB)
     - FF
     - Fmax, seeds 1 and 2
     - LUT levels on the critical path (seed 1)
   * - ``window_unit``, one-cycle handshake
     - 1,537
     - 1,764
     - 120.1, 115.7 MHz
     - 10
   * - ``window_unit``, 12 entries
     - 1,556
     - 2,055
     - 130.6, 136.9 MHz
     - 9
   * - ``window_unit``
     - 1,199
     - 1,910
     - 145.0, 143.1 MHz
     - 8
   * - ``trigger_ba``, one-cycle handshake
     - 2,982
     - 2,091
     - 123.0, 119.5 MHz
     - 10
   * - ``trigger_ba``, one read out
     - 3,211
     - 2,359
     - 136.3, 140.6 MHz
     - 7
   * - ``trigger_ba``
     - 3,253
     - 2,404
     - 134.9, 135.1 MHz
     - 8
   * - both joined, one-cycle handshake
     - 4,461
     - 3,216
     - 100.0, 94.3 MHz
     - 11
   * - both joined, 12 entries
     - 4,660
     - 3,845
     - 134.6, 133.4 MHz
     - 8
   * - both joined, one read out
     - 4,283
     - 3,700
     - 131.9, 129.5 MHz
     - 8
   * - both joined
     - 4,358
     - 3,745
     - 128.8, 122.8 MHz
     - 9

The one-cycle handshake rows are the units before the tracker's input
registers, the rows with 12 entries are the window unit before its record
store was cut to the miss queue depth, and the rows with one read out are
the builder before it kept two reads out for short stations. With two reads
out the worst path of ``trigger_ba`` runs on seed 1 from the request logic
through the schedule take into the request register, and on seed 2 from the
job slot into the request. Joined, it runs on seed 1 from the station take
through the request ready into the request logic, and on seed 2 inside the
window unit from the response through the retry pairing into the retry
frame. Joined, their worst path ran from the record decode through the
tracker's schedule and end logic into ``rec_ready`` and on into the
tracker's request, which is the path that the place and route of the full
design found. The run record of the window units' out-of-context timing
gives the steps and the paths.

Known weaknesses
----------------

* Records in flight to the cache take entries of the miss queue depth, so
  fewer records pass a parked one than with the earlier 12 entries (162
  against 215 overtakes in ``tb_window_unit``, seed 1). Under
  ``full_overload`` the receive FIFOs lose 3,485 frames in the measured
  interval against 3,389 before, every one counted.
* ``miss_queue_hwm`` counts parked entries and entries waiting behind
  another. A woken record waiting for its reissue and a record in flight are
  not in it, so the level can stay below 8 while the unit refuses records.

* ``record_plan`` meets 120 MHz with little margin: 121.1 MHz on seed 2
  alone and 123.0 MHz on seed 1 behind a header select like the cache's. In
  the cache its routing can be longer than out of context.
* The cache selects the row of S5 among six memory registers in front of
  ``row_modify``. The out-of-context figure does not include that select.
* The originator plan assumes a high-water SN from WinStart - 1 to the
  window end. A host open that breaks this is not detected.
* Lazy count initialization sets the zero-from of the row in which a raised
  range starts to the range start, as the specification says, and does not
  keep a lower value. This is the same only while that row (the row of the
  old high-water SN) has zero-from 64, which every sequence of opens and
  records keeps. A header loaded with other values would expose stored
  counts.
* The specification's recipient rule 5 does not say which SN is the
  high-water SN when the new window end lies exactly 2,048 from the old one.
  The design takes the new window end.
* ``trigger_ba`` re-protects a window after the wake that ends its prefetch,
  which the specification does not mention.
* The unit figures are out of context. In the full design ``rec_ready``
  also drives the read logic of the receive FIFO in ``link_rx``, and the
  request ports meet the cache's arbiter. Neither is in these runs.
* The input registers and the handle compare add two cycles to the
  response deadline chain. On the rest of the RTL of 0d7213c the listed
  miss closing_record_corrupt, whose BAs start just over 2 us after the
  closing record, moves from at most 2,076 ns to 2,095.6 ns. On e87347b it
  is 2,442.3 ns with the window units of either version.
* A protect that finds no location waits in the line engine and is answered
  only when one is reserved, and the fill it then starts can still be queued
  behind write-backs when the BA read comes. The builder sends that window
  as missing, as the specification requires. The top-level case
  prefetch_during_eviction showed this at 0d7213c and no longer does at
  331488a, where its one late BA comes from fills queued behind others.
* Protects and BA reads share the tracker's one request port and its tag
  space. The limit of four protects out copies the cache's limit per radio
  (``PROTECTS_PER_RADIO`` in ``session_cache``). With a lower limit in the
  cache a protect would again wait in the request register and the build
  behind it. A BA read of a station whose protect is still out waits for
  that answer, which can leave a gap in the stream. A tag space of its own
  for protects would remove both.
* Exchanges of 512 and 1,024 bits keep one read out, so a station that is
  not OK there (missing, closed or an originator window) gives one frame
  per read. With every read at the longest S0 wait of the response deadline
  chain, three such stations in a row leave no gap in ``tb_trigger_ba`` and
  four do (one gap), and sixteen give 11 gaps at either length, while
  sixteen in exchanges of 64 to 256 bits give none (runs by hand on a copy
  of the testbench with closed windows, outside ``window-test``). A second
  read of 512 or 1,024 bits would hold S0 for up to ten row operations,
  more than the response deadline chain counts per builder.
* The arbiter ranks the BA requesters by radio, so a read of a higher radio
  that is issued again after its answer can pass a lower radio's read that
  waits at S0. The response deadline chain counts one read per other
  builder. With two reads out a builder can present a third read within
  another builder's 24-cycle wait, so the wait can be longer than the chain
  counts, and the unit testbench does not model the other builders.
