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

  output logic [REQUESTERS-1:0] nominee,
  output logic [REQUESTERS-1:0] pop,
  output logic                  step_grant
);

  localparam int AGE_WIDTH = $clog2(AGE_LIMIT + 1);

  logic [REQUESTERS-1:0] last_grant;
  logic [REQUESTERS-1:0] last_nominee;
  logic [AGE_WIDTH-1:0]  age [REQUESTERS];
  logic [REQUESTERS-1:0] urgent;

  logic [REQUESTERS-1:0] unlink_wanted;
  logic [REQUESTERS-1:0] nominee_next;
  logic [REQUESTERS-1:0] eligible_new;
  logic [REQUESTERS-1:0] eligible_unlink;
  logic [REQUESTERS-1:0] eligible_other;
  logic [REQUESTERS-1:0] eligible;
  logic [REQUESTERS-1:0] first_choice;
  logic [REQUESTERS-1:0] second_choice;
  logic [REQUESTERS-1:0] third_choice;
  logic [REQUESTERS-1:0] choice;
  logic                  issue_window;

  // first set bit at or after the one past the last grant, wrapping
  function automatic logic [REQUESTERS-1:0] rotate_pick(
    input logic [REQUESTERS-1:0] request,
    input logic [REQUESTERS-1:0] last
  );
    logic [REQUESTERS-1:0] above;
    logic [REQUESTERS-1:0] upper;
    logic [REQUESTERS-1:0] pick;

    above = '0;
    for (int i = 1; i < REQUESTERS; i++)
      above[i] = above[i-1] | last[i-1];
    upper = request & above;
    pick = '0;
    if (upper != '0)
      pick = upper & (~upper + 1'b1);
    else
      pick = request & (~request + 1'b1);
    return pick;
  endfunction

  for (genvar r = 0; r < REQUESTERS; r++) begin : g_urgent
    assign urgent[r] = head_valid[r] && age[r] == AGE_WIDTH'(AGE_LIMIT);
  end

  // one unlinking head is nominated a cycle ahead, so its wheel lookup has a cycle of its own.
  // the turn moves on only when the nominee is popped, because a nominee passed over while the
  // write queue is high would otherwise wait a full round and age into an empty window
  always_comb begin
    unlink_wanted = head_valid & head_unlink & ~head_same_tag;
    if ((unlink_wanted & urgent) != '0)
      nominee_next = rotate_pick(unlink_wanted & urgent, last_nominee);
    else
      nominee_next = rotate_pick(unlink_wanted, last_nominee);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nominee <= '0;
      last_nominee <= '0;
    end else if (!window_phase) begin
      nominee <= nominee_next;
    end else if ((pop & nominee) != '0) begin
      last_nominee <= nominee;
    end
  end

  // candidates in the issue cycle
  always_comb begin
    eligible_new = head_valid & head_new & {REQUESTERS{new_allowed && write_space_one && release_space}};
    eligible_unlink = head_valid & nominee & {REQUESTERS{nominee_ok && release_space}};
    eligible_other = head_valid & ~head_new & ~head_unlink & ~(head_tagged & head_same_tag)
                     & ~(head_release & {REQUESTERS{!release_space}});
    eligible = eligible_new | eligible_unlink | eligible_other;
    issue_window = window_phase && issue_allowed;

    if (queue_filling) begin
      first_choice = eligible_other;
      second_choice = eligible_new;
      third_choice = eligible_unlink;
    end else begin
      first_choice = eligible_unlink;
      second_choice = eligible_new;
      third_choice = eligible_other;
    end

    // an urgent head takes the window alone, and the window stays empty while it is blocked
    if ((head_valid & urgent) != '0)
      choice = rotate_pick(eligible & urgent, last_grant);
    else if (first_choice != '0)
      choice = rotate_pick(first_choice, last_grant);
    else if (second_choice != '0)
      choice = rotate_pick(second_choice, last_grant);
    else
      choice = rotate_pick(third_choice, last_grant);

    step_grant = issue_window && step_request;
    pop = (issue_window && !step_request) ? choice : '0;
  end

  // grant history and head ages, counted in windows
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_grant <= '0;
      for (int r = 0; r < REQUESTERS; r++)
        age[r] <= '0;
    end else if (window_phase) begin
      if (pop != '0)
        last_grant <= pop;
      for (int r = 0; r < REQUESTERS; r++) begin
        if (pop[r] || !head_valid[r])
          age[r] <= '0;
        else if (age[r] != AGE_WIDTH'(AGE_LIMIT))
          age[r] <= age[r] + 1'b1;
      end
    end
  end

  pop_one_hot : assert property (
    @(posedge clk) disable iff (!rst_n)
    (pop & (pop - 1'b1)) == '0
  );

  pop_only_valid : assert property (
    @(posedge clk) disable iff (!rst_n)
    (pop & ~head_valid) == '0
  );

endmodule
