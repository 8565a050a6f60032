// Cache S0 arbiter

// Fixed priority by requester number, the window units round robin among
// themselves. A BA requester that presents a protect or an unprotect ranks
// after the window units, so that other radios' schedules never hold a
// closing record at S0. A requester whose handle is locked, or whose class is held
// back by the caller, is skipped so that it blocks nobody behind it.
//
// The choice is made in one cycle and registered, and granted in the next,
// so that neither the lock compare nor the priority sits in front of the
// request select. The lock entries given are those that stay locked into
// the next cycle, and their compare is registered for it. The operation
// granted in a cycle and the pick that waits for its grant are covered
// through a registered matrix of equal handles between requesters. A
// request is picked at the earliest in the cycle after it was first
// presented, when its compare and its row of the matrix are valid;
// requesters keep a presented request unchanged until it is granted.
module cache_arbiter
  import lipper_pkg::*;
#(
  parameter int LOCKS = 9
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  enable,
  input  logic [NUM_REQ-1:0]    valid,
  input  logic [NUM_REQ-1:0]    allowed,
  input  logic [NUM_REQ-1:0]    uses_lock,
  input  logic [REQ_WIN0-1:0]   demoted,
  input  handle_t [NUM_REQ-1:0] handle,

  input  logic [LOCKS-1:0]      lock_valid,
  input  handle_t [LOCKS-1:0]   lock_handle,

  output logic                  grant_valid,
  output logic [3:0]            grant_index,
  output logic [NUM_REQ-1:0]    grant,
  output logic [NUM_REQ-1:0]    pick_waiting
);

  localparam int WIN_LAST = REQ_WIN0 + NUM_RADIOS - 1;

  logic [NUM_REQ-1:0] pick_q;
  logic [NUM_REQ-1:0] waited_q;
  logic [NUM_REQ-1:0] granted_q;
  logic [NUM_REQ-1:0] locked_q;
  logic [NUM_REQ-1:0][NUM_REQ-1:0] same_q;

  // Compare every requester against the entries that stay locked, for the
  // next cycle
  logic [NUM_REQ-1:0] locked_next;
  always_comb begin
    for (int r = 0; r < NUM_REQ; r++) begin
      locked_next[r] = 1'b0;
      for (int l = 0; l < LOCKS; l++)
        if (lock_valid[l] && lock_handle[l] == handle[r]) locked_next[r] = 1'b1;
    end
  end

  // Add the operation granted in the last cycle and the waiting pick
  logic [NUM_REQ-1:0] locked;
  always_comb begin
    for (int r = 0; r < NUM_REQ; r++) begin
      locked[r] = locked_q[r];
      for (int q = 0; q < NUM_REQ; q++)
        if (q != r && (pick_q[q] || granted_q[q]) && uses_lock[q] && same_q[(r < q) ? r : q][(r < q) ? q : r])
          locked[r] = 1'b1;
    end
  end

  logic [NUM_REQ-1:0] eligible;
  assign eligible = valid & waited_q & allowed & ~(locked & uses_lock) & ~pick_q;

  // One-hot of the lowest set bit
  function automatic logic [NUM_REQ-1:0] lowest(input logic [NUM_REQ-1:0] v);
    lowest = '0;
    for (int r = NUM_REQ - 1; r >= 0; r--)
      if (v[r]) begin
        lowest    = '0;
        lowest[r] = 1'b1;
      end
  endfunction

  // Tiers: fill writes and BA reads, window units, protects and unprotects,
  // then eviction reads, host and flush walk
  localparam logic [NUM_REQ-1:0] BA_TIER  = NUM_REQ'((1 << REQ_WIN0) - 1);
  localparam logic [NUM_REQ-1:0] WIN_TIER = NUM_REQ'((1 << (WIN_LAST + 1)) - 1) & ~BA_TIER;

  logic [NUM_REQ-1:0] tier_high, tier_win, tier_mid, tier_low;
  assign tier_high = eligible & BA_TIER & ~NUM_REQ'(demoted);
  assign tier_mid  = eligible & NUM_REQ'(demoted);
  assign tier_win  = eligible & WIN_TIER;
  assign tier_low  = eligible & ~(BA_TIER | WIN_TIER);

  // Window units in turn after the last one granted
  logic [1:0]         win_last;
  logic [NUM_REQ-1:0] win_after;
  always_comb begin
    win_after = '0;
    for (int k = 0; k < NUM_RADIOS; k++)
      win_after[REQ_WIN0 + k] = tier_win[REQ_WIN0 + k] && 2'(k) > win_last;
  end

  logic [NUM_REQ-1:0] pick;
  always_comb begin
    if (tier_high != '0)      pick = lowest(tier_high);
    else if (win_after != '0) pick = lowest(win_after);
    else if (tier_win != '0)  pick = lowest(tier_win);
    else if (tier_mid != '0)  pick = lowest(tier_mid);
    else                      pick = lowest(tier_low);
  end

  // Grant the registered pick when S1 can take it; a pick that waits keeps
  // its place and no other is made
  assign grant        = enable ? pick_q : '0;
  assign pick_waiting = pick_q & uses_lock;
  assign grant_valid = grant != '0;

  always_comb begin
    grant_index = '0;
    for (int r = 0; r < NUM_REQ; r++) if (pick_q[r]) grant_index = grant_index | 4'(r);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_q    <= '0;
      waited_q  <= '0;
      granted_q <= '0;
      locked_q  <= '0;
      same_q    <= '0;
      win_last <= 2'd3;
    end else begin
      if (pick_q == '0 || enable) pick_q <= pick;
      waited_q  <= valid & ~grant;
      granted_q <= grant;
      locked_q  <= locked_next;
      // Each pair once, at [lower][higher]
      for (int r = 0; r < NUM_REQ; r++)
        for (int q = r + 1; q < NUM_REQ; q++)
          same_q[r][q] <= handle[r] == handle[q];
      if (grant[WIN_LAST:REQ_WIN0] != '0)
        for (int k = 0; k < NUM_RADIOS; k++) if (grant[REQ_WIN0 + k]) win_last <= 2'(k);
    end
  end

endmodule
