module icm_fabric_queue_tb;
  import icm_pkg::*;

  parameter int D = QUEUE_DEPTH;
  localparam int ENTRIES = D / 2;
  localparam int FAST_POPS = 40;
  localparam int RANDOM_CYCLES = 4000;

  logic                      clk = 1'b0;
  logic                      rst_n = 1'b0;
  logic                      credit_init = 1'b0;
  logic [1:0]                pop;
  logic [1:0]                head_valid;
  logic [2*PACKED_WIDTH-1:0] head_data;
  logic [1:0]                credit;

  // requester output register and station register
  logic                    req_valid = 1'b0;
  logic [PACKED_WIDTH-1:0] req_data = '0;
  logic                    station_valid = 1'b0;
  logic [PACKED_WIDTH-1:0] station_data = '0;

  always #3.333 clk = !clk;

  icm_req_queue #(
    .D (D)
  ) u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .in_valid    (station_valid),
    .in_data     (station_data),
    .credit_init (credit_init),
    .pop         (pop),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .credit      (credit)
  );

  // stimulus state
  int                      cycle = 0;
  int                      credits [2];
  logic [PACKED_WIDTH-1:0] expected [2][$];
  int                      serial = 0;
  int                      send_percent = 0;
  int                      pop_percent = 0;
  logic [1:0]              pop_enable = 2'b00;
  bit                      send_without_credit = 1'b0;
  int                      pop_cycles [2][$];
  int                      popped [2];
  logic [1:0]              last_pop = 2'b00;
  logic                    last_credit_init = 1'b0;
  int                      errors = 0;

  assign pop = head_valid & pop_enable;

  // packed request: tag[2] at bit 64, request_id at [63:60], sgl_index at [13:0]
  function automatic logic [PACKED_WIDTH-1:0] make_request(input int bank);
    logic [PACKED_WIDTH-1:0] request;
    request = PACKED_WIDTH'({$urandom, $urandom, $urandom});
    request[64] = bank[0];
    request[63:60] = serial[3:0];
    request[13:0] = serial[13:0];
    return request;
  endfunction

  // requester, bank and checks
  always @(posedge clk) begin
    int bank;
    cycle <= cycle + 1;

    if (rst_n) begin
      // credit must be the pop or credit_init of the edge before
      for (int b = 0; b < 2; b++) begin
        if (credit[b] !== (last_pop[b] || last_credit_init)) begin
          $display("ERROR cycle %0d bank %0d: credit %b after pop %b", cycle, b, credit[b], last_pop[b]);
          errors++;
        end
        credits[b] += int'(credit[b]);
      end

      // pops take the oldest request of the bank
      for (int b = 0; b < 2; b++) begin
        if (pop[b]) begin
          logic [PACKED_WIDTH-1:0] want;
          logic [PACKED_WIDTH-1:0] got;
          got = head_data[PACKED_WIDTH*b +: PACKED_WIDTH];
          if (expected[b].size() == 0) begin
            $display("ERROR cycle %0d bank %0d: pop with no request sent", cycle, b);
            errors++;
          end else begin
            want = expected[b].pop_front();
            if (got !== want) begin
              $display("ERROR cycle %0d bank %0d: head %h, expected %h", cycle, b, got, want);
              errors++;
            end
          end
          pop_cycles[b].push_back(cycle);
          popped[b]++;
        end
      end
    end

    last_pop <= pop;
    last_credit_init <= credit_init;

    // send one request on a bank that holds a credit
    bank = $urandom_range(1);
    if (credits[bank] == 0)
      bank = 1 - bank;
    if (send_without_credit) begin
      req_valid <= 1'b1;
      req_data <= make_request(0);
      send_without_credit <= 1'b0;
    end else if (credits[bank] > 0 && $urandom_range(99) < send_percent) begin
      logic [PACKED_WIDTH-1:0] request;
      request = make_request(bank);
      credits[bank]--;
      req_valid <= 1'b1;
      req_data <= request;
      expected[bank].push_back(request);
      serial++;
    end else begin
      req_valid <= 1'b0;
      req_data <= make_request(bank);
    end

    station_valid <= req_valid;
    station_data <= req_data;

    for (int b = 0; b < 2; b++)
      pop_enable[b] <= $urandom_range(99) < pop_percent;
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // The interval is checked between a pop and the pop ENTRIES earlier,
  // which reused the same entry.
  task automatic check_loop(input int bank, input int first);
    for (int k = first + ENTRIES; k < pop_cycles[bank].size(); k++) begin
      int interval;
      interval = pop_cycles[bank][k] - pop_cycles[bank][k-ENTRIES];
      if (interval != 4) begin
        $display("ERROR bank %0d: entry reused after %0d cycles, expected 4", bank, interval);
        errors++;
      end
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    credits[0] = 0;
    credits[1] = 0;
    popped[0] = 0;
    popped[1] = 0;

    // reset, then the initial credits
    wait_cycles(4);
    rst_n <= 1'b1;
    wait_cycles(5);
    credit_init <= 1'b1;
    wait_cycles(ENTRIES);
    credit_init <= 1'b0;
    wait_cycles(2);
    if (credits[0] != ENTRIES || credits[1] != ENTRIES) begin
      $display("ERROR initial credits %0d and %0d, expected %0d", credits[0], credits[1], ENTRIES);
      errors++;
    end

    // credit loop at full rate
    send_percent = 100;
    pop_percent = 100;
    wait(popped[0] >= FAST_POPS && popped[1] >= FAST_POPS);
    send_percent = 0;
    wait_cycles(10);
    check_loop(0, 4);
    check_loop(1, 4);
    $display("credit loop: %0d and %0d pops, entry reuse checked at 4 cycles", popped[0], popped[1]);

    // random traffic
    send_percent = 60;
    pop_percent = 40;
    wait_cycles(RANDOM_CYCLES);

    // a requester without a credit
    if ($test$plusargs("overflow")) begin
      pop_percent = 0;
      send_percent = 100;
      wait_cycles(20);
      send_without_credit = 1'b1;
      wait_cycles(5);
    end

    // drain
    send_percent = 0;
    pop_percent = 100;
    wait_cycles(20);
    for (int b = 0; b < 2; b++) begin
      if (expected[b].size() != 0) begin
        $display("ERROR bank %0d: %0d requests never popped", b, expected[b].size());
        errors++;
      end
      if (credits[b] != ENTRIES) begin
        $display("ERROR bank %0d: %0d credits after drain, expected %0d", b, credits[b], ENTRIES);
        errors++;
      end
    end

    $display("queue D=%0d: %0d requests, %0d and %0d pops, %0d errors", D, serial, popped[0], popped[1], errors);
    if (errors != 0)
      $fatal(1, "queue test failed");
    $display("PASS icm_fabric_queue_tb");
    $finish;
  end

  initial begin
    #1ms;
    $fatal(1, "queue test timed out");
  end

endmodule
