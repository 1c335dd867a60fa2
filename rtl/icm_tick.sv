module icm_tick (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] tick_period,
  input  logic        restart,
  output logic        tick
);

  logic [31:0] count;
  logic        expired;

  // the configuration restarts the count on every change of the period
  assign expired = count == tick_period;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 32'd1;
      tick <= 1'b0;
    end else begin
      tick <= expired && !restart;
      if (restart || expired)
        count <= 32'd1;
      else
        count <= count + 32'd1;
    end
  end

endmodule
