module icm_control_config_tb;
  import icm_pkg::*;

  localparam realtime HALF_PERIOD = 3.3335ns;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        snoop_valid = 1'b0;
  logic [68:0] snoop_data = '0;
  logic [79:0] class_ticks;
  logic [31:0] tick_period;
  logic        tick_restart;
  logic        bist_packet_start;
  logic        bist_inject_enable;
  logic [4:0]  bist_inject_macro;
  logic [23:0] mbist_fail = '0;
  logic        mbist_done = 1'b0;
  logic        mbist_busy = 1'b0;
  logic        mbist_refused = 1'b0;
  logic [1:0]  epoch = '0;
  logic [31:0] status;

  // reference registers
  logic [9:0]  expect_class [8];
  logic [31:0] expect_period;
  logic        expect_restart;
  logic        expect_start;
  logic        expect_inject_enable;
  logic [4:0]  expect_inject_macro;

  logic [7:0] unknown [8] = '{8'h08, 8'h0f, 8'h11, 8'h1f, 8'h21, 8'h30, 8'h80, 8'hff};

  int errors = 0;
  int checks = 0;
  int applied = 0;
  int refused = 0;

  icm_config dut (.*);

  always #(HALF_PERIOD) clk = ~clk;

  task automatic step(int cycles = 1);
    repeat (cycles) @(negedge clk);
  endtask

  // packed request as the station forwards it
  function automatic logic [68:0] packet(logic [3:0] opcode, logic [7:0] address, logic [31:0] data);
    logic [68:0] value;
    value = 69'({$urandom, $urandom, $urandom});
    value[68:65] = opcode;
    value[59:52] = address;
    value[31:0] = data;
    return value;
  endfunction

  // the refusal rule of the CONFIG_ACK code
  function automatic bit refused_write(logic [7:0] address, logic [31:0] data);
    if (address < 8'h08)
      return data[9:0] == 10'd0;
    if (address == 8'h10)
      return data < 32'd2048;
    return address != 8'h20;
  endfunction

  // reference model, evaluated once per rising edge with the inputs seen there
  task automatic model_edge();
    logic [7:0]  address;
    logic [31:0] data;
    bit          write;
    address = snoop_data[59:52];
    data = snoop_data[31:0];
    write = snoop_valid && snoop_data[68:65] == 4'd7;
    expect_restart = 1'b0;
    expect_start = 1'b0;
    if (write && refused_write(address, data))
      refused++;
    if (write && !refused_write(address, data)) begin
      applied++;
      if (address < 8'h08)
        expect_class[address[2:0]] = data[9:0];
      else if (address == 8'h10) begin
        expect_period = data;
        expect_restart = 1'b1;
      end else begin
        expect_start = data[0];
        expect_inject_enable = data[15];
        expect_inject_macro = data[12:8];
      end
    end
  endtask

  task automatic model_reset();
    for (int k = 0; k < 8; k++)
      expect_class[k] = 10'd300;
    expect_period = 32'd15000000;
    expect_restart = 1'b0;
    expect_start = 1'b0;
    expect_inject_enable = 1'b0;
    expect_inject_macro = 5'd0;
  endtask

  task automatic compare(string what);
    checks++;
    for (int k = 0; k < 8; k++) begin
      if (class_ticks[10*k +: 10] !== expect_class[k]) begin
        errors++;
        $display("FAIL %s: CLASS_TICKS[%0d] %0d, expected %0d", what, k, class_ticks[10*k +: 10], expect_class[k]);
      end
    end
    if (tick_period !== expect_period || tick_restart !== expect_restart) begin
      errors++;
      $display("FAIL %s: tick_period %0d restart %b, expected %0d %b", what, tick_period, tick_restart, expect_period, expect_restart);
    end
    if (bist_packet_start !== expect_start || bist_inject_enable !== expect_inject_enable || bist_inject_macro !== expect_inject_macro) begin
      errors++;
      $display("FAIL %s: bist start %b inject %b macro %0d, expected %b %b %0d", what, bist_packet_start, bist_inject_enable, bist_inject_macro, expect_start, expect_inject_enable, expect_inject_macro);
    end
  endtask

  always @(posedge clk) begin
    if (!rst_n)
      model_reset();
    else
      model_edge();
  end

  // one request per cycle from requester 8
  task automatic send(logic [3:0] opcode, logic [7:0] address, logic [31:0] data, string what);
    snoop_valid = 1'b1;
    snoop_data = packet(opcode, address, data);
    step();
    snoop_valid = 1'b0;
    snoop_data = packet(opcode, address, data);
    compare(what);
  endtask

  task automatic config_write(logic [7:0] address, logic [31:0] data, string what);
    send(4'd7, address, data, what);
  endtask

  initial begin
    model_reset();
    step(3);
    rst_n = 1'b1;
    step();
    compare("reset values");

    // every class, then refusals of a zero field
    for (int k = 0; k < 8; k++)
      config_write(8'(k), 32'(k * 100 + 7), "CLASS_TICKS write");
    config_write(8'h03, 32'd0, "CLASS_TICKS 0 refused");
    config_write(8'h05, 32'h0000_0400, "CLASS_TICKS field 0 refused");
    config_write(8'h06, 32'hffff_fc00, "CLASS_TICKS field 0 with high bits refused");
    config_write(8'h02, 32'd1, "CLASS_TICKS 1");
    config_write(8'h07, 32'd1023, "CLASS_TICKS 1023");
    config_write(8'h01, 32'hffff_f805, "CLASS_TICKS high bits ignored");

    // tick period bounds
    config_write(8'h10, 32'd2047, "TICK_PERIOD 2047 refused");
    config_write(8'h10, 32'd0, "TICK_PERIOD 0 refused");
    config_write(8'h10, 32'd2048, "TICK_PERIOD 2048");
    step();
    compare("restart is one cycle");
    config_write(8'h10, 32'hffff_ffff, "TICK_PERIOD maximum");
    config_write(8'h10, 32'd15000000, "TICK_PERIOD default");

    // unknown addresses change nothing
    foreach (unknown[i])
      config_write(unknown[i], 32'h0000_9f01, "unknown address");

    // bist control
    config_write(8'h20, 32'h0000_8d01, "BIST_CTRL start with injection");
    step();
    compare("start is one cycle");
    config_write(8'h20, 32'h0000_0000, "BIST_CTRL without start");
    config_write(8'h20, 32'h0000_1f01, "BIST_CTRL start, injection off");
    config_write(8'h20, 32'hffff_7ffe, "BIST_CTRL other bits only");

    // only CONFIG with a valid changes anything
    send(4'd8, 8'h10, 32'd4096, "STATUS to TICK_PERIOD");
    send(4'd1, 8'h00, 32'd55, "NEW that looks like a CONFIG");
    send(4'd0, 8'h20, 32'd1, "opcode 0");
    send(4'd15, 8'h20, 32'd1, "opcode 15");
    snoop_valid = 1'b0;
    snoop_data = packet(4'd7, 8'h10, 32'd5000);
    step();
    compare("CONFIG without valid");

    // back-to-back random traffic
    for (int n = 0; n < 20000; n++) begin
      logic [7:0]  address;
      logic [31:0] data;
      logic [3:0]  opcode;
      case ($urandom_range(0, 5))
        0: address = 8'($urandom_range(0, 7));
        1: address = 8'h10;
        2: address = 8'h20;
        default: address = 8'($urandom);
      endcase
      case ($urandom_range(0, 3))
        0: data = 32'($urandom_range(0, 4095));
        1: data = {$urandom_range(0, 1) != 0 ? 22'd0 : 22'($urandom), 10'd0};
        default: data = $urandom;
      endcase
      opcode = $urandom_range(0, 3) == 0 ? 4'($urandom) : 4'd7;
      snoop_valid = $urandom_range(0, 7) != 0;
      snoop_data = packet(opcode, address, data);
      step();
      compare("random traffic");
    end
    snoop_valid = 1'b0;

    // status word
    for (int n = 0; n < 200; n++) begin
      logic [31:0] expected;
      mbist_fail = 24'($urandom);
      {mbist_done, mbist_busy, mbist_refused} = 3'($urandom);
      epoch = 2'($urandom);
      #1;
      expected = {3'b000, epoch, mbist_refused, mbist_busy, mbist_done, mbist_fail};
      checks++;
      if (status !== expected) begin
        errors++;
        $display("FAIL status %h, expected %h", status, expected);
      end
      step();
    end

    // reset in mid-traffic returns the reset values
    config_write(8'h04, 32'd9, "before reset");
    snoop_valid = 1'b1;
    snoop_data = packet(4'd7, 8'h10, 32'd9999);
    #1;
    rst_n = 1'b0;
    step();
    snoop_valid = 1'b0;
    compare("in reset");
    rst_n = 1'b1;
    step();
    compare("after reset");

    $display("config: %0d checks, %0d writes applied, %0d refused", checks, applied, refused);
    if (errors == 0 && applied > 1000 && refused > 1000)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
