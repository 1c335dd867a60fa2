`timescale 1ns/1ps

module icm_top_bist_tb;
  localparam int BUDGET = 4000;
  localparam int SETTLE = 600;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          mbist_start = 1'b0;
  logic          mbist_done;
  logic [23:0]   mbist_fail;
  logic [45:0]   scan_out;
  logic [79:0]   req_credit;
  logic [3:0]    rsp_valid;
  logic [383:0]  rsp_data;
  int            cycles;
  int            errors = 0;

  // functional clock of 6.667 ns
  always #3.3335 clk = ~clk;

  icm_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out),
    .mbist_start (mbist_start),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail),
    .req_valid   ('0),
    .req_data    ('0),
    .req_credit  (req_credit),
    .rsp_valid   (rsp_valid),
    .rsp_data    (rsp_data),
    .rsp_ready   ('1)
  );

  // with +fault, bit 3 of the link SRAM of bank 1 in u_part2 (mbist_fail[11]) reads as 0
  initial
    if ($test$plusargs("fault")) begin
      $display("fault: u_part2 bank 1 link SRAM A_DOUT[3] stuck at 0");
      force dut.u_part2.\g_bank[1].u_bank.u_link_sram.u_macro .A_DOUT[3] = 1'b0;
    end

  initial begin
    repeat (8) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;

    // the reset sweep ends before the start
    repeat (SETTLE) @(posedge clk);
    if (mbist_done !== 1'b0) begin
      errors++;
      $display("BIST FAIL mbist_done %b before the start", mbist_done);
    end

    // count from the edge that samples mbist_start to the edge that raises mbist_done
    @(negedge clk) mbist_start = 1'b1;
    cycles = 0;
    do begin
      @(posedge clk);
      cycles++;
      #0.1;
    end while (mbist_done !== 1'b1 && cycles < 2 * BUDGET);
    mbist_start = 1'b0;

    $display("mbist_done %b after %0d cycles, mbist_fail %06h", mbist_done, cycles, mbist_fail);
    if (mbist_done !== 1'b1) begin
      errors++;
      $display("BIST FAIL mbist_done did not rise within %0d cycles", 2 * BUDGET);
    end
    if (cycles >= BUDGET) begin
      errors++;
      $display("BIST FAIL %0d cycles, fewer than %0d allowed", cycles, BUDGET);
    end
    if (mbist_fail !== 24'd0) begin
      errors++;
      $display("BIST FAIL mbist_fail %06h", mbist_fail);
    end

    // the result holds while nothing starts
    repeat (20) @(posedge clk);
    #0.1;
    if (mbist_done !== 1'b1) begin
      errors++;
      $display("BIST FAIL mbist_done fell without a start");
    end

    if (errors == 0)
      $display("BIST PASS %0d cycles", cycles);
    else
      $error("BIST FAIL %0d errors", errors);
    $finish;
  end
endmodule
