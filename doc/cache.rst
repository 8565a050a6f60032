Session cache
=============

The session cache holds 512 windows in 128 sets of four ways, plus 16 lines
of the protected overflow store. One pipeline of seven stages (eleven
cycles) serves every requester, one operation per engine clock. ``session_cache``
contains the pipeline, the memories and the directory, and it instantiates
``record_plan`` (S1c and S1d), ``row_prepare`` (S4) and ``row_modify`` (S5) of the
window datapath. ``line_engine``, instantiated inside it, owns the fill and
write-back entries, the requests that wait for a location, the evictions
that a request asks for and the flush walk, and it drives the SDRAM
subsystem ports. The top level instantiates only
``session_cache``.

Pipeline
--------

Every operation passes S0 to S6 in order, one operation per engine clock.
S0 and S1 take two and four cycles, so an operation that reads and writes n
rows takes ``10 + n`` cycles from its pick to its last row write.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
     - Registered at the end of the stage
   * - S0 pick
     - fixed-priority pick among the requesters whose handle is free of the
       lock and whose resources have room (the window units round robin, a
       BA requester's protect or unprotect after the window units)
     - the pick, one-hot
   * - S0 grant
     - the pick is granted when the front end moves, and its request is
       selected by AND-OR
     - the request (``s1``)
   * - S1a
     - hot header block RAM address; directory read of the set, which takes
       the S2 write of the same cycle; the handle against the four way tags,
       the 16 overflow lines, the write-back entries and the fill entries
     - directory word, way match, overflow line and hit, entry matches
   * - S1b
     - hot header block RAM output; overflow header (distributed RAM) at the
       registered line; write-back header of the matched entry; way match
       checked again against S1b's directory word
     - the four way headers, the overflow and entry headers, the one-hot
       header select
   * - S1c
     - header select by AND-OR; first half of ``record_plan``; for every way
       of the set: busy, behind, write-back entry, young (below)
     - ``record_plan`` stage register, way flags
   * - S1d
     - second half of ``record_plan``; the operation class; presence of the
       line; victim choice; protected ways of the set; the line an eviction
       or a flush visit names; the current and the named line's header from
       copies of the S1c header registers
     - ``record_plan`` outputs, one-hot class, victim, condition bits
   * - S2
     - the decision: directory write, overflow write, row operations, line
       engine request, response and wake, each from its own logic selected
       by the class
     - first operation into S3, directory and overflow state, line engine
       action register (Action register), templates of the two inserters
   * - S3
     - row read from a way, the overflow store or a write-back entry
     - block RAM read
   * - S4
     - block RAM output into one register per memory, ``row_prepare``
     - rows, prepared masks
   * - S5
     - row select by AND-OR on a one-hot select registered in S4,
       ``row_modify``, fill data, header merge into row 0
     - row, response row, hole search
   * - S6
     - WinStart from the hole search (``hole_pick``), row write, hot header
       write, response, wake, row to the SDRAM line buffer
     - memories and line engine

``record_plan`` takes its request and header in S1c and returns its outputs
from registers in S2 (``PLAN_LATENCY`` is 2). Its registers load only when
the front end moves, so the plan stays aligned with its operation.

Front end
~~~~~~~~~

S0 grant and S1a to S1d move together, as one shift register. They move in
a cycle in which S2 is empty or fires, and they all hold otherwise. A bubble
in S1 is not squeezed out. S2 fires unless one of the holds below applies,
and every hold keeps S0 to S2 as they are:

.. list-table::
   :header-rows: 1

   * - Hold of S2
     - Condition
     - Length
   * - Insertion
     - the main inserter puts the further operations of a fill install,
       record, merge or BA read into S3
     - ``n - 1`` cycles for n operations
   * - Merge room
     - the operation is a record whose handle's write-back entry takes
       merges, its line is absent, and the registered room flag for a merge
       is clear
     - until the flag is set
   * - Victim redo
     - the operation is a protect or an open, and S2 wrote the directory of
       the same set in the cycle the operation entered S2
     - one cycle

S0 grants only in a cycle in which the front end moves, and no request is
granted during the directory walk after reset.

An eviction (``IK_EVICT`` on REQ_EVICT or REQ_FLUSH), a host open, a
protect of a BA requester and a waiting protect tried with the move
(``IK_ALLOC`` with ``move`` set) can each start a spare-cycle sequence
(Sequences).
S0 grants one of these only while no other is between its grant and the
insertion of its last row: not in the waiting pick, not in S1a to S2, and
not in the spare inserter. The requests it holds back block nobody behind
them. At most one such operation is therefore in the front end at any time. S2
therefore has no hold for a second spare-cycle sequence, and a simulation
assertion in ``session_cache`` fails if one ever reaches S2 while the spare
inserter is busy.

Directory bypass
~~~~~~~~~~~~~~~~

S2 is the only writer of the directory. Its write reaches every copy of the
directory word that an operation behind it holds, in the cycle it is made:
the S1a read (a write to the set being read replaces the read data that S1b
registers) and the words held in S1b, S1c, S1d and S2 for the same set
(whether the stage moves or holds). S2 therefore always decides on the
current directory word.

The S1a way match compares the raw read, to keep the S2 decision out of the
compare. The operation picked in the cycle in which an S2 operation took its
way flags is not among that operation's behind flags, and it is in S1a when
that operation writes the set. S1b therefore ANDs the match with the tag and
state of its own directory word, which has the write.

The victim, the state of the victim and the count of protected ways are
computed in S1d from S1d's word. They miss only the S2 write of the cycle in
which the operation enters S2. A registered flag (``redo``) is set when that
write is to the same set. A protect or an open then waits one cycle in S2,
which recomputes the three from its own word (Victim redo above) before it
decides. Every other class that uses them (a miss, a waiting demand request
or protect asking for a location) does not wait. It fires in that cycle as
if it had found no victim, reserves nothing and leaves its request in the
line engine's queue, whose retry comes 16 cycles later. A miss therefore
never holds the operations behind it. Hits, records that are applied, BA
reads and installs never use the choice.

Way flags
~~~~~~~~~

S1c registers four flags for every way of the set, from S1c's directory
word. They name the state that the way will have when the operation reaches
S2, so they are compared with the operations that will then be ahead of it
or just behind it.

.. list-table::
   :header-rows: 1

   * - Flag
     - Set when the way's handle is held by
   * - busy
     - an operation in S1d or S2 to S6, or either inserter
   * - behind
     - an operation in S1a or S1b, or the waiting pick
   * - write-back
     - a write-back entry that is not free
   * - young
     - a way installed in the last 80 cycles (a fill entry's record of its
       install)

A busy way is written by an operation in flight, and a behind way has been
matched by an operation that will reach S2 after this one, so neither may
be chosen as a victim, invalidated by a flush visit or moved. Only
operations of the way's own handle change these flags between S1c and S2,
and such an operation is in flight and makes the way busy already. The one
exception is a new tag that S2 gives a way of the same set (a reserve or an
open). The flags held in S1d and S2 are therefore ORed with busy for the
way that S2's victim names, whenever the S2 operation of that cycle has a
class that can reserve or open and writes the same set. This can only make
a way busy that is not, which delays a victim choice or a flush visit and is
never wrong. The overflow line that a flush visit names gets the busy and
behind flags in the same way, against the line's handle.

An eviction or an overflow move leaves its way invalid at its S2, with the
old tag, while the spare inserter may still read the way's rows for many
cycles. An invalid way is therefore offered as a free way only when its
busy flag is clear, which it is once the last row of the sequence has
passed S6. A freed overflow line that the spare inserter still reads is
left out of the list of free overflow lines. An invalid way whose old
handle has another operation in flight is held back in the same way, which
only delays a victim choice.

While a way of the set is being emptied, no other line of the set is
chosen as a victim. A request that finds no other free way waits for that
way and tries again. A way counts as being emptied when it is invalid and
the spare inserter or an operation in S3 to S6 reads its rows. This is
compared live in S1d and, on a redo, in S2, against the sequence's own
registers. Without the rule the request that asked for an eviction comes
back 16 cycles later, finds the evicted way still busy and replaces a clean
line that is in use, which then misses and is fetched again. In the
full-length recipient case this raised the demand fills from 95,000/s to
139,000/s and the line reads from 392,500/s to 436,000/s.

Class
~~~~~

S1d decodes the operation into one of the classes below and registers it
one-hot. Presence (a valid way of the handle, or a valid overflow line of
the handle) is decided in S1d from its directory word and the overflow
state. Only the handle's own operations and flush visits change either of
them, and a flush visit never changes a busy or behind line, so presence
stays valid until S2.

.. list-table::
   :header-rows: 1

   * - Class
     - Operations
   * - K_PLAN
     - record or BA read with its line present
   * - K_MERGE
     - record with its line absent whose write-back entry takes merges
   * - K_MISS
     - record, BA read, row read, fetch or close with its line absent and
       no merge
   * - K_HIT
     - lookup (either way), fetch with the line present, ``OP_NOP``
   * - K_ROW_READ
     - row read with the line present
   * - K_CLOSE
     - close with the line present
   * - K_PROTECT, K_UNPROTECT, K_OPEN
     - the operations of those names
   * - K_INSTALL, K_WB_DONE, K_EVICT, K_FLUSH
     - the line engine's operations of those names
   * - K_ALLOC_DEMAND, K_ALLOC_PROTECT
     - a waiting demand request or protect asking for a location

In S2 each output is a small function of the class, the registered
condition bits and the plan outputs: the first operation and the inserter
templates, the directory word, the overflow line write, the line engine
action and the events. S2 compares nothing across the set. The inserter
templates take each class's sequence without the conditions that decide
whether it runs, because they are read only while a sequence of more than
one row runs. The handle, set and base SN, which every class copies, go
into the first operation and the templates straight from the S2
registers. A simulation check compares the first operation with the full
decision whenever S2 fires, and the templates whenever a sequence starts
(the ``template`` fault of ``make cache-test-fault`` trips it). The only
searches left in S2 are the first free fill entry, write-back entry and
overflow line, each a priority pick over a registered list of four or
sixteen bits, because other handles' S2 decisions take them in the cycle
before. The lists of free fill and write-back entries
are registered from the line engine state less the entries S2 took in the
same cycle and in the cycle before, which are still in the action register,
so an entry that is freed is offered two cycles later. The list of free overflow
lines is updated with every S2 write of the overflow state.

Sequences
~~~~~~~~~

When S2 expands an operation into a sequence, the first operation goes to
S3 in the operation's own S2 cycle. Two inserters put the others into S3,
under the handle lock of the sequence:

.. list-table::
   :header-rows: 1

   * - Inserter
     - Sequences
     - Cycles used
   * - main
     - fill install (8 rows), record (up to 4), merge (up to 5 with the row
       0 update), BA read (up to 5)
     - the cycles right after S2 fires, while S0 to S2 hold
   * - spare
     - eviction read (8), open (8), protect that moves its line into the
       overflow store (8)
     - only cycles in which S2 fires nothing and the main inserter is idle. A cycle in which S2 holds (victim redo, merge
       room) is a free cycle.

The main inserter gives the same order and the same issue slots as
inserting the operations at S0 ahead of every requester, and it keeps the
operations of one sequence in consecutive cycles. ``row_modify`` therefore
passes its context from one S5 cycle to the next through a single register,
and no per-sequence context storage is needed. An originator record has at
most two operations (its count row, then row 1), a recipient record at most
four, and a BA read at most five.

The spare inserter serves the sequences of requesters ranked below the
window units, so that they never hold a window unit, a BA read or a fill
install at S0. Its rows copy or clear whole rows (``MOD_PASS``, ``MOD_OPEN``,
the eviction's row 0 merge from the operation's own header) and use no
context of ``row_modify``, so other operations may come between them. One
sequence is in the spare inserter at a time (the S0 rule above). It has no
bound of its own: under a long run of cycles in which S2 fires every cycle,
its rows wait, and so do its handle and the next eviction, open or protect.
The rows it still has to write to a write-back entry count in the line
buffer's room and keep the entry's write command back, like those of the
main inserter.

Bypasses inside the back end are those of the row path. The row 0 update of
a merge takes the final header of the last planned operation from S6 in the
same cycle (both from the main inserter), ``row_modify`` takes the context of the previous operation of
the sequence from its S5 register, and WinStart takes the hole search
result of S6.

Handle lock
~~~~~~~~~~~

An operation locks its handle from its grant until its last S6 write. The
lock is the set of handles held by the waiting pick, by the operations in
S1a to S1d and S2 to S5, and by the sequences in the two inserters, so it
needs no table. S0 picks no requester whose handle is in that set, and a requester
that is held back blocks nobody behind it. The arbiter compares the
requests with the entries that stay locked into the next cycle (S1a to S4
and both inserters) and registers the result, and it covers the operation it
has just granted and its waiting pick through a registered matrix of equal
request handles. S6 is not part of the set,
because an operation picked in the cycle of the last S6 write is granted in
the next cycle at the earliest, after the write.

.. list-table::
   :header-rows: 1

   * - Cycle (grant = 0)
     - Stage of the first operation
   * - 1 to 4
     - S1a to S1d
   * - 5
     - S2
   * - 6 to 9
     - S3 to S6, row k reaches S6 in cycle ``9 + k``

For an operation of n rows the last write is in cycle ``8 + n``, the next
pick for the handle in that cycle at the earliest and its grant in cycle
``9 + n``. Two grants for one handle are therefore at least 10 cycles apart
after a one-row operation, 11 after an originator record (two rows), 13
after a recipient record of four rows, 14 after a BA read of five rows and
17 after an eight-row install. Any hold of S2 while the operation is in the
front end adds its length. An eviction, open or overflow move locks its
handle for at least 17 cycles, and longer when S2 is busy. The specified rate of records
for one window is at most one every 13 engine cycles, so at that load the
lock never holds a record back behind an earlier record of its window.

A request is picked at the earliest in the cycle after it is first
presented, so one requester issues at most every third cycle.

Directory in fabric
~~~~~~~~~~~~~~~~~~~

The tag, line state and protection count of every way and the tree
pseudo-LRU bits of every set are kept in distributed RAM (55 bits per set),
not in the block RAM tag store, because every decision that depends on them
is made in S2 in grant order. A miss of one handle can choose a victim of
another handle in the same set, a protect can change a count that the next
victim choice reads, and a fill can reserve a way in the cycle after another
fill reserved its neighbour. With the state in block RAM read at S1 and
written at S6, each of these would need a bypass over four stages or a
stall. The block RAM tag store keeps only the hot header (81 bits per way,
with the four zero-from offsets), which only operations holding the way's
handle read or write.

The directory is cleared by a walk over the 128 sets after reset. No request
is granted during the walk (128 engine cycles).

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Memory
     - Size
     - Mapped to
   * - Way rows, one memory per way
     - 4 x 1,024 x 256 bits, address {set, row}
     - 60 DP16KD in 1,024 x 18 mode (15 per way)
   * - Hot headers, one memory per way
     - 4 x 128 x 81 bits
     - 12 PDPW16KD
   * - Overflow store rows
     - 128 x 256 bits, address {line, row}
     - 8 PDPW16KD
   * - Write-back entry rows
     - 32 x 256 bits, address {entry, row}
     - distributed RAM
   * - Directory
     - 128 x 55 bits
     - distributed RAM
   * - Overflow headers
     - 16 x 81 bits
     - distributed RAM
   * - Fill staging, line buffer FIFO
     - 8 x 256 bits, 32 x 261 bits
     - distributed RAM

The cache keeps only the 256 data bits of a row. Check bytes are generated
and checked in the SDRAM subsystem, so a way needs 15 blocks, not 16. The
memories carry ``no_rw_check``, and synthesis adds no bypass, so a read of
an address that is written in the same cycle returns undefined data.

The row memories never see this. Only the way, overflow line or entry that
S3 names is read, a read at S3 and a write at S6 of the same row belong to
one handle, and the lock keeps them in one sequence, whose rows are
distinct. The unit testbench asserts this on every cycle.

The hot header memories do see it. S1a reads the headers of all four ways
of its set, while S6 can write the header of another way of that set for
another handle. The read of that way can be undefined. Its data is not
used: S1b selects only the way whose tag matches the operation's handle,
and the way written at S6 holds the handle of the writing operation, which
the lock keeps out of S1a in that cycle. An eviction names its way by
location, but its handle is the way's handle, so the same holds. A flush
visit also names its way by location and holds no lock, so it can read the
header of a line that is written in the same cycle or while the visit waits
in S1. A flag follows the visit from S1a to S2 and is set by every S6
header write of its line in that time, and a visit with the flag set tries
the line again, as at a busy line.

Operations
----------

.. list-table::
   :header-rows: 1

   * - Operation
     - Line present
     - Line absent
   * - ``OP_RECIPIENT``, ``OP_ORIGINATOR``
     - planned and applied, line dirty, one response after the last row
     - merged into the write-back entry of the handle if it takes merges,
       otherwise ``RS_MISS``
   * - ``OP_BA_READ``
     - one response per row, ``seq`` 0 to n-1, each with the header,
       ``last`` on the final one
     - ``RS_MISS``
   * - ``OP_LOOKUP``
     - ``RS_DONE`` with the header
     - ``RS_MISS``, no fill and no wake
   * - ``OP_ROW_READ``
     - ``RS_DONE`` with the row, row 0 with the hot header merged in. A
       count row (4 to 7) of an originator window has zero-from applied: the
       count at offset k of row ``4 + j`` reads as 0 when ``k >= zero_from[j]``,
       and bits [255:192] are returned as stored.
     - ``RS_MISS``
   * - ``OP_FETCH``
     - ``RS_DONE``
     - ``RS_MISS``
   * - ``OP_PROTECT``
     - count up, or ``RS_NOROOM`` at 8 or when the fourth protected way
       finds no free overflow line. A fourth protected way moves to the
       overflow store (eight row copies). A way that is still filling with
       count 0 in a set with three protected ways cannot move yet, so the
       request waits in the line engine until the install.
     - a location is reserved with count 1 (way, or overflow line when the
       set has three protected ways), or ``RS_NOROOM`` when the overflow
       store is full. When no location can be reserved now, the request
       waits in the line engine and its response comes later.
   * - ``OP_UNPROTECT``
     - count down. An overflow line that reaches 0 leaves the store.
     - ``RS_DONE``, nothing changes
   * - ``OP_OPEN``
     - rows cleared, row 0 built from the header with all four zero-from
       offsets at 64 (``ZERO_FROM_NONE``), line dirty
     - the same in a free or clean way when the handle has no location in
       the set (no way in any state, no overflow line) and no write-back
       entry, otherwise ``RS_MISS``, so an open never builds a second copy
       beside a filling way; the host port reissues it after the wake
   * - ``OP_CLOSE``
     - ``open`` cleared, line dirty
     - ``RS_MISS``

Every ``RS_MISS`` except that of ``OP_LOOKUP`` comes with a fill: the cache
reserves a location and starts the fill at once when it can, finds the fill
already under way, or queues a demand request in the line engine. A miss for
a handle whose write-back entry has issued its rewrite queues nothing. The
wake for a handle is sent at the last row write of its install and when a
write-back entry of the handle is freed. Because the lock covers both, a wake
always follows the miss responses of that handle.

Line engine
-----------

The line engine presents its operations (install, write completion, request
for a location, eviction, flush visit) on REQ_FILL, REQ_EVICT and REQ_FLUSH
from registers. A slot that was granted stays empty for one cycle, so each
slot issues at most every other cycle.

Fills
~~~~~

There are four fill entries, and a location is reserved only together with
a free fill entry. A fill is served from the write-back entry that holds its
handle unless that entry has issued its rewrite; otherwise it is sent to
SDRAM once no write-back entry holds the handle. Demand fills are sent before
write-backs and prefetch fills, and a prefetch fill becomes a demand fill if
a miss finds it before its command is sent. A fill that a protect reserves
is a demand fill when the demand queue holds its handle at the allocation,
because a record is parked on it. The line engine compares the handle with
every queued demand request when it takes the allocation from the action
register. A demand request taken out for a try is not in the queue then,
but the handle lock keeps that try and the protect apart. A completed fill is staged (eight
``fill_row_req``) and installed by eight row writes at the highest S0
priority. When more than one fill is complete, a demand fill is staged and
installed before a prefetch fill. A row with an uncorrectable error sets
``bad`` and installs the line dirty, so the flag reaches the table.

Protects leave room for demand fills. S2 lets a protect reserve a fill
entry only while ``s2_fill_barred`` is clear and ask for an eviction only
while ``s2_evict_barred`` is clear. Both are registered together with the
class of the operation entering S2, from these counts of the cycle before:

.. list-table::
   :header-rows: 1

   * - Flag set for a protect when
     - Count
   * - ``s2_fill_barred``
     - the fill entries held by prefetch fills (``protect_fills``, with the
       allocation in the action register), plus one when S2 holds an
       operation, reach two, or a demand request waits (``demand_waiting``:
       a demand request queued or tried, between its grant and its S2
       outcome, that is not marked stalled) and the free fill entries, less
       one when S2 holds an operation, are two or fewer
   * - ``s2_evict_barred``
     - the free write-back entries, less the evictions asked for and not yet
       resolved (``evict_owed``: the eviction queue, the eviction in flight
       and the request in the action register) and less one when S2 holds an
       operation, are two or fewer

A protect that is barred waits in the line engine like one that finds no
free entry. The counts take S2's operation as a taker whatever it is, so a
protect right behind another operation can be barred one cycle early.

A protect that waits because its way is filling is tried again like any
waiting protect. It keeps waiting while the way fills. When it finds the
line installed, unprotected, in a set with three protected ways and a free
overflow line, it is queued once more with ``move`` set, and that try,
which S0 grants under the one-at-a-time rule of the spare-cycle sequences
(Front end), moves the line into the overflow store as an external protect
would. A try with ``move`` clear never moves a line, so the other waiting
protects keep their place at S0. A full overflow store refuses the protect
(``RS_NOROOM``).

A write-back entry that will serve a fill is pinned from the reservation to
the install. A write completion for a pinned entry is deferred, and installs
take the fill slot before completions.

Waiting requests
~~~~~~~~~~~~~~~~

The eviction slot presents queued evictions, then overflow lines that leave,
then waiting requests for a location. Among the waiting requests the demand
queue goes first, so that a protect never takes a fill or write-back entry
that a waiting demand request could use.

A try that cannot reserve a location is queued again at the back of its
queue. S2 tells the line engine why (``alloc_no_victim``):

.. list-table::
   :header-rows: 1

   * - Failed try
     - Wait
   * - demand request whose set has no victim and no way being emptied
     - the request is marked stalled and waits 16 cycles. Meanwhile protects
       and the unmarked demand requests behind it are tried.
   * - any other demand request (a dirty victim to evict, a way being
       emptied, no free fill entry, a victim redo)
     - both queues wait 16 cycles, and the demand queue goes first after that
   * - protect
     - the protect queue waits 16 cycles
   * - eviction
     - both queues wait 16 cycles

A stalled request at the head of the demand queue is tried before its wait
ends when an unmarked demand request is queued behind it. No protect is tried
while a demand try is between its grant and its S2 outcome. A demand request
that finds no victim in its own set therefore holds back no protect and no
other demand request for longer than its own try (specification,
Requesters).

Evictions and write-back
~~~~~~~~~~~~~~~~~~~~~~~~

A request for a location picks a victim in S2: an invalid way, otherwise the
pseudo-LRU choice among clean and dirty ways with count 0 whose handle has no
write-back entry and is not held by an operation in flight. A clean victim is
replaced at once. A dirty victim is not: the request asks the line engine for
an eviction and tries again. The eviction is one locked sequence under the
victim's own handle. Its S2 checks the line again, takes a free write-back
entry when the line buffer FIFO has room for eight rows, and its eight
operations copy the rows (row 0 with the hot header merged in) into the
entry and, in the same S6, into the line buffer FIFO towards ``wb_row_*``. The way is left invalid, and the
retried request reserves it or another way.

A way filled in the last 80 cycles is not chosen as a victim. Without the
grace a set whose other three ways are protected could pass its one free way
from fill to fill before any woken record is applied. The unit testbench
showed this starvation, and the protocol models do not check fairness. The
length covers a woken record's path to S2 under the waits of the response
deadline (specification, Response deadline):

.. list-table::
   :header-rows: 1

   * - From the install's S2
     - Cycles
   * - last row write and wake
     - 11
   * - window unit presents the woken record
     - 3
   * - S0 wait of the deadline chain
     - 52
   * - pick, grant and S1 to S2
     - 7
   * - total, record in S2
     - 73

A competing operation reads the flag in S1c, two cycles before its S2, so
it must still be set 71 cycles after the install's S2. The grace of 80
leaves 9 cycles. A woken record that waits behind another record of its own
window unit at S0 is not covered by this count.

The write command, and a rewrite command alike, is sent when no row of the
entry is left in the FIFO or in the pipeline, so a rewrite never runs ahead
of the merged rows it must carry. The choice of command uses registered state only, so a merge
decided in S2 in the cycle of the issue counts as a merge after the issue.
A merge writes its rows into the entry and the FIFO as well and ends with a
row 0 update that carries the new header. A merge after the issue
sets merged-after-issue. The completion is handled by a locked operation in
S2: with the bit set and merges still allowed it starts the one rewrite (the
line buffer already holds the merged rows), otherwise it frees the entry and
wakes the handle. A fill served from an entry before its command was sent
frees the entry, and after that stops its merges.

Flush walk
~~~~~~~~~~

A rising edge of ``flush_req[r]`` starts a walk over the 512 ways and 16
overflow lines, so a request held until ``flush_done[r]`` and a one-cycle
request both start one walk. A visit holds no lock. It skips lines not used
by radio r, waits at a filling line, at a line held by an operation in
flight, at a line whose header was written while the visit was in S1
(Memories) and at a line used by r alone whose count is not 0, invalidates a clean line used by r alone, and
asks for a locked eviction of a dirty line: the line leaves if r used it
alone, and otherwise it is copied into an entry that takes no merges and
stays cached as clean. A walk evicts only while two write-back entries are
free, so that misses of the other radios keep their entries. ``flush_done[r]``
pulses when the walk has ended and every entry it filled has been written.
A request for the radio being walked runs one more walk afterwards.

Action register
~~~~~~~~~~~~~~~

The line engine takes S2's outcome (``d_act`` and ``s2_fire``) from a
register (``act_q`` and ``act_valid_q``), which keeps the S2 decision out of
the entry state logic. An outcome decided in cycle t changes the line engine
state at the end of cycle t + 1, so the operation behind it, in S2 in cycle
t + 1, reads line engine state that does not have it yet. The table below
lists every line engine output that S0 to S2 read and shows why an operation
of another handle one cycle behind cannot act on the missing outcome.

.. list-table::
   :header-rows: 1

   * - Input
     - Read in
     - Why it is safe
   * - Free fill and write-back entries
     - S2
     - Any handle can take an entry. The registered lists leave out the
       entries taken by ``d_act`` and by ``act_q``, so an entry is never
       offered while its allocation is still in the register. A freed entry
       is offered two cycles after its S2 instead of one.
   * - Demand room
     - S0
     - Any handle can push a waiting demand request. The room keeps 8
       places in hand instead of 7, one for each operation admitted before
       the push is counted: the pick, the grant, four cycles of S1, S2 and
       the register.
   * - Write-back and fill entry matches, entry header, merging and rewrite
       state, the fill location of an install, the fill's sent flag, and
       the pinned, state and merged-after-issue bits of a completion
     - S1a to S2
     - These belong to the operation's own handle, and only that handle's
       operations (eviction, miss, merge, install, completion) allocate,
       change or free them. The lock grants the next operation of the
       handle 10 cycles after the previous grant at the earliest, so its
       S1a comes 4 cycles after the line engine state holds the previous
       outcome.
   * - Write-back flag of a way's handle (way flags)
     - S1c
     - An entry is allocated to another handle only by that handle's
       eviction, and the handle is then in S2 or in the spare inserter until
       its last row, so the way is busy for at least 8 cycles. An entry that
       is freed late only keeps a way from being chosen.
   * - Line buffer room flags
     - S2
     - They are computed from the FIFO level and the rows in S3 to S6 and
       both inserters, none of which passes through the register. S3 to
       S6 move every cycle, so the rows of S4 to S6 are summed from S3 to S5
       one cycle earlier into a register (a two-bit count and a flag per
       line buffer entry), and only the inserters, S3 and that register are
       added in the cycle of the compare. A simulation check compares the
       result with the sum over the stages themselves in every cycle.
   * - Rows in flight of both inserters, the grace list, the directory and
       the overflow state
     - S1c to S2
     - These are kept in ``session_cache`` and updated from S2 directly.
   * - Operations on REQ_FILL, REQ_EVICT and REQ_FLUSH
     - S0
     - The slot's state (install out, completion due, queue read pointers)
       changes at the grant, not with the outcome. An outcome that asks for
       an operation (a retry, an eviction, the next flush visit) only
       presents it one cycle later.
   * - Protect queue
     - S0
     - The count of open protects per radio is raised at the grant and
       lowered at S2 in ``session_cache``. Four per radio fill at most the
       16 places, whenever the push arrives.

Both fixes were tried against the unit testbench (``make cache-test``,
20,000 cycles). Without the ``act_q`` terms in the free lists, the second
mode fails on seeds 1 to 4 with wrong record and BA statuses and a lost
response. With a demand room of 7, the demand queue overflows on 5 of seeds
1 to 8. With 8, the queue reaches 16 of its 16 places on seeds 1, 3 and 7
and overflows on none of seeds 1 to 12, so the bound is exact and has no
margin.

The register also delays three effects that are not S2 inputs. A miss that
upgrades a prefetch fill reaches the entry one cycle later, so the command
can still be sent as a prefetch in the cycle after the miss. The fill serves
the miss either way, and the event is counted under CG_PREFETCHES. A merge
still sets merged-after-issue whenever the write command is sent in its S2
cycle. The entry is seen as issued when the outcome is applied, and from the
next cycle on the merge's first row is in S3 and holds the command back. The retry interval, the flush walk and the eviction queue
start one cycle later.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - engine clock, active-low reset
   * - ``req_valid[12]``, ``req_ready[12]``, ``req[12]``
     - in, out, in
     - one ``cache_req_t`` per requester number; the entries for REQ_FILL,
       REQ_EVICT and REQ_FLUSH are ignored and their ``req_ready`` is 0
   * - ``resp_valid``, ``resp``
     - out
     - ``cache_resp_t`` from S6
   * - ``wake_valid``, ``wake_handle``
     - out
     - the handle's line became valid or its write-back entry was freed
   * - ``bad_valid``, ``bad_handle``
     - out
     - one-cycle pulse at the last row write of an install that marked the
       window bad, because a row of its fill had an uncorrectable error
   * - ``flush_req[4]``, ``flush_done[4]``
     - in, out
     - a walk per rising edge of a request; ``flush_done`` pulses for one
       cycle at the end of the walk
   * - ``cmd_valid``, ``cmd_ready``, ``cmd``
     - out, in, out
     - ``sdram_cmd_t``, at most one command outstanding per entry
   * - ``cpl_valid``, ``cpl_ready``, ``cpl``
     - in, out, in
     - ``sdram_cpl_t``; ``cpl_ready`` is 1 outside reset, completions are
       never refused
   * - ``wb_row_valid``, ``wb_row_ready``, ``wb_row_entry``,
       ``wb_row_index``, ``wb_row_data``
     - out, in, out, out, out
     - rows of write-back entries in the order they were written
   * - ``fill_row_req``, ``fill_row_entry``, ``fill_row_index``
     - out
     - at most eight requests outstanding, for one fill entry at a time
   * - ``fill_row_valid``, ``fill_row_data``, ``fill_row_corrected``,
       ``fill_row_uncorrectable``
     - in
     - rows in request order; ``fill_row_corrected`` is not used, because
       the SDRAM subsystem counts corrected errors
   * - ``events[80]``
     - out
     - CG_HITS, CG_MISSES, CG_EVICTIONS, CG_MERGES, CG_REWRITES,
       CG_UNPROTECTED, CG_OVF_INSTALLS, CG_DEMAND_FILLS, CG_PREFETCHES,
       CG_PIPE_SLOTS; every other bit is 0

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Reason
   * - Line buffer FIFO
     - 32 rows
     - S2 sees the free places of the cycle before as two flags (room for a
       merge of up to 5 rows, room for an eviction of 8), each with 8 places
       in hand for the sequence S2 may have started in that cycle
   * - Waiting demand requests
     - 16
     - S0 holds the window units, BA requesters and the host when fewer
       than 8 places are free, one for each operation admitted before its
       push is counted: the pick, the grant, the four cycles of S1, S2 and
       the action register
   * - Waiting protects
     - 16, four per radio
     - S0 holds a BA requester's protect (and nothing else of it) while four
       protects of its radio are granted and not resolved, in flight or
       waiting, so one radio's schedule never holds another radio's
       requests. A requester issues at most every third cycle, so at most
       three of its protects are in flight ahead of S2.
   * - Eviction requests
     - 4
     - a full queue drops the request, and the fill request asks again
   * - Retry interval
     - 16 cycles
     - after a request or eviction that could not proceed (Waiting requests)

Verification
------------

``make cache-test`` builds the unit testbench with Verilator and runs four
seeds in two modes, 20,000 cycles of random traffic each. The testbench
replaces ``record_plan`` and ``row_modify`` by doubles with the same ports
(the ``record_plan`` double returns its plan from two enabled registers, and
plans at most two row operations for an originator record and four for a
recipient record), whose row updates depend on the previous row value and on
the order of the operations, so that a lost, repeated or reordered operation shows up, and it
keeps a model of every window in commit order. Four window units with
per-handle order and parking, four BA requesters (BA reads, protects and
unprotects) and the host (row reads, lookups, fetches, opens, closes) drive
the cache, and a stub SDRAM subsystem serves the commands with random
latency, copies write-back rows over the burst so that merges race it, and
returns one uncorrectable row. Every response is checked against the model.
At the end every row of every window is read back, every protect is released,
every radio is flushed, and the table must equal the model.

The first mode opens 48 windows that fit in the ways and never misses. The
second puts 48 windows into four sets, so that evictions, merges, rewrites,
overflow installs, refused protects and flushes happen many times per run.
The testbench also asserts in every cycle that a newly granted operation
shares its handle with no operation in flight (S1b to S6 and both
inserters), that no block RAM row is read and written in the same cycle,
and that no line engine queue overflows. It checks the directory in every
cycle: no set has more than three protected ways or one handle in two
ways. Window headers start with random
zero-from offsets, and the expected value of a row read of a count row
has zero-from applied.

In the first mode a directed step runs before the random traffic. The host
opens an uncached window (eight rows in the spare inserter) and at once a
second one, and a BA read or a record is presented 1 to 12 cycles after the
first open's grant, 24 cases in all. The testbench fails a case whose
request waits more than 3 cycles from being presented to its grant (the
pick and grant, and one cycle of victim redo of a lower-ranked operation),
or more than 8 cycles to its S2. With the spare inserter and the S0 rule in
place every case waits 2 and reaches S2 after 7. With every sequence put
into the main inserter and the S0 rule left out, 22 of the 24 cases fail (8 on the wait at S0, 22 on
the path to S2), with waits of up to 7 cycles at S0 and 19 to S2.

``make cache-test-fault`` plants six faults in copies of the pipeline, one
at a time, and passes only if the testbench fails on each on one of seeds 1
to 3: S3 and S4 left out of the lock compare (``lock``), the directory word
entering S2 without the S2 write of the same cycle (``bypass``), S2 deciding
without the victim redo (``redo``), S1b keeping the raw S1a way match
(``recheck``), S5 left out of the registered rows in flight (``late``) and
the last row of a sequence taken from the middle template (``template``).
The raw way match is hit by the random traffic of seed 3 only, since
protects rank after the window units. The directed rules testbench below
catches both the redo and the recheck fault on its own. A stale victim choice is now
harmless in nearly every case that the random traffic makes, because a way
that the S2 write of the cycle before changed is busy for the operation
behind it, and a busy way is never chosen, also when it is invalid. What
the redo still guards is the count of protected ways after a protect of
the cycle before, which the directory check above would report but which
the random traffic did not produce on seeds 1 to 4.

Directed rules testbench
~~~~~~~~~~~~~~~~~~~~~~~~

``make cache-rules`` builds ``tb_cache_rules`` with Verilator and runs it on
seeds 1 to 3 (``RULES_SEEDS``, seeds 1 to 16 pass). It uses the doubles and
the SDRAM stub of the unit testbench, drives the cache's ports from one
directed sequence and reads the pipeline stages, the directory and the S6
writes to time and check what it drives. Every case works in a set of its
own, which it fills first, and starts only when no operation, fill entry or
write-back entry of an earlier case is left. Cases whose timing depends on
the line engine (an offset behind an eviction, the protect behind a
reservation) are tried again, and fail when they are not produced. The run
takes about 40 s, nearly all of it the Verilator build (about 46,000
simulated cycles, under 1 s per seed).

The S0 wait is counted from the cycle in which a request is first presented
to the cycle of its grant, and the path to S2 to the cycle in which its S2
fires. A four-row recipient record of a window unit and a five-row BA read
are presented from 1 cycle before to 4 cycles after the grant of each of the
lower-ranked operations below. For each, the offsets 0 to 3 must occur.

.. list-table::
   :header-rows: 1

   * - Lower-ranked operation ahead
     - Worst S0 wait
     - Worst path to S2
   * - host open of an uncached window
     - 2
     - 7
   * - protect that moves its line into the overflow store
     - 2
     - 7
   * - eviction read of a dirty victim
     - 2
     - 7
   * - two host opens, the second presented at the first's grant
     - 2
     - 7
   * - overflow move, then a host open presented at its grant
     - 2
     - 7
   * - host open that takes the victim redo behind a lookup of its set
     - 3
     - 8

The limits are 3 cycles at S0 (the pick and grant, and one victim redo of a
lower-ranked operation) and 8 cycles to S2. The last row of the table reaches
both. In every case the eight rows of each sequence must be written once, in
order, to the way, the overflow line or the write-back entry, and no
operation of its handle may be granted up to the last write. A lookup of the
handle, presented in the cycle after the sequence's grant, checks this. The
second sequence of a pair must not be granted before the first's last row has
gone into S3.

Further cases:

* While a spare-cycle sequence waits, four window units and a BA requester
  keep S2 busy. Every record, BA read and fill install that completes during
  the run must have used consecutive S3 cycles. About 48 records, 39 BA reads
  and at least one install (1 to 7 on the seeds run) do so while a spare
  sequence is in progress.
* An eviction read is held back by the same load, so that its rows are
  written from 9 to between 63 and 173 cycles after its grant, while the
  fetch that asked for it retries its reservation. Its write command must
  follow the eighth row out of the line buffer, and the table must then hold
  the evicted window.
* Every change of the directory is watched, and a valid way with count 0 that
  changes its tag or leaves, other than by moving into the overflow store,
  must have been installed at least 80 cycles before, counted from S2 to S2. In a set with three protected ways, a fetch
  fills the fourth way and a record of another window misses right after the
  install. Its request takes the way 91 cycles after the install, and 102
  cycles after it when fills of four other sets are started at the same
  time (two of them are installed in between, 63 and 94 cycles after it).
  For this case the testbench shortens the stub's service time to 9 cycles.
* Host row reads of rows 4 to 7 of an originator window with zero-from 0,
  17, 63 and 64 return 0 from those offsets and bits [255:192] as stored. Rows
  4 to 7 of a recipient window come back as stored. The originator window is
  then closed and written back by a flush of its radio, and the table keeps
  the stored count rows and zero-from.
* In a set with two protected ways, a present way W and a free way, every
  fill entry is taken, so that a protect of an uncached window P of the set
  waits in the line engine. A protect of W is presented so that it enters S2
  right behind the reservation that makes P the third protected way. It must
  take the victim redo and move W into the overflow store. The directory
  watch fails any set with more than three protected ways.
* A lookup of a clean way that is the only victim of its set is presented 0
  to 6 cycles after a host open of another window of the set. At an offset
  of 4 the lookup is in S1a in the cycle in which the open retags the way in
  S2, and it must miss. At offsets 0 to 3 the lookup is one of the open's
  busy or behind flags, and the open answers ``RS_MISS``.
* A set holds one dirty line and three clean lines, and the pseudo-LRU points
  at the dirty one. A fetch of a fifth window asks for its eviction, whose
  rows a flood of main sequences holds back (91 to 168 cycles from the
  eviction's S2 to its last row on seeds 1 to 16), and a BA read of a sixth
  window misses in the set 3 cycles after the eviction's S2. From the
  eviction's S2 to the S2 of the cycle of its last row write, no other line
  of the set may change its tag or leave. The two waiting requests retry 4 to
  10 times in that time and replace nothing.
* Seven dirty lines, each in way 0 of a set of its own, are used by radio 2,
  four of them shared with radio 0. During a walk of radio 2 each line gets a
  one-row record, timed from the walk's earlier visits so that its header
  write at S6 falls from 1 cycle before to 5 cycles after the line's visit
  enters S1a. A visit whose line header is written while it is in S1a to S2
  must try the line again, and a write must fall in the S1a and in the S1b
  cycle of a visit (up to three walks are run). After the walk
  ``flush_done`` must have come, the table and the cache must hold the
  header with the records applied, a shared line must stay cached as clean
  and a line of radio 2 alone must have left. On seeds 1 to 16 the first walk
  places one write in each of S1a, S1b, S1c, S1d and S2.
* In a set with three protected ways, each step installs a window in the
  fourth way and presents a fetch of another window so that it is in S1c a
  chosen number of cycles after the install's S2. A bisection over 16 to 128
  cycles finds the earliest S1c cycle at which the fetch takes the way. The
  young flag must hold through cycle 71 (the grace table above), so a take
  at 71 or earlier fails. The design refuses the way up to cycle 80 and gives
  it from 81, in 7 steps.
* In a set with three protected ways, a fetch installs a window in the
  fourth way, and a record of another window P misses 8 cycles later, so
  its demand request waits in the line engine because the young way cannot
  be a victim. A protect of P then reserves an overflow line while the
  demand request is still queued. Its fill command must be a demand fill.
  The record is applied after the wake.
* In a set with three protected ways, a fetch reserves the fourth way for a
  window F, and a protect of F reaches S2 while the way fills. The protect
  must not be refused. It waits (3 or 4 tries on seeds 1 to 16), and after
  the install it must move F into the overflow store (eight rows, count 1)
  with no CG_UNPROTECTED event. A host open of a window of another set is
  presented when the try with ``move`` comes up. It waits 16 cycles at S0
  for the move, and no spare-cycle sequence may reach S2 while another is
  being inserted. The directory watch does not count a line that moved into
  the overflow store as a victim.
* In a set with three protected ways, protects of uncached windows of the
  set reserve overflow lines until all 16 are in use, and a record makes each
  line dirty. A fetch then reserves the fourth way for F, and a protect of F
  reaches S2 while the way fills. It must be answered ``RS_NOROOM`` only after
  the install's S2 (21 cycles after it on seeds 1 to 16), with one CG_UNPROTECTED
  event and no CG_OVF_INSTALLS event. Every overflow line must keep its
  handle, state, count and rows, and F must stay in its way with count 0,
  read back as the table holds it and take a record. Once one overflow line
  is released, a new protect of F must move F into the store. When every
  protect is released, the table must hold the rows that the overflow lines
  had. The fresh sets are used up by the cases above, so this case and the
  next take sets that earlier cases left with three protected ways and one
  invalid way, with tags from 33 up.
* A waiting protect of a filling way is tried with ``move`` after the
  install, and a host open granted just before holds that try in the
  eviction slot under the S0 rule. While it is held, a BA read misses in a
  set of four dirty ways and queues an eviction and a demand request. The
  slot must present the move try unchanged until its grant (specification,
  Requesters), and the queued requests are granted after it. The evicted
  window must reach the table as it was cached, and the missing window must
  be installed. The case prints how long the queued eviction and demand try
  wait, counted from the miss's S2 to their grants. The documents give no
  bound for this wait, so it is reported, not checked:

  .. list-table::
     :header-rows: 1

     * - Load
       - Move try held
       - Eviction granted
       - Demand try granted
       - Of these, behind the move try in the slot
     * - none but the open
       - 12
       - 18
       - 22
       - 4
     * - four window units and a BA requester keep S2 busy for 150 cycles
       - 145 to 150
       - 141 to 151
       - 145 to 155
       - 127 to 137

  The figures are in engine cycles on seeds 1 to 16. Under load the wait grows
  with the length of the run of busy S2 cycles, because the held open, the
  move and the eviction are all spare-cycle sequences. The rest of the wait
  after the move try's grant is the move's own eight rows, which the
  eviction waits for under the S0 rule.

The emptied-way case sees a second victim only when it is clean, because a
dirty victim's choice shows in the directory only at its eviction, which the
one-at-a-time rule at S0 delays. Only the retry check catches a visit that
ignores the flag: the simulation model of the block RAM returns the old
header on a read in the cycle of a write to the same address, and a record
does not change the link mask, so the walk's outcome is the same with or
without the retry.

``make cache-rules-fault`` plants eighteen faults in copies of
``session_cache.sv`` or ``line_engine.sv`` with sed, one at a time, and
passes only if seed 1 fails on each. A fault whose edit changes a different
number of lines than expected fails the target.

.. list-table::
   :header-rows: 1

   * - Fault
     - Change
     - Caught by
   * - ``s0rule``
     - S0 grants an eviction, open or protect while another is in flight
     - second open granted 10 to 13 cycles before the first's last row went
       into S3
   * - ``hold``
     - the rows of those sequences go through the main inserter and hold S0
       to S2
     - records and BA reads reaching S2 after 9 to 14 cycles
   * - ``grace``
     - install grace of 32 cycles
     - victims taken 41 and 71 cycles after their install; the grace length
       check takes the way from 33 cycles
   * - ``zerofrom``
     - row reads return the count rows as stored
     - count rows 4, 5 and 6 differ
   * - ``wbwait``
     - the write command does not wait for the rows of the spare inserter
     - write command of window 215 after 4 rows, expected 8 (the fault
       drops the spare inserter's flag from the simulation check of the
       line buffer room too, which would otherwise stop the run first)
   * - ``recheck``
     - S1b keeps the raw S1a way match (the fault of the same name in
       ``cache-test-fault``)
     - lookup answers ``RS_DONE`` for a retagged way
   * - ``redo``
     - S2 decides without the victim redo (the fault of the same name in
       ``cache-test-fault``)
     - a set with four protected ways
   * - ``emptied``
     - the victim choice no longer waits for a way of the set that is being
       emptied
     - two clean lines retagged 3 and 25 cycles after the eviction's S2, with
       1 and 3 of its 8 rows written
   * - ``hdrflag``
     - a flush visit ignores the flag of a header written while it was in S1a
       to S2
     - the visits with the write in S1a and in S1b ask for the eviction
       instead of trying the line again
   * - ``grace64``
     - install grace of 64 cycles
     - way refused up to 64 cycles after the install and taken from 65; the
       directory watch also reports victims 67 and 72 cycles after their
       install
   * - ``freeway``
     - the victim choice offers an invalid way as free while the spare
       inserter still reads its rows
     - rows 6 and 7 of the window evicted behind the flood differ in the
       table; the emptied-way case sees a clean line retagged 25 cycles
       after the eviction's S2, with 3 of its 8 rows written
   * - ``fillkind``
     - a fill that a protect reserves keeps the protect's kind while a
       demand request of its handle waits (``line_engine.sv``)
     - fill sent as a prefetch fill 3 cycles after the protect's S2
   * - ``fillwait``
     - a protect whose way is filling with count 0 in a set with three
       protected ways is refused, as before the fix
     - protect answered ``RS_NOROOM`` with CG_UNPROTECTED counted
   * - ``allocmove``
     - a waiting protect that finds its line present, unprotected, in a set
       with three protected ways is refused instead of moving it
     - protect answered ``RS_NOROOM`` after its tries while the way filled
   * - ``movespare``
     - the waiting protect's try with ``move`` is not held by the S0 rule
     - the host open presented with that try reaches S2 while the move is
       being inserted, and the S0 rule assertion in ``session_cache`` stops
       the run
   * - ``ovffull``
     - that waiting protect moves its line although the overflow store is
       full
     - protect answered ``RS_DONE`` with no CG_UNPROTECTED event and a
       CG_OVF_INSTALLS event, an overflow line of another window overwritten
       and its record lost in the table
   * - ``ovfcount``
     - its refusal for a full overflow store is not counted
     - no CG_UNPROTECTED event for the refused protect
   * - ``slotswap``
     - the eviction slot replaces a held move try by a queued eviction
       (``line_engine.sv``)
     - the slot stops presenting the move try before its grant, and the
       queued eviction and demand try are granted before it

The testbench does not check the contents of records and BA reads (the
random testbench does), a dirty victim's choice (the directory shows only
its eviction, which comes later), or installs faster than the stub's one per
31 cycles.

The testbench does not check the window rules themselves, the masks and
hole search of the real ``row_prepare`` and ``row_modify``, the timing of the
real SDRAM subsystem, or resets during traffic.

Demand fill wait testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make cache-demand`` builds ``tb_cache_demand`` and runs it on seeds 1 to 3.
The SDRAM stub serves every command in 56 cycles, the transfer of the
specification (0.62 us), and has the eight command and completion places of
the design. The demand fill wait of Load and budgets is then
``56 + 7 x 2 x 56 + 2 x 56 + 20 = 972`` cycles, counted from the cycle in
which a record is first presented to its committing response.

Eight originator records, two from each window unit, miss on cold windows of
eight sets whose four ways hold dirty lines. They run once alone, as the
reference, and six times beside radio 0's BA requester presenting the
protects of 16 cold windows in 16 further sets of dirty lines. The records
start 40 cycles before the first protect, with it, and 5, 20, 80 and 320
cycles after it. Every record must finish within the wait, its fill must be
a demand fill, and at most one prefetch fill may start at the SDRAM after its
miss and ahead of its own fill.

A last part holds back, in the stub, the fill of the fourth way of a set
whose other three ways are protected, so three records of that set miss and
find no victim. Protects of cold windows of four other sets, presented after
those misses, must all be answered while the records still wait.
