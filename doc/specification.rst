lipper-ba specification
=======================

lipper-ba applies the MPDU status records of four Wi-Fi 7 radios to their
block-ack windows and answers every trigger-based exchange with its
multi-station block-ack (BA) contents and a retry list. Each radio is
connected by its own link in each direction. The 8,192 windows live in a table
in SDRAM, a session cache of 512 lines holds the working set, and the host
processor opens and closes windows and reads counters over a gigabit Ethernet
port. This document gives what you can observe at the links, at the host port
and in the table. The ports themselves are listed in the interface
description, and the registers in the register map.

SN arithmetic, window sizes and the record rules are those of the section
Window rules, which is normative.

Link format
-----------

Lanes and bytes
~~~~~~~~~~~~~~~

Every link direction has two LVDS data pairs and a forwarded clock, and moves
one byte per 150 MHz cycle. Bits [3:0] of a byte travel on data pair 0 and
bits [7:4] on data pair 1, bit 0 of each nibble first. The pair rates and the
clock-to-data relationship at the pins are given in the interface description
and the timing budgets.

=========  =====  ============================================
Byte       Value  Use
=========  =====  ============================================
Sync       0xC3   first byte of a frame
Idle       0x5A   fill between frames in data mode
TS1        0x11   every byte of the TS1 training word
TS2 A, B   0x3C,  alignment bytes of the TS2 training word
           0xC3
Locked     0xF0   lock state byte of TS2, receiver locked
Unlocked   0x0F   lock state byte of TS2, receiver not locked
=========  =====  ============================================

A side that has nothing to send in data mode sends idle bytes. Because 0xC3
also occurs in TS2, a receiver takes 0xC3 as the sync byte of a frame only
when the byte before it was an idle byte, the last CRC byte of a frame, or
the last byte of a complete TS1 or TS2 word received between frames. A
transmitter sends at least one idle byte between its last training word and
its first frame. Once a sync byte is accepted, the next 35 bytes are
the frame, whatever they contain.

Frames
~~~~~~

A frame is 36 bytes, sent in this order:

======  =====  ==================================================
Byte    Size   Content
======  =====  ==================================================
0       1      sync byte 0xC3
1       1      frame type
2..33   32     body, body byte 0 first
34      1      CRC bits [15:8]
35      1      CRC bits [7:0]
======  =====  ==================================================

Body bit ``8k + j`` is bit j of body byte k, so a multi-byte field is sent
least significant byte first. The CRC is CRC-16/CCITT-FALSE (polynomial
0x1021, initial value 0xFFFF, no reflection, no final XOR) over the type byte
and the 32 body bytes. Note that, unlike the body, the CRC is sent high byte
first. For example, an exchange end frame for exchange 5 with all other bits
zero is ``C3 04 05 00 ... 00 88 73``.

Frames can follow each other with no idle byte between them. Reserved bits
are sent as zero and ignored on receipt.

============  =====  ================  ===================================
Type          Value  Direction         Body
============  =====  ================  ===================================
Recipient     0x01   radio to FPGA     one recipient status record
Originator    0x02   radio to FPGA     one originator status record
Trigger       0x03   radio to FPGA     trigger schedule of one exchange
Exchange end  0x04   radio to FPGA     end of an exchange
Link status   0x05   both              receiver state and counts
BA station    0x11   FPGA to radio     first BA frame of one station
BA continue   0x12   FPGA to radio     further bitmap bits of that station
Retry list    0x13   FPGA to radio     up to two retry list entries
============  =====  ================  ===================================

A type byte with none of the eight values is a framing error. The FPGA's
receiver accepts all eight types from the radio, and the window unit discards
a frame of a type sent only by the FPGA and counts it in CR_FRAMING_ERR.

Status records
~~~~~~~~~~~~~~

=========  ========  ====================================================
Bits       Field     Meaning
=========  ========  ====================================================
[12:0]     handle    window handle assigned by the host
[15:13]    reserved
[27:16]    AID       station, checked against the window key
[31:28]    TID       traffic identifier, checked against the window key
[43:32]    base SN   SN of bitmap bit 0, a multiple of 64
[47:44]    reserved
[55:48]    exchange  exchange ID (recipient only, reserved in originator)
[56]       last      last record of the exchange (recipient only)
[63:57]    reserved
[127:64]   bitmap A  received bitmap (recipient) or acknowledged bitmap
                     (originator), bit i stands for SN ``base + i``
[191:128]  bitmap B  attempted bitmap (originator only, reserved in
                     recipient)
[255:192]  reserved
=========  ========  ====================================================

A record whose base SN has any of bits [37:32] set is discarded and counted
as stale (CR_STALE).

Trigger schedule
~~~~~~~~~~~~~~~~

===============  ========  ================================================
Bits             Field     Meaning
===============  ========  ================================================
[7:0]            exchange  exchange ID
[12:8]           count     number of stations, 1 to 16
[15:13]          length    BA bitmap length code, the same for every station
[47:16]          reserved
[48+13k +: 13]   handle k  window of station k, k from 0 to count - 1
===============  ========  ================================================

Length codes 0 to 4 stand for 64, 128, 256, 512 and 1,024 bits. Handles from
index ``count`` upward are ignored. A schedule with a count of 0 or above 16,
or a length code above 4, is discarded and counted in CR_FRAMING_ERR. It is a
CRC-good frame, so it does not count towards loss of lock.

A schedule that names windows which are not cached must reach the FPGA the
lead of Load and budgets, Schedule lead for cold windows, before the closing
record of its exchange, or its BA can start later than 2 us.

Exchange end
~~~~~~~~~~~~

Bits [7:0] hold the exchange ID, and the rest of the body is reserved. The
radio sends it when no recipient record can carry the last flag of an
exchange. It has the same effect as a last flag.

BA station and BA continue
~~~~~~~~~~~~~~~~~~~~~~~~~~

==========  =========  =====================================================
Bits        Field      Meaning
==========  =========  =====================================================
[7:0]       exchange   exchange ID of the schedule
[11:8]      index      station index k in the schedule
[16:12]     count      station count of the schedule
[17]        last       set in the frame of the last station (k = count - 1)
[19:18]     status     0 OK, 1 missing, 2 closed, key mismatch or
                       originator, 3 not used
[31:20]     AID        window key
[35:32]     TID        window key
[47:36]     SSN        WinStart of the window
[50:48]     length     length code of the schedule
[63:51]     handle     handle k of the schedule
[255:64]    bitmap     bitmap bits 0 to 191
==========  =========  =====================================================

Bitmap bit i is set when SN ``SSN + i`` has been received. Bits at and
beyond the window size are zero. A BA continue frame carries the next 256
bitmap bits of the same station, so body bit j of the c-th continue frame
(c from 1) is bitmap bit ``192 + 256 (c - 1) + j``. Bits beyond the length
are zero. The frames of one station for each length are:

=================  ===  ===  ===  ===  =====
Length (bits)      64   128  256  512  1024
=================  ===  ===  ===  ===  =====
BA station frames  1    1    1    1    1
BA continue        0    0    1    2    4
Total              1    1    2    3    5
=================  ===  ===  ===  ===  =====

A station whose status is not OK is sent as one BA station frame with AID,
TID, SSN and bitmap zero and no continue frame.

Retry list
~~~~~~~~~~

Entry e (0 or 1) occupies body bits ``[128e +: 128]``:

=============  ========  ===============================================
Bits of entry  Field     Meaning
=============  ========  ===============================================
[12:0]         handle    originator window
[13]           valid     entry present
[14]           drop      0 retry mask, 1 drop mask
[15]           reserved
[27:16]        base SN   SN of mask bit 0, the base SN of the record
[63:28]        reserved
[127:64]       mask      bit i stands for SN ``base + i``
=============  ========  ===============================================

Entry 0 is always valid. Entry 1 is valid only when the frame carries two
entries.

Link status
~~~~~~~~~~~

===========  ==========  ===================================================
Bits         Field       Meaning
===========  ==========  ===================================================
[0]          locked      the sender's receiver is locked
[1]          data mode   the sender is in data mode, always 1
[7:2]        reserved
[15:8]       FIFO level  records in the sender's receive FIFO for this link
[47:16]      CRC errors  frames received with a bad CRC
[79:48]      frames      CRC-good frames of a known type received
[111:80]     overflow    frames lost to a full receive FIFO
[255:112]    reserved
===========  ==========  ===================================================

The counts run modulo 2^32 from the release of the sender's receive domain
reset. The fields are for diagnostics, and a receiver takes no action on them.
A link status frame is CRC-good, so it serves as a lock report during training.
In data mode its arrival is watched: the FPGA drops a link on which no
CRC-good link status frame has arrived for 5,120 engine cycles (56.9 us),
counted from the previous one (Link loss, flush and retrain). This is two of
the longest intervals a sender may leave (4,036 link cycles, 26.9 us each)
with margin, so one status frame lost to a CRC error does not drop the link.
The watch starts when the link enters data mode, so a radio that never sends
a status frame is dropped 5,120 engine cycles after the link entered data
mode, as one that stops sending them. A status frame counts when its CRC is
checked, whether or not the receive FIFO has room for it.

Training
~~~~~~~~

A side in training sends TS1 and TS2 alternately, TS1 first. Each word is
eight bytes long and never broken:

=========================  ==========================
Word                       Bytes in the order sent
=========================  ==========================
TS1                        11 11 11 11 11 11 11 11
TS2, receiver locked       3C C3 3C C3 F0 0F 3C C3
TS2, receiver not locked   3C C3 3C C3 0F F0 3C C3
=========================  ==========================

Byte 4 of TS2 is the state of the sender's own receiver, taken when the word
starts, and byte 5 is its complement. A received TS2 counts only when all
eight bytes match one of the two words. Training is the same on both sides,
so the radio follows the rules below exactly as the FPGA does.

The receiver locks in three steps:

1. Lane alignment, each data pair on its own. When a lane delivers six equal
   one-hot nibbles in a row, it is aligned if the nibble is 0x1. Otherwise the
   receiver pulses the bit slip of that lane's gearing once and ignores the
   next 15 nibbles of the lane before it looks again. Only TS1 gives such runs,
   and at most three slips bring a lane to 0x1.
2. Lane deskew. With both lanes aligned, the receiver looks for TS2 on three
   byte streams at once, formed from lane 0 (low nibble) and lane 1 (high
   nibble) with lane 1 taken one cycle early, aligned, or one cycle late. The
   stream of the first TS2 found is kept. If no TS2 arrives within 1,023
   cycles, the receiver returns to step 1 with both lanes.
3. Lock. The receiver is locked when four TS2 words have arrived on the kept
   stream, each exactly 16 bytes after the one before. A TS2 missing 16 bytes
   after the previous one returns the receiver to step 2.

A locked receiver parses idle bytes, frames and training words. It loses
lock when any of these happens:

* four frames in a row end with a bad CRC, or with a good CRC and an unknown
  type. A CRC-good frame of a known type ends the run.
* 16 framing errors fall in one interval of 256 cycles. The intervals follow
  each other from the cycle of lock, so they do not slide.
* its receive clock is lost (Link loss, flush and retrain).

A framing error is a byte between frames that is not idle, sync or one of
the training bytes 0x11, 0x3C, 0xF0 and 0x0F, or a CRC-good frame of an
unknown type. Note that a sync byte hit by a bit error leaves the rest of its
frame as bytes between frames, which usually costs a loss of lock. A frame
with a bad CRC is dropped whole and counted in CR_CRC_ERR. A receiver that
loses lock goes back to step 1.

The receiver holds the other side's lock report. It is set by a TS2 that
reports lock and by any CRC-good frame of a known type, and cleared by a TS2
that reports no lock and by the loss of the receiver's own lock. A TS2 counts
here only when its eight bytes all arrived between frames.

Each side has two modes, training and data:

==========  =========================================  ====================
Mode        Leaves the mode when                       Goes to
==========  =========================================  ====================
training    at the end of a training word, its         data mode
            receiver is locked and the other side's
            lock report is held
data        at a frame boundary, its receiver has      training
            lost lock or the lock report is cleared
==========  =========================================  ====================

In data mode a TS1 word or a TS2 that reports lock changes nothing, because
the other side may still be training after this side has seen its lock. A
CRC-good frame counts as a lock report because the other side sends frames
only once it is in data mode, where it sends no training words. A side that
enters data mode sends at least one idle byte and then a link status frame.

A side in data mode chooses its next frame two bytes before that frame's
sync byte (Framer). It sends a link status frame once 1,024 cycles have
passed since its previous one started, after any BA frame that is waiting,
and ahead of any BA frame once 4,000 cycles have passed. An exchange's BA
stream is at most 80 frames (2,880 cycles), so at the specified load the gap
between two link status frames is at most 1,024 + 36 + 2,880 = 3,940 cycles
and the second rule never splits a BA stream. Under any load the gap is at
most 4,000 + 36 = 4,036 cycles. A side in training therefore sees a lock
report within 4,096 cycles of the other side entering data mode.

Every exit from data mode is a link drop (CR_LINK_DROP) and is handled as
described in Link loss, flush and retrain. This includes an exit on the
other side's report of no lock while the receiver itself stays locked, the
end of the link status frames, and the host clearing the radio's enable bit.

Receive delay
~~~~~~~~~~~~~

Each lane of a receive link has its own input delay, which the host sets
at bring-up. A DELAY_STEP write moves the lane's tap count by one in the
given direction, held at 0 and 127, and starts a request that loads the
delay's default and then steps each lane of the radio by its own count, so
the sample point passes the default while the request runs. A request needs
a running receive clock. A DELAY_STEP write for a radio whose request still
runs is answered with status 0xE3 and is not carried out. A write that
names lanes of several radios is refused as a whole when any of them has a
request running, and a refused write leaves the direction bit as it was. A
write that names no lane only sets the direction and is never refused. The
tap counts
and the delay control are reset only by the board reset, so a link loss or
an engine reset leaves the settings as they are. The request and
its timing are described in the link units document (Receiver, Delay
control).

Window record
-------------

The host opens a window under a 13-bit handle and gives the handle to the
radio, which sends it in every record. The table is direct-mapped by handle.
A window is 2,304 bits, stored as eight rows of 288 bits. Bits [255:0] of a
row are data and bits [287:256] are four check bytes. Check byte k (row bits
``[256 + 8k +: 8]``) protects data bits ``[64k +: 64]`` with the (72,64) code
of the section ECC.

Row 0 holds the header:

==========  ============  ===================================================
Bits        Field         Meaning
==========  ============  ===================================================
[12:0]      handle        handle of the window, always read as the
                          window's handle
[27:16]     AID           key
[31:28]     TID           key
[32]        role          0 recipient, 1 originator
[35:33]     size code     W = ``64 << size code``
[38:36]     retry limit   originator only
[39]        bad           an uncorrectable ECC error was found
[43:40]     link mask     bit r set when radio r uses the window, so that
                          radio r's flush walk visits it
[59:48]     WinStart      first SN of the window
[75:64]     high-water    high-water SN
[80]        open          the window is open
[88+8j+:7]  zero-from j   originator only: the counts of row 4 + j at offset
                          zero-from j and above read as 0 (64: none), for j
                          from 0 to 3
==========  ============  ===================================================

All other bits of row 0 are reserved and written as zero. Bits [255:128] are
kept for per-station statistics. The other rows depend on the role:

=====  =====================================  ===============================
Row    Recipient (W up to 1,024)              Originator (W up to 256)
=====  =====================================  ===============================
1      bitmap positions 0 to 255              acknowledged bit of positions
                                              0 to 255
2..3   bitmap positions 256 to 767            unused, zero
4      bitmap positions 768 to 1,023          attempt counts of positions
                                              0 to 63
5..7   unused, zero                           attempt counts, 64 per row
=====  =====================================  ===============================

Storage is circular, so a window that advances never shifts a row. Exactly
where each position and count lies is given in Window rules.

The attempt counts take rows 4 to 7 with 64 counts each, not rows 5 to 7 of
the plan. Three rows of 85 counts leave no place for position 255, and with
64 counts per row the 64 SNs of one record always share one row.

Window rules
------------

SN arithmetic is modulo 4096. For two SNs a and b, ``d(a, b) = (a - b) mod
4096``. An SN s is ahead of b when ``1 <= d(s, b) < 2048``. The window size W
is ``64 << size_code``. Recipient windows allow size codes 0 to 4 (64 to 1024),
originator windows 0 to 2 (64 to 256).

Recipient window
~~~~~~~~~~~~~~~~

Position p of SN s is ``s mod 1024``, held in row ``1 + p / 256``, bit
``p mod 256``. A recipient status record carries a base SN B (a multiple of
64) and a 64-bit received bitmap M, where bit i stands for SN ``B + i``.

1. Let ``offset(s) = d(s, WinStart)``. A set bit whose SN has
   ``offset < W`` is inside the window. One with ``W <= offset < 2048`` is
   beyond the window end. One with ``offset >= 2048`` is stale and ignored.
2. If any set bit is beyond the window end, let s_max be the most advanced of
   them. The window moves to ``WinStart' = s_max - W + 1``. The jump is
   ``J = d(WinStart', WinStart)``. Because s_max is less than 2,048 ahead of
   WinStart, J is at most ``2048 - W`` (1,024 for a window of 1,024, 1,984
   for a window of 64). A larger jump would need an SN 2,048 or more ahead,
   which is stale.
3. Every position that enters the window is cleared before any bit of the
   record is set: the SNs from ``WinStart + W`` to ``WinStart' + W - 1``, at
   most W of them (all of ``WinStart'`` to ``WinStart' + W - 1`` when
   ``J >= W``).
4. Then every set bit of M that is inside the (new) window sets its position.
5. The high-water SN is the most advanced SN ever set in the window (initial
   value ``WinStart - 1``). A record that moves the window makes its new end
   ``WinStart' + W - 1`` the high-water SN. That end can lie exactly 2,048
   from the old high-water SN, so that neither is ahead of the other, and the
   new end is then taken.
6. A record with no set bit inside the new window and none beyond it is
   stale. It changes nothing and is counted once.

Positions outside ``[WinStart, WinStart + W)`` are never read.

Originator window
~~~~~~~~~~~~~~~~~

Position p of SN s is ``s mod 256``. The acknowledged bit is row 1, bit p. The
attempt count (3 bits) is row ``4 + p / 64``, bits ``3 * (p mod 64)`` upward.
A position is done when its acknowledged bit is set, which also marks a
dropped MPDU. An originator status record carries B, the acknowledged bitmap
A and the attempted bitmap T.

1. A bit i with ``T[i] = 1`` or ``A[i] = 1`` names SN ``s = B + i``. It is
   inside the window when ``d(s, WinStart) < W``. Anything else is stale or
   out of window, ignored, and the record is counted once if it had any such
   bit.
2. If an attempted SN inside the window is ahead of the high-water SN H, the
   new high-water SN H' is the most advanced such SN, and every position from
   ``H + 1`` to ``H'`` (at most 256 of them, skipped SNs included) is
   initialized: acknowledged bit 0, attempt count 0.
3. For every attempted SN inside the window, the attempt count is increased by
   one, saturating at 7.
4. For every SN inside the window with ``A[i] = 1``, the acknowledged bit is
   set.
5. An attempted, unacknowledged SN inside the window whose count (after step 3)
   is below the retry limit goes into the retry mask. One whose count has
   reached the limit goes into the drop mask, and its acknowledged bit is set
   so that the window can move past it.
6. WinStart moves to the first position from WinStart to H' that is not done
   (hole search), or to ``H' + 1`` when every position up to H' is done.
7. A record with a non-empty retry or drop mask makes one retry list entry
   each (retry and drop), carrying the handle, B and the mask.

Retry limit 0 drops every unacknowledged attempt at once.

Lazy count initialization
~~~~~~~~~~~~~~~~~~~~~~~~~

Step 2 initializes up to 256 positions, which can span all four count rows,
but a record writes only row 1 and the count row of its own block (the 64
SNs from B). The count rows that the initialized range covers but the record
does not write are initialized through the header instead. The count at
offset k of row ``4 + j`` (position ``64j + k``) reads as 0 when
``k >= zero-from j``, whatever the row holds.

When a record raises the high-water SN from H to H', the positions H + 1 to
H' form one run. For every count row ``4 + j`` other than the record's own:

* if the run covers all 64 positions of the row, zero-from j becomes 0,
* if the run covers offsets x to 63 of the row (the row of H), zero-from j
  becomes x,
* otherwise zero-from j is unchanged.

The run never covers only the lower offsets of a row other than the
record's own, because it ends in the record's block. When a record writes
its count row ``4 + j``, every count of that row is written as it reads
(with the initialization of step 2 and the increment of step 3 applied),
bits [255:192] of the row are kept as stored, and zero-from j becomes 64. Row 1 is written by every record, so its acknowledged
bits are initialized in the row itself and have no zero-from field.

A record therefore takes at most two row operations (its count row and row
1), and one when it has no attempted SN. Every count that the window rules
read is the same as with an explicit initialization. The table and a write-back hold the count rows as stored, and you must
apply zero-from to them to obtain the counts of the window. A host row read
of a count row (row 4 to 7 of an originator window) returns it with
zero-from applied: the count at offset k of row ``4 + j`` reads as 0 when
``k >= zero-from j``, and bits [255:192] are returned as stored. Each host
row read therefore gives counts of the window as it is at that read,
whatever order the rows and the header are read in. Opening a window
clears every row and sets every zero-from field to 64.

For example, take W = 256, WinStart 300 and H = 330 (row 5, offset 10), with
a record at B = 512 that attempts SN 520. H' is 520 (row 4, offset 8). The
run 331 to 520 covers offsets 11 to 63 of row 5 (zero-from 1 becomes 11),
all of rows 6 and 7 (zero-from 2 and 3 become 0) and offsets 0 to 8 of row
4, the record's own row, which it writes. Position 300 (row 4, offset 44) is
not in the run and keeps its count in row 4.

Record outcomes
~~~~~~~~~~~~~~~

Every CRC-good status record is checked in this order and gets exactly one
outcome:

==================================  ===================  ==================
Condition                           Outcome              Counter
==================================  ===================  ==================
base SN not a multiple of 64        discarded            CR_STALE
window closed or marked bad         not applied          CR_CLOSED
AID, TID or role does not match     not applied          CR_KEY_MISMATCH
(a recipient record for an
originator window, or the reverse)
no bit inside the window            changes nothing      CR_STALE
otherwise                           applied              CR_RECORDS
==================================  ===================  ==================

An originator record that is applied but also names SNs outside its window
is counted in CR_STALE as well. Each counter counts the record once, on the
radio that sent it. The last flag of a recipient record ends its exchange
whatever the record's outcome.

A few points of the rules above need saying plainly:

* Unacknowledged (originator step 5) means that the position's acknowledged
  bit is still 0 after step 4. An SN that was acknowledged or dropped earlier
  goes into neither mask, even when it is attempted again.
* The attempt count of a position saturates at 7, so a retry limit of 7 drops
  an MPDU on its seventh failed attempt. Limits 0 and 1 both drop at the first
  failed attempt.
* The hole search of originator step 6 runs over at most 256 positions and
  wraps around row 1. When the high-water SN is not raised, H' is H.
* Because positions ``H + 1`` to ``H'`` are all initialized, a first attempt
  below the high-water SN never inherits the acknowledged bit or count of the
  MPDU that used its position 256 SNs earlier.
* SNs wrap at 4096, which is a multiple of both 1,024 and 256, so a position
  never changes when its SN wraps.

Opening a window sets its header from the host's command, clears ``bad`` and
every bitmap, acknowledged and count bit, sets ``open`` and makes the
high-water SN ``WinStart - 1``. An open with a size code above 4 (recipient)
or 2 (originator) is refused, changes nothing and is answered 2 (RS_KEY) in
SESS_CMD. Closing a window clears
``open`` and keeps the rest. A window marked bad stays bad until it is opened
again.

Ordering
--------

Every operation on a window passes one pipeline in the engine clock, and the
order in which its arbiter (stage S0) grants operations for one handle is the
order in which they take effect. The rules below say which orders you can
rely on.

============================  ==============================================
Between                       Order
============================  ==============================================
records of one radio for one  arrival order at the link pins
window
records of one radio for      free. A record that misses waits in its
different windows             radio's miss queue while later records that hit
                              go ahead (hit under miss).
records of different radios   S0 grant order, free with respect to the pins.
for one window                Records are not checked against the link mask,
                              which only selects the flush walks that visit
                              the window.
a host session command and a  S0 grant order. A record whose first byte
record for its window         reaches the pins after a read of SESS_CMD has
                              returned done for the command is applied after
                              the command. A record applied before the request
                              frame carrying the command reaches the host
                              port is applied before it. In between the order
                              is free, because a record can wait in a miss
                              queue.
============================  ==============================================

Records for one window are therefore applied in each radio's own order, and
the testbench drives its reference model in the engine's commit order.

Handle lock
~~~~~~~~~~~

An operation locks its handle from its grant at S0 until its last row write
at S6, and S0 grants no other operation for a locked handle. Operations for
other handles are granted every cycle. The lock is released at the end of
the cycle of the last S6 write, so S0 can grant the next operation for the
handle in the following cycle. The tag and header read at S1 and the row
read at S3 see only the writes of earlier cycles.

A request that touches several rows is planned before S2 and expanded into
row operations, at most five for a request of a window unit or a BA
requester (five only for a BA read) and eight for a whole line. The first
replaces the granted operation. The others of a fill install, a record or a
BA read are inserted in the cycles right after the first leaves S2, ahead of
every requester and under the same lock. The others of an eviction read, a
host open or a protect that moves its line into the overflow store are
inserted under the same lock in the cycles in which S2 issues no operation
and no sequence of the first kind is being inserted, so that these
lower-ranked requests never hold a window unit or BA requester for more
than one cycle.

==================  =======================================================
Operation           Row operations
==================  =======================================================
recipient record    the row of its bitmap, and a clear of each further
                    row that the entering positions span, at most four in
                    all
originator record   the count row of its attempted SNs inside the
                    window, if it has any, then row 1. The other count
                    rows of an initialized range are initialized through
                    zero-from (Lazy count initialization), so a record
                    takes at most two.
BA read             the bitmap rows that hold its length from WinStart,
                    five for 1,024 bits, returned as one consistent window
fill install        the eight rows of the line
eviction read       the eight rows of the line, when S2 issues nothing
host open           the eight rows of the line, when S2 issues nothing
overflow move       the eight rows of the line, copied from its way into
                    an overflow line, when S2 issues nothing
==================  =======================================================

A record is therefore atomic. No requester can see the window between a
record's header update and its last row write, and no operation reads a row
that an older operation of the same handle has yet to write.

The lock replaces the row and header forwarding of the plan, in which an
operation read the newest row and hot header from stages S4 to S6 through a
forwarding mux. Forwarding kept single-row operations correct, but other
requesters could be granted between a record's header update and its row
clears, and read positions that the record was about to clear as still set.
The mux also sat in the S5 to S6 loop that limits the engine clock.

The next operation for the handle can be granted 10 cycles after the grant
of a single-row operation and ``9 + n`` cycles after one of n row
operations: 11 after an originator record, 13 after a recipient record of
four rows, 14 after a BA read of five rows. A hold of the pipeline while
the operation is between S0 and S2 adds its length. The lock of an eviction read, a host
open or an overflow move lasts until its last row write, which comes later
than ``8 + n`` cycles after the grant when S2 is busy. The specified load
keeps records for one window at least 13 cycles apart (Load and budgets),
so the lock never holds a record back behind an earlier record of its
window at that load.

Requesters
~~~~~~~~~~

Every requester holds its request at S0 unchanged until it is granted. A
requester can have several requests in flight, but a window unit has at most
one record per handle in flight. A record for a handle that already has a
record of the same window unit in the pipeline waits for that record's
response, and parks behind it if the response is "miss" (RS_MISS). Without
this rule a second record presented while the first was in flight could be
granted after the first one's miss and fill but before the woken first one,
and the window would receive the two out of arrival order.

An eviction, a host open and a protect can each start a sequence that is
inserted in free cycles (Handle lock). S0 grants an operation of one of
these kinds only while no other is between its grant and the insertion of
its last row operation, so at most one such sequence waits for free cycles
at a time. A request held back by this rule blocks nobody behind it.

A requester parks a record on RS_MISS and reissues it only after a later wake
for its handle. Because of the lock, every wake for a handle comes after the
miss response of any operation on that handle, so no wake is lost.

Where two requests for one window or resource can meet, the interface
description gives the outcome.

Session cache
-------------

The cache holds 512 lines in 128 sets of four ways. The set of handle h is
``h[6:0] ^ {0, h[12:7]}``, and the tag is ``h[12:7]``. Each way has a line
state, a protection count and the hot header fields of row 0.

Line states
~~~~~~~~~~~

=========  ===================================================================
State      Meaning
=========  ===================================================================
invalid    holds no window
filling    reserved for a handle whose fill is under way
clean      equal to the table
dirty      changed since it was filled
leaving    its rows are being copied into a write-back entry
=========  ===================================================================

=========  ===========================================  ====================
From       Event                                        To
=========  ===========================================  ====================
invalid    chosen for a miss or a protect               filling
clean      chosen as victim                             filling
dirty      chosen as victim                             leaving
leaving    last of the eight rows copied                invalid
filling    fill installed from SDRAM                    clean
filling    fill installed with an uncorrectable row     dirty
filling    fill served from a write-back entry          dirty
clean      an operation changes the line                dirty
dirty      flushed, shared with another radio           clean
dirty      flushed, used by the flushed radio alone     leaving
leaving    last row copied for the flush                invalid
clean      flushed, used by the flushed radio alone     invalid
=========  ===========================================  ====================

Where a record is applied
~~~~~~~~~~~~~~~~~~~~~~~~~

A record for a handle is applied to a valid (clean or dirty) line of the
handle, in a way or in the overflow store, if there is one. Otherwise it is
merged into the write-back entry that holds the handle, if that entry takes
merges (Write-back and merge). Otherwise it is answered "miss" (RS_MISS).

Misses and the miss queue
~~~~~~~~~~~~~~~~~~~~~~~~~

A record that misses is answered RS_MISS after the cache has requested its
fill, or found one already under way. A fill is requested only for a handle
that has no location in its set, so a record that misses on a filling line
parks without a new request. The window unit parks the record in its miss
queue. Later records of that radio for the same handle park
behind it, in order. Records for other handles go ahead. The cache sends a
wake for the handle when its line becomes valid or when a write-back entry
that refused merges is freed, and the window unit then reissues the parked
records of that handle in order. A reissued record can miss again, and is
parked again in its place. The window unit holds at most 8 records of its
radio (Queues and FIFOs), whether they are in flight to the cache, parked,
or waiting behind a parked record of their window, because a record in
flight can still be answered RS_MISS and park. It stops reading its receive
FIFO only while it holds 8.

Victims
~~~~~~~

A victim is an invalid way if the set has one, otherwise the pseudo-LRU choice
among the clean and dirty ways whose protection count is zero. A dirty way is
never chosen while a write-back entry for its own handle exists, and only
when a write-back entry is free. The victim is chosen and its eviction reads
run as one locked sequence. The evicted way is left invalid, and the request
that asked for the eviction tries again and reserves that way or another. A
miss or a protect of another handle that reaches S2 first can take the way,
and the request then needs a further victim. While a way of a set is being
emptied by an eviction or an overflow move, no other way of that set is
chosen as a victim, and a request that finds no other invalid way waits for
it in the line engine. A miss or a protect that finds
no victim keeps its request pending in the line engine, which tries again
later, at the latest when one of the set's fills completes.

A way installed in the last 80 engine cycles is not chosen as a victim.
The records woken by its install reach S2 within 73 cycles of the
install's S2 under the waits of the response deadline (11 cycles to the
last row write and the wake, 3 until the window unit presents the record,
the S0 wait of 52 and 7 cycles through S0 and S1), and a victim choice is
read two cycles before S2. Without the grace, a set whose other three
ways are protected could pass its one free way from fill to fill before any
woken record is applied. A way or overflow line whose rows are still being
copied by an eviction or an overflow move is given to no other handle
until its last row has been read.

Fills and priorities
~~~~~~~~~~~~~~~~~~~~

The numbers of fill entries, write-back entries and prefetch fills in flight
are given in Queues and FIFOs. The SDRAM controller serves demand fills
first, then write-backs in the order they were issued, then prefetch fills.

Two of the four fill entries and two of the four write-back entries are
kept for demand fills. Prefetch fills never hold more than two fill entries,
and while a demand request waits a protect takes a fill entry only when more
than two are free. A protect asks for the eviction of a dirty victim only
when more than two write-back entries are free and not already owed to an
eviction. A burst of demand misses therefore always finds two fill entries
and two write-back entries that are free or held by demand fills, and at
most two protect write-backs (the one in progress and one queued) and no
prefetch fill are served ahead of its transfers. Waiting demand requests are
tried for a location before waiting protects, and a completed demand fill is
staged and installed before a completed prefetch fill. A demand request
whose set has no victim waits apart and holds back no protect.

A fill from SDRAM is sent as a demand fill when a parked record waits for its
handle at the time its command is sent, and as a prefetch fill otherwise. It
is not upgraded later, so a record can wait for a prefetch fill (Load and
budgets, Record waiting for a prefetch fill). A handle never has two fills.

A completed fill is installed at the highest S0 priority, eight row writes
under the handle lock. The install marks the line valid at its S2, and the
lock keeps every other operation of the handle out until its last row
write, where the wake for the handle is asserted. The line is therefore
valid for the handle's next operation from the last row write. Rows with an uncorrectable error are
installed as read, and the window is marked bad.

Write-back and merge
~~~~~~~~~~~~~~~~~~~~

At any time exactly one copy of a window takes updates: its cache way, a
write-back entry, or the table. A write-back entry holds one handle, and a
handle has at most one write-back entry.

1. A dirty victim is copied row by row into a free write-back entry under the
   handle lock, and its way is then reserved for the new handle. The write
   command is sent after all eight rows are in the entry.
2. The entry takes merges from the end of its eviction reads until a fill is
   served from it or its rewrite is issued. A record for its handle is then
   applied to the entry (a merge, CG_MERGES).
3. The SDRAM controller writes the table with the entry as it is during the
   burst, so a merge after the write command was issued may be missed by the
   burst. Such a merge sets the entry's merged-after-issue bit.
4. At the write completion, an entry with merged-after-issue set that still
   takes merges issues exactly one rewrite of the whole line (CG_REWRITES)
   and takes no merges after that. Every other completion frees the entry and
   asserts the wake for its handle.
5. A fill for a handle that sits in a write-back entry is served from the
   entry, never from SDRAM, and the way is installed dirty. If the entry's
   write command has not been issued, the entry is freed at once and the
   write is dropped. If the write is in flight, the entry takes no further
   merges and is freed by its completion with no rewrite, because the way,
   installed dirty, now owns the window. Records for the handle park until
   the way is valid.
6. No fill is served from an entry whose rewrite was issued. Records for its
   handle park without a fill request, are woken when the completion frees
   the entry, and then miss and get a fill from the table.

When the flush walk copies a line that stays cached, its entry takes no
merges, because the way still takes the updates.

Rule 4 bounds the time an entry can be held. Without it, four windows that
keep receiving records could hold all four entries forever, and no other
dirty line could leave. The rule of one entry per handle keeps an older
entry's rewrite from reaching the table after a newer entry's write.

Protection
~~~~~~~~~~

Each window has a protection count from 0 to 8, the number of open exchanges
that name it. A trigger schedule raises the count of every window it names by
one (and prefetches the windows that miss), and the end or abort of the
exchange lowers it again. A line is evicted only while its count is zero.

The count is held with the line from the protect on, also while the line is
filling. At most three ways of a set have a non-zero count, so a miss can
always choose a victim once its set's fills complete. A protect for a handle
with no location reserves one at once when the entries it needs are free
for prefetch work (Fills and priorities), and otherwise waits in the line
engine like a protect that finds no location:

* the way, if it is free or holds an unprotected line that can be evicted
  now,
* a line of the overflow store, if the set already has three protected ways.
  The store is searched by handle at S2 (CG_OVF_INSTALLS).
* none, if the overflow store is full. The protect is refused (RS_NOROOM),
  the window stays unprotected, CG_UNPROTECTED counts the event and no
  unprotect follows.

A protect for a window that is cached in a way, unprotected, in a set whose
other three ways are protected moves the line into the overflow store
(eight row copies, CG_OVF_INSTALLS), or is refused as above when the store
is full. A protect that finds none of these waits in the line engine. A
protect whose window's way is still filling with count 0, in a set whose
other three ways are protected, is one of these. It waits until the
install, and then moves the line into the overflow store like any protect,
or is refused when the store is full. At most four protects of one radio
are granted and not yet resolved, in flight or waiting, at a time. A fifth
protect of that radio is held at S0, and no other request of any requester
is held because of waiting protects. A protect that would take a count past
8 is refused in the same way as one that finds the
overflow store full. The trigger tracker lowers a count only for the protects
that succeeded. An overflow store line whose count falls to zero leaves the
store. It is written back if dirty and is not moved into a way.

A window named by two open exchanges therefore stays protected until both are
answered or aborted. The trigger tracker sends every protect of an exchange
before the BA builder reads any window of that exchange, whatever the order
in which schedules and ends arrive, so every window that a schedule names is
protected, or refused with CG_UNPROTECTED, before its BA read.

Checked by the protocol models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rules of this section, Handle lock and Requesters were checked with two
models at the smallest size at which requests collide (protocol models
document). The pipeline model follows two windows of one set through the
restructured pipeline with one way, location requests, clean replacement
and eviction. The models do not cover two write-back or fill entries
holding one handle, the order of writes between entries, the other ways of
a set, protection counts and the overflow store in the pipeline, opens,
originator records and zero-from, ECC errors and bad windows, host session
commands, the limit on prefetch fills in flight, resets, or a link drop of
a radio that shares every line it uses. They show that quiescence can always be
reached, not that the hardware reaches it, so a woken record can in the model
lose its line to another window's fill again and again. These points are left
to the unit testbenches and the cases of the top-level testbench.

ECC
~~~

Each 64-bit word of a row has a check byte of an extended Hamming (72,64)
code. Data bit i takes code position P(i), the i-th number from 3 upward that
is not a power of two, so data bits fill positions 3 to 71. Check bit j
(j < 7) is the XOR of the data bits whose position has bit j set, and check
bit 7 is the XOR of all 64 data bits and check bits 0 to 6. The check bytes
are generated when a line is written to SDRAM. The check bytes held in the
cache are not kept up to date.

When a row is read from SDRAM, each word's syndrome S (7 bits, the received
check bits 0 to 6 XOR the ones recomputed from the received data) and its
overall parity Q (XOR of all 72 bits) decide:

====  ========  ============================================  ==============
Q     S         Action                                        Result
====  ========  ============================================  ==============
0     0         none                                          good
1     0         check bit 7 was wrong, data used as read      corrected
1     1..71     flip the bit at position S (a data bit, or a  corrected
                check bit if S is a power of two)
1     72..127   none                                          uncorrectable
0     not 0     none                                          uncorrectable
====  ========  ============================================  ==============

A row with at least one corrected word counts once in CG_ECC_CORR, and a row
with at least one uncorrectable word counts once in CG_ECC_UNCORR, so a row
with both counts once in each. An uncorrectable word marks the window bad.
The cache reports the window's handle to the host port, which sets
IRQ_STATUS bit 0 in the next engine cycle and keeps the handle in
BAD_HANDLE, with BAD_HANDLE bit 31 set (register map). ``host_irq`` is high
from the cycle after that while IRQ_STATUS bit 0 and IRQ_ENABLE bit 0 are
both set. Bit 0 is cleared by writing 1 to it. BAD_HANDLE holds the last
window marked bad until the engine domain is reset, so of several windows
marked bad before the host reads it only the last is shown. A bad window
takes no record (CR_CLOSED) and its BA station is sent as missing.
It is written back with ``bad`` set, so it stays bad in the table until the
host opens it again.

Table in SDRAM
--------------

The table is held in one 128 Mbit x32 SDR SDRAM of 4 banks, 4,096 rows and
256 columns, clocked at 133.33 MHz (7.5 ns). Window h has a slot of 128 words
at word address ``h * 128`` (512 bytes):

==============  ==========================================================
Slot words      Content
==============  ==========================================================
9r + k (k < 8)  row r, bits ``[32k + 31 : 32k]``
9r + 8          row r, bits [287:256] (the four check bytes)
72 to 127       unused, never written
==============  ==========================================================

Word w of slot h is at bank ``h[1:0]``, row ``{00, h[12:3]}`` and column
``{h[2], w[6:0]}``, so one SDRAM row holds two slots and consecutive handles
lie in different banks. Only rows 0 to 1,023 of each bank are used. An open
never reads the table. The new window is installed in a way as a dirty line.

Controller timing
~~~~~~~~~~~~~~~~~

The controller writes whole 32-bit words only. One DQM pin drives all four
byte masks. It is held high from reset until initialization ends and low
after. The controller uses these settings, in cycles of 7.5 ns:

===================================  ======  ======================
Parameter                            Cycles  Part limit
===================================  ======  ======================
CAS latency                          3
tRCD, ACTIVE to READ or WRITE        3       20 ns min
tRP, PRECHARGE period                3       20 ns min
tRAS, ACTIVE to PRECHARGE            6       45 ns min, 100 us max
tRC, ACTIVE to ACTIVE in one bank    9       67.5 ns min
tRFC, AUTO REFRESH period            9       67.5 ns min
tRRD, ACTIVE to ACTIVE across banks  2       15 ns min
tWR, last write data to PRECHARGE    2       15 ns min
tMRD, mode register to next command  2       2 cycles min
refresh interval                     1,950   15.625 us max
===================================  ======  ======================

The mode register is loaded with 0x033: burst length 8, sequential, CAS
latency 3, burst writes. A line is nine back-to-back bursts of 8 words in one
open row. A fill issues ACTIVE, then READ every 8 cycles from cycle 3, and
receives words 0 to 71 in cycles 6 to 77. A write-back issues ACTIVE, then
WRITE every 8 cycles from cycle 3 with its data in cycles 3 to 74, and
precharges no earlier than cycle 76. Every transfer closes its row, either
with PRECHARGE or with auto precharge on its last burst. The next transfer may
activate another bank while the current one is still moving data. DQ is idle
for at least one cycle between read data and write data.

These are cycles of the clock at the SDRAM pins. The controller drives every
command through its pin stage and its I/O registers, and the first word of a
READ reaches the controller 5 cycles after the pin stage drives the command, as the timing
budgets derive it (SDRAM at 133.33 MHz, Read latency). A transfer takes
about 82 cycles (615 ns) with its overheads, and a swap (write-back and fill)
about 1.23 us.

An AUTO REFRESH falls due at the refresh interval of the table (14.6 us)
after the previous one. The controller starts no transfer in the last 128
cycles before that, which covers the longest transfer and its precharge, so
no interval is longer than the table's figure. All 4,096 rows are then
refreshed within 60 ms, which leaves 4 ms of the 64 ms allowed. Refresh costs
under 1 % of the bus.

Initialization
~~~~~~~~~~~~~~

When the sdram_clk domain leaves reset, the controller:

1. holds CKE high with NOP commands for 26,667 cycles (200 us) after the
   first release since configuration, and for 11 cycles after every release
   once that wait has ended (Resets),
2. issues PRECHARGE with A10 high (all banks) and waits tRP,
3. issues 8 AUTO REFRESH commands, each followed by tRFC,
4. loads the mode register (BA 00, A as above) and waits tMRD,
5. starts its refresh timer and accepts commands from the engine.

Until step 5 the command FIFO from the engine is not read. The pins during
the reset are given in the interface description.

Exchanges, block acks and retries
---------------------------------

Trigger tracker
~~~~~~~~~~~~~~~

Each radio has a trigger tracker with two exchange slots. A valid trigger
schedule opens an exchange in a free slot (CR_TRIGGERS) and protects each
window it names, which prefetches the windows that miss. The tracker keeps,
for each station, whether its protect succeeded.

An exchange ends when a recipient record with its exchange ID and the last
flag set, or an exchange end frame with its ID, is read from the receive FIFO.
An end for an ID that is not open is ignored. A schedule that finds both
slots in use aborts the older exchange that has not ended. If both have
ended and wait for their BA, the schedule is read and counted (CR_TRIGGERS)
and waits, with every frame behind it in the receive FIFO, until one is
answered. A link drop meanwhile aborts it (CR_ABORT_TIME).

An open exchange that has not ended is aborted in these cases:

=================================================  =================
Case                                               Counter
=================================================  =================
a schedule arrives while both slots are in use     CR_ABORT_SUPER
a schedule arrives with the ID of an open          CR_ABORT_SUPER
exchange (the open one is aborted)
a later exchange of the same radio ends, because   CR_ABORT_SUPER
a radio's exchanges end in the order of their
schedules
no record with its ID has arrived for the abort    CR_ABORT_TIME
interval, counted from the schedule or from the
latest such record (register ABORT_INTERVAL,
reset to 540,000 engine cycles or 6 ms, longer
than the longest trigger-based PPDU)
its link drops                                     CR_ABORT_TIME
=================================================  =================

An aborted exchange sends no BA frame and releases its protects. Records that
carry its ID are still applied. Exchange IDs are compared for equality only.

BA builder
~~~~~~~~~~

The BA builder of a radio starts on an ended exchange once every record with
its ID that arrived before the end has been completed by the pipeline, so that
none is in flight or parked in the miss queue, and once every protect of the
exchange has been sent to the cache. A protect that waits in the cache for a
location does not hold the builder. Records for other exchanges and
other windows do not hold it. One exchange is answered at a time.

The builder reads the scheduled windows in schedule order, one BA read each
at the highest S0 priority after fill installs. A BA read returns the header
and the rows that hold the schedule's length from WinStart, all under one
lock. The builder shifts the rows so that bitmap bit i is the position of SN
``WinStart + i`` (a funnel shift over two rows), sets bits at and beyond the
window size to zero, and writes the station's frames (see BA station and BA
continue) to its BA queue. A length of 1,024 bits needs five row reads,
because the first and last bits share the row of WinStart.

======================================================================  ==========
Window at the BA read                                                   Status
======================================================================  ==========
open recipient window, cached, not bad                                  0, OK
not cached (the read misses), or bad, whatever its open bit and role    1, missing
closed, or an originator window                                         2
======================================================================  ==========

A BA read that misses starts a fill but the builder does not wait for it,
because a fill takes longer than the stream allows. The builder issues
the next BA read only while the frames in its BA queue, in its output
register, still to make for the station being sent and due from a station
already read ahead add up to at most 4, so that four builders starting
together share the pipeline and every stream stays ahead of its link. A
station read ahead counts as 1 frame for lengths of 64 and 128 bits and as 2
for 256 bits. For lengths of 64 to 256 bits up to two BA reads can be out,
and for 512 and 1,024 bits one (Load and budgets, Response deadline).
Responses are matched to their reads by the station number, and the
stations are sent in schedule order.
When the last station's frames are queued, the exchange is answered and its
protects are released. Each BA frame counts in CR_BA_FRAMES when the
transmitter starts it.

CR_LATE_BA counts an exchange whose first BA frame is handed to the
transmitter more than 120 engine cycles after the frame that ended it was
read from the receive FIFO. Within that threshold the first frame reaches
the pins within 2 us of the ending record (Load and budgets, Response
deadline).

Retry list
~~~~~~~~~~

An applied originator record with a non-empty retry mask or drop mask makes a
retry list entry for each, the retry entry first. The window unit packs
entries two to a frame in the order the records completed. An entry that has
waited RETRY_WAIT engine cycles (reset to 64) without a partner is sent
alone. Each frame counts
in CR_RETRY_FRAMES when the transmitter starts it. A frame that finds the
retry queue full is dropped, and CR_RETRY_DROP counts each entry in it.

Framer
~~~~~~

The transmitter chooses each frame two bytes before its sync byte, and in
data mode sends, in this order of priority:

1. a link status frame, if 4,000 cycles have passed since the previous one
   started,
2. the next frame of the BA queue,
3. a link status frame, if 1,024 cycles have passed since the previous one
   started,
4. the next frame of the retry queue,
5. idle bytes.

A frame, once started, is never broken. At the specified load the first rule
never applies (Training), so the first BA frame of an exchange waits at most
for the frame in progress and the frame already chosen after it. Because of
the builder's run-ahead, the frames of an exchange follow each other with no
idle byte or other frame between them, from the first station frame to the
frame of the last station.

Host port
---------

The host processor is connected over RGMII as the interface description
gives (Host port). The host port takes every frame of EtherType 0x88B5 as a
request, whatever its destination address. A request carries a list of
register operations, and every well-formed request gets exactly one response,
sent to the request's source address. Multi-byte fields are big-endian, and
offsets count from the first byte of the destination address:

=============  =====  ======================================================
Offset         Size   Field
=============  =====  ======================================================
0              6      destination address
6              6      source address
12             2      EtherType 0x88B5
14             2      sequence number
16             1      count N of operations, 0 to 128
17             1      flags
18 + 8n        1      operation n: op code, 0x01 read, 0x02 write
19 + 8n        3      operation n: register address [23:0]
22 + 8n        4      operation n: data [31:0], ignored in a read
18 + 8N        any    padding to the minimum frame length, ignored
last 4         4      FCS
=============  =====  ======================================================

A response has the same layout. Its destination is the source address of the
request and its source the address held in MAC_LOW and MAC_HIGH (register
map). It repeats the sequence number and the count, returns the flags with
bit 7 set, and carries every operation in list order with its op code
replaced by a status, its address unchanged, and the data below. It is padded
with zeros to the minimum frame length. A request with a count of 0 gets a
response with no operation.

======  ===============================================  ====================
Status  Meaning                                          Data
======  ===============================================  ====================
0x81    read done                                        the register
0x82    write done                                       the data written
0xE0    unknown op code, nothing done                    as in the request
0xE1    address not mapped or not a multiple of 4        0 for a read, as in
                                                         the request for a
                                                         write
0xE2    write to a read-only register, ignored           as in the request
0xE3    SESS_CMD written while a command is busy,        as in the request
        ignored
======  ===============================================  ====================

The host port judges a frame when it has been received, and executes only a
well-formed one:

==============================================  ==============================
Request                                         Result
==============================================  ==============================
bad FCS, or RX_ER asserted in the frame         dropped, CG_HOST_FCS_ERR
other EtherType, preamble other than 0x55       dropped, CG_HOST_BAD
bytes and 0xD5, shorter than 64 or longer
than 1,518 bytes, count above 128, frame too
short for its count
no room for it in the receive buffer, or six    dropped, CG_HOST_BAD and
requests already held                           RX_DROPS, IRQ_STATUS bit 3
well formed                                     executed and answered,
                                                CG_HOST_FRAMES
well formed, with an unknown op code            executed and answered,
                                                CG_HOST_FRAMES, and
                                                CG_HOST_BAD once
==============================================  ==============================

A dropped request counts once, in the first row that it matches.

Requests are executed in arrival order and the operations of one request in
list order. An operation starts when the one before it has finished. A
register operation takes about 10 engine cycles and a counter read about
26, and a request starts only when the transmit buffer has room for its whole
response, so responses are never dropped.

The receive buffer holds 2,048 bytes of requests, counted from the sequence
number to the last operation (4 + 8N bytes each), and up to six requests,
the one being executed included. A request's bytes are freed as its
operations are read, and its place among the six when it is answered. Requests of more than about five
operations sent back to back arrive faster than they are executed, so they
fill the buffer, and those that find no room are dropped and counted as
above. You never lose a request if you wait for each response before you send
the next request, or keep the requests you have outstanding within the
buffer.

Session commands
~~~~~~~~~~~~~~~~

A session command is started by a write of SESS_CMD (register map) and is
finished when it has completed in the cache pipeline. It passes S0 as the
host requester, under the handle lock, so it is ordered with records as given
in Ordering. SESS_CMD reads busy until the command has finished and done from
then until the next command. One command runs at a time. A write of SESS_CMD
while one is busy is answered with status 0xE3, is not carried out, and sets
the rejected bit. A command takes SESS_HANDLE, SESS_KEY, SESS_PARAMS and
SESS_WINSTART at its SESS_CMD write, so they can be written for the next
command while one runs. The cache answers a command with 0 (done), or with 2
(RS_KEY) for an open refused for its size code; host commands are not
checked against the window's key or its open and bad bits. Each finished command counts in CG_SESSION_CMDS and sets
IRQ_STATUS bit 2.

=============  ==============================================================
Command        Effect
=============  ==============================================================
open           creates the window with the given header (Window record)
close          clears ``open``. Later records are counted in CR_CLOSED, and a
               BA station for the window has status 2.
read window    returns the data bits of one row as left by every operation
               granted before it. A window that is not cached is filled
               first.
flush radio    runs the flush walk for one radio (Link loss, flush and
               retrain) without dropping its link
fetch          loads the window into the cache without reading it
=============  ==============================================================

Counters
~~~~~~~~

Every counter is 32 bits, wraps, and is read at address ``0x001000 + 4 i``
for index i. A read returns every event up to the cycle in which it reaches
the counter. Radio r's counters are at index ``16 r + item``, the shared
counters at 64 to 79, and radio r's two loss counters at ``80 + 2 r + item``:

=====  ===============  ==================================================
Index  Name             Counts
=====  ===============  ==================================================
0      CR_RECORDS       status records applied
1      CR_CRC_ERR       frames with a bad CRC
2      CR_FIFO_OVF      CRC-good frames lost to a full receive FIFO
3      CR_PARTIAL_DROP  partial frames dropped at a link drop
4      CR_LATE_BA       exchanges whose BA started late
5      CR_ABORT_TIME    exchanges aborted by time-out or link drop
6      CR_ABORT_SUPER   exchanges aborted as superseded
7      CR_LINK_DROP     exits from data mode
8      CR_RETRY_DROP    retry entries lost
9      CR_KEY_MISMATCH  records with a wrong AID, TID or role
10     CR_STALE         stale or out-of-window records
11     CR_CLOSED        records for a closed or bad window
12     CR_BA_FRAMES     BA frames sent
13     CR_RETRY_FRAMES  retry frames sent
14     CR_TRIGGERS      trigger schedules accepted
15     CR_FRAMING_ERR   framing errors, invalid schedules and frames of an
                        FPGA-to-radio type
64     CG_HITS          operations that found their window cached
65     CG_MISSES        operations answered "miss"
66     CG_EVICTIONS     lines evicted
67     CG_MERGES        records applied to a write-back entry
68     CG_REWRITES      merged-after-issue rewrites
69     CG_UNPROTECTED   protects refused
70     CG_OVF_INSTALLS  windows placed in the overflow store
71     CG_DEMAND_FILLS  demand fills started
72     CG_PREFETCHES    prefetch fills started
73     CG_ECC_CORR      rows read with a corrected error
74     CG_ECC_UNCORR    rows read with an uncorrectable error
75     CG_HOST_FRAMES   requests answered
76     CG_HOST_FCS_ERR  requests with a bad FCS
77     CG_HOST_BAD      requests dropped for another reason
78     CG_SESSION_CMDS  session commands
79     CG_PIPE_SLOTS    pipeline issue slots used
80     CR_BA_DISCARD    BA frames discarded at a link drop (item 0)
81     CR_ANSWER_LOST   exchanges with a BA frame discarded at a link drop
                        (item 1)
=====  ===============  ==================================================

A frame received with a bad CRC while the receive FIFO is full counts only in
CR_CRC_ERR. CR_FIFO_OVF can only count if the specified load is exceeded.

CR_BA_DISCARD and CR_ANSWER_LOST take the BA frames discarded from the BA
queue from the transmit clock domain, so such a count can reach its counter
up to about 3 us after the drop. CR_ANSWER_LOST counts a first discarded
frame that the engine offered after the drop only once the BA queue has been
seen empty, because a frame discarded from the queue would have been the
first.

The receiver passes framing errors to the engine at most once every 8 receive
cycles, and holds at most 63 that wait. CR_FRAMING_ERR therefore falls short
of the errors received when more than 63 wait, which takes a link that locks
and loses lock again within a few hundred cycles over and over. Errors still
waiting when the receive clock stops are counted once it runs again.

Link loss, flush and retrain
----------------------------

A link drops when its side of the FPGA leaves data mode, for any of the
reasons in Training, when its receive clock is lost, when no link status
frame has arrived for 5,120 engine cycles (Link status), when the host
disables the radio (Radio enable), or when a reset takes either direction
of the link down. Each receive domain inverts a toggle every
8 of its cycles, and the link supervisor watches it in the engine clock. The
receive clock is lost when no toggle has arrived for 64 engine cycles
(0.71 us), and present again after 32 toggles in a row, none more than 64
engine cycles after the one before. A drop of radio r has these effects,
while the other three links run on without a stall:

1. CR_LINK_DROP counts the drop, and the exchanges of radio r that have not
   ended are aborted (CR_ABORT_TIME, Trigger tracker). The BA and retry queues are emptied after the
   frame on the wire and the frame already chosen after it. From the drop
   until the receiver of radio r has locked again, every BA and retry frame
   that the engine offers to the transmitter is taken and dropped, so no
   frame made before the drop is sent after the retrain. Each retry entry
   discarded, in a queue or when offered, counts once in CR_RETRY_DROP.
   Each BA frame discarded, in the BA queue or when offered, counts once in
   CR_BA_DISCARD. An exchange that the drop aborts makes no BA frame, so
   every discarded BA frame belongs to an exchange that had ended before the
   drop. Such an exchange is built in full while the link is down, so each
   of its BA frames is discarded in the BA queue or when offered.
   CR_ANSWER_LOST counts each such exchange once: the first BA frame
   discarded after the drop, and every later discarded BA station frame of
   station index 0.
2. The receive FIFO is reset as a pair. The engine side keeps the last write
   pointer it has synchronized, and the receive side is held in reset. A frame
   partly received is dropped and counted in CR_PARTIAL_DROP. The engine side
   reads every record up to the kept pointer, so records that were complete
   and CRC-checked before the drop are applied, and then resets its read
   pointer.
3. The flush walk visits every cached and overflow line, and waits at a line
   that is filling. A dirty line used by radio r alone is evicted: it is
   written back and then invalidated. A dirty line shared with another radio
   is copied into a write-back entry that takes no merges, and stays cached,
   clean, still taking records. A clean line used by r alone is invalidated.
   A line used by r alone that is still protected is handled once its count
   is zero, which follows from the abort of r's exchanges that had not
   ended and the end of the builds of those that had. The walk has the
   lowest S0 priority, uses at most two write-back entries, and starts a
   write-back only when no fill is waiting at the SDRAM controller, so that
   the other radios' misses go first.
4. When the walk has finished and the receive clock is present, the receive
   side is released. It starts writing at record 0 and restarts lane
   alignment, and the link trains again.

A receive clock lost while the link is still in training holds and releases
the receive side in the same way, without a drop count, abort or flush walk.

The host's flush radio command runs step 3 alone. A flush radio command for
a radio whose link flush walk is running joins that walk and finishes when
it ends, because no record of that radio is read while its link is down. A
link drop while a host flush walk of the same radio runs waits for that walk
to end and then starts its own walk, because the host walk may already have
passed lines that the radio's last records changed. The receive side is
released only after that second walk. Two flush walks never run at once.

An originator record read from the receive FIFO before the drop can still
complete after the relock when it waited for a fill, and its retry entries
are then sent. No BA frame of an exchange that the drop aborted is sent
after the retrain.

Radio enable
~~~~~~~~~~~~

Bit r of the CONTROL register enables radio r, and every bit is set after a
reset. Clearing the bit takes radio r down as a link drop if it is in data
mode. Its receive side is held in reset, its receive FIFO is drained as in
step 2 and no record of the radio is read after that, its open exchanges are
aborted, and its lines are flushed by one walk (step 3). While the radio is
disabled its transmitter sends training words that report no lock, so the
radio stays in training too. Clearing the bit while the link is in training
or its clock is absent holds the receive side and runs the walk as well,
without a drop count. Each clearing of the bit runs one walk. Setting the bit
releases the receive side once its clock is present, and the link trains
again.

Resets
~~~~~~

Every clock domain has its own reset synchronizer, and each reset can be
asserted alone. While a reset is asserted, no interface of that domain accepts
a transfer, and an interface that crosses to another domain holds ready low on
both sides. From the first cycle after the reset ends, each interface either
takes a whole transfer or holds ready low, and never takes part of one. A
crossing takes its first transfer only after both of its sides are out of
reset, which is a few cycles of each clock after the later release, and for
the SDRAM command FIFO after an engine reset also after the controller's
transfer in progress has ended (about 120 SDRAM cycles at most).

=============  ==============================================================
Reset alone    Outcome
=============  ==============================================================
rx_clk r       Link r drops as above. The receiver ignores its pins, and after
               the release it restarts lane alignment. Records that were
               complete in the receive FIFO before the reset are still
               applied, because the FIFO write pointer is reset only by the
               pair reset of the drop. Errors received before the reset are
               counted once, whatever the reset.
tx_clk_left    The links of radios 0 and 1 drop. Their transmit pairs are
               held at a constant level, so the radios lose lock too. The
               reset empties both transmitters' BA and retry queues, and
               the retry entries in them are not counted. After the release
               both transmitters start in training.
tx_clk_right   The same for radios 2 and 3.
engine_clk     Every engine state is lost: cached and overflow lines (dirty
               ones included), write-back entries, miss queues, exchanges,
               registers and counters. All four receive FIFOs and transmit
               queues are reset as pairs, so every link drops. The SDRAM
               command and completion FIFOs are reset as a pair. The SDRAM
               controller finishes its transfer in progress, drops its
               completion, discards its queued commands and keeps refreshing.
               It takes the first new command once that transfer has ended.
               The host port's buffers and descriptor FIFOs are reset as
               pairs with its host_clk side: a request being received or
               waiting is dropped, and a response being sent is cut short,
               so the host sees a bad FCS. After the release the table can
               hold older versions of windows, so the host must open every
               window again.
sdram_clk      The controller stops, with its pins as the interface
               description gives them. The reset passes two flip-flops in
               the sdram_clk domain before it reaches the controller, so
               the command pins show the reset state from the fourth
               sdram_clk edge after it asserts (the fifth when it asserts
               within the setup time of an edge), with whole commands of
               the controller until then. A release runs the power-up sequence,
               which ends about 200.6 us after the release, until a power-up
               wait has once ended since configuration, and the restart
               sequence after that: NOP with CKE high for at least 11 cycles
               (the longest of tRAS, tRFC and a write burst with tWR, and two
               cycles to leave power-down), PRECHARGE ALL, eight AUTO REFRESH
               and LOAD MODE REGISTER, ending within 1 us of the release.
               PRECHARGE ALL closes a row that the reset left open. The
               command and completion FIFOs are reset as a pair, so commands
               and completions in them are lost. The engine keeps its fill and
               write-back entries and a record of every command without a
               completion. Once the controller side is out of reset, the
               engine sends every recorded command again before any new one,
               so each command gets exactly one completion. The engine goes on
               applying records to cached lines while misses wait. No fill or
               write-back is served until the sequence has ended. After the
               power-up sequence, a radio whose records miss in that time
               first fills its miss queue and then its receive FIFO, which
               hold 137 records together (34 us at the specified load), and
               every later record is lost and counted in CR_FIFO_OVF. A flush
               walk with a line to write back ends only after the sequence, so
               a link that drops in that time trains again only then. An
               engine reset in that time empties the cache, so from its
               release every record misses and waits for the end of the
               sequence. The table keeps its contents if the reset and the
               sequence last under 4 ms together. A row that was open at the
               reset stays open until the PRECHARGE ALL of the sequence, which
               exceeds the part's tRAS maximum when the reset lasts over about
               99.8 us, or the reset and the power-up wait together over 100
               us.
host_clk       The host port's buffers and descriptor FIFOs are reset as
               pairs with the request logic in the engine domain. A request
               being received or waiting is dropped, and a response being
               sent is cut short, so the host sees a bad FCS. An operation
               already passed to the registers finishes there and its
               response is discarded, and the next request starts after it.
               Registers, counters and windows are kept.
board (rst_n)  Every domain is reset. The SDRAM controller runs the restart
               sequence, or the power-up sequence if no power-up wait has
               ended since configuration. The cache is empty, the counters
               are zero and the links train. The table is not cleared, so
               the host must open every window again before the radios use
               it.
=============  ==============================================================

Load and budgets
----------------

Every rate in this document rests on the specified load below. A load above it
can back up a link, and any record or entry that is lost then is counted.

===========================  ===============================================
Item                         Specified load
===========================  ===============================================
status records               4.0 M frames/s on each of the four links at
                             once, schedules and exchange ends included
record mix, worst case       all originator, every record with attempted
                             SNs, 2 slots per record
record mix, recipient        1.25 slots per record on average (one record in
                             four clears a further row after a window jump)
records for one window       at most one every 13 engine cycles (7 M/s)
exchanges                    at least 50 us apart per radio, 16 stations,
                             1,024-bit bitmaps
retry list entries           at most one per originator record, evenly
                             spread
line swaps                   400,000/s in total, of which at most 100,000/s
                             are demand fills, which come in bursts of at
                             most 8 over all radios
host                         at most 1 M pipeline operations/s
===========================  ===============================================

Pipeline issue slots
~~~~~~~~~~~~~~~~~~~~

The pipeline issues one operation per engine cycle, 90 M slots/s.

=========================================  ==============  ==============
Use                                        Originator      Recipient
=========================================  ==============  ==============
records, 16 M/s at 2 or 1.25 slots         32.0 M          20.0 M
BA reads, 4 x 20 k x 16 x 5                6.4 M           6.4 M
protects, 4 x 20 k x 16                    1.3 M           1.3 M
unprotects                                 1.3 M           1.3 M
fill installs, 400 k x 8                   3.2 M           3.2 M
eviction reads, 400 k x 8                  3.2 M           3.2 M
reissued records after a miss              0.8 M           0.5 M
write completions, 400 k                   0.4 M           0.4 M
retried requests after a dirty eviction    0.4 M           0.4 M
host                                       1.0 M           1.0 M
total                                      50.0 M (56 %)   37.7 M (42 %)
=========================================  ==============  ==============

The worst case stays below 70 % of the slots (63 M), which leaves 13 M
slots/s for the per-station retry histograms of a later release. A record
merged into a write-back entry takes one slot more for its row 0 update.
Merges are not in the table, because the specified load gives no rate of
records for windows that are leaving. With the explicit initialization of every count row of a raised
range, a record took four slots on average in the worst case and the total
was 80.8 M (90 %).

Evictions, host commands and the flush walk rank below the window units at
S0. In the worst case 40.0 M slots/s are left over for them, against the
4.2 M they need. The further row operations of their eight-row sequences
take only the slots that S2 leaves free.

Output link
~~~~~~~~~~~

Each link carries 150 MB/s.

=================================================  =============
Traffic                                            Rate
=================================================  =============
BA, 16 stations x 5 frames x 36 bytes per 50 us    57.6 MB/s
retry, 2 M frames/s x 36 bytes                     72.0 MB/s
link status, 36 bytes per 1,024 cycles             5.3 MB/s
total                                              134.9 MB/s (90 %)
=================================================  =============

During one BA stream (80 frames, 19.2 us) retry frames queue at 2 M/s, so the
retry queue holds at most 39 frames. They drain at about 2 M
frames/s before the next exchange.

SDRAM
~~~~~

400,000 swaps/s move ``400 k x 2 x 288 bytes = 230 MB/s``. At 1.23 us per swap
the controller can do about 810,000 swaps/s, so it is busy 49 % of the time.

Demand fill wait
~~~~~~~~~~~~~~~~

A demand fill waits at most for:

==============================================================  ========
Item                                                            Time
==============================================================  ========
the transfer in progress                                        0.62 us
7 demand fills ahead, each with the write-back of its victim    8.61 us
its own victim's write-back and its fill                        1.23 us
install and reissue of the parked record, 20 cycles             0.22 us
total                                                           10.7 us
==============================================================  ========

Prefetch fills never go ahead of a demand fill, apart from the one in
progress, and flush write-backs wait for every fill. The table does not
count the write-backs of up to two protects issued before the burst, which
the controller serves in issue order ahead of the demand victims'
write-backs.

Record waiting for a prefetch fill
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fill keeps the kind it was sent with (Fills and priorities), so a record
that parks on a prefetch fill waits at most for:

==============================================================  ========
Item                                                            Time
==============================================================  ========
the transfer in progress                                        0.62 us
a burst of 8 demand fills, each with the write-back of its      9.84 us
victim
one rewrite of each of the four write-back entries              2.46 us
3 prefetch fills ahead, each with the write-back of its victim  3.69 us
its own victim's write-back and its fill                        1.23 us
install and reissue of the parked record, 20 cycles             0.22 us
total                                                           18.1 us
==============================================================  ========

Schedule lead for cold windows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The response deadline holds for an exchange whose windows are cached when
its closing record is read (Response deadline). A window that is not cached
when its schedule arrives (a cold window) is cached in time if the schedule
leads its closing record by enough to fill it. The lead is counted from the
last bit of the schedule at the input pins to the last bit of the closing
record.

The trigger tracker protects the windows of a schedule four at a time
(Protection), and a protect of a cold window reserves a way, evicting its
victim into a write-back entry if the victim is dirty, and starts its fill.
Prefetch work holds up to two write-back entries and two fill entries, so
while a write-back or fill of one protect is served, the next is queued, and
up to 16 protects of the four radios wait for locations together, each
granted as the controller frees an entry. The protects therefore keep the
controller busy, and the lead is set by the controller's work. A record that parks on a
cold window turns its fill into a demand fill (Fills and priorities), which
changes the order of the transfers but not their sum. The radios' protects
can be served in any order, so the last of the windows can belong to any
radio, and each radio needs the whole lead.

The worst case is 16 cold windows on each of the four radios, with their
schedules at once, under the specified load. Every fill of that load is a
swap (SDRAM), so the victim of each cold window is counted dirty. Demand
fills come in bursts of 8 at 100,000/s, so bursts are at least 80 us apart
and a lead between 80 and 160 us can meet two of them. Rewrites are counted
as in Record waiting for a prefetch fill.

==============================================================  =========
Item                                                            Time
==============================================================  =========
schedule to the evictions of its first protects: input,         1.20 us
FIFO and decode (0.20 us), tracker (5 cycles), protect
through S0 to S2 with the S0 wait of the deadline chain (60),
eviction and write command (20), command crossing; the
transfer in progress ends within this time
2 bursts of 8 demand fills, each with the write-back of its     19.68 us
victim
one rewrite of each of the four write-back entries              2.46 us
64 cold windows, each a fill with the write-back of its victim  78.72 us
install and reissue of the last parked record, 20 cycles        0.22 us
refresh, 1 % of the above                                       1.02 us
total                                                           103.3 us
==============================================================  =========

A schedule that names cold windows must therefore lead its closing record
by at least 103.3 us for the BA of each of the four radios to start within
2 us. The 64 swaps and 16 demand fills are the 400,000 swaps/s of 200 us,
so such a burst of schedules can come at most once every 200 us, and no
fill of an earlier schedule is then left queued. With invalid or clean
victims a cold window costs one transfer instead of a swap, and 64 cold
windows need 53.6 us (one demand burst).

For a shorter lead, fewer cold windows can be named, over the four radios
together. The count is the lead, less 1 %, the fixed items and the demand
fills, divided by the time per window:

===========  ================  =============  ======================
Lead         Demand bursts     Dirty victims  Invalid or clean
                                              victims
===========  ================  =============  ======================
20 us        1                 4              9
50 us        1                 29             58
79 us        1                 52             104
104 us       2                 64             129
===========  ================  =============  ======================

On air, the radio sends a trigger frame, the stations answer a SIFS after
it with their trigger-based PPDU, and the closing record can follow only the
end of that PPDU (requirements, Response deadline). A radio that sends the
schedule no later than the start of its trigger frame therefore gives a lead
of at least the trigger frame, a SIFS and the trigger-based PPDU. The access
point chooses the length of the trigger-based PPDU in the UL Length
subfield of the trigger frame (IEEE Std 802.11ax-2021, 9.3.1.22 Trigger
frame format), and the standard keeps it above no figure near 100 us, so a
radio that follows the standard's exchange timing does not always give a
lead of 103.3 us. The radio must either send its schedule at least the lead
of the table before the closing record or name no more cold windows than the
table allows for the lead it gives.

Receive FIFO
~~~~~~~~~~~~

The receive FIFO fills only while its window unit holds 8 records. When all
8 are parked this lasts at most the wait of the oldest parked record
(18.1 us), in which 73 records arrive at 4 M/s. While some of the 8 are in
flight, it lasts at most their wait at S0 and their path through the
pipeline (65 cycles, under 3 records). With up to 8 more that arrive while
records wait for their S0 grant, the FIFO holds at most 81 of the 129
records it can store (Queues and FIFOs).
These waits assume an initialized SDRAM. During the initialization after a
board or sdram_clk reset no miss is served, and a radio whose records miss
can overflow its FIFO (Resets).

Response deadline
~~~~~~~~~~~~~~~~~

The chain below counts from the last bit of the last record at the input
pins to the first bit of the first BA frame at the output pins. The steps in
the link units and the transmit queue are counted from their RTL, and the
builder's steps are the figures of the window units document (BA builder,
Latency) with the waits of this load added.

=============================================================  ======  ========
Step                                                           Cycles  Time
=============================================================  ======  ========
input gearing, alignment, CRC check, write pointer published   8 rx    53 ns
FIFO crossing, synchronizer, read of four words into the       10 eng  111 ns
output register
window unit decode, handle compare and accept                  3 eng   33 ns
wait at S0: a fill install (8), the first reads of three       52 eng  578 ns
other builders (15), three other window units (15), the
handle lock (13), the victim redo of a lower-ranked
operation granted before it (1)
record through S0 to S6, four row operations: presented (1),   15 eng  167 ns
pick and grant (2), S1 (4), S2 (1), S3 to S6 (4), three more
rows (3)
tracker sees the completion, builder issues its first BA read  5 eng   56 ns
first BA read waits behind a fill install and three builders   24 eng  267 ns
(23), and the victim redo of a lower-ranked operation (1)
BA read of the header and two rows through the pipeline        13 eng  144 ns
funnel shift and output register, frame handed over            6 eng   67 ns
BA queue write, last word pair written and frame published     3 eng   33 ns
three cycles after the take
BA queue crossing, synchronizer, the framer sees the frame      5 tx    33 ns
framer ends the frame in progress and the frame chosen after   38 tx   253 ns
it
output gearing to the pins                                     4 tx    27 ns
total                                                                  1.82 us
=============================================================  ======  ========

A record takes at most five issue slots (a recipient record with three
clears, merged into a write-back entry with its row 0 update), so three
other window units hold a record for at most 15 cycles, and the handle lock
after a four-row recipient record is 13 cycles.

Operations of the requesters ranked below the window units (evictions, host
commands, the flush walk, protects and unprotects) can be granted just
before the record is presented, and they are ahead of it between S0 and
S2. They hold the pipeline for no more than one cycle in all. The eviction
read, host open and protect that moves its line into the overflow store
take eight row operations, but only the first goes into S3 in the
operation's own S2 cycle, and the other seven go into S3 only in cycles in
which S2 issues nothing (Handle lock). S0 grants at most one operation that
can start such a sequence at a time (Requesters). A miss, including a
request of the line engine that asks for a location, never holds S2 for a
victim redo: when the S2 write of the cycle before was to its set, it is
decided without a victim and its request waits in the line engine. Only a
protect or a host open can take the one-cycle redo hold, and at most one of
them is between S0 and S2, which gives the redo cycle counted before the
record and again before the first BA read. The operations of the chain all
hit, so they never need a redo themselves.

The window unit compares a record's handle with its entries in the cycle
before it takes the record, and the tracker sees the completion through its
input register, which adds one cycle to each of these two steps.

The engine's part, from decode to the frame handed to the transmitter, is
118 cycles (1,311 ns). The CR_LATE_BA threshold (BA builder) is 1,333 ns
and leaves 667 ns for the parts outside the engine, which take 511 ns, so
under the conditions of the deadline an exchange that is not counted late
meets 2 us. A wait of the closing frame in the receive FIFO, or of the first
BA frame behind frames already queued, is not counted. The chain keeps
178 ns below 2 us.

The transmitter writes a BA frame into its queue two words a cycle, the
first two in the engine cycle in which it takes the frame, and publishes
the frame to the transmit clock with the last two, three engine cycles
after the take. The framer therefore never reads a word before it is
written, whatever the ratio of the engine and transmit clocks (link units
document, Transmitter, BA queue timing).

The chain assumes that every window of the exchange is cached when its
closing record is read, which the prefetch of the schedule provides when the
schedule comes early enough. A window still filling at that time holds the
closing record, or a record of its station parked ahead of it, for the rest
of its fill (Record waiting for a prefetch fill), and the BA can then start
later than 2 us. The lead that a schedule needs for that is derived in
Schedule lead for cold windows.

The builder also waits until every protect of the exchange has been sent.
The tracker keeps four protects out, so the last of sixteen goes out after
three round trips of a protect at the S0 wait of Schedule lead for cold
windows (60 cycles), about 215 cycles or 2.4 us after the schedule is read.
A schedule that leads its closing frame by that much adds nothing to the
chain.

A BA requester that presents a protect or an unprotect ranks after the
window units at S0, so the protects of other radios' schedules never hold a
closing record. Counted from the first byte of the last record instead of
its last bit, the chain is 240 ns longer (2.06 us) and exceeds 2 us.

The link sends a BA frame of 36 bytes every 240 ns, which is 21.6 engine
cycles. A BA read that waits at S0 the 24 cycles counted above returns its
last row 37 cycles after the builder issues it when it reads two rows:
presented (1), pick and grant (2), the wait (24), S1 (4), S2 (1), S3 to S6
(4) and the second row (1). Each further row adds one cycle, and a read that
is answered without rows (a miss, a closed, bad or originator window) takes
36. The builder takes the station in the cycle after its last row and issues
the next read into the freed place in the cycle after that, so one read
place is used once every 39 cycles for two rows.

=====================  ======  ===========  ==============  ==========
Station                Frames  Link time    One read every  Reads out
=====================  ======  ===========  ==============  ==========
64 or 128 bits         1       21.6 cycles  39 cycles       2
256 bits               2       43.2 cycles  39 cycles       1
512 bits               3       64.8 cycles  40 cycles       1
1,024 bits             5       108 cycles   42 cycles       1
not OK, any length     1       21.6 cycles  38 cycles       2
=====================  ======  ===========  ==============  ==========

Reads out is the read time divided by the link time, rounded up. With two
reads out, stations of one frame reach the emitter every 19.5 cycles against
the link's 21.6, and the emitter makes a frame in 9 cycles. The builder
therefore keeps two reads out for exchanges of 64 to 256 bits, which covers
their stations that are not OK as well. Two such reads take at most four row
operations at S0, within the five per builder that the chain above counts
for the reads of the other builders. Exchanges of 512 and 1,024 bits keep
one read out, because two of their reads would take up to six or ten row
operations and lengthen the chain. The run-ahead rule keeps the BA queue at
most 4 frames plus the frames of the reads out, 6 for 64 to 256 bits and 9
for 1,024 bits (Queues and FIFOs).

The stream of an exchange therefore has no gap for stations of every length
while each BA read waits at most 24 cycles at S0. In an exchange of 512 or
1,024 bits a station that is not OK is one frame made from one read out,
about every 38 cycles at the longest waits. Three such stations in a row
leave no gap, and four or more in a row can leave a gap of one frame time
when their reads wait the longest.

The chain counts one read of each other builder ahead of a BA read. The BA
requesters are ranked by radio at S0, so a builder with two reads out can
present a third read, once its first is answered, while a lower radio's
read still waits, and that wait can then exceed 24 cycles.

Queues and FIFOs
~~~~~~~~~~~~~~~~

=================================  =======================  ===============
Queue                              Depth                    Worst use
=================================  =======================  ===============
receive FIFO, per radio            128 records (512 x 72)   81 records
                                   and the output register
                                   holding one more: 129
miss queue, per radio              8 records, those in      full stops the
                                   flight included          FIFO reads
BA queue, per radio                64 frames                9 frames
retry queue, per radio             64 frames                39 frames
exchange slots, per radio          2                        2
fill entries                       4
write-back entries                 4
prefetch fills in flight           2
overflow store                     16 lines
SDRAM command FIFO                 8 commands               8
SDRAM completion FIFO              8 completions            8
host receive buffer                2,048 bytes and six      full drops and
                                   requests                 counts requests
host transmit buffer               2,048 bytes              full holds the
                                                            next request
=================================  =======================  ===============

The command FIFO from the line engine to the SDRAM subsystem has one place
per fill entry and write-back entry. A fill entry has at most one command
outstanding, and a write-back entry at most one (its write or its rewrite),
so a push never waits. With fewer places, a write completion that needs a
rewrite can wait at the head of a full completion FIFO for room in the
command FIFO, while the command FIFO holds a fill that the controller cannot
complete, and both sides stop.

Resources
~~~~~~~~~

The figures below are the estimates of the requirements, not synthesis
results.

================================================  =====  ==========  ======
Unit                                              Count  LUTs each   RAMs
                                                                     each
================================================  =====  ==========  ======
link receiver: gearing, alignment, parser, FIFO   4      1,300       2
link transmitter: framer, gearing, queues         4      900         2
window datapath: bitmap, advance, hole search,    4      5,500       3
retry state
trigger tracker and BA builder                    4      1,400       2
session cache: tags, compare                      1      6,500       72
prefetch, eviction, write-back merge, ECC         1      3,200       8
SDRAM controller                                  1      1,500       2
host port, register bus, session commands,        1      3,400       6
counters
clock, reset and link supervisor                  1      800         0
total                                                    51,800      124
================================================  =====  ==========  ======

That is 62 % of the 83,640 LUTs and 60 % of the 208 block RAMs, with no
multipliers. The session cache estimate still includes the forwarding that
the handle lock removed. The design adds the overflow store (8 block RAMs)
and a second block RAM to each link transmitter's BA queue, so that it writes
two words a cycle. The synthesized figures per unit are set beside these
rows in the flow guide (Netlist checks).

The requirements estimate about 135 of the 205 I/O, while the bank plan,
which follows the external bank and voltage rule, needs
``4 x 12 + 1 + 4 + 53 + 6 + 7 = 119`` pins (radios, oscillator, reset and
LEDs, SDRAM, RGMII receive, RGMII transmit with the interrupt). The pin plan
keeps the external rule, and 119 is the figure.
