module icm_clock_gate_tb;

  localparam realtime HALF_PERIOD = 3.3335ns;
  localparam realtime LAUNCH = 0.3ns;

  logic clk = 1'b0;
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic gated_clk;

  int errors = 0;
  int checks = 0;
  int pulses = 0;
  int expected_pulses = 0;
  realtime clk_rise;
  realtime clk_fall;

  icm_clock_gate dut (.*);

  always #(HALF_PERIOD) clk = ~clk;

  task automatic check(logic condition, string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL %t: %s", $realtime, what);
    end
  endtask

  // every gated edge must fall on a clock edge of the same direction
  always @(posedge clk)
    clk_rise = $realtime;

  always @(negedge clk)
    clk_fall = $realtime;

  always @(posedge gated_clk) begin
    pulses++;
    check(clk === 1'b1 && clk_rise == $realtime, "gated rise on a clock rise");
  end

  always @(negedge gated_clk)
    check(clk === 1'b0 && clk_fall == $realtime, "gated fall on a clock fall");

  // count the edges that should pass, from the enables seen at each rise
  always @(posedge clk)
    if (enable || test_enable)
      expected_pulses++;

  // The enable is launched shortly after the rising edge, as from a
  // register, so it changes while the clock is high.
  task automatic drive(logic next_enable, logic next_test_enable, int cycles);
    repeat (cycles) begin
      @(posedge clk);
      #(LAUNCH);
      enable = next_enable;
      test_enable = next_test_enable;
    end
  endtask

  initial begin
    drive(1'b0, 1'b0, 4);
    check(pulses == 0, "no pulse while disabled");

    drive(1'b1, 1'b0, 1);
    drive(1'b0, 1'b0, 3);
    check(pulses == 1, "single enabled cycle gives one pulse");

    drive(1'b1, 1'b0, 6);
    drive(1'b0, 1'b0, 2);
    check(pulses == 7, "six enabled cycles give six pulses");

    for (int i = 0; i < 40; i++)
      drive(1'($urandom_range(1)), 1'b0, 1);
    drive(1'b0, 1'b1, 5);
    drive(1'b1, 1'b1, 2);
    drive(1'b0, 1'b0, 3);

    // a glitch on the enable while the clock is high stays out
    @(posedge clk);
    #(LAUNCH);
    enable = 1'b1;
    #(LAUNCH);
    enable = 1'b0;
    drive(1'b0, 1'b0, 2);

    check(pulses == expected_pulses, $sformatf("%0d pulses, %0d expected", pulses, expected_pulses));
    $display("clock gate: %0d checks, %0d errors, %0d pulses", checks, errors, pulses);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #5us;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
