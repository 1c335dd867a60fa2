module icm_alloc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        hold,
  output logic [7:0]  alloc_valid,
  output logic [63:0] alloc_index,
  input  logic [7:0]  alloc_take,
  input  logic [7:0]  rel_valid,
  input  logic [63:0] rel_index,
  output logic        all_free,
  output logic        drained,
  input  logic        bist_run,
  input  logic [7:0]  bist_inject,
  output logic        bist_done,
  output logic [7:0]  bist_fail
);

  logic [7:0] slice_all_free;
  logic [7:0] slice_drained;
  logic [7:0] slice_done;
  logic [7:0] slice_fail;

  // The sequencer sits across the die, so every control from it is
  // registered again beside each slice, and every status to it leaves from
  // a register. Both add one cycle, which the sequencer counts.
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic hold_copy;
    logic run_copy;
    logic inject_copy;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        hold_copy <= 1'b0;
        run_copy <= 1'b0;
        inject_copy <= 1'b0;
      end else begin
        hold_copy <= hold;
        run_copy <= bist_run;
        inject_copy <= bist_inject[bank];
      end
    end

    icm_alloc_slice u_slice (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .hold        (hold_copy),
      .restart     (run_copy),
      .alloc_valid (alloc_valid[bank]),
      .alloc_index (alloc_index[8*bank +: 8]),
      .alloc_take  (alloc_take[bank]),
      .rel_valid   (rel_valid[bank]),
      .rel_index   (rel_index[8*bank +: 8]),
      .all_free    (slice_all_free[bank]),
      .drained     (slice_drained[bank]),
      .bist_run    (run_copy),
      .bist_inject (inject_copy),
      .bist_done   (slice_done[bank]),
      .bist_fail   (slice_fail[bank])
    );
  end

  // status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      all_free <= 1'b0;
      drained <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= 8'd0;
    end else begin
      all_free <= &slice_all_free;
      drained <= &slice_drained;
      bist_done <= &slice_done;
      bist_fail <= slice_fail;
    end
  end

endmodule
