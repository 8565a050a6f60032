// Session cache timing harness

// Every port of the cache gets a register on the far side, as the window
// units, the BA requesters, the host port and the SDRAM subsystem drive and
// take them from registers.
module cache_timing
  import lipper_pkg::*, cache_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic [NUM_REQ-1:0]       req_valid_d,
  output logic [NUM_REQ-1:0]       req_ready_q,
  input  cache_req_t [NUM_REQ-1:0] req_d,
  output logic                     resp_valid_q,
  output cache_resp_t              resp_q,
  output logic                     wake_valid_q,
  output handle_t                  wake_handle_q,
  output logic                     bad_valid_q,
  output handle_t                  bad_handle_q,
  input  logic [NUM_RADIOS-1:0]    flush_req_d,
  output logic [NUM_RADIOS-1:0]    flush_done_q,

  output logic                     cmd_valid_q,
  input  logic                     cmd_ready_d,
  output sdram_cmd_t               cmd_q,
  input  logic                     cpl_valid_d,
  output logic                     cpl_ready_q,
  input  sdram_cpl_t               cpl_d,
  output logic                     wb_row_valid_q,
  input  logic                     wb_row_ready_d,
  output logic [1:0]               wb_row_entry_q,
  output logic [2:0]               wb_row_index_q,
  output row_t                     wb_row_data_q,
  output logic                     fill_row_req_q,
  output logic [1:0]               fill_row_entry_q,
  output logic [2:0]               fill_row_index_q,
  input  logic                     fill_row_valid_d,
  input  row_t                     fill_row_data_d,
  input  logic                     fill_row_corrected_d,
  input  logic                     fill_row_uncorrectable_d,
  output logic [NUM_COUNTERS-1:0]  events_q
);

  logic [NUM_REQ-1:0]       req_valid, req_ready;
  cache_req_t [NUM_REQ-1:0] req;
  logic                     resp_valid, wake_valid, bad_valid;
  cache_resp_t              resp;
  handle_t                  wake_handle, bad_handle;
  logic [NUM_RADIOS-1:0]    flush_req, flush_done;
  logic                     cmd_valid, cmd_ready, cpl_valid, cpl_ready;
  sdram_cmd_t               cmd;
  sdram_cpl_t               cpl;
  logic                     wb_row_valid, wb_row_ready;
  logic [1:0]               wb_row_entry;
  logic [2:0]               wb_row_index;
  row_t                     wb_row_data;
  logic                     fill_row_req;
  logic [1:0]               fill_row_entry;
  logic [2:0]               fill_row_index;
  logic                     fill_row_valid, fill_row_corrected, fill_row_uncorrectable;
  row_t                     fill_row_data;
  logic [NUM_COUNTERS-1:0]  events;

  session_cache u_cache (.*);

  // Register inputs
  always_ff @(posedge clk) begin
    req_valid              <= req_valid_d;
    req                    <= req_d;
    flush_req              <= flush_req_d;
    cmd_ready              <= cmd_ready_d;
    cpl_valid              <= cpl_valid_d;
    cpl                    <= cpl_d;
    wb_row_ready           <= wb_row_ready_d;
    fill_row_valid         <= fill_row_valid_d;
    fill_row_data          <= fill_row_data_d;
    fill_row_corrected     <= fill_row_corrected_d;
    fill_row_uncorrectable <= fill_row_uncorrectable_d;
  end

  // Register outputs
  always_ff @(posedge clk) begin
    req_ready_q      <= req_ready;
    resp_valid_q     <= resp_valid;
    resp_q           <= resp;
    wake_valid_q     <= wake_valid;
    wake_handle_q    <= wake_handle;
    bad_valid_q      <= bad_valid;
    bad_handle_q     <= bad_handle;
    flush_done_q     <= flush_done;
    cmd_valid_q      <= cmd_valid;
    cmd_q            <= cmd;
    cpl_ready_q      <= cpl_ready;
    wb_row_valid_q   <= wb_row_valid;
    wb_row_entry_q   <= wb_row_entry;
    wb_row_index_q   <= wb_row_index;
    wb_row_data_q    <= wb_row_data;
    fill_row_req_q   <= fill_row_req;
    fill_row_entry_q <= fill_row_entry;
    fill_row_index_q <= fill_row_index;
    events_q         <= events;
  end

endmodule
