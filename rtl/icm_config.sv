module icm_config
  import icm_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    snoop_valid,
  input  logic [PACKED_WIDTH-1:0] snoop_data,
  output logic [79:0]             class_ticks,
  output logic [31:0]             tick_period,
  output logic                    tick_restart,
  output logic                    bist_packet_start,
  output logic                    bist_inject_enable,
  output logic [4:0]              bist_inject_macro,
  input  logic [23:0]             mbist_fail,
  input  logic                    mbist_done,
  input  logic                    mbist_busy,
  input  logic                    mbist_refused,
  input  logic [1:0]              epoch,
  output logic [31:0]             status
);

  logic [7:0]  address;
  logic [31:0] data;
  logic        config_write;
  logic        class_write;
  logic        period_write;
  logic        bist_write;

  assign address = snoop_data[59:52];
  assign data = snoop_data[31:0];
  assign config_write = snoop_valid && snoop_data[68:65] == OP_CONFIG;

  // refused writes leave the register as it is
  // The checks must give the same result as the code of the bank's
  // CONFIG_ACK, which is formed from the same request later.
  assign class_write = config_write && address[7:3] == ADDR_CLASS_TICKS[7:3] && data[9:0] != 10'd0;
  assign period_write = config_write && address == ADDR_TICK_PERIOD && data >= TICK_PERIOD_MIN;
  assign bist_write = config_write && address == ADDR_BIST_CTRL;

  // timeout classes
  for (genvar class_index = 0; class_index < 8; class_index++) begin : g_class
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        class_ticks[10*class_index +: 10] <= CLASS_TICKS_RESET;
      else if (class_write && address[2:0] == 3'(class_index))
        class_ticks[10*class_index +: 10] <= data[9:0];
    end
  end

  // tick period
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_period <= TICK_PERIOD_RESET;
      tick_restart <= 1'b0;
    end else begin
      tick_restart <= period_write;
      if (period_write)
        tick_period <= data;
    end
  end

  // bist control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_packet_start <= 1'b0;
      bist_inject_enable <= 1'b0;
      bist_inject_macro <= 5'd0;
    end else begin
      bist_packet_start <= bist_write && data[0];
      if (bist_write) begin
        bist_inject_enable <= data[15];
        bist_inject_macro <= data[12:8];
      end
    end
  end

  // status word
  assign status = {3'b000, epoch, mbist_refused, mbist_busy, mbist_done, mbist_fail};

endmodule
