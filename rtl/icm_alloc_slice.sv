module icm_alloc_slice (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       hold,
  input  logic       restart,
  output logic       alloc_valid,
  output logic [7:0] alloc_index,
  input  logic       alloc_take,
  input  logic       rel_valid,
  input  logic [7:0] rel_index,
  output logic       all_free,
  output logic       drained,
  input  logic       bist_run,
  input  logic       bist_inject,
  output logic       bist_done,
  output logic       bist_fail
);

  /* verilator inline_module */

  localparam int PREFETCH = 3;
  localparam int COUNT_WIDTH = $clog2(PREFETCH + 1);

  logic [PREFETCH-1:0][7:0] prefetch;
  logic [PREFETCH-1:0][7:0] shifted;
  logic [PREFETCH-1:0][7:0] next_prefetch;
  logic [COUNT_WIDTH-1:0]   prefetch_count;
  logic [7:0]               read_pointer;
  logic [7:0]               write_pointer;
  logic                     first_lap;
  logic [8:0]               ring_count;
  logic [8:0]               free_count;
  logic                     sram_read;
  logic                     sram_write;
  logic [7:0]               sram_addr;
  logic [7:0]               sram_din;
  logic                     read_macro;
  logic                     read_capture;
  logic [15:0]              sram_rdata;

  logic [COUNT_WIDTH-1:0] in_flight;
  logic [COUNT_WIDTH-1:0] space;
  logic       bypass;
  logic       ring_room;
  logic       ring_pop;
  logic       counter_pop;
  logic       sram_pop;
  logic       push;
  logic       fill;
  logic [7:0] fill_index;
  logic [COUNT_WIDTH-1:0] fill_slot;
  logic [COUNT_WIDTH-1:0] bypass_slot;

  logic       sram_enable;
  logic       bist_en;
  logic       bist_men;
  logic       bist_enable;
  logic       bist_wen;
  logic       bist_ren;
  logic [7:0] bist_addr;
  logic [15:0] bist_din;
  logic [15:0] bist_bmask;
  logic       bist_busy;

  // prefetch space
  // Reads in flight hold their slot, so a bypassed release can never take
  // the place of data still on its way from the ring. The take arrives late
  // from the partition, so ring reads use the slot it frees only from the
  // next cycle on.
  assign in_flight = COUNT_WIDTH'(sram_read) + COUNT_WIDTH'(read_macro) + COUNT_WIDTH'(read_capture);
  assign space = COUNT_WIDTH'(PREFETCH) - prefetch_count - in_flight;
  assign bypass = rel_valid && (alloc_take || space != '0);
  assign ring_room = rel_valid ? space >= COUNT_WIDTH'(2) : space != '0;

  // ring pops
  // During the first lap after reset or restart the ring slots were never
  // written and slot n stands for index n, so the pointer is the value.
  assign ring_pop = ring_count != 9'd0 && ring_room && (first_lap || !hold);
  assign counter_pop = ring_pop && first_lap;
  assign sram_pop = ring_pop && !first_lap;

  // pushes
  // A release goes to the ring only when the prefetch buffer is full, and
  // then no ring read is due, so the SRAM command register takes the write
  // at once and serves as the push buffer.
  assign push = rel_valid && !bypass;

  // prefetch fill
  assign fill = counter_pop || read_capture;
  assign fill_index = read_capture ? sram_rdata[7:0] : read_pointer;
  assign fill_slot = prefetch_count - COUNT_WIDTH'(alloc_take);
  assign bypass_slot = fill_slot + COUNT_WIDTH'(fill);
  assign shifted = alloc_take ? prefetch >> 8 : prefetch;

  always_comb begin
    next_prefetch = shifted;
    for (int slot = 0; slot < PREFETCH; slot++) begin
      if (fill && fill_slot == COUNT_WIDTH'(slot))
        next_prefetch[slot] = fill_index;
      else if (bypass && bypass_slot == COUNT_WIDTH'(slot))
        next_prefetch[slot] = rel_index;
    end
  end

  // control state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_count <= '0;
      read_pointer <= 8'd0;
      write_pointer <= 8'd0;
      first_lap <= 1'b1;
      ring_count <= 9'd256;
      free_count <= 9'd256;
      sram_read <= 1'b0;
      sram_write <= 1'b0;
      read_macro <= 1'b0;
      read_capture <= 1'b0;
    end else if (restart) begin
      prefetch_count <= '0;
      read_pointer <= 8'd0;
      write_pointer <= 8'd0;
      first_lap <= 1'b1;
      ring_count <= 9'd256;
      free_count <= 9'd256;
      sram_read <= 1'b0;
      sram_write <= 1'b0;
      read_macro <= 1'b0;
      read_capture <= 1'b0;
    end else begin
      prefetch_count <= prefetch_count - COUNT_WIDTH'(alloc_take) + COUNT_WIDTH'(fill) + COUNT_WIDTH'(bypass);
      if (ring_pop)
        read_pointer <= read_pointer + 8'd1;
      if (ring_pop && read_pointer == 8'hff)
        first_lap <= 1'b0;
      if (push)
        write_pointer <= write_pointer + 8'd1;
      ring_count <= ring_count - 9'(ring_pop) + 9'(push);
      free_count <= free_count - 9'(alloc_take) + 9'(rel_valid);
      sram_read <= sram_pop;
      sram_write <= push;
      read_macro <= sram_read;
      read_capture <= read_macro;
    end
  end

  // data
  always_ff @(posedge clk) begin
    prefetch <= next_prefetch;
    if (sram_pop || push)
      sram_addr <= sram_pop ? read_pointer : write_pointer;
    if (push)
      sram_din <= rel_index;
  end

  assign alloc_valid = prefetch_count != '0 && !hold;
  assign alloc_index = prefetch[0];
  assign drained = !sram_write && !sram_read;
  assign all_free = free_count[8] && drained;

  // free list memory
  // Both enables are blocked while the chains shift, because A_BIST_EN
  // follows the scanned controller state and may change in any cycle.
  assign sram_enable = (sram_read || sram_write) && !scan_en;
  assign bist_enable = bist_men && !scan_en;

  icm_sram_256x16 u_sram (
    .clk        (clk),
    .rst_n      (rst_n),
    .men        (sram_enable),
    .wen        (sram_write),
    .ren        (sram_read),
    .addr       (sram_addr),
    .din        ({8'h00, sram_din}),
    .bmask      (16'hffff),
    .bist_en    (bist_en),
    .bist_men   (bist_enable),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_din   (bist_din),
    .bist_bmask (bist_bmask),
    .rdata      (sram_rdata)
  );

  icm_mbist_ctrl #(
    .WIDTH (16)
  ) u_mbist (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (bist_run),
    .inject     (bist_inject),
    .busy       (bist_busy),
    .done       (bist_done),
    .fail       (bist_fail),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_din   (bist_din),
    .bist_bmask (bist_bmask),
    .rdata      (sram_rdata)
  );

  // checks
  take_offered : assert property (
    @(posedge clk) disable iff (!rst_n)
    !alloc_take || prefetch_count != '0
  );

  push_has_port : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(push && sram_pop)
  );

  free_count_range : assert property (
    @(posedge clk) disable iff (!rst_n)
    free_count <= 9'd256 && !(alloc_take && free_count == 9'd0)
  );

  one_fill_source : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(counter_pop && read_capture)
  );

  functional_idle_in_bist : assert property (
    @(posedge clk) disable iff (!rst_n)
    !bist_busy || !(sram_read || sram_write)
  );

endmodule
