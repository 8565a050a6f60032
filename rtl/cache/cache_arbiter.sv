// Cache S0 arbiter

// Fixed priority by requester number, the window units round robin among
// themselves. A requester whose handle is locked, or whose class is held
// back by the caller, is skipped so that it blocks nobody behind it.
module cache_arbiter
  import lipper_pkg::*;
#(
  parameter int LOCKS = 7
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  enable,
  input  logic [NUM_REQ-1:0]    valid,
  input  logic [NUM_REQ-1:0]    allowed,
  input  logic [NUM_REQ-1:0]    uses_lock,
  input  handle_t [NUM_REQ-1:0] handle,

  input  logic [LOCKS-1:0]      lock_valid,
  input  handle_t [LOCKS-1:0]   lock_handle,

  output logic                  grant_valid,
  output logic [3:0]            grant_index,
  output logic [NUM_REQ-1:0]    grant
);

  // Compare every requester against every held lock
  logic [NUM_REQ-1:0] locked;
  always_comb begin
    for (int r = 0; r < NUM_REQ; r++) begin
      locked[r] = 1'b0;
      for (int l = 0; l < LOCKS; l++)
        if (lock_valid[l] && lock_handle[l] == handle[r]) locked[r] = 1'b1;
    end
  end

  logic [NUM_REQ-1:0] eligible;
  assign eligible = valid & allowed & ~(locked & uses_lock) & {NUM_REQ{enable}};

  // Rotate the window units behind the last one granted
  logic [1:0] win_last;
  logic [3:0] win_eligible;
  logic [1:0] win_pick;
  logic       win_any;

  assign win_eligible = eligible[REQ_WIN0 +: NUM_RADIOS];
  assign win_any      = win_eligible != '0;

  always_comb begin
    win_pick = win_last + 2'd1;
    for (int k = 3; k >= 0; k--) begin
      logic [1:0] cand;
      cand = win_last + 2'(k + 1);
      if (win_eligible[cand]) win_pick = cand;
    end
  end

  // Fill writes and BA requesters, then the window units, then the rest
  logic [REQ_WIN0-1:0]            high;
  logic [NUM_REQ-1:REQ_EVICT]     low;
  assign high = eligible[REQ_WIN0-1:0];
  assign low  = eligible[NUM_REQ-1:REQ_EVICT];

  always_comb begin
    grant_valid = 1'b1;
    grant_index = '0;
    if (high != '0) begin
      for (int r = REQ_WIN0 - 1; r >= 0; r--)
        if (high[r]) grant_index = 4'(r);
    end else if (win_any) begin
      grant_index = 4'(REQ_WIN0) + 4'(win_pick);
    end else if (low != '0) begin
      for (int r = NUM_REQ - 1; r >= REQ_EVICT; r--)
        if (low[r]) grant_index = 4'(r);
    end else begin
      grant_valid = 1'b0;
    end
    grant = '0;
    if (grant_valid) grant[grant_index] = 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) win_last <= 2'd3;
    else if (grant_valid && grant_index >= 4'(REQ_WIN0) && grant_index < 4'(REQ_WIN0 + NUM_RADIOS))
      win_last <= 2'(grant_index - 4'(REQ_WIN0));
  end

endmodule
