module icm_top
  import icm_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                test_mode,
  input  logic [4*PART_CHAINS+TOP_CHAINS-1:0] scan_in,
  output logic [4*PART_CHAINS+TOP_CHAINS-1:0] scan_out,
  input  logic                                mbist_start,
  output logic                                mbist_done,
  output logic [23:0]                         mbist_fail,
  input  logic [REQUESTERS-1:0]               req_valid,
  input  logic [REQUESTERS*REQ_WIDTH-1:0]     req_data,
  output logic [8*REQUESTERS-1:0]             req_credit,
  output logic [3:0]                          rsp_valid,
  output logic [4*RSP_WIDTH-1:0]              rsp_data,
  input  logic [3:0]                          rsp_ready
);

  logic                            reset_n;
  logic [4*REQUESTERS-1:0]         station_valid;
  logic [REQUESTERS*PACKED_WIDTH-1:0] station_data;
  logic                            snoop_valid;
  logic [79:0]                     class_ticks;
  logic [31:0]                     tick_period;
  logic                            tick_restart;
  logic                            tick;
  logic [31:0]                     status;
  logic                            bist_packet_start;
  logic                            bist_inject_enable;
  logic [4:0]                      bist_inject_macro;
  logic                            mbist_hold;
  logic                            alloc_hold;
  logic                            mbist_run;
  logic                            mbist_busy;
  logic                            refused_flag;
  logic [1:0]                      epoch;
  logic [15:0]                     part_inject;
  logic [7:0]                      alloc_inject;
  logic [3:0]                      part_drained;
  logic [3:0]                      part_done;
  logic [15:0]                     part_fail;
  logic                            alloc_drained;
  logic                            all_free;
  logic                            alloc_done;
  logic [7:0]                      alloc_fail;
  logic [7:0]                      alloc_valid;
  logic [63:0]                     alloc_index;
  logic [7:0]                      alloc_take;
  logic [7:0]                      rel_valid;
  logic [63:0]                     rel_index;
  logic [3:0]                      part_rsp_valid;
  logic [4*RSP_WIDTH-1:0]          part_rsp_data;
  logic [3:0]                      part_rsp_ready;
  logic [2*REQUESTERS-1:0]         part_credit [4];

  // reset
  icm_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (reset_n)
  );

  // request station
  icm_station u_station (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .req_valid  (req_valid),
    .req_data   (req_data),
    .part_valid (station_valid),
    .part_data  (station_data)
  );

  // configuration and tick
  assign snoop_valid = station_valid[8] || station_valid[REQUESTERS + 8] || station_valid[2*REQUESTERS + 8] || station_valid[3*REQUESTERS + 8];

  icm_config u_config (
    .clk                (clk),
    .rst_n              (reset_n),
    .snoop_valid        (snoop_valid),
    .snoop_data         (station_data[PACKED_WIDTH*8 +: PACKED_WIDTH]),
    .class_ticks        (class_ticks),
    .tick_period        (tick_period),
    .tick_restart       (tick_restart),
    .bist_packet_start  (bist_packet_start),
    .bist_inject_enable (bist_inject_enable),
    .bist_inject_macro  (bist_inject_macro),
    .mbist_fail         (mbist_fail),
    .mbist_done         (mbist_done),
    .mbist_busy         (mbist_busy),
    .mbist_refused      (refused_flag),
    .epoch              (epoch),
    .status             (status)
  );

  icm_tick u_tick (
    .clk         (clk),
    .rst_n       (reset_n),
    .tick_period (tick_period),
    .restart     (tick_restart),
    .tick        (tick)
  );

  // tag allocator
  icm_alloc u_alloc (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .hold        (alloc_hold),
    .alloc_valid (alloc_valid),
    .alloc_index (alloc_index),
    .alloc_take  (alloc_take),
    .rel_valid   (rel_valid),
    .rel_index   (rel_index),
    .all_free    (all_free),
    .drained     (alloc_drained),
    .bist_run    (mbist_run),
    .bist_inject (alloc_inject),
    .bist_done   (alloc_done),
    .bist_fail   (alloc_fail)
  );

  // bist sequencer
  icm_mbist_seq u_mbist_seq (
    .clk             (clk),
    .rst_n           (reset_n),
    .mbist_start_pin (mbist_start),
    .packet_start    (bist_packet_start),
    .inject_enable   (bist_inject_enable),
    .inject_macro    (bist_inject_macro),
    .part_drained    (part_drained),
    .alloc_drained   (alloc_drained),
    .all_free        (all_free),
    .part_done       (part_done),
    .alloc_done      (alloc_done),
    .part_fail       (part_fail),
    .alloc_fail      (alloc_fail),
    .mbist_hold      (mbist_hold),
    .alloc_hold      (alloc_hold),
    .mbist_run       (mbist_run),
    .part_inject     (part_inject),
    .alloc_inject    (alloc_inject),
    .epoch           (epoch),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_fail),
    .mbist_busy      (mbist_busy),
    .refused_flag    (refused_flag)
  );

  // partitions
  // bank b of partition p is allocator slice 4b+p
  icm_part u_part0 (
    .clk             (clk),
    .rst_n           (reset_n),
    .req_valid       (station_valid[0 +: REQUESTERS]),
    .req_data        (station_data),
    .req_credit      (part_credit[0]),
    .cfg_class_ticks (class_ticks),
    .cfg_tick        (tick),
    .cfg_epoch       (epoch),
    .cfg_status      (status),
    .mbist_hold      (mbist_hold),
    .mbist_drained   (part_drained[0]),
    .mbist_run       (mbist_run),
    .mbist_inject    (part_inject[3:0]),
    .mbist_done      (part_done[0]),
    .mbist_fail      (part_fail[3:0]),
    .rsp_valid       (part_rsp_valid[0]),
    .rsp_data        (part_rsp_data[95:0]),
    .rsp_ready       (part_rsp_ready[0]),
    .alloc_valid     ({alloc_valid[4], alloc_valid[0]}),
    .alloc_index     ({alloc_index[39:32], alloc_index[7:0]}),
    .alloc_take      ({alloc_take[4], alloc_take[0]}),
    .rel_valid       ({rel_valid[4], rel_valid[0]}),
    .rel_index       ({rel_index[39:32], rel_index[7:0]}),
    .scan_en         (scan_en),
    .scan_in         (scan_in[9:0]),
    .scan_out        (scan_out[9:0])
  );

  icm_part u_part1 (
    .clk             (clk),
    .rst_n           (reset_n),
    .req_valid       (station_valid[REQUESTERS +: REQUESTERS]),
    .req_data        (station_data),
    .req_credit      (part_credit[1]),
    .cfg_class_ticks (class_ticks),
    .cfg_tick        (tick),
    .cfg_epoch       (epoch),
    .cfg_status      (status),
    .mbist_hold      (mbist_hold),
    .mbist_drained   (part_drained[1]),
    .mbist_run       (mbist_run),
    .mbist_inject    (part_inject[7:4]),
    .mbist_done      (part_done[1]),
    .mbist_fail      (part_fail[7:4]),
    .rsp_valid       (part_rsp_valid[1]),
    .rsp_data        (part_rsp_data[191:96]),
    .rsp_ready       (part_rsp_ready[1]),
    .alloc_valid     ({alloc_valid[5], alloc_valid[1]}),
    .alloc_index     ({alloc_index[47:40], alloc_index[15:8]}),
    .alloc_take      ({alloc_take[5], alloc_take[1]}),
    .rel_valid       ({rel_valid[5], rel_valid[1]}),
    .rel_index       ({rel_index[47:40], rel_index[15:8]}),
    .scan_en         (scan_en),
    .scan_in         (scan_in[19:10]),
    .scan_out        (scan_out[19:10])
  );

  icm_part u_part2 (
    .clk             (clk),
    .rst_n           (reset_n),
    .req_valid       (station_valid[2*REQUESTERS +: REQUESTERS]),
    .req_data        (station_data),
    .req_credit      (part_credit[2]),
    .cfg_class_ticks (class_ticks),
    .cfg_tick        (tick),
    .cfg_epoch       (epoch),
    .cfg_status      (status),
    .mbist_hold      (mbist_hold),
    .mbist_drained   (part_drained[2]),
    .mbist_run       (mbist_run),
    .mbist_inject    (part_inject[11:8]),
    .mbist_done      (part_done[2]),
    .mbist_fail      (part_fail[11:8]),
    .rsp_valid       (part_rsp_valid[2]),
    .rsp_data        (part_rsp_data[287:192]),
    .rsp_ready       (part_rsp_ready[2]),
    .alloc_valid     ({alloc_valid[6], alloc_valid[2]}),
    .alloc_index     ({alloc_index[55:48], alloc_index[23:16]}),
    .alloc_take      ({alloc_take[6], alloc_take[2]}),
    .rel_valid       ({rel_valid[6], rel_valid[2]}),
    .rel_index       ({rel_index[55:48], rel_index[23:16]}),
    .scan_en         (scan_en),
    .scan_in         (scan_in[29:20]),
    .scan_out        (scan_out[29:20])
  );

  icm_part u_part3 (
    .clk             (clk),
    .rst_n           (reset_n),
    .req_valid       (station_valid[3*REQUESTERS +: REQUESTERS]),
    .req_data        (station_data),
    .req_credit      (part_credit[3]),
    .cfg_class_ticks (class_ticks),
    .cfg_tick        (tick),
    .cfg_epoch       (epoch),
    .cfg_status      (status),
    .mbist_hold      (mbist_hold),
    .mbist_drained   (part_drained[3]),
    .mbist_run       (mbist_run),
    .mbist_inject    (part_inject[15:12]),
    .mbist_done      (part_done[3]),
    .mbist_fail      (part_fail[15:12]),
    .rsp_valid       (part_rsp_valid[3]),
    .rsp_data        (part_rsp_data[383:288]),
    .rsp_ready       (part_rsp_ready[3]),
    .alloc_valid     ({alloc_valid[7], alloc_valid[3]}),
    .alloc_index     ({alloc_index[63:56], alloc_index[31:24]}),
    .alloc_take      ({alloc_take[7], alloc_take[3]}),
    .rel_valid       ({rel_valid[7], rel_valid[3]}),
    .rel_index       ({rel_index[63:56], rel_index[31:24]}),
    .scan_en         (scan_en),
    .scan_in         (scan_in[39:30]),
    .scan_out        (scan_out[39:30])
  );

  // credits
  for (genvar part = 0; part < 4; part++) begin : g_credit
    for (genvar requester = 0; requester < REQUESTERS; requester++) begin : g_requester
      assign req_credit[8*requester + 2*part +: 2] = part_credit[part][2*requester +: 2];
    end
  end

  // response egress
  icm_egress u_egress (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .part_valid (part_rsp_valid),
    .part_data  (part_rsp_data),
    .part_ready (part_rsp_ready),
    .rsp_valid  (rsp_valid),
    .rsp_data   (rsp_data),
    .rsp_ready  (rsp_ready)
  );

  // top chains are stitched after placement
  assign scan_out[45:40] = '0;

endmodule
