module mbist (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,
  input  logic        start_req,
  input  logic        start_pin,
  input  logic        core_halted,
  input  logic        run_req,
  output logic        busy_err,
  output logic        starting,
  output logic        running,
  output logic [63:0] status,
  output logic        bist_done,
  output logic        bist_fail,
  output logic        bist_sel,
  output logic        bist_clear,
  output logic        bl_ce,
  output logic        bl_we,
  output logic [7:0]  bl_addr,
  output logic        bl_data,
  output logic        bl_bg,
  output logic        bl_cmp,
  output logic        bs_ce,
  output logic        bs_we,
  output logic [5:0]  bs_addr,
  output logic        bs_data,
  output logic        bs_bg,
  output logic        bs_cmp,
  input  logic [13:0] fail_bits
);

  // start
  logic start_sync;
  logic start_prev;
  logic start_any;
  logic start_go;

  sync_2ff u_start_sync (
    .clk (clk),
    .d   (start_pin),
    .q   (start_sync)
  );

  always_ff @(posedge clk) begin
    start_prev <= start_sync;
  end

  // a RUN that acts in this cycle has the core: the start is refused
  assign start_any = start_req | (start_sync & !start_prev);
  assign start_go = start_any & core_halted & !bist_sel & !run_req;
  assign starting = start_go;

  // a refused start flags in its own cycle, because the fabric holds the next
  // request behind a start for one cycle only
  assign busy_err = start_any & !start_go;

  // run state, clocked only around a run
  // rst is part of the enable, since the synchronous reset needs an edge
  logic run_clk;

  clock_gate u_run_gate (
    .clk     (clk),
    .enable  (bist_sel | start_go | rst),
    .test_en (test_en),
    .gclk    (run_clk)
  );

  // march engines
  logic bl_active;
  logic bs_active;

  mbist_march #(
    .ADDR_BITS (8)
  ) u_bank_march (
    .clk    (run_clk),
    .rst    (rst),
    .start  (start_go),
    .active (bl_active),
    .ce     (bl_ce),
    .we     (bl_we),
    .addr   (bl_addr),
    .data   (bl_data),
    .bg     (bl_bg),
    .cmp    (bl_cmp)
  );

  mbist_march #(
    .ADDR_BITS (6)
  ) u_cache_march (
    .clk    (run_clk),
    .rst    (rst),
    .start  (start_go),
    .active (bs_active),
    .ce     (bs_ce),
    .we     (bs_we),
    .addr   (bs_addr),
    .data   (bs_data),
    .bg     (bs_bg),
    .cmp    (bs_cmp)
  );

  // end of run
  // the last compare lands in the wrapper flags one cycle after the
  // engines stop, and the flags are read one cycle later
  logic        idle;
  logic        settle;
  logic        finish;
  logic [15:0] cycles;
  logic [13:0] fail_seen;

  assign idle = bist_sel & !bl_active & !bs_active;
  assign finish = idle & settle;

  always_ff @(posedge run_clk) begin
    if (rst) begin
      bist_sel <= 1'b0;
      bist_clear <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
      settle <= 1'b0;
      cycles <= '0;
      fail_seen <= '0;
    end else begin
      bist_clear <= start_go;
      settle <= idle;
      if (start_go) begin
        bist_sel <= 1'b1;
        bist_done <= 1'b0;
        bist_fail <= 1'b0;
        cycles <= '0;
        fail_seen <= '0;
      end else if (bist_sel) begin
        cycles <= cycles + 16'd1;
        if (finish) begin
          bist_sel <= 1'b0;
          bist_done <= 1'b1;
          bist_fail <= |fail_bits;
          fail_seen <= fail_bits;
        end
      end
    end
  end

  assign running = bist_sel;
  assign status = {16'd0, cycles, 2'd0, fail_seen, 13'd0, bist_fail, running, bist_done};

endmodule
