// Behavioural x32 SDR SDRAM with I/O registers and timing checks

module sdram_model
  import lipper_pkg::*;
#(
  parameter int RD_LATENCY = SD_CL + 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [11:0] a,
  input  logic        dqm,
  input  logic [31:0] dq_out,
  input  logic        dq_oe,
  output logic [31:0] dq_in
);

  localparam int BL = 8;
  localparam longint FAR = 64'h7fff_ffff;

  // Power-up wait of the part, and the limits of the restart after a
  // controller reset, which leaves the part initialized
  localparam real POWERUP_WAIT_NS  = 200000.0;
  localparam real RESTART_LIMIT_NS = 1000.0;
  localparam int      RESTART_NOPS  = SD_TRAS + SD_TWR;
  localparam int      INIT_REFS     = 8;

  // Storage, unwritten words read as zero, which is a valid code word
  logic [31:0] mem [int unsigned];

  function automatic int unsigned word_key(input logic [1:0] b, input logic [11:0] r, input logic [7:0] c);
    return {10'd0, b, r, c};
  endfunction

  function automatic logic [31:0] peek(input logic [1:0] b, input logic [11:0] r, input logic [7:0] c);
    int unsigned key = word_key(b, r, c);
    return mem.exists(key) ? mem[key] : 32'd0;
  endfunction

  function automatic void poke(input logic [1:0] b, input logic [11:0] r, input logic [7:0] c, input logic [31:0] v);
    mem[word_key(b, r, c)] = v;
  endfunction

  // Counts and measurements
  int errors = 0;
  longint cycle = 0;
  int n_act = 0, n_read = 0, n_write = 0, n_pre = 0, n_ref = 0, n_mrs = 0;
  longint max_ref_gap = 0;
  longint busy_sum = 0, busy_min = FAR, busy_max = 0;
  int     busy_lines = 0;
  longint last_ref = -1;
  bit init_ok = 0;
  int init_refs = 0;
  bit init_pre = 0;
  longint first_cke = -1;

  // Bank state
  bit     open_bank [4];
  logic [11:0] open_row [4];
  longint t_act [4];
  realtime t_act_real [4];
  bit     tras_max_seen [4];
  longint t_pre [4];
  longint t_pre_ok [4];
  longint t_last_act = -FAR;
  longint t_ref = -FAR;
  longint t_mrs = -FAR;
  longint t_col = -FAR;
  bit     col_was_write = 0;

  // Read data schedule in port cycles, and bus drive in pin cycles
  logic [31:0] rd_sched [longint];
  bit          dev_drive [longint];
  bit          fpga_drive [longint];

  // Write burst in progress, and the words of one cut by a reset, which the
  // part takes once CKE is high again, so DQM must mask them
  int     wr_left = 0;
  int     resume_left = 0;
  logic [1:0]  wr_bank;
  logic [11:0] wr_row;
  logic [7:0]  wr_col;

  task automatic fail(input string msg);
    errors++;
    if (errors <= 20) $display("sdram_model: ERROR at cycle %0d: %s", cycle, msg);
  endtask

  initial begin
    for (int b = 0; b < 4; b++) begin
      open_bank[b] = 0;
      t_act[b] = -FAR;
      t_act_real[b] = 0;
      tras_max_seen[b] = 0;
      t_pre[b] = -FAR;
      t_pre_ok[b] = -FAR;
    end
    dq_in = '0;
  end

  // A controller reset cuts the burst in progress. The first release is the
  // power-up, every later one a restart of an initialized part, whose banks
  // keep their state.
  longint  reset_cycle = 0;
  realtime release_time = 0;
  realtime release_edge_time = 0;
  int      n_resets = 0;
  bit      in_reset = 0;

  // Initialization sequence after each release, and the figures of the last one
  typedef enum {SEQ_WAIT, SEQ_REF, SEQ_DONE} seq_e;
  seq_e    seq = SEQ_DONE;
  string   seq_name = "power-up";
  int      seq_refs = 0;
  longint  seq_pre_cycles = -1;
  realtime seq_pre_time = -1;
  realtime seq_mrs_time = -1;
  int      restarts_checked = 0;

  function automatic string op_name(input logic [3:0] c, input logic a10);
    case (c[2:0])
      3'b011: return "ACTIVE";
      3'b101: return "READ";
      3'b100: return "WRITE";
      3'b010: return a10 ? "PRECHARGE ALL" : "PRECHARGE";
      3'b001: return "AUTO REFRESH";
      3'b000: return "LOAD MODE REGISTER";
      3'b110: return "BURST TERMINATE";
      default: return "NOP";
    endcase
  endfunction

  // Take the release time from the reset itself, which falls between edges.
  // The power-up wait is timed from the first edge after it.
  always @(posedge rst_n) release_time = $realtime;

  // Check every open row against the tRAS maximum, also while the
  // controller is in reset
  always @(posedge clk) begin
    for (int b = 0; b < 4; b++)
      if (open_bank[b] && !tras_max_seen[b] && ($realtime - t_act_real[b]) / 1ns > real'(SD_TRAS_MAX_NS)) begin
        tras_max_seen[b] = 1;
        fail($sformatf("tRAS maximum: bank %0d row %h open for over %0d ns", b, open_row[b], SD_TRAS_MAX_NS));
      end
  end

  always @(posedge clk) begin
    logic [3:0] c;

    // Reset and release, before the commands of the same edge
    if (!rst_n && !in_reset) begin
      in_reset = 1;
      n_resets++;
      resume_left = wr_left;
      wr_left = 0;
      rd_sched.delete();
      dev_drive.delete();
      fpga_drive.delete();
      init_ok = 0;
      init_pre = 0;
      init_refs = 0;
      first_cke = -1;
      if (seq != SEQ_DONE) fail($sformatf("%s sequence cut by a reset", seq_name));
    end
    if (rst_n && in_reset) begin
      in_reset = 0;
      reset_cycle = cycle;
      release_edge_time = $realtime;
      seq = SEQ_WAIT;
      seq_name = n_resets == 1 ? "power-up" : "restart";
      seq_refs = 0;
      seq_pre_cycles = -1;
      seq_pre_time = -1;
      seq_mrs_time = -1;
    end
    if (rst_n && !in_reset) begin

    cycle++;
    c = {cs_n, ras_n, cas_n, we_n};

    if (cke && first_cke < 0) first_cke = cycle;

    if (cke && resume_left > 0) begin
      if (!dqm) fail("DQM low while the write burst cut by the reset goes on");
      resume_left--;
    end

    // Write data of the burst in progress
    if (wr_left > 0) begin
      if (!dq_oe) fail("write data cycle without dq_oe");
      if (dqm) fail("DQM high during write data");
      mem[word_key(wr_bank, wr_row, wr_col)] = dq_out;
      wr_col++;
      wr_left--;
    end else if (dq_oe && !(c == 4'b0100)) fail("dq_oe outside a write burst");

    if (dq_oe) fpga_drive[cycle + 1] = 1;
    if (dev_drive.exists(cycle + 1) && fpga_drive.exists(cycle + 1)) fail("bus contention");
    if (dev_drive.exists(cycle) && fpga_drive.exists(cycle + 1)) fail("no turnaround cycle after read data");

    if (!cs_n && c != 4'b0111) begin
      if (!cke) fail("command while CKE is low");
      if (first_cke < 0 || cycle - first_cke < 1) fail("command right after CKE");
      if (seq_name == "power-up" && ($realtime - release_edge_time) / 1ns < POWERUP_WAIT_NS)
        fail($sformatf("%s inside the power-up wait, %0.3f us after the release", op_name(c, a[10]),
                       ($realtime - release_time) / 1ns / 1000.0));
      if (cycle - t_ref < SD_TRFC) fail($sformatf("tRFC violated (%0d)", cycle - t_ref));
      if (cycle - t_mrs < SD_TMRD) fail("tMRD violated");
    end

    // Initialization order: NOP only, PRECHARGE ALL, eight AUTO REFRESH,
    // LOAD MODE REGISTER
    if (!cs_n && c != 4'b0111 && seq != SEQ_DONE) begin
      case (seq)
        SEQ_WAIT: begin
          if (c == 4'b0010 && a[10]) begin
            seq_pre_cycles = cycle - reset_cycle - 1;
            seq_pre_time = $realtime - release_time;
            if (seq_name == "restart" && seq_pre_cycles < RESTART_NOPS)
              fail($sformatf("restart: PRECHARGE ALL after %0d NOP cycles, want at least %0d (tRAS + tWR)",
                             seq_pre_cycles, RESTART_NOPS));
            seq = SEQ_REF;
          end else begin
            fail($sformatf("%s: first command after the release is %s, not PRECHARGE ALL", seq_name, op_name(c, a[10])));
            seq = SEQ_REF;
            if (c == 4'b0001) seq_refs++;
          end
        end
        SEQ_REF: begin
          if (c == 4'b0001) seq_refs++;
          else if (c == 4'b0000) begin
            seq_mrs_time = $realtime - release_time;
            if (seq_refs != INIT_REFS)
              fail($sformatf("%s: %0d AUTO REFRESH before LOAD MODE REGISTER, want %0d", seq_name, seq_refs, INIT_REFS));
            if (seq_name == "restart") begin
              restarts_checked++;
              if (seq_mrs_time / 1ns + SD_TMRD * SD_TCK_NS > RESTART_LIMIT_NS)
                fail($sformatf("restart: LOAD MODE REGISTER and tMRD end %0.3f us after the release, want within 1 us",
                               (seq_mrs_time / 1ns + SD_TMRD * SD_TCK_NS) / 1000.0));
            end
            seq = SEQ_DONE;
          end else fail($sformatf("%s: %s inside the initialization sequence", seq_name, op_name(c, a[10])));
        end
        default: ;
      endcase
    end

    if (!cs_n) begin
      case ({ras_n, cas_n, we_n})
        3'b011: begin  // activate
          n_act++;
          if (!init_ok) fail("activate before the mode register");
          if (open_bank[ba]) fail("activate on an open bank");
          if (cycle - t_pre_ok[ba] < SD_TRP) fail($sformatf("tRP violated on bank %0d", ba));
          if (cycle - t_act[ba] < SD_TRC) fail("tRC violated");
          if (cycle - t_last_act < SD_TRRD) fail("tRRD violated");
          open_bank[ba] = 1;
          open_row[ba]  = a;
          t_act[ba] = cycle;
          t_act_real[ba] = $realtime;
          tras_max_seen[ba] = 0;
          t_last_act = cycle;
        end
        3'b101, 3'b100: begin  // read, write
          bit is_write = !we_n;
          if (!open_bank[ba]) fail("column command on a closed bank");
          if (cycle - t_act[ba] < SD_TRCD) fail($sformatf("tRCD violated (%0d)", cycle - t_act[ba]));
          if (a[2:0] != 0) fail("burst not aligned to 8 words");
          if (a[10]) fail("auto precharge not expected");
          if (dqm) fail("DQM high at a column command");
          if (cycle - t_col < BL) fail("burst truncated by the next column command");
          if (is_write && !col_was_write && cycle - t_col < SD_CL + BL + 1) fail("read to write turnaround too short");
          t_col = cycle;
          col_was_write = is_write;
          if (is_write) begin
            n_write++;
            wr_bank = ba;
            wr_row  = open_row[ba];
            wr_col  = a[7:0];
            wr_left = BL;
            if (!dq_oe) fail("write data cycle without dq_oe");
            mem[word_key(wr_bank, wr_row, wr_col)] = dq_out;
            wr_col++;
            wr_left--;
            t_pre_ok[ba] = cycle + BL - 1 + SD_TWR;  // earliest precharge
          end else begin
            n_read++;
            for (int i = 0; i < BL; i++) begin
              rd_sched[cycle + RD_LATENCY + i] = peek(ba, open_row[ba], a[7:0] + 8'(i));
              dev_drive[cycle + 1 + SD_CL + i] = 1;
            end
            t_pre_ok[ba] = cycle + BL;
          end
        end
        3'b010: begin  // precharge
          n_pre++;
          if (a[10]) begin
            if (init_ok) fail("precharge all after initialization");
            init_pre = 1;
            for (int b = 0; b < 4; b++) begin
              if (open_bank[b] && cycle - t_act[b] < SD_TRAS) fail($sformatf("tRAS violated by precharge all on bank %0d", b));
              if (open_bank[b] && cycle < t_pre_ok[b])
                fail($sformatf("precharge all too early on bank %0d (tWR or read burst)", b));
              open_bank[b] = 0;
              t_pre_ok[b] = cycle;
            end
          end else begin
            if (!open_bank[ba]) fail("precharge of a closed bank");
            if (cycle - t_act[ba] < SD_TRAS) fail("tRAS violated");
            if (cycle < t_pre_ok[ba]) fail($sformatf("precharge too early on bank %0d (tWR or read burst)", ba));
            busy_lines++;
            busy_sum += cycle - t_act[ba] + SD_TRP;
            if (cycle - t_act[ba] + SD_TRP < busy_min) busy_min = cycle - t_act[ba] + SD_TRP;
            if (cycle - t_act[ba] + SD_TRP > busy_max) busy_max = cycle - t_act[ba] + SD_TRP;
            open_bank[ba] = 0;
            t_pre_ok[ba] = cycle;
          end
        end
        3'b001: begin  // auto refresh
          n_ref++;
          for (int b = 0; b < 4; b++) begin
            if (open_bank[b]) fail("refresh with an open bank");
            if (cycle - t_pre_ok[b] < SD_TRP) fail("refresh inside tRP");
          end
          if (!init_pre) fail("refresh before precharge all");
          if (!init_ok) init_refs++;
          if (init_ok && last_ref >= 0) begin
            if (cycle - last_ref > max_ref_gap) max_ref_gap = cycle - last_ref;
            if (cycle - last_ref > SD_TREFI) fail($sformatf("refresh interval %0d > %0d", cycle - last_ref, SD_TREFI));
          end
          last_ref = cycle;
          t_ref = cycle;
        end
        3'b000: begin  // mode register
          n_mrs++;
          if (init_refs < 2) fail("mode register before two refreshes");
          if (a != 12'h033) fail($sformatf("mode register value %h", a));
          if (ba != 0) fail("mode register bank bits");
          init_ok = 1;
          last_ref = cycle;
          t_mrs = cycle;
        end
        3'b110: fail("burst terminate not expected");
        default: ;
      endcase
    end

    // Refresh deadline, also when the controller goes quiet
    if (init_ok && cycle - last_ref == SD_TREFI + 1) fail("refresh interval exceeded");

    // Read data as seen after the input registers
    if (rd_sched.exists(cycle + 1)) begin
      dq_in <= rd_sched[cycle + 1];
      rd_sched.delete(cycle + 1);
    end else dq_in <= 32'hDEAD_BEEF;
    end
  end

endmodule
