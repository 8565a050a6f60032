Every register is one 32-bit word at a byte address of the 24-bit register
bus, and the address must be a multiple of 4. The addresses are the
``REG_*`` constants of ``rtl/host/host_regs_pkg.sv``. Bits not listed read as
0 and are ignored on write. Reset values apply after a reset of the engine
clock domain, which also clears every counter. A reset of the host clock
domain alone changes no register, and a session command already started
finishes.

Access codes: RW read and write, RO read only, RW1C read, and write 1 to
clear, W1P write 1 to pulse for one engine cycle (reads as 0).

Register map
~~~~~~~~~~~~

==========  ==================  ======  ============  =========================================
Address     Name                Access  Reset         Meaning
==========  ==================  ======  ============  =========================================
0x000000    ID                  RO      0x4C424131    identification, "LBA1"
0x000004    VERSION             RO      0x00010100    register map version 1.1
0x000008    SCRATCH             RW      0             free for the host
0x00000C    MAC_LOW             RW      0x004C4241    source address of responses, bits [31:0]
0x000010    MAC_HIGH            RW      0x00000200    [15:0] source address bits [47:32]
0x000014    CONTROL             RW      0x0000000F    [3:0] radio enable, bit r for radio r (specification, Radio enable)
0x000018    IRQ_STATUS          RW1C    0             [0] window marked bad, [1] counter wrapped,
                                                      [2] session command finished,
                                                      [3] request dropped for lack of space
0x00001C    IRQ_ENABLE          RW      0             [3:0] enable per IRQ_STATUS bit
0x000020    STATUS              RO      inputs        [3:0] receiver locked per radio,
                                                      [7:4] link in data mode per radio,
                                                      [11:8] PLL locks, synchronized to the
                                                      engine clock (two cycles late),
                                                      [12] SDRAM ready
0x000024    ABORT_INTERVAL      RW      540000        [19:0] exchange abort interval, engine
                                                      cycles (540000 is 6 ms)
0x000028    RETRY_WAIT          RW      64            [15:0] wait of a lone retry entry for a
                                                      partner, engine cycles
0x00002C    PLL_STEP            W1P     0             [0] step the left transmit PLL phase,
                                                      [1] the right one, [8] direction (held,
                                                      reads back)
0x000030    DELAY_STEP          W1P     0             [7:0] step the receive delay of lane
                                                      2r + p (radio r, pair p), [8] direction
                                                      (held, reads back)
0x000034    BAD_HANDLE          RO      0             [12:0] last window marked bad, [31] set
                                                      once any window was marked bad
0x000038    RX_DROPS            RO      0             requests dropped for lack of receive
                                                      buffer space, wraps
0x000100    SESS_HANDLE         RW      0             [12:0] handle of the session command
0x000104    SESS_KEY            RW      0             [11:0] AID, [19:16] TID
0x000108    SESS_PARAMS         RW      0             [0] role (1 originator), [6:4] size code,
                                                      [10:8] retry limit, [19:16] link mask
0x00010C    SESS_WINSTART       RW      0             [11:0] WinStart of an open
0x000110    SESS_CMD            RW      0             session command, see below
0x000120    SESS_DATA0-7        RO      0             row read by the last read command, word
                                                      k at 0x120 + 4k holds bits [32k+31:32k]
0x000200    HWM0-15             RW      0             [9:0] highest level seen of FIFO i at
                                                      0x200 + 4i, a write restarts it from the
                                                      present level
0x001000    COUNTER0-87         RO      0             counter i at 0x1000 + 4i, indexed by the
                                                      CR_* and CG_* constants, 32 bits, wraps
==========  ==================  ======  ============  =========================================

Any other address answers "not mapped". Counters are never cleared by a read.
A counter read returns every event up to the cycle in which the read reaches
the counter block. A counter that wraps from 0xFFFFFFFF to 0 sets
IRQ_STATUS bit 1. ``host_irq`` is high while any enabled IRQ_STATUS bit is
set.

Receive delay steps
~~~~~~~~~~~~~~~~~~~

Each DELAY_STEP write that is carried out moves the tap count of every lane
it names by one, held at 0 and 127, and starts a delay request for each
radio it names (specification, Receive delay). A write that names a lane of
a radio whose request still runs is answered with status 0xE3 and changes
nothing, the direction bit included. This holds for the whole write, so a
write that names lanes of two radios is refused when either of them is
busy. A write with bits [7:0] clear only sets the direction. The tap counts
are cleared by the board reset alone and cannot be read back, so you keep
your own count of the steps you have made.

Bad windows
~~~~~~~~~~~

When the cache marks a window bad after an uncorrectable ECC error, IRQ_STATUS
bit 0 is set in the next engine cycle, whether or not it is enabled, and
BAD_HANDLE takes the window's handle with bit 31 set. With IRQ_ENABLE bit 0
set, ``host_irq`` rises one engine cycle later. You clear the interrupt by
writing 1 to IRQ_STATUS bit 0. BAD_HANDLE keeps its value after the clear and
is only reset with the engine domain. If several windows are marked bad
before you read BAD_HANDLE, it shows the last of them.

The high-water marks follow the levels that the top level wires to the host
port: mark r (0 to 3) is the receive FIFO of radio r and mark 4 + r the BA
queue of radio r, both in records or frames. Marks 8 to 15 are not wired and
read 0.

Session commands
~~~~~~~~~~~~~~~~

You set SESS_HANDLE, SESS_KEY, SESS_PARAMS and SESS_WINSTART as the command
needs them and then write SESS_CMD, which takes their values, so they can be
written again while the command runs:

=========  ==================================================================
Bits       Write
=========  ==================================================================
[3:0]      command: 1 open, 2 close, 3 read row, 4 flush radio, 5 fetch
[10:8]     row of a read row command
[13:12]    radio of a flush radio command
=========  ==================================================================

An open creates the window with the key, role, size code, retry limit, link
mask and WinStart of the session registers, with ``open`` set, ``bad`` clear
and the high-water SN at WinStart - 1. Open, close, read row and fetch go to
the cache as one request of the host requester. A miss answer parks the
command until the cache reports the handle's line, and the command is then
sent again, so you see only the final answer. The effect of each command is
given in the specification (Session commands).

=========  ==================================================================
Bits       Read
=========  ==================================================================
[3:0]      last command
[10:8]     its row
[13:12]    its radio
[16]       busy, the command has not finished
[17]       done, the command has finished (cleared by the next command)
[18]       rejected, a command was written while one was busy, or the code
           was not 1 to 5 (cleared by the next SESS_CMD write that is not
           refused as busy)
[26:24]    the cache's answer (``resp_status_e``): 0 done, 2 an open
           refused for its size code
=========  ==================================================================

A write of SESS_CMD while busy is answered with status 0xE3, is not carried
out and sets the rejected bit.

The status that replaces each op code in a response, and the data returned
with it, are given in the specification (Host port).
