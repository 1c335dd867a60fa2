module icm_fabric_merge_tb;
  import icm_pkg::*;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic [1:0]             bank_valid = 2'b00;
  logic [2*RSP_WIDTH-1:0] bank_data = '0;
  logic                   rsp_allow;
  logic                   rsp_valid;
  logic [RSP_WIDTH-1:0]   rsp_data;
  logic                   rsp_ready = 1'b0;
  logic                   window_phase = 1'b1;

  always #3.333 clk = !clk;

  icm_rsp_merge u_dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .window_phase (window_phase),
    .bank_valid   (bank_valid),
    .bank_data    (bank_data),
    .rsp_allow    (rsp_allow),
    .rsp_valid    (rsp_valid),
    .rsp_data     (rsp_data),
    .rsp_ready    (rsp_ready)
  );

  // bank model
  // An op enters the bank at its issue edge and forms its response two edges
  // later, and the merge takes it into its output register or FIFO at the third.
  logic [2:0]           stage_valid [2];
  logic [RSP_WIDTH-1:0] stage_data [2][3];
  int                   issue_percent = 0;
  int                   response_percent = 80;
  int                   ready_percent = 100;
  bit                   ignore_allow = 1'b0;
  bit                   collide = 1'b0;

  int                   cycle = 0;
  int                   serial = 0;
  logic [RSP_WIDTH-1:0] expected [$];
  int                   emitted_cycle [$];
  int                   received = 0;
  int                   max_latency = 0;
  int                   allow_low_cycles = 0;
  logic                 last_stall = 1'b0;
  logic [RSP_WIDTH-1:0] last_data = '0;
  int                   errors = 0;

  function automatic logic [RSP_WIDTH-1:0] make_response(input int bank);
    response_t response;
    response = {$urandom, $urandom, $urandom};
    response.tag[1:0] = 2'b00;
    response.tag[2] = bank[0];
    response.data[31:0] = serial;
    return response;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    window_phase <= !window_phase;

    if (rst_n) begin
      // bank responses as the merge samples them
      for (int b = 0; b < 2; b++) begin
        if (bank_valid[b]) begin
          expected.push_back(bank_data[RSP_WIDTH*b +: RSP_WIDTH]);
          emitted_cycle.push_back(cycle);
        end
      end

      // output transfers
      if (last_stall && (!rsp_valid || rsp_data !== last_data)) begin
        $display("ERROR cycle %0d: response changed while rsp_ready was low", cycle);
        errors++;
      end
      if (rsp_valid && rsp_ready) begin
        if (expected.size() == 0) begin
          $display("ERROR cycle %0d: response %h with none expected", cycle, rsp_data);
          errors++;
        end else begin
          logic [RSP_WIDTH-1:0] want;
          int latency;
          want = expected.pop_front();
          latency = cycle - emitted_cycle.pop_front();
          if (latency > max_latency)
            max_latency = latency;
          if (rsp_data !== want) begin
            $display("ERROR cycle %0d: response %h, expected %h", cycle, rsp_data, want);
            errors++;
          end
        end
        received++;
      end
      last_stall <= rsp_valid && !rsp_ready;
      last_data <= rsp_data;
      if (!rsp_allow)
        allow_low_cycles++;
    end

    // issue in this bank's window when the merge allows it
    for (int b = 0; b < 2; b++) begin
      logic issue;
      issue = rst_n && (b == 0 ? window_phase : !window_phase) && (rsp_allow || ignore_allow) &&
              $urandom_range(99) < issue_percent;
      stage_valid[b] <= {stage_valid[b][1:0], issue && $urandom_range(99) < response_percent};
      stage_data[b][0] <= make_response(b);
      stage_data[b][1] <= stage_data[b][0];
      stage_data[b][2] <= stage_data[b][1];
      if (issue)
        serial++;
    end
    bank_valid <= {stage_valid[1][1], stage_valid[0][1]};
    bank_data <= {stage_data[1][1], stage_data[0][1]};
    if (collide) begin
      bank_valid <= 2'b11;
      collide <= 1'b0;
    end

    rsp_ready <= $urandom_range(99) < ready_percent;
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic drain();
    issue_percent = 0;
    ready_percent = 100;
    wait_cycles(30);
    if (expected.size() != 0) begin
      $display("ERROR %0d responses never left the merge", expected.size());
      errors++;
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    stage_valid[0] = 3'b000;
    stage_valid[1] = 3'b000;

    wait_cycles(4);
    rst_n <= 1'b1;
    wait_cycles(4);

    // full rate with rsp_ready high: one edge through, never stalls issue
    issue_percent = 100;
    response_percent = 100;
    wait_cycles(500);
    drain();
    if (max_latency != 1) begin
      $display("ERROR latency %0d edges with rsp_ready high, expected 1", max_latency);
      errors++;
    end
    if (allow_low_cycles != 0) begin
      $display("ERROR rsp_allow fell in %0d cycles with rsp_ready high", allow_low_cycles);
      errors++;
    end
    $display("full rate: %0d responses, latency %0d", received, max_latency);

    // rsp_ready held low fills the fifo and stops issue
    issue_percent = 100;
    ready_percent = 0;
    wait_cycles(300);
    // four in the fifo and one in the output register
    if (expected.size() != 5) begin
      $display("ERROR %0d responses held with rsp_ready low, expected 5", expected.size());
      errors++;
    end
    $display("rsp_ready low: %0d responses held", expected.size());
    if ($test$plusargs("ignore_allow")) begin
      ignore_allow = 1'b1;
      wait_cycles(20);
    end
    drain();

    // random back-pressure
    response_percent = 80;
    for (int phase = 0; phase < 20; phase++) begin
      issue_percent = $urandom_range(100);
      ready_percent = $urandom_range(100);
      wait_cycles($urandom_range(50, 300));
    end
    if ($test$plusargs("collide")) begin
      collide = 1'b1;
      wait_cycles(5);
    end
    drain();

    $display("merge: %0d ops, %0d responses, %0d errors", serial, received, errors);
    if (errors != 0)
      $fatal(1, "merge test failed");
    $display("PASS icm_fabric_merge_tb");
    $finish;
  end

  initial begin
    #1ms;
    $fatal(1, "merge test timed out");
  end

endmodule
