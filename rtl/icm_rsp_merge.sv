module icm_rsp_merge
  import icm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   window_phase,
  input  logic [1:0]             bank_valid,
  input  logic [2*RSP_WIDTH-1:0] bank_data,
  output logic                   rsp_allow,
  output logic                   rsp_valid,
  output logic [RSP_WIDTH-1:0]   rsp_data,
  input  logic                   rsp_ready
);

  /* verilator inline_module */

  // Issue stops while any response is stored. A response is pushed three
  // edges after its op is issued, so the ops issued in the cycle that sees an
  // empty FIFO and in the three cycles before it can still arrive with
  // rsp_ready low: four entries.
  localparam int DEPTH = 4;
  localparam int POINTER_WIDTH = $clog2(DEPTH);

  // Tag bits [1:0] are zero in the partition and are not stored, so a
  // stored response has 94 bits.
  localparam int STORED_WIDTH = RSP_WIDTH - 2;

  typedef logic [STORED_WIDTH-1:0] stored_t;

  function automatic stored_t pack(input logic [RSP_WIDTH-1:0] response);
    pack = {response[95:75], response[72:0]};
  endfunction

  stored_t        fifo_data [DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH:0]   count;
  stored_t        incoming;
  stored_t        fifo_head;
  stored_t        output_data;
  logic           incoming_valid;
  logic           fifo_empty;
  logic           output_free;
  logic           output_load;
  logic           fifo_push;
  logic           fifo_pop;
  logic           output_clk;

  // forming bank
  // The banks form on alternate cycles, bank 1 while window_phase is high, so
  // the phase selects the response that goes to the output register or FIFO.
  assign incoming = window_phase ? pack(bank_data[RSP_WIDTH +: RSP_WIDTH]) : pack(bank_data[0 +: RSP_WIDTH]);
  assign incoming_valid = bank_valid[0] || bank_valid[1];

  // flow control
  assign fifo_empty = count == '0;
  assign output_free = !rsp_valid || rsp_ready;
  assign output_load = output_free && (incoming_valid || !fifo_empty);
  assign fifo_pop = output_free && !fifo_empty;
  assign fifo_push = incoming_valid && !(output_free && fifo_empty);

  assign rsp_allow = fifo_empty;

  // fifo
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic    entry_clk;
    stored_t entry_data;

    icm_clock_gate u_gate (
      .clk         (clk),
      .enable      (fifo_push && write_pointer == POINTER_WIDTH'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= incoming;
    end

    assign fifo_data[entry] = entry_data;
  end

  always_comb begin
    fifo_head = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (read_pointer == POINTER_WIDTH'(entry))
        fifo_head = fifo_head | fifo_data[entry];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (fifo_push)
        write_pointer <= write_pointer == POINTER_WIDTH'(DEPTH - 1) ? '0 : write_pointer + 1'b1;
      if (fifo_pop)
        read_pointer <= read_pointer == POINTER_WIDTH'(DEPTH - 1) ? '0 : read_pointer + 1'b1;
      if (fifo_push && !fifo_pop)
        count <= count + 1'b1;
      else if (fifo_pop && !fifo_push)
        count <= count - 1'b1;
    end
  end

  // output register
  icm_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    output_data <= fifo_empty ? incoming : fifo_head;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      rsp_valid <= 1'b0;
    else if (output_free)
      rsp_valid <= incoming_valid || !fifo_empty;
  end

  assign rsp_data = {output_data[STORED_WIDTH-1:73], 2'b00, output_data[72:0]};

  // checks
  banks_alternate : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(bank_valid[0] && bank_valid[1])
  );

  bank_in_its_phase : assert property (
    @(posedge clk) disable iff (!rst_n)
    !bank_valid[0] || !window_phase
  );

  fifo_no_overflow : assert property (
    @(posedge clk) disable iff (!rst_n)
    !fifo_push || fifo_pop || count < (POINTER_WIDTH+1)'(DEPTH)
  );

endmodule
