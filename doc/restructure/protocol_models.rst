Protocol models, restructured cache
===================================

These are the protocol models of the restructured session cache
(Session cache, restructured), which is not built yet. They are in
models/restructure and run with make model-restructure, outside CI; make
model runs the models of the built design (Protocol models).

The session cache coherence protocol is checked by two Murphi models before
its RTL is written. The message model (``models/restructure/cache_messages.m``) follows
one window through the way, the overflow store, the write-back entry, the
fill entry and the SDRAM table, with the pipeline operations taken as atomic
steps and the line engine to SDRAM traffic as queued messages. The pipeline
model (``models/restructure/cache_pipeline.m``) follows the cache pipeline cycle by cycle
from the S0 pick to S9, as the session cache document describes it, for two
handles of one set and the traffic of other sets. Both run under rumur.

Running the models
------------------

You run both models with ``make model-restructure``. It generates the C verifier with
rumur, compiles it with ``cc -O2 -mcx16``, runs it under a limit of 300
seconds and prints the cover points, the states and the rules fired. The
target fails on an error, a deadlock, a missed cover point, a time-out or a
missing result line. It then builds nineteen variants, each with one
protocol rule switched off or one size cut, and fails unless each of them
reports its own error. Everything is built under ``build/model``, and
``make model-clean`` removes it. The figures of the last run are in the run
record of the protocol models for the restructured cache.

.. list-table::
   :header-rows: 1

   * - Variant
     - Rule switched off
     - Expected error
   * - ``cache_messages_no_SERVE_STOPS_MERGES``
     - a fill served from a write-back entry stops its merges
     - one copy takes updates
   * - ``cache_messages_no_REWRITE_ON_MERGE``
     - merged-after-issue rewrite
     - owner equals the window
   * - ``cache_messages_no_ONE_REWRITE``
     - no merges once the rewrite is issued
     - one rewrite per entry
   * - ``cache_messages_no_REFUSED_BIT_AT_RESPONSE``
     - the refused bit set when the refusal's response leaves S3, not at S2
     - refused merge left without a wake
   * - ``cache_pipeline_no_HANDLE_LOCK``
     - handle lock
     - header read differs from the sequential order
   * - ``cache_pipeline_no_LATE_LOCK``
     - the originator record's lock to its last row in S6 (early lock only)
     - header read differs from the sequential order
   * - ``cache_pipeline_no_LATE_LOCK_TO_S6``
     - the originator lock released with its last row in S5
     - header read differs from the sequential order
   * - ``cache_pipeline_no_HEADER_FORWARD_W3``
     - W3 as a header source in S1b
     - header read differs from the sequential order
   * - ``cache_pipeline_no_LATE_FORWARD_H``
     - H as the WinStart source in S1b
     - header read differs from the sequential order
   * - ``cache_pipeline_no_ROW_FORWARD_S9``
     - S9 as a row source in S6
     - row read differs from the sequential order
   * - ``cache_pipeline_no_ONE_RECORD_PER_HANDLE``
     - one record per handle in flight from a window unit
     - radio 0 records committed out of order
   * - ``cache_pipeline_no_DIRECTORY_BYPASS``
     - S2's directory write reaching the S1a read and the words held in S1b
       to S2
     - row operation on a way that another handle holds
   * - ``cache_pipeline_no_WAY_FLAGS``
     - busy and behind way flags
     - clean line replaced while an operation of its handle is in flight
   * - ``cache_pipeline_no_FREE_WAY_BUSY``
     - an invalid way is free only when its busy flag is clear
     - eviction read of a way given to another handle
   * - ``cache_pipeline_no_HELD_WAY``
     - an evicted way offered only to the handle that asked for it
     - second eviction for one fill
   * - ``cache_pipeline_no_ONE_AT_A_TIME``
     - one whole-line sequence between grant and the issue of its last row
     - two whole-line sequences ahead of a record or BA read
   * - ``cache_pipeline_no_ISSUE_IN_ORDER``
     - issue in grant order (whole-line sequences give way, as the spare
       inserter did)
     - operations reach S3 out of grant order
   * - ``cache_pipeline_no_ISSUE_WHOLE_ENTRY``
     - the rows of one entry in consecutive S3 cycles
     - rows of a sequence not in consecutive S3 cycles
   * - ``cache_messages_CMD_DEPTH_1``
     - one command FIFO place per entry (``CMD_DEPTH`` set to 1)
     - deadlock

Message model
-------------

The model is set at the smallest size at which requests collide. Two radios
send status records for two windows that map to one cache set. The set has
one way and one line of the protected overflow store. The line engine has one
write-back entry and one fill entry, and the SDRAM table holds both windows.
Window 0 is used by radio 0 alone and window 1 by both radios, so a flush
meets both kinds of line.

.. list-table::
   :header-rows: 1

   * - Item
     - Size in the model
     - Size in the design
   * - Radios, windows
     - 2, 2 in one set
     - 4, 8,192
   * - Ways per set, overflow lines
     - 1, 1
     - 4, 16
   * - Write-back entries, fill entries
     - 1, 1
     - 4, 4
   * - Records per radio, miss queue depth
     - 2, 2
     - unbounded, 8
   * - Open exchanges per window, protection count
     - 1 for window 0 and 2 for window 1, 0 to 2
     - unbounded, 0 to 8
   * - Command FIFO, completion FIFO
     - 2, 1
     - at least 8 (decision 19), not fixed
   * - Link drops
     - one, radio 0
     - any

A record is an increment of the window's abstract version. It is applied
exactly once, either to a valid line (a hit), to the write-back entry that
holds its window and still takes merges (a merge), or it misses and parks in
its radio's miss queue. Only the oldest record of a handle in a miss queue
may issue. A miss asks the line engine for a fill unless the window has a
location or its entry is waiting for a rewrite. The line engine reserves the
way for a demand fill, evicting an unprotected victim into the write-back
entry, and starts the fill from the entry when it holds the window, from
SDRAM otherwise. The install is one step that makes the line valid and wakes
every parked record of the handle.

The write-back entry issues its write command, the SDRAM controller performs
it with the entry as it is at that step, and the completion either frees the
entry or, when a record was merged after the issue, issues the rewrite. The
SDRAM controller serves demand fills first, then write-backs in order, then
prefetch fills. A completion that no entry expects is an error, and so are a
write command without its entry and a fill from SDRAM while an entry holds
the window.

A merge that finds no room in the line buffer is refused. The pipeline
decides the refusal at S2 and sends RS_MISS, and the window unit parks the
record when that response arrives, one step later. The refused bit of the
entry is set with the response, and a later step stands for the line buffer
having room again: it wakes the handle's parked records and clears the bit.
That wake is not ordered with the responses, whereas the wakes of an install
and of a freed entry leave the pipeline behind every earlier response of the
handle and so also reach a refusal still on its way. Room is short once per
write-back entry, before its write command, for window 0 in the first start
state.

A trigger schedule protects a window by one count, and its end removes the
count. With one way the cap of protected ways is modelled as follows: the
way may be protected, a second protected window goes to the overflow store,
and a third (the store being full with other sets' windows, chosen at the
start state) stays unprotected. An overflow line leaves once its count is
zero. A link drop of radio 0 walks the set and handles each line as listed in
the decisions below. Once all traffic has stopped, every dirty line is
written back, the table is compared with the abstract windows, and the model
starts again.

The model checks these properties:

* at most one copy of a window takes updates, and a window has at most one
  location in the set,
* the copy that owns the window (valid line, then fill entry with data, then
  write-back entry, then table) equals the abstract window in every state,
* a clean line equals the table or the write-back entry that holds it,
* each radio's records for a window are applied in arrival order and each
  exactly once, and after quiescence the table equals the windows,
* the protection count of a line equals the number of open exchanges that
  protect it, and a protected window is always resident,
* no fill is served from SDRAM while a write-back entry holds its window,
* a record parked on a refused merge while its entry still takes merges has
  the entry's refused bit set, so a wake will come for it,
* rumur's deadlock check (no state without a successor that changes it),
* the livelock guard: at most one rewrite per write-back entry, and from
  every reachable state quiescence can still be reached (a rumur liveness
  property). Every event source is bounded, so a run that keeps cycling
  without reaching quiescence can only be a miss, wake and eviction loop.

Eleven cover points must be hit, among them a merge after the write was issued,
a merge refused and its record woken when the line buffer has room,
a rewrite, a record parked behind a rewrite, a fill served from the entry, a
window placed in the overflow store, a window left unprotected, and both
kinds of flush write-back.

The model leaves out the following, to keep the run within five minutes:

* pipeline timing, which the pipeline model covers. Every pipeline
  operation is one atomic step, including the eviction read sequence.
* more than one write-back or fill entry, so two entries for one handle and
  the order of writes between entries are not checked. The decisions below
  forbid two entries for one handle.
* the fourth way. With one way a demand miss can wait until the protected
  way is released, which the design never needs because one way of each set
  is never protected.
* a link drop of radio 1, which meets only shared lines and adds no case
  that a drop of radio 0 does not already cover.
* the exchange logic. An exchange end can happen at any time, which stands
  for both the BA answer and an abort. The BA builder's wait for parked
  records is not modelled.
* originator records, ECC errors, bad windows, host session commands,
  counters, the limit of four prefetch fills and resets.
* a refused merge after the write command, a second refusal of one entry,
  and refusals of window 1 or with the overflow store full. Each of these
  made the run longer than five minutes would allow.

Pipeline model
--------------

The model follows one set with one way through the restructured pipeline of
the session cache document: the pick register, the grant, S1a to S1d, S2,
the issue queue and S3 to S9. The way holds window H, clean, at the start,
and window G has no location. The memories are the directory word of the
way (handle and line state), the hot header, the late WinStart memory with
its live-value bit, and two data rows (A and B) with small values. The
header has two fields, the early fields and WinStart. An invalid way keeps
the handle it had, as an eviction leaves it. Fifteen requesters compete at
the pick in fixed priority, in the order BA read, window units, fill slot,
eviction slot, demand tries, host:

.. list-table::
   :header-rows: 1

   * - Requester
     - Handle
     - Operations
   * - BA read of H
     - H
     - two row reads (status only for an originator window)
   * - radio 0, two records of H presented one at a time on its port
     - H
     - the first writes rows A and B, the second too (row B only for an
       originator record)
   * - radio 1, one record of H
     - H
     - one row operation on row B
   * - one record of G
     - G
     - one row operation on row B once G is present, otherwise RS_MISS and
       a new try
   * - records of two windows in other sets
     - A, B
     - two slots each, touching neither the way nor its rows
   * - fill install of H, fill install of G
     - H, G
     - four row writes. S2 marks the line valid (dirty for H, whose fill
       comes from the write-back entry or the table, clean for G), and the
       last row at S3 sends H's wake.
   * - eviction of H, eviction of G, eviction in another set
     - H, G, C
     - S2 leaves the way invalid and holds it for the handle that asked,
       and four row reads copy the line into the write-back entry
   * - location request of H, location request of G
     - H, G
     - one slot. S2 reserves the victim if it is invalid or clean, asks for
       the eviction if it is dirty, and otherwise tries again.
   * - open of G by the host
     - G
     - four row writes. S2 takes the way if it is invalid or clean and
       makes it dirty, or answers RS_MISS, after which the open tries again.

A record or BA read that finds H absent in S1d is answered RS_MISS and
parks. Its S2 reserves a free victim for H at once, asks for the eviction of
a dirty one, or leaves a location request of H in the line engine. A start
state can make H an originator window: its records then take the late lock
and write WinStart at S8 of their last row, and its BA read is answered with
its status alone.

.. list-table::
   :header-rows: 1

   * - Start state
     - Requesters besides the fills, evictions and location requests they
       call up
   * - G by a location request
     - both radios, G's location request
   * - G by an open
     - both radios, the open
   * - a BA read between records, G by a location request
     - radio 0's first record, radio 1, the BA read, G's location request
   * - H an originator window
     - both radios, the BA read
   * - H an originator window, G by a location request
     - radio 0's first record, radio 1, G's location request
   * - G by a location request, other sets busy
     - radio 1, G's location request, the two records of other sets
   * - G opened and updated, another set busy
     - radio 1, the open, the record of G, one record of another set
   * - G opened while another set evicts
     - radio 1, the open, the eviction in another set, one record of
       another set
   * - records and a BA read behind another set's rows
     - radio 0's first record, radio 1, the BA read, one record of another
       set

.. list-table::
   :header-rows: 1

   * - Stage
     - Work in the model
   * - S0 pick
     - the first eligible requester into the pick register: its handle not
       locked, the registered issue level at most 6, no other whole-line
       sequence between grant and the issue of its last row (installs,
       evictions, the open), and no location request or open right behind
       an operation of the set being granted
   * - grant
     - hot header read at the end of the cycle, undefined when W writes the
       way at the same edge
   * - S1a
     - directory read, which takes the S2 write of the same cycle; late
       WinStart and live-value bit
   * - S1b
     - header select: S2's new header, W, W2, W3, then the memory; WinStart
       from H while an originator record's last row is in S9, then from the
       late memory when the live-value bit is set
   * - S1c
     - busy and behind flags of the way
   * - S1d
     - class and victim from the word and flags held
   * - S2
     - the decision, the directory write, W loaded, the entry into the
       issue queue
   * - S3
     - one slot a cycle from the head of the issue queue, status response
       and wake with the last one
   * - S4
     - row read, undefined when S7 writes the same row at the same edge
   * - S6
     - the read combined with the youngest row in S7, S8 or S9 that writes
       the same row, then checked and modified
   * - S7
     - row write
   * - S8
     - late WinStart write with the live-value bit, write-back entry copy
   * - S9
     - the row is held for forwarding only

The front end moves in every cycle. Every operation takes at least one slot
at S3, so a miss or a location request puts its status response through the
issue queue in grant order. The lock of a pick holds the handles of the
pick register being granted and of S1a, and of an originator record, except
against a BA read, from S1b until its last slot is in S6. The sequential
reference is updated at S2, which sees every operation in grant order, and
each operation notes there the header and rows that the sequential order
gives it.

The model checks that every header that S1b selects and every row that S6
combines equals the value of the sequential order (a stale or undefined read
fails), that operations reach S3 in grant order and the slots of one
operation in consecutive cycles, that at most one whole-line sequence is
ahead of a record or BA read between its grant and its first row, that the
issue queue never holds more than 8 entries, that radio 0's records commit
in arrival order, that the eviction copy equals the window, that a clean
line replaced at once equals the table, that an evicted way is taken by no
request but the one it was held for (a second eviction for one fill is an
error), that the window in its owning copy equals the reference after every
run, and deadlock, which a lost wake shows. Ownership is checked at every
reservation and row operation as before. Twenty-seven cover points show
misses, parking and the wake, a BA read between two records, evictions of H
and of the opened G, fills from the write-back entry and from the table,
every header source (S2, W, W2, W3, H, the late memory) and row source (S7,
S8, S9), the issue level holding the pick, a location request held by the
same-set rule, the held way, and four entries in the issue queue.

The model leaves out the following:

* the other three ways, the pseudo-LRU bits, the protection count and the
  overflow store, so protects and the overflow move are not modelled. With
  one way every S2 write of the set makes the way busy for the operation one
  cycle behind, so neither the same-set rule nor the redo flag of a miss
  changes a result: with ``SAME_SET_RULE`` or ``MISS_REDO`` false the model
  still passes, and no variant uses them. Both guard the count of protected
  ways, which the unit testbench has to check.
* more than seven operations in flight. An issue queue overflow needs nine,
  so with ``ISSUE_THROTTLE`` false the model finds no error and misses only
  the cover point of the throttle itself, and the throttle's bound is shown by the derivation in the
  session cache document only.
* eight rows per line. A whole-line sequence has four slots, of which the
  last two carry no data.
* input queues of more than one request. Every requester holds one request
  until its grant, and radio 0's second record waits for the first one's
  response, so the order inside a queue and the turn rule are not checked.
  The pick is a fixed priority.
* the young flag, the write-back flag, merges and the line buffer room, so a
  record for an absent window always misses, and fairness is not checked.
* the plan registers of ``record_plan``; the plan is made in S2 from the
  header selected in S1b.
* the flush walk, host commands other than the open, the directory walk
  after reset, the line engine's queues and retry interval, and zero-from.
* the bit level of a row. A record writes its whole value to each row it
  touches.

Findings
--------

Each counterexample below has a case description in ``tests/cases`` for the
testbench.

``model_cex_1``, records of one handle in flight together. The plan lets a
requester have several requests in flight. When radio 0 presents a second
record for a handle while the first is still in the pipeline, the first can
miss and park, the fill installs, and the second record, which was already
presented, is granted before the woken first one. The window then receives
the two records out of arrival order. The decision is that a window unit
keeps at most one record per handle in flight, and that a record behind an
in-flight one of the same handle waits for its response and parks with it on
RS_MISS. Several records in flight for different handles stay allowed.

``model_cex_2``, why the handle lock exists. Without the lock, radio 1's
record is granted while radio 0's record has written its new header but not
yet cleared row B. Radio 1 reads the moved header, then reads row B in the
cycle in which the clear writes it, and writes the uncleared row back with
its own bit, so the BA acknowledges positions of the previous window lap.
With the lock the second record is granted no earlier than the cycle after
the clear's S6 write. The shortest trace without the lock is a plain stale
header read one cycle after the first grant.

``model_cex_3``, ``model_cex_4`` and ``model_cex_5`` come from the message
model with one rule of the plan switched off. They show the loss of a record
when a served entry keeps taking merges (DR-11 of the design review), the
loss of a record merged after the write command when no rewrite follows
(DR-12), and an entry that rewrites again and again while records keep
merging. The rules of the plan stand as they are, with the details listed
below.

``model_cex_6``, a deadlock between the two FIFOs. The plan does not size
the command FIFO. With one place fewer than the number of entries, a write
completion that needs a rewrite can sit at the head of a full completion
FIFO while a fill command fills the command FIFO. The line engine waits for
room to issue the rewrite and the SDRAM controller waits for room to return
the fill, so neither moves. The decision is that the command FIFO has one
place per fill and write-back entry, eight in the design. Each entry has at
most one command outstanding, so a push never waits.

``model_cex_7``, ``model_cex_8`` and ``model_cex_9`` come from the pipeline
model with one mechanism of the restructured pipeline switched off. Without
the way flags, a location request replaces a clean line while a record of
that window is one stage behind it and already holds its class as planned,
so the record is applied to the way reserved for the other window. Without
the victim redo, two location requests granted in consecutive cycles both
choose the one invalid way. Without the directory bypass, a record that
reads the directory in S1a in the cycle of the reserving S2 write is planned
on the old word. The pipeline as documented passes, so these need no fix.

``model_cex_10`` and ``model_cex_11`` come from the pipeline model with a
rule of the spare inserter switched off. They show orderings that only the
spare inserter makes possible, because an eviction's or open's rows can now
wait behind other operations for many cycles. Without the spare sequence in
the lock, a record for a window that the host has just opened is granted
after the open's first row write and planned on the header from before the
open, whose later rows then clear what the record wrote. Without the busy
flag on an invalid way, the retried location request of the miss that asked
for an eviction reserves the evicted way while the eviction still has rows
to copy from it. The other two rules are shown by variants only. With spare
rows taking cycles from the main inserter, a record's two rows reach S5 in
cycles that are not consecutive, and ``row_modify`` would pass its context
to the wrong operation. Without the S0 rule, a second eviction or open
reaches S2 while the spare inserter is busy, so the guard hold acts and
holds the window units. The pipeline as documented passes.

The model of the restructured cache (issue queue, short lock with
forwarding, held ways, same-set rule, refused merges) found no
counterexample in the design. Its variants show what each new rule
prevents. Without the late lock, or with it released one cycle early, an
originator record granted behind another plans on the WinStart from before
it. Without W3 or H as a source, a header read at the edge of its write is
undefined, and without S9 a row read at the edge of its write is. Without
the held way, the record of the evicted window misses, takes the emptied
way and is installed again, so the request that asked for the eviction
needs a second one. Without the one-at-a-time rule a record waits behind
two whole-line sequences, which the response deadline chain does not
count. When whole-line sequences give way to later entries, as with the
spare inserter, operations reach S3 out of grant order, and when S3 takes
the next entry before the head's last row, a record's rows are split. If
the refused bit is set at S2, the wake for room can leave before the
refusal's response, and the parked record then waits for the entry to be
freed.

Apart from the FIFO depth, the message model found no fault in the protocol
as planned with the decisions below. Note that it cannot show faults that
need two write-back entries or two fill entries.

Decisions for the specification
-------------------------------

The models had to fix the following points. Each is stated here so that it
can be copied into the specification.

1. A record for a handle is applied to a valid line of the handle (way or
   overflow store) if there is one. Otherwise it is merged into the
   write-back entry that holds the handle if that entry takes merges.
   Otherwise it gets RS_MISS.
2. The victim is chosen and its eviction reads run as one locked sequence,
   and only when a dirty victim has a free write-back entry. A miss or a
   protect that finds no victim keeps its request pending in the line
   engine, which tries again later.
3. A write-back entry takes merges from the end of the eviction reads until
   a fill is served from it or its rewrite is issued. A merge after the write
   command was issued sets merged-after-issue.
4. At the write completion, an entry with merged-after-issue set that still
   takes merges issues exactly one rewrite of the whole line and takes no
   merges after that. Every other completion frees the entry and asserts
   the wake for its handle.
5. A fill served from an entry whose write command was not yet issued frees
   the entry at once, and the write is dropped. A fill served from an entry
   whose write is in flight stops its merges, and the entry is freed by its
   completion with no rewrite, because the line installed dirty owns the
   window.
6. No fill is served from an entry whose rewrite was issued. Records for its
   handle park without a fill request, are woken when the completion frees
   the entry, and then miss and get a fill from SDRAM.
7. A fill is requested only for a handle with no location in its set. A
   record that misses on a filling line parks without a new request.
8. A fill from SDRAM is sent as a demand fill when a parked record waits for
   its handle at the time the command is sent, and as a prefetch fill
   otherwise. It is not upgraded later.
9. The install writes the rows first and marks the line valid at its last
   row write, where the wake for the handle is asserted.
10. A write-back entry holds at most one handle, and a handle has at most one
    write-back entry. A dirty line whose handle still has an entry is not
    evicted or flushed until the entry is free. With four entries this keeps
    an older entry's rewrite from landing in the table after a newer entry's
    write.
11. The SDRAM controller writes the table with the entry as it is during the
    burst. The engine treats any merge after the write command as possibly
    missed by the burst.
12. The protection count is held with the line from the protect operation
    on, also while the line is filling. A protect for a handle with no
    location reserves one at once: the way if it is free or holds an
    unprotected line that can be evicted now, the overflow store if the set
    already has MAX_PROTECTED_WAYS protected ways, and no location
    (RS_NOROOM, counted, no later unprotect) if the overflow store is full.
    A protect that finds no such location waits.
13. An overflow store line whose count falls to zero leaves the store. It is
    written back if dirty and is not moved into a way.
14. The flush walk of radio r visits every line and waits at a line that is
    filling. A dirty line used by r alone is evicted. A dirty line shared
    with another radio is copied into a write-back entry that takes no merges
    and stays in the cache clean, still taking records. A clean line used by
    r alone is invalidated. A line used by r alone that is still protected is
    handled once its count is zero, which follows from the abort of r's
    exchanges.
15. The handle lock is taken at the S0 grant and released at the end of the
    cycle of the sequence's last S6 write. S0 can grant the next operation
    for the handle in the following cycle. The S1 tag and header read and
    the S3 row read see only writes of earlier cycles.
16. The operations of an expanded record or BA read are inserted at S0 in
    the cycles after the first operation leaves S2, ahead of every
    requester and under the same lock. Fill installs are locked sequences
    in the same way. Eviction reads, opens and overflow moves are locked
    sequences whose further rows come later (decision 24).
17. A window unit has at most one record per handle in flight. A requester
    keeps its request at S0 unchanged until it is granted.
18. A requester parks a record on the RS_MISS response and is woken only by
    a later wake for its handle. The lock makes every wake for a handle
    follow the miss response of any operation of that handle.
19. The command FIFO from the line engine to the SDRAM subsystem has at
    least one place per fill entry and write-back entry (eight). A fill
    entry has at most one command outstanding, and a write-back entry at
    most one (its write or its rewrite).
20. With the restructured pipeline, the lock holds the handles of the
    waiting pick, S1a to S1d, S2 to S5 and the sequences in both inserters.
    The pick for a handle can be made in the cycle of its last S6 write and
    is granted in the next cycle at the earliest, so its S1b header read
    comes two cycles after the write. The further operations of a record, BA
    read, merge or fill install are inserted into S3 by the main inserter
    while S0 to S2 hold, which keeps the order of decision 16.
21. S2's directory write must reach the S1a read of the same cycle and the
    words held in S1b to S2. An open (or a protect) must redo its victim
    for one cycle when S2 wrote the directory of its set in the cycle it
    entered S2, and a location request in that position must decide without
    a victim and try again. Without either, two handles can be planned on
    one way (model_cex_8, model_cex_9).
22. A victim must not be a way whose handle is held by an operation in S1d
    to S6 or either inserter (busy) or by one in S1a, S1b or the pick
    register (behind), counted when the location request is in S1c. An
    operation of that handle picked later reads the directory in S1a no
    earlier than the cycle of the S2 write and sees the change (model_cex_7).
23. An eviction's S2 leaves the way invalid, with its old tag, while its
    rows are still being copied. The way is free for another handle only
    when its busy flag is clear, which counts the spare inserter, so no
    other handle reserves it before the last row has been read
    (model_cex_11).
24. The further rows of an eviction read, an open and an overflow move go
    into S3 from the spare inserter, only in cycles in which S2 fires
    nothing and the main inserter is idle. A cycle in which S2 holds (for
    the victim redo, for merge room) is such a cycle. The rows of a main
    sequence therefore stay in consecutive cycles.
25. The lock holds the handle of a spare sequence until its last S6 write,
    however long its rows wait (model_cex_10).
26. S0 grants an eviction, an open or a protect only while no other such
    operation is in the pick register, S1a to S2 or the spare inserter, so
    the guard hold of S2 for a busy spare inserter never acts.

With the issue queue, decisions 27 to 32 replace decisions 15, 16, 20 and
24 to 26.

27. Every operation takes at least one slot at S3 in grant order, also one
    without row operations, so its status response and any wake leave in
    grant order. The rows of one operation take consecutive slots.
28. The lock of an operation holds its handle from the pick register through
    S1a, so the next grant for the handle comes 3 cycles after. An
    originator record holds it, against every request but a BA read, until
    its last slot is in S6. A later operation takes the header from S2, W,
    W2 or W3 and WinStart from H or the late memory, and its rows from S7,
    S8 or S9, the youngest first.
29. S0 grants an install, eviction, open or protect only while no other of
    these is between its grant and the issue of its last row.
30. An evicted way is offered only to the handle whose request asked for the
    eviction, until that handle reserves a location.
31. The refused bit of a write-back entry is set when the refusal's status
    response leaves S3. The wake for room follows it, and the wakes of an
    install and of a freed entry follow every earlier response of the
    handle in any case.
32. The issue level is registered, and S0 picks only while the level of the
    cycle before is at most 6.
