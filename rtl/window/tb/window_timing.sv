// Timing harnesses for the window unit and the trigger tracker

// Every port of the unit is registered, so that only its own paths are timed
module window_unit_timing
  import lipper_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n_d,
  input  logic                     rec_valid_d,
  input  logic [7:0]               rec_type_d,
  input  logic [BODY_W-1:0]        rec_body_d,
  input  logic                     req_ready_d,
  input  logic                     resp_valid_d,
  input  cache_resp_t              resp_d,
  input  logic                     wake_valid_d,
  input  handle_t                  wake_handle_d,
  input  logic                     trig_ready_d,
  input  exch_t [1:0]              query_exch_d,
  input  logic                     retry_ready_d,
  input  logic [9:0]               retry_wait_d,
  output logic                     rec_ready_q,
  output logic                     req_valid_q,
  output cache_req_t               req_q,
  output logic                     trig_valid_q,
  output logic [7:0]               trig_type_q,
  output logic [BODY_W-1:0]        trig_body_q,
  output logic                     seen_valid_q,
  output exch_t                    seen_exch_q,
  output logic                     seen_last_q,
  output logic                     done_valid_q,
  output exch_t                    done_exch_q,
  output logic                     done_last_q,
  output logic [1:0]               query_busy_q,
  output logic                     stat_valid_q,
  output logic                     retry_valid_q,
  output logic [BODY_W-1:0]        retry_body_q,
  output logic [CNT_PER_RADIO-1:0] events_q
);

  logic                     rst_n, rec_valid, rec_ready, req_ready, resp_valid, wake_valid;
  logic [7:0]               rec_type, trig_type;
  logic [BODY_W-1:0]        rec_body, trig_body, retry_body;
  cache_req_t               req;
  cache_resp_t              resp;
  handle_t                  wake_handle;
  logic                     req_valid, trig_valid, trig_ready, seen_valid, seen_last;
  logic                     done_valid, done_last, stat_valid, retry_valid, retry_ready;
  exch_t                    seen_exch, done_exch;
  exch_t [1:0]              query_exch;
  logic [1:0]               query_busy;
  logic [9:0]               retry_wait;
  logic [CNT_PER_RADIO-1:0] events;

  window_unit #(.RADIO(1)) unit (
    .clk, .rst_n, .rec_valid, .rec_ready, .rec_type, .rec_body,
    .req_valid, .req_ready, .req, .resp_valid, .resp, .wake_valid, .wake_handle,
    .trig_valid, .trig_ready, .trig_type, .trig_body,
    .seen_valid, .seen_exch, .seen_last, .done_valid, .done_exch, .done_last,
    .query_exch, .query_busy, .stat_valid, .stat_body(),
    .retry_valid, .retry_ready, .retry_body, .retry_wait, .events
  );

  always_ff @(posedge clk) begin
    rst_n         <= rst_n_d;
    rec_valid     <= rec_valid_d;
    rec_type      <= rec_type_d;
    rec_body      <= rec_body_d;
    req_ready     <= req_ready_d;
    resp_valid    <= resp_valid_d;
    resp          <= resp_d;
    wake_valid    <= wake_valid_d;
    wake_handle   <= wake_handle_d;
    trig_ready    <= trig_ready_d;
    query_exch    <= query_exch_d;
    retry_ready   <= retry_ready_d;
    retry_wait    <= retry_wait_d;
    rec_ready_q   <= rec_ready;
    req_valid_q   <= req_valid;
    req_q         <= req;
    trig_valid_q  <= trig_valid;
    trig_type_q   <= trig_type;
    trig_body_q   <= trig_body;
    seen_valid_q  <= seen_valid;
    seen_exch_q   <= seen_exch;
    seen_last_q   <= seen_last;
    done_valid_q  <= done_valid;
    done_exch_q   <= done_exch;
    done_last_q   <= done_last;
    query_busy_q  <= query_busy;
    stat_valid_q  <= stat_valid;
    retry_valid_q <= retry_valid;
    retry_body_q  <= retry_body;
    events_q      <= events;
  end

endmodule

module trigger_ba_timing
  import lipper_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n_d,
  input  logic                     trig_valid_d,
  input  logic [7:0]               trig_type_d,
  input  logic [BODY_W-1:0]        trig_body_d,
  input  logic                     seen_valid_d,
  input  exch_t                    seen_exch_d,
  input  logic                     seen_last_d,
  input  logic [1:0]               query_busy_d,
  input  logic                     link_down_d,
  input  logic                     req_ready_d,
  input  logic                     resp_valid_d,
  input  cache_resp_t              resp_d,
  input  logic                     wake_valid_d,
  input  handle_t                  wake_handle_d,
  input  logic                     ba_ready_d,
  input  logic [6:0]               ba_level_d,
  input  logic [19:0]              abort_interval_d,
  input  logic [9:0]               late_limit_d,
  output logic                     trig_ready_q,
  output exch_t [1:0]              query_exch_q,
  output logic                     req_valid_q,
  output cache_req_t               req_q,
  output logic                     ba_valid_q,
  output logic [7:0]               ba_type_q,
  output logic [BODY_W-1:0]        ba_body_q,
  output logic [CNT_PER_RADIO-1:0] events_q
);

  logic                     rst_n, trig_valid, trig_ready, seen_valid, seen_last, link_down;
  logic [7:0]               trig_type, ba_type;
  logic [BODY_W-1:0]        trig_body, ba_body;
  exch_t                    seen_exch;
  exch_t [1:0]              query_exch;
  logic [1:0]               query_busy;
  logic                     req_valid, req_ready, resp_valid, wake_valid, ba_valid, ba_ready;
  cache_req_t               req;
  cache_resp_t              resp;
  handle_t                  wake_handle;
  logic [6:0]               ba_level;
  logic [19:0]              abort_interval;
  logic [9:0]               late_limit;
  logic [CNT_PER_RADIO-1:0] events;

  trigger_ba #(.RADIO(1)) tracker (
    .clk, .rst_n, .trig_valid, .trig_ready, .trig_type, .trig_body,
    .seen_valid, .seen_exch, .seen_last, .query_exch, .query_busy, .link_down,
    .req_valid, .req_ready, .req, .resp_valid, .resp, .wake_valid, .wake_handle,
    .ba_valid, .ba_ready, .ba_type, .ba_body, .ba_level,
    .abort_interval, .late_limit, .events
  );

  always_ff @(posedge clk) begin
    rst_n          <= rst_n_d;
    trig_valid     <= trig_valid_d;
    trig_type      <= trig_type_d;
    trig_body      <= trig_body_d;
    seen_valid     <= seen_valid_d;
    seen_exch      <= seen_exch_d;
    seen_last      <= seen_last_d;
    query_busy     <= query_busy_d;
    link_down      <= link_down_d;
    req_ready      <= req_ready_d;
    resp_valid     <= resp_valid_d;
    resp           <= resp_d;
    wake_valid     <= wake_valid_d;
    wake_handle    <= wake_handle_d;
    ba_ready       <= ba_ready_d;
    ba_level       <= ba_level_d;
    abort_interval <= abort_interval_d;
    late_limit     <= late_limit_d;
    trig_ready_q   <= trig_ready;
    query_exch_q   <= query_exch;
    req_valid_q    <= req_valid;
    req_q          <= req;
    ba_valid_q     <= ba_valid;
    ba_type_q      <= ba_type;
    ba_body_q      <= ba_body;
    events_q       <= events;
  end

endmodule

// The window unit and the tracker of one radio joined as in the top level,
// with the ports toward the link, the cache and the registers registered
module radio_timing
  import lipper_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n_d,
  input  logic                     rec_valid_d,
  input  logic [7:0]               rec_type_d,
  input  logic [BODY_W-1:0]        rec_body_d,
  input  logic [1:0]               req_ready_d,
  input  logic                     resp_valid_d,
  input  cache_resp_t              resp_d,
  input  logic                     wake_valid_d,
  input  handle_t                  wake_handle_d,
  input  logic                     link_down_d,
  input  logic                     retry_ready_d,
  input  logic                     ba_ready_d,
  input  logic [6:0]               ba_level_d,
  output logic                     rec_ready_q,
  output logic [1:0]               req_valid_q,
  output cache_req_t [1:0]         req_q,
  output logic                     retry_valid_q,
  output logic [BODY_W-1:0]        retry_body_q,
  output logic                     ba_valid_q,
  output logic [7:0]               ba_type_q,
  output logic [BODY_W-1:0]        ba_body_q,
  output logic [CNT_PER_RADIO-1:0] events_q
);

  logic                     rst_n, rec_valid, rec_ready, resp_valid, wake_valid, link_down;
  logic [7:0]               rec_type, trig_type, ba_type;
  logic [BODY_W-1:0]        rec_body, trig_body, retry_body, ba_body;
  logic [1:0]               req_valid, req_ready;
  cache_req_t [1:0]         req;
  cache_resp_t              resp;
  handle_t                  wake_handle;
  logic                     trig_valid, trig_ready, seen_valid, seen_last;
  exch_t                    seen_exch;
  exch_t [1:0]              query_exch;
  logic [1:0]               query_busy;
  logic                     retry_valid, retry_ready, ba_valid, ba_ready;
  logic [6:0]               ba_level;
  logic [CNT_PER_RADIO-1:0] window_events, trigger_events;

  window_unit #(.RADIO(1)) unit (
    .clk, .rst_n, .rec_valid, .rec_ready, .rec_type, .rec_body,
    .req_valid(req_valid[0]), .req_ready(req_ready[0]), .req(req[0]),
    .resp_valid, .resp, .wake_valid, .wake_handle,
    .trig_valid, .trig_ready, .trig_type, .trig_body,
    .seen_valid, .seen_exch, .seen_last, .done_valid(), .done_exch(), .done_last(),
    .query_exch, .query_busy, .stat_valid(), .stat_body(),
    .retry_valid, .retry_ready, .retry_body, .retry_wait(10'd64), .events(window_events)
  );

  trigger_ba #(.RADIO(1)) tracker (
    .clk, .rst_n, .trig_valid, .trig_ready, .trig_type, .trig_body,
    .seen_valid, .seen_exch, .seen_last, .query_exch, .query_busy, .link_down,
    .req_valid(req_valid[1]), .req_ready(req_ready[1]), .req(req[1]),
    .resp_valid, .resp, .wake_valid, .wake_handle,
    .ba_valid, .ba_ready, .ba_type, .ba_body, .ba_level,
    .abort_interval(20'd540000), .late_limit(10'd120), .events(trigger_events)
  );

  always_ff @(posedge clk) begin
    rst_n         <= rst_n_d;
    rec_valid     <= rec_valid_d;
    rec_type      <= rec_type_d;
    rec_body      <= rec_body_d;
    req_ready     <= req_ready_d;
    resp_valid    <= resp_valid_d;
    resp          <= resp_d;
    wake_valid    <= wake_valid_d;
    wake_handle   <= wake_handle_d;
    link_down     <= link_down_d;
    retry_ready   <= retry_ready_d;
    ba_ready      <= ba_ready_d;
    ba_level      <= ba_level_d;
    rec_ready_q   <= rec_ready;
    req_valid_q   <= req_valid;
    req_q         <= req;
    retry_valid_q <= retry_valid;
    retry_body_q  <= retry_body;
    ba_valid_q    <= ba_valid;
    ba_type_q     <= ba_type;
    ba_body_q     <= ba_body;
    events_q      <= window_events | trigger_events;
  end

endmodule
