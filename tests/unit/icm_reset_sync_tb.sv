module icm_reset_sync_tb;

  localparam realtime HALF_PERIOD = 3.3335ns;

  logic clk = 1'b0;
  logic rst_n_in = 1'b0;
  logic test_mode = 1'b0;
  logic rst_n_out;

  int errors = 0;
  int checks = 0;
  int edges = 0;

  icm_reset_sync dut (.*);

  always #(HALF_PERIOD) clk = ~clk;

  always @(posedge clk)
    edges++;

  task automatic check(logic condition, string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL %t: %s", $realtime, what);
    end
  endtask

  // release at an offset into the cycle and count edges until the output rises
  task automatic release_after(realtime offset);
    int released;
    @(posedge clk);
    #(offset);
    rst_n_in = 1'b1;
    released = edges;
    @(rst_n_out);
    check(rst_n_out === 1'b1, "output released");
    check(edges - released == 2, $sformatf("released after %0d edges", edges - released));
  endtask

  // assertion needs no clock
  task automatic assert_between_edges(realtime offset);
    @(posedge clk);
    #(offset);
    rst_n_in = 1'b0;
    #0.01ns;
    check(rst_n_out === 1'b0, "asserted without a clock edge");
  endtask

  initial begin
    #1ns;
    check(rst_n_out === 1'b0, "low at power-up with the reset held");
    repeat (3) @(posedge clk);

    release_after(1.0ns);
    assert_between_edges(2.0ns);
    repeat (2) @(posedge clk);
    check(rst_n_out === 1'b0, "held while the input is low");
    release_after(5.0ns);
    assert_between_edges(6.5ns);
    release_after(0.1ns);

    // a pulse shorter than a cycle still clears both stages
    @(posedge clk);
    #1ns;
    rst_n_in = 1'b0;
    #2ns;
    rst_n_in = 1'b1;
    check(rst_n_out === 1'b0, "short pulse asserts");
    @(posedge clk);
    #0.1ns;
    check(rst_n_out === 1'b0, "first edge after a short pulse");
    @(posedge clk);
    #0.1ns;
    check(rst_n_out === 1'b1, "second edge after a short pulse");

    // test mode passes the pin straight through
    test_mode = 1'b1;
    #1ns;
    rst_n_in = 1'b0;
    #0.01ns;
    check(rst_n_out === 1'b0, "bypass asserts");
    #1ns;
    rst_n_in = 1'b1;
    #0.01ns;
    check(rst_n_out === 1'b1, "bypass releases without a clock edge");
    repeat (3) @(posedge clk);
    test_mode = 1'b0;
    #0.01ns;
    check(rst_n_out === 1'b1, "synchronized stage already released");

    $display("reset sync: %0d checks, %0d errors", checks, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #2us;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
