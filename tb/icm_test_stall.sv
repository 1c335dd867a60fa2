import icm_tb_pkg::*;

class icm_test_stall extends icm_test;

  localparam int STALLED = 1;
  localparam int SHORT_LEAD = 300;
  localparam int LONG_LEAD = 1000;
  localparam int ARM_MARGIN = 500;
  localparam int SHORT_STALL = 12;
  localparam int LONG_STALL = 40;
  localparam int LONG_CLASS_TICKS [8] = '{1, 2, 3, 36, 42, 43, 44, 45};
  localparam int DOUBLED_CLASSES = 4;
  // Once rsp_ready rises, the ticks counted in the stall are applied one after another, each in at most
  // eight cycles and four more for every tag it times out. TICK_LATE covers the response path. Both bounds
  // end before the first tick after the release, so a tag that only that tick times out is caught.
  localparam int COUNTED_TICK = 8;
  localparam int TAG_STEP = 4;
  localparam int SHORT_DRAIN = COUNTED_TICK * SHORT_STALL + TAG_STEP * 16 + TICK_LATE;
  localparam int LONG_DRAIN = COUNTED_TICK * LONG_STALL + TAG_STEP * 16 + TICK_LATE;
  localparam int WALK_MARGIN = 64;

  // the long stall runs only in the long bench, since it adds about 90,000 cycles
  bit long_stall;

  function new(icm_env env);
    super.new(env);
    cycle_limit = 200000;
  endfunction

  function bit stalled_bank(int g);
    return g % 4 == STALLED;
  endfunction

  // one NEW of each class in the list for every bank, each from its own requester, all sent together
  task arm(int classes [$], bit stalled, icm_list #(icm_op) armed);
    for (int first = 0; first < classes.size(); first += REQUESTERS) begin
      icm_list #(icm_op) ops;
      ops = new();
      for (int g = 0; g < BANKS; g++) begin
        if (stalled_bank(g) != stalled)
          continue;
        for (int n = first; n < classes.size() && n < first + REQUESTERS; n++)
          ops.items.push_back(new_request(n - first, g, classes[n]));
      end
      send_all(ops);
      foreach (ops.items[n]) begin
        if (tag_of(ops.items[n]) == null)
          report.fail($sformatf("%s was not allocated", ops.items[n].describe()));
        armed.items.push_back(ops.items[n]);
      end
    end
  endtask

  function void armed_before(icm_list #(icm_op) armed, int tick);
    foreach (armed.items[n])
      if (armed.items[n].taken_at > model.tick_time(tick) - ARM_MARGIN)
        report.fail($sformatf("%s taken at cycle %0d, less than %0d cycles before tick %0d", armed.items[n].describe(),
                              armed.items[n].taken_at, ARM_MARGIN, tick));
  endfunction

  function bit timed_out(icm_op op, output int tag);
    icm_tag t;
    t = tag_of(op);
    tag = t == null ? -1 : int'(t.tag);
    if (t == null)
      return 0;
    if (!board.timeout_valid_at.exists(tag)) begin
      report.fail($sformatf("tag 0x%03h of class %0d did not time out, due at tick %0d (cycle %0d)", tag,
                            op.timeout_class, op.deadline_high, model.tick_time(op.deadline_high)));
      return 0;
    end
    return 1;
  endfunction

  // due at the n-th tick after the NEW, plus the walk to the tag
  function void check_on_time(icm_list #(icm_op) armed, string what);
    foreach (armed.items[n]) begin
      icm_op op;
      int tag;
      longint seen;
      longint low;
      longint high;
      op = armed.items[n];
      if (!timed_out(op, tag))
        continue;
      seen = board.timeout_valid_at[tag];
      low = model.tick_time(op.deadline_low) - TICK_EARLY;
      high = model.tick_time(op.deadline_high) + TICK_LATE + WALK_MARGIN;
      if (seen < low || seen > high)
        report.fail($sformatf("%s: tag 0x%03h timed out at cycle %0d, due from %0d to %0d (tick %0d)", what, tag,
                              seen, low, high, op.deadline_high));
    end
  endfunction

  // every tag due during the stall leaves the channel soon after rsp_ready rises
  function void check_drained(icm_list #(icm_op) armed, longint released, int bound, string what, string figure);
    int latest;
    latest = 0;
    foreach (armed.items[n]) begin
      icm_op op;
      int tag;
      longint taken;
      op = armed.items[n];
      if (!timed_out(op, tag))
        continue;
      taken = board.timeout_taken_at[tag];
      if (taken < released || taken > released + bound)
        report.fail($sformatf("%s: tag 0x%03h due at tick %0d timed out at cycle %0d, rsp_ready rose at %0d",
                              what, tag, op.deadline_high, taken, released));
      else if (taken - released > latest)
        latest = int'(taken - released);
    end
    report.note($sformatf("%s: the last timeout due in the stall left %0d cycles after rsp_ready rose (bound %0d)",
                          what, latest, bound));
    report.figure(figure, latest);
  endfunction

  task wait_due(icm_list #(icm_op) armed);
    int last;
    last = 0;
    foreach (armed.items[n])
      if (armed.items[n].deadline_high > last)
        last = armed.items[n].deadline_high;
    wait_tick(last, 200);
  endtask

  task stall(int first, int lead, int periods, output longint released);
    while (env.now < model.tick_time(first + 1) - lead)
      cycles(1);
    env.channels[STALLED].hold_low();
    cycles(periods * int'(model.tick_period));
    env.channels[STALLED].always_ready();
    released = env.now;
  endtask

  virtual task body();
    icm_list #(icm_op) stalled_tags;
    icm_list #(icm_op) other_tags;
    icm_list #(icm_op) later_tags;
    icm_list #(icm_op) short_tags;
    icm_list #(icm_op) long_tags;
    icm_list #(icm_op) long_armed;
    int all_classes [$];
    int long_classes [$];
    int first;
    longint released;
    stalled_tags = new();
    other_tags = new();
    later_tags = new();
    short_tags = new();
    long_tags = new();
    long_armed = new();
    for (int k = 0; k < 8; k++)
      all_classes.push_back(k);

    for (int k = 0; k < 8; k++)
      write_config(REG_CLASS_TICKS + 8'(k), 32'(k + 1));
    write_config(REG_TICK_PERIOD, 32'(TICK_PERIOD_MIN));

    // two tags of the stalled partition for each of the next eight ticks
    wait_after_tick(40);
    first = model.ticks_generated();
    arm(all_classes, 1, stalled_tags);
    arm(all_classes, 0, other_tags);
    armed_before(stalled_tags, first + 1);
    armed_before(other_tags, first + 1);
    stall(first, SHORT_LEAD, SHORT_STALL, released);
    cycles(SHORT_DRAIN + 20);
    check_drained(stalled_tags, released, SHORT_DRAIN, "short stall", "stall_short_drain_cycles");
    check_on_time(other_tags, "other partitions in the short stall");

    // the wheel has kept its count if new timers expire on time
    arm(all_classes, 1, later_tags);
    wait_due(later_tags);
    check_on_time(later_tags, "after the short stall");

    if (!long_stall) begin
      report.note($sformatf("%0d timeouts seen over %0d ticks", board.timeouts_seen, model.ticks_generated()));
      return;
    end

    // a stall far longer than three ticks, with timers that expire after it, and two tags of each class
    // below DOUBLED_CLASSES in each bank, so that 16 timeouts are due during the stall
    for (int k = 0; k < 8; k++)
      write_config(REG_CLASS_TICKS + 8'(k), 32'(LONG_CLASS_TICKS[k]));
    for (int k = 0; k < DOUBLED_CLASSES; k++)
      long_classes.push_back(k);
    for (int k = 0; k < 8; k++)
      long_classes.push_back(k);
    wait_after_tick(40);
    first = model.ticks_generated();
    other_tags = new();
    arm(long_classes, 1, long_armed);
    arm(all_classes, 0, other_tags);
    armed_before(long_armed, first + 1);
    armed_before(other_tags, first + 1);
    foreach (long_armed.items[n]) begin
      icm_op op;
      op = long_armed.items[n];
      if (LONG_CLASS_TICKS[op.timeout_class] < LONG_STALL)
        short_tags.items.push_back(op);
      else
        long_tags.items.push_back(op);
    end
    stall(first, LONG_LEAD, LONG_STALL, released);
    cycles(LONG_DRAIN + 20);
    check_drained(short_tags, released, LONG_DRAIN, "long stall", "stall_long_drain_cycles");
    wait_due(long_tags);
    wait_due(other_tags);
    check_on_time(long_tags, "after the long stall");
    check_on_time(other_tags, "other partitions in the long stall");
    report.note($sformatf("%0d timeouts seen over %0d ticks", board.timeouts_seen, model.ticks_generated()));
  endtask

endclass
