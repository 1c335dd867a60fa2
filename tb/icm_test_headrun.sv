import icm_tb_pkg::*;

class icm_test_headrun extends icm_test;

  localparam int TAGS = 250;
  localparam int WINDOW = 300;
  localparam int NEWEST_FIRST = 0;
  localparam int OLDEST_FIRST = 1;
  localparam int RANDOM_ORDER = 2;

  function new(icm_env env);
    super.new(env);
    cycle_limit = 40000;
  endfunction

  // TAGS NEWs of the default class in every bank, from every requester that has the bank's credit
  task fill(output icm_list #(icm_tag) lists [BANKS]);
    icm_list #(icm_op) ops [BANKS];
    int sent [BANKS];
    int waited;
    bit busy;
    for (int g = 0; g < BANKS; g++) begin
      sent[g] = 0;
      ops[g] = new();
    end
    waited = 0;
    busy = 1;
    while (busy && waited < 20000) begin
      for (int r = 0; r < REQUESTERS; r++)
        for (int g = 0; g < BANKS; g++)
          if (sent[g] < TAGS && env.requesters[r].queued(2 * (g % 4) + g / 4) == 0) begin
            icm_list #(icm_op) list;
            icm_op op;
            op = new_request(r, g, 0);
            send(op);
            list = ops[g];
            list.items.push_back(op);
            sent[g]++;
          end
      cycles(1);
      waited++;
      busy = 0;
      for (int g = 0; g < BANKS; g++) begin
        icm_list #(icm_op) list;
        list = ops[g];
        if (sent[g] < TAGS)
          busy = 1;
        foreach (list.items[n])
          if (!list.items[n].done && !list.items[n].lost)
            busy = 1;
      end
    end
    if (busy)
      report.fail("the NEWs of the head runs did not finish");

    // a bank links its tags in the order it took the NEWs
    for (int g = 0; g < BANKS; g++) begin
      icm_list #(icm_tag) list;
      icm_list #(icm_op) taken;
      taken = ops[g];
      taken.items.sort(op) with (op.taken_at);
      list = new();
      foreach (taken.items[n]) begin
        icm_tag t;
        t = tag_of(taken.items[n]);
        if (t == null)
          report.fail($sformatf("%s was not allocated", taken.items[n].describe()));
        else
          list.items.push_back(t);
      end
      lists[g] = list;
    end
  endtask

  // COMPLETEs on every tag, the m-th of each bank from requester m mod REQUESTERS, all queued at once
  task complete_all(icm_list #(icm_tag) lists [BANKS], int order, string name, output int worst,
                    output int fewest_heads);
    icm_list #(icm_op) ops [BANKS];
    icm_tag chosen [$];
    worst = TAGS;
    fewest_heads = TAGS;
    for (int g = 0; g < BANKS; g++) begin
      icm_list #(icm_tag) list;
      icm_list #(icm_op) completes;
      list = lists[g];
      completes = new();
      chosen = list.items;
      if (order == NEWEST_FIRST)
        chosen.reverse();
      else if (order == RANDOM_ORDER)
        chosen.shuffle();
      foreach (chosen[m])
        completes.items.push_back(tag_request(m % REQUESTERS, OPCODE_COMPLETE, chosen[m]));
      ops[g] = completes;
    end
    for (int g = 0; g < BANKS; g++) begin
      icm_list #(icm_op) completes;
      completes = ops[g];
      foreach (completes.items[m])
        send(completes.items[m]);
    end
    for (int g = 0; g < BANKS; g++) begin
      icm_list #(icm_op) completes;
      completes = ops[g];
      foreach (completes.items[m])
        wait_done(completes.items[m], 20000);
    end

    for (int g = 0; g < BANKS; g++) begin
      icm_list #(icm_tag) list;
      icm_list #(icm_op) completes;
      bit active [int];
      longint first;
      longint last;
      longint from;
      int count;
      int heads;
      list = lists[g];
      completes = ops[g];
      foreach (completes.items[m])
        expect_type(completes.items[m], TYPE_COMPLETED);
      completes.items.sort(op) with (op.taken_at);
      first = completes.items[0].taken_at;
      last = completes.items[completes.items.size() - 1].taken_at;
      from = (first + last - WINDOW) / 2;
      if (last - first < WINDOW)
        report.fail($sformatf("%s: bank %0d took all its COMPLETEs within %0d cycles, less than the window", name, g,
                              last - first));
      count = 0;
      foreach (completes.items[m])
        if (completes.items[m].taken_at >= from && completes.items[m].taken_at < from + WINDOW)
          count++;

      // how many COMPLETEs named the newest tag still active, which is the head of the list
      active.delete();
      foreach (list.items[n])
        active[int'(list.items[n].tag)] = 1;
      heads = 0;
      foreach (completes.items[m]) begin
        int newest;
        newest = -1;
        for (int n = list.items.size() - 1; n >= 0 && newest < 0; n--)
          if (active.exists(int'(list.items[n].tag)))
            newest = int'(list.items[n].tag);
        if (int'(completes.items[m].tag) == newest)
          heads++;
        active.delete(int'(completes.items[m].tag));
      end
      report.note($sformatf("%s: bank %0d took %0d COMPLETEs in %0d cycles from cycle %0d, %0d of %0d on the head",
                            name, g, count, WINDOW, from, heads, completes.items.size()));
      if (count < worst)
        worst = count;
      if (heads < fewest_heads)
        fewest_heads = heads;
    end
    wait_quiet();
    cycles(FREE_RETURN);
  endtask

  virtual task body();
    icm_list #(icm_tag) lists [BANKS];
    int worst;
    int heads;

    // the bank's arbiter may take the requesters in another order, so the COMPLETEs that found their tag at
    // the head are counted too
    fill(lists);
    complete_all(lists, NEWEST_FIRST, "newest first", worst, heads);
    report.figure("headrun_updates_per_300", worst);
    report.figure("headrun_head_completes", heads);
    if (worst < HEADRUN_UPDATE_LIMIT)
      report.fail($sformatf("COMPLETEs on the head of the list: a bank took %0d in %0d cycles", worst, WINDOW));

    // the same runs oldest first and in random order, for comparison only
    fill(lists);
    complete_all(lists, OLDEST_FIRST, "oldest first", worst, heads);
    report.note($sformatf("oldest first: the slowest bank took %0d COMPLETEs in %0d cycles", worst, WINDOW));
    fill(lists);
    complete_all(lists, RANDOM_ORDER, "random order", worst, heads);
    report.note($sformatf("random order: the slowest bank took %0d COMPLETEs in %0d cycles", worst, WINDOW));
  endtask

endclass
