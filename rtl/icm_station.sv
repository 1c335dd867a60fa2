module icm_station
  import icm_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic [REQUESTERS-1:0]              req_valid,
  input  logic [REQUESTERS*REQ_WIDTH-1:0]    req_data,
  output logic [4*REQUESTERS-1:0]            part_valid,
  output logic [REQUESTERS*PACKED_WIDTH-1:0] part_data
);

  for (genvar requester = 0; requester < REQUESTERS; requester++) begin : g_requester
    request_t                request;
    logic [REQ_WIDTH-1:0]    raw;
    logic [12:0]             shared;
    logic [PACKED_WIDTH-1:0] packed_request;
    logic [PACKED_WIDTH-1:0] data;
    logic                    data_clk;

    assign raw = req_data[REQ_WIDTH*requester +: REQ_WIDTH];
    assign request = raw;

    // partition decode
    for (genvar part = 0; part < 4; part++) begin : g_part
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          part_valid[REQUESTERS*part + requester] <= 1'b0;
        else
          part_valid[REQUESTERS*part + requester] <= req_valid[requester] && request.tag[1:0] == 2'(part);
      end
    end

    // packing
    // A NEW carries no tag, generation or epoch, so its device handle [12:0]
    // shares bits [50:38] with them. Tag bits [1:0] only pick the partition.
    assign shared = request.opcode == OP_NEW ? raw[50:38]
                                             : {request.tag[10:3], request.generation, request.epoch};
    assign packed_request = {request.opcode, request.tag[2], raw[63:51], shared, raw[37:0]};

    // data
    icm_clock_gate u_gate (
      .clk         (clk),
      .enable      (req_valid[requester]),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data <= packed_request;
    end

    assign part_data[PACKED_WIDTH*requester +: PACKED_WIDTH] = data;
  end

endmodule
