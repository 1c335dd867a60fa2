module icm_wheel (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       clear,
  input  logic       cfg_tick,
  input  logic       walk_turn,

  input  logic [7:0] key_index,
  output logic       key_head,
  output logic       key_successor,
  output logic [5:0] key_slot,
  output logic       key_next_valid,
  output logic [7:0] key_next_index,

  input  logic [9:0] place_ticks,
  output logic [5:0] place_slot,
  output logic [4:0] place_residual,

  output logic       tick_waiting,
  output logic       walk_cascade,
  output logic       walk_timeout,
  output logic [5:0] walk_slot,
  output logic       walk_head_valid,
  output logic [7:0] walk_head_index,
  output logic       walk_next_valid,
  output logic [7:0] walk_next_index,
  output logic [4:0] walk_residual,
  input  logic       tick_take,
  input  logic       tick_apply,
  input  logic       steps_in_flight,

  input  logic [5:0] read_slot,
  output logic       read_head_valid,
  output logic [7:0] read_head_index,
  output logic       read_next_valid,
  output logic [7:0] read_next_index,
  output logic [4:0] read_residual,
  input  logic       target_read,
  input  logic [4:0] read_target,
  output logic       target_head_valid,
  output logic [7:0] target_head_index,
  output logic       target_next_valid,
  output logic [7:0] target_next_index,

  input  logic       write_enable,
  input  logic [5:0] write_slot,
  input  logic       write_head_valid,
  input  logic [7:0] write_head_index,
  input  logic       write_next_valid,
  input  logic [7:0] write_next_index,
  input  logic [4:0] write_residual,
  input  logic       write_target_enable,
  input  logic [4:0] write_target,
  input  logic [7:0] write_target_head_index,
  input  logic       write_target_next_valid,
  input  logic [7:0] write_target_next_index
);

  /* verilator inline_module */

  localparam int SLOTS = 64;

  typedef enum logic [1:0] {
    WALK_IDLE,
    WALK_CASCADE,
    WALK_TIMEOUT
  } walk_t;

  logic       head_valid [SLOTS];
  logic [7:0] head_index [SLOTS];
  logic [7:0] next_index [SLOTS];
  logic [4:0] residual [SLOTS/2];

  logic [SLOTS-1:0] head_match;
  logic [SLOTS-1:0] next_match;
  logic [SLOTS-1:0] slot_enable;
  logic [SLOTS-1:0] slot_clk;

  walk_t      walk_state;
  logic [9:0] tick_count;
  logic [9:0] tick_pending;
  logic [9:0] expiry;
  logic [9:0] walk_tick;
  logic       walk_cascade_next;
  logic [5:0] walk_read_slot;
  logic [5:0] port_slot;
  logic       port_head_valid;
  logic [7:0] port_head_index;
  logic       port_next_valid;
  logic [7:0] port_next_index;
  logic [4:0] port_residual;
  logic       walk_hit;
  logic       target_bypass;

  // lookup of one tag against every head and successor
  // A slot without a successor holds its head in the successor field, so a
  // successor match also needs the head to differ from the key.
  always_comb begin
    key_head = 1'b0;
    key_successor = 1'b0;
    key_slot = 6'd0;
    key_next_valid = 1'b0;
    key_next_index = 8'd0;
    for (int s = 0; s < SLOTS; s++) begin
      head_match[s] = head_valid[s] && head_index[s] == key_index;
      next_match[s] = head_valid[s] && next_index[s] == key_index && head_index[s] != key_index;
      key_head = key_head | head_match[s];
      key_successor = key_successor | next_match[s];
      if (head_match[s] || next_match[s])
        key_slot = key_slot | 6'(s);
      if (head_match[s]) begin
        key_next_index = key_next_index | next_index[s];
      end
    end
    key_next_valid = key_head && key_next_index != key_index;
  end

  // placement of a new tag
  always_comb begin
    expiry = tick_count + place_ticks;
    if (place_ticks <= 10'd32) begin
      place_slot = {1'b0, expiry[4:0]};
      place_residual = 5'd0;
    end else begin
      place_slot = {1'b1, expiry[9:5]};
      place_residual = expiry[4:0];
    end
  end

  // walk sequencing
  assign tick_waiting = tick_pending != 10'd0;
  assign walk_cascade = walk_state == WALK_CASCADE;
  assign walk_timeout = walk_state == WALK_TIMEOUT;
  assign walk_slot = walk_cascade ? {1'b1, tick_count[9:5]} : {1'b0, tick_count[4:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_state <= WALK_IDLE;
      tick_count <= 10'd0;
      tick_pending <= 10'd0;
    end else if (clear) begin
      walk_state <= WALK_IDLE;
      tick_count <= 10'd0;
      tick_pending <= 10'd0;
    end else begin
      // Ticks held back by a stalled walk are counted up to 1,023, the longest
      // timeout, so every tag armed before the stall still expires once the
      // walk resumes. Ticks beyond that change no outcome and are not counted.
      if (cfg_tick && !tick_take && tick_pending != 10'd1023)
        tick_pending <= tick_pending + 10'd1;
      else if (tick_take && !cfg_tick)
        tick_pending <= tick_pending - 10'd1;

      if (tick_apply) begin
        tick_count <= tick_count + 10'd1;
        if (tick_count[4:0] == 5'd31)
          walk_state <= WALK_CASCADE;
        else
          walk_state <= WALK_TIMEOUT;
      end else if (!walk_turn && walk_state == WALK_CASCADE && !walk_head_valid && !steps_in_flight) begin
        walk_state <= WALK_TIMEOUT;
      end else if (!walk_turn && walk_state == WALK_TIMEOUT && !walk_head_valid && !steps_in_flight) begin
        walk_state <= WALK_IDLE;
      end
    end
  end

  // shared slot read port
  // The port serves the second cycle of an op in the issue phase and the walk
  // in the other phase. Slots are written only at the end of the walk's turn,
  // and the walk moves to another slot then only at a tick, so the walk
  // registers take the slot that the next issue cycle sees, with the write of
  // that edge bypassed into them. A cascade step in its first cycle takes the
  // walk's turn to read its target slot; the walk registers then skip a turn,
  // which is harmless because the step in flight holds the walk for a window.
  assign walk_tick = tick_apply ? tick_count + 10'd1 : tick_count;
  assign walk_cascade_next = tick_apply ? tick_count[4:0] == 5'd31 : walk_cascade;
  assign walk_read_slot = walk_cascade_next ? {1'b1, walk_tick[9:5]} : {1'b0, walk_tick[4:0]};
  assign port_slot = !walk_turn ? read_slot
                     : target_read ? {1'b0, read_target} : walk_read_slot;
  assign port_head_valid = head_valid[port_slot];
  assign port_head_index = head_index[port_slot];
  assign port_next_valid = head_valid[port_slot] && next_index[port_slot] != head_index[port_slot];
  assign port_next_index = next_index[port_slot];
  assign port_residual = port_slot[5] ? residual[port_slot[4:0]] : 5'd0;

  assign read_head_valid = port_head_valid;
  assign read_head_index = port_head_index;
  assign read_next_valid = port_next_valid;
  assign read_next_index = port_next_index;
  assign read_residual = port_residual;

  assign walk_hit = write_enable && write_slot == walk_read_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_head_valid <= 1'b0;
      walk_next_valid <= 1'b0;
    end else if (clear) begin
      walk_head_valid <= 1'b0;
      walk_next_valid <= 1'b0;
    end else if (walk_turn && !target_read) begin
      walk_head_valid <= walk_hit ? write_head_valid : port_head_valid;
      walk_next_valid <= walk_hit ? write_next_valid : port_next_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_turn && !target_read) begin
      walk_head_index <= walk_hit ? write_head_index : port_head_index;
      walk_next_index <= walk_hit ? write_next_index : port_next_index;
      walk_residual <= walk_hit && write_slot[5] ? write_residual : port_residual;
    end
  end

  // target of a cascade, with the slot write of the same edge bypassed
  assign target_bypass = write_enable && write_slot == {1'b0, read_target};
  assign target_head_valid = target_bypass ? write_head_valid : port_head_valid;
  assign target_head_index = target_bypass ? write_head_index : port_head_index;
  assign target_next_valid = target_bypass ? write_next_valid : port_next_valid;
  assign target_next_index = target_bypass ? write_next_index : port_next_index;

  // slot registers, each behind its own clock gate
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic       target_hit;
    logic       stored_head_valid;
    logic [7:0] stored_head_index;
    logic [7:0] stored_next_index;

    assign target_hit = s < SLOTS/2 && write_target_enable && write_target == 5'(s);
    assign slot_enable[s] = clear || target_hit || (write_enable && write_slot == 6'(s));

    icm_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_enable[s]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[s])
    );

    always_ff @(posedge slot_clk[s] or negedge rst_n) begin
      if (!rst_n)
        stored_head_valid <= 1'b0;
      else if (clear)
        stored_head_valid <= 1'b0;
      else if (target_hit)
        stored_head_valid <= 1'b1;
      else
        stored_head_valid <= write_head_valid;
    end

    // no reset on the indices: every write sets head, successor and residual
    // together, and a slot without a successor gets its head in both fields
    always_ff @(posedge slot_clk[s]) begin
      if (target_hit) begin
        stored_head_index <= write_target_head_index;
        stored_next_index <= write_target_next_valid ? write_target_next_index : write_target_head_index;
      end else begin
        stored_head_index <= write_head_index;
        stored_next_index <= write_next_valid ? write_next_index : write_head_index;
      end
    end

    assign head_valid[s] = stored_head_valid;
    assign head_index[s] = stored_head_index;
    assign next_index[s] = stored_next_index;

    if (s >= SLOTS/2) begin : g_residual
      logic [4:0] stored_residual;

      always_ff @(posedge slot_clk[s]) begin
        stored_residual <= write_residual;
      end

      assign residual[s - SLOTS/2] = stored_residual;
    end
  end

  // the walk registers hold the slot that the issue cycle sees
  writes_in_walk_turn : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(write_enable || write_target_enable) || walk_turn
  );

  // a cascade's form writes its level-1 slot, never the target that the next one reads
  target_read_not_targeted : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(target_read && write_target_enable)
  );

  target_never_walked : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(walk_turn && write_target_enable && {1'b0, write_target} == walk_read_slot)
  );

  // both write ports never name one slot
  write_ports_apart : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(write_enable && write_target_enable) || write_slot != {1'b0, write_target}
  );

endmodule
