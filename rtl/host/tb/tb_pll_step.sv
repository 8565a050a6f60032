// Transmit PLL phase step testbench

`timescale 1ps/1ps

module tb_pll_step;

  logic clk_25m = 0;
  logic host_clk = 0;
  always #20000 clk_25m = ~clk_25m;
  always #4000 host_clk = ~host_clk;

  logic       rst_n = 0;
  logic [1:0] tx_phase_step = '0;
  logic [1:0] tx_phase_dir = '0;
  logic [3:0] tx_eclk;
  logic       tx_clk_left, tx_clk_right, engine_clk, sd_clk, sd_pin_clk;
  logic [3:0] pll_lock;
  logic       tx_rst_n_left, tx_rst_n_right, engine_rst_n, sd_rst_n, host_rst_n;

  lipper_clocks dut (.*);

  int errors = 0;

  task automatic check(input bit ok, input string msg);
    if (!ok) begin
      errors++;
      if (errors <= 40) $display("tb_pll_step: ERROR at %0t: %s", $time, msg);
    end
  endtask

  // PHASEDIR at each transmit PLL settles at least one engine cycle before
  // PHASESTEP rises and holds until after it falls, and the pulse lasts at
  // least one engine cycle. The model's edges are rounded to whole
  // picoseconds, so one cycle is taken as 11.1 ns. Each check runs one step
  // after the edge, so that a change in the same step is seen.
  localparam realtime ENGINE_CYCLE = 11100ps;

  realtime dir_time [2] = '{0, 0};
  int      rises [2] = '{0, 0};
  realtime least_setup = 1s;

  for (genvar side = 0; side < 2; side++) begin : g_pins
    wire step = dut.g_tx_pll[side].u_pll.PHASESTEP;
    wire dir  = dut.g_tx_pll[side].u_pll.PHASEDIR;

    always @(posedge dir or negedge dir) dir_time[side] = $realtime;

    always @(posedge step) begin
      automatic realtime rise = $realtime;
      automatic realtime fall;
      automatic realtime setup;
      #1ps;
      setup = rise - dir_time[side];
      if (setup < least_setup) least_setup = setup;
      rises[side]++;
      @(negedge step);
      fall = $realtime;
      #1ps;
      check(dir_time[side] <= rise - ENGINE_CYCLE,
            $sformatf("PHASEDIR of side %0d changed %0t after PHASESTEP rose (pulse %0t to %0t), set-up %0t",
                      side, dir_time[side] - rise, rise, fall, setup));
      check(fall - rise >= ENGINE_CYCLE,
            $sformatf("PHASESTEP pulse of side %0d lasted %0t, want at least one engine cycle", side, fall - rise));
    end
  end

  // Request steps as a PLL_STEP write does: the step bits for one engine
  // cycle and the direction from the same edge on, held afterwards
  task automatic request(input logic [1:0] sides, input bit down);
    @(posedge engine_clk); #1;
    tx_phase_step = sides;
    tx_phase_dir  = {2{down}};
    @(posedge engine_clk); #1;
    tx_phase_step = '0;
    repeat (20) @(posedge engine_clk);
  endtask

  // Phase steps applied by the model, CLKOS of each transmit PLL
  function automatic int steps_of(input int side);
    return side == 0 ? dut.g_tx_pll[0].u_pll.steps[0] : dut.g_tx_pll[1].u_pll.steps[0];
  endfunction

  initial begin
    logic [1:0] sides [8] = '{2'b01, 2'b10, 2'b11, 2'b01, 2'b01, 2'b11, 2'b10, 2'b11};
    int         want [2] = '{0, 0};
    int         pulses [2] = '{0, 0};

    #100ns;
    rst_n = 1;
    wait (engine_rst_n && pll_lock[1:0] == 2'b11);
    repeat (10) @(posedge engine_clk);
    $display("tb_pll_step: PLLs locked at %0t", $time);

    // Every request turns the direction
    foreach (sides[i]) begin
      for (int side = 0; side < 2; side++)
        if (sides[i][side]) begin
          want[side] += i % 2 == 0 ? -1 : 1;
          pulses[side]++;
        end
      request(sides[i], i % 2 == 0);
      for (int side = 0; side < 2; side++)
        check(steps_of(side) == want[side],
              $sformatf("request %0d: side %0d stepped %0d times in all, want %0d", i, side, steps_of(side), want[side]));
    end

    repeat (20) @(posedge engine_clk);
    check(rises[0] == pulses[0] && rises[1] == pulses[1],
          $sformatf("%0d and %0d PHASESTEP pulses, want %0d and %0d", rises[0], rises[1], pulses[0], pulses[1]));
    $display("tb_pll_step: %0d and %0d phase steps, net %0d and %0d, least PHASEDIR set-up %0t", rises[0], rises[1],
             steps_of(0), steps_of(1), least_setup);
    if (errors != 0) begin
      $display("tb_pll_step: FAIL, %0d errors", errors);
      $fatal(1);
    end
    $display("tb_pll_step: PASS");
    $finish;
  end

  initial begin
    #(2ms);
    $display("tb_pll_step: FAIL, time-out");
    $fatal(1);
  end

endmodule
