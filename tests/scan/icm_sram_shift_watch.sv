`timescale 1ns/1ps

package icm_sram_shift_watch_pkg;
  string watched [$];
  int    faults [string];
  int    first_fault [string];
  int    last_fault [string];
  int    first_high [string];

  // verdict of every watched macro, and the number of failures
  function automatic int report(input int expected);
    int failures = 0;
    $display("SRAM macros watched: %0d of %0d", watched.size(), expected);
    if (watched.size() != expected) begin
      failures++;
      $display("SCAN FAIL %0d SRAM macros watched, %0d expected", watched.size(), expected);
    end
    foreach (watched[index]) begin
      automatic string name = watched[index];
      if (faults[name] == 0)
        $display("sram %s: enables low in all shift cycles", name);
      else begin
        failures++;
        $display("SCAN FAIL %s: %0d faulty shift cycles, cycle %0d to %0d, %s", name, faults[name], first_fault[name],
                 last_fault[name], first_high.exists(name) ? $sformatf("known high from cycle %0d", first_high[name]) : "unknown only");
      end
    end
    return failures;
  endfunction
endpackage

// Bound into every SRAM macro of a gate-level netlist. An X on an enable counts as high, because
// the macro may then access the array as well.
module icm_sram_shift_watch (
  input logic clk,
  input logic scan_en,
  input logic men,
  input logic bist_men,
  input logic bist_en
);
  import icm_sram_shift_watch_pkg::*;

  localparam int SHOWN = 3;

  string name;
  int    cycle = 0;
  int    shown = 0;
  logic  enabled;
  logic  high;
  logic  was_enabled = 1'b0;
  logic  was_high = 1'b0;
  logic  last_men;
  logic  last_bist_men;
  logic  last_bist_en;
  logic  changed = 1'b0;

  initial begin
    name = $sformatf("%m");
    for (int last = name.len() - 1; last > 0; last--)
      if (name[last] == ".") begin
        name = name.substr(0, last - 1);
        break;
      end
    watched.push_back(name);
    faults[name] = 0;
  end

  // Faults count once a cycle. The first one is shown, then the first few with an enable known high.
  function automatic void fault(input string text, input logic known);
    if (faults[name] == 0)
      first_fault[name] = cycle;
    if (known && !first_high.exists(name))
      first_high[name] = cycle;
    if (faults[name] == 0 || last_fault[name] != cycle)
      faults[name]++;
    last_fault[name] = cycle;
    if (faults[name] == 1 || (known && shown < SHOWN)) begin
      $display("SCAN FAIL %s cycle %0d: %s", name, cycle, text);
      shown += known;
    end
  endfunction

  // The enables are sampled mid-cycle, as the macro reads them at the next rising edge, because with
  // zero-delay cells that edge races the enable flip-flops.
  always @(negedge clk) begin
    cycle++;
    enabled = men !== 1'b0 || bist_men !== 1'b0;
    high = men === 1'b1 || bist_men === 1'b1;

    if (scan_en !== 1'b0 && enabled)
      fault($sformatf("A_MEN %b A_BIST_MEN %b while scan_en is high", men, bist_men), high);

    // no access in the cycle before, the cycle of or the cycle after a change of A_BIST_EN
    if (cycle > 1 && bist_en !== last_bist_en && (enabled || was_enabled))
      fault($sformatf("A_BIST_EN %b to %b with A_MEN %b to %b, A_BIST_MEN %b to %b", last_bist_en, bist_en,
                      last_men, men, last_bist_men, bist_men), high || was_high);
    else if (changed && enabled)
      fault($sformatf("A_MEN %b A_BIST_MEN %b in the cycle after A_BIST_EN changed", men, bist_men), high);

    changed = cycle > 1 && bist_en !== last_bist_en;
    last_men = men;
    last_bist_men = bist_men;
    last_bist_en = bist_en;
    was_enabled = enabled;
    was_high = high;
  end
endmodule
