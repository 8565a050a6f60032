lipper-ba specification
=======================

.. Seed sections. The window rules below are normative and are expanded in
   place into the full specification.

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
   ``J = d(WinStart', WinStart)``.
3. Every position that enters the window is cleared before any bit of the
   record is set: the SNs from ``WinStart + W`` to ``WinStart' + W - 1``, at
   most W of them (all of ``WinStart'`` to ``WinStart' + W - 1`` when
   ``J >= W``).
4. Then every set bit of M that is inside the (new) window sets its position.
5. The high-water SN is the most advanced SN ever set in the window (initial
   value ``WinStart - 1``).
6. A record with no set bit inside the new window and none beyond it is
   stale. It changes nothing and is counted once.

Positions outside ``[WinStart, WinStart + W)`` are never read.

Originator window
~~~~~~~~~~~~~~~~~

Position p of SN s is ``s mod 256``. The acknowledged bit is row 1, bit p. The
attempt count (3 bits) is row ``5 + p / 85``, bits ``3 * (p mod 85)`` upward.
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
