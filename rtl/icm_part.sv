module icm_part
  import icm_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic [REQUESTERS-1:0]              req_valid,
  input  logic [REQUESTERS*PACKED_WIDTH-1:0] req_data,
  output logic [2*REQUESTERS-1:0]            req_credit,
  input  logic [79:0]                        cfg_class_ticks,
  input  logic                               cfg_tick,
  input  logic [1:0]                         cfg_epoch,
  input  logic [31:0]                        cfg_status,
  input  logic                               mbist_hold,
  output logic                               mbist_drained,
  input  logic                               mbist_run,
  input  logic [3:0]                         mbist_inject,
  output logic                               mbist_done,
  output logic [3:0]                         mbist_fail,
  output logic                               rsp_valid,
  output logic [RSP_WIDTH-1:0]               rsp_data,
  input  logic                               rsp_ready,
  input  logic [1:0]                         alloc_valid,
  input  logic [15:0]                        alloc_index,
  output logic [1:0]                         alloc_take,
  output logic [1:0]                         rel_valid,
  output logic [15:0]                        rel_index,
  input  logic                               scan_en,
  input  logic [PART_CHAINS-1:0]             scan_in,
  output logic [PART_CHAINS-1:0]             scan_out
);

  localparam int D = QUEUE_DEPTH;
  localparam int INIT_CREDITS = D / 2;
  localparam int INIT_WIDTH = $clog2(INIT_CREDITS + 1);

  logic [REQUESTERS-1:0]           head_valid [2];
  logic [REQUESTERS*PACKED_WIDTH-1:0] head_data [2];
  logic [REQUESTERS-1:0]           pop [2];
  logic [1:0]                      bank_rsp_valid;
  logic [2*RSP_WIDTH-1:0]          bank_rsp_data;
  logic [1:0]                      drained;
  logic [1:0]                      bist_done;
  logic [3:0]                      bist_fail;
  logic [1:0]                      init_done;
  logic                            rsp_allow;
  logic                            window_phase;
  logic                            credit_init;
  logic [INIT_WIDTH-1:0]           init_credits;
  logic                            start_packet;
  logic                            packet_hold;
  logic                            hold_seen;
  logic                            packet_in_hold;
  logic                            bank_hold;
  logic [79:0]                     class_ticks;

  // request queues
  for (genvar requester = 0; requester < REQUESTERS; requester++) begin : g_queue
    logic [1:0]             queue_head_valid;
    logic [2*PACKED_WIDTH-1:0] queue_head_data;

    icm_req_queue u_queue (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .in_valid    (req_valid[requester]),
      .in_data     (req_data[PACKED_WIDTH*requester +: PACKED_WIDTH]),
      .credit_init (credit_init),
      .pop         ({pop[1][requester], pop[0][requester]}),
      .head_valid  (queue_head_valid),
      .head_data   (queue_head_data),
      .credit      (req_credit[2*requester +: 2])
    );

    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
      assign head_valid[bank][requester] = queue_head_valid[bank];
      assign head_data[bank][PACKED_WIDTH*requester +: PACKED_WIDTH] = queue_head_data[PACKED_WIDTH*bank +: PACKED_WIDTH];
    end
  end

  // credits after reset
  // The count stops at D/2 and only reset clears it, so the sweep after a
  // BIST run returns no credits.
  assign credit_init = init_done[0] && init_done[1] && init_credits != INIT_WIDTH'(INIT_CREDITS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      init_credits <= '0;
    else if (credit_init)
      init_credits <= init_credits + 1'b1;
  end

  // issue window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      window_phase <= 1'b1;
    else
      window_phase <= !window_phase;
  end

  // class table
  // The table is registered at the west pins to cut the wire across the core.
  // The top updates it one edge after its station register takes the CONFIG,
  // so this copy is current before a NEW taken after that CONFIG reads it in
  // its first cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      class_ticks <= {8{CLASS_TICKS_RESET}};
    else
      class_ticks <= cfg_class_ticks;
  end

  // banks
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    icm_bank #(
      .BANK (1'(bank))
    ) u_bank (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .window_phase    (bank == 0 ? window_phase : !window_phase),
      .head_valid      (head_valid[bank]),
      .head_data       (head_data[bank]),
      .pop             (pop[bank]),
      .cfg_class_ticks (class_ticks),
      .cfg_tick        (cfg_tick),
      .cfg_epoch       (cfg_epoch),
      .cfg_status      (cfg_status),
      .hold            (bank_hold),
      .drained         (drained[bank]),
      .bist_run        (mbist_run),
      .bist_inject     (mbist_inject[2*bank +: 2]),
      .bist_done       (bist_done[bank]),
      .bist_fail       (bist_fail[2*bank +: 2]),
      .init_done       (init_done[bank]),
      .alloc_valid     (alloc_valid[bank]),
      .alloc_index     (alloc_index[8*bank +: 8]),
      .alloc_take      (alloc_take[bank]),
      .rel_valid       (rel_valid[bank]),
      .rel_index       (rel_index[8*bank +: 8]),
      .rsp_allow       (rsp_allow),
      .rsp_valid       (bank_rsp_valid[bank]),
      .rsp_data        (bank_rsp_data[RSP_WIDTH*bank +: RSP_WIDTH])
    );
  end

  // responses
  icm_rsp_merge u_merge (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .window_phase (window_phase),
    .bank_valid   (bank_rsp_valid),
    .bank_data    (bank_rsp_data),
    .rsp_allow    (rsp_allow),
    .rsp_valid    (rsp_valid),
    .rsp_data     (rsp_data),
    .rsp_ready    (rsp_ready)
  );

  // bist start packet
  // The top raises mbist_hold two edges after its station sees a BIST start,
  // and a bank could take the packet in between. The target partition holds
  // its banks from the queue write of the packet until the top's hold has
  // risen and fallen again, so the packet is answered after the run. The
  // banks are released with the top's hold, as after a pin start, except for
  // a packet that arrived while the previous run's hold was still high: that
  // hold can drop for one cycle before the packet's own run raises it again.
  assign start_packet = req_valid[8]
                        && req_data[8*PACKED_WIDTH+65 +: 4] == OP_CONFIG
                        && req_data[8*PACKED_WIDTH+52 +: 8] == ADDR_BIST_CTRL
                        && req_data[8*PACKED_WIDTH];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_hold <= 1'b0;
      hold_seen <= 1'b0;
      packet_in_hold <= 1'b0;
    end else if (start_packet) begin
      packet_hold <= 1'b1;
      hold_seen <= mbist_hold;
      packet_in_hold <= mbist_hold;
    end else if (packet_hold && mbist_hold) begin
      hold_seen <= 1'b1;
    end else if (hold_seen) begin
      packet_hold <= 1'b0;
      hold_seen <= 1'b0;
    end
  end

  assign bank_hold = mbist_hold || (packet_hold && (!hold_seen || packet_in_hold));

  // bist status
  // Drained is sampled only while hold is high, so that a flag taken before
  // hold rose cannot hide an op issued at that edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_drained <= 1'b0;
      mbist_done <= 1'b0;
      mbist_fail <= 4'b0000;
    end else begin
      mbist_drained <= mbist_hold && drained[0] && drained[1];
      mbist_done <= bist_done[0] && bist_done[1] && init_done[0] && init_done[1];
      mbist_fail <= bist_fail;
    end
  end

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
