module icm_fabric_egress_tb;
  import icm_pkg::*;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic [3:0]             part_valid = 4'b0000;
  logic [4*RSP_WIDTH-1:0] part_data = '0;
  logic [3:0]             part_ready;
  logic [3:0]             rsp_valid;
  logic [4*RSP_WIDTH-1:0] rsp_data;
  logic [3:0]             rsp_ready = 4'b0000;

  always #3.333 clk = !clk;

  icm_egress u_dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .part_valid (part_valid),
    .part_data  (part_data),
    .part_ready (part_ready),
    .rsp_valid  (rsp_valid),
    .rsp_data   (rsp_data),
    .rsp_ready  (rsp_ready)
  );

  int                   cycle = 0;
  int                   source_percent = 0;
  int                   ready_percent [4];
  int                   serial [4];
  logic [RSP_WIDTH-1:0] expected [4][$];
  int                   sent_cycle [4][$];
  int                   received [4];
  int                   max_latency = 0;
  int                   ready_low_cycles [4];
  logic [3:0]           last_stall = 4'b0000;
  logic [RSP_WIDTH-1:0] last_data [4];
  int                   errors = 0;

  function automatic logic [RSP_WIDTH-1:0] make_response(input int channel);
    response_t response;
    response = {$urandom, $urandom, $urandom};
    response.tag[1:0] = 2'b00;
    response.data[31:0] = serial[channel];
    return response;
  endfunction

  // The partition side holds rsp_valid and rsp_data until rsp_ready, as the
  // merge output register does.
  always @(posedge clk) begin
    cycle <= cycle + 1;

    for (int c = 0; c < 4; c++) begin
      logic [RSP_WIDTH-1:0] data;
      logic [RSP_WIDTH-1:0] want;
      data = rsp_data[RSP_WIDTH*c +: RSP_WIDTH];

      if (rst_n) begin
        if (part_valid[c] && part_ready[c]) begin
          want = part_data[RSP_WIDTH*c +: RSP_WIDTH];
          want[74:73] = 2'(c);
          expected[c].push_back(want);
          sent_cycle[c].push_back(cycle);
        end

        if (last_stall[c] && (!rsp_valid[c] || data !== last_data[c])) begin
          $display("ERROR cycle %0d channel %0d: response changed while rsp_ready was low", cycle, c);
          errors++;
        end
        if (rsp_valid[c] && rsp_ready[c]) begin
          if (expected[c].size() == 0) begin
            $display("ERROR cycle %0d channel %0d: response %h with none expected", cycle, c, data);
            errors++;
          end else begin
            int latency;
            want = expected[c].pop_front();
            latency = cycle - sent_cycle[c].pop_front();
            if (latency > max_latency)
              max_latency = latency;
            if (data !== want) begin
              $display("ERROR cycle %0d channel %0d: response %h, expected %h", cycle, c, data, want);
              errors++;
            end
          end
          received[c]++;
        end
        if (!part_ready[c])
          ready_low_cycles[c]++;
      end
      last_stall[c] <= rsp_valid[c] && !rsp_ready[c];
      last_data[c] <= data;

      // partition output register
      if (!part_valid[c] || part_ready[c]) begin
        if (rst_n && $urandom_range(99) < source_percent) begin
          part_valid[c] <= 1'b1;
          part_data[RSP_WIDTH*c +: RSP_WIDTH] <= make_response(c);
          serial[c]++;
        end else begin
          part_valid[c] <= 1'b0;
        end
      end

      rsp_ready[c] <= $urandom_range(99) < ready_percent[c];
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic set_ready(input int percent);
    for (int c = 0; c < 4; c++)
      ready_percent[c] = percent;
  endtask

  task automatic drain();
    source_percent = 0;
    set_ready(100);
    wait_cycles(20);
    for (int c = 0; c < 4; c++) begin
      if (expected[c].size() != 0) begin
        $display("ERROR channel %0d: %0d responses never left the egress", c, expected[c].size());
        errors++;
      end
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    for (int c = 0; c < 4; c++) begin
      serial[c] = 0;
      received[c] = 0;
      ready_low_cycles[c] = 0;
    end
    set_ready(100);

    wait_cycles(4);
    rst_n <= 1'b1;
    wait_cycles(4);

    // full rate: one response per cycle and channel, one edge through
    source_percent = 100;
    wait_cycles(400);
    drain();
    for (int c = 0; c < 4; c++) begin
      if (ready_low_cycles[c] != 0) begin
        $display("ERROR channel %0d: ready to the partition fell at full rate", c);
        errors++;
      end
      if (received[c] < 390) begin
        $display("ERROR channel %0d: %0d responses in 400 cycles", c, received[c]);
        errors++;
      end
    end
    if (max_latency != 1) begin
      $display("ERROR latency %0d edges, expected 1", max_latency);
      errors++;
    end
    $display("full rate: %0d responses on channel 0, latency %0d", received[0], max_latency);

    // rsp_ready held low on channels 1 and 3: two held, then back-pressure
    source_percent = 100;
    ready_percent[1] = 0;
    ready_percent[3] = 0;
    wait_cycles(200);
    if (expected[1].size() != 2 || expected[3].size() != 2 || part_ready[1] || part_ready[3]) begin
      $display("ERROR rsp_ready low: %0d and %0d held, ready %b", expected[1].size(), expected[3].size(), part_ready);
      errors++;
    end
    drain();

    // random traffic and back-pressure
    for (int phase = 0; phase < 30; phase++) begin
      source_percent = $urandom_range(100);
      for (int c = 0; c < 4; c++)
        ready_percent[c] = $urandom_range(100);
      wait_cycles($urandom_range(20, 200));
    end
    drain();

    $display("egress: %0d %0d %0d %0d responses, %0d errors", received[0], received[1], received[2], received[3], errors);
    if (errors != 0)
      $fatal(1, "egress test failed");
    $display("PASS icm_fabric_egress_tb");
    $finish;
  end

  initial begin
    #1ms;
    $fatal(1, "egress test timed out");
  end

endmodule
