module icm_alloc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        hold,
  input  logic        restart,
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

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    icm_alloc_slice u_slice (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .hold        (hold),
      .restart     (restart),
      .alloc_valid (alloc_valid[bank]),
      .alloc_index (alloc_index[8*bank +: 8]),
      .alloc_take  (alloc_take[bank]),
      .rel_valid   (rel_valid[bank]),
      .rel_index   (rel_index[8*bank +: 8]),
      .all_free    (slice_all_free[bank]),
      .drained     (slice_drained[bank]),
      .bist_run    (bist_run),
      .bist_inject (bist_inject[bank]),
      .bist_done   (slice_done[bank]),
      .bist_fail   (bist_fail[bank])
    );
  end

  assign all_free = &slice_all_free;
  assign drained = &slice_drained;
  assign bist_done = &slice_done;

endmodule
