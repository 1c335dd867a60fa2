import icm_tb_pkg::*;

class icm_test_lifo extends icm_test;

  localparam int WARM_UP = 600;
  localparam int MEASURE = 6000;
  localparam int FULL_BANK = 200;
  localparam int ROUNDS = 3;

  // tags of each bank in the order their ALLOC arrived, which is the order the bank took the NEWs
  icm_list #(icm_tag) stacks [BANKS];
  icm_op              new_ops [$];
  bit                 enabled;

  function new(icm_env env);
    super.new(env);
    cycle_limit = 40000;
    for (int g = 0; g < BANKS; g++)
      stacks[g] = new();
  endfunction

  task traffic();
    forever begin
      @(env.falling);
      collect();
      if (enabled)
        fill();
    end
  endtask

  function void collect();
    icm_op open [$];
    foreach (new_ops[n]) begin
      icm_op op;
      icm_tag t;
      op = new_ops[n];
      if (op.done || op.lost) begin
        t = tag_of(op);
        if (t != null) begin
          icm_list #(icm_tag) stack;
          stack = stacks[op.bank()];
          stack.items.push_back(t);
        end
      end else begin
        open.push_back(op);
      end
    end
    new_ops = open;
  endfunction

  // a NEW or a COMPLETE at even odds for every queue that has room, and only COMPLETEs in a full bank
  function void fill();
    for (int r = 0; r < REQUESTERS; r++)
      for (int g = 0; g < BANKS; g++) begin
        icm_list #(icm_tag) stack;
        icm_op op;
        bit complete;
        if (env.requesters[r].queued(2 * (g % 4) + g / 4) > 0)
          continue;
        stack = stacks[g];
        if (stack.items.size() == 0)
          complete = 0;
        else if (model.active_count[g] > FULL_BANK)
          complete = 1;
        else
          complete = $urandom_range(1);
        if (complete) begin
          op = tag_request(r, OPCODE_COMPLETE, stack.items.pop_back());
        end else begin
          op = new_request(r, g, 0);
          new_ops.push_back(op);
        end
        send(op);
      end
  endfunction

  task measure(int round, output int block_rate, output int bank_rate);
    int worst_bank;
    enabled = 1;
    cycles(WARM_UP);
    board.window_from = env.now;
    board.window_to = env.now + MEASURE;
    board.window_taken = 0;
    for (int g = 0; g < BANKS; g++)
      board.window_bank_taken[g] = 0;
    cycles(MEASURE + 10);
    enabled = 0;

    block_rate = int'(board.window_taken * 1000 / MEASURE);
    bank_rate = 1000;
    worst_bank = 0;
    for (int g = 0; g < BANKS; g++)
      if (board.window_bank_taken[g] * 1000 / MEASURE < bank_rate) begin
        bank_rate = int'(board.window_bank_taken[g] * 1000 / MEASURE);
        worst_bank = g;
      end
    report.note($sformatf("round %0d: %0d requests taken in %0d cycles, the slowest bank %0d took %0d", round,
                          board.window_taken, MEASURE, worst_bank, board.window_bank_taken[worst_bank]));
    if (block_rate < UPDATE_RATE_LIMIT)
      report.fail($sformatf("round %0d: NEW and COMPLETE, last allocated first completed: %0d updates per 1000 cycles",
                            round, block_rate));
    if (bank_rate < BANK_UPDATE_RATE_LIMIT)
      report.fail($sformatf("round %0d: bank %0d reaches %0d updates per 1000 cycles", round, worst_bank, bank_rate));
    wait_quiet();
  endtask

  virtual task body();
    int block_rate;
    int bank_rate;
    int block_worst;
    int bank_worst;
    fork
      traffic();
    join_none

    // each round from reset, with its own random choices
    block_worst = 1000 * BANKS;
    bank_worst = 1000;
    for (int round = 1; round <= ROUNDS; round++) begin
      if (round > 1) begin
        reset_pulse(RESET_MINIMUM);
        wait_ready();
        for (int g = 0; g < BANKS; g++) begin
          icm_list #(icm_tag) stack;
          stack = stacks[g];
          stack.items.delete();
        end
        new_ops.delete();
      end
      measure(round, block_rate, bank_rate);
      if (block_rate < block_worst)
        block_worst = block_rate;
      if (bank_rate < bank_worst)
        bank_worst = bank_rate;
    end
    report.figure("lifo_updates_per_kcycle", block_worst);
    report.figure("lifo_bank_updates_per_kcycle", bank_worst);
  endtask

endclass
