module icm_arbiter #(
  parameter int REQUESTERS = 10,
  parameter int AGE_LIMIT = 24
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  window_phase,
  input  logic                  issue_allowed,

  input  logic [REQUESTERS-1:0] head_valid,
  input  logic [REQUESTERS-1:0] head_new,
  input  logic [REQUESTERS-1:0] head_unlink,
  input  logic [REQUESTERS-1:0] head_tagged,
  input  logic [REQUESTERS-1:0] head_release,
  input  logic [REQUESTERS-1:0] head_same_tag,

  input  logic                  step_request,
  input  logic                  new_allowed,
  input  logic                  release_space,
  input  logic                  write_space_one,
  input  logic                  nominee_ok,
  input  logic                  queue_filling,

  output logic [REQUESTERS-1:0] nominee_next,
  output logic [REQUESTERS-1:0] nominee,
  output logic [REQUESTERS-1:0] pop,
  output logic [REQUESTERS-1:0] pop_other,
  output logic                  nominee_grant,
  output logic                  step_grant
);

  /* verilator inline_module */

  localparam int AGE_WIDTH = $clog2(AGE_LIMIT + 1);

  logic [REQUESTERS-1:0] grant_above;
  logic [REQUESTERS-1:0] nominee_above;
  logic [AGE_WIDTH-1:0]  age [REQUESTERS];
  logic [REQUESTERS-1:0] at_limit;
  logic [REQUESTERS-1:0] urgent;

  logic [REQUESTERS-1:0] unlink_wanted;
  logic [REQUESTERS-1:0] eligible_new;
  logic [REQUESTERS-1:0] eligible_unlink;
  logic [REQUESTERS-1:0] eligible_other;
  logic [REQUESTERS-1:0] pick_new;
  logic [REQUESTERS-1:0] pick_other;
  logic [REQUESTERS-1:0] pick_urgent;
  logic [REQUESTERS-1:0] choice_other;
  logic                  issue_window;
  logic                  unlink_first;

  // positions above the last grant, kept in registers so a pick starts from them
  function automatic logic [REQUESTERS-1:0] above_of(input logic [REQUESTERS-1:0] last);
    logic [REQUESTERS-1:0] above;

    above = '0;
    for (int i = 1; i < REQUESTERS; i++)
      above[i] = above[i-1] | last[i-1];
    return above;
  endfunction

  // first set bit above the last grant, wrapping
  function automatic logic [REQUESTERS-1:0] rotate_pick(
    input logic [REQUESTERS-1:0] request,
    input logic [REQUESTERS-1:0] above
  );
    logic [REQUESTERS-1:0] upper;
    logic [REQUESTERS-1:0] pick;

    upper = request & above;
    if (upper == '0)
      upper = request;
    pick = '0;
    for (int i = 0; i < REQUESTERS; i++)
      pick[i] = upper[i] && (upper & ((REQUESTERS'(1) << i) - 1'b1)) == '0;
    return pick;
  endfunction

  // A NEW held by a walk or a pending tick cannot issue for up to a whole walk, so its age must
  // not claim the windows that the other heads can use between the walk's steps.
  for (genvar r = 0; r < REQUESTERS; r++) begin : g_urgent
    assign urgent[r] = head_valid[r] && at_limit[r] && !(head_new[r] && !new_allowed);
  end

  // one unlinking head is nominated a cycle ahead, so its wheel lookup has a cycle of its own.
  // the turn moves on only when the nominee is popped, because a nominee passed over while the
  // write queue is high would otherwise wait a full round and age into an empty window.
  // a nominee on the tag of the op just issued waits in the issue cycle, which keeps the tag
  // comparison off the lookup path
  always_comb begin
    unlink_wanted = head_valid & head_unlink;
    if ((unlink_wanted & urgent) != '0)
      nominee_next = rotate_pick(unlink_wanted & urgent, nominee_above);
    else
      nominee_next = rotate_pick(unlink_wanted, nominee_above);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nominee <= '0;
      nominee_above <= '0;
    end else if (!window_phase) begin
      nominee <= nominee_next;
    end else if ((pop & nominee) != '0) begin
      nominee_above <= above_of(nominee);
    end
  end

  // candidates in the issue cycle; the nominee's check arrives last, so the other
  // groups are picked without it and it joins only in the final choice
  always_comb begin
    eligible_new = head_valid & head_new & {REQUESTERS{new_allowed && write_space_one && release_space}};
    eligible_unlink = head_valid & nominee & ~head_same_tag & {REQUESTERS{nominee_ok && release_space}};
    eligible_other = head_valid & ~head_new & ~head_unlink & ~(head_tagged & head_same_tag)
                     & ~(head_release & {REQUESTERS{!release_space}});
    pick_new = rotate_pick(eligible_new, grant_above);
    pick_other = rotate_pick(eligible_other, grant_above);
    pick_urgent = rotate_pick((eligible_new | eligible_other) & urgent, grant_above);
    issue_window = window_phase && issue_allowed;

    // the group order alone decides whether an eligible nominee is taken
    if ((head_valid & urgent) != '0)
      unlink_first = (nominee & urgent) != '0;
    else if (queue_filling)
      unlink_first = eligible_other == '0 && eligible_new == '0;
    else
      unlink_first = 1'b1;

    // the choice among the other groups, taken whenever the nominee is not; an urgent head
    // takes the window alone, and the window stays empty while it is blocked
    if ((head_valid & urgent) != '0)
      choice_other = pick_urgent;
    else if (queue_filling)
      choice_other = eligible_other != '0 ? pick_other : pick_new;
    else
      choice_other = eligible_new != '0 ? pick_new : pick_other;

    step_grant = issue_window && step_request;
    nominee_grant = issue_window && !step_request && unlink_first && eligible_unlink != '0;
    pop_other = (issue_window && !step_request && !nominee_grant) ? choice_other : '0;
    pop = nominee_grant ? eligible_unlink : pop_other;
  end

  // grant history and head ages, counted in windows
  // The limit is kept as a flag of its own, so the nominee pick starts from a register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_above <= '0;
      at_limit <= '0;
      for (int r = 0; r < REQUESTERS; r++)
        age[r] <= '0;
    end else if (window_phase) begin
      if (pop != '0)
        grant_above <= above_of(pop);
      for (int r = 0; r < REQUESTERS; r++) begin
        if (pop[r] || !head_valid[r]) begin
          age[r] <= '0;
          at_limit[r] <= 1'b0;
        end else if (age[r] != AGE_WIDTH'(AGE_LIMIT)) begin
          age[r] <= age[r] + 1'b1;
          at_limit[r] <= age[r] == AGE_WIDTH'(AGE_LIMIT - 1);
        end
      end
    end
  end

  for (genvar r = 0; r < REQUESTERS; r++) begin : g_limit_check
    limit_flag_matches_age : assert property (
      @(posedge clk) disable iff (!rst_n)
      at_limit[r] == (age[r] == AGE_WIDTH'(AGE_LIMIT))
    );
  end

  pop_one_hot : assert property (
    @(posedge clk) disable iff (!rst_n)
    (pop & (pop - 1'b1)) == '0
  );

  nominee_grant_popped : assert property (
    @(posedge clk) disable iff (!rst_n)
    nominee_grant == ((pop & nominee) != '0)
  );

  other_never_unlinks : assert property (
    @(posedge clk) disable iff (!rst_n)
    (pop_other & head_unlink) == '0
  );

  pop_only_valid : assert property (
    @(posedge clk) disable iff (!rst_n)
    (pop & ~head_valid) == '0
  );

endmodule
