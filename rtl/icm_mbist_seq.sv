module icm_mbist_seq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mbist_start_pin,
  input  logic        packet_start,
  input  logic        inject_enable,
  input  logic [4:0]  inject_macro,
  input  logic [3:0]  part_drained,
  input  logic        alloc_drained,
  input  logic        all_free,
  input  logic [3:0]  part_done,
  input  logic        alloc_done,
  input  logic [15:0] part_fail,
  input  logic [7:0]  alloc_fail,
  output logic        mbist_hold,
  output logic        alloc_hold,
  output logic        mbist_run,
  output logic [15:0] part_inject,
  output logic [7:0]  alloc_inject,
  output logic [1:0]  epoch,
  output logic        mbist_done,
  output logic [23:0] mbist_fail,
  output logic        mbist_busy,
  output logic        refused_flag
);

  logic        pin_sample;
  logic        pin_last;
  logic        barrier;
  logic        running;
  logic        forced;
  logic [2:0]  drained_seen;
  logic        allocator_drained;
  logic        allocator_free;
  logic        allocator_done;
  logic [7:0]  allocator_fail;
  logic [4:0]  done_fell;
  logic        inject_on;
  logic [4:0]  inject_select;

  logic        pin_rise;
  logic        start_request;
  logic        all_drained;
  logic        drained_now;
  logic        decide;
  logic        refuse;
  logic [4:0]  done_all;
  logic        finished;
  logic [23:0] inject_decode;

  assign pin_rise = pin_sample && !pin_last;
  assign start_request = pin_rise || packet_start;

  // allocator status
  // The allocator sits across the die and registers its status before the
  // long wire, so it is registered again here and arrives two edges late.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      allocator_drained <= 1'b0;
      allocator_free <= 1'b0;
      allocator_done <= 1'b0;
      allocator_fail <= 8'd0;
    end else begin
      allocator_drained <= alloc_drained;
      allocator_free <= all_free;
      allocator_done <= alloc_done;
      allocator_fail <= alloc_fail;
    end
  end

  // decision
  // The allocator sees alloc_hold one edge late and its status arrives two
  // edges late. The drained inputs must therefore hold at four edges in a
  // row, so that an index taken or released in the cycle they rise, and a
  // ring read issued before the allocator saw the hold, have reached the
  // free and drained status.
  assign all_drained = &part_drained && allocator_drained;
  assign drained_now = barrier && !running && all_drained;
  assign decide = drained_now && &drained_seen;
  assign refuse = !forced && !pin_rise && !allocator_free;

  // end of run
  // A done input may still be high from the previous run when the run
  // starts, so each must be seen low once before the run counts as ended.
  assign done_all = {allocator_done, part_done};
  assign finished = running && &done_fell && &done_all;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_sample <= 1'b0;
      pin_last <= 1'b0;
      barrier <= 1'b0;
      mbist_hold <= 1'b0;
      running <= 1'b0;
      forced <= 1'b0;
      drained_seen <= 3'b000;
      done_fell <= 5'd0;
      inject_on <= 1'b0;
      inject_select <= 5'd0;
      mbist_run <= 1'b0;
      epoch <= 2'd0;
      mbist_done <= 1'b0;
      mbist_fail <= 24'd0;
      refused_flag <= 1'b0;
    end else begin
      pin_sample <= mbist_start_pin;
      pin_last <= pin_sample;
      drained_seen <= {drained_seen[1:0] & {2{drained_now}}, drained_now};
      mbist_run <= decide && !refuse;

      // The partitions' hold rises with the barrier and falls one edge after
      // it, when the allocator's copy of alloc_hold falls, so that no bank
      // takes a NEW while the allocator still withholds its index.
      mbist_hold <= barrier || start_request;

      if (!barrier) begin
        if (start_request) begin
          barrier <= 1'b1;
          forced <= pin_rise;
          inject_on <= packet_start && inject_enable;
          inject_select <= inject_macro;
          mbist_done <= 1'b0;
          mbist_fail <= 24'd0;
          refused_flag <= 1'b0;
        end
      end else if (!running) begin
        if (pin_rise)
          forced <= 1'b1;
        if (decide && refuse) begin
          barrier <= 1'b0;
          refused_flag <= 1'b1;
        end else if (decide) begin
          running <= 1'b1;
          done_fell <= 5'd0;
          epoch <= epoch + 2'd1;
        end
      end else begin
        done_fell <= done_fell | ~done_all;
        if (finished) begin
          barrier <= 1'b0;
          running <= 1'b0;
          mbist_done <= 1'b1;
          mbist_fail <= {allocator_fail, part_fail};
        end
      end
    end
  end

  // fail injection
  // the decoded bits are registered here, so that each crosses to its
  // consumer with no logic on the way
  always_comb begin
    for (int macro = 0; macro < 24; macro++)
      inject_decode[macro] = running && inject_on && inject_select == 5'(macro);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_inject <= 16'd0;
      alloc_inject <= 8'd0;
    end else begin
      part_inject <= inject_decode[15:0];
      alloc_inject <= inject_decode[23:16];
    end
  end

  assign alloc_hold = barrier;
  assign mbist_busy = barrier;

  // checks
  hold_covers_allocator : assert property (
    @(posedge clk) disable iff (!rst_n)
    !alloc_hold || mbist_hold
  );

endmodule
