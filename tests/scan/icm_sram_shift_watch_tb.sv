`timescale 1ns/1ps

module icm_macro_stub (
  input logic A_CLK,
  input logic A_MEN,
  input logic A_BIST_MEN,
  input logic A_BIST_EN
);
endmodule

// The enables of three stub macros around changes of A_BIST_EN outside shift, where only the
// change rule applies: one is enabled in the cycle before a change, one in the cycle after, and
// one never.
module icm_sram_shift_watch_tb;
  logic clk = 1'b0;
  logic scan_en = 1'b0;
  logic men = 1'b0;
  logic bist_men = 1'b0;
  logic bist_en = 1'b0;
  int   failures;

  always #20 clk = ~clk;

  icm_macro_stub u_before (.A_CLK (clk), .A_MEN (men), .A_BIST_MEN (1'b0), .A_BIST_EN (bist_en));
  icm_macro_stub u_after (.A_CLK (clk), .A_MEN (1'b0), .A_BIST_MEN (bist_men), .A_BIST_EN (bist_en));
  icm_macro_stub u_idle (.A_CLK (clk), .A_MEN (1'b0), .A_BIST_MEN (1'b0), .A_BIST_EN (bist_en));

  bind icm_macro_stub icm_sram_shift_watch u_shift_watch (
    .clk (A_CLK), .scan_en (icm_sram_shift_watch_tb.scan_en), .men (A_MEN), .bist_men (A_BIST_MEN), .bist_en (A_BIST_EN));

  initial begin
    repeat (3) @(posedge clk);
    men = 1'b1;
    @(posedge clk);
    men = 1'b0;
    bist_en = 1'b1;

    repeat (3) @(posedge clk);
    bist_en = 1'b0;
    @(posedge clk);
    bist_men = 1'b1;
    @(posedge clk);
    bist_men = 1'b0;

    repeat (3) @(posedge clk);
    failures = icm_sram_shift_watch_pkg::report(3);
    if (failures == 2 && icm_sram_shift_watch_pkg::faults["icm_sram_shift_watch_tb.u_idle"] == 0)
      $display("WATCH PASS the enabled stubs fail and the idle one passes");
    else
      $error("WATCH FAIL %0d stubs failed, 2 expected", failures);
    $finish;
  end
endmodule
