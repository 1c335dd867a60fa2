module icm_fabric_top_tb;
  import icm_pkg::*;

  localparam int CREDITS = QUEUE_DEPTH / 2;
  localparam int INIT_TIMEOUT = 2000;
  localparam int RESPONSE_TIMEOUT = 100;

  logic                            clk = 1'b0;
  logic                            rst_n = 1'b0;
  logic [45:0]                     scan_out;
  logic                            mbist_done;
  logic [23:0]                     mbist_fail;
  logic [REQUESTERS-1:0]           req_valid = '0;
  logic [REQUESTERS*REQ_WIDTH-1:0] req_data = '0;
  logic [8*REQUESTERS-1:0]         req_credit;
  logic [3:0]                      rsp_valid;
  logic [4*RSP_WIDTH-1:0]          rsp_data;

  always #3.333 clk = !clk;

  icm_top u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out),
    .mbist_start (1'b0),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail),
    .req_valid   (req_valid),
    .req_data    (req_data),
    .req_credit  (req_credit),
    .rsp_valid   (rsp_valid),
    .rsp_data    (rsp_data),
    .rsp_ready   (4'b1111)
  );

  int             cycle = 0;
  int             credit_count [8*REQUESTERS];
  response_t      responses [$];
  int             response_channel [$];
  int             response_cycle [$];
  int             max_latency = 0;
  int             errors = 0;

  // monitors
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n && (rsp_valid != '0 || req_credit != '0 || mbist_done)) begin
      $display("ERROR cycle %0d: output high in reset", cycle);
      errors++;
    end
    for (int bit_index = 0; bit_index < 8*REQUESTERS; bit_index++)
      credit_count[bit_index] += int'(req_credit[bit_index]);
    for (int c = 0; c < 4; c++) begin
      if (rsp_valid[c]) begin
        responses.push_back(rsp_data[RSP_WIDTH*c +: RSP_WIDTH]);
        response_channel.push_back(c);
        response_cycle.push_back(cycle);
      end
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // a falling edge at which the cycle count has this parity
  task automatic wait_parity(input int parity);
    @(negedge clk);
    while (cycle % 2 != parity)
      @(negedge clk);
  endtask

  // Inputs change on the falling edge, because Verilator lets the design
  // see a nonblocking write made from this initial block at the same rising
  // edge. The station samples at the next rising edge, whose count is the
  // reference for the latency.
  task automatic send(input int requester, input request_t request, output int sampled);
    @(negedge clk);
    req_valid[requester] = 1'b1;
    req_data[REQ_WIDTH*requester +: REQ_WIDTH] = request;
    @(negedge clk);
    sampled = cycle - 1;
    req_valid[requester] = 1'b0;
  endtask

  task automatic expect_response(input int channel, input response_t want, input int sampled, input string name);
    int waited;
    waited = 0;
    while (responses.size() == 0 && waited < RESPONSE_TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    if (responses.size() == 0) begin
      $display("ERROR %s: no response within %0d cycles", name, RESPONSE_TIMEOUT);
      errors++;
    end else begin
      response_t got;
      int got_channel;
      int latency;
      got = responses.pop_front();
      got_channel = response_channel.pop_front();
      latency = response_cycle.pop_front() - sampled;
      $display("%s: latency %0d cycles from the station edge to the east sample", name, latency);
      if (latency > max_latency)
        max_latency = latency;
      if (got_channel != channel || got !== want) begin
        $display("ERROR %s: channel %0d response %h, expected channel %0d response %h", name, got_channel, got, channel, want);
        errors++;
      end
      if (latency > 11) begin
        $display("ERROR %s: latency %0d over 11 cycles", name, latency);
        errors++;
      end
    end
  endtask

  function automatic context_t active_context(input request_t request);
    context_t state;
    state = '0;
    state.state = STATE_ACTIVE;
    state.generation = 3'd1;
    state.port = request.port;
    state.device_handle = request.device_handle;
    state.remaining_length = request.remaining_length;
    state.sgl_index = request.sgl_index;
    state.parity = ^state[62:0];
    return state;
  endfunction

  initial begin
    request_t  request;
    response_t want;
    int        sampled;
    int        waited;
    bit        credits_back;

    for (int bit_index = 0; bit_index < 8*REQUESTERS; bit_index++)
      credit_count[bit_index] = 0;

    // reset and sweep
    wait_cycles(8);
    @(negedge clk);
    rst_n = 1'b1;
    waited = 0;
    credits_back = 1'b0;
    while (!credits_back && waited < INIT_TIMEOUT) begin
      @(posedge clk);
      waited++;
      credits_back = 1'b1;
      for (int bit_index = 0; bit_index < 8*REQUESTERS; bit_index++)
        credits_back &= credit_count[bit_index] == CREDITS;
    end
    wait_cycles(10);
    for (int bit_index = 0; bit_index < 8*REQUESTERS; bit_index++) begin
      if (credit_count[bit_index] != CREDITS) begin
        $display("ERROR credit bit %0d: %0d credits after reset, expected %0d", bit_index, credit_count[bit_index], CREDITS);
        errors++;
      end
    end
    $display("credits returned %0d cycles after reset release", waited);
    if (responses.size() != 0) begin
      $display("ERROR %0d responses before any request", responses.size());
      errors++;
    end

    // NEW from requester 0 to bank 1 of partition 1 (global bank 5), then
    // COMPLETE from requester 9, once with the station edge on each parity
    // of the issue window
    for (int parity = 0; parity < 2; parity++) begin
      request = '0;
      request.opcode = OP_NEW;
      request.tag = 11'h005;
      request.request_id = 4'ha;
      request.timeout_class = 3'd0;
      request.port = 3'd3;
      request.device_handle = 16'hbeef;
      request.remaining_length = 24'h001000;
      request.sgl_index = 14'h0123;
      wait_parity(parity);
      send(0, request, sampled);

      want = '0;
      want.rsp_type = RSP_ALLOC;
      want.requester = 4'd0;
      want.request_id = 4'ha;
      want.tag = {8'(parity), 3'd5};
      want.generation = 3'd1;
      want.epoch = 2'd0;
      want.data = active_context(request);
      expect_response(1, want, sampled, $sformatf("NEW parity %0d", parity));

      request.opcode = OP_COMPLETE;
      request.tag = want.tag;
      request.generation = 3'd1;
      request.epoch = 2'd0;
      request.request_id = 4'hb;
      wait_parity(parity);
      send(9, request, sampled);

      want.rsp_type = RSP_COMPLETED;
      want.requester = 4'd9;
      want.request_id = 4'hb;
      expect_response(1, want, sampled, $sformatf("COMPLETE parity %0d", parity));
    end
    $display("largest latency %0d cycles", max_latency);

    // one credit back for each request, nothing else
    wait_cycles(20);
    for (int bit_index = 0; bit_index < 8*REQUESTERS; bit_index++) begin
      int want_credits;
      want_credits = CREDITS + 2 * int'(bit_index == 8*0 + 2*1 + 1 || bit_index == 8*9 + 2*1 + 1);
      if (credit_count[bit_index] != want_credits) begin
        $display("ERROR credit bit %0d: %0d credits, expected %0d", bit_index, credit_count[bit_index], want_credits);
        errors++;
      end
    end
    if (responses.size() != 0) begin
      $display("ERROR %0d responses left over", responses.size());
      errors++;
    end
    if (scan_out != '0) begin
      $display("ERROR scan_out %h before stitching", scan_out);
      errors++;
    end

    $display("top smoke: %0d errors", errors);
    if (errors != 0)
      $fatal(1, "top smoke test failed");
    $display("PASS icm_fabric_top_tb");
    $finish;
  end

  initial begin
    #1ms;
    $fatal(1, "top smoke test timed out");
  end

endmodule
