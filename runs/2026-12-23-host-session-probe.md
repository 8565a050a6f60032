# Host port probe for the interface document

The interface document needed the outcome of a few host operations that the
specification does not give. They were run in a copy of the host unit
testbench (`rtl/host/tb/tb_host.sv`) with the block below inserted after
`reset_cases();`, built and run with the commands of `make host-test` in
`build/probe/`. The block is given with most of its print lines left out.
The copy is not committed. The cache of that testbench is
its own model, which answers a row read RS_MISS once per handle and wakes
the handle 50 engine cycles later.

    $display("probe: SESS_CMD code 7");
    transact('{wr(REG_SESS_CMD, 32'h0007), rd(REG_SESS_CMD)}, r);
    $display("probe: code 7 write status %h, SESS_CMD then %h", r[0].op, r[1].data);
    $display("probe: SESS_HANDLE written while a row read waits for its wake");
    transact('{wr(REG_SESS_HANDLE, 32'h0777), wr(REG_SESS_CMD, 32'h0003), wr(REG_SESS_HANDLE, 32'h0555)}, r);
    repeat (400) @(posedge engine_clk);
    read_reg(REG_SESS_CMD, v);
    transact('{wr(REG_SESS_CMD, 32'h0002)}, r);
    transact('{rd(24'h000002), rd(24'h000114), rd(24'h000240), rd(24'h001160),
               wr(24'h001000, 32'h5), rd(24'h0000FC)}, r);

The log, seed 1:

    probe: code 7 write status 82, SESS_CMD then 00040007
    probe: SESS_HANDLE written while a row read waits for its wake
    probe: request statuses 82 82 82
    probe: SESS_CMD 00010003 400 cycles later (busy bit 16), cache requests logged 4, last kind 4 handle 0777
    probe: a new close command gets status e3
    probe: op 0 status e1 data 00000000
    probe: op 1 status e1 data 00000000
    probe: op 2 status e1 data 00000000
    probe: op 3 status e1 data 00000000
    probe: op 4 status e2 data 00000005
    probe: op 5 status e1 data 00000000

| Operation | Result |
|---|---|
| SESS_CMD write with code 7 | 0x82, SESS_CMD reads code 7 with the rejected bit, neither busy nor done |
| SESS_HANDLE changed while a read row waits for its wake | the wake of handle 0x777 is compared with 0x555 and missed, the command stays busy, and every later SESS_CMD write is answered 0xE3 |
| read of 0x000002, 0x000114, 0x000240, 0x001160 (counter 88), 0x0000FC | 0xE1, data 0 |
| write of counter 0 | 0xE2, data as written |

The session sequencer builds each reissue from the session registers as they
are at that time and compares wakes with the present SESS_HANDLE. With the
cache of the image the command stays busy until a wake for the new handle
comes, and it is then carried out on the new handle, or it stays busy until
an engine reset. The specification gives no outcome for these writes, so the
interface document tells you to keep the session registers unchanged while a
command is busy. The RTL was not changed.

The probe also wrote RETRY_WAIT with 5,000 (read back as 5,000) and
DELAY_STEP twice (two step pulses). Both limits that matter at the pins, the
RETRY_WAIT of 1,023 cycles at most and the dropped DELAY_STEP of a radio
whose previous request still runs, sit in `lipper_top`, outside this
testbench, and were read, not run. The image testbench was not run.
