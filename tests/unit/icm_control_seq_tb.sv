module icm_control_seq_tb;

  localparam realtime HALF_PERIOD = 3.3335ns;

  // partition stub timing after mbist_run, from the bank plan: the run
  // pulse is registered once in the partition, the controllers take 2,563
  // cycles and the sweep 256 more
  localparam int PART_FALL = 2;
  localparam int PART_RUN = 1 + 2563 + 256 + 2;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        mbist_start_pin = 1'b0;
  logic        packet_start = 1'b0;
  logic        inject_enable = 1'b0;
  logic [4:0]  inject_macro = '0;
  logic [3:0]  part_drained;
  logic        alloc_drained;
  logic        all_free;
  logic [3:0]  part_done;
  logic        alloc_done;
  logic [15:0] part_fail;
  logic [7:0]  alloc_fail;
  logic        mbist_hold;
  logic        alloc_hold;
  logic        mbist_run;
  logic [15:0] part_inject;
  logic [7:0]  alloc_inject;
  logic [1:0]  epoch;
  logic        mbist_done;
  logic [23:0] mbist_fail;
  logic        mbist_busy;
  logic        refused_flag;

  logic [7:0]  alloc_valid;
  logic [63:0] alloc_index;
  logic [7:0]  alloc_take = '0;
  logic [7:0]  rel_valid = '0;
  logic [63:0] rel_index = '0;

  icm_mbist_seq dut (.*);

  icm_alloc u_alloc (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .hold        (alloc_hold),
    .alloc_valid (alloc_valid),
    .alloc_index (alloc_index),
    .alloc_take  (alloc_take),
    .rel_valid   (rel_valid),
    .rel_index   (rel_index),
    .all_free    (all_free),
    .drained     (alloc_drained),
    .bist_run    (mbist_run),
    .bist_inject (alloc_inject),
    .bist_done   (alloc_done),
    .bist_fail   (alloc_fail)
  );

  always #(HALF_PERIOD) clk = ~clk;

  longint cycle = 0;
  int     errors = 0;
  int     runs = 0;
  int     refusals = 0;

  always @(posedge clk)
    cycle++;

  task automatic fail(string what);
    errors++;
    if (errors < 30)
      $display("FAIL %s (edge %0d)", what, cycle);
  endtask

  task automatic step(int cycles = 1);
    repeat (cycles) @(negedge clk);
  endtask

  // partition stubs
  int  drain_delay [4];
  int  fall_delay [4];
  int  run_length [4];
  int  hold_count [4];
  int  run_count [4];
  bit  running [4];
  bit  glitch_drained;
  bit  drained_when_idle;

  for (genvar part = 0; part < 4; part++) begin : g_part
    logic [3:0] fail_seen;

    always @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        part_drained[part] <= 1'b0;
        part_done[part] <= 1'b0;
        part_fail[4*part +: 4] <= 4'd0;
        hold_count[part] = 0;
        running[part] = 1'b0;
        fail_seen = 4'd0;
      end else begin
        hold_count[part] = mbist_hold ? hold_count[part] + 1 : 0;
        part_drained[part] <= (mbist_hold || drained_when_idle) && hold_count[part] >= drain_delay[part] || glitch_drained;
        if (mbist_run) begin
          running[part] = 1'b1;
          run_count[part] = 0;
          fail_seen = 4'd0;
        end else if (running[part]) begin
          run_count[part]++;
          fail_seen |= part_inject[4*part +: 4];
          if (run_count[part] == fall_delay[part])
            part_done[part] <= 1'b0;
          if (run_count[part] == run_length[part]) begin
            part_done[part] <= 1'b1;
            part_fail[4*part +: 4] <= fail_seen;
            running[part] = 1'b0;
          end
        end
      end
    end
  end

  // monitors
  // The decision is internal, so it is read from the sequencer's own
  // decide and refuse terms in the cycle it is taken.
  logic   alloc_hold_last = 1'b0;
  logic   decide_last = 1'b0;
  logic   refuse_last = 1'b0;
  logic   run_last = 1'b0;
  logic   done_last = 1'b0;
  longint decide_edge = 0;
  longint done_edge = 0;
  int     decisions = 0;

  always @(negedge clk) begin
    if (rst_n) begin
      if (mbist_busy !== alloc_hold)
        fail("busy differs from the barrier");
      if (mbist_run !== (decide_last && !refuse_last))
        fail("run differs from a decision to run");
      if (dut.decide && decide_last)
        fail("decided in two cycles in a row");
      if (mbist_run && run_last)
        fail("run longer than one cycle");
      if (dut.decide && !(alloc_hold && mbist_hold))
        fail("decided outside the barrier");
      if (!mbist_hold && (part_inject != '0 || alloc_inject != '0))
        fail("injection outside a run");
      if (alloc_hold_last && alloc_valid != '0)
        fail("allocator offers under hold");
      if (alloc_hold_last && !mbist_hold)
        fail("partitions released before the allocator");
      if (dut.decide) begin
        decide_edge = cycle + 1;
        decisions++;
      end
      if (mbist_done && !done_last)
        done_edge = cycle;
    end
    done_last = mbist_done;
    alloc_hold_last = alloc_hold;
    decide_last = dut.decide;
    refuse_last = dut.refuse;
    run_last = mbist_run;
  end

  // The decision needs the partitions drained at four edges in a row, and
  // the allocator at the four edges before, since its status is registered
  // once more inside the sequencer.
  logic [3:0] part_history;
  logic [3:0] alloc_history;

  always @(posedge clk) begin
    part_history <= {part_history[2:0], &part_drained};
    alloc_history <= {alloc_history[2:0], alloc_drained};
  end

  always @(negedge clk) begin
    if (dut.decide && !(&part_drained && &part_history[2:0] && &alloc_history))
      fail("decided without drained at four edges");
  end

  task automatic stubs_default();
    for (int part = 0; part < 4; part++) begin
      drain_delay[part] = 3 + part;
      fall_delay[part] = PART_FALL;
      run_length[part] = PART_RUN;
    end
    glitch_drained = 1'b0;
    drained_when_idle = 1'b0;
  endtask

  // allocator traffic: take one index of a bank and release it again
  task automatic take_one(int bank, output logic [7:0] index);
    while (!alloc_valid[bank])
      step();
    index = alloc_index[8*bank +: 8];
    step();
    alloc_take[bank] = 1'b1;
    step();
    alloc_take[bank] = 1'b0;
    step();
  endtask

  task automatic release_one(int bank, logic [7:0] index);
    rel_valid[bank] = 1'b1;
    rel_index[8*bank +: 8] = index;
    step();
    rel_valid[bank] = 1'b0;
    step(3);
  endtask

  task automatic pulse_packet(logic enable, logic [4:0] macro);
    packet_start = 1'b1;
    inject_enable = enable;
    inject_macro = macro;
    step();
    packet_start = 1'b0;
  endtask

  task automatic wait_idle(int limit, string what);
    int waited;
    waited = 0;
    while (mbist_hold && waited < limit) begin
      step();
      waited++;
    end
    if (mbist_hold)
      fail($sformatf("%s: still busy after %0d cycles", what, limit));
    step();
  endtask

  // decisions and epoch before a start
  int         mark_decisions;
  logic [1:0] mark_epoch;

  task automatic mark();
    mark_decisions = decisions;
    mark_epoch = epoch;
  endtask

  // a run that must complete with the given fail word
  task automatic expect_run(logic [23:0] fail_word, string what);
    wait_idle(4500, what);
    if (decisions != mark_decisions + 1)
      fail($sformatf("%s: %0d decisions", what, decisions - mark_decisions));
    if (!mbist_done || refused_flag)
      fail($sformatf("%s: done %b refused %b", what, mbist_done, refused_flag));
    if (mbist_fail !== fail_word)
      fail($sformatf("%s: fail %h, expected %h", what, mbist_fail, fail_word));
    if (epoch !== mark_epoch + 2'd1)
      fail($sformatf("%s: epoch %0d after %0d", what, epoch, mark_epoch));
    $display("FIGURE seq_mbist_cycles %0d (%s)", done_edge - decide_edge, what);
    runs++;
  endtask

  task automatic expect_refusal(string what);
    wait_idle(100, what);
    if (decisions != mark_decisions + 1)
      fail($sformatf("%s: %0d decisions", what, decisions - mark_decisions));
    if (mbist_done || !refused_flag)
      fail($sformatf("%s: done %b refused %b", what, mbist_done, refused_flag));
    if (epoch !== mark_epoch)
      fail($sformatf("%s: epoch moved", what));
    refusals++;
  endtask

  initial begin
    logic [7:0] index;
    logic [7:0] second;

    stubs_default();
    step(4);
    rst_n = 1'b1;
    step(2);
    if (mbist_hold || mbist_done || refused_flag || epoch != 2'd0 || mbist_fail != '0)
      fail("outputs after reset");

    // packet start with nothing allocated runs
    mark();
    pulse_packet(1'b0, 5'd0);
    if (!mbist_hold || !mbist_busy)
      fail("hold not raised in the cycle after the start");
    expect_run(24'h000000, "packet start, all free");

    // packet start with one tag allocated is refused and clears done
    take_one(2, index);
    mark();
    pulse_packet(1'b0, 5'd0);
    step();
    if (mbist_done)
      fail("done not cleared by the next start");
    expect_refusal("packet start, one allocated");
    if (!alloc_valid[0] || alloc_valid[2] == 1'b0)
      fail("allocator not offering after a refusal");

    // the refused flag stays until the next start
    step(50);
    if (!refused_flag)
      fail("refused flag not sticky");

    // a tag taken in the cycle the barrier closes is still seen
    release_one(2, index);
    for (int part = 0; part < 4; part++)
      drain_delay[part] = 0;
    drained_when_idle = 1'b1;
    while (!alloc_valid[5])
      step();
    second = alloc_index[47:40];
    mark();
    packet_start = 1'b1;
    step();
    packet_start = 1'b0;
    alloc_take[5] = 1'b1;
    step();
    alloc_take[5] = 1'b0;
    if (refused_flag)
      fail("refused flag not cleared by the next start");
    expect_refusal("packet start, take at the barrier");
    stubs_default();
    release_one(5, second);

    // a pin start is never refused
    take_one(7, index);
    mark();
    mbist_start_pin = 1'b1;
    step(2);
    if (!mbist_hold)
      fail("pin start: hold not raised two cycles after the pin");
    expect_run(24'h000000, "pin start, one allocated");
    if (!alloc_valid[7] || alloc_index[63:56] != 8'd0)
      fail("allocator not back to its counter after the run");

    // a pin held high does not start again
    step(200);
    if (mbist_hold)
      fail("pin held high started again");
    mbist_start_pin = 1'b0;
    step(3);

    // a pin rise during a packet barrier forces the run
    take_one(1, index);
    for (int part = 0; part < 4; part++)
      drain_delay[part] = 20;
    mark();
    pulse_packet(1'b0, 5'd0);
    step(5);
    mbist_start_pin = 1'b1;
    step(3);
    mbist_start_pin = 1'b0;
    expect_run(24'h000000, "pin rise during a packet barrier");
    stubs_default();

    // a pin rise in the decision cycle also forces the run
    take_one(1, index);
    mark();
    pulse_packet(1'b0, 5'd0);
    while (!(&part_drained && alloc_drained))
      step();
    mbist_start_pin = 1'b1;
    step(3);
    mbist_start_pin = 1'b0;
    expect_run(24'h000000, "pin rise at the decision");

    // starts during a run are ignored
    mark();
    pulse_packet(1'b0, 5'd0);
    step(100);
    pulse_packet(1'b1, 5'd3);
    mbist_start_pin = 1'b1;
    step(400);
    mbist_start_pin = 1'b0;
    step(5);
    pulse_packet(1'b0, 5'd0);
    expect_run(24'h000000, "starts during a run");
    step(5);
    if (mbist_hold)
      fail("a start during the run was kept");

    // fail injection of every macro, and numbers without a macro
    for (int macro = 0; macro < 32; macro++) begin
      mark();
      pulse_packet(1'b1, 5'(macro));
      expect_run(macro < 24 ? 24'(1) << macro : 24'h000000, $sformatf("inject macro %0d", macro));
    end

    // a pin start takes no injection, and the enable bit matters
    inject_enable = 1'b1;
    inject_macro = 5'd17;
    mark();
    mbist_start_pin = 1'b1;
    step(3);
    mbist_start_pin = 1'b0;
    expect_run(24'h000000, "pin start with the injection inputs set");
    mark();
    pulse_packet(1'b0, 5'd5);
    expect_run(24'h000000, "packet start, injection disabled");

    // a done input that falls late must not end the run early
    fall_delay[2] = 40;
    mark();
    pulse_packet(1'b1, 5'd9);
    expect_run(24'h000200, "late fall of one done");
    stubs_default();

    // one drained input high for single cycles does not decide
    glitch_drained = 1'b0;
    for (int part = 0; part < 4; part++)
      drain_delay[part] = 1000;
    mark();
    pulse_packet(1'b0, 5'd0);
    for (int n = 0; n < 10; n++) begin
      for (int part = 0; part < 4; part++)
        drain_delay[part] = n % 2 == 0 ? 0 : 1000;
      step();
    end
    for (int part = 0; part < 4; part++)
      drain_delay[part] = 1000;
    step(20);
    if (decisions != mark_decisions)
      fail("decided on drained inputs that did not hold");
    stubs_default();
    expect_run(24'h000000, "after drained glitches");

    // reset in the middle of a run
    pulse_packet(1'b1, 5'd20);
    step(1000);
    #1;
    rst_n = 1'b0;
    step(2);
    if (mbist_hold || mbist_done || mbist_run || epoch != 2'd0 || alloc_inject != '0)
      fail("outputs in reset");
    rst_n = 1'b1;
    step(5);
    if (mbist_hold || mbist_done)
      fail("outputs after a reset in a run");
    mark();
    pulse_packet(1'b0, 5'd0);
    expect_run(24'h000000, "run after a reset in a run");

    $display("seq: %0d runs, %0d refusals", runs, refusals);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
