module icm_mbist_ctrl #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic             inject,
  output logic             busy,
  output logic             done,
  output logic             fail,
  output logic             bist_en,
  output logic             bist_men,
  output logic             bist_wen,
  output logic             bist_ren,
  output logic [7:0]       bist_addr,
  output logic [WIDTH-1:0] bist_din,
  output logic [WIDTH-1:0] bist_bmask,
  input  logic [WIDTH-1:0] rdata
);

  // march elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  localparam logic [2:0] ELEMENT_W0 = 3'd0;
  localparam logic [2:0] ELEMENT_R0W1_UP = 3'd1;
  localparam logic [2:0] ELEMENT_R1W0_UP = 3'd2;
  localparam logic [2:0] ELEMENT_R0W1_DOWN = 3'd3;
  localparam logic [2:0] ELEMENT_R1W0_DOWN = 3'd4;
  localparam logic [2:0] ELEMENT_R0 = 3'd5;

  typedef enum logic [2:0] {
    IDLE,
    OPEN,
    RUN,
    CLOSE,
    DRAIN
  } phase_t;

  phase_t     phase;
  logic [2:0] element;
  logic       second;
  logic       background;
  logic       background_low;
  logic [1:0] check_pending;
  logic [1:0] check_value;

  logic       two_op;
  logic       down;
  logic       word_done;
  logic       address_last;
  logic       element_done;
  logic       last_op;
  logic [2:0] next_element;
  logic       next_second;
  logic [7:0] next_address;
  logic       next_write;
  logic       next_value;
  logic       next_flip;
  logic       mismatch;

  // next operation
  always_comb begin
    two_op = element != ELEMENT_W0 && element != ELEMENT_R0;
    down = element == ELEMENT_R0W1_DOWN || element == ELEMENT_R1W0_DOWN;
    word_done = !two_op || second;
    address_last = down ? bist_addr == 8'h00 : bist_addr == 8'hff;
    element_done = word_done && address_last;
    last_op = element == ELEMENT_R0 && address_last;
    next_element = element_done ? element + 3'd1 : element;
    next_second = two_op && !second;

    // down r0 w1 and the final up r0 start where the element before ended
    if (!word_done)
      next_address = bist_addr;
    else if (element_done && (element == ELEMENT_R1W0_UP || element == ELEMENT_R1W0_DOWN))
      next_address = bist_addr;
    else if (down)
      next_address = bist_addr - 8'd1;
    else
      next_address = bist_addr + 8'd1;
  end

  always_comb begin
    next_write = next_element == ELEMENT_W0 || next_second;
    case (next_element)
      ELEMENT_R0W1_UP,
      ELEMENT_R0W1_DOWN: next_value = next_second;
      ELEMENT_R1W0_UP,
      ELEMENT_R1W0_DOWN: next_value = !next_second;
      default:           next_value = 1'b0;
    endcase
    next_flip = inject && next_element == ELEMENT_R0W1_UP && next_second;
  end

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      busy <= 1'b0;
      done <= 1'b0;
      bist_en <= 1'b0;
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= 8'h00;
      element <= ELEMENT_W0;
      second <= 1'b0;
      background <= 1'b0;
      background_low <= 1'b0;
    end else begin
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= OPEN;
            busy <= 1'b1;
            done <= 1'b0;
            bist_en <= 1'b1;
            bist_addr <= 8'h00;
            element <= ELEMENT_W0;
            second <= 1'b0;
          end
        end
        OPEN: begin
          phase <= RUN;
          bist_men <= 1'b1;
          bist_wen <= 1'b1;
          bist_ren <= 1'b0;
          background <= 1'b0;
          background_low <= 1'b0;
        end
        RUN: begin
          if (last_op) begin
            phase <= CLOSE;
            bist_men <= 1'b0;
            bist_wen <= 1'b0;
            bist_ren <= 1'b0;
          end else begin
            element <= next_element;
            second <= next_second;
            bist_addr <= next_address;
            bist_wen <= next_write;
            bist_ren <= !next_write;
            background <= next_value;
            background_low <= next_value ^ next_flip;
          end
        end
        CLOSE: begin
          phase <= DRAIN;
          bist_en <= 1'b0;
        end
        // drain
        default: begin
          phase <= IDLE;
          busy <= 1'b0;
          done <= 1'b1;
        end
      endcase
    end
  end

  assign bist_din = {{(WIDTH - 1){background}}, background_low};
  assign bist_bmask = '1;

  // compare
  // The wrapper samples a read one edge after issue and captures DOUT one
  // edge later, so the expected value is delayed by two stages.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_pending <= 2'b00;
      check_value <= 2'b00;
    end else begin
      check_pending <= {check_pending[0], bist_men && bist_ren};
      check_value <= {check_value[0], background};
    end
  end

  assign mismatch = |(rdata ^ {WIDTH{check_value[1]}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      fail <= 1'b0;
    else if (phase == IDLE && start)
      fail <= 1'b0;
    else if (check_pending[1] && mismatch)
      fail <= 1'b1;
  end

endmodule
