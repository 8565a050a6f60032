// Event counters

// Each event line has an 8-bit pending count in fabric. A scan adds one
// pending count per cycle into the 32-bit counters in block RAM and clears
// it in the same cycle. A read takes the next slot for its counter and
// returns the sum written there, so it includes every event up to that
// cycle. Reads come at most once per four cycles, so a counter is visited at
// least every NUM + NUM/3 + 1 cycles and 255 pending events are never
// reached. The first scan after reset writes the pending counts over the
// old contents, which clears every counter.
module host_counters #(
  parameter int NUM = 80
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [NUM-1:0]         events,

  input  logic                   rd_req,
  input  logic [6:0]             rd_index,
  output logic                   rd_ack,
  output logic [31:0]            rd_data,

  output logic                   ev_wrap
);

  logic [7:0]  pending [NUM];
  logic [6:0]  scan;
  logic [6:0]  slot;
  logic        slot_valid;
  logic        slot_clear;
  logic        slot_read;
  logic        clearing;
  logic        read_pending;
  logic [6:0]  read_index;
  logic        want_read;
  logic [6:0]  want_index;

  assign want_read  = rd_req || read_pending;
  assign want_index = rd_req ? rd_index : read_index;

  // Choose the next slot a cycle ahead, so that the pending count of this
  // slot is selected by a register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan         <= '0;
      slot         <= '0;
      slot_valid   <= 1'b0;
      slot_clear   <= 1'b0;
      slot_read    <= 1'b0;
      clearing     <= 1'b1;
      read_pending <= 1'b0;
      read_index   <= '0;
    end else begin
      if (want_read && !clearing) begin
        slot         <= want_index;
        slot_read    <= 1'b1;
        slot_clear   <= 1'b0;
        read_pending <= 1'b0;
      end else begin
        slot       <= scan;
        slot_read  <= 1'b0;
        slot_clear <= clearing;
        scan       <= (scan == 7'(NUM - 1)) ? 7'd0 : scan + 1'b1;
        if (scan == 7'(NUM - 1)) clearing <= 1'b0;
        if (rd_req) begin
          read_pending <= 1'b1;
          read_index   <= rd_index;
        end
      end
      slot_valid <= 1'b1;
    end
  end

  // Pending counts, cleared when their slot comes up
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < NUM; i++) pending[i] <= '0;
    end else begin
      for (int i = 0; i < NUM; i++)
        pending[i] <= ((slot_valid && slot == 7'(i)) ? 8'd0 : pending[i]) + 8'(events[i]);
    end
  end

  // Read, add and write back. The block RAM output is registered before the
  // add, so a counter that comes up again within two cycles takes the newer
  // sum from the pipeline instead of the stale RAM word.
  (* ram_style = "block" *) logic [31:0] counts [128];

  logic        s1_valid, s2_valid, s3_valid, s4_valid;
  logic        s1_clear, s2_clear;
  logic        s1_read, s2_read;
  logic [6:0]  s1_slot, s2_slot, s3_slot, s4_slot;
  logic [7:0]  s1_add, s2_add;
  logic [31:0] s1_ram, s2_ram;
  logic [31:0] s3_sum, s4_sum;
  logic [31:0] base;
  logic [32:0] sum;

  always_ff @(posedge clk) begin
    s1_ram <= counts[slot];
    if (s2_valid) counts[s2_slot] <= sum[31:0];
  end

  always_comb begin
    if (s2_clear) base = '0;
    else if (s3_valid && s3_slot == s2_slot) base = s3_sum;
    else if (s4_valid && s4_slot == s2_slot) base = s4_sum;
    else base = s2_ram;
  end

  assign sum = {1'b0, base} + {25'd0, s2_add};

  always_ff @(posedge clk) begin
    s2_ram <= s1_ram;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_clear <= 1'b0;
      s1_read  <= 1'b0;
      s1_slot  <= '0;
      s1_add   <= '0;
      s2_valid <= 1'b0;
      s2_clear <= 1'b0;
      s2_read  <= 1'b0;
      s2_slot  <= '0;
      s2_add   <= '0;
      s3_valid <= 1'b0;
      s3_slot  <= '0;
      s3_sum   <= '0;
      s4_valid <= 1'b0;
      s4_slot  <= '0;
      s4_sum   <= '0;
      rd_ack   <= 1'b0;
      rd_data  <= '0;
      ev_wrap  <= 1'b0;
    end else begin
      s1_valid <= slot_valid && slot < 7'(NUM);
      s1_clear <= slot_clear;
      s1_read  <= slot_read;
      s1_slot  <= slot;
      s1_add   <= (slot < 7'(NUM)) ? pending[slot] : 8'd0;
      s2_valid <= s1_valid;
      s2_clear <= s1_clear;
      s2_read  <= s1_read;
      s2_slot  <= s1_slot;
      s2_add   <= s1_add;
      s3_valid <= s2_valid;
      s3_slot  <= s2_slot;
      s3_sum   <= sum[31:0];
      s4_valid <= s3_valid;
      s4_slot  <= s3_slot;
      s4_sum   <= s3_sum;
      rd_ack   <= s2_read;
      rd_data  <= sum[31:0];
      ev_wrap  <= s2_valid && sum[32];
    end
  end

endmodule
