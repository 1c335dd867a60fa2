`timescale 1ns/1ps

module icm_top_scan_tb;
  localparam int CHAINS = 46;
  localparam int PARTITION_CHAINS = 10;
  localparam int PARTITIONS = 4;
  localparam int LIMIT = 800;
  localparam int PATTERN = 300;
  localparam int DEPTH = LIMIT + 8;
  localparam int SRAMS = 24;

  logic               clk = 1'b0;
  logic               scan_en = 1'b1;
  logic [CHAINS-1:0]  scan_in = '0;
  logic [CHAINS-1:0]  scan_out;
  logic [CHAINS-1:0]  idle;
  logic [CHAINS-1:0]  sent [DEPTH + PATTERN];
  logic               mbist_done;
  logic [23:0]        mbist_fail;
  logic [79:0]        req_credit;
  logic [3:0]         rsp_valid;
  logic [383:0]       rsp_data;
  int                 length [CHAINS];
  int                 errors = 0;

  // shift clock of 40 ns
  always #20 clk = ~clk;

  icm_top dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .scan_en     (scan_en),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .mbist_start (1'b0),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail),
    .req_valid   ('0),
    .req_data    ('0),
    .req_credit  (req_credit),
    .rsp_valid   (rsp_valid),
    .rsp_data    (rsp_data),
    .rsp_ready   ('1)
  );

  // SRAM enables through every shift cycle, in the top and in every partition
  bind RM_IHPSG13_1P_256x64_c2_bm_bist icm_sram_shift_watch u_shift_watch (
    .clk (A_CLK), .scan_en (icm_top_scan_tb.scan_en), .men (A_MEN), .bist_men (A_BIST_MEN), .bist_en (A_BIST_EN));
  bind RM_IHPSG13_1P_256x32_c2_bm_bist icm_sram_shift_watch u_shift_watch (
    .clk (A_CLK), .scan_en (icm_top_scan_tb.scan_en), .men (A_MEN), .bist_men (A_BIST_MEN), .bist_en (A_BIST_EN));
  bind RM_IHPSG13_1P_256x16_c2_bm_bist icm_sram_shift_watch u_shift_watch (
    .clk (A_CLK), .scan_en (icm_top_scan_tb.scan_en), .men (A_MEN), .bist_men (A_BIST_MEN), .bist_en (A_BIST_EN));

  task automatic fail(input string text);
    errors++;
    if (errors <= 20)
      $display("SCAN FAIL %s", text);
  endtask

  initial begin
    // flush with zeros; a chain that inverts rests at one
    repeat (DEPTH) @(negedge clk);
    idle = scan_out;
    for (int chain = 0; chain < CHAINS; chain++)
      if (idle[chain] !== 1'b0 && idle[chain] !== 1'b1)
        fail($sformatf("chain %0d rests at %b after %0d shifts", chain, idle[chain], DEPTH));

    // one marker into every chain; its length is the shift at which the marker leaves it
    for (int chain = 0; chain < CHAINS; chain++)
      length[chain] = 0;
    scan_in = '1;
    @(negedge clk);
    scan_in = '0;
    for (int shift = 1; shift <= DEPTH; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        if (length[chain] == 0 && scan_out[chain] !== idle[chain])
          length[chain] = shift;
      @(negedge clk);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flip-flops%s", chain, length[chain], idle[chain] ? ", inverting" : "");
      if (length[chain] == 0 || length[chain] > LIMIT)
        fail($sformatf("chain %0d is broken or longer than %0d", chain, LIMIT));
    end

    // a partition chain is as long in every instance
    for (int chain = 0; chain < PARTITION_CHAINS; chain++)
      for (int part = 1; part < PARTITIONS; part++)
        if (length[part * PARTITION_CHAINS + chain] != length[chain])
          fail($sformatf("chain %0d of u_part%0d has %0d flip-flops, u_part0 %0d", chain, part,
                         length[part * PARTITION_CHAINS + chain], length[chain]));

    // a random pattern must come out of every chain after its own length
    for (int shift = 0; shift < DEPTH + PATTERN; shift++) begin
      sent[shift] = {$urandom, $urandom};
      scan_in = sent[shift];
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int entered = shift + 1 - length[chain];
        if (length[chain] > 0 && entered >= 0 && entered < PATTERN)
          if (scan_out[chain] !== (sent[entered][chain] ^ idle[chain]))
            fail($sformatf("chain %0d shift %0d: %b out, %b in", chain, shift, scan_out[chain], sent[entered][chain]));
      end
    end

    // SRAM enables in shift
    errors += icm_sram_shift_watch_pkg::report(SRAMS);

    if (errors == 0)
      $display("SCAN PASS %0d chains, %0d SRAMs", CHAINS, SRAMS);
    else
      $error("SCAN FAIL %0d errors", errors);
    $finish;
  end
endmodule
