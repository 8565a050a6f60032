Protocol models
===============

The session cache coherence protocol is checked by two Murphi models under
rumur. The message model (``models/cache_messages.m``) follows one window
through the way, the overflow store, the write-back entry, the fill entry and
the table, with pipeline operations as atomic steps and the traffic between
line engine and SDRAM as queued messages. The pipeline model
(``models/cache_pipeline.m``) follows the cache pipeline cycle by cycle from
the S0 pick to S6 for two handles of one set and the traffic of other sets.
The rules they check are stated in the specification (Ordering, Handle lock,
Requesters, Session cache).

Running the models
------------------

You run both models with ``make model``, outside CI. It generates the C
verifier with rumur, compiles it with ``cc -O2 -mcx16``, runs it under a
limit of 300 seconds and prints the cover points, states and rules fired.
The target fails on an error, a deadlock, a missed cover point, a time-out
or a missing result line. It then builds thirteen variants, each with one
rule switched off or one size cut, and fails unless each reports its own
error. Everything is built under ``build/model``, and ``make model-clean``
removes it.

============================================  ======================================  ====================================
Variant                                       Rule switched off                       Expected error
============================================  ======================================  ====================================
``cache_messages_no_SERVE_STOPS_MERGES``      a fill served from a write-back entry   one copy takes updates
                                              stops its merges
``cache_messages_no_REWRITE_ON_MERGE``        merged-after-issue rewrite              owner equals the window
``cache_messages_no_ONE_REWRITE``             no merges once the rewrite is issued    one rewrite per entry
``cache_pipeline_no_HANDLE_LOCK``             handle lock                             stale header read, and with every
                                                                                      error listed, an operation between
                                                                                      a record's header update and its
                                                                                      row clear
``cache_pipeline_no_ONE_RECORD_PER_HANDLE``   one record per handle in flight from a  radio 0 records committed out of
                                              window unit                             order
``cache_pipeline_no_DIRECTORY_BYPASS``        S2's directory write reaching the S1a   row operation on a way that another
                                              read and the words held in S1b to S2    handle holds
``cache_pipeline_no_VICTIM_REDO``             victim redo after an S2 write of the    way reserved over a live or filling
                                              set                                     line
``cache_pipeline_no_WAY_FLAGS``               busy and behind way flags               clean line replaced while an
                                                                                      operation of its handle is in
                                                                                      flight
``cache_pipeline_no_SPARE_FREE_CYCLES``       spare rows only while the main          main sequence split by another row
                                              inserter is idle
``cache_pipeline_no_SPARE_LOCK``              the spare inserter's sequence in the    stale header read
                                              handle lock
``cache_pipeline_no_SPARE_S0_RULE``           one eviction or open at a time from S0  eviction or open held in S2 by a
                                              to the end of its insertion             busy spare inserter
``cache_pipeline_no_FREE_WAY_BUSY``           an invalid way is free only when its    eviction read of a way given to
                                              busy flag is clear                      another handle
``cache_messages_CMD_DEPTH_1``                one command FIFO place per entry        deadlock
                                              (``CMD_DEPTH`` 1)
============================================  ======================================  ====================================

Message model
-------------

Two radios send records for two windows of one set. Window 0 is used by
radio 0 alone and window 1 by both, so a flush meets both kinds of line.

=============================================  =============================  ==========================
Item                                           Model                          Design
=============================================  =============================  ==========================
Radios, windows                                2, 2 in one set                4, 8,192
Ways per set, overflow lines                   1, 1                           4, 16
Write-back entries, fill entries               1, 1                           4, 4
Records per radio, miss queue depth            2, 2                           unbounded, 8
Open exchanges per window, protection count    1 for window 0, 2 for window   unbounded, 0 to 8
                                               1, 0 to 2
Command FIFO, completion FIFO                  2, 1                           8, 8
Link drops                                     one, radio 0                   any
=============================================  =============================  ==========================

A record is an increment of the window's abstract version, applied once to a
valid line (hit), to the write-back entry that holds its window and takes
merges (merge), or parked in its radio's miss queue (miss). Only the oldest
parked record of a handle may issue. The line engine reserves the way for a
demand fill, evicting an unprotected victim, and fills from the entry when it
holds the window and from the table otherwise. The install makes the line
valid and wakes every parked record of the handle in one step. A completion
that no entry expects, a write command without its entry and a fill from the
table while an entry holds the window are errors. A schedule protects a
window by one count. With one way, a second protected window goes to the
overflow store and a third stays unprotected. A link drop of radio 0 walks
the set. Once traffic stops, every dirty line is written back, the table is
compared with the windows, and the model starts again.

The model checks that at most one copy of a window takes updates, with at
most one location in the set, and that the owning copy (valid line, fill
entry with data, write-back entry, table) equals the abstract window in every
state. A clean line must equal the table or the write-back entry that holds
it. Each radio's records for a window are applied once each and in arrival
order, and after quiescence the table equals the windows. A protection count
equals the open exchanges that protect the line, and a protected window is
resident. No fill comes from the table while a write-back entry holds its
window, no state is without a successor, and an entry rewrites at most once.
Quiescence must be reachable from every state, and because every event
source is bounded, a cycle without quiescence can only be a miss, wake and
eviction loop. Nine cover points must be hit, among them a merge after the
write was issued, a rewrite, a record parked behind a rewrite, a fill served
from the entry, a window in the overflow store, a window left unprotected,
and both kinds of flush write-back.

To stay within five minutes the model leaves out:

* pipeline timing (every operation, the eviction reads included, is one
  step),
* a second write-back or fill entry, so two entries for one handle and the
  order of writes between entries are not checked,
* the fourth way, so a demand miss can wait for the protected way to be
  released, which the design never needs,
* a link drop of radio 1, which meets only shared lines,
* the exchange logic (an exchange end can come at any time and stands for
  both the BA and an abort) and the BA builder's wait for parked records,
* originator records, ECC errors, bad windows, host session commands,
  counters, the limit on prefetch fills in flight, and resets.

Pipeline model
--------------

The model follows one set with one way through the S0 pick register, the
grant, S1a to S1d, S2, the main and spare inserters and S3 to S6. The way
holds window H, clean, at the start, and window G has no location. The
memories are the directory word of the way, its hot header and two data rows
(A and B) with small values. An invalid way keeps its old handle. Fifteen
requesters compete at the pick in fixed priority, in the order of this table:

======================================  =======  ===================================================
Requester                               Handle   Operations
======================================  =======  ===================================================
fill install of H, of G                 H, G     two row writes from the main inserter; S2 marks the
                                                 line valid (dirty for H, clean for G), and the last
                                                 row write asserts the wake
location request of H, of G             H, G     one operation; S2 reserves an invalid or clean
                                                 victim, asks for the eviction of a dirty one, or
                                                 lets the request try again
BA read of H                            H        two row reads, one consistent window
radio 0, two records of H, one at a     H        S2 plans the record and marks the line dirty; the
time                                             first operation writes the header and row A, the
                                                 main inserter's writes row B
radio 1, one record of H                H        one operation whose bit lands in row B
one record of G                         G        one operation on row B and the header once G is
                                                 present, else RS_MISS and a new try
records of two windows in other sets    A, B     two operations each, touching neither the way nor
                                                 its rows
eviction of H, of G, in another set     H, G, C  S2 leaves the way invalid, two row reads copy the
                                                 line, the second from the spare inserter
open of G by the host                   G        two row writes, the second from the spare
                                                 inserter; S2 takes an invalid or clean way and
                                                 makes it dirty, or answers RS_MISS and the open
                                                 tries again
======================================  =======  ===================================================

A record or BA read that finds H absent in S1d is answered RS_MISS and
parks, and starts a location request for H unless H has a location. G's
location request stands for any reservation by another handle of the set,
and the records of other sets for any traffic that keeps S2 busy. The runs
start from five states:

==============================================  ======================================================
Start state                                     Requesters besides the fills, evictions and location
                                                requests they call up
==============================================  ======================================================
G by a location request                         both radios, the BA read, G's location request
G by an open                                    both radios, the BA read, the open
G by a location request, other sets busy        radio 1, G's location request, the two records of
                                                other sets
G opened and updated, other sets busy           radio 1, the open, the record of G, the two records
                                                of other sets
G opened while another set evicts               radio 1, the open, the eviction in another set, one
                                                record of another set
==============================================  ======================================================

==============  ================================================================================
Stage           Work in the model
==============  ================================================================================
S0 pick         fixed-priority pick of a requester whose handle is not locked, when the pick
                register is empty or granted; an eviction or the open only while no other
                eviction or open is in the pick register, S1a to S2 or the spare inserter
S0 grant        the pick enters S1a when the front end moves
S1a             directory read, which takes the S2 write of the same cycle
S1b             hot header read
S1c             busy and behind flags of the way against the handle of the word held
S1d             class (planned, miss, location request, open, eviction, install, other set)
                and victim
S2              victim redo of an open, the decision and the directory write; the first
                operation of a sequence goes to S3
main inserter   the second operation of a record, BA read or fill install, into S3 in the next
                cycle while the front end holds
spare inserter  the second operation of an eviction or the open, into S3 in the first cycle
                in which S2 fires nothing and the main inserter is idle
S3, S4          row read, no modelled work
S5              the context hand-over check of the main inserter's rows
S6              row and header write, response, wake
==============  ================================================================================

The pick register, S1a to S1d and S2 move together when S2 is empty or fires.
S2 holds while the main inserter inserts, and for one cycle to redo an open's
victim when S2 wrote the set's directory in the cycle the open entered S2. A
location request in that position fires without a victim and tries again. A
reserve or open in S2 marks the way busy for the flags held in S1d and S2,
and an invalid way is a victim only while it is not busy. The lock is the set
of handles in the pick register, S1a to S1d, S2 to S5 and both inserters.
Every stage sees the memories as at the start of the cycle. The spare
inserter holds one row, where the design's holds up to seven, which is
enough because a spare row can wait any number of cycles.

The model checks these properties, and deadlock:

* no operation reads the header or a row that an older sequence of its
  handle has yet to write, and nothing reads or writes between a record's
  first and last S6 write,
* a main sequence's two rows reach S5 in consecutive cycles,
* radio 0's records commit in arrival order, and a BA read sees one
  consistent window,
* the eviction copy equals the window, a clean line replaced at once equals
  the table, and the owning copy equals a reference updated in commit order,
* an eviction or open never meets a busy spare inserter in S2,
* a way is reserved only when invalid or clean, a clean line is replaced
  only while no operation of its handle has read the directory, a row is
  read or written only by the way's handle, an eviction reads only a way
  still invalid with its handle, and an install needs its reservation.

Sixteen cover points must be hit, among them misses, parking and the wake, a
BA read between two records, evictions of H and of the opened G, fills from
the entry and the table, an open's victim redo, a location request decided
without a victim, spare rows inserted after other operations, and a valid way
kept from the victim choice by its flags.

The model leaves out:

* the other three ways, the pseudo-LRU bits, the protection count and the
  overflow store, so protects and overflow moves are not modelled, and the
  open's victim redo never changes its result,
* the young flag (80 cycles after an install) and the write-back flag, so a
  woken record can lose its line again and again, since fairness is not
  checked, and how long a spare row waits is not bounded,
* the merge room hold and write-back merges (a record for an absent window
  always misses),
* the plan registers of ``record_plan`` (the model plans in S2 from the
  header read in S1b, the same under the lock),
* the flush walk. The busy flag on a way that S2 reserves or opens is kept
  for it, and with that flag off (``OPEN_BUSY`` false) the model still
  passes. No variant uses this switch.
* host commands other than the open, prefetch lookups, the directory walk
  after reset, the rule that a line engine slot issues at most every other
  cycle, the line engine's 16-cycle retry, and round
  robin between window units,
* six of the eight rows and the bit level of a row (a record writes its whole
  value to each row, so a stale read shows at the read check), and the values
  written for G,
* originator records, their two row operations and zero-from.

Findings
--------

Each counterexample has a case description ``tests/cases/model_cex_<n>.txt``
and a testbench case of the same name (Verification, Protocol model
counterexamples). The message model found no fault in the protocol other than
the command FIFO depth, and it cannot show faults that need two write-back or
two fill entries.

==================  ================================================  ====================================
Counterexample      Sequence                                          Rule that excludes it
==================  ================================================  ====================================
``model_cex_1``     radio 0's second record for a handle, presented   one record per handle in flight from
                    while the first is in the pipeline, is granted    a window unit (specification,
                    after the first one's miss and fill but before    Requesters)
                    the woken first one
``model_cex_2``     without the lock, radio 1's record reads the      handle lock (specification, Handle
                    header that radio 0's record moved, then reads    lock)
                    row B as the clear writes it, and writes the
                    uncleared row back
``model_cex_3``     a fill served from an entry that keeps taking     specification, Write-back and merge,
                    merges loses a record                             rule 5
``model_cex_4``     a record merged after the write command is lost   specification, Write-back and merge,
                    without a rewrite                                 rules 3 and 4
``model_cex_5``     an entry rewrites again and again while records   specification, Write-back and merge,
                    keep merging                                      rule 4
``model_cex_6``     a write completion that needs a rewrite waits at  a command FIFO place per fill and
                    the head of a full completion FIFO while a fill   write-back entry (specification,
                    fills the command FIFO, and neither side moves    Queues and FIFOs)
``model_cex_7``     a location request replaces a clean line while a  busy and behind way flags (Session
                    record of its window, one stage behind, holds     cache document, Way flags)
                    its class as planned
``model_cex_8``     two location requests in consecutive cycles       victim redo (Session cache document)
                    choose the one invalid way
``model_cex_9``     a record reading the directory in S1a in the      directory bypass (Session cache
                    cycle of the reserving S2 write is planned on     document)
                    the old word
``model_cex_10``    a record for a window just opened is granted      spare sequence under the lock
                    after the open's first row write and planned on   (specification, Handle lock)
                    the old header
``model_cex_11``    a retried location request reserves the evicted   invalid way free only when not busy
                    way while the eviction still copies it            (specification, Victims)
==================  ================================================  ====================================

Two rules are shown by variants only. With spare rows taking cycles from the
main inserter, a record's two rows reach S5 in cycles that are not
consecutive and ``row_modify`` would pass its context to the wrong operation.
Without the S0 rule, a second eviction or open reaches S2 while the spare
inserter is busy, and the guard hold of S2 acts and holds the window units.

The models also fixed one rule that the specification does not state in
these words: a dirty line whose handle still has a write-back entry is
neither evicted nor flushed until that entry is free, so that with four
entries an older entry's rewrite cannot land in the table after a newer
entry's write.
