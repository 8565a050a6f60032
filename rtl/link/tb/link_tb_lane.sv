// Behavioural lane: serializer, wire and IDDRX2F

// Bits leave D0 first and arrive Q0 first. The receive word boundary starts
// offset bits away from a nibble boundary. ALIGNWD is sampled on the receive
// clock, and each pulse drops one bit. The latency stays within a window of
// four bits, as in a real gearbox.
module link_tb_lane (
  input  logic       clk,
  input  logic       rx_clk,
  input  logic [3:0] d,
  input  logic       alignwd,
  input  logic       flip,
  input  logic       garble,
  input  int         offset,
  output logic [3:0] q
);

  localparam int SIZE = 1024;

  bit     stream [SIZE];
  longint wp = 0;
  longint rp = 0;
  bit     started = 0;
  int     slips = 0;
  bit     slip_request = 0;
  longint latency_min;

  always @(posedge rx_clk) if (alignwd) slip_request = 1;

  always @(negedge clk) begin
    if (!started) begin
      started = 1;
      wp = 64;
      rp = wp - 12 - offset;
      latency_min = 16 + offset - 3;
    end

    for (int i = 0; i < 4; i++) begin
      bit b;
      b = d[i];
      if (flip && i == 0) b = !b;
      if (garble) b = 1'($urandom_range(0, 1));
      stream[int'(wp % SIZE)] = b;
      wp++;
    end

    if (slip_request) begin
      slip_request = 0;
      rp++;
      slips++;
      if (wp - rp < latency_min) rp -= 4;
    end

    for (int i = 0; i < 4; i++) q[i] <= stream[int'((rp + i) % SIZE)];
    rp += 4;
  end

endmodule
