module icm_link_wq #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  input  logic        push_first,
  input  logic [7:0]  push_first_address,
  input  logic [2:0]  push_first_groups,
  input  logic [30:0] push_first_word,
  input  logic        push_second,
  input  logic [7:0]  push_second_address,
  input  logic [2:0]  push_second_groups,
  input  logic [30:0] push_second_word,

  output logic        head_valid,
  output logic [7:0]  head_address,
  output logic [2:0]  head_groups,
  output logic [30:0] head_word,
  input  logic        pop,

  output logic [$clog2(DEPTH+1)-1:0] count,
  output logic        empty,
  output logic [4:0]  push_sequence,
  output logic [4:0]  land_sequence,

  input  logic [7:0]  lookup_address,
  input  logic [30:0] sram_word,
  output logic [30:0] merged_word
);

  localparam int COUNT_WIDTH = $clog2(DEPTH+1);

  // field groups of a link word: [0] next, [1] previous, [2] the rest
  localparam logic [30:0] GROUP_NEXT = 31'h0000_03ff;
  localparam logic [30:0] GROUP_PREVIOUS = 31'h0007_fc00;
  localparam logic [30:0] GROUP_REST = 31'h7ff8_0000;

  logic [7:0]  entry_address [DEPTH];
  logic [2:0]  entry_groups [DEPTH];
  logic [30:0] entry_word [DEPTH];
  logic [COUNT_WIDTH-1:0] stored;

  logic        flight_valid;
  logic [7:0]  flight_address;
  logic [2:0]  flight_groups;
  logic [30:0] flight_word;
  logic [2:0]  landed_groups;
  logic [30:0] landed_word;

  logic [DEPTH-1:0] entry_match;
  logic             flight_match;
  logic             landed_match;
  logic [DEPTH-1:0] entry_match_next;

  logic [COUNT_WIDTH-1:0] base;
  logic [COUNT_WIDTH-1:0] stored_next;

  assign head_valid = stored != '0;
  assign head_address = entry_address[0];
  assign head_groups = entry_groups[0];
  assign head_word = entry_word[0];
  assign count = stored;
  assign empty = stored == '0 && !flight_valid;

  // shift on pop, append up to two at the tail
  always_comb begin
    base = stored - COUNT_WIDTH'(pop);
    stored_next = base + COUNT_WIDTH'(push_first) + COUNT_WIDTH'(push_second);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored <= '0;
      flight_valid <= 1'b0;
      push_sequence <= 5'd0;
      land_sequence <= 5'd0;
    end else if (clear) begin
      stored <= '0;
      flight_valid <= 1'b0;
      push_sequence <= 5'd0;
      land_sequence <= 5'd0;
    end else begin
      stored <= stored_next;
      flight_valid <= pop;
      push_sequence <= push_sequence + 5'(push_first) + 5'(push_second);
      land_sequence <= land_sequence + 5'(flight_valid);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push_first && COUNT_WIDTH'(i) == base) begin
        entry_address[i] <= push_first_address;
        entry_groups[i] <= push_first_groups;
        entry_word[i] <= push_first_word;
      end else if (push_second && COUNT_WIDTH'(i) == base + COUNT_WIDTH'(push_first)) begin
        entry_address[i] <= push_second_address;
        entry_groups[i] <= push_second_groups;
        entry_word[i] <= push_second_word;
      end else if (pop && i < DEPTH - 1) begin
        entry_address[i] <= entry_address[i+1];
        entry_groups[i] <= entry_groups[i+1];
        entry_word[i] <= entry_word[i+1];
      end
    end
    if (pop) begin
      flight_address <= entry_address[0];
      flight_groups <= entry_groups[0];
      flight_word <= entry_word[0];
    end
    landed_groups <= flight_groups;
    landed_word <= flight_word;
  end

  // address matches against the read in its second cycle, registered for the forming cycle
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (pop && i < DEPTH - 1)
        entry_match_next[i] = COUNT_WIDTH'(i + 1) < stored && entry_address[i+1] == lookup_address;
      else if (pop)
        entry_match_next[i] = 1'b0;
      else
        entry_match_next[i] = COUNT_WIDTH'(i) < stored && entry_address[i] == lookup_address;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_match <= '0;
      flight_match <= 1'b0;
      landed_match <= 1'b0;
    end else begin
      entry_match <= entry_match_next;
      flight_match <= pop && entry_address[0] == lookup_address;
      landed_match <= flight_valid && flight_address == lookup_address;
    end
  end

  // newest write first, per field group
  always_comb begin
    logic [30:0] group_mask;
    logic [30:0] taken;

    merged_word = sram_word;
    taken = '0;
    for (int g = 0; g < 3; g++) begin
      group_mask = g == 0 ? GROUP_NEXT : g == 1 ? GROUP_PREVIOUS : GROUP_REST;
      for (int i = DEPTH - 1; i >= 0; i--) begin
        if (entry_match[i] && entry_groups[i][g] && (taken & group_mask) == '0) begin
          merged_word = (merged_word & ~group_mask) | (entry_word[i] & group_mask);
          taken = taken | group_mask;
        end
      end
      if (flight_match && flight_groups[g] && (taken & group_mask) == '0) begin
        merged_word = (merged_word & ~group_mask) | (flight_word & group_mask);
        taken = taken | group_mask;
      end
      if (landed_match && landed_groups[g] && (taken & group_mask) == '0) begin
        merged_word = (merged_word & ~group_mask) | (landed_word & group_mask);
        taken = taken | group_mask;
      end
    end
  end

  never_overflows : assert property (
    @(posedge clk) disable iff (!rst_n)
    32'(stored) - 32'(pop) + 32'(push_first) + 32'(push_second) <= DEPTH
  );

  pop_only_when_stored : assert property (
    @(posedge clk) disable iff (!rst_n)
    !pop || stored != '0
  );

endmodule
