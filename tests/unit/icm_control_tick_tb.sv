module icm_control_tick_tb;

  localparam realtime HALF_PERIOD = 3.3335ns;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [31:0] tick_period = 32'd15000000;
  logic        restart = 1'b0;
  logic        tick;

  longint edge_count = 0;
  longint last_tick = -1;
  int     errors = 0;
  int     ticks = 0;

  icm_tick dut (.*);

  always #(HALF_PERIOD) clk = ~clk;

  always @(posedge clk)
    edge_count++;

  task automatic step(int cycles = 1);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic fail(string what);
    errors++;
    $display("FAIL %s at edge %0d", what, edge_count);
  endtask

  // wait for the next tick and return the edge that registered it
  task automatic next_tick(int limit, output longint at);
    at = -1;
    fork
      begin
        @(posedge tick);
      end
      begin
        repeat (limit) @(posedge clk);
      end
    join_any
    disable fork;
    if (tick) begin
      at = edge_count;
      ticks++;
      step(2);
      if (tick)
        fail("tick longer than one cycle");
    end
  endtask

  // restart sampled at the next edge, then the first tick and a few intervals
  task automatic check_period(logic [31:0] period, int intervals, string what);
    longint restart_edge;
    longint at;
    longint previous;
    tick_period = period;
    restart = 1'b1;
    restart_edge = edge_count + 1;
    step();
    restart = 1'b0;
    next_tick(int'(period) + 2, at);
    if (at != restart_edge + longint'(period))
      fail($sformatf("%s: first tick %0d edges after restart, expected %0d", what, at - restart_edge, period));
    previous = at;
    for (int n = 0; n < intervals; n++) begin
      next_tick(int'(period) + 2, at);
      if (at - previous != longint'(period))
        fail($sformatf("%s: interval %0d, expected %0d", what, at - previous, period));
      previous = at;
    end
  endtask

  initial begin
    longint at;
    longint release_edge;

    // default period from reset
    step(3);
    rst_n = 1'b1;
    release_edge = edge_count + 1;
    next_tick(15000002, at);
    if (at != release_edge + 15000000 - 1)
      fail($sformatf("first tick after reset at %0d edges, expected 15000000", at - release_edge + 1));

    // short and long periods
    check_period(32'd2048, 5, "minimum period");
    check_period(32'd2, 20, "period 2");
    check_period(32'd3, 20, "period 3");
    for (int n = 0; n < 40; n++)
      check_period(32'($urandom_range(2, 5000)), 3, "random period");
    check_period(32'd150000, 2, "long period");

    // restart in mid-count and in the cycle of expiry
    check_period(32'd100, 1, "before restart");
    step(37);
    check_period(32'd100, 2, "restart in mid-count");
    next_tick(102, at);
    step(98);
    check_period(32'd100, 2, "restart at expiry");

    // restart held for several cycles keeps the count at the start
    tick_period = 32'd10;
    restart = 1'b1;
    step(25);
    if (ticks == 0)
      fail("no ticks counted");
    check_period(32'd10, 3, "after a long restart");

    // reset in mid-count starts the count again
    check_period(32'd5000, 1, "before reset");
    step(1234);
    #1;
    rst_n = 1'b0;
    step();
    if (tick)
      fail("tick in reset");
    rst_n = 1'b1;
    release_edge = edge_count + 1;
    next_tick(5002, at);
    if (at != release_edge + 5000 - 1)
      fail($sformatf("first tick %0d edges after a reset in mid-count, expected 5000", at - release_edge + 1));

    $display("tick: %0d ticks checked", ticks);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // a restart sampled at an edge allows no tick from that edge
  logic restart_sampled = 1'b0;

  always @(posedge clk)
    restart_sampled <= restart;

  always @(negedge clk) begin
    if (restart_sampled && tick)
      fail("tick at a restart edge");
  end

endmodule
