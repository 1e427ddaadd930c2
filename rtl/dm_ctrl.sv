module dm_ctrl
  import dsp_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,
  input  logic        scan_mode,
  input  logic        adv,
  input  logic        ex_valid,
  input  logic [63:0] ex_instr,
  input  logic [10:0] core_addr,
  input  logic [63:0] core_wdata,
  output logic [63:0] core_rdata,
  output logic        force_core,
  input  logic        dma_req,
  input  logic        dma_we,
  input  logic [10:0] dma_addr,
  input  logic [63:0] dma_wdata,
  output logic        dma_gnt,
  output logic        dma_rvalid,
  output logic [63:0] dma_rdata,
  output logic        dma_bist_err,
  input  logic        bist_sel,
  input  logic        bist_clear,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_bg,
  input  logic        bist_cmp,
  output logic [7:0]  bist_fail
);

  localparam int WAIT_BITS = $clog2(DMA_WAIT_BOUND);
  localparam logic [WAIT_BITS-1:0] WAIT_LAST = WAIT_BITS'(DMA_WAIT_BOUND - 1);

  // core access in e1
  logic       is_compute;
  logic       core_load;
  logic       core_store;
  logic       core_hit;
  logic [7:0] core_bank;

  assign is_compute = ex_valid & (ex_instr[63:61] == TYPE_COMPUTE);
  assign core_load = is_compute & (ex_instr[24:23] == XFER_LOAD);
  assign core_store = is_compute & (ex_instr[24:23] == XFER_STORE);

  // the bank inputs follow the instruction in e1 whether or not it
  // advances, which keeps the late adv out of the wide multiplexers
  assign core_hit = (core_load | core_store) & !force_core;
  assign core_bank = {8{core_hit}} & (8'd1 << core_addr[10:8]);

  // dma arbitration
  logic [7:0]           dma_bank;
  logic                 dma_blocked;
  logic                 dma_go;
  logic [WAIT_BITS-1:0] wait_count;
  logic                 waiting;

  assign dma_bank = 8'd1 << dma_addr[10:8];
  assign dma_blocked = |(dma_bank & core_bank);
  assign dma_gnt = dma_req & (bist_sel | !dma_blocked);
  assign dma_go = dma_req & !bist_sel & !dma_blocked;
  assign waiting = dma_req & !bist_sel & dma_blocked;

  // a transfer during bist completes at once and flags the error in its own cycle, so that the
  // request accepted behind it sees ERROR set
  assign dma_bist_err = dma_req & bist_sel;

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_count <= '0;
      force_core <= 1'b0;
    end else begin
      wait_count <= waiting ? wait_count + 1'b1 : '0;
      force_core <= waiting & (wait_count == WAIT_LAST);
    end
  end

  // banks
  logic [63:0] bank_rdata [8];

  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic        ce;
    logic        we;
    logic [7:0]  addr;
    logic [63:0] wdata;

    assign ce = (core_bank[b] & adv) | (dma_go & dma_bank[b]);
    assign we = core_bank[b] ? core_store : dma_we;
    assign addr = core_bank[b] ? core_addr[7:0] : dma_addr[7:0];
    assign wdata = core_bank[b] ? core_wdata : dma_wdata;

    sram_256x64 u_wrap (
      .clk        (clk),
      .rst        (rst),
      .test_en    (test_en),
      .scan_mode  (scan_mode),
      .ce         (ce),
      .we         (we),
      .addr       (addr),
      .wdata      (wdata),
      .rdata      (bank_rdata[b]),
      .bist_sel   (bist_sel),
      .bist_clear (bist_clear),
      .bist_ce    (bist_ce),
      .bist_we    (bist_we),
      .bist_addr  (bist_addr),
      .bist_data  (bist_data),
      .bist_bg    (bist_bg),
      .bist_cmp   (bist_cmp),
      .fail       (bist_fail[b])
    );
  end

  // read selects for the next cycle
  logic       pending;
  logic [7:0] load_bank;
  logic [7:0] dma_read_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
      load_bank <= '0;
      dma_read_bank <= '0;
      dma_rvalid <= 1'b0;
    end else begin
      pending <= adv & core_hit & core_load;
      load_bank <= {8{adv & core_load}} & core_bank;
      dma_read_bank <= {8{dma_go & !dma_we}} & dma_bank;
      dma_rvalid <= dma_gnt & !dma_we;
    end
  end

  // read multiplexers
  logic [63:0] e2_word;
  logic [63:0] e2_hold;

  always_comb begin
    e2_word = pending ? '0 : e2_hold;
    dma_rdata = '0;
    for (int b = 0; b < 8; b++) begin
      e2_word = e2_word | ({64{load_bank[b]}} & bank_rdata[b]);
      dma_rdata = dma_rdata | ({64{dma_read_bank[b]}} & bank_rdata[b]);
    end
  end

  // e2 hold and e3 load data
  // the macro output does not hold, so a load word that arrives during a
  // stall is parked in e2_hold until the pipeline moves
  logic hold_clk;
  logic load_clk;

  clock_gate u_hold_gate (
    .clk     (clk),
    .enable  (pending),
    .test_en (test_en),
    .gclk    (hold_clk)
  );

  clock_gate u_load_gate (
    .clk     (clk),
    .enable  (adv),
    .test_en (test_en),
    .gclk    (load_clk)
  );

  always_ff @(posedge hold_clk) begin
    e2_hold <= e2_word;
  end

  always_ff @(posedge load_clk) begin
    core_rdata <= e2_word;
  end

endmodule
