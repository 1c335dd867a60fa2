module icm_control_alloc_tb;

  localparam realtime HALF_PERIOD = 3.3335ns;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        hold = 1'b0;
  logic [7:0]  alloc_valid;
  logic [63:0] alloc_index;
  logic [7:0]  alloc_take = '0;
  logic [7:0]  rel_valid = '0;
  logic [63:0] rel_index = '0;
  logic        all_free;
  logic        drained;
  logic        bist_run = 1'b0;
  logic [7:0]  bist_inject = '0;
  logic        bist_done;
  logic [7:0]  bist_fail;

  icm_alloc dut (.*);

  always #(HALF_PERIOD) clk = ~clk;

  // bank models, one per global bank
  // A bank takes the offered index at an edge, pulses alloc_take in the next
  // cycle and may take again at the edge after that. An index counts as free
  // for the availability check from the cycle after its release was sampled.
  bit     allocated [8][256];
  longint taken_at [8][256];
  int     allocated_count [8];
  int     known_free [8];
  bit     release_sent [8];
  bit     take_sent [8];
  longint last_take [8];
  int     take_percent [8];
  int     release_percent [8];
  bit     check_order;
  int     next_expected [8];

  bit     traffic = 1'b0;
  bit     release_in_hold = 1'b0;
  longint cycle = 0;
  int     errors = 0;
  int     takes = 0;
  int     releases = 0;
  int     availability_checks = 0;
  int     ring_reads = 0;
  int     ring_writes = 0;

  task automatic fail(string what);
    errors++;
    if (errors < 20)
      $display("FAIL %s (cycle %0d)", what, cycle);
  endtask

  // the bank models run at the falling edge, the test steps just after it
  task automatic step(int cycles = 1);
    repeat (cycles) begin
      @(negedge clk);
      #1;
    end
  endtask

  task automatic models_reset();
    for (int bank = 0; bank < 8; bank++) begin
      for (int index = 0; index < 256; index++)
        allocated[bank][index] = 1'b0;
      allocated_count[bank] = 0;
      known_free[bank] = 256;
      release_sent[bank] = 1'b0;
      take_sent[bank] = 1'b0;
      last_take[bank] = -10;
      next_expected[bank] = 0;
    end
  endtask

  task automatic set_rates(int take_rate, int release_rate);
    for (int bank = 0; bank < 8; bank++) begin
      take_percent[bank] = take_rate;
      release_percent[bank] = release_rate;
    end
  endtask

  // one bank, evaluated at each falling edge
  task automatic bank_cycle(int bank);
    logic [7:0] offered;
    int         pick;
    if (release_sent[bank])
      known_free[bank]++;
    release_sent[bank] = 1'b0;
    alloc_take[bank] = take_sent[bank];
    take_sent[bank] = 1'b0;
    offered = alloc_index[8*bank +: 8];

    // take
    if (cycle - last_take[bank] >= 2 && !hold) begin
      availability_checks++;
      if (!alloc_valid[bank] && known_free[bank] > 0)
        fail($sformatf("bank %0d: alloc_valid low with %0d free", bank, known_free[bank]));
      if (alloc_valid[bank] && $urandom_range(1, 100) <= take_percent[bank]) begin
        if (allocated[bank][offered])
          fail($sformatf("bank %0d: index %0d offered while allocated", bank, offered));
        if (check_order && offered != 8'(next_expected[bank]))
          fail($sformatf("bank %0d: counter gave %0d, expected %0d", bank, offered, next_expected[bank]));
        next_expected[bank]++;
        allocated[bank][offered] = 1'b1;
        taken_at[bank][offered] = cycle;
        allocated_count[bank]++;
        known_free[bank]--;
        take_sent[bank] = 1'b1;
        last_take[bank] = cycle;
        takes++;
      end
    end

    // release an index taken at least three cycles ago
    rel_valid[bank] = 1'b0;
    if ((!hold || release_in_hold) && allocated_count[bank] > 0 && $urandom_range(1, 100) <= release_percent[bank]) begin
      pick = $urandom_range(0, 255);
      for (int n = 0; n < 256; n++) begin
        logic [7:0] index;
        index = 8'(pick + n);
        if (allocated[bank][index] && cycle - taken_at[bank][index] >= 3) begin
          allocated[bank][index] = 1'b0;
          allocated_count[bank]--;
          rel_valid[bank] = 1'b1;
          rel_index[8*bank +: 8] = index;
          release_sent[bank] = 1'b1;
          releases++;
          break;
        end
      end
    end
  endtask

  always @(negedge clk) begin
    cycle++;
    if (traffic && rst_n) begin
      for (int bank = 0; bank < 8; bank++)
        bank_cycle(bank);
    end else begin
      for (int bank = 0; bank < 8; bank++) begin
        alloc_take[bank] = take_sent[bank];
        take_sent[bank] = 1'b0;
        if (release_sent[bank])
          known_free[bank]++;
        release_sent[bank] = 1'b0;
      end
      rel_valid = '0;
    end
  end

  // checks at the rising edge
  // The allocator registers hold on the way in and its status on the way
  // out, so hold acts one edge late and drained describes the cycle before.
  logic       hold_sampled = 1'b0;
  logic       hold_before = 1'b0;
  logic [7:0] rel_last = '0;

  always @(posedge clk) begin
    if (hold_sampled && alloc_valid != 8'h00)
      fail($sformatf("alloc_valid %b under hold", alloc_valid));
    if (rst_n && all_free && !drained)
      fail("all_free while not drained");
    hold_before <= hold_sampled;
    hold_sampled <= hold;
    rel_last <= rel_valid;
  end

  for (genvar bank = 0; bank < 8; bank++) begin : g_probe
    logic men_last = 1'b0;

    always @(posedge clk) begin
      men_last <= dut.g_bank[bank].u_slice.u_sram.men;
      if (rst_n && hold_before && dut.g_bank[bank].u_slice.u_sram.ren && dut.g_bank[bank].u_slice.u_sram.men)
        fail($sformatf("bank %0d: ring read under hold", bank));
      if (rst_n && drained && men_last)
        fail($sformatf("bank %0d: ring access while drained", bank));
      if (rst_n && drained && rel_last == 8'h00 && dut.g_bank[bank].u_slice.u_sram.men && dut.g_bank[bank].u_slice.u_sram.wen)
        fail($sformatf("bank %0d: ring write after drained without a release", bank));
      if (scan_en && (dut.g_bank[bank].u_slice.u_sram.men || dut.g_bank[bank].u_slice.u_sram.bist_men))
        fail($sformatf("bank %0d: SRAM enabled while scan_en", bank));
      if (dut.g_bank[bank].u_slice.u_sram.men && !dut.g_bank[bank].u_slice.u_sram.bist_en) begin
        if (dut.g_bank[bank].u_slice.u_sram.wen)
          ring_writes++;
        else
          ring_reads++;
      end
    end
  end

  task automatic total_allocated(output int total);
    total = 0;
    for (int bank = 0; bank < 8; bank++)
      total += allocated_count[bank];
  endtask

  // barrier: hold, let releases in flight land, wait for drained
  task automatic close_barrier();
    int waited;
    hold = 1'b1;
    release_in_hold = 1'b1;
    step(3);
    release_in_hold = 1'b0;
    waited = 0;
    while (!drained && waited < 50) begin
      step();
      waited++;
    end
    if (!drained)
      fail("not drained 50 cycles after hold");
    step(20);
    if (!drained)
      fail("drained fell under hold");
  endtask

  task automatic open_barrier();
    hold = 1'b0;
  endtask

  task automatic check_all_free(string what);
    int total;
    total_allocated(total);
    if (all_free !== (total == 0))
      fail($sformatf("%s: all_free %b with %0d allocated", what, all_free, total));
  endtask

  // counter phase: 256 takes in order on every bank, then the list is empty
  task automatic counter_phase(string what);
    check_order = 1'b1;
    set_rates(100, 0);
    traffic = 1'b1;
    step(2 * 256 + 20);
    check_order = 1'b0;
    for (int bank = 0; bank < 8; bank++) begin
      if (next_expected[bank] != 256 || allocated_count[bank] != 256)
        fail($sformatf("%s: bank %0d took %0d indices", what, bank, next_expected[bank]));
    end
    if (alloc_valid != 8'h00)
      fail($sformatf("%s: alloc_valid %b on an empty list", what, alloc_valid));
    check_all_free(what);
  endtask

  // bist run as the sequencer drives it, which also restarts the counters
  task automatic run_bist(logic [7:0] inject, logic [7:0] expected, string what);
    longint run_edge;
    longint done_edge;
    int     waited;
    close_barrier();
    traffic = 1'b0;
    bist_inject = inject;
    bist_run = 1'b1;
    step();
    run_edge = cycle - 1;
    bist_run = 1'b0;
    waited = 0;
    while (bist_done && waited < 10) begin
      step();
      waited++;
    end
    if (bist_done)
      fail($sformatf("%s: bist_done did not fall", what));
    waited = 0;
    while (!bist_done && waited < 4000) begin
      step();
      waited++;
    end
    done_edge = cycle - 1;
    if (!bist_done)
      fail($sformatf("%s: bist_done did not rise", what));
    if (bist_fail !== expected)
      fail($sformatf("%s: bist_fail %b, expected %b", what, bist_fail, expected));
    $display("FIGURE alloc_bist_cycles %0d (%s)", done_edge - run_edge, what);
    bist_inject = '0;
    step(300);
    models_reset();
    check_all_free({what, ", after run"});
    if (!all_free)
      fail($sformatf("%s: all_free low after the run", what));
    open_barrier();
  endtask

  task automatic bist(logic [7:0] inject, logic [7:0] expected, string what);
    run_bist(inject, expected, what);
    counter_phase({what, ", counter after run"});
  endtask

  initial begin
    int total;
    models_reset();
    set_rates(0, 0);
    step(4);
    rst_n = 1'b1;
    step();
    if (!all_free || !drained)
      fail("all_free and drained after reset");

    // counter after reset, then an empty list
    counter_phase("counter after reset");
    traffic = 1'b1;
    set_rates(100, 0);
    step(30);
    if (alloc_valid != 8'h00)
      fail("alloc_valid on an empty list");

    // a release into an empty list is offered in the next cycle
    set_rates(100, 100);
    step();
    set_rates(100, 0);
    step(10);

    // releases every cycle against takes every two cycles fill the ring
    set_rates(100, 100);
    step(600);
    set_rates(0, 100);
    step(200);

    // takes from the ring at the full rate, with and without releases
    set_rates(100, 25);
    step(600);
    set_rates(100, 0);
    step(2 * 600);

    // mixed traffic
    for (int phase = 0; phase < 40; phase++) begin
      for (int bank = 0; bank < 8; bank++) begin
        take_percent[bank] = $urandom_range(0, 100);
        release_percent[bank] = $urandom_range(0, 100);
      end
      step(500);
    end

    // pushes of one bank alone, into a full prefetch buffer
    set_rates(100, 0);
    step(2 * 2100);
    set_rates(0, 100);
    step(20);
    set_rates(0, 0);
    for (int n = 0; n < 400; n++) begin
      release_percent[0] = n % 7 == 0 ? 100 : 0;
      step();
    end

    // hold in mid-traffic
    set_rates(100, 60);
    step(100);
    close_barrier();
    check_all_free("under hold");
    open_barrier();
    step(500);

    // everything released
    set_rates(0, 100);
    step(800);
    total_allocated(total);
    if (total != 0)
      fail($sformatf("%0d indices still allocated", total));
    step(5);
    check_all_free("all released");
    if (!all_free)
      fail("all_free low with nothing allocated");
    set_rates(100, 0);
    step(1);
    set_rates(0, 0);
    step(3);
    check_all_free("one taken");

    // restart in traffic
    set_rates(100, 50);
    step(1000);
    bist(8'h00, 8'h00, "restart in traffic");

    // releases during the counter lap
    run_bist(8'h00, 8'h00, "restart before releases in the lap");
    traffic = 1'b1;
    set_rates(100, 50);
    step(1500);

    // bist runs, with traffic first so that the ring holds data
    set_rates(100, 100);
    step(2000);
    bist(8'h00, 8'h00, "bist pass");
    set_rates(80, 90);
    step(3000);
    bist(8'h48, 8'h48, "bist inject 3 and 6");
    bist(8'h00, 8'h00, "bist pass again");
    for (int bank = 0; bank < 8; bank++)
      bist(8'(1 << bank), 8'(1 << bank), $sformatf("bist inject %0d", bank));

    // reset in mid-traffic
    set_rates(100, 80);
    step(2000);
    #1;
    rst_n = 1'b0;
    traffic = 1'b0;
    step(4);
    if (alloc_valid != 8'h00)
      fail("alloc_valid in reset");
    models_reset();
    rst_n = 1'b1;
    counter_phase("counter after reset in mid-traffic");

    // scan shift keeps both SRAM ports idle, in traffic and in a bist run
    set_rates(100, 100);
    scan_en = 1'b1;
    step(100);
    scan_en = 1'b0;
    close_barrier();
    traffic = 1'b0;
    bist_run = 1'b1;
    step();
    bist_run = 1'b0;
    step(500);
    scan_en = 1'b1;
    step(100);
    scan_en = 1'b0;

    $display("alloc: %0d takes, %0d releases, %0d availability checks, %0d ring reads, %0d ring writes", takes, releases, availability_checks, ring_reads, ring_writes);
    if (errors == 0 && ring_reads > 1000 && ring_writes > 1000)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
