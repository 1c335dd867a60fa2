module icm_egress
  import icm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [3:0]             part_valid,
  input  logic [4*RSP_WIDTH-1:0] part_data,
  output logic [3:0]             part_ready,
  output logic [3:0]             rsp_valid,
  output logic [4*RSP_WIDTH-1:0] rsp_data,
  input  logic [3:0]             rsp_ready
);

  // tag bits [1:0] come from the channel number and are not stored
  localparam int STORED_WIDTH = RSP_WIDTH - 2;

  for (genvar channel = 0; channel < 4; channel++) begin : g_channel
    logic [RSP_WIDTH-1:0]    in_data;
    logic [STORED_WIDTH-1:0] incoming;
    logic [STORED_WIDTH-1:0] out_data;
    logic [STORED_WIDTH-1:0] skid_data;
    logic                    skid_empty;
    logic                    take;
    logic                    out_free;
    logic                    out_load;
    logic                    skid_load;
    logic                    out_clk;
    logic                    skid_clk;

    assign in_data = part_data[RSP_WIDTH*channel +: RSP_WIDTH];
    assign incoming = {in_data[95:75], in_data[72:0]};

    // handshake
    assign take = part_valid[channel] && skid_empty;
    assign out_free = !rsp_valid[channel] || rsp_ready[channel];
    assign out_load = out_free && (take || !skid_empty);
    assign skid_load = take && !out_free;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        rsp_valid[channel] <= 1'b0;
        skid_empty <= 1'b1;
      end else begin
        if (out_free)
          rsp_valid[channel] <= take || !skid_empty;
        if (skid_load)
          skid_empty <= 1'b0;
        else if (out_free)
          skid_empty <= 1'b1;
      end
    end

    // the partition sees the skid state register directly
    assign part_ready[channel] = skid_empty;

    // data
    icm_clock_gate u_out_gate (
      .clk         (clk),
      .enable      (out_load),
      .test_enable (scan_en),
      .gated_clk   (out_clk)
    );

    icm_clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (skid_load),
      .test_enable (scan_en),
      .gated_clk   (skid_clk)
    );

    always_ff @(posedge out_clk) begin
      out_data <= skid_empty ? incoming : skid_data;
    end

    always_ff @(posedge skid_clk) begin
      skid_data <= incoming;
    end

    assign rsp_data[RSP_WIDTH*channel +: RSP_WIDTH] = {out_data[STORED_WIDTH-1:73], 2'(channel), out_data[72:0]};
  end

endmodule
