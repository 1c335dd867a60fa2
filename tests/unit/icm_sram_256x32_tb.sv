module icm_sram_256x32_tb;

  localparam int WIDTH = 32;
  localparam realtime HALF_PERIOD = 3.3335ns;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             men = 1'b0;
  logic             wen = 1'b0;
  logic             ren = 1'b0;
  logic [7:0]       addr = '0;
  logic [WIDTH-1:0] din = '0;
  logic [WIDTH-1:0] bmask = '0;
  logic             bist_en = 1'b0;
  logic             bist_men = 1'b0;
  logic             bist_wen = 1'b0;
  logic             bist_ren = 1'b0;
  logic [7:0]       bist_addr = '0;
  logic [WIDTH-1:0] bist_din = '0;
  logic [WIDTH-1:0] bist_bmask = '0;
  logic [WIDTH-1:0] rdata;

  int errors = 0;
  int checks = 0;

  icm_sram_256x32 dut (.*);

  always #(HALF_PERIOD) clk = ~clk;

  // Inputs change and outputs are sampled at the falling edge, which for
  // the design is the same as registers launched at the rising edge before.
  task automatic step(int cycles = 1);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic expect_rdata(logic [WIDTH-1:0] value, string what);
    checks++;
    if (rdata !== value) begin
      errors++;
      $display("FAIL %s: rdata %h, expected %h", what, rdata, value);
    end
  endtask

  task automatic idle();
    men = 1'b0;
    wen = 1'b0;
    ren = 1'b0;
    bist_men = 1'b0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
  endtask

  task automatic write(logic [7:0] address, logic [WIDTH-1:0] data, logic [WIDTH-1:0] mask);
    idle();
    men = 1'b1;
    wen = 1'b1;
    addr = address;
    din = data;
    bmask = mask;
    step();
    idle();
  endtask

  // issue a read and check that the data lands two edges later, not one
  task automatic read_check(logic [7:0] address, logic [WIDTH-1:0] value, string what);
    logic [WIDTH-1:0] previous;
    previous = rdata;
    idle();
    men = 1'b1;
    ren = 1'b1;
    addr = address;
    step();
    idle();
    expect_rdata(previous, {what, " (one edge after issue)"});
    step();
    expect_rdata(value, what);
  endtask

  task automatic bist_write(logic [7:0] address, logic [WIDTH-1:0] data);
    idle();
    bist_men = 1'b1;
    bist_wen = 1'b1;
    bist_addr = address;
    bist_din = data;
    bist_bmask = '1;
    step();
    idle();
  endtask

  task automatic bist_read_check(logic [7:0] address, logic [WIDTH-1:0] value, string what);
    logic [WIDTH-1:0] previous;
    previous = rdata;
    idle();
    bist_men = 1'b1;
    bist_ren = 1'b1;
    bist_addr = address;
    step();
    idle();
    expect_rdata(previous, {what, " (one edge after issue)"});
    step();
    expect_rdata(value, what);
  endtask

  function automatic logic [WIDTH-1:0] pattern(int seed);
    logic [63:0] value;
    value = {32'h9e37_79b9 * (seed + 1), 32'h7f4a_7c15 * (seed + 3)};
    return value[WIDTH-1:0];
  endfunction

  initial begin
    logic [WIDTH-1:0] first;
    logic [WIDTH-1:0] second;
    logic [WIDTH-1:0] mask;
    int bad_switch;

    if (!$value$plusargs("bad_switch=%d", bad_switch))
      bad_switch = 0;

    step(4);
    rst_n = 1'b1;
    step(2);

    // read latency and hold
    first = pattern(1);
    write(8'd5, first, '1);
    write(8'd6, ~first, '1);
    read_check(8'd5, first, "read latency");

    // The macro's output is not defined after other cycles, so drive it to
    // something else and check that only reads load the capture register.
    force dut.dout = ~first;
    step(3);
    expect_rdata(first, "rdata holds while idle");
    write(8'd5, '0, '1);
    step();
    expect_rdata(first, "rdata holds across a write");
    release dut.dout;
    read_check(8'd6, ~first, "second word");

    // masked write
    first = pattern(2);
    second = pattern(3);
    mask = pattern(4);
    write(8'd200, first, '1);
    write(8'd200, second, mask);
    read_check(8'd200, (first & ~mask) | (second & mask), "masked write");
    write(8'd200, ~second, '0);
    read_check(8'd200, (first & ~mask) | (second & mask), "empty mask writes nothing");

    // write-through returns the written word
    idle();
    men = 1'b1;
    wen = 1'b1;
    ren = 1'b1;
    addr = 8'd7;
    din = pattern(5);
    bmask = '1;
    step();
    idle();
    step();
    expect_rdata(pattern(5), "write-through");

    // switch to the BIST port with a quiet cycle on each side
    if (bad_switch == 1)
      men = 1'b1;
    step();
    men = 1'b0;
    bist_en = 1'b1;
    if (bad_switch == 2)
      bist_men = 1'b1;
    step();
    idle();
    bist_write(8'd255, pattern(6));
    bist_read_check(8'd255, pattern(6), "bist read latency");
    bist_read_check(8'd200, (first & ~mask) | (second & mask), "bist port reads a functional write");

    // functional enables are ignored while bist_en is high
    men = 1'b1;
    wen = 1'b1;
    addr = 8'd255;
    din = '0;
    bmask = '1;
    step();
    idle();
    step();
    bist_read_check(8'd255, pattern(6), "functional write ignored in bist");

    // back to the functional port
    bist_en = 1'b0;
    if (bad_switch == 3)
      men = 1'b1;
    step();
    idle();
    step();
    read_check(8'd255, pattern(6), "functional port reads a bist write");

    step(2);
    $display("sram %0d: %0d checks, %0d errors", WIDTH, checks, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #10us;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
