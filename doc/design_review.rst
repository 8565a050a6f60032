lipper-ba design review
=======================

Before design work the plan was checked against the requirements alone by
working concrete cases through it, and it was checked again after its first
fixes. Each fault below has its failing case, its severity, the fix that the
architecture and the specification now carry, and the test or run that is to
show it fixed. Changes to the architecture made later are checked the same
way. A test case is named by its file in ``tests/cases``, and a run by its
record in ``runs``. "Not yet built" means that the file does not exist yet.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 8 40 8 30 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - Each side of the device has two CLKDIVF dividers, and the two receive
       links of a side need both, so the planned transmit divider on each
       side has no place.
     - high
     - Each side's 150 MHz transmit clock comes from its own PLL, locked to
       the 300 MHz edge clock, with its phase steppable over the register
       bus. RGMII transmit is timed from RXC to free the fourth PLL.
     - run record of the first full place-and-route with its clock report,
       not yet built
   * - DR-02
     - A receive domain reset returns its gray write pointer to 0 while the
       engine's read pointer stays at 180. The engine then sees 844 words
       pending and applies a lap of old records again, or half a record.
     - high
     - The write pointer is published once per complete, CRC-checked record.
       The FIFO is reset as a pair by handshake: the engine drains, resets
       its side, then releases the receive side.
     - ``tests/cases/link_drop_midframe.case`` and
       ``tests/cases/link_drop_midtrigger.case``, not yet built
   * - DR-03
     - Each end keeps training until the other reports lock in a status
       frame, which neither may send while training, so no link ever comes
       up.
     - high
     - Training is symmetric, and the TS2 training word carries the sender's
       lock state.
     - ``tests/cases/training_order.case``, not yet built
   * - DR-04
     - A 1,024-position recipient window at WinStart 200 has position 200
       set. A record at base SN 1280 moves WinStart to 257 and writes row 2
       only, so row 1 still shows SNs 1224 to 1279 as received and the BA
       acknowledges MPDUs that never arrived.
     - high
     - Every position that enters a window is cleared before it is read,
       with one clear operation for each further row the range spans.
       Originator windows use 256 positions and initialize a position when
       the high-water SN passes it.
     - ``tests/cases/window_jumps.case``, not yet built
   * - DR-05
     - The record that closes an exchange fails its CRC. The exchange keeps
       its slot and its protection forever, and after a second such loss the
       radio gets no further BA.
     - high
     - An exchange is aborted and counted after the abort interval without a
       record, or when a later exchange supersedes it, and its protection is
       released.
     - ``tests/cases/closing_record_corrupt.case``, not yet built
   * - DR-06
     - An originator record for an uncached window arrives 0.25 us before the
       last record of an exchange. The radio's records stall behind a swap of
       1.23 us or more, and the BA starts after more than 2 us.
     - high
     - Each radio has a miss queue of 8 with hit under miss and per-window
       order. Demand fills go before prefetch fills. The BA builder waits
       only for its own exchange's records.
     - ``tests/cases/deadline_unrelated_misses.case``, not yet built
   * - DR-07
     - The receive FIFO budget counted 8 queued transfers but not the
       prefetch queue. With 64 scheduled misses ahead, a demand miss waits
       about 79 us while 315 records arrive for 128 places.
     - high
     - Demand fills first, at most four prefetch fills in flight, hit under
       miss. The specification derives a worst demand wait of 10.7 us and a
       FIFO use of 51 records.
     - run record of ``full_recipient`` and ``full_originator`` with FIFO
       high-water marks, not yet built
   * - DR-08
     - Two open schedules per radio name 128 handles, so some set usually
       holds four of them. Only three ways can be protected, the fourth
       window is evicted, and its BA stream meets a fill.
     - high
     - Protected overflow store of 16 lines with a handle CAM. When it is
       full the window stays unprotected and the event is counted.
     - ``tests/cases/five_in_one_set.case``, not yet built
   * - DR-09
     - There was no output link budget. All-originator traffic makes a retry
       frame per record (144 MB/s, 96 % of the link) before any BA, and BA
       frames behind retry frames in one FIFO miss the deadline.
     - high
     - Separate BA and retry queues with BA first at the framer, two entries
       per retry frame, exchanges at least 50 us apart. The output link is at
       90 % in the specification's recount.
     - run record of ``full_originator`` with output link use and retry
       drops, not yet built
   * - DR-10
     - The pipeline issues one operation per cycle, but the budget counted
       its read and write ports apart. With jump clears and five-row BA reads
       the worst case reached 93.9 M slots/s against 90 M.
     - medium
     - The budget counts issue slots. The specification's recount, with
       four-slot originator records, is 80.8 M slots/s (90 %).
     - run record of ``full_originator`` with CG_PIPE_SLOTS, not yet built
   * - DR-11
     - A fill served from write-back entry e leaves the window both in e and
       in the cache. A record merged into e is lost when e is freed and the
       cache copy is written back later.
     - high
     - Exactly one copy takes updates. A fill from e installs the way dirty,
       e takes no more merges, and records wait until the way is valid.
     - protocol message model, and
       ``tests/cases/prefetch_during_eviction.case``, not yet built
   * - DR-12
     - The engine cannot see which word a 133 MHz burst has reached, so a
       merge into row 1 while word 30 is being written counts as in time and
       the table keeps the old row.
     - medium
     - Merged-after-issue bit per entry. A completion with the bit set
       writes the whole line again.
     - protocol message model, and ``tests/cases/evict_race_burst.case``,
       not yet built

Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 8 40 8 30 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - An originator window has its high-water SN at 10 when a record
       reports SN 20 attempted. Only SN 20 was initialized, so a later first
       attempt of SN 15 finds the acknowledged bit of SN 15 - 256 and is
       taken as acknowledged.
     - high
     - When a record raises the high-water SN, every position from the old
       value to the new one is initialized, the skipped ones too.
     - ``tests/cases/orig_hwm_multilink.case``, not yet built
   * - R2-2
     - A recipient record that jumps its window updates the header in its
       first row operation and clears the other rows later. A BA read or a
       record of another radio granted in between sees the new WinStart with
       rows not yet cleared.
     - high
     - Handle lock from the S0 grant to the last S6 write, with the record's
       row operations inserted at S0 ahead of every requester.
     - ``tests/cases/record_lock_ba_race.case``, not yet built
   * - R2-3
     - End B locks first and reports lock in its TS2 words. End A locks
       later, sees B's report and enters data mode at once, before it has
       sent a TS2 that reports its own lock. B never sees A's lock and stays
       in training.
     - high
     - A CRC-good frame counts as a lock report during training, and a side
       in data mode sends a link status frame at least every 4,096 cycles.
       In data mode TS2 words that report lock are ignored, and TS2 words
       that report no lock return the side to training.
     - ``tests/cases/training_order.case``, not yet built
   * - R2-4
     - Four windows that keep receiving records sit in the four write-back
       entries. Each completion finds the merged-after-issue bit set and
       rewrites, so no entry is ever freed and no other dirty line can leave.
     - high
     - One rewrite per entry. From the issue of the rewrite the entry takes
       no merges, and records for its handle park until it is freed.
     - ``tests/cases/rewrite_livelock.case``, not yet built
   * - R2-5
     - A window is named by two open exchanges. The first is answered and
       clears the single protection bit, so the window can be evicted before
       the second exchange's BA reads it.
     - high
     - Protection is a count from 0 to 8 in the tags and in the overflow
       store, and eviction happens only at zero.
     - ``tests/cases/protect_two_exchanges.case``, not yet built

Architecture change
-------------------

.. list-table::
   :header-rows: 1
   :widths: 8 40 8 30 14

   * - ID
     - Change and the case it answers
     - Severity
     - Outcome
     - Covered by
   * - AC-1
     - Row and header forwarding is replaced by the handle lock. Forwarding
       could not keep a multi-row record atomic (R2-2), and its mux sat in
       the S5 to S6 loop that limits the engine clock.
     - high
     - The pipeline has no forwarding. Two operations for one handle are
       7 to 13 cycles apart, depending on the row operations of the first,
       and the specified load keeps records for one window at least 13
       cycles apart. The plan's figure of eleven cycles, a window at full
       rate on two links, is too close for records of four or five rows. The slot budget was
       recounted with four-slot originator records, unprotects and reissued
       records: 80.8 M of 90 M slots/s.
     - ``tests/cases/record_lock_ba_race.case`` and
       ``tests/cases/multilink_window.case``, and the run record of
       ``full_originator``, not yet built

Found while writing the specification
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 8 40 8 30 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SP-1
     - An originator record attempts SN 255. Its attempt count is placed at
       row ``5 + 255 / 85``, which is row 8 and does not exist. With a 3-bit
       row number it wraps to row 0 and overwrites bits [2:0] of the
       handle.
     - high
     - Fixed. The attempt counts take rows 4 to 7 with 64 counts each, so
       every position has a place and the 64 counts of one record share a
       row.
     - ``tests/cases/window_jumps.case`` (SN wrap at 4095 on an originator
       window), not yet built
   * - SP-2
     - All four radios end an exchange at once. BA requesters have fixed
       priority, and each builder could read its whole stream of 80 rows
       ahead, so radio 3's first read waits about 240 cycles (2.7 us) and
       its BA is late.
     - high
     - A builder starts a station only while its BA queue holds at most 4
       frames, so the first reads of three other builders cost radio 3 at
       most 15 slots.
     - not yet built (needs a case with four exchanges ending together)
   * - SP-3
     - A fill is served from a write-back entry that owes a rewrite, and the
       new way is evicted into a second entry before the rewrite is issued.
       The older rewrite can then reach the table after the newer write.
     - medium
     - A fill from an entry cancels the rewrite it owes, and a way is not
       chosen as a victim while a write-back entry for its handle exists.
     - protocol message model, not yet built

Protocol model findings
-----------------------

The findings of the protocol models, and the decisions their writer had to
make, are added here.
