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
  output logic        mbist_decided,
  output logic        mbist_refused,
  output logic        mbist_run,
  output logic [15:0] part_inject,
  output logic [7:0]  alloc_inject,
  output logic        alloc_restart,
  output logic [1:0]  epoch,
  output logic        mbist_done,
  output logic [23:0] mbist_fail,
  output logic        mbist_busy,
  output logic        refused_flag
);

  logic        pin_sample;
  logic        pin_last;
  logic        running;
  logic        forced;
  logic        drained_seen;
  logic [4:0]  done_fell;
  logic        inject_on;
  logic [4:0]  inject_select;

  logic        pin_rise;
  logic        start_request;
  logic        all_drained;
  logic        decide;
  logic        refuse;
  logic [4:0]  done_all;
  logic        finished;
  logic [23:0] inject_decode;

  assign pin_rise = pin_sample && !pin_last;
  assign start_request = pin_rise || packet_start;

  // decision
  // The drained inputs must hold at two edges in a row, so that an index
  // taken or released in the cycle they rise is seen in all_free.
  assign all_drained = &part_drained && alloc_drained;
  assign decide = mbist_hold && !running && drained_seen && all_drained;
  assign refuse = !forced && !pin_rise && !all_free;

  // end of run
  // A done input may still be high from the previous run when the run
  // starts, so each must be seen low once before the run counts as ended.
  assign done_all = {alloc_done, part_done};
  assign finished = running && &done_fell && &done_all;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_sample <= 1'b0;
      pin_last <= 1'b0;
      mbist_hold <= 1'b0;
      running <= 1'b0;
      forced <= 1'b0;
      drained_seen <= 1'b0;
      done_fell <= 5'd0;
      inject_on <= 1'b0;
      inject_select <= 5'd0;
      mbist_decided <= 1'b0;
      mbist_refused <= 1'b0;
      mbist_run <= 1'b0;
      epoch <= 2'd0;
      mbist_done <= 1'b0;
      mbist_fail <= 24'd0;
      refused_flag <= 1'b0;
    end else begin
      pin_sample <= mbist_start_pin;
      pin_last <= pin_sample;
      drained_seen <= mbist_hold && !running && all_drained;
      mbist_decided <= decide;
      mbist_refused <= decide && refuse;
      mbist_run <= decide && !refuse;

      if (!mbist_hold) begin
        if (start_request) begin
          mbist_hold <= 1'b1;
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
          mbist_hold <= 1'b0;
          refused_flag <= 1'b1;
        end else if (decide) begin
          running <= 1'b1;
          done_fell <= 5'd0;
          epoch <= epoch + 2'd1;
        end
      end else begin
        done_fell <= done_fell | ~done_all;
        if (finished) begin
          mbist_hold <= 1'b0;
          running <= 1'b0;
          mbist_done <= 1'b1;
          mbist_fail <= {alloc_fail, part_fail};
        end
      end
    end
  end

  // fail injection
  always_comb begin
    for (int macro = 0; macro < 24; macro++)
      inject_decode[macro] = running && inject_on && inject_select == 5'(macro);
  end

  assign part_inject = inject_decode[15:0];
  assign alloc_inject = inject_decode[23:16];
  assign alloc_restart = mbist_run;
  assign mbist_busy = mbist_hold;

endmodule
