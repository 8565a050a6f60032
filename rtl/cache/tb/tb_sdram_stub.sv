// SDRAM subsystem stub

// Holds the table as plain rows. Commands are served one at a time, demand
// fills first, then write-backs in order, then prefetch fills. A write-back
// copies its rows from the line buffer over the burst, so rows written into
// the buffer during the burst may or may not reach the table.
module tb_sdram_stub
  import lipper_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  input  logic       cmd_valid,
  output logic       cmd_ready,
  input  sdram_cmd_t cmd,
  output logic       cpl_valid,
  input  logic       cpl_ready,
  output sdram_cpl_t cpl,

  input  logic       wb_row_valid,
  output logic       wb_row_ready,
  input  logic [1:0] wb_row_entry,
  input  logic [2:0] wb_row_index,
  input  row_t       wb_row_data,

  input  logic       fill_row_req,
  input  logic [1:0] fill_row_entry,
  input  logic [2:0] fill_row_index,
  output logic       fill_row_valid,
  output row_t       fill_row_data,
  output logic       fill_row_corrected,
  output logic       fill_row_uncorrectable
);

  row_t table_rows [NUM_WINDOWS * ROWS_PER_LINE];
  logic bad_handle [NUM_WINDOWS];

  row_t wb_buffer   [WB_ENTRIES][ROWS_PER_LINE];
  row_t fill_buffer [FILL_ENTRIES][ROWS_PER_LINE];
  logic fill_bad    [FILL_ENTRIES];

  sdram_cmd_t queue [$];
  sdram_cpl_t done  [$];
  logic       busy;
  sdram_cmd_t current;
  int         remaining;
  int         errors;
  int         served_fills, served_writes;

  int unsigned ready_percent = 90;

  // A fixed service time replaces the random one when set, and commands of
  // the held handle are passed over while hold_on is set. The command and
  // completion places can be raised to the eight of the design.
  int unsigned service_cycles = 0;
  int unsigned command_places = 5;
  int unsigned completion_places = 4;
  logic        hold_on = 1'b0;
  handle_t     held_handle = '0;

  // Every output comes from a register, so the DUT never sees this
  // block's updates in the cycle they are made
  logic       cmd_ready_q, cpl_valid_q;
  sdram_cpl_t cpl_q;
  assign cmd_ready = cmd_ready_q;
  assign cpl_valid = cpl_valid_q;
  assign cpl       = cpl_q;

  // Pick demand fills, then write-backs, then prefetch fills
  function automatic logic held(input int i);
    return hold_on && queue[i].handle == held_handle;
  endfunction

  function automatic int pick();
    foreach (queue[i]) if (queue[i].cmd == SC_DEMAND_FILL && !held(i)) return i;
    foreach (queue[i]) if (queue[i].cmd == SC_WRITEBACK && !held(i)) return i;
    foreach (queue[i]) if (!held(i)) return i;
    return -1;
  endfunction

  function automatic logic writeback_pending(input handle_t h);
    foreach (queue[i]) if (queue[i].cmd == SC_WRITEBACK && queue[i].handle == h) return 1'b1;
    if (busy && current.cmd == SC_WRITEBACK && current.handle == h) return 1'b1;
    return 1'b0;
  endfunction

  logic       fr_valid [3];
  logic [1:0] fr_entry [3];
  logic [2:0] fr_index [3];

  always @(posedge clk) begin
    if (!rst_n) begin
      queue.delete();
      done.delete();
      cmd_ready_q <= 1'b0;
      cpl_valid_q <= 1'b0;
      cpl_q <= '0;
      busy <= 1'b0;
      wb_row_ready <= 1'b0;
      for (int i = 0; i < 3; i++) fr_valid[i] <= 1'b0;
    end else begin
      // Commands in
      if (cmd_valid && cmd_ready) begin
        if (cmd.cmd != SC_WRITEBACK && writeback_pending(cmd.handle)) begin
          $display("ERROR sdram: fill of handle %0d while its write-back is queued", cmd.handle);
          errors++;
        end
        queue.push_back(cmd);
      end
      if (cpl_valid && cpl_ready) void'(done.pop_front());

      // Serve one command at a time
      if (!busy) begin
        int i;
        i = pick();
        if (i >= 0 && done.size() < completion_places) begin
          current   = queue[i];
          queue.delete(i);
          busy      <= 1'b1;
          remaining = service_cycles > 0 ? int'(service_cycles) - 1 : 18 + $urandom_range(0, 24);
        end
      end else begin
        remaining--;
        if (current.cmd == SC_WRITEBACK && remaining < 8)
          table_rows[int'(current.handle) * 8 + 7 - remaining] = wb_buffer[current.entry][7 - remaining];
        if (remaining == 0) begin
          sdram_cpl_t c;
          if (current.cmd != SC_WRITEBACK) begin
            for (int r = 0; r < ROWS_PER_LINE; r++)
              fill_buffer[current.entry][r] = table_rows[int'(current.handle) * 8 + r];
            fill_bad[current.entry] = bad_handle[current.handle];
            bad_handle[current.handle] = 1'b0;
            served_fills++;
          end else begin
            served_writes++;
          end
          c.cmd = current.cmd;
          c.entry = current.entry;
          c.handle = current.handle;
          done.push_back(c);
          busy <= 1'b0;
        end
      end

      // Outputs for the next cycle
      cmd_ready_q <= queue.size() < command_places;
      cpl_valid_q <= done.size() > 0;
      cpl_q       <= (done.size() > 0) ? done[0] : '0;

      // Write-back rows in
      if (wb_row_valid && wb_row_ready) wb_buffer[wb_row_entry][wb_row_index] = wb_row_data;
      wb_row_ready <= ($urandom_range(0, 99) < ready_percent);

      // Fill rows out, two cycles after the request
      fr_data     <= fill_buffer[fr_entry[0]][fr_index[0]];
      fr_bad      <= fr_valid[0] && fill_bad[fr_entry[0]] && fr_index[0] == 3'd2;
      fr_valid[0] <= fill_row_req;
      fr_entry[0] <= fill_row_entry;
      fr_index[0] <= fill_row_index;
      for (int i = 1; i < 3; i++) begin
        fr_valid[i] <= fr_valid[i-1];
        fr_entry[i] <= fr_entry[i-1];
        fr_index[i] <= fr_index[i-1];
      end
    end
  end

  row_t fr_data;
  logic fr_bad;
  assign fill_row_valid         = fr_valid[1];
  assign fill_row_data          = fr_data;
  assign fill_row_uncorrectable = fr_bad;
  assign fill_row_corrected     = 1'b0;

endmodule
