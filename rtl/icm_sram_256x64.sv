module icm_sram_256x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [7:0]  addr,
  input  logic [63:0] din,
  input  logic [63:0] bmask,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_din,
  input  logic [63:0] bist_bmask,
  output logic [63:0] rdata
);

  /* verilator inline_module */

  logic [63:0] dout;
  logic        read_pending;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (bmask),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   (bist_bmask)
  );

  // read capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_pending <= 1'b0;
    else
      read_pending <= bist_en ? bist_men && bist_ren : men && ren;
  end

  always_ff @(posedge clk) begin
    if (read_pending)
      rdata <= dout;
  end

  // The macro forbids any access in the cycle before and the cycle after a
  // change of A_BIST_EN, so both enables must be low at both edges.
  bist_switch_idle : assert property (
    @(posedge clk) disable iff (!rst_n)
    bist_en == $past(bist_en) || !(men || bist_men || $past(men) || $past(bist_men))
  );

endmodule
