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
  output logic [1:0]  new_entries,
  output logic [4:0]  land_sequence,

  input  logic [7:0]  lookup_address,
  input  logic [30:0] sram_word,
  output logic [30:0] merged_word,
  output logic [2:0]  merged_groups
);

  /* verilator inline_module */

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

  // coalescing
  logic [DEPTH-1:0] waiting;
  logic [DEPTH-1:0] first_address_match;
  logic [DEPTH-1:0] second_address_match;
  logic             first_merges;
  logic             second_joins;
  logic             second_merges;
  logic             first_new;
  logic             second_new;
  logic [POINTER_WIDTH-1:0] first_entry;
  logic [POINTER_WIDTH-1:0] second_entry;
  logic [DEPTH-1:0] first_hit;
  logic [DEPTH-1:0] second_hit;
  logic [DEPTH-1:0] allocated;
  logic [2:0]       next_groups [DEPTH];
  logic [27:0]      next_word [DEPTH];

  // the parity bits of a queued group are left zero, and the bank checks
  // parity only on groups read from the SRAM
  function automatic logic [30:0] unpack_bare(input logic [27:0] stored_word);
    return {1'b0, stored_word[27:17], 1'b0, stored_word[16:9], 1'b0, stored_word[8:0]};
  endfunction

  function automatic logic [30:0] unpack(input logic [27:0] stored_word);
    return {^stored_word[27:17], stored_word[27:17], ^stored_word[16:9], stored_word[16:9],
            ^stored_word[8:0], stored_word[8:0]};
  endfunction

  function automatic logic [27:0] merge_groups(input logic [27:0] old_word, input logic [27:0] new_word,
                                               input logic [2:0] groups);
    logic [27:0] mask;

    mask = {{11{groups[2]}}, {8{groups[1]}}, {9{groups[0]}}};
    return (old_word & ~mask) | (new_word & mask);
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
      write_pointer <= write_pointer + (POINTER_WIDTH+1)'(new_entries);
      // kept as a count, since the bank's issue decision starts from it
      pending <= pending + (POINTER_WIDTH+1)'(new_entries) - (POINTER_WIDTH+1)'(pop);
      read_pointer <= read_pointer + (POINTER_WIDTH+1)'(pop);
      flight_pointer <= read_pointer;
      free_pointer <= flight_pointer;
      flight_valid <= pop;
      push_sequence <= push_sequence + 5'(new_entries);
      land_sequence <= land_sequence + 5'(flight_valid);
    end
  end

  // Merge candidates are the entries still waiting, less the head. Pushes come only in the
  // forming cycle, where no link read is issued, so the head leaves at the same edge and is
  // never merged into. Waiting entries thus hold distinct addresses and at most one matches.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      logic [POINTER_WIDTH-1:0] offset;

      offset = POINTER_WIDTH'(i) - read_pointer[POINTER_WIDTH-1:0];
      waiting[i] = offset != '0 && (offset < pending[POINTER_WIDTH-1:0] || pending[POINTER_WIDTH]);
      first_address_match[i] = waiting[i] && entry_address[i] == push_first_address;
      second_address_match[i] = waiting[i] && entry_address[i] == push_second_address;
    end
  end

  assign first_merges = push_first && first_address_match != '0;
  assign second_joins = push_second && push_first && push_second_address == push_first_address;
  assign second_merges = push_second && !second_joins && second_address_match != '0;
  assign first_new = push_first && !first_merges;
  assign second_new = push_second && !second_joins && !second_merges;
  assign new_entries = 2'(first_new) + 2'(second_new);
  assign first_entry = write_pointer[POINTER_WIDTH-1:0];
  assign second_entry = POINTER_WIDTH'(write_pointer + (POINTER_WIDTH+1)'(first_new));

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      allocated[i] = (first_new && POINTER_WIDTH'(i) == first_entry)
                     || (second_new && POINTER_WIDTH'(i) == second_entry);
      first_hit[i] = (first_new && POINTER_WIDTH'(i) == first_entry) || (first_merges && first_address_match[i]);
      second_hit[i] = (second_new && POINTER_WIDTH'(i) == second_entry)
                      || (second_merges && second_address_match[i]) || (second_joins && first_hit[i]);
    end
  end

  // a new entry starts from no groups, a merged one keeps its own and takes the pushed
  // groups over them, the second push last
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      next_groups[i] = allocated[i] ? 3'b000 : entry_groups[i];
      next_word[i] = entry_word[i];
      if (first_hit[i]) begin
        next_groups[i] = next_groups[i] | push_first_groups;
        next_word[i] = merge_groups(next_word[i], {push_first_word[29:19], push_first_word[17:10], push_first_word[8:0]},
                                    push_first_groups);
      end
      if (second_hit[i]) begin
        next_groups[i] = next_groups[i] | push_second_groups;
        next_word[i] = merge_groups(next_word[i], {push_second_word[29:19], push_second_word[17:10], push_second_word[8:0]},
                                    push_second_groups);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (allocated[i])
        entry_address[i] <= first_new && POINTER_WIDTH'(i) == first_entry ? push_first_address
                                                                             : push_second_address;
      if (first_hit[i] || second_hit[i]) begin
        entry_groups[i] <= next_groups[i];
        entry_word[i] <= next_word[i];
      end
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

  // coalescing rests on the head leaving at every push
  head_leaves_at_push : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(push_first || push_second) || clear || pop == head_valid
  );

  // assertion terms, a bit for each entry
  // No two waiting entries hold one word, so that a push merges into one entry at most. The push addresses are
  // not read for it, because they are unknown on idle cycles in four-state simulation. An entry that left, or
  // leaves at this edge, takes no merge.
  logic [DEPTH-1:0] waiting_duplicate;
  logic [DEPTH-1:0] merged_after_leaving;
  logic [DEPTH-1:0] groups_shrunk;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      logic left;

      waiting_duplicate[i] = 1'b0;
      for (int j = i + 1; j < DEPTH; j++)
        waiting_duplicate[i] = waiting_duplicate[i]
                               || (waiting[i] && waiting[j] && entry_address[i] == entry_address[j]);
      left = (stored[i] && entry_age[i] < POINTER_WIDTH'(occupied - pending))
             || (pop && POINTER_WIDTH'(i) == read_pointer[POINTER_WIDTH-1:0]);
      merged_after_leaving[i] = left && (first_merges && first_address_match[i]
                                         || second_merges && second_address_match[i]);
      groups_shrunk[i] = waiting[i] && (first_hit[i] || second_hit[i])
                         && (next_groups[i] & entry_groups[i]) != entry_groups[i];
    end
  end

  waiting_addresses_distinct : assert property (
    @(posedge clk) disable iff (!rst_n)
    waiting_duplicate == '0
  );

  merged_entry_not_left : assert property (
    @(posedge clk) disable iff (!rst_n)
    merged_after_leaving == '0
  );

  groups_only_grow : assert property (
    @(posedge clk) disable iff (!rst_n)
    groups_shrunk == '0
  );

  // every entry counted at its push lands, so the landing count catches up with it
  landing_within_pushes : assert property (
    @(posedge clk) disable iff (!rst_n)
    5'(push_sequence - land_sequence) <= 5'(DEPTH) && (!empty || push_sequence == land_sequence)
  );

  pop_only_when_pending : assert property (
    @(posedge clk) disable iff (!rst_n)
    !pop || pending != '0
  );

endmodule
