// Link supervisor

module link_supervisor
  import lipper_pkg::*;
(
  input  logic                  engine_clk,
  input  logic                  engine_rst_n,

  input  logic [NUM_RADIOS-1:0] clk_alive,
  input  logic [NUM_RADIOS-1:0] locked,
  input  logic [NUM_RADIOS-1:0] data_mode,
  input  logic [NUM_RADIOS-1:0] fifo_drained,
  output logic [NUM_RADIOS-1:0] hold_n,
  output logic [NUM_RADIOS-1:0] fifo_freeze,
  output logic [NUM_RADIOS-1:0] fifo_clear,

  output logic [NUM_RADIOS-1:0] link_down,
  output logic [NUM_RADIOS-1:0] flush_req,
  input  logic [NUM_RADIOS-1:0] flush_done,

  output logic [NUM_RADIOS-1:0] ev_link_drop,
  output logic [NUM_RADIOS-1:0] clock_present,
  output logic [NUM_RADIOS-1:0] link_up
);

  localparam int CLOCK_TIMEOUT = 64;
  localparam int CLOCK_EDGES   = 32;
  localparam int SETTLE        = 3;

  typedef enum logic [2:0] {
    SV_WAIT_CLOCK,
    SV_TRAIN,
    SV_UP,
    SV_SETTLE,
    SV_FREEZE,
    SV_DRAIN,
    SV_FLUSH
  } sv_state_e;

  logic [NUM_RADIOS-1:0] alive_s;

  sync_bits #(.WIDTH(NUM_RADIOS)) u_alive_sync (
    .clk(engine_clk), .rst_n(engine_rst_n), .in(clk_alive), .out(alive_s)
  );

  for (genvar r = 0; r < NUM_RADIOS; r++) begin : g_radio

    // Watch the receive clock toggle
    logic       alive_q;
    logic [6:0] gap;
    logic [4:0] edges;
    logic       edge_seen;

    assign edge_seen = alive_s[r] ^ alive_q;

    always_ff @(posedge engine_clk or negedge engine_rst_n) begin
      if (!engine_rst_n) begin
        alive_q          <= 1'b0;
        gap              <= '0;
        edges            <= '0;
        clock_present[r] <= 1'b0;
      end else begin
        alive_q <= alive_s[r];
        if (edge_seen) begin
          gap <= '0;
          if (edges == 5'(CLOCK_EDGES - 1)) clock_present[r] <= 1'b1;
          else edges <= edges + 1'b1;
        end else if (gap == 7'(CLOCK_TIMEOUT)) begin
          edges            <= '0;
          clock_present[r] <= 1'b0;
        end else begin
          gap <= gap + 1'b1;
        end
      end
    end

    // Take the radio down and back up
    sv_state_e state;
    logic [1:0] settle;
    logic       was_up;
    logic       mode_seen;

    always_ff @(posedge engine_clk or negedge engine_rst_n) begin
      if (!engine_rst_n) begin
        state           <= SV_WAIT_CLOCK;
        settle          <= '0;
        was_up          <= 1'b0;
        mode_seen       <= 1'b0;
        hold_n[r]       <= 1'b0;
        fifo_freeze[r]  <= 1'b1;
        fifo_clear[r]   <= 1'b0;
        link_down[r]    <= 1'b0;
        flush_req[r]    <= 1'b0;
        ev_link_drop[r] <= 1'b0;
      end else begin
        fifo_clear[r]   <= 1'b0;
        ev_link_drop[r] <= 1'b0;

        case (state)
          SV_WAIT_CLOCK: begin
            if (clock_present[r] && !fifo_clear[r]) begin
              hold_n[r]      <= 1'b1;
              fifo_freeze[r] <= 1'b0;
              link_down[r]   <= 1'b0;
              mode_seen      <= 1'b0;
              state          <= SV_TRAIN;
            end
          end

          SV_TRAIN: begin
            if (data_mode[r]) mode_seen <= 1'b1;
            if (!clock_present[r]) begin
              was_up <= 1'b0;
              settle <= 2'(SETTLE);
              state  <= SV_SETTLE;
            end else if (locked[r]) begin
              state <= SV_UP;
            end
          end

          // A transmitter leaves data mode when the radio reports that its
          // own receiver is not locked, while this receiver can stay locked
          SV_UP: begin
            if (data_mode[r]) mode_seen <= 1'b1;
            if (!clock_present[r] || !locked[r] || mode_seen && !data_mode[r]) begin
              was_up          <= 1'b1;
              link_down[r]    <= 1'b1;
              ev_link_drop[r] <= 1'b1;
              settle          <= 2'(SETTLE);
              state           <= SV_SETTLE;
            end
          end

          // Let the receive status settle in its synchronizers, then
          // freeze the write pointer one cycle ahead of the receive reset
          SV_SETTLE: begin
            settle <= settle - 1'b1;
            if (settle == 0) begin
              fifo_freeze[r] <= 1'b1;
              state          <= SV_FREEZE;
            end
          end

          SV_FREEZE: begin
            hold_n[r] <= 1'b0;
            state     <= SV_DRAIN;
          end

          SV_DRAIN: begin
            if (fifo_drained[r]) begin
              fifo_clear[r] <= 1'b1;
              if (was_up) begin
                flush_req[r] <= 1'b1;
                state        <= SV_FLUSH;
              end else begin
                state <= SV_WAIT_CLOCK;
              end
            end
          end

          SV_FLUSH: begin
            if (flush_done[r]) begin
              flush_req[r] <= 1'b0;
              state        <= SV_WAIT_CLOCK;
            end
          end

          default: state <= SV_WAIT_CLOCK;
        endcase
      end
    end

    assign link_up[r] = state == SV_UP;
  end

endmodule
