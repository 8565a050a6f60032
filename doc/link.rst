Link units
==========

Each radio has a receiver (``link_rx``) and a transmitter (``link_tx``), and
one supervisor (``link_supervisor``) serves all four radios. The receiver
turns the two lane nibbles of its forwarded 150 MHz clock into checked frames
and hands them to the engine through a 128-record FIFO. The transmitter takes
BA and retry frames from two engine-side queues, adds link status frames and
sends training whenever the link is not up. The supervisor watches every
receive clock, receiver lock and transmitter data mode, and takes a lost link
down and back up without touching the other radios. It also carries out the
host's radio enable bits and shares the cache's flush walk between link drops
and the host. All three live in ``rtl/link`` with ``link_frame_fifo``, the
dual-clock frame FIFO behind both transmit queues.

The byte format, the training words and the training rules are those of the
specification (Link format, Training). Bits [3:0] of a byte travel on lane 0
and bits [7:4] on lane 1, bit 0 of each nibble first. The transmitter gives
the I/O wrapper D0 to D3 per lane (D0 first) and the receiver takes Q0 to Q3
per lane (Q0 earliest).

Receiver
--------

``link_rx`` is split by clock. ``link_rx_line`` (``u_line``) holds every
register on the receive clock: alignment, parser, lock rules, counts, the FIFO
write side and the delay stepping. ``link_rx_engine`` (``u_engine``) holds
every register on the engine clock: the FIFO read side, the record fetch, the
event and status synchronizers and the delay request. Between them sits the
FIFO memory ``fifo_mem``. The nets between the halves are named ``line_*`` or
``engine_*`` after the side that drives them, so a placement region can pick
a radio's receive clock logic by name (Cell names).

Alignment and lock
~~~~~~~~~~~~~~~~~~

The receiver aligns each lane, deskews and locks as the specification's
Training section gives it. The aligner pulses the lane's ALIGNWD for a slip.
The deskew candidate is reported as ``skew_e``: 0 means lane 1 arrives one
cycle after lane 0, 1 aligned, and 2 one cycle before. The lock state that
leaves the receive side, toward the engine and the transmitter, is a
register, not the aligner's state decode. The other side's lock report is
held in ``remote_locked``.

Parser and receive FIFO
~~~~~~~~~~~~~~~~~~~~~~~

The parser claims a record slot at the first body byte and writes the record
as four 72-bit words (body bytes 8k to 8k+7 in bits [63:0] of word k, the type
in bits [71:64] of word 0). The write pointer counts records, crosses in gray
code, and moves only after the CRC check passed and the type is known, so a
bad or partial frame is overwritten by the next one and never becomes
visible. A good frame that finds no free slot is dropped and counted. Every
known type is accepted, so the engine side sees the other side's link status
frames as records of type ``05``. Each CRC-good link status frame also
inverts ``status_toggle``, whether or not the FIFO has room, and the
supervisor watches that toggle.

The write pointer is reset by ``hold_n`` alone, not by ``arst_n``. A receive
reset that reaches ``arst_n`` before the supervisor has frozen the engine
side's view therefore leaves the pointer where it was. The engine side goes
on reading the records that were complete, and the pair reset of the drop
that follows brings both pointers to zero.

The FIFO is one 512 x 72 memory in two DP16KD blocks. It holds 128 records,
and the engine-side output register holds one more, so 129 records are stored
before the first overflow. The engine side reads a record in four cycles.
``fifo_level`` counts the records in the memory and the output register, and
``fifo_high_water`` is its maximum since reset or the last
``high_water_clear``.

Events and status
~~~~~~~~~~~~~~~~~

CRC errors and overflows cross to the engine as toggles and come out as
pulses, at most one per frame. Framing errors can come every byte, so they
are queued in a 6-bit counter that saturates at 63 and passed on at most once
per eight receive cycles. Lock is lost after 16 framing errors in an
interval, so the counter fills only when the link locks and loses lock again
within a few hundred cycles, over and over. Counts still queued when the
receive clock stops are passed on once it runs again. The toggles and the
framing queue are reset by the engine reset, as their synchronized copies
are, and not by ``arst_n``, so a gearing restart never changes a toggle under
the engine side. ``ev_partial_drop`` is raised in the engine
domain when the supervisor freezes the FIFO while a frame is in progress.

Lock, lock report, lane alignment and skew reach the engine through
``sync_bits``. For the link status frames of its own transmitter, the
receiver keeps 32-bit counts of CRC errors, good frames and overflows, which
restart at every receive reset, and hands a snapshot with its FIFO level to
the transmitter through a four-phase handshake.

Delay control
~~~~~~~~~~~~~

A ``delay_start`` pulse takes ``delay_taps`` (lane 0 in bits [6:0], lane 1 in
[13:7]) into a four-phase handshake with the receive clock. The receive side
holds LOADN low for four cycles, which loads the delay value set in the I/O
wrapper's DELAYF parameters, and then gives each lane its number of MOVE
pulses, one every four cycles, with DIRECTION 0, which is taken to increase
the delay. ``delay_busy`` stays high until the steps are done and the request
has gone, so a request needs a running receive clock. The delay control runs
on the board reset only, so a link loss leaves the delay lines as they are.
After an engine reset alone, ``delay_busy`` starts high and falls once the
receive side has finished any request the reset cut, so the next request is
carried out in full.

Transmitter
-----------

Queues
~~~~~~

The BA and retry queues are ``link_frame_fifo`` instances holding 64 frames
of eight 36-bit words each. The BA type goes into the spare bits of words 0
and 1, and retry frames always carry type ``13``. A frame is taken in one
transfer. The retry queue is one DP16KD of 512 x 36 and writes a frame in the
next eight engine cycles. The BA queue is two DP16KD of 512 x 36, one for the
even and one for the odd words, each using 256 words. It writes words 0 and 1
straight from the port in the cycle of the take and the other three pairs in
the next three engine cycles, so only words 2 to 7 pass the holding
register. Either port is not ready while its writer is busy.

``link_frame_fifo`` moves its write pointer with the last word of a frame
(``wr_commit``), and only this pointer crosses to the read side in gray code,
so the transmit side never sees a frame before it is written in full,
whatever the ratio of the two clocks. ``ba_level`` and ``retry_level`` count
the frames written in full and not yet released, as the engine side sees
them. The BA builder's run-ahead of four frames relies on this count.

BA queue timing
~~~~~~~~~~~~~~~

Let t be the engine clock edge that takes a BA frame, Pe the engine clock
period and Pt the transmit clock period. Words 0 and 1 are written at t, and
words 6 and 7 and the write pointer at t + 3 Pe. The pointer then passes two
synchronizer flip-flops and the ``wr_seen`` register, so the frame shows at
the third transmit edge after t + 3 Pe at the earliest, and the framer, which
sets up its reads one cycle ahead, reads word 0 at the fifth. Every word is
therefore written at least four transmit cycles before it is read, at any
clock ratio. From the rise of ``ba_valid`` to the sync byte at the lane
outputs, an idle transmitter takes 4 Pe + 7 Pt plus up to one Pt for the
phase, 91.1 to 97.8 ns at 90 and 150 MHz.

In simulation ``link_frame_fifo`` keeps the time of the last write of every
word and the start of each slot's present use (its first write after the
previous commit). A read of the slot at the read pointer while its frame
shows must find the word written in that use, strictly before the read edge,
or the FIFO reports ``word k of slot s read before it was written``. The check
applies to both queues, and the testbench prints the smallest write-to-read
time seen (``read_margin``).

Queue flush
~~~~~~~~~~~

While ``queue_flush`` is high, nothing enters either queue and the transmit
side discards every frame in them. A frame offered on ``ba_valid`` or
``retry_valid`` is taken in the cycle it is offered and dropped, so a frame
made before a drop is never sent after the retrain. Each entry of a dropped
retry frame gives one ``ev_retry_drop`` pulse, and each dropped BA frame one
``ev_ba_discard`` pulse. A retry frame is taken only while no dropped entry
waits for its pulse, so at most one is taken every second cycle. The frame
on the wire is sent in full, and so is a frame the framer had already chosen
when the flush reached it, which can happen in the last two bytes of a frame.
Writes resume a few cycles after ``queue_flush`` falls. In the top level
``queue_flush`` is the supervisor's ``link_down`` for the radio, so frames are
dropped from the drop until the receiver locks again.

The flush crosses to the transmit clock as a four-phase handshake:

#. The engine side closes both queues and raises its request.
#. The transmit side stops choosing queue frames and acknowledges one cycle
   later. Once the framer has released its last queue frame, it discards the
   frames of both queues side by side. A BA frame takes six cycles (word 0 is
   read for its type and station index, and the frame is counted one cycle
   before its release), and a retry frame four or five (word 4 is read for
   the valid bit of entry 1).
#. The engine side withdraws its request once ``queue_flush`` is low, no write
   is in progress, both levels are zero and the acknowledge is high.
#. The engine side opens the queues when the acknowledge has fallen, which
   keeps a new frame away from a transmit side still discarding.

The transmit side counts discarded entries in an 8-bit gray counter that
crosses through ``sync_bits``, and the engine side gives one pulse per cycle
until its own count has caught up. The queues hold at most 128 entries, so
the two counts never differ by more than 128. A full flush of both queues
takes about 390 transmit cycles (2.6 us), set by the 64 frames of the BA
queue.

Loss counts
~~~~~~~~~~~

``ev_ba_discard`` pulses once for every BA frame discarded, in the queue or
when offered, and ``ev_answer_lost`` once for the first BA frame discarded
after a drop and for every later discarded station frame of station index 0
(specification, Link loss, flush and retrain, step 1). The transmit side
counts its BA discards, and those that count as answers lost, in two 8-bit
gray counters that cross like the retry entries. The engine side pulses at
once for a frame offered while ``queue_flush`` is high. At most 64 frames are
queued, so the counts never differ by more than 64 in one flush, and no
discard is lost when discards come in every cycle.

The first BA frame discarded after a drop is the first one discarded from the
queue, if the queue holds any, because those frames are older than any frame
offered after the drop. The engine side therefore holds the answer of a first
offered frame that is not a station frame of index 0 until the queue is seen
empty for two cycles with the acknowledge high, and counts it only if the
crossed count of BA discards has not moved since the drop. Such an answer
reaches its counter up to about 2.6 us after the drop, plus the frames on the
wire. A drop that comes while the queue of the previous drop is still being
discarded can count its first frame wrongly. That needs a relock within about
3 us of a drop, which the flush walk rules out.

Framer
~~~~~~

The framer follows the specification (Training, Framer). It chooses the next
frame two bytes before its sync byte, and the next decision comes 36 cycles
after the one that started a frame, or in the next cycle when the link is
idle. A status frame that is due 4,000 cycles after the previous one
therefore starts within 35 cycles, which keeps the interval at 4,035 cycles
or less against the specification's 4,036. The bound of the specification
at the specified load holds as long as the BA queue shows the next frame of a
stream at every decision, which the BA builder's run-ahead provides. A stream
whose queue runs dry in its middle gets an idle gap, and a status frame that
is due can fall into it.

The link status counts come from the last completed snapshot.
``ev_ba_frames`` and ``ev_retry_frames`` pulse for every BA or retry frame
started.

Supervisor
----------

Each receive side toggles ``clk_alive`` every eight receive cycles. The
supervisor declares the clock lost after 64 engine cycles without a toggle
(0.7 us at 90 MHz), and present again after 32 toggles, none more than 64
cycles apart. A radio whose receiver is locked is up. It is lost for any
reason the specification gives (Link loss, flush and retrain): clock lost,
lock lost, ``data_mode`` falling after it had risen since the radio came up,
no link status frame for 5,120 engine cycles, or its enable bit cleared. A
transmit reset also takes ``data_mode`` low, so it drops every radio on that
side. The status watch starts in the first cycle in which ``data_mode`` is
seen high after the radio came out of reset, and status frames that arrive
before that cycle are not counted.

The supervisor then does the following for that radio alone:

#. pulses ``ev_link_drop`` and raises ``link_down``, which stays high until
   the receiver has locked again and also holds the radio's ``queue_flush``;
#. waits three cycles for the receive status synchronizers, then asserts
   ``fifo_freeze``, so that the engine side keeps the last write pointer it
   has seen and counts a frame in progress as a partial drop;
#. one cycle later pulls ``hold_n`` low, which resets the receive side;
#. waits until the engine has read every record up to the frozen pointer
   (``fifo_drained``), then pulses ``fifo_clear`` to reset the read pointer;
#. runs one flush walk of the radio's lines;
#. waits until the clock is present and the radio is enabled, then releases
   ``hold_n`` and the freeze together. The receive side leaves reset two
   receive cycles later and starts writing at record 0.

A clock lost while the radio was still training runs the same sequence
without ``link_down``, the drop count and the flush.

A radio whose ``radio_enable`` bit (CONTROL) is clear is held with ``hold_n``
low, so its transmitter sends training words that report no lock. Every
falling edge of the bit runs one flush walk, as part of the drop sequence
when the radio was up and on its own otherwise. A rising edge releases the
radio once its clock is present. The input defaults to all radios enabled.

Flush walks
~~~~~~~~~~~

The supervisor issues every flush walk of the cache on ``flush_req``, for its
own drops and for the host's flush radio command (``host_flush_req``, a
pulse). The request is held until ``flush_done`` and then falls for at least
one cycle, because the cache starts a walk on a rising edge.

.. list-table::
   :header-rows: 1

   * - Request
     - While a walk of the same radio runs for
     - Outcome
   * - host flush
     - nothing
     - one walk, ``host_flush_done`` at its end
   * - host flush
     - a link drop
     - joins that walk and finishes with it
   * - link drop
     - the host
     - waits for the host walk to end, then runs its own walk. The host
       command finishes with the first walk, and the receive side is
       released after the second.
   * - host flush
     - the host
     - one more walk after the present one

Resets
------

What a reset of each domain alone does at the link is given in the
specification (Resets). Within the link units:

* ``hold_n`` resets lock, alignment, parser, counts and the FIFO write side.
  The delay control runs on ``arst_n`` and keeps going.
* ``arst_n`` alone resets everything on the receive clock but the FIFO write
  pointer, the toggles toward the engine clock (CRC, overflow and framing
  events, link status frames, clock alive) and the framing queue. The engine
  side keeps reading the records that were complete until the pair reset of
  the drop. A delay request made during the reset is carried out once after
  it.
* ``engine_rst_n`` also resets the toggles toward the engine clock and the
  framing queue, through a ``reset_sync`` on the receive clock
  (``u_line.u_pair_sync``), at the same moment as their synchronized copies.
* ``tx_rst_n`` empties both queues without a count and holds ``ba_ready`` and
  ``retry_ready`` low until both sides are out of reset. The framer restarts
  with TS1 and ``data_mode_e`` falls, so the supervisor takes the radio down,
  and a frame cut on the wire costs the far receiver one CRC error.
* ``engine_rst_n`` makes the supervisor hold every receive side until its
  clock is present, and empties every receive FIFO and transmit queue.

No port takes a transfer while the logic behind it is in reset. With
``queue_flush`` low, ``link_tx`` accepts a frame in the first engine cycle
after its reset. The RTL checks each crossing in simulation and stops with an
error when a transfer meets a side in reset:

.. list-table::
   :header-rows: 1

   * - Crossing
     - Check (message)
   * - receive FIFO, write side
     - ``link_rx: record committed while the engine side is in reset``
   * - receive FIFO, read side
     - ``link_rx: write pointer taken from a receive side in reset``
   * - status snapshot to the transmitter
     - ``link_rx: status snapshot acknowledged while the receive side is in reset``
   * - transmit queues, engine side
     - ``link_tx: frame taken while the transmit side is in reset``
   * - transmit queues, transmit side
     - ``link_tx: queue frame shown to the framer while the engine side is in reset``

The delay request and the queue flush handshake have no such check. The delay
request is tested across an engine reset by case 21. An engine reset that
falls in the four LOADN cycles of a request changes ``delay_hold`` while the
receive side takes it, so that request can load a mix of the old taps and
zero.

Ports
-----

``link_rx``:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``rx_clk``
     - in
     - 1
     -
     - receive clock, 150 MHz
   * - ``arst_n``
     - in
     - 1
     - async
     - board reset
   * - ``hold_n``
     - in
     - 1
     - async
     - receive side reset from the supervisor
   * - ``lane0_q``, ``lane1_q``
     - in
     - 4, 4
     - rx
     - IDDRX2F Q3..Q0 of each lane
   * - ``alignwd``
     - out
     - 2
     - rx
     - ALIGNWD pulse per lane
   * - ``delay_loadn``, ``delay_move``, ``delay_direction``
     - out
     - 2 each
     - rx
     - DELAYF controls per lane
   * - ``clk_alive``
     - out
     - 1
     - rx
     - clock presence toggle
   * - ``rx_locked``, ``remote_locked``
     - out
     - 1, 1
     - rx
     - to the transmitter of the same radio
   * - ``status_toggle``
     - out
     - 1
     - rx
     - inverted at every CRC-good link status frame, to the supervisor
   * - ``stat_req``, ``stat_ack``
     - in, out
     - 1, 1
     - tx, rx
     - status snapshot handshake
   * - ``stat_level``, ``stat_crc_errors``, ``stat_frames``, ``stat_overflows``
     - out
     - 8, 32, 32, 32
     - rx
     - snapshot, stable while ``stat_ack`` is high
   * - ``engine_clk``, ``engine_rst_n``
     - in
     - 1, 1
     -
     - engine clock and reset
   * - ``rec_valid``, ``rec_ready``, ``rec_type``, ``rec_body``
     - out, in, out, out
     - 1, 1, 8, 256
     - engine
     - one checked frame per transfer
   * - ``fifo_level``, ``fifo_high_water``, ``high_water_clear``
     - out, out, in
     - 8, 8, 1
     - engine
     - records held, maximum, clear
   * - ``fifo_freeze``, ``fifo_clear``, ``fifo_drained``
     - in, in, out
     - 1 each
     - engine
     - pair reset with the supervisor
   * - ``ev_crc_err``, ``ev_fifo_ovf``, ``ev_partial_drop``, ``ev_framing_err``
     - out
     - 1 each
     - engine
     - CR_CRC_ERR, CR_FIFO_OVF, CR_PARTIAL_DROP, CR_FRAMING_ERR
   * - ``locked_e``, ``remote_locked_e``, ``lane_aligned_e``, ``skew_e``
     - out
     - 1, 1, 2, 2
     - engine
     - synchronized training status
   * - ``delay_start``, ``delay_taps``, ``delay_busy``
     - in, in, out
     - 1, 14, 1
     - engine
     - delay request

``link_tx``:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``engine_clk``, ``engine_rst_n``
     - in
     - 1, 1
     -
     - engine clock and reset
   * - ``ba_valid``, ``ba_ready``, ``ba_type``, ``ba_body``
     - in, out, in, in
     - 1, 1, 8, 256
     - engine
     - BA queue, one frame per transfer
   * - ``retry_valid``, ``retry_ready``, ``retry_body``
     - in, out, in
     - 1, 1, 256
     - engine
     - retry queue, one frame per transfer
   * - ``queue_flush``
     - in
     - 1
     - engine
     - while high, take and drop every frame offered and discard every
       queued frame
   * - ``ev_ba_frames``, ``ev_retry_frames``, ``ev_retry_drop``
     - out
     - 1, 1, 1
     - engine
     - CR_BA_FRAMES, CR_RETRY_FRAMES, CR_RETRY_DROP (one pulse per discarded
       retry entry)
   * - ``ev_ba_discard``, ``ev_answer_lost``
     - out
     - 1, 1
     - engine
     - CR_BA_DISCARD, CR_ANSWER_LOST (Loss counts)
   * - ``ba_level``, ``retry_level``
     - out
     - 7, 7
     - engine
     - frames queued
   * - ``data_mode_e``
     - out
     - 1
     - engine
     - synchronized data mode
   * - ``tx_clk``, ``tx_rst_n``
     - in
     - 1, 1
     -
     - transmit clock (left or right) and its reset
   * - ``lane0_d``, ``lane1_d``
     - out
     - 4, 4
     - tx
     - ODDRX2F D3..D0 of each lane
   * - ``data_mode``
     - out
     - 1
     - tx
     - framer in data mode
   * - ``rx_locked``, ``remote_locked``
     - in
     - 1, 1
     - rx
     - from the receiver of the same radio
   * - ``stat_req``, ``stat_ack``, ``stat_level``, ``stat_crc_errors``, ``stat_frames``, ``stat_overflows``
     - out, in, in, in, in, in
     - 1, 1, 8, 32, 32, 32
     - tx, rx
     - status snapshot from the receiver

``link_supervisor`` (every port is one bit per radio, engine clock):

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Default
     - Meaning
   * - ``clk_alive``, ``status_toggle``
     - in
     - none, 0
     - toggles from each receive clock and each CRC-good link status frame,
       asynchronous
   * - ``locked``, ``fifo_drained``
     - in
     -
     - ``locked_e`` and ``fifo_drained`` of each receiver
   * - ``data_mode``
     - in
     -
     - ``data_mode_e`` of each transmitter
   * - ``hold_n``, ``fifo_freeze``, ``fifo_clear``
     - out
     -
     - to each receiver
   * - ``radio_enable``
     - in
     - all 1
     - CONTROL[3:0]
   * - ``link_down``
     - out
     -
     - to the trigger tracker and the transmitter's ``queue_flush``, high from
       the loss until the receiver locks again
   * - ``flush_req``, ``flush_done``
     - out, in
     -
     - flush walk of the cache, for the link and the host
   * - ``host_flush_req``, ``host_flush_done``
     - in, out
     - 0
     - the host's flush radio command and its end
   * - ``ev_link_drop``
     - out
     -
     - CR_LINK_DROP
   * - ``clock_present``, ``link_up``
     - out
     -
     - status

Verification
------------

You run the unit testbench with ``make link-test`` (or ``make -f mk/link.mk
link-test``). It lints the three units, then connects two sides, each with a
receiver and a transmitter, through behavioural lanes with a different bit
offset per lane (1 and 6 bits one way, 6 and 1 the other), so that lane 1
arrives one cycle late on one side and one cycle early on the other. One
supervisor serves both sides as radios 0 and 1 and has no clock on radios 2
and 3. The receive clock of each side is the other side's transmit clock
(150 MHz and 150.4 MHz), and the engine runs at 90 MHz. A monitor checks the
framing, the CRC and the status interval of everything each transmitter
sends, and a scoreboard checks the order and contents of every record
received.

==========================================  ======================================================
Case                                        Checks
==========================================  ======================================================
1, both sides start untrained               data mode on both sides, skew 0 and 2 found, radios 2
                                            and 3 held
2, traffic both ways with random stalls     300 BA and 150 retry frames one way, 40 and 20 the
                                            other, no loss, frame events counted
3, CRC errors                               one bad frame dropped and counted without a drop, four
                                            in a row drop the link
4, receive FIFO full                        level and high-water mark 129, overflows counted beyond
                                            129, high-water clear
5, receive clock stopped in a frame         partial drop, link drop, flush, hold while the clock is
                                            away, retrain, no duplicate or damaged record
6, transmit reset alone in traffic          no transfer during reset, one drop on each end, retrain
7, first cycle after a transmit reset       with the flush held off, ready in the first engine cycle
                                            after the reset, and a frame offered during the reset
                                            taken then and delivered
8, one side locks first                     after an engine reset with one receive clock stopped,
                                            the other side stays in training until it returns
9, garbage on the wire                      framing errors drop the link, retrain
10, delay control                           four LOADN cycles, five and three MOVE pulses
11, receive clock lost while training       receive side held, no drop, no flush, retrain
12, longest BA stream after a status frame  80 BA frames requested 1,230 cycles after a status
                                            frame go 36 cycles apart with no status frame among
                                            them
13, drop with both queues holding frames    queues empty while down, only new frames after the
                                            retrain, one CR_RETRY_DROP per discarded entry
14, far receiver loses lock                 radio 0 taken down with its receiver locked and clock
                                            present, retrain
15, frames offered while down               every frame taken while down is dropped and never
                                            received, one CR_RETRY_DROP per entry
16, radio enable                            disable in traffic: one drop, one walk, no record read
                                            for 20,000 cycles; disable while held: one walk, no
                                            drop; enable: retrain
17, link status frames stop                 a gap of 2,000 cycles keeps the link, a standing toggle
                                            drops it after 5,000 to 5,200 cycles
18, host flush and link flush               the three overlaps of the Flush walks table
19, engine reset alone in traffic           2,000 cycles of reset, nothing committed during it,
                                            retrain
20, receive reset alone in traffic          ``arst_n`` of side B alone, a delay request made during
                                            it carried out once after it (four LOADN cycles, four
                                            and two MOVE pulses), one drop and one walk
21, engine reset during a delay request     a request of 100 steps cut by the reset finishes, and
                                            one made in the first cycle after it is carried out
                                            (eight LOADN cycles, 105 and 3 MOVE pulses in all)
22, BA queue latency                        12 single BA frames per side into an idle transmitter,
                                            ``ba_valid`` to sync byte at most 4 Pe + 8 Pt (97.8 ns
                                            at 90 and 150 MHz)
23, errors before a stopped receive clock   four rounds of 1, 2, 1 and 3 bad-CRC frames, 1, 1, 2
                                            and 3 junk bytes between frames and 1, 0, 1 and 0
                                            frames into a full receive FIFO, then B's receive
                                            clock stops for 20 us and B's receive side is reset
                                            alone when it returns: CR_CRC_ERR, CR_FRAMING_ERR and
                                            CR_FIFO_OVF of B unchanged from the drop to the
                                            retrain
every case                                  no queue fills while down, no frame taken while down is
                                            received, status interval at most 4,036 cycles, no
                                            reset check fires, no BA frame shown before its last
                                            word is written
end of run                                  no lane slipped again while retraining over unchanged
                                            wires
==========================================  ======================================================

The publish order check counts, for each BA queue, the frames whose last
word the engine side has written and the frames that the transmit side can
see (released plus the read side's level) before every transmit clock edge,
and fails when the second count runs ahead. ``make link-test`` then builds
the testbench again with an engine clock of 48 MHz (parameter
``ENGINE_HALF``) and runs cases 1 and 2 and 24 single BA frames per side,
whose latency is printed but not held to the limit of case 22. At 48 MHz the
engine period (20.8 ns) is more than 2.5 transmit periods, so a frame
published at its take would have word 1 read at most 40.0 ns after the
publish, before it is written at 41.7 ns. A ``link_tx`` that publishes a BA
frame at its take fails both runs.

``make -f mk/link.mk link-test-fault`` plants each of the faults below in a
copy of the RTL and passes only when the testbench, or one of the RTL's
reset checks, fails on every one with its message (N stands for a number):

============================================  ============================================================
Fault                                         Message
============================================  ============================================================
``crc_publish``, the receiver publishes       BA frame N corrupted
every finished frame whatever its CRC
``status_2048``, a status frame falls due at  BA stream broken
2048 cycles
``no_flush``, ``queue_flush`` is ignored      queues hold N BA and N retry frames after the drop
``one_entry``, a discarded retry frame        retry entries counted as dropped
counts one entry
``no_mode_drop``, no drop when the            radio 0 not taken down when its transmitter left data mode
transmitter leaves data mode
``late_ready``, the queues open one cycle     queue not ready in the first cycle after its reset
late after a reset
``no_discard``, frames offered while down     no frame was offered while radio 0 was down
are refused
``no_enable``, the enable bit is ignored in   disabling radio 0 in data mode counted no link drop
data mode
``slow_status_watch``, the status watch       no link drop after the link status frames stopped
waits 8,191 cycles
``link_joins_host``, a link walk ends with    link drop during a host flush took 1 walks
any walk
``early_status_flag``, the status due flag    status flags disagree with the status age
is set one cycle early
``early_read_flag``, the read position flag   position flags disagree with the frame position
is set for every fourth byte from byte 2
``delay_ack_reset``, the delay acknowledge    delay requests across an engine reset
of the engine side leaves reset low
``hold_open``, ``hold_n`` stays high during   record committed while the engine side is in reset
an engine reset
``ptr_on_rx_reset``, the write pointer is     write pointer taken from a receive side in reset
reset by ``arst_n`` too
``ack_in_reset``, the snapshot acknowledge    status snapshot acknowledged while the receive side is in
resets high                                   reset
``tx_reset_open``, the engine side of the     frame taken while the transmit side is in reset
queues ignores the transmit reset
``engine_reset_open``, the transmit side of   queue frame shown to the framer while the engine side is in
the queues ignores the engine reset           reset
``early_commit``, a BA frame is committed     link_frame_fifo: word N of slot N read before it was written
one word pair before its last
============================================  ============================================================

The testbench does not cover drifting clocks beyond the 0.27 % between the
two transmit clocks, the I/O wrapper primitives, or four-state simulation.
Its radios 0 and 1 are the two ends of one link, so a drop of one is followed
by a drop of the other, and it cannot show that a drop leaves another radio's
link running. No case starts a flush in the last two bytes of a frame, where
the frame already chosen is sent as well. The flush walks come from a model
that answers 200 cycles after each rising edge of ``flush_req``, not from the
cache. No case disables a radio while a flush walk of it runs.

Timing
------

``make link-timing`` synthesizes ``link_rx`` and ``link_tx`` alone with
``synth_ecp5 -nowidelut`` and places and routes each with ``nextpnr-ecp5
--85k --speed 8 --package CABGA381 --out-of-context`` against 200 MHz on the
150 MHz clock and 120 MHz on the engine clock. It fails when a clock misses
its target, and when the ``link_tx`` netlist does not hold three DP16KD with
their output register. ``make -j2 link-timing-seeds`` repeats both units on
seeds 1 to 3 and fails when any seed misses, and ``make -j2
link-timing-supervisor`` places and routes ``link_supervisor`` alone against
120 MHz on the same seeds. ``LINK_SEEDS`` and ``LINK_SEED_UNITS`` name other
seeds and units. The results are kept in the run records.

Three choices keep the 150 MHz clocks above 200 MHz. The receiver keeps the
body bytes in a shift register without an enable, which keeps the parser's
decode off 64 clock enables. ``link_tx`` decodes the status due flags and the
frame positions one cycle ahead, each with a simulation check that the flag
matches its compare. The drop path of the queues stays off the write enables
of the holding registers.

Cell names
~~~~~~~~~~

``make -f mk/link.mk link-domains`` synthesizes ``link_rx`` alone, sorts every
cell into the receive or engine clock domain (registers by their clock, LUTs
and carry cells by the registers they drive) and fails when a receive clock
cell carries none of these prefixes:

.. list-table::
   :header-rows: 1

   * - Prefix, under ``gen_radio[r].u_link_rx.``
     - Cells
   * - ``u_line.``
     - the receive side's own logic
   * - ``line_``
     - logic named after the nets from the receive side
   * - ``alignwd_``, ``delay_loadn_``, ``delay_move_``, ``clk_alive_``,
       ``status_toggle_``, ``stat_ack_``, ``arst_n_``, ``hold_n_``
     - logic named after receive clock ports of ``link_rx``

A few engine clock cells also match ``delay_loadn_``, because Yosys names them
after a neighbouring cell. Both block RAMs of the receive FIFO are
``fifo_mem.0.0`` and ``fifo_mem.0.1``. The check also runs once without the
``line_`` prefix and must fail. It reads the unit netlist only, so the
stitched netlist and the receive logic in ``lipper_io`` (``u_io.g_rx[r]``) are
not checked.
