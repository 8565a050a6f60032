// Link receive alignment and lock

module link_rx_align
  import lipper_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  input  logic [3:0] lane0_q,
  input  logic [3:0] lane1_q,
  output logic [1:0] alignwd,

  input  logic       lose_lock,
  output logic       locked,
  output logic [7:0] byte_out,
  output logic       word_end,
  output logic       ts2_locked_seen,
  output logic       ts2_unlocked_seen,
  output logic [1:0] lane_aligned,
  output logic [1:0] skew
);

  localparam int RUN_MIN       = 5;     // six equal nibbles in a row
  localparam int SLIP_BLANK    = 15;
  localparam int TS2_PERIOD    = 16;
  localparam int LOCK_TS2      = 4;
  localparam int SEARCH_CYCLES = 1023;

  typedef enum logic [1:0] {
    ST_ALIGN,
    ST_SEARCH,
    ST_VERIFY,
    ST_LOCKED
  } state_e;

  state_e     state;
  logic [9:0] timer;
  logic [1:0] good;
  logic       search_timeout;

  // Register the lane nibbles
  logic [3:0] nibble [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nibble[0] <= '0;
      nibble[1] <= '0;
    end else begin
      nibble[0] <= lane0_q;
      nibble[1] <= lane1_q;
    end
  end

  // Find each lane's bit boundary from the TS1 nibbles
  for (genvar l = 0; l < 2; l++) begin : g_lane
    logic [3:0] last;
    logic [2:0] run;
    logic [3:0] blank;
    logic       onehot;

    assign onehot = (nibble[l] == 4'h1) || (nibble[l] == 4'h2) ||
                    (nibble[l] == 4'h4) || (nibble[l] == 4'h8);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        last            <= '0;
        run             <= '0;
        blank           <= '0;
        alignwd[l]      <= 1'b0;
        lane_aligned[l] <= 1'b0;
      end else begin
        last       <= nibble[l];
        alignwd[l] <= 1'b0;

        if (onehot && nibble[l] == last) begin
          if (run != 3'd7) run <= run + 1'b1;
        end else begin
          run <= '0;
        end

        if (blank != 0) begin
          blank <= blank - 1'b1;
          run   <= '0;
        end

        // Judge the run by its own value, because the current nibble may
        // already belong to the next training word
        if (state == ST_ALIGN && !lane_aligned[l] && blank == 0 && run >= 3'(RUN_MIN)) begin
          if (last == 4'h1) begin
            lane_aligned[l] <= 1'b1;
          end else begin
            alignwd[l] <= 1'b1;
            blank      <= 4'(SLIP_BLANK);
            run        <= '0;
          end
        end

        if (state != ST_ALIGN && lose_lock) lane_aligned[l] <= 1'b0;
        if (state == ST_SEARCH && search_timeout) lane_aligned[l] <= 1'b0;
      end
    end
  end

  // Build the three lane 1 skew candidates
  logic [3:0] lane0_d;
  logic [3:0] lane1_d [3];
  logic [7:0] candidate [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane0_d    <= '0;
      lane1_d[1] <= '0;
      lane1_d[2] <= '0;
    end else begin
      lane0_d    <= nibble[0];
      lane1_d[1] <= nibble[1];
      lane1_d[2] <= lane1_d[1];
    end
  end

  assign lane1_d[0] = nibble[1];

  for (genvar k = 0; k < 3; k++) begin : g_candidate
    assign candidate[k] = {lane1_d[k], lane0_d};
  end

  // Match TS2 words on every candidate
  logic [7:0] is_3c [3];
  logic [7:0] is_c3 [3];
  logic [7:0] is_f0 [3];
  logic [7:0] is_0f [3];
  logic [2:0] hit_locked, hit_unlocked;

  for (genvar k = 0; k < 3; k++) begin : g_match
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        is_3c[k] <= '0;
        is_c3[k] <= '0;
        is_f0[k] <= '0;
        is_0f[k] <= '0;
      end else begin
        is_3c[k] <= {is_3c[k][6:0], candidate[k] == BYTE_TS2_A};
        is_c3[k] <= {is_c3[k][6:0], candidate[k] == BYTE_TS2_B};
        is_f0[k] <= {is_f0[k][6:0], candidate[k] == BYTE_TS2_LOCKED};
        is_0f[k] <= {is_0f[k][6:0], candidate[k] == BYTE_TS2_UNLOCK};
      end
    end

    // Bit 7 of each history is the oldest byte of the word
    logic frame_ok;
    assign frame_ok = is_3c[k][7] && is_c3[k][6] && is_3c[k][5] && is_c3[k][4] &&
                      is_3c[k][1] && is_c3[k][0];
    assign hit_locked[k]   = frame_ok && is_f0[k][3] && is_0f[k][2];
    assign hit_unlocked[k] = frame_ok && is_0f[k][3] && is_f0[k][2];
  end

  // Register the matches, then follow the selected candidate
  logic [2:0] hit_locked_q, hit_unlocked_q;
  logic [7:0] byte_sel;
  logic [7:0] is_ts1;
  logic       ts1_end_q;
  logic       hit_any_sel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_locked_q   <= '0;
      hit_unlocked_q <= '0;
      byte_sel       <= '0;
      byte_out       <= '0;
      is_ts1         <= '0;
      ts1_end_q      <= 1'b0;
    end else begin
      hit_locked_q   <= hit_locked;
      hit_unlocked_q <= hit_unlocked;
      byte_sel       <= candidate[skew];
      byte_out       <= byte_sel;
      is_ts1         <= {is_ts1[6:0], candidate[skew] == BYTE_TS1};
      ts1_end_q      <= &is_ts1;
    end
  end

  assign ts2_locked_seen   = hit_locked_q[skew];
  assign ts2_unlocked_seen = hit_unlocked_q[skew];
  assign word_end          = ts1_end_q || ts2_locked_seen || ts2_unlocked_seen;
  assign hit_any_sel       = ts2_locked_seen || ts2_unlocked_seen;

  // Lock on four TS2 words 16 bytes apart at one skew
  assign search_timeout = (timer == 10'(SEARCH_CYCLES));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= ST_ALIGN;
      skew  <= 2'd1;
      timer <= '0;
      good  <= '0;
    end else begin
      case (state)
        ST_ALIGN: begin
          timer <= '0;
          if (&lane_aligned) state <= ST_SEARCH;
        end

        ST_SEARCH: begin
          timer <= timer + 1'b1;
          if (hit_locked_q[1] || hit_unlocked_q[1]) begin
            skew <= 2'd1;
          end else if (hit_locked_q[0] || hit_unlocked_q[0]) begin
            skew <= 2'd0;
          end else if (hit_locked_q[2] || hit_unlocked_q[2]) begin
            skew <= 2'd2;
          end
          if ((|hit_locked_q) || (|hit_unlocked_q)) begin
            good  <= 2'd1;
            timer <= 10'(TS2_PERIOD - 1);
            state <= ST_VERIFY;
          end else if (search_timeout) begin
            state <= ST_ALIGN;
          end
        end

        ST_VERIFY: begin
          if (timer != 0) begin
            timer <= timer - 1'b1;
          end else if (hit_any_sel) begin
            good  <= good + 1'b1;
            timer <= 10'(TS2_PERIOD - 1);
            if (good == 2'(LOCK_TS2 - 1)) state <= ST_LOCKED;
          end else begin
            good  <= '0;
            state <= ST_SEARCH;
          end
        end

        ST_LOCKED: begin
          timer <= '0;
          if (lose_lock) state <= ST_ALIGN;
        end

        default: state <= ST_ALIGN;
      endcase
    end
  end

  assign locked = (state == ST_LOCKED);

endmodule
