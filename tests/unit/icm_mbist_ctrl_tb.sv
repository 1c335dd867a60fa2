module icm_mbist_ctrl_tb #(
  parameter int WIDTH = 64
);

  localparam realtime HALF_PERIOD = 3.3335ns;
  localparam int RUN_CYCLES = 2563;
  localparam int OPERATIONS = 2560;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             start = 1'b0;
  logic             inject = 1'b0;
  logic             busy;
  logic             done;
  logic             fail;
  logic             bist_en;
  logic             bist_men;
  logic             bist_wen;
  logic             bist_ren;
  logic [7:0]       bist_addr;
  logic [WIDTH-1:0] bist_din;
  logic [WIDTH-1:0] bist_bmask;
  logic [WIDTH-1:0] rdata;

  int cycle = 0;
  int errors = 0;
  int checks = 0;

  icm_mbist_ctrl #(.WIDTH(WIDTH)) dut (.*);

  // memory behind the controller, functional port idle
  if (WIDTH == 64) begin : g_sram
    icm_sram_256x64 u_sram (
      .clk, .rst_n, .men(1'b0), .wen(1'b0), .ren(1'b0), .addr(8'h00), .din('0), .bmask('0),
      .bist_en, .bist_men, .bist_wen, .bist_ren, .bist_addr, .bist_din, .bist_bmask, .rdata
    );
  end else if (WIDTH == 32) begin : g_sram
    icm_sram_256x32 u_sram (
      .clk, .rst_n, .men(1'b0), .wen(1'b0), .ren(1'b0), .addr(8'h00), .din('0), .bmask('0),
      .bist_en, .bist_men, .bist_wen, .bist_ren, .bist_addr, .bist_din, .bist_bmask, .rdata
    );
  end else begin : g_sram
    icm_sram_256x16 u_sram (
      .clk, .rst_n, .men(1'b0), .wen(1'b0), .ren(1'b0), .addr(8'h00), .din('0), .bmask('0),
      .bist_en, .bist_men, .bist_wen, .bist_ren, .bist_addr, .bist_din, .bist_bmask, .rdata
    );
  end

  always #(HALF_PERIOD) clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic check(logic condition, string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL cycle %0d: %s", cycle, what);
    end
  endtask

  // operation log of one run, sampled after each edge
  int start_edge;
  int done_edge;
  int enable_rise;
  int enable_fall;
  int first_op;
  int last_op;
  int reads;
  int writes;
  int fail_edge;
  logic [7:0] op_address [OPERATIONS];
  logic       op_write [OPERATIONS];
  logic       op_value [OPERATIONS];
  logic       op_low [OPERATIONS];

  // March C- as a table, for comparison with the issued operations
  task automatic check_sequence(logic flip);
    int index;
    int element_base [6];
    element_base = '{0, 256, 768, 1280, 1792, 2304};
    for (int a = 0; a < 256; a++) begin
      index = element_base[0] + a;
      check(op_write[index] && !op_value[index] && op_address[index] == 8'(a), "up w0");
      index = element_base[1] + 2 * a;
      check(!op_write[index] && !op_value[index] && op_address[index] == 8'(a), "up r0");
      check(op_write[index + 1] && op_value[index + 1] && op_address[index + 1] == 8'(a), "up w1");
      index = element_base[2] + 2 * a;
      check(!op_write[index] && op_value[index] && op_address[index] == 8'(a), "up r1");
      check(op_write[index + 1] && !op_value[index + 1] && op_address[index + 1] == 8'(a), "up w0 after r1");
      index = element_base[3] + 2 * a;
      check(!op_write[index] && !op_value[index] && op_address[index] == 8'(255 - a), "down r0");
      check(op_write[index + 1] && op_value[index + 1] && op_address[index + 1] == 8'(255 - a), "down w1");
      index = element_base[4] + 2 * a;
      check(!op_write[index] && op_value[index] && op_address[index] == 8'(255 - a), "down r1");
      check(op_write[index + 1] && !op_value[index + 1] && op_address[index + 1] == 8'(255 - a), "down w0");
      index = element_base[5] + a;
      check(!op_write[index] && !op_value[index] && op_address[index] == 8'(a), "up r0 last");
    end
    for (int i = 0; i < OPERATIONS; i++) begin
      if (i >= element_base[1] && i < element_base[2] && op_write[i])
        check(op_low[i] == !flip, "bit 0 of w1 going up");
      else
        check(op_low[i] == op_value[i], "bit 0 follows the background");
    end
  endtask

  // Runs one test from start to done. The wrapper's own assertion watches the
  // bist_en switching throughout.
  task automatic run(logic with_inject, int stray_start);
    int ops;
    ops = 0;
    reads = 0;
    writes = 0;
    enable_rise = -1;
    enable_fall = -1;
    first_op = -1;
    last_op = -1;
    fail_edge = -1;
    inject = with_inject;
    start = 1'b1;
    start_edge = cycle + 1;
    do begin
      @(negedge clk);
      start = cycle - start_edge == stray_start;
      if (cycle == start_edge)
        check(busy && !done && !fail, "busy set, done and fail cleared by start");
      if (bist_en && enable_rise < 0)
        enable_rise = cycle;
      if (!bist_en && enable_rise >= 0 && enable_fall < 0)
        enable_fall = cycle;
      if (fail && fail_edge < 0)
        fail_edge = cycle;
      if (bist_men) begin
        if (first_op < 0)
          first_op = cycle;
        last_op = cycle;
        if (ops < OPERATIONS) begin
          op_address[ops] = bist_addr;
          op_write[ops] = bist_wen;
          op_value[ops] = bist_din[WIDTH-1];
          op_low[ops] = bist_din[0];
        end
        ops++;
        check(bist_wen != bist_ren, "one of write and read per operation");
        check(bist_bmask == '1, "full bit mask");
        check(bist_din[WIDTH-1:1] == {(WIDTH - 1){bist_din[WIDTH-1]}}, "solid background");
        if (bist_wen)
          writes++;
        else
          reads++;
      end
      if (!done)
        check(busy, "busy until done");
      if (cycle - start_edge > RUN_CYCLES + 20) begin
        errors++;
        $display("FAIL no done after %0d cycles", cycle - start_edge);
        break;
      end
    end while (!done);
    done_edge = cycle;
    check(!busy, "busy cleared with done");
    check(ops == OPERATIONS, $sformatf("%0d operations", ops));
    check(reads == 1280 && writes == 1280, $sformatf("%0d reads, %0d writes", reads, writes));
    check(enable_rise == start_edge, "bist_en raised at the start edge");
    check(first_op == enable_rise + 1, "one quiet cycle after bist_en rises");
    check(enable_fall == last_op + 2, "one quiet cycle before bist_en falls");
    check(done_edge == enable_fall + 1, "done one cycle after bist_en falls");
    check(done_edge - start_edge == RUN_CYCLES, $sformatf("%0d cycles from start to done", done_edge - start_edge));
  endtask

  task automatic hold_done(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      check(done && !busy && !bist_en && !bist_men, "idle after done");
    end
  endtask

  initial begin
    string test;
    int mark;

    if (!$value$plusargs("test=%s", test))
      test = "pass";

    repeat (3) @(negedge clk);
    check(!busy && !done && !fail && !bist_en && !bist_men, "outputs low in reset");
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    check(!busy && !done && !fail && !bist_en, "idle after reset");

    case (test)
      "pass": begin
        run(1'b0, 1000);
        check(!fail, "clean memory passes");
        check(fail_edge < 0, "fail never raised");
        check_sequence(1'b0);
        $display("FIGURE mbist_ctrl_cycles %0d", done_edge - start_edge);
        $display("start edge %0d, bist_en %0d to %0d, operations %0d to %0d, done %0d", 0, enable_rise - start_edge, enable_fall - start_edge, first_op - start_edge, last_op - start_edge, done_edge - start_edge);
        hold_done(5);
      end
      "inject": begin
        run(1'b1, -1);
        check(fail, "injected fault detected");
        check_sequence(1'b1);
        // first r1 read at address 0 is operation 768, compared three edges after issue
        check(fail_edge - start_edge == 769 + 3, $sformatf("fail at edge %0d", fail_edge - start_edge));
        hold_done(5);
        check(fail, "fail is sticky after done");
        run(1'b0, -1);
        check(!fail, "fail cleared by the next start");
      end
      "stuck": begin
        // stuck-at-1 on the top DOUT bit fails the first r0 read (operation 256)
        force g_sram.u_sram.dout[WIDTH-1] = 1'b1;
        run(1'b0, -1);
        check(fail, "stuck-at-1 detected");
        check(fail_edge - start_edge == 257 + 3, $sformatf("fail at edge %0d", fail_edge - start_edge));
        release g_sram.u_sram.dout[WIDTH-1];
        // stuck-at-0 on bit 0 fails the first r1 read (operation 768)
        force g_sram.u_sram.dout[0] = 1'b0;
        run(1'b0, -1);
        check(fail, "stuck-at-0 detected");
        check(fail_edge - start_edge == 769 + 3, $sformatf("fail at edge %0d", fail_edge - start_edge));
        release g_sram.u_sram.dout[0];
      end
      "reset": begin
        // reset in mid-run drops every output at once
        inject = 1'b1;
        start = 1'b1;
        @(negedge clk);
        start = 1'b0;
        repeat (900) @(negedge clk);
        check(fail && busy && bist_en, "running with a fault");
        mark = cycle;
        #1ns;
        rst_n = 1'b0;
        #1ns;
        check(!busy && !done && !fail && !bist_en && !bist_men && !bist_wen && !bist_ren, "reset clears outputs at once");
        check(cycle == mark, "cleared without a clock edge");
        repeat (2) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);
        check(!busy && !done && !fail, "idle after reset");
        run(1'b0, -1);
        check(!fail, "clean run after reset");
      end
      default: begin
        errors++;
        $display("FAIL unknown test %s", test);
      end
    endcase

    repeat (2) @(negedge clk);
    $display("mbist %0d %s: %0d checks, %0d errors", WIDTH, test, checks, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #200us;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
