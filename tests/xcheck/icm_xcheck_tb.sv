`timescale 1ns/1ps

module icm_xcheck_tb;
  import icm_pkg::*;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [9:0]   req_valid = '0;
  logic [839:0] req_data = '0;
  logic [79:0]  req_credit;
  logic [3:0]   rsp_valid;
  logic [383:0] rsp_data;
  logic [3:0]   rsp_ready = '1;
  logic [45:0]  scan_out;
  logic         mbist_done;
  logic [23:0]  mbist_fail;
  int           errors = 0;
  int           credits = 0;

  always #3.3335 clk = ~clk;

  icm_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out),
    .mbist_start (1'b0),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail),
    .req_valid   (req_valid),
    .req_data    (req_data),
    .req_credit  (req_credit),
    .rsp_valid   (rsp_valid),
    .rsp_data    (rsp_data),
    .rsp_ready   (rsp_ready)
  );

  // control outputs must be known from the first edge after reset is asserted
  task automatic check_known(input string phase);
    if ($isunknown({req_credit, rsp_valid, mbist_done, mbist_fail})) begin
      errors++;
      if (errors < 10)
        $display("XCHECK FAIL %s at %0t: credit %b valid %b done %b fail %b", phase, $time, req_credit, rsp_valid, mbist_done, mbist_fail);
    end
  endtask

  initial begin
    // a run with +skip_reset must fail: it shows that the check sees unknown outputs
    if ($test$plusargs("skip_reset"))
      rst_n = 1'b1;
    repeat (4) @(posedge clk);
    #1 check_known("reset");
    rst_n = 1'b1;
    repeat (600) begin
      @(posedge clk);
      #1 check_known("run");
      if (!$isunknown(req_credit))
        credits += $countones(req_credit);
    end
    if (credits != 80 * (QUEUE_DEPTH / 2)) begin
      errors++;
      $display("XCHECK FAIL %0d credits returned after reset, %0d expected", credits, 80 * (QUEUE_DEPTH / 2));
    end
    if (errors == 0)
      $display("XCHECK PASS");
    else
      $error("XCHECK FAIL %0d errors", errors);
    $finish;
  end
endmodule
