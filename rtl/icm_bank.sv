module icm_bank
  import icm_pkg::*;
#(
  parameter logic BANK = 1'b0,
  parameter int   WRITE_QUEUE_DEPTH = 8,
  parameter int   FILL_THRESHOLD = 5,
  parameter int   RELEASE_DEPTH = 6
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic                               window_phase,

  input  logic [REQUESTERS-1:0]              head_valid,
  input  logic [REQUESTERS*PACKED_WIDTH-1:0] head_data,
  output logic [REQUESTERS-1:0]              pop,

  input  logic [79:0]                        cfg_class_ticks,
  input  logic                               cfg_tick,
  input  logic [1:0]                         cfg_epoch,
  input  logic [31:0]                        cfg_status,

  input  logic                               hold,
  output logic                               drained,
  input  logic                               bist_run,
  input  logic [1:0]                         bist_inject,
  output logic                               bist_done,
  output logic [1:0]                         bist_fail,
  output logic                               init_done,

  input  logic                               alloc_valid,
  input  logic [7:0]                         alloc_index,
  output logic                               alloc_take,
  output logic                               rel_valid,
  output logic [7:0]                         rel_index,

  input  logic                               rsp_allow,
  output logic                               rsp_valid,
  output logic [RSP_WIDTH-1:0]               rsp_data
);

  /* verilator inline_module */

  typedef enum logic [1:0] {
    KIND_REQUEST,
    KIND_TICK,
    KIND_TIMEOUT,
    KIND_CASCADE
  } kind_t;

  typedef enum logic [1:0] {
    INIT_SWEEP,
    INIT_READY,
    INIT_BIST,
    INIT_GAP
  } init_t;

  typedef struct packed {
    logic       valid;
    kind_t      kind;
    logic [3:0] opcode;
    logic [3:0] requester;
    logic [7:0] index;
    logic       context_read;
    logic       allocated;
    logic       link_read;
    logic [7:0] link_index;
    logic       head;
    logic       successor;
    logic       late_successor;
    logic       forward;
    logic       link_bad;
    logic [5:0] slot;
    logic [4:0] residual;
    logic [4:0] target;
    logic [1:0] writes;
    logic       releases;
    logic [2:0] generation;
    logic       epoch_bad;
  } stage_t;

  // link word: [7:0] next, [8] next valid, [9] parity of next,
  // [17:10] previous, [18] parity of previous,
  // [23:19] residual, [28:24] slot, [29] level, [30] parity of the rest
  localparam logic [2:0] GROUPS_NEXT = 3'b001;
  localparam logic [2:0] GROUPS_PREVIOUS = 3'b010;
  localparam logic [2:0] GROUPS_ALL = 3'b111;

  localparam int COUNT_WIDTH = $clog2(WRITE_QUEUE_DEPTH) + 1;

  // The whole queue is counted as space. An op's writes are pushed three edges after
  // its issue, and by then every entry that was in flight at the issue has been freed
  // while every entry that leaves in between is still stored, so the pending count and
  // the writes of the op one window ahead bound the entries the push finds. A push merged
  // into a waiting entry takes none, so the bound still holds.
  localparam int WRITE_SPACE = WRITE_QUEUE_DEPTH;
  localparam int RELEASE_WIDTH = $clog2(RELEASE_DEPTH + 1);

  function automatic logic [30:0] link_word(
    input logic       next_valid,
    input logic [7:0] next_index,
    input logic [7:0] previous_index,
    input logic [5:0] slot,
    input logic [4:0] residual
  );
    logic [30:0] word;

    // a slot's successor index is left undefined while its valid bit is low,
    // so it is zeroed before it enters the word and its parity
    word[7:0] = next_valid ? next_index : 8'd0;
    word[8] = next_valid;
    word[9] = ^{next_valid, word[7:0]};
    word[17:10] = previous_index;
    word[18] = ^previous_index;
    word[23:19] = residual;
    word[28:24] = slot[4:0];
    word[29] = slot[5];
    word[30] = ^{slot, residual};
    return word;
  endfunction

  function automatic logic [63:0] with_parity(input logic [62:0] fields);
    return {^fields, fields};
  endfunction

  // head decode
  logic [3:0] head_opcode [REQUESTERS];
  logic [7:0] head_index [REQUESTERS];
  logic [REQUESTERS-1:0] head_new;
  logic [REQUESTERS-1:0] head_unlink;
  logic [REQUESTERS-1:0] head_tagged;
  logic [REQUESTERS-1:0] head_release;
  logic [REQUESTERS-1:0] head_complete;
  logic [REQUESTERS-1:0] head_same_tag;

  // pipeline
  stage_t           first;
  stage_t           second;
  stage_t           form;
  logic [REQUESTERS-1:0] first_pop;
  logic [PACKED_WIDTH-1:0] first_request;
  logic [63:0]          form_request;
  logic             last_valid;
  logic [7:0]       last_index;
  logic             affect_valid;
  logic [5:0]       affect_slot;
  logic             affect_target_valid;
  logic [4:0]       affect_target;

  // slot data read in the second cycle
  logic       slot_head_valid;
  logic [7:0] slot_head_index;
  logic       slot_next_valid;
  logic [7:0] slot_next_index;
  logic [4:0] slot_residual;
  logic       target_read;
  logic       target_head_valid;
  logic [7:0] target_head_index;
  logic       target_next_valid;
  logic [7:0] target_next_index;

  // wheel
  logic       key_head;
  logic       key_successor;
  logic [5:0] key_slot;
  logic       key_next_valid;
  logic [7:0] key_next_index;
  logic [9:0] place_ticks;
  logic [5:0] place_slot;
  logic [4:0] place_residual;
  logic       tick_waiting;
  logic       walk_cascade;
  logic       walk_timeout;
  logic [5:0] walk_slot;
  logic       walk_head_valid;
  logic [7:0] walk_head_index;
  logic       walk_next_valid;
  logic [7:0] walk_next_index;
  logic [4:0] walk_residual;
  logic       read_head_valid;
  logic [7:0] read_head_index;
  logic       read_next_valid;
  logic [7:0] read_next_index;
  logic [4:0] read_residual;
  logic       read_target_head_valid;
  logic [7:0] read_target_head_index;
  logic       read_target_next_valid;
  logic [7:0] read_target_next_index;
  logic       wheel_clear;
  logic       tick_take;
  logic       tick_apply;
  logic       steps_in_flight;
  logic       tick_in_flight;

  // arbitration
  logic [REQUESTERS-1:0] nominee_next;
  logic [REQUESTERS-1:0] nominee;
  logic [REQUESTERS-1:0] pop_other;
  logic [7:0]            lookup_index;
  logic [7:0]            nominee_key;
  logic                  nominee_head;
  logic                  nominee_successor;
  logic [5:0]            nominee_slot;
  logic                  nominee_next_valid;
  logic [7:0]            nominee_next_index;
  logic                  kept;
  logic                  written_head_hit;
  logic                  written_next_hit;
  logic                  target_head_hit;
  logic                  target_next_hit;
  logic                  current_head;
  logic                  current_successor;
  logic [5:0]            current_slot;
  logic                  current_next_valid;
  logic [7:0]            current_next_index;
  logic                  written;
  logic [5:0]            written_slot;
  logic                  written_head_valid;
  logic [7:0]            written_head_index;
  logic                  written_next_valid;
  logic [7:0]            written_next_index;
  logic                  written_target;
  logic [4:0]            written_target_slot;
  logic [7:0]            written_target_head_index;
  logic                  written_target_next_valid;
  logic [7:0]            written_target_next_index;
  logic [REQUESTERS-1:0] nominee_valid;
  logic                  nominee_affected;
  logic                  nominee_forward;
  logic                  affected_written;
  logic                  affected_target;
  logic                  affected_kept;
  logic [1:0]            nominee_writes;
  logic                  nominee_ok;
  logic                  walk_affected;
  logic                  step_request;
  logic                  step_grant;
  logic                  issue_allowed;
  logic                  new_allowed;
  logic                  write_space_none;
  logic                  write_space_one;
  logic                  write_space_two;
  logic                  release_space;
  logic                  queue_filling;
  logic [COUNT_WIDTH+1:0] write_load;
  logic                  issuing;
  logic                  nominee_link_read;
  logic [7:0]            nominee_link_index;
  logic [7:0]            read_index;
  logic                  link_read_now;
  logic                  nominee_grant;
  stage_t                issue;
  logic [11:0]           issue_request;
  logic [3:0]            picked_opcode;
  logic [7:0]            picked_index;

  // link write queue
  logic        push_first;
  logic [7:0]  push_first_address;
  logic [2:0]  push_first_groups;
  logic [30:0] push_first_word;
  logic        push_second;
  logic [7:0]  push_second_address;
  logic [2:0]  push_second_groups;
  logic [30:0] push_second_word;
  logic        queue_head_valid;
  logic [7:0]  queue_head_address;
  logic [2:0]  queue_head_groups;
  logic [30:0] queue_head_word;
  logic        queue_pop;
  logic [COUNT_WIDTH-1:0] queue_pending;
  logic        queue_empty;
  logic [4:0]  push_sequence;
  logic [1:0]  push_entries;
  logic [4:0]  land_sequence;
  logic [30:0] merged_word;
  logic [2:0]  merged_groups;

  // memories
  logic        context_men;
  logic        context_wen;
  logic        context_ren;
  logic [7:0]  context_address;
  logic [63:0] context_din;
  logic [63:0] context_rdata;
  logic        link_men;
  logic        link_wen;
  logic        link_ren;
  logic [7:0]  link_address;
  logic [31:0] link_din;
  logic [2:0]  link_groups;
  logic [31:0] link_bmask;
  logic [31:0] link_rdata;
  logic [7:0]  link_access_address;

  logic        context_bist_en;
  logic        context_bist_men;
  logic        context_bist_wen;
  logic        context_bist_ren;
  logic [7:0]  context_bist_addr;
  logic [63:0] context_bist_din;
  logic [63:0] context_bist_bmask;
  logic        context_bist_busy;
  logic        context_bist_done;
  logic        link_bist_en;
  logic        link_bist_men;
  logic        link_bist_wen;
  logic        link_bist_ren;
  logic [7:0]  link_bist_addr;
  logic [31:0] link_bist_din;
  logic [31:0] link_bist_bmask;
  logic        link_bist_busy;
  logic        link_bist_done;
  logic        context_enable;
  logic        context_bist_enable;
  logic        link_enable;
  logic        link_bist_enable;

  // initialization
  init_t      init_state;
  logic [7:0] sweep_address;
  logic       sweeping;

  // forming cycle
  logic [2:0]  context_state;
  logic [2:0]  context_generation;
  request_t    form_fields;
  logic        context_error;
  logic        link_error;
  logic        form_context_write;
  logic [63:0] form_context;
  logic        form_response;
  response_t   form_rsp;
  logic        form_release;
  logic        wheel_write;
  logic [5:0]  wheel_write_slot;
  logic        wheel_head_valid;
  logic [7:0]  wheel_head_index;
  logic        wheel_next_valid;
  logic [7:0]  wheel_next_index;
  logic [4:0]  wheel_residual;
  logic        wheel_target_write;
  logic        new_successor_valid;
  logic [7:0]  new_successor_index;
  logic        late_successor;
  logic        link_read_error;
  logic        forward_head;

  // release queue
  logic [7:0]  release_index [RELEASE_DEPTH];
  logic [4:0]  release_sequence [RELEASE_DEPTH];
  logic [RELEASE_WIDTH-1:0] release_count;
  logic        release_ready;
  logic        release_pop;

  // heads
  for (genvar r = 0; r < REQUESTERS; r++) begin : g_head
    assign head_opcode[r] = head_data[PACKED_WIDTH*r + 68 : PACKED_WIDTH*r + 65];
    assign head_index[r] = head_data[PACKED_WIDTH*r + 50 : PACKED_WIDTH*r + 43];
    assign head_new[r] = head_opcode[r] == OP_NEW;
    assign head_unlink[r] = head_opcode[r] == OP_COMPLETE || head_opcode[r] == OP_ABORT;
    assign head_tagged[r] = head_opcode[r] == OP_READ || head_opcode[r] == OP_UPDATE || head_opcode[r] == OP_RELEASE;
    assign head_release[r] = head_opcode[r] == OP_RELEASE;
    assign head_complete[r] = head_opcode[r] == OP_COMPLETE;
    assign head_same_tag[r] = last_valid && head_index[r] == last_index;
  end

  // the nominee is looked up in the cycle before issue and corrected in the issue
  // cycle by the slot writes of the edge between
  always_comb begin
    lookup_index = 8'd0;
    for (int r = 0; r < REQUESTERS; r++) begin
      if (nominee_next[r])
        lookup_index = lookup_index | head_index[r];
    end
  end

  always_ff @(posedge clk) begin
    if (!window_phase) begin
      nominee_key <= lookup_index;
      nominee_head <= key_head;
      nominee_successor <= key_successor;
      nominee_slot <= key_slot;
      nominee_next_valid <= key_next_valid;
      nominee_next_index <= key_next_index;
    end
    written <= wheel_write;
    written_slot <= wheel_write_slot;
    written_head_valid <= wheel_head_valid;
    written_head_index <= wheel_head_index;
    written_next_valid <= wheel_next_valid;
    written_next_index <= wheel_next_index;
    written_target <= wheel_target_write;
    written_target_slot <= form.target;
    written_target_head_index <= form.index;
    written_target_next_valid <= target_head_valid;
    written_target_next_index <= target_head_index;
  end

  always_comb begin
    kept = !(written && written_slot == nominee_slot)
           && !(written_target && {1'b0, written_target_slot} == nominee_slot);
    written_head_hit = written && written_head_valid && written_head_index == nominee_key;
    written_next_hit = written && written_next_valid && written_next_index == nominee_key;
    target_head_hit = written_target && written_target_head_index == nominee_key;
    target_next_hit = written_target && written_target_next_valid && written_target_next_index == nominee_key;
    current_head = written_head_hit || target_head_hit || (kept && nominee_head);
    current_successor = written_next_hit || target_next_hit || (kept && nominee_successor);

    if (written_head_hit || written_next_hit)
      current_slot = written_slot;
    else if (target_head_hit || target_next_hit)
      current_slot = {1'b0, written_target_slot};
    else
      current_slot = nominee_slot;

    if (written_head_hit) begin
      current_next_valid = written_next_valid;
      current_next_index = written_next_index;
    end else if (target_head_hit) begin
      current_next_valid = written_target_next_valid;
      current_next_index = written_target_next_index;
    end else begin
      current_next_valid = nominee_next_valid;
      current_next_index = nominee_next_index;
    end
  end

  assign nominee_valid = nominee & head_valid;

  // the op one window ahead may change the slots it names, so a head or
  // successor of those slots waits a window
  // the three candidate slots are checked in parallel with the key comparisons
  assign affected_written = (affect_valid && written_slot == affect_slot)
                            || (affect_target_valid && written_slot == {1'b0, affect_target});
  assign affected_target = (affect_valid && {1'b0, written_target_slot} == affect_slot)
                           || (affect_target_valid && written_target_slot == affect_target);
  assign affected_kept = (affect_valid && nominee_slot == affect_slot)
                         || (affect_target_valid && nominee_slot == {1'b0, affect_target});
  assign nominee_affected = (current_head || current_successor)
                            && (written_head_hit || written_next_hit ? affected_written
                                : target_head_hit || target_next_hit ? affected_target : affected_kept);
  assign walk_affected = (affect_valid && walk_slot == affect_slot)
                         || (affect_target_valid && walk_slot == {1'b0, affect_target});

  always_comb begin
    if (current_head)
      nominee_writes = 2'd0;
    else if (current_successor)
      nominee_writes = 2'd1;
    else
      nominee_writes = 2'd2;
  end

  // queue space, counting the writes of the op one window ahead
  assign write_load = (COUNT_WIDTH+2)'(queue_pending) + (COUNT_WIDTH+2)'(second.writes);
  assign write_space_one = write_load + 1 <= (COUNT_WIDTH+2)'(WRITE_SPACE);
  assign queue_filling = write_load >= (COUNT_WIDTH+2)'(FILL_THRESHOLD);
  assign release_space = (RELEASE_WIDTH+1)'(release_count) + (RELEASE_WIDTH+1)'(second.releases)
                         < (RELEASE_WIDTH+1)'(RELEASE_DEPTH);
  assign write_space_none = write_load <= (COUNT_WIDTH+2)'(WRITE_SPACE);
  assign write_space_two = write_load + 2 <= (COUNT_WIDTH+2)'(WRITE_SPACE);
  // The op one window ahead reads the nominee's word, so it takes out the head in front of
  // the nominee or is itself a forwarded removal just ahead of it. The nominee goes anyway,
  // and its first cycle sends its read to the successor that this word names.
  assign nominee_forward = second.valid && second.link_read && (second.head || second.forward)
                           && second.link_index == nominee_key && current_successor && !current_head;

  assign nominee_ok = nominee_valid != '0 && (!nominee_affected || nominee_forward)
                      && (current_head ? write_space_none
                          : current_successor ? write_space_one : write_space_two);

  // walk steps and ticks
  assign tick_in_flight = (first.valid && first.kind == KIND_TICK)
                          || (second.valid && second.kind == KIND_TICK)
                          || (form.valid && form.kind == KIND_TICK);
  assign steps_in_flight = (first.valid && (first.kind == KIND_TIMEOUT || first.kind == KIND_CASCADE))
                           || (second.valid && (second.kind == KIND_TIMEOUT || second.kind == KIND_CASCADE))
                           || (form.valid && (form.kind == KIND_TIMEOUT || form.kind == KIND_CASCADE));

  // a NEW waits while a walk is pending, since one with 32 ticks would land in the slot being walked
  assign new_allowed = !walk_cascade && !walk_timeout && !tick_in_flight;

  always_comb begin
    if (walk_cascade)
      step_request = walk_head_valid && !walk_affected && write_space_one;
    else if (walk_timeout)
      step_request = walk_head_valid && !walk_affected
                     && !(last_valid && last_index == walk_head_index);
    else
      step_request = tick_waiting && !tick_in_flight;
  end

  assign issue_allowed = init_done && !hold && rsp_allow;

  icm_arbiter #(
    .REQUESTERS (REQUESTERS)
  ) u_arbiter (
    .clk             (clk),
    .rst_n           (rst_n),
    .window_phase    (window_phase),
    .issue_allowed   (issue_allowed),
    .head_valid      (head_valid),
    .head_new        (head_new),
    .head_unlink     (head_unlink),
    .head_tagged     (head_tagged),
    .head_release    (head_release),
    .head_same_tag   (head_same_tag),
    .step_request    (step_request),
    .new_allowed     (new_allowed),
    .release_space   (release_space),
    .write_space_one (write_space_one),
    .nominee_ok      (nominee_ok),
    .queue_filling   (queue_filling),
    .nominee_next    (nominee_next),
    .nominee         (nominee),
    .pop             (pop),
    .pop_other       (pop_other),
    .nominee_grant   (nominee_grant),
    .step_grant      (step_grant)
  );

  assign issuing = step_grant || pop != '0;

  // link read of the op being issued, kept apart from the issue mux because it
  // decides between the read and a queued write in the same cycle
  assign nominee_link_read = current_head ? current_next_valid : 1'b1;
  assign nominee_link_index = current_head ? current_next_index : nominee_key;
  assign read_index = step_request ? walk_next_index : nominee_link_index;
  assign link_read_now = step_grant ? (walk_cascade || walk_timeout) && walk_next_valid
                                    : nominee_grant && nominee_link_read;
  assign tick_take = step_grant && !walk_cascade && !walk_timeout;

  // issue
  // The nominee's fields come from its registered select, and the other heads'
  // from a pick that does not wait for the nominee's checks, so those checks
  // only choose between the two near the end of the cycle.
  always_comb begin
    logic [11:0] nominee_request;
    logic [11:0] other_request;
    logic [3:0]  nominee_requester;
    logic [3:0]  other_requester;
    logic pop_new;
    logic pop_release;

    pop_new = (pop_other & head_new) != '0;
    pop_release = (pop_other & head_release) != '0;

    nominee_request = '0;
    other_request = '0;
    nominee_requester = '0;
    other_requester = '0;
    for (int r = 0; r < REQUESTERS; r++) begin
      if (nominee[r]) begin
        nominee_request = nominee_request | {head_data[PACKED_WIDTH*r + 65 +: 4], head_data[PACKED_WIDTH*r + 43 +: 8]};
        nominee_requester = nominee_requester | 4'(r);
      end
      if (pop_other[r]) begin
        other_request = other_request | {head_data[PACKED_WIDTH*r + 65 +: 4], head_data[PACKED_WIDTH*r + 43 +: 8]};
        other_requester = other_requester | 4'(r);
      end
    end
    issue_request = nominee_grant ? nominee_request : other_request;
    picked_opcode = issue_request[11:8];
    picked_index = issue_request[7:0];

    issue = '0;
    if (step_grant) begin
      issue.valid = 1'b1;
      issue.requester = WHEEL_REQUESTER;
      issue.index = walk_head_index;
      issue.slot = walk_slot;
      issue.head = 1'b1;
      issue.link_read = walk_next_valid;
      issue.link_index = walk_next_index;
      issue.target = walk_residual;
      if (walk_cascade) begin
        issue.kind = KIND_CASCADE;
        issue.writes = 2'd1;
      end else if (walk_timeout) begin
        issue.kind = KIND_TIMEOUT;
        issue.context_read = 1'b1;
      end else begin
        issue.kind = KIND_TICK;
        issue.head = 1'b0;
        issue.link_read = 1'b0;
      end
    end else if (nominee_grant || pop_other != '0) begin
      issue.valid = 1'b1;
      issue.kind = KIND_REQUEST;
      issue.opcode = picked_opcode;
      issue.requester = nominee_grant ? nominee_requester : other_requester;
      issue.index = picked_index;
      if (nominee_grant) begin
        issue.index = nominee_key;
        issue.context_read = 1'b1;
        issue.head = current_head;
        issue.successor = current_successor;
        issue.slot = current_slot;
        issue.link_read = nominee_link_read;
        issue.link_index = nominee_link_index;
        issue.writes = nominee_writes;
        issue.releases = (nominee & head_complete) != '0;
        issue.forward = nominee_forward;
      end else if (pop_new) begin
        issue.allocated = alloc_valid;
        issue.context_read = alloc_valid;
        issue.index = alloc_valid ? alloc_index : 8'd0;
        issue.writes = 2'd1;
        issue.releases = 1'b1;
      end else if ((pop_other & head_tagged) != '0) begin
        issue.context_read = 1'b1;
        issue.releases = pop_release;
      end
    end
  end

  // request fields
  // A popped request is read from its queue entry in the first and forming
  // cycles instead of being copied down the pipeline. The entry is single and
  // its credit returns at the pop, so the next request can land in it three
  // edges later at the earliest, which is the edge that ends the forming cycle.
  always_comb begin
    first_request = '0;
    form_request = '0;
    for (int r = 0; r < REQUESTERS; r++) begin
      if (first_pop[r])
        first_request = first_request | head_data[PACKED_WIDTH*r +: PACKED_WIDTH];
      if (form.kind == KIND_REQUEST && form.requester == 4'(r))
        form_request = form_request | head_data[PACKED_WIDTH*r +: 64];
    end
  end

  // first cycle: placement of a NEW, and the slots this op may change
  assign place_ticks = cfg_class_ticks[10*first_request[59:57] +: 10];

  assign late_successor = first.valid && first.kind == KIND_REQUEST
                          && (first.opcode == OP_COMPLETE || first.opcode == OP_ABORT)
                          && !first.head && !first.successor
                          && new_successor_valid && new_successor_index == first.index
                          && new_successor_index != wheel_head_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= '0;
      second <= '0;
      form <= '0;
      last_valid <= 1'b0;
      last_index <= 8'd0;
      affect_valid <= 1'b0;
      affect_slot <= 6'd0;
      affect_target_valid <= 1'b0;
      affect_target <= 5'd0;
      alloc_take <= 1'b0;
      first_pop <= '0;
    end else begin
      first <= issue;
      first_pop <= pop;
      if (window_phase) begin
        last_valid <= issuing && issue.context_read;
        last_index <= issue.index;
      end
      alloc_take <= issue.allocated;

      second <= first;
      // only READ, UPDATE, COMPLETE, ABORT and RELEASE compare these bits, since
      // a NEW carries device handle bits in them
      second.generation <= first_request[42:40];
      second.epoch_bad <= first_request[39:38] != cfg_epoch;
      if (first.kind == KIND_REQUEST && first.opcode == OP_NEW) begin
        second.slot <= place_slot;
        second.residual <= place_residual;
      end
      if (late_successor) begin
        second.late_successor <= 1'b1;
        second.slot <= form.slot;
      end
      if (first.forward) begin
        second.link_read <= merged_word[8];
        second.link_index <= merged_word[7:0];
        second.link_bad <= link_read_error;
      end

      affect_valid <= 1'b0;
      affect_target_valid <= 1'b0;
      if (first.valid) begin
        case (first.kind)
          KIND_REQUEST: begin
            if (first.opcode == OP_NEW && first.allocated) begin
              affect_valid <= 1'b1;
              affect_slot <= place_slot;
            end else if (first.opcode == OP_COMPLETE || first.opcode == OP_ABORT) begin
              affect_valid <= first.head || first.successor || late_successor;
              affect_slot <= late_successor ? form.slot : first.slot;
            end
          end
          KIND_TIMEOUT: begin
            affect_valid <= 1'b1;
            affect_slot <= first.slot;
          end
          KIND_CASCADE: begin
            affect_valid <= 1'b1;
            affect_slot <= first.slot;
            affect_target_valid <= 1'b1;
            affect_target <= first.target;
          end
          default: begin
          end
        endcase
      end

      form <= second;
    end
  end

  // second cycle: slot registers, already updated by the op one window ahead
  always_ff @(posedge clk) begin
    slot_head_valid <= read_head_valid;
    slot_head_index <= read_head_index;
    slot_next_valid <= read_next_valid;
    slot_next_index <= read_next_index;
    slot_residual <= read_residual;
  end

  // a cascade's target slot is read in its first cycle and held until its forming cycle
  assign target_read = first.valid && first.kind == KIND_CASCADE;

  always_ff @(posedge clk) begin
    if (target_read) begin
      target_head_valid <= read_target_head_valid;
      target_head_index <= read_target_head_index;
      target_next_valid <= read_target_next_valid;
      target_next_index <= read_target_next_index;
    end
  end

  // forming cycle
  assign context_state = context_rdata[62:60];
  assign context_generation = context_rdata[59:57];
  assign form_fields = request_t'({20'd0, form_request});
  assign context_error = ^context_rdata;
  // A forwarded removal that is still the successor has its own word from the op ahead, so
  // that word's parity counts, and the word it read itself is not used.
  assign forward_head = form.forward && slot_head_valid && slot_head_index == form.index;
  assign link_error = form.forward && !forward_head ? form.link_bad : link_read_error;
  assign link_read_error = form.link_read && ((!merged_groups[0] && ^link_rdata[9:0])
                                          || (!merged_groups[1] && ^link_rdata[18:10])
                                          || (!merged_groups[2] && ^link_rdata[30:19]));
  assign tick_apply = form.valid && form.kind == KIND_TICK;

  always_comb begin
    logic       epoch_bad;
    logic       generation_bad;
    logic       active;
    logic       unlinking;
    logic       state_ok;
    logic       applied;
    logic [3:0] drop;
    logic [7:0] config_address;
    logic [31:0] config_data;
    logic       config_known;
    logic       config_refused;
    logic [2:0] new_generation;
    logic [62:0] new_fields;

    form_context_write = 1'b0;
    form_context = context_rdata;
    form_response = 1'b0;
    form_rsp = '0;
    form_rsp.requester = form.requester;
    form_rsp.request_id = form_fields.request_id;
    form_rsp.tag = {form.index, BANK, 2'b00};
    form_rsp.epoch = cfg_epoch;
    form_release = 1'b0;
    push_first = 1'b0;
    push_first_address = 8'd0;
    push_first_groups = GROUPS_ALL;
    push_first_word = '0;
    push_second = 1'b0;
    push_second_address = 8'd0;
    push_second_groups = GROUPS_PREVIOUS;
    push_second_word = '0;
    wheel_write = 1'b0;
    wheel_write_slot = form.slot;
    wheel_head_valid = slot_head_valid;
    wheel_head_index = slot_head_index;
    wheel_next_valid = slot_next_valid;
    wheel_next_index = slot_next_index;
    wheel_residual = slot_residual;
    wheel_target_write = 1'b0;
    new_successor_valid = 1'b0;
    new_successor_index = merged_word[7:0];

    epoch_bad = form.epoch_bad;
    generation_bad = form.generation != context_generation;
    active = context_state == STATE_ACTIVE;
    unlinking = (form.opcode == OP_COMPLETE || form.opcode == OP_ABORT) && active;
    case (form.opcode)
      OP_READ:     state_ok = 1'b1;
      OP_UPDATE:   state_ok = active;
      OP_COMPLETE: state_ok = active;
      OP_ABORT:    state_ok = active || context_state == STATE_TIMEOUT;
      OP_RELEASE:  state_ok = context_state == STATE_ABORTED || context_state == STATE_TIMEOUT;
      default:     state_ok = 1'b0;
    endcase
    if (epoch_bad)
      drop = DROP_EPOCH;
    else if (generation_bad)
      drop = DROP_GENERATION;
    else if (context_error || (unlinking && link_error))
      drop = DROP_PARITY;
    else if (!state_ok)
      drop = DROP_STATE;
    else
      drop = 4'd0;
    applied = drop == 4'd0;

    config_address = form_request[59:52];
    config_data = form_request[31:0];
    config_known = config_address[7:3] == ADDR_CLASS_TICKS[7:3] || config_address == ADDR_TICK_PERIOD
                   || config_address == ADDR_BIST_CTRL;
    config_refused = !config_known
                     || (config_address[7:3] == ADDR_CLASS_TICKS[7:3] && config_data[9:0] == 10'd0)
                     || (config_address == ADDR_TICK_PERIOD && config_data < TICK_PERIOD_MIN);
    new_generation = context_generation + 3'd1;
    new_fields = {STATE_ACTIVE, new_generation, form_fields.port, form_fields.device_handle,
                  form_fields.remaining_length, form_fields.sgl_index};

    if (form.valid) begin
      case (form.kind)
        KIND_REQUEST: begin
          case (form.opcode)
            OP_NEW: begin
              form_response = 1'b1;
              if (!form.allocated) begin
                form_rsp.rsp_type = RSP_ALLOC_FAIL;
              end else if (context_error) begin
                // the index goes back to the free list, so a parity fault does not leak it
                form_rsp.rsp_type = RSP_DROPPED;
                form_rsp.code = DROP_PARITY;
                form_rsp.generation = context_generation;
                form_rsp.data = context_rdata;
                form_release = 1'b1;
              end else begin
                form_context_write = 1'b1;
                form_context = with_parity(new_fields);
                form_rsp.rsp_type = RSP_ALLOC;
                form_rsp.generation = new_generation;
                form_rsp.data = with_parity(new_fields);

                // insert at the head, rewriting the old head's word from the slot registers
                wheel_write = 1'b1;
                wheel_head_valid = 1'b1;
                wheel_head_index = form.index;
                wheel_next_valid = slot_head_valid;
                wheel_next_index = slot_head_index;
                wheel_residual = form.residual;
                push_first = slot_head_valid;
                push_first_address = slot_head_index;
                push_first_groups = GROUPS_ALL;
                push_first_word = link_word(slot_next_valid, slot_next_index, form.index,
                                            form.slot, slot_residual);
              end
            end

            OP_READ,
            OP_UPDATE,
            OP_COMPLETE,
            OP_ABORT,
            OP_RELEASE: begin
              form_rsp.generation = context_generation;
              form_rsp.data = context_rdata;
              if (!applied) begin
                form_response = 1'b1;
                form_rsp.rsp_type = RSP_DROPPED;
                form_rsp.code = drop;
              end else begin
                case (form.opcode)
                  OP_READ: begin
                    form_response = 1'b1;
                    form_rsp.rsp_type = RSP_CONTEXT;
                  end
                  OP_UPDATE: begin
                    form_context_write = 1'b1;
                    form_context = with_parity({context_rdata[62:38], form_fields.remaining_length,
                                                form_fields.sgl_index});
                  end
                  OP_COMPLETE: begin
                    form_response = 1'b1;
                    form_rsp.rsp_type = RSP_COMPLETED;
                    form_context_write = 1'b1;
                    form_context = with_parity({STATE_FREE, context_rdata[59:0]});
                    form_release = 1'b1;
                  end
                  OP_ABORT: begin
                    form_response = 1'b1;
                    form_rsp.rsp_type = RSP_ABORTED;
                    form_context_write = 1'b1;
                    form_context = with_parity({STATE_ABORTED, context_rdata[59:0]});
                  end
                  default: begin
                    form_context_write = 1'b1;
                    form_context = with_parity({STATE_FREE, context_rdata[59:0]});
                    form_release = 1'b1;
                  end
                endcase

                if (unlinking) begin
                  if (form.head || forward_head) begin
                    wheel_write = 1'b1;
                    wheel_head_valid = slot_next_valid;
                    wheel_head_index = slot_next_index;
                    wheel_next_valid = slot_next_valid && merged_word[8];
                    wheel_next_index = merged_word[7:0];
                    wheel_residual = merged_word[23:19];
                    new_successor_valid = slot_next_valid && merged_word[8];
                  end else if (form.forward) begin
                    wheel_write = 1'b1;
                    wheel_next_valid = form.link_read;
                    wheel_next_index = form.link_index;
                    new_successor_valid = form.link_read;
                    new_successor_index = form.link_index;
                    push_first = form.link_read;
                    push_first_address = form.link_index;
                    push_first_groups = GROUPS_PREVIOUS;
                    push_first_word = link_word(1'b0, 8'd0, slot_head_index, 6'd0, 5'd0);
                  end else if (form.successor || form.late_successor) begin
                    wheel_write = 1'b1;
                    wheel_next_valid = merged_word[8];
                    wheel_next_index = merged_word[7:0];
                    new_successor_valid = merged_word[8];
                    push_first = merged_word[8];
                    push_first_address = merged_word[7:0];
                    push_first_groups = GROUPS_PREVIOUS;
                    push_first_word = link_word(1'b0, 8'd0, slot_head_index, 6'd0, 5'd0);
                  end else begin
                    push_first = 1'b1;
                    push_first_address = merged_word[17:10];
                    push_first_groups = GROUPS_NEXT;
                    push_first_word = link_word(merged_word[8], merged_word[7:0], 8'd0, 6'd0, 5'd0);
                    push_second = merged_word[8];
                    push_second_address = merged_word[7:0];
                    push_second_groups = GROUPS_PREVIOUS;
                    push_second_word = link_word(1'b0, 8'd0, merged_word[17:10], 6'd0, 5'd0);
                  end
                end
              end
            end

            OP_CONFIG: begin
              form_response = 1'b1;
              if (config_address == ADDR_BIST_CTRL && config_data[0]) begin
                form_rsp.rsp_type = RSP_STATUS;
                form_rsp.data = {32'd0, cfg_status};
              end else begin
                form_rsp.rsp_type = RSP_CONFIG_ACK;
                form_rsp.code = {3'd0, config_refused};
                form_rsp.data = {24'd0, config_address, config_data};
              end
            end

            OP_STATUS: begin
              form_response = 1'b1;
              form_rsp.rsp_type = RSP_STATUS;
              form_rsp.data = {32'd0, cfg_status};
            end

            default: begin
              form_response = 1'b1;
              form_rsp.rsp_type = RSP_DROPPED;
              form_rsp.code = DROP_OPCODE;
            end
          endcase
        end

        KIND_TIMEOUT: begin
          // the head leaves the wheel even when its words are bad, so the walk always ends
          form_response = 1'b1;
          form_rsp.request_id = 4'd0;
          form_rsp.generation = context_generation;
          form_rsp.data = context_rdata;
          wheel_write = 1'b1;
          wheel_head_valid = slot_next_valid;
          wheel_head_index = slot_next_index;
          wheel_next_valid = slot_next_valid && merged_word[8];
          wheel_next_index = merged_word[7:0];
          new_successor_valid = slot_next_valid && merged_word[8];
          if (context_error) begin
            form_rsp.rsp_type = RSP_DROPPED;
            form_rsp.code = DROP_PARITY;
          end else if (!active) begin
            form_rsp.rsp_type = RSP_DROPPED;
            form_rsp.code = DROP_STATE;
          end else begin
            form_context_write = 1'b1;
            form_context = with_parity({STATE_TIMEOUT, context_rdata[59:0]});
            form_rsp.rsp_type = link_error ? RSP_DROPPED : RSP_TIMEOUT;
            form_rsp.code = link_error ? DROP_PARITY : 4'd0;
          end
        end

        KIND_CASCADE: begin
          form_response = link_error;
          form_rsp.rsp_type = RSP_DROPPED;
          form_rsp.request_id = 4'd0;
          form_rsp.code = DROP_PARITY;
          wheel_write = 1'b1;
          wheel_head_valid = slot_next_valid;
          wheel_head_index = slot_next_index;
          wheel_next_valid = slot_next_valid && merged_word[8];
          wheel_next_index = merged_word[7:0];
          wheel_residual = merged_word[23:19];
          new_successor_valid = slot_next_valid && merged_word[8];
          wheel_target_write = 1'b1;
          push_first = target_head_valid;
          push_first_address = target_head_index;
          push_first_groups = GROUPS_ALL;
          push_first_word = link_word(target_next_valid, target_next_index, form.index,
                                      {1'b0, form.target}, 5'd0);
        end

        default: begin
        end
      endcase
    end
  end

  // wheel
  assign wheel_clear = sweeping;

  icm_wheel u_wheel (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .scan_en                  (scan_en),
    .clear                    (wheel_clear),
    .cfg_tick                 (cfg_tick),
    .walk_turn                (!window_phase),
    .key_index                (lookup_index),
    .key_head                 (key_head),
    .key_successor            (key_successor),
    .key_slot                 (key_slot),
    .key_next_valid           (key_next_valid),
    .key_next_index           (key_next_index),
    .place_ticks              (place_ticks),
    .place_slot               (place_slot),
    .place_residual           (place_residual),
    .tick_waiting             (tick_waiting),
    .walk_cascade             (walk_cascade),
    .walk_timeout             (walk_timeout),
    .walk_slot                (walk_slot),
    .walk_head_valid          (walk_head_valid),
    .walk_head_index          (walk_head_index),
    .walk_next_valid          (walk_next_valid),
    .walk_next_index          (walk_next_index),
    .walk_residual            (walk_residual),
    .tick_take                (tick_take),
    .tick_apply               (tick_apply),
    .steps_in_flight          (steps_in_flight),
    .read_slot                (second.slot),
    .read_head_valid          (read_head_valid),
    .read_head_index          (read_head_index),
    .read_next_valid          (read_next_valid),
    .read_next_index          (read_next_index),
    .read_residual            (read_residual),
    .target_read              (target_read),
    .read_target              (first.target),
    .target_head_valid        (read_target_head_valid),
    .target_head_index        (read_target_head_index),
    .target_next_valid        (read_target_next_valid),
    .target_next_index        (read_target_next_index),
    .write_enable             (wheel_write),
    .write_slot               (wheel_write_slot),
    .write_head_valid         (wheel_head_valid),
    .write_head_index         (wheel_head_index),
    .write_next_valid         (wheel_next_valid),
    .write_next_index         (wheel_next_index),
    .write_residual           (wheel_residual),
    .write_target_enable      (wheel_target_write),
    .write_target             (form.target),
    .write_target_head_index  (form.index),
    .write_target_next_valid  (target_head_valid),
    .write_target_next_index  (target_head_index)
  );

  // link write queue
  icm_link_wq #(
    .DEPTH (WRITE_QUEUE_DEPTH)
  ) u_link_wq (
    .clk                 (clk),
    .rst_n               (rst_n),
    .clear               (sweeping),
    .push_first          (push_first),
    .push_first_address  (push_first_address),
    .push_first_groups   (push_first_groups),
    .push_first_word     (push_first_word),
    .push_second         (push_second),
    .push_second_address (push_second_address),
    .push_second_groups  (push_second_groups),
    .push_second_word    (push_second_word),
    .head_valid          (queue_head_valid),
    .head_address        (queue_head_address),
    .head_groups         (queue_head_groups),
    .head_word           (queue_head_word),
    .pop                 (queue_pop),
    .pending             (queue_pending),
    .empty               (queue_empty),
    .push_sequence       (push_sequence),
    .new_entries         (push_entries),
    .land_sequence       (land_sequence),
    .lookup_address      (second.link_index),
    .sram_word           (link_rdata[30:0]),
    .merged_word         (merged_word),
    .merged_groups       (merged_groups)
  );

  // memory ports: reads at issue, context writes after forming, queued link writes in every other cycle
  assign queue_pop = !sweeping && queue_head_valid && !link_read_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      context_men <= 1'b0;
      context_wen <= 1'b0;
      context_ren <= 1'b0;
      link_men <= 1'b0;
      link_wen <= 1'b0;
      link_ren <= 1'b0;
    end else if (sweeping) begin
      context_men <= 1'b1;
      context_wen <= 1'b1;
      context_ren <= 1'b0;
      link_men <= 1'b1;
      link_wen <= 1'b1;
      link_ren <= 1'b0;
    end else begin
      context_men <= (issuing && issue.context_read) || form_context_write;
      context_wen <= form_context_write;
      context_ren <= issuing && issue.context_read;
      link_men <= link_read_now || queue_pop;
      link_wen <= queue_pop;
      link_ren <= link_read_now;
    end
  end

  always_ff @(posedge clk) begin
    if (sweeping) begin
      context_address <= sweep_address;
      context_din <= '0;
      link_address <= sweep_address;
      link_din <= '0;
      link_groups <= GROUPS_ALL;
    end else begin
      // forming and issue cycles alternate, so the phase chooses the address
      context_address <= window_phase ? issue.index : form.index;
      context_din <= form_context;
      link_address <= link_read_now ? read_index : queue_head_address;
      link_din <= {1'b0, queue_head_word};
      link_groups <= queue_head_groups;
    end
  end

  assign link_bmask = {{13{link_groups[2]}}, {9{link_groups[1]}}, {10{link_groups[0]}}};

  // the read of a forwarded removal is sent on to its successor in its first cycle
  assign link_access_address = first.forward ? merged_word[7:0] : link_address;

  // Both enables are blocked while the chains shift, because A_BIST_EN
  // follows the scanned controller state and may change in any cycle.
  assign context_enable = context_men && !scan_en;
  assign context_bist_enable = context_bist_men && !scan_en;
  assign link_enable = link_men && !scan_en;
  assign link_bist_enable = link_bist_men && !scan_en;

  icm_sram_256x64 u_context_sram (
    .clk        (clk),
    .rst_n      (rst_n),
    .men        (context_enable),
    .wen        (context_wen),
    .ren        (context_ren),
    .addr       (context_address),
    .din        (context_din),
    .bmask      ('1),
    .bist_en    (context_bist_en),
    .bist_men   (context_bist_enable),
    .bist_wen   (context_bist_wen),
    .bist_ren   (context_bist_ren),
    .bist_addr  (context_bist_addr),
    .bist_din   (context_bist_din),
    .bist_bmask (context_bist_bmask),
    .rdata      (context_rdata)
  );

  icm_sram_256x32 u_link_sram (
    .clk        (clk),
    .rst_n      (rst_n),
    .men        (link_enable),
    .wen        (link_wen),
    .ren        (link_ren),
    .addr       (link_access_address),
    .din        (link_din),
    .bmask      (link_bmask),
    .bist_en    (link_bist_en),
    .bist_men   (link_bist_enable),
    .bist_wen   (link_bist_wen),
    .bist_ren   (link_bist_ren),
    .bist_addr  (link_bist_addr),
    .bist_din   (link_bist_din),
    .bist_bmask (link_bist_bmask),
    .rdata      (link_rdata)
  );

  // memory BIST
  icm_mbist_ctrl #(
    .WIDTH (64)
  ) u_context_bist (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (bist_run),
    .inject     (bist_inject[0]),
    .busy       (context_bist_busy),
    .done       (context_bist_done),
    .fail       (bist_fail[0]),
    .bist_en    (context_bist_en),
    .bist_men   (context_bist_men),
    .bist_wen   (context_bist_wen),
    .bist_ren   (context_bist_ren),
    .bist_addr  (context_bist_addr),
    .bist_din   (context_bist_din),
    .bist_bmask (context_bist_bmask),
    .rdata      (context_rdata)
  );

  icm_mbist_ctrl #(
    .WIDTH (32)
  ) u_link_bist (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (bist_run),
    .inject     (bist_inject[1]),
    .busy       (link_bist_busy),
    .done       (link_bist_done),
    .fail       (bist_fail[1]),
    .bist_en    (link_bist_en),
    .bist_men   (link_bist_men),
    .bist_wen   (link_bist_wen),
    .bist_ren   (link_bist_ren),
    .bist_addr  (link_bist_addr),
    .bist_din   (link_bist_din),
    .bist_bmask (link_bist_bmask),
    .rdata      (link_rdata)
  );

  assign bist_done = context_bist_done && link_bist_done;

  // initialization sweep after reset and after every BIST run
  assign sweeping = init_state == INIT_SWEEP;
  assign init_done = init_state == INIT_READY;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_state <= INIT_SWEEP;
      sweep_address <= 8'd0;
    end else begin
      case (init_state)
        INIT_SWEEP: begin
          sweep_address <= sweep_address + 8'd1;
          if (sweep_address == 8'hff)
            init_state <= INIT_READY;
        end
        INIT_READY: begin
          if (bist_run)
            init_state <= INIT_BIST;
        end
        INIT_BIST: begin
          if (bist_done)
            init_state <= INIT_GAP;
        end
        // one idle cycle after A_BIST_EN falls
        default: begin
          init_state <= INIT_SWEEP;
        end
      endcase
    end
  end

  // response, taken by the merge at the end of the forming cycle
  assign rsp_valid = form_response;
  assign rsp_data = form_rsp;

  // release queue: an index goes back once every link write pushed before it has landed
  // A write merged into a waiting entry is carried by an entry counted earlier, so the
  // count of new entries is enough.
  assign release_ready = release_count != '0 && 5'(land_sequence - release_sequence[0]) < 5'd16;
  assign release_pop = release_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_count <= '0;
      rel_valid <= 1'b0;
    end else if (sweeping) begin
      release_count <= '0;
      rel_valid <= 1'b0;
    end else begin
      release_count <= release_count - RELEASE_WIDTH'(release_pop) + RELEASE_WIDTH'(form_release);
      rel_valid <= release_pop;
    end
  end

  always_ff @(posedge clk) begin
    logic [RELEASE_WIDTH-1:0] tail;

    tail = release_count - RELEASE_WIDTH'(release_pop);
    for (int i = 0; i < RELEASE_DEPTH; i++) begin
      if (form_release && RELEASE_WIDTH'(i) == tail) begin
        release_index[i] <= form.index;
        release_sequence[i] <= push_sequence + 5'(push_entries);
      end else if (release_pop && i < RELEASE_DEPTH - 1) begin
        release_index[i] <= release_index[i+1];
        release_sequence[i] <= release_sequence[i+1];
      end
    end
    if (release_pop)
      rel_index <= release_index[0];
  end

  // drained: nothing issued, in flight or queued
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      drained <= 1'b0;
    else
      drained <= init_done && !issuing && !first.valid && !second.valid && !form.valid
                 && queue_empty && release_count == '0 && !rel_valid;
  end

  // assertions
  release_never_overflows : assert property (
    @(posedge clk) disable iff (!rst_n)
    32'(release_count) + 32'(form_release) - 32'(release_pop) <= RELEASE_DEPTH
  );

  context_port_single : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(issuing && issue.context_read && form_context_write)
  );

  link_read_consistent : assert property (
    @(posedge clk) disable iff (!rst_n)
    link_read_now == (issuing && issue.link_read)
    && (!link_read_now || read_index == issue.link_index)
  );

  step_not_after_target_read : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(target_read && window_phase)
    && !($past(target_read) && step_grant)
  );

  issue_in_window : assert property (
    @(posedge clk) disable iff (!rst_n)
    !issuing || (window_phase && init_done && !hold)
  );

  // the queue space rests on these two
  writes_within_space : assert property (
    @(posedge clk) disable iff (!rst_n)
    !issuing || issue.writes == 2'd0 || write_load + (COUNT_WIDTH+2)'(issue.writes) <= (COUNT_WIDTH+2)'(WRITE_SPACE)
  );

  pushes_within_writes : assert property (
    @(posedge clk) disable iff (!rst_n)
    !form.valid || 2'(push_first) + 2'(push_second) <= form.writes
  );

  // a waiting release never names a sequence ahead of the pushes, and none is left waiting on an empty queue
  for (genvar i = 0; i < RELEASE_DEPTH; i++) begin : g_release_checks
    logic [4:0] waited;

    assign waited = release_sequence[i];

    release_behind_pushes : assert property (
      @(posedge clk) disable iff (!rst_n)
      RELEASE_WIDTH'(i) >= release_count || 5'(push_sequence - waited) < 5'd16
    );
  end

  release_on_empty_queue : assert property (
    @(posedge clk) disable iff (!rst_n)
    release_count == '0 || !queue_empty || release_ready
  );

  // a forwarded removal is the successor of the slot whose head or successor the op ahead takes
  forward_from_successor : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(window_phase && nominee_valid != '0 && nominee_forward)
    || current_slot == second.slot
  );

  forward_redirects_a_read : assert property (
    @(posedge clk) disable iff (!rst_n)
    !first.forward || (link_men && link_ren && !link_wen && link_address == first.index)
  );

  // the slot, read after the op ahead wrote it, agrees with the forwarded successor
  forward_matches_slot : assert property (
    @(posedge clk) disable iff (!rst_n)
    !form.forward
    || (forward_head ? slot_next_valid == form.link_read && (!form.link_read || slot_next_index == form.link_index)
                     : slot_next_valid && slot_next_index == form.index)
  );

  // a head removal promotes exactly the successor it read
  removal_promotes_read_successor : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(form.valid && form.head && form.link_read && wheel_write)
    || (wheel_head_valid && wheel_head_index == form.link_index)
  );

endmodule
