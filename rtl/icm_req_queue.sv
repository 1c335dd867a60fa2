module icm_req_queue
  import icm_pkg::*;
#(
  parameter int D = QUEUE_DEPTH
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      in_valid,
  input  logic [PACKED_WIDTH-1:0]   in_data,
  input  logic                      credit_init,
  input  logic [1:0]                pop,
  output logic [1:0]                head_valid,
  output logic [2*PACKED_WIDTH-1:0] head_data,
  output logic [1:0]                credit
);

  /* verilator inline_module */

  localparam int ENTRIES = D / 2;


  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic [ENTRIES-1:0]   entry_valid;
    logic [PACKED_WIDTH-1:0] entry_data [ENTRIES];
    logic [ENTRIES-1:0]   write_select;
    logic [ENTRIES-1:0]   read_select;
    logic                 write;
    logic                 full;
    logic [PACKED_WIDTH-1:0] head;

    assign write = in_valid && in_data[64] == bank[0];

    // pointers
    if (ENTRIES == 1) begin : g_single
      assign write_select = 1'b1;
      assign read_select = 1'b1;
    end else begin : g_ring
      logic [$clog2(ENTRIES)-1:0] write_pointer;
      logic [$clog2(ENTRIES)-1:0] read_pointer;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          write_pointer <= '0;
          read_pointer <= '0;
        end else begin
          if (write)
            write_pointer <= write_pointer + 1'b1;
          if (pop[bank])
            read_pointer <= read_pointer + 1'b1;
        end
      end

      assign write_select = ENTRIES'(1) << write_pointer;
      assign read_select = ENTRIES'(1) << read_pointer;
    end

    // entries
    // The entry registers take in_data with no mux in front, because the
    // station's broadcast net leaves no time for logic ahead of them. The
    // clock gate is the write enable.
    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
      logic                 entry_clk;
      logic [PACKED_WIDTH-1:0] data;

      icm_clock_gate u_gate (
        .clk         (clk),
        .enable      (write && write_select[entry]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        data <= in_data;
      end

      assign entry_data[entry] = data;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          entry_valid[entry] <= 1'b0;
        else if (write && write_select[entry])
          entry_valid[entry] <= 1'b1;
        else if (pop[bank] && read_select[entry])
          entry_valid[entry] <= 1'b0;
      end

      // The bank reads a popped request from its entry until the third edge
      // after the pop, which the credit loop guarantees.
      logic [1:0] recent_pops;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          recent_pops <= 2'b00;
        else
          recent_pops <= {recent_pops[0], pop[bank] && read_select[entry]};
      end

      entry_held_after_pop : assert property (
        @(posedge clk) disable iff (!rst_n)
        !(write && write_select[entry] && recent_pops != 2'b00)
      );
    end

    // head
    always_comb begin
      head = '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (read_select[entry])
          head = head | entry_data[entry];
      end
    end

    assign full = |(entry_valid & write_select);
    assign head_valid[bank] = |(entry_valid & read_select);
    assign head_data[PACKED_WIDTH*bank +: PACKED_WIDTH] = head;

    // credit return
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        credit[bank] <= 1'b0;
      else
        credit[bank] <= pop[bank] || credit_init;
    end

    // A requester that sends without a credit overwrites a waiting entry.
    write_not_full : assert property (
      @(posedge clk) disable iff (!rst_n)
      !(write && full)
    );

    pop_only_head : assert property (
      @(posedge clk) disable iff (!rst_n)
      !pop[bank] || head_valid[bank]
    );

    credit_not_merged : assert property (
      @(posedge clk) disable iff (!rst_n)
      !(pop[bank] && credit_init)
    );
  end

endmodule
