module icm_station
  import icm_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic [REQUESTERS-1:0]           req_valid,
  input  logic [REQUESTERS*REQ_WIDTH-1:0] req_data,
  output logic [4*REQUESTERS-1:0]         part_valid,
  output logic [REQUESTERS*REQ_WIDTH-1:0] part_data
);

  for (genvar requester = 0; requester < REQUESTERS; requester++) begin : g_requester
    request_t request;
    request_t data;
    logic     data_clk;

    assign request = req_data[REQ_WIDTH*requester +: REQ_WIDTH];

    // partition decode
    for (genvar part = 0; part < 4; part++) begin : g_part
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          part_valid[REQUESTERS*part + requester] <= 1'b0;
        else
          part_valid[REQUESTERS*part + requester] <= req_valid[requester] && request.tag[1:0] == 2'(part);
      end
    end

    // data
    icm_clock_gate u_gate (
      .clk         (clk),
      .enable      (req_valid[requester]),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data <= request;
    end

    assign part_data[REQ_WIDTH*requester +: REQ_WIDTH] = data;
  end

endmodule
