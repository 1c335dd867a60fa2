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

  output logic [$clog2(DEPTH):0] pending,
  output logic        empty,
  output logic [4:0]  push_sequence,
  output logic [4:0]  land_sequence,

  input  logic [7:0]  lookup_address,
  input  logic [30:0] sram_word,
  output logic [30:0] merged_word,
  output logic [2:0]  merged_groups
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);

  // field groups of a link word: [0] next, [1] previous, [2] the rest
  localparam logic [30:0] GROUP_NEXT = 31'h0000_03ff;
  localparam logic [30:0] GROUP_PREVIOUS = 31'h0007_fc00;
  localparam logic [30:0] GROUP_REST = 31'h7ff8_0000;

  logic [7:0]  entry_address [DEPTH];
  logic [2:0]  entry_groups [DEPTH];
  // entries hold no parity bits; a queued word's parity is made again on its way out
  logic [27:0] entry_word [DEPTH];

  // an entry stays stored for two edges after it leaves for the SRAM, so a read
  // made before it landed still finds it
  logic [POINTER_WIDTH:0] write_pointer;
  logic [POINTER_WIDTH:0] read_pointer;
  logic [POINTER_WIDTH:0] flight_pointer;
  logic [POINTER_WIDTH:0] free_pointer;
  logic                   flight_valid;
  logic [POINTER_WIDTH:0] occupied;

  logic [DEPTH-1:0] stored;

  // the parity bits of a queued group are left zero, and the bank checks
  // parity only on groups read from the SRAM
  function automatic logic [30:0] unpack_bare(input logic [27:0] stored_word);
    return {1'b0, stored_word[27:17], 1'b0, stored_word[16:9], 1'b0, stored_word[8:0]};
  endfunction

  function automatic logic [30:0] unpack(input logic [27:0] stored_word);
    return {^stored_word[27:17], stored_word[27:17], ^stored_word[16:9], stored_word[16:9],
            ^stored_word[8:0], stored_word[8:0]};
  endfunction
  logic [POINTER_WIDTH-1:0] entry_age [DEPTH];
  logic [DEPTH-1:0] age_order [DEPTH];
  logic [DEPTH-1:0] select [3];
  logic [DEPTH-1:0] select_next [3];

  assign occupied = write_pointer - free_pointer;
  assign head_valid = pending != '0;
  assign head_address = entry_address[read_pointer[POINTER_WIDTH-1:0]];
  assign head_groups = entry_groups[read_pointer[POINTER_WIDTH-1:0]];
  assign head_word = unpack(entry_word[read_pointer[POINTER_WIDTH-1:0]]);
  assign empty = !head_valid && !flight_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      flight_pointer <= '0;
      free_pointer <= '0;
      flight_valid <= 1'b0;
      pending <= '0;
      push_sequence <= 5'd0;
      land_sequence <= 5'd0;
    end else if (clear) begin
      write_pointer <= '0;
      read_pointer <= '0;
      flight_pointer <= '0;
      free_pointer <= '0;
      flight_valid <= 1'b0;
      pending <= '0;
      push_sequence <= 5'd0;
      land_sequence <= 5'd0;
    end else begin
      write_pointer <= write_pointer + (POINTER_WIDTH+1)'(push_first) + (POINTER_WIDTH+1)'(push_second);
      // kept as a count, since the bank's issue decision starts from it
      pending <= pending + (POINTER_WIDTH+1)'(push_first) + (POINTER_WIDTH+1)'(push_second)
                 - (POINTER_WIDTH+1)'(pop);
      read_pointer <= read_pointer + (POINTER_WIDTH+1)'(pop);
      flight_pointer <= read_pointer;
      free_pointer <= flight_pointer;
      flight_valid <= pop;
      push_sequence <= push_sequence + 5'(push_first) + 5'(push_second);
      land_sequence <= land_sequence + 5'(flight_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (push_first) begin
      entry_address[write_pointer[POINTER_WIDTH-1:0]] <= push_first_address;
      entry_groups[write_pointer[POINTER_WIDTH-1:0]] <= push_first_groups;
      entry_word[write_pointer[POINTER_WIDTH-1:0]] <= {push_first_word[29:19], push_first_word[17:10], push_first_word[8:0]};
    end
    if (push_second) begin
      entry_address[POINTER_WIDTH'(write_pointer + 1'b1)] <= push_second_address;
      entry_groups[POINTER_WIDTH'(write_pointer + 1'b1)] <= push_second_groups;
      entry_word[POINTER_WIDTH'(write_pointer + 1'b1)] <= {push_second_word[29:19], push_second_word[17:10], push_second_word[8:0]};
    end
  end

  // entry ages, counted from the oldest stored entry
  // They are kept unsigned, because a signed age from four places on ranks the newest
  // entries below the oldest and the merge then takes a stale write.
  for (genvar i = 0; i < DEPTH; i++) begin : g_age
    assign entry_age[i] = POINTER_WIDTH'(i) - free_pointer[POINTER_WIDTH-1:0];
  end

  // newest stored write per field group, chosen in the read's second cycle;
  // no push falls on the edge that ends that cycle, so the choice still holds in the forming cycle
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      stored[i] = entry_age[i] < occupied[POINTER_WIDTH-1:0] || occupied[POINTER_WIDTH];
      for (int j = 0; j < DEPTH; j++)
        age_order[i][j] = entry_age[i] > entry_age[j];
    end
    for (int g = 0; g < 3; g++) begin
      logic [DEPTH-1:0] match;

      for (int i = 0; i < DEPTH; i++)
        match[i] = stored[i] && entry_groups[i][g] && entry_address[i] == lookup_address;
      for (int i = 0; i < DEPTH; i++)
        select_next[g][i] = match[i] && (match & age_order[i]) == (match & ~(DEPTH'(1) << i));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int g = 0; g < 3; g++)
        select[g] <= '0;
    end else begin
      for (int g = 0; g < 3; g++)
        select[g] <= select_next[g];
    end
  end

  always_comb begin
    logic [30:0] group_mask;
    logic [30:0] queued;

    merged_word = sram_word;
    for (int g = 0; g < 3; g++) begin
      group_mask = g == 0 ? GROUP_NEXT : g == 1 ? GROUP_PREVIOUS : GROUP_REST;
      queued = '0;
      for (int i = 0; i < DEPTH; i++) begin
        if (select[g][i])
          queued = queued | unpack_bare(entry_word[i]);
      end
      if (select[g] != '0)
        merged_word = (merged_word & ~group_mask) | (queued & group_mask);
    end
  end

  for (genvar g = 0; g < 3; g++) begin : g_merged
    assign merged_groups[g] = select[g] != '0;
  end

  never_overflows : assert property (
    @(posedge clk) disable iff (!rst_n)
    32'(occupied) + 32'(push_first) + 32'(push_second) <= DEPTH
  );

  pending_matches_pointers : assert property (
    @(posedge clk) disable iff (!rst_n)
    pending == write_pointer - read_pointer
  );

  // the entry pushed last ranks above every other stored entry
  newest_ranks_first : assert property (
    @(posedge clk) disable iff (!rst_n)
    occupied == '0
    || ((age_order[POINTER_WIDTH'(write_pointer - 1'b1)] | (DEPTH'(1) << POINTER_WIDTH'(write_pointer - 1'b1)))
        & stored) == stored
  );

  pop_only_when_pending : assert property (
    @(posedge clk) disable iff (!rst_n)
    !pop || pending != '0
  );

endmodule
