import icm_tb_pkg::*;

class icm_test_queuefill extends icm_test;

  localparam int TAGS = 16;

  function new(icm_env env);
    super.new(env);
    cycle_limit = 3000;
  endfunction

  virtual task body();
    icm_tag tags [$];
    icm_op  completes [$];
    icm_op  read;
    int     victims [5];

    // one list in bank 0 of partition 0, newest tag at the head
    for (int n = 0; n < TAGS; n++) begin
      icm_tag t;
      allocate(0, 0, 0, t, 1);
      if (t == null)
        return;
      tags.push_back(t);
    end

    // Requesters 0 to 4 are nominated in turn. Three removals from the middle leave 4 link writes
    // pending when the fourth, the successor of the head, is one window ahead. The READ names the
    // third tag, so it cannot go in the window after that tag's COMPLETE, and it is sent later so
    // that it never finds a window without a nominee.
    victims = '{2, 5, 8, TAGS - 2, 11};
    foreach (victims[n])
      completes.push_back(tag_request(n, OPCODE_COMPLETE, tags[victims[n]]));
    read = tag_request(5, OPCODE_READ, tags[victims[2]]);
    foreach (completes[n])
      send(completes[n]);
    cycles(4);
    send(read);
    foreach (completes[n])
      wait_done(completes[n]);
    wait_done(read);

    foreach (completes[n])
      expect_type(completes[n], TYPE_COMPLETED);
    for (int n = 1; n < 4; n++)
      if (completes[n].taken_at <= completes[n - 1].taken_at)
        report.fail($sformatf("%s taken at cycle %0d, before %s at cycle %0d", completes[n].describe(),
                              completes[n].taken_at, completes[n - 1].describe(), completes[n - 1].taken_at));

    // a write load (pending plus the op one window ahead) of 5 or more is filling, and the READ then goes first
    if (!(read.taken_at > completes[3].taken_at && read.taken_at < completes[4].taken_at))
      report.fail($sformatf("%s taken at cycle %0d, expected after the successor removal at %0d and before %s at %0d",
                            read.describe(), read.taken_at, completes[3].taken_at, completes[4].describe(),
                            completes[4].taken_at));
  endtask

endclass
