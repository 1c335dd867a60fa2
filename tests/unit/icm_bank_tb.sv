`timescale 1ns/1ps

module icm_bank_tb;
  import icm_pkg::*;

  localparam realtime HALF_PERIOD = 3.3335ns;
  localparam logic BANK = 1'b0;
  localparam int KIND_REQUEST = 0;
  localparam int KIND_TICK = 1;
  localparam int KIND_TIMEOUT = 2;
  localparam int KIND_CASCADE = 3;
  localparam int NOBODY = -1;
  localparam int AT_TIMEOUT_OF = 1000;

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  scan_en = 1'b0;
  logic                  window_phase = 1'b0;
  logic [9:0]            head_valid = '0;
  logic [689:0]          head_data = '0;
  logic [9:0]            pop;
  logic [79:0]           cfg_class_ticks;
  logic                  cfg_tick = 1'b0;
  logic [1:0]            cfg_epoch = 2'd0;
  logic [31:0]           cfg_status = 32'h0100_0000;
  logic                  hold = 1'b0;
  logic                  drained;
  logic                  bist_run = 1'b0;
  logic [1:0]            bist_inject = 2'b00;
  logic                  bist_done;
  logic [1:0]            bist_fail;
  logic                  init_done;
  logic                  alloc_valid = 1'b0;
  logic [7:0]            alloc_index = 8'd0;
  logic                  alloc_take;
  logic                  rel_valid;
  logic [7:0]            rel_index;
  logic                  rsp_allow = 1'b1;
  logic                  rsp_valid;
  logic [95:0]           rsp_data;

  icm_bank #(
    .BANK (BANK)
  ) dut (.*);

  always #(HALF_PERIOD) clk = ~clk;

  // reference model of one bank
  typedef struct {
    logic [2:0]  state;
    logic [2:0]  generation;
    logic [2:0]  port;
    logic [15:0] device;
    logic [23:0] remaining;
    logic [13:0] sgl;
    bit          listed;
    int          expiry;
    int          ticks;
    int          bad_bit;
  } tag_t;

  typedef struct {
    int       requester;
    request_t request;
    int       after;
  } entry_t;

  typedef struct {
    bit         popped;
    int         requester;
    request_t   request;
    bit         offered;
    logic [7:0] offered_index;
    int         tick_count;
    bit         issued;
    int         kind;
    logic [7:0] index;
    bit         link_read;
    logic [7:0] link_index;
  } record_t;

  tag_t     tags [256];
  bit       link_bad [256];
  bit       release_due [256];
  longint   release_after [256];
  longint   pushes = 0;
  longint   landings = 0;
  bit       targeted [256];
  int       free_list [$];
  entry_t   waiting [$];
  longint   refill_at [10];
  record_t  records [16];
  int       class_ticks [8];

  longint cycle = 0;
  int     errors = 0;
  string  test;
  int     seed = 1;
  bit     trace = 1'b0;

  // statistics
  longint pop_edge [10];
  longint last_pop_edge = -1;
  int     updates = 0;
  int     issued_ops = 0;
  int     responses = 0;
  int     timeouts = 0;
  int     parity_drops = 0;
  int     max_queue = 0;
  int     max_release = 0;
  int     held_windows = 0;

  // automatic traffic for the throughput and random runs
  bit     auto_traffic = 1'b0;
  bit     auto_new [10];
  bit     auto_complete [10];
  bit     auto_random = 1'b0;
  bit     auto_mixed = 1'b0;
  int     mixed_pool = 40;

  always_comb begin
    for (int k = 0; k < 8; k++)
      cfg_class_ticks[10*k +: 10] = 10'(class_ticks[k]);
  end

  function automatic void fail(string what);
    errors++;
    if (errors < 20)
      $display("BENCH FAIL %s at cycle %0d", what, cycle);
  endfunction

  function automatic logic [63:0] context_word(int index);
    logic [62:0] fields;
    logic [63:0] word;

    fields = {tags[index].state, tags[index].generation, tags[index].port, tags[index].device,
              tags[index].remaining, tags[index].sgl};
    word = {^fields, fields};
    if (tags[index].bad_bit >= 0)
      word[tags[index].bad_bit] = !word[tags[index].bad_bit];
    return word;
  endfunction

  function automatic int tick_count();
    return int'(dut.u_wheel.tick_count);
  endfunction

  function automatic int modulo(int value);
    return ((value % 1024) + 1024) % 1024;
  endfunction

  // slot in which a listed tag must stand, given the served tick count
  function automatic int expected_slot(int index);
    int remaining;

    remaining = modulo(tags[index].expiry - tick_count());
    if (tags[index].ticks <= 32)
      return tags[index].expiry % 32;
    if (remaining < 32 && (tags[index].expiry / 32) == (tick_count() / 32))
      return tags[index].expiry % 32;
    return 32 + tags[index].expiry / 32;
  endfunction

  function automatic response_t blank_response(int requester, request_t request);
    response_t rsp;

    rsp = '0;
    rsp.requester = 4'(requester);
    rsp.request_id = request.request_id;
    rsp.epoch = cfg_epoch;
    rsp.tag = {request.tag[10:3], BANK, 2'b00};
    return rsp;
  endfunction

  // apply one request in bank order and give the response it must produce
  function automatic bit apply_request(record_t r, output response_t rsp);
    request_t q;
    int       index;
    bit       epoch_bad;
    bit       generation_bad;
    bit       active;
    bit       unlinking;
    bit       parity_bad;
    bit       state_ok;
    logic [3:0] drop;
    logic [7:0] address;
    logic [31:0] data;
    bit       refused;

    q = r.request;
    rsp = blank_response(r.requester, q);
    case (q.opcode)
      OP_NEW: begin
        if (!r.offered) begin
          rsp.rsp_type = RSP_ALLOC_FAIL;
          rsp.tag = {8'd0, BANK, 2'b00};
          return 1'b1;
        end
        index = int'(r.offered_index);
        rsp.tag = {r.offered_index, BANK, 2'b00};
        if (tags[index].state != STATE_FREE || tags[index].listed)
          fail($sformatf("NEW took tag %0d, which is not free", index));
        if (tags[index].bad_bit >= 0) begin
          rsp.rsp_type = RSP_DROPPED;
          rsp.code = DROP_PARITY;
          rsp.generation = tags[index].generation;
          rsp.data = context_word(index);
          release_due[index] = 1'b1;
          parity_drops++;
          return 1'b1;
        end
        tags[index].state = STATE_ACTIVE;
        tags[index].generation = tags[index].generation + 3'd1;
        tags[index].port = q.port;
        tags[index].device = q.device_handle;
        tags[index].remaining = q.remaining_length;
        tags[index].sgl = q.sgl_index;
        tags[index].listed = 1'b1;
        tags[index].ticks = class_ticks[q.timeout_class];
        tags[index].expiry = modulo(r.tick_count + class_ticks[q.timeout_class]);
        rsp.rsp_type = RSP_ALLOC;
        rsp.generation = tags[index].generation;
        rsp.data = context_word(index);
        return 1'b1;
      end

      OP_READ, OP_UPDATE, OP_COMPLETE, OP_ABORT, OP_RELEASE: begin
        index = int'(q.tag[10:3]);
        rsp.generation = tags[index].generation;
        rsp.data = context_word(index);
        epoch_bad = q.epoch != cfg_epoch;
        generation_bad = q.generation != tags[index].generation;
        active = tags[index].state == STATE_ACTIVE;
        unlinking = (q.opcode == OP_COMPLETE || q.opcode == OP_ABORT) && active;
        parity_bad = tags[index].bad_bit >= 0 || (unlinking && r.link_read && link_bad[r.link_index]);
        case (q.opcode)
          OP_READ:     state_ok = 1'b1;
          OP_UPDATE:   state_ok = active;
          OP_COMPLETE: state_ok = active;
          OP_ABORT:    state_ok = active || tags[index].state == STATE_TIMEOUT;
          default:     state_ok = tags[index].state == STATE_ABORTED || tags[index].state == STATE_TIMEOUT;
        endcase
        if (epoch_bad)
          drop = DROP_EPOCH;
        else if (generation_bad)
          drop = DROP_GENERATION;
        else if (parity_bad)
          drop = DROP_PARITY;
        else if (!state_ok)
          drop = DROP_STATE;
        else
          drop = 4'd0;
        if (drop != 4'd0) begin
          rsp.rsp_type = RSP_DROPPED;
          rsp.code = drop;
          if (drop == DROP_PARITY)
            parity_drops++;
          return 1'b1;
        end
        case (q.opcode)
          OP_READ: begin
            rsp.rsp_type = RSP_CONTEXT;
            return 1'b1;
          end
          OP_UPDATE: begin
            tags[index].remaining = q.remaining_length;
            tags[index].sgl = q.sgl_index;
            return 1'b0;
          end
          OP_COMPLETE: begin
            rsp.rsp_type = RSP_COMPLETED;
            tags[index].state = STATE_FREE;
            tags[index].listed = 1'b0;
            release_due[index] = 1'b1;
            return 1'b1;
          end
          OP_ABORT: begin
            rsp.rsp_type = RSP_ABORTED;
            tags[index].state = STATE_ABORTED;
            tags[index].listed = 1'b0;
            return 1'b1;
          end
          default: begin
            tags[index].state = STATE_FREE;
            release_due[index] = 1'b1;
            return 1'b0;
          end
        endcase
      end

      OP_CONFIG: begin
        address = q[59:52];
        data = q[31:0];
        if (address == ADDR_BIST_CTRL && data[0]) begin
          rsp.rsp_type = RSP_STATUS;
          rsp.data = {32'd0, cfg_status};
          return 1'b1;
        end
        refused = !(address <= 8'h07 || address == ADDR_TICK_PERIOD || address == ADDR_BIST_CTRL)
                  || (address <= 8'h07 && data[9:0] == 10'd0)
                  || (address == ADDR_TICK_PERIOD && data < TICK_PERIOD_MIN);
        rsp.rsp_type = RSP_CONFIG_ACK;
        rsp.code = {3'd0, refused};
        rsp.data = {24'd0, address, data};
        return 1'b1;
      end

      OP_STATUS: begin
        rsp.rsp_type = RSP_STATUS;
        rsp.data = {32'd0, cfg_status};
        return 1'b1;
      end

      default: begin
        rsp.rsp_type = RSP_DROPPED;
        rsp.code = DROP_OPCODE;
        return 1'b1;
      end
    endcase
  endfunction

  function automatic bit apply_step(record_t r, output response_t rsp);
    int index;

    index = int'(r.index);
    rsp = '0;
    rsp.requester = WHEEL_REQUESTER;
    rsp.tag = {r.index, BANK, 2'b00};
    rsp.epoch = cfg_epoch;
    if (r.kind == KIND_CASCADE) begin
      if (!tags[index].listed || tags[index].ticks <= 32)
        fail($sformatf("cascade step of tag %0d, which is not in level 1", index));
      if (r.link_read && link_bad[r.link_index]) begin
        rsp.rsp_type = RSP_DROPPED;
        rsp.code = DROP_PARITY;
        parity_drops++;
        return 1'b1;
      end
      return 1'b0;
    end

    if (!tags[index].listed || tags[index].state != STATE_ACTIVE)
      fail($sformatf("timeout of tag %0d, which is not on the wheel", index));
    if (tags[index].expiry != r.tick_count)
      fail($sformatf("tag %0d timed out at tick %0d, due at %0d", index, r.tick_count, tags[index].expiry));
    timeouts++;
    rsp.generation = tags[index].generation;
    rsp.data = context_word(index);
    tags[index].listed = 1'b0;
    if (tags[index].bad_bit >= 0) begin
      rsp.rsp_type = RSP_DROPPED;
      rsp.code = DROP_PARITY;
      parity_drops++;
      return 1'b1;
    end
    tags[index].state = STATE_TIMEOUT;
    if (r.link_read && link_bad[r.link_index]) begin
      rsp.rsp_type = RSP_DROPPED;
      rsp.code = DROP_PARITY;
      parity_drops++;
    end else begin
      rsp.rsp_type = RSP_TIMEOUT;
    end
    return 1'b1;
  endfunction

  function automatic void check_response(record_t r, bit expected, response_t want);
    response_t got;

    got = response_t'(rsp_data);
    if (trace && (r.issued || rsp_valid))
      $display("%0d: kind %0d opcode %0d requester %0d tag %0d link %0d/%0d -> %s type %0d code %0d tag %0d",
               cycle, r.kind, r.request.opcode, r.requester, r.index, r.link_read, r.link_index,
               rsp_valid ? "response" : "none", got.rsp_type, got.code, got.tag[10:3]);
    if (expected != rsp_valid) begin
      fail($sformatf("response %s, expected %s (kind %0d opcode %0d tag %0d)",
                     rsp_valid ? "given" : "missing", expected ? "one" : "none",
                     r.kind, r.request.opcode, r.index));
      return;
    end
    if (expected && got != want)
      fail($sformatf("response %h, expected %h (kind %0d opcode %0d tag %0d)",
                     got, want, r.kind, r.request.opcode, r.index));
    if (expected && (want.rsp_type == RSP_ALLOC || want.rsp_type == RSP_COMPLETED))
      updates++;
    if (expected)
      responses++;
  endfunction

  // cycle process: requesters, allocator and scoreboard, all sampled before the edge
  always @(posedge clk) begin
    record_t   r;
    response_t want;
    bit        expected;
    int        slot;

    if (!rst_n) begin
      for (int k = 0; k < 16; k++)
        records[k] = '{default: 0};
      head_valid <= '0;
    end else begin
      // the op issued at this edge
      slot = int'(cycle % 16);
      records[slot] = '{default: 0};
      if (pop != '0) begin
        issued_ops++;
        for (int k = 0; k < 10; k++) begin
          if (pop[k]) begin
            records[slot].popped = 1'b1;
            records[slot].requester = k;
            records[slot].request = unpack(head_data[69*k +: 69]);
            pop_edge[k] = cycle;
          end
        end
        last_pop_edge = cycle;
      end
      records[slot].offered = alloc_valid;
      records[slot].offered_index = alloc_index;
      records[slot].tick_count = tick_count();

      // what the bank issued one edge ago
      slot = int'((cycle + 15) % 16);
      if (dut.first.valid) begin
        records[slot].issued = 1'b1;
        records[slot].kind = int'(dut.first.kind);
        records[slot].index = dut.first.index;
        records[slot].link_read = dut.first.link_read;
        records[slot].link_index = dut.first.link_index;
        if (records[slot].kind == KIND_REQUEST && !records[slot].popped)
          fail("request issued without a pop");
      end

      // the response of the op issued three edges ago, formed in this cycle
      slot = int'((cycle + 13) % 16);
      r = records[slot];
      expected = 1'b0;
      want = '0;
      if (r.issued && r.kind == KIND_REQUEST)
        expected = apply_request(r, want);
      else if (r.issued && (r.kind == KIND_TIMEOUT || r.kind == KIND_CASCADE))
        expected = apply_step(r, want);
      check_response(r, expected, want);

      // link words repaired by a full write
      if (dut.push_first && dut.push_first_groups == 3'b111)
        link_bad[dut.push_first_address] = 1'b0;

      // a release waits for every write queue entry taken up to its own forming edge, since a merged write lands with its entry
      if (dut.form_release)
        release_after[dut.form.index] = pushes + longint'(dut.push_entries);
      pushes += longint'(dut.push_entries);

      if (int'(dut.queue_pending) > max_queue)
        max_queue = int'(dut.queue_pending);
      if (int'(dut.release_count) > max_release)
        max_release = int'(dut.release_count);

      // allocator
      if (rel_valid) begin
        if (!release_due[rel_index])
          fail($sformatf("tag %0d released without a completion or release", rel_index));
        if (landings < release_after[rel_index])
          fail($sformatf("tag %0d released before its link writes landed", rel_index));
        release_due[rel_index] = 1'b0;
        targeted[rel_index] = 1'b0;
        free_list.push_back(int'(rel_index));
      end
      if (dut.link_men && dut.link_wen && !dut.sweeping)
        landings++;
      if (alloc_take) begin
        if (free_list.size() == 0)
          fail("alloc_take with an empty free list");
        else
          void'(free_list.pop_front());
      end
      alloc_valid <= free_list.size() != 0 && !hold;
      alloc_index <= free_list.size() != 0 ? 8'(free_list[0]) : 8'd0;

      // queue heads: the next entry of a queue is written three edges after its pop,
      // as in the partition, where the popped request is read until then
      for (int k = 0; k < 10; k++) begin
        if (pop[k]) begin
          head_valid[k] <= 1'b0;
          refill_at[k] = cycle + 3;
        end else if (!head_valid[k] && cycle >= refill_at[k]) begin
          if (first_waiting(k) < 0 && auto_traffic)
            generate_request(k);
          slot = first_waiting(k);
          if (slot >= 0 && (waiting[slot].after == NOBODY
                            || (waiting[slot].after >= AT_TIMEOUT_OF && dut.first.valid
                                && int'(dut.first.kind) == KIND_TIMEOUT
                                && int'(dut.first.index) == waiting[slot].after - AT_TIMEOUT_OF)
                            || (waiting[slot].after >= 0 && waiting[slot].after < 10
                                && pop[waiting[slot].after]))) begin
            head_valid[k] <= 1'b1;
            head_data[69*k +: 69] <= pack(waiting[slot].request);
            waiting.delete(slot);
          end
        end
      end

      if (window_phase && !dut.issuing && dut.issue_allowed && head_valid != '0)
        held_windows++;
      window_phase <= !window_phase;
    end
    cycle++;
  end

  // request packing as in the station
  // A NEW carries its device handle [12:0] where the others carry tag[10:3],
  // generation and epoch, so an unpacked NEW has these fields zero.
  function automatic logic [68:0] pack(request_t q);
    logic [83:0] raw;
    logic [12:0] shared;

    raw = q;
    shared = q.opcode == OP_NEW ? raw[50:38] : {q.tag[10:3], q.generation, q.epoch};
    return {q.opcode, q.tag[2], raw[63:51], shared, raw[37:0]};
  endfunction

  function automatic request_t unpack(logic [68:0] data);
    logic [83:0] raw;

    raw = '0;
    raw[83:80] = data[68:65];
    raw[71] = data[64];
    raw[63:51] = data[63:51];
    raw[37:0] = data[37:0];
    if (data[68:65] == OP_NEW)
      raw[50:38] = data[50:38];
    else
      raw[79:64] = {data[50:43], data[64], 2'b00, data[42:38]};
    return request_t'(raw);
  endfunction

  // request builders
  function automatic request_t make_new(int tick_class);
    request_t q;

    q = '0;
    q.opcode = OP_NEW;
    q.tag = {8'($urandom), BANK, 2'b00};
    q.request_id = 4'($urandom);
    q.timeout_class = 3'(tick_class);
    q.port = 3'($urandom);
    q.device_handle = 16'($urandom);
    q.remaining_length = 24'($urandom);
    q.sgl_index = 14'($urandom);
    return q;
  endfunction

  function automatic request_t make_tagged(logic [3:0] opcode, int index);
    request_t q;

    q = '0;
    q.opcode = opcode;
    q.tag = {8'(index), BANK, 2'b00};
    q.generation = tags[index].generation;
    q.epoch = cfg_epoch;
    q.request_id = 4'($urandom);
    q.remaining_length = 24'($urandom);
    q.sgl_index = 14'($urandom);
    return q;
  endfunction

  function automatic request_t make_config(logic [3:0] opcode, logic [7:0] address, logic [31:0] data);
    request_t q;

    q = '0;
    q.opcode = opcode;
    q.tag = {8'($urandom), BANK, 2'b00};
    q.request_id = 4'($urandom);
    q[59:52] = address;
    q[31:0] = data;
    return q;
  endfunction

  // a Verilator bug loses entries pushed into an array of queues, so all requesters share one queue
  function automatic void send(int requester, request_t q, int after = NOBODY);
    entry_t e;

    e.requester = requester;
    e.request = q;
    e.after = after;
    waiting.push_back(e);
  endfunction

  function automatic int first_waiting(int requester);
    for (int i = 0; i < waiting.size(); i++) begin
      if (waiting[i].requester == requester)
        return i;
    end
    return -1;
  endfunction

  function automatic int pick_active();
    int candidates [$];

    for (int k = 0; k < 256; k++) begin
      if (tags[k].state == STATE_ACTIVE && tags[k].listed && !targeted[k] && tags[k].bad_bit < 0)
        candidates.push_back(k);
    end
    if (candidates.size() == 0)
      return -1;
    return candidates[$urandom_range(candidates.size() - 1)];
  endfunction

  function automatic int pick_stopped();
    int candidates [$];

    for (int k = 0; k < 256; k++) begin
      if ((tags[k].state == STATE_ABORTED || tags[k].state == STATE_TIMEOUT) && tags[k].bad_bit < 0)
        candidates.push_back(k);
    end
    if (candidates.size() == 0)
      return -1;
    return candidates[$urandom_range(candidates.size() - 1)];
  endfunction

  function automatic int active_count();
    int count;

    count = 0;
    for (int k = 0; k < 256; k++) begin
      if (tags[k].state == STATE_ACTIVE && tags[k].listed && !targeted[k])
        count++;
    end
    return count;
  endfunction

  function automatic void generate_request(int requester);
    int       index;
    int       choice;
    request_t q;

    // every requester sends NEW or COMPLETE at random around a steady pool
    if (auto_mixed) begin
      index = pick_active();
      if (index >= 0 && (active_count() >= mixed_pool || $urandom_range(1) == 0)) begin
        targeted[index] = 1'b1;
        send(requester, make_tagged(OP_COMPLETE, index));
      end else begin
        send(requester, make_new(0));
      end
      return;
    end

    if (!auto_random) begin
      if (auto_new[requester]) begin
        send(requester, make_new($urandom_range(7)));
      end else if (auto_complete[requester]) begin
        index = pick_active();
        if (index >= 0) begin
          targeted[index] = 1'b1;
          send(requester, make_tagged(OP_COMPLETE, index));
        end
      end
      return;
    end

    choice = $urandom_range(99);
    index = $urandom_range(255);
    if (choice < 25) begin
      send(requester, make_new($urandom_range(7)));
      return;
    end
    if (choice < 60) begin
      index = pick_active();
      if (index < 0)
        index = $urandom_range(255);
    end else if (choice < 80) begin
      index = pick_stopped();
      if (index < 0)
        index = $urandom_range(255);
    end
    if (choice < 37)
      q = make_tagged(OP_COMPLETE, index);
    else if (choice < 47)
      q = make_tagged(OP_ABORT, index);
    else if (choice < 60)
      q = make_tagged(OP_UPDATE, index);
    else if (choice < 70)
      q = make_tagged(OP_RELEASE, index);
    else if (choice < 80)
      q = make_tagged(OP_ABORT, index);
    else if (choice < 88)
      q = make_tagged(OP_READ, index);
    else if (choice < 92)
      q = make_config(OP_CONFIG, 8'($urandom_range(40)), $urandom_range(5000));
    else if (choice < 94)
      q = make_config(OP_STATUS, 8'd0, 32'd0);
    else if (choice < 96)
      q = make_tagged(4'($urandom_range(9, 15)), index);
    else
      q = make_tagged(OP_UPDATE, index);
    if ($urandom_range(19) == 0)
      q.generation = q.generation + 3'd1;
    if ($urandom_range(29) == 0)
      q.epoch = q.epoch + 2'd1;
    send(requester, q);
  endfunction

  // waiting helpers
  task automatic step(int cycles = 1);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic tick();
    cfg_tick <= 1'b1;
    step();
    cfg_tick <= 1'b0;
    step();
  endtask

  function automatic bit quiet();
    bit empty;

    empty = head_valid == '0 && drained && !dut.tick_waiting && !dut.walk_cascade
            && !dut.walk_timeout && !dut.tick_in_flight && !rsp_valid;
    return empty && waiting.size() == 0;
  endfunction

  task automatic settle();
    int count;

    count = 0;
    while (count < 8) begin
      step();
      count = quiet() ? count + 1 : 0;
      if (cycle > 400000) begin
        fail("bank does not settle");
        return;
      end
    end
  endtask

  task automatic ticks_to(int target);
    while (tick_count() != target) begin
      tick();
      settle();
    end
  endtask

  // integrity of the wheel, the contexts and the free list while the bank is idle
  task automatic check_state(string where);
    bit          seen [256];
    int          index;
    int          previous;
    int          count;
    logic [31:0] word;
    bit          done;

    for (int k = 0; k < 256; k++)
      seen[k] = 1'b0;
    for (int s = 0; s < 64; s++) begin
      if (!dut.u_wheel.head_valid[s])
        continue;
      index = int'(dut.u_wheel.head_index[s]);
      if (s >= 32 && int'(dut.u_wheel.residual[s-32]) != tags[index].expiry % 32)
        fail($sformatf("%s: slot %0d residual %0d, head %0d due at %0d", where, s,
                       dut.u_wheel.residual[s-32], index, tags[index].expiry));
      previous = -1;
      count = 0;
      done = 1'b0;
      while (!done) begin
        if (seen[index]) begin
          fail($sformatf("%s: tag %0d twice on the wheel", where, index));
          break;
        end
        seen[index] = 1'b1;
        if (!tags[index].listed)
          fail($sformatf("%s: tag %0d on slot %0d, not expected on the wheel", where, index, s));
        else if (expected_slot(index) != s)
          fail($sformatf("%s: tag %0d on slot %0d, expected on %0d", where, index, s, expected_slot(index)));
        if (previous < 0) begin
          done = dut.u_wheel.next_index[s] == dut.u_wheel.head_index[s];
          previous = index;
          index = int'(dut.u_wheel.next_index[s]);
        end else begin
          word = dut.u_link_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[index];
          if (link_bad[index])
            word[24] = !word[24];
          if (^word[9:0] || ^word[18:10] || ^word[30:19])
            fail($sformatf("%s: link word of tag %0d has bad parity", where, index));
          if (int'(word[17:10]) != previous)
            fail($sformatf("%s: tag %0d points back to %0d, not %0d", where, index, word[17:10], previous));
          if (int'(word[29:24]) != s)
            fail($sformatf("%s: tag %0d names slot %0d, stands on %0d", where, index, word[29:24], s));
          if (s >= 32 && int'(word[23:19]) != tags[index].expiry % 32)
            fail($sformatf("%s: tag %0d residual %0d", where, index, word[23:19]));
          done = !word[8];
          previous = index;
          index = int'(word[7:0]);
        end
        count++;
        if (count > 256)
          break;
      end
    end
    for (int k = 0; k < 256; k++) begin
      if (tags[k].listed && !seen[k])
        fail($sformatf("%s: tag %0d lost from the wheel", where, k));
      if (tags[k].listed && (modulo(tags[k].expiry - tick_count()) == 0
                             || modulo(tags[k].expiry - tick_count()) > tags[k].ticks))
        fail($sformatf("%s: tag %0d missed its timeout", where, k));
      if (dut.u_context_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[k] != context_word(k))
        fail($sformatf("%s: context of tag %0d is %h, expected %h", where, k,
                       dut.u_context_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[k], context_word(k)));
      if (release_due[k])
        fail($sformatf("%s: tag %0d not released", where, k));
    end
  endtask

  function automatic void reset_model();
    for (int k = 0; k < 256; k++) begin
      tags[k] = '{state: STATE_FREE, generation: 3'd0, port: 3'd0, device: 16'd0,
                  remaining: 24'd0, sgl: 14'd0, listed: 1'b0, expiry: 0, ticks: 0, bad_bit: -1};
      link_bad[k] = 1'b0;
      release_due[k] = 1'b0;
      targeted[k] = 1'b0;
    end
    free_list.delete();
    for (int k = 0; k < 256; k++)
      free_list.push_back(k);
  endfunction

  // fills one slot: tags of one class at one tick form a list, newest at the head
  task automatic fill(int tick_class, int count, output int list [$]);
    list.delete();
    for (int k = 0; k < count; k++) begin
      list.push_front(free_list[0]);
      send(0, make_new(tick_class));
      settle();
    end
  endtask

  function automatic void corrupt_context(int index, int position);
    dut.u_context_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[index][position] =
      !dut.u_context_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[index][position];
    tags[index].bad_bit = position;
  endfunction

  function automatic void corrupt_link(int index);
    dut.u_link_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[index][24] =
      !dut.u_link_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[index][24];
    link_bad[index] = 1'b1;
  endfunction

  function automatic void expect_spacing(string what, int first, int second, longint edges);
    if (pop_edge[second] - pop_edge[first] != edges)
      fail($sformatf("%s: issued %0d edges apart, expected %0d", what,
                     pop_edge[second] - pop_edge[first], edges));
  endfunction

  // tests
  task automatic test_basic();
    int list [$];
    int a;
    int b;

    class_ticks = '{5, 40, 1, 32, 33, 64, 100, 1023};
    fill(0, 3, list);
    a = list[0];
    b = list[1];
    send(1, make_tagged(OP_READ, a));
    send(2, make_tagged(OP_UPDATE, b));
    send(3, make_config(OP_CONFIG, 8'h03, 32'd77));
    send(3, make_config(OP_CONFIG, 8'h03, 32'd0));
    send(3, make_config(OP_CONFIG, 8'h10, 32'd2047));
    send(3, make_config(OP_CONFIG, 8'h10, 32'd2048));
    send(3, make_config(OP_CONFIG, 8'h11, 32'd5000));
    send(3, make_config(OP_CONFIG, 8'h20, 32'h0000_8101));
    send(3, make_config(OP_CONFIG, 8'h20, 32'h0000_8100));
    send(3, make_config(OP_STATUS, 8'h00, 32'd0));
    send(4, make_tagged(4'd0, a));
    send(4, make_tagged(4'd12, a));
    settle();
    send(1, make_tagged(OP_ABORT, a));
    send(2, make_tagged(OP_UPDATE, a), 1);
    settle();
    send(1, make_tagged(OP_RELEASE, a));
    send(2, make_tagged(OP_READ, a), 1);
    settle();
    begin
      request_t stale;

      stale = make_tagged(OP_COMPLETE, b);
      stale.generation = stale.generation + 3'd1;
      send(5, stale);
      stale = make_tagged(OP_COMPLETE, b);
      stale.epoch = stale.epoch + 2'd1;
      send(5, stale);
    end
    send(6, make_tagged(OP_COMPLETE, b));
    send(7, make_tagged(OP_COMPLETE, b), 6);
    send(8, make_tagged(OP_RELEASE, list[2]));
    settle();
    check_state("basic");
  endtask

  // R3: two neighbours completed one window apart, and a NEW followed by the old head's completion
  task automatic test_r3();
    int list [$];
    int others [$];

    class_ticks = '{5, 6, 1, 32, 33, 64, 100, 1023};
    fill(0, 5, list);
    check_state("r3 filled");
    send(1, make_tagged(OP_COMPLETE, list[2]));
    send(2, make_tagged(OP_COMPLETE, list[3]), 1);
    settle();
    expect_spacing("neighbour completions", 1, 2, 2);
    check_state("r3 neighbours");

    fill(1, 3, others);
    send(0, make_new(1));
    send(1, make_tagged(OP_COMPLETE, others[0]), 0);
    settle();
    expect_spacing("completion of the old head after a NEW", 0, 1, 4);
    check_state("r3 old head");
    ticks_to(6);
    check_state("r3 timed out");
  endtask

  // R4: COMPLETE P, NEW Q, COMPLETE N, COMPLETE R in consecutive windows
  task automatic test_r4();
    int list [$];

    class_ticks = '{9, 6, 1, 32, 33, 64, 100, 1023};
    fill(0, 7, list);
    send(1, make_tagged(OP_COMPLETE, list[4]));
    send(2, make_new(0), 1);
    send(3, make_tagged(OP_COMPLETE, list[3]), 2);
    send(4, make_tagged(OP_COMPLETE, list[5]), 3);
    settle();
    expect_spacing("P then Q", 1, 2, 2);
    expect_spacing("Q then N", 2, 3, 2);
    expect_spacing("N then R", 3, 4, 2);
    check_state("r4");
    for (int k = 0; k < 6; k++) begin
      send(k, make_new(1));
      settle();
    end
    check_state("r4 reuse");
    ticks_to(9);
    check_state("r4 timed out");
  endtask

  // R5: ABORT of a timed-out tag after the walk, and COMPLETE of cascaded heads
  task automatic test_r5();
    int walked [$];
    int later [$];
    int high [$];
    int high_next [$];

    class_ticks = '{3, 5, 40, 1, 33, 64, 100, 1023};
    fill(0, 4, walked);
    fill(1, 3, later);
    fill(2, 3, high);
    tick();
    fill(2, 3, high_next);
    settle();
    check_state("r5 filled");
    ticks_to(3);
    check_state("r5 walked");
    send(1, make_tagged(OP_ABORT, walked[1]));
    send(2, make_tagged(OP_ABORT, walked[0]), 1);
    send(3, make_tagged(OP_READ, walked[2]));
    settle();
    check_state("r5 aborted after timeout");

    // a walk with aborts of its own slot's head and successor waiting
    ticks_to(4);
    cfg_tick <= 1'b1;
    step();
    cfg_tick <= 1'b0;
    send(4, make_tagged(OP_ABORT, later[0]));
    send(5, make_tagged(OP_COMPLETE, later[1]));
    settle();
    check_state("r5 walk with aborts");

    // cascade at tick 32, with completions of the level-1 and level-0 heads around it
    ticks_to(31);
    cfg_tick <= 1'b1;
    step();
    cfg_tick <= 1'b0;
    send(6, make_tagged(OP_COMPLETE, high_next[1]));
    send(7, make_tagged(OP_COMPLETE, high[2]));
    settle();
    check_state("r5 cascaded");
    send(6, make_tagged(OP_COMPLETE, high_next[0]));
    send(7, make_tagged(OP_COMPLETE, high[0]), 6);
    settle();
    check_state("r5 cascaded heads completed");
    ticks_to(41);
    check_state("r5 timed out");
  endtask

  // R12: a residual of 0 across a level-1 boundary, and 32 ticks while a walk runs
  task automatic test_r12();
    int list [$];
    int edge_list [$];
    int wide [$];

    class_ticks = '{64, 32, 33, 31, 1, 96, 1023, 65};
    fill(0, 2, list);
    fill(5, 2, edge_list);
    fill(6, 1, wide);
    ticks_to(1);
    fill(3, 2, list);
    ticks_to(4);

    // NEWs with 32 ticks that meet the walk of the slot they name
    fill(4, 3, list);
    cfg_tick <= 1'b1;
    step();
    cfg_tick <= 1'b0;
    send(1, make_new(1));
    send(2, make_new(1));
    send(3, make_new(2));
    settle();
    check_state("r12 placed");
    ticks_to(100);
    check_state("r12 boundary");
    ticks_to(1023);
    tick();
    settle();
    check_state("r12 long");
  endtask

  // second-review case 1: ops whose slot the op one window ahead changes
  task automatic test_interlock();
    int list [$];
    int other [$];

    class_ticks = '{7, 8, 9, 10, 11, 12, 13, 14};
    fill(0, 4, list);
    fill(1, 4, other);

    // head, then its successor, which goes in the next window on the word that the head removal reads
    send(1, make_tagged(OP_COMPLETE, list[0]));
    send(2, make_tagged(OP_COMPLETE, list[1]), 1);
    settle();
    expect_spacing("successor after head", 1, 2, 2);
    check_state("interlock successor");

    // head, then the new successor, which is no slot register at issue
    send(1, make_tagged(OP_COMPLETE, other[0]));
    send(2, make_tagged(OP_COMPLETE, other[2]), 1);
    settle();
    expect_spacing("new successor after head", 1, 2, 2);
    check_state("interlock new successor");

    // a NEW into another slot does not hold a head
    fill(2, 2, list);
    send(3, make_new(3));
    send(4, make_tagged(OP_COMPLETE, list[0]), 3);
    settle();
    expect_spacing("head after a NEW elsewhere", 3, 4, 2);
    check_state("interlock other slot");

    // successor after a NEW into its slot
    send(3, make_new(2));
    send(4, make_tagged(OP_COMPLETE, list[1]), 3);
    settle();
    expect_spacing("old head after a NEW into its slot", 3, 4, 4);
    check_state("interlock same slot");
    ticks_to(6);

    // completions that meet the walk of their own slot, started at its first step
    fill(0, 8, list);
    send(1, make_tagged(OP_COMPLETE, list[2]), AT_TIMEOUT_OF + list[0]);
    send(2, make_tagged(OP_COMPLETE, list[3]), AT_TIMEOUT_OF + list[0]);
    send(3, make_tagged(OP_COMPLETE, list[4]), AT_TIMEOUT_OF + list[0]);
    send(4, make_tagged(OP_COMPLETE, list[6]), AT_TIMEOUT_OF + list[0]);
    send(5, make_tagged(OP_READ, list[5]), AT_TIMEOUT_OF + list[0]);
    check_state("interlock before walk");
    while (tick_count() != 13) begin
      tick();
      step(40);
    end
    settle();
    check_state("interlock walk");
    ticks_to(14);
    check_state("interlock timed out");
  endtask

  // parity faults in contexts and link words
  task automatic test_parity();
    int list [$];
    int high [$];
    int index;

    class_ticks = '{4, 36, 6, 7, 8, 9, 10, 11};
    fill(0, 4, list);
    fill(1, 3, high);
    check_state("parity filled");

    corrupt_context(list[1], 5);
    send(1, make_tagged(OP_COMPLETE, list[1]));
    send(2, make_tagged(OP_READ, list[1]), 1);
    settle();
    check_state("parity context");

    corrupt_link(list[2]);
    send(1, make_tagged(OP_COMPLETE, list[2]));
    settle();
    check_state("parity link");

    index = free_list[0];
    corrupt_context(index, 40);
    send(3, make_new(2));
    settle();
    tags[index].bad_bit = -1;
    dut.u_context_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[index] = context_word(index);
    check_state("parity new");

    // the walk reads the corrupt word of list[2] for list[1] and goes on
    ticks_to(4);
    check_state("parity walk");

    // a cascade step reads a corrupt successor word
    corrupt_link(high[1]);
    ticks_to(32);
    check_state("parity cascade");
    ticks_to(36);
    check_state("parity timed out");
    if (parity_drops < 6)
      fail($sformatf("%0d parity drops seen, expected 6", parity_drops));
  endtask

  // NEW and COMPLETE alone, measured after the wheel has filled
  task automatic test_throughput();
    longint start;
    int     start_updates;
    int     start_held;
    int     rate;

    class_ticks = '{3, 17, 30, 32, 45, 300, 700, 1000};
    for (int k = 0; k < 10; k++) begin
      auto_new[k] = k < 5;
      auto_complete[k] = k >= 5;
    end
    for (int k = 0; k < 120; k++) begin
      send(k % 5, make_new($urandom_range(7)));
    end
    step(800);
    auto_traffic = 1'b1;
    step(2000);
    start = cycle;
    start_updates = updates;
    start_held = held_windows;
    step(20000);
    rate = int'((longint'(updates - start_updates) * 1000) / (cycle - start));
    $display("bank updates per 1000 cycles: %0d (windows without issue %0d, write queue peak %0d, release queue peak %0d)",
             rate, held_windows - start_held, max_queue, max_release);
    if (rate < 495)
      fail($sformatf("throughput %0d per 1000 cycles, below 495", rate));
    auto_traffic = 1'b0;
    waiting.delete();
    settle();
    check_state("throughput");
  endtask

  // completions alone, most of them in the middle of their lists
  task automatic test_burst();
    longint start;
    int     start_updates;
    int     rate;

    class_ticks = '{300, 301, 302, 303, 304, 305, 306, 307};
    for (int k = 0; k < 240; k++)
      send(k % 10, make_new(k % 8));
    settle();
    for (int k = 0; k < 10; k++) begin
      auto_new[k] = 1'b0;
      auto_complete[k] = 1'b1;
    end
    auto_traffic = 1'b1;
    step(40);
    start = cycle;
    start_updates = updates;
    step(600);
    rate = int'((longint'(updates - start_updates) * 1000) / (cycle - start));
    $display("bank completions per 1000 cycles in a burst: %0d (write queue peak %0d)", rate, max_queue);
    if (rate < 330)
      fail($sformatf("burst rate %0d per 1000 cycles, below two completions in three windows", rate));
    auto_traffic = 1'b0;
    waiting.delete();
    settle();
    check_state("burst");
  endtask

  // NEW and COMPLETE in random order on one long list, so most completions need a read and two writes
  task automatic test_mixed();
    longint start;
    int     start_updates;
    int     start_held;
    int     rate;

    class_ticks = '{300, 300, 300, 300, 300, 300, 300, 300};
    auto_mixed = 1'b1;
    auto_traffic = 1'b1;
    step(2000);
    start = cycle;
    start_updates = updates;
    start_held = held_windows;
    step(20000);
    rate = int'((longint'(updates - start_updates) * 1000) / (cycle - start));
    $display("bank updates per 1000 cycles with NEW and COMPLETE mixed: %0d (windows without issue %0d, write queue peak %0d, release queue peak %0d)",
             rate, held_windows - start_held, max_queue, max_release);
    if (rate < 495)
      fail($sformatf("mixed throughput %0d per 1000 cycles, below 495", rate));
    auto_traffic = 1'b0;
    auto_mixed = 1'b0;
    waiting.delete();
    settle();
    check_state("mixed");
  endtask

  // random mix with ticks and response back-pressure
  task automatic test_random();
    class_ticks = '{1, 2, 5, 31, 32, 33, 40, 70};
    auto_random = 1'b1;
    for (int round = 0; round < 12; round++) begin
      auto_traffic = 1'b1;
      for (int k = 0; k < 600; k++) begin
        if ($urandom_range(60) == 0)
          cfg_tick <= 1'b1;
        else
          cfg_tick <= 1'b0;
        rsp_allow <= $urandom_range(5) != 0;
        step();
      end
      cfg_tick <= 1'b0;
      rsp_allow <= 1'b1;
      auto_traffic = 1'b0;
      settle();
      check_state($sformatf("random round %0d", round));
    end
    auto_random = 1'b0;
  endtask

  // BIST run from a drained bank, then the sweep
  task automatic test_bist();
    int list [$];

    class_ticks = '{5, 6, 7, 8, 9, 10, 11, 12};
    fill(0, 6, list);
    send(1, make_tagged(OP_READ, list[0]));
    hold <= 1'b1;
    step(2);
    while (!drained)
      step();
    bist_inject <= 2'b10;
    bist_run <= 1'b1;
    step();
    bist_run <= 1'b0;
    cfg_epoch <= cfg_epoch + 2'd1;
    step(3);
    if (init_done || bist_done)
      fail("done flags high during the run");
    while (!(bist_done && init_done))
      step();
    if (bist_fail != 2'b10)
      fail($sformatf("fail bits %b after injection into the link SRAM", bist_fail));
    reset_model();
    check_state("bist swept");
    hold <= 1'b0;
    bist_inject <= 2'b00;
    settle();
    send(2, make_tagged(OP_READ, list[0]));
    fill(1, 3, list);
    ticks_to(6);
    check_state("bist after");
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "basic";
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    for (int k = 0; k < 10; k++) begin
      refill_at[k] = 0;
      pop_edge[k] = 0;
      auto_new[k] = 1'b0;
      auto_complete[k] = 1'b0;
    end
    class_ticks = '{300, 300, 300, 300, 300, 300, 300, 300};
    reset_model();
    rst_n = 1'b0;
    step(4);
    rst_n <= 1'b1;
    while (!init_done)
      step();
    check_state("after reset");

    case (test)
      "basic":      test_basic();
      "r3":         test_r3();
      "r4":         test_r4();
      "r5":         test_r5();
      "r12":        test_r12();
      "interlock":  test_interlock();
      "parity":     test_parity();
      "throughput": test_throughput();
      "burst":      test_burst();
      "mixed":      test_mixed();
      "random":     test_random();
      "bist":       test_bist();
      default:      fail($sformatf("unknown test %s", test));
    endcase

    $display("test %s: %0d ops, %0d responses, %0d timeouts, %0d cycles", test, issued_ops,
             responses, timeouts, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // watchdog
  initial begin
    #(40ms);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
