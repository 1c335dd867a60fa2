`timescale 1ns/1ps

module icm_part_scan_tb;
  localparam int CHAINS = 10;
  localparam int MAX_LENGTH = 800;
  localparam int PATTERN = 256;
  localparam int SRAMS = 4;

  logic                clk = 1'b0;
  logic                scan_en = 1'b1;
  logic [CHAINS-1:0]   scan_in = '0;
  logic [CHAINS-1:0]   scan_out;
  logic [CHAINS-1:0]   sent [MAX_LENGTH + PATTERN];
  int                  length [CHAINS];
  int                  errors = 0;

  // shift clock of 40 ns
  always #20 clk = ~clk;

  icm_part dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .req_valid       ('0),
    .req_data        ('0),
    .req_credit      (),
    .cfg_class_ticks ('0),
    .cfg_tick        (1'b0),
    .cfg_epoch       ('0),
    .cfg_status      ('0),
    .mbist_hold      (1'b0),
    .mbist_drained   (),
    .mbist_run       (1'b0),
    .mbist_inject    ('0),
    .mbist_done      (),
    .mbist_fail      (),
    .rsp_valid       (),
    .rsp_data        (),
    .rsp_ready       (1'b1),
    .alloc_valid     ('0),
    .alloc_index     ('0),
    .alloc_take      (),
    .rel_valid       (),
    .rel_index       (),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // SRAM enables through every shift cycle
  bind RM_IHPSG13_1P_256x64_c2_bm_bist icm_sram_shift_watch u_shift_watch (
    .clk (A_CLK), .scan_en (icm_part_scan_tb.scan_en), .men (A_MEN), .bist_men (A_BIST_MEN), .bist_en (A_BIST_EN));
  bind RM_IHPSG13_1P_256x32_c2_bm_bist icm_sram_shift_watch u_shift_watch (
    .clk (A_CLK), .scan_en (icm_part_scan_tb.scan_en), .men (A_MEN), .bist_men (A_BIST_MEN), .bist_en (A_BIST_EN));

  initial begin
    // flush with zeros, then one marker per chain to measure its length
    for (int chain = 0; chain < CHAINS; chain++)
      length[chain] = -1;
    repeat (MAX_LENGTH + 8) @(negedge clk);
    scan_in = '1;
    @(negedge clk);
    scan_in = '0;
    for (int cycle = 1; cycle <= MAX_LENGTH + 1; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++)
        if (scan_out[chain] === 1'b1 && length[chain] < 0)
          length[chain] = cycle;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      // the marker leaves one cycle after it enters the chain's last flip-flop
      $display("chain %0d flip-flops %0d", chain, length[chain] + 1);
      if (length[chain] < 1 || length[chain] + 1 > MAX_LENGTH) begin
        errors++;
        $display("SCAN FAIL chain %0d broken or longer than %0d", chain, MAX_LENGTH);
      end
    end

    // random pattern through every chain, compared at its measured length
    for (int cycle = 0; cycle < MAX_LENGTH + PATTERN; cycle++) begin
      sent[cycle] = CHAINS'($urandom);
      scan_in = sent[cycle];
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++)
        if (length[chain] > 0 && cycle >= length[chain] && cycle < length[chain] + PATTERN)
          if (scan_out[chain] !== sent[cycle - length[chain]][chain]) begin
            errors++;
            if (errors < 10)
              $display("SCAN FAIL chain %0d cycle %0d got %b", chain, cycle, scan_out[chain]);
          end
    end

    // SRAM enables in shift
    errors += icm_sram_shift_watch_pkg::report(SRAMS);

    if (errors == 0)
      $display("SCAN PASS");
    else
      $error("SCAN FAIL %0d errors", errors);
    $finish;
  end
endmodule
