// Receive gearing start-up sequence

// Resets the divider and deserializers while the edge clock is stopped, so
// that every IDDRX2F of the link starts on the same edge clock cycle as the
// CLKDIVF.
module gear_sync #(
  parameter int STEP_CYCLES = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic restart,
  output logic stop,
  output logic gear_rst,
  output logic ready
);

  typedef enum logic [2:0] {
    S_RESET,
    S_STOP,
    S_RELEASE,
    S_START,
    S_READY
  } state_t;

  localparam int COUNT_W = $clog2(STEP_CYCLES + 1);

  state_t             state;
  logic [COUNT_W-1:0] count;
  logic               step_done;

  assign step_done = (count == COUNT_W'(STEP_CYCLES - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_RESET;
      count <= '0;
    end else if (restart) begin
      state <= S_RESET;
      count <= '0;
    end else if (state != S_READY) begin
      count <= step_done ? '0 : count + 1'b1;
      if (step_done) begin
        case (state)
          S_RESET:   state <= S_STOP;
          S_STOP:    state <= S_RELEASE;
          S_RELEASE: state <= S_START;
          default:   state <= S_READY;
        endcase
      end
    end
  end

  // Drive the clock controls from registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stop     <= 1'b0;
      gear_rst <= 1'b1;
      ready    <= 1'b0;
    end else begin
      stop     <= (state == S_STOP) || (state == S_RELEASE);
      gear_rst <= (state == S_RESET) || (state == S_STOP) || restart;
      ready    <= (state == S_READY) && !restart;
    end
  end

endmodule
