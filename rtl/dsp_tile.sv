module dsp_tile #(
  parameter int REG_ENTRIES = 16
) (
  input  logic        clk,
  input  logic        rst_n,

  // fabric port, north edge
  input  logic        fab_wr_valid,
  output logic        fab_wr_ready,
  input  logic        fab_wr_read,
  input  logic [15:0] fab_wr_addr,
  input  logic [63:0] fab_wr_data,
  output logic        fab_rd_valid,
  input  logic        fab_rd_ready,
  output logic [63:0] fab_rd_data,

  // event, interrupt and halt lines, west edge
  input  logic [3:0]  evt_irq,
  input  logic        evt_halt,
  output logic        evt_halted,
  output logic [1:0]  evt_event,

  // scan and bist, south edge
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out,
  input  logic        bist_start,
  output logic        bist_done,
  output logic        bist_fail
);

  // reset synchronizer
  logic rst_n_sync;
  logic rst;

  sync_2ff u_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  assign rst = !rst_n_sync;

  // scan chains are stitched after placement
  assign scan_out = '0;

  // pipeline
  logic        adv;
  logic        id_valid;
  logic [63:0] id_instr;
  logic        ex_valid;
  logic [63:0] ex_instr;
  logic [2:0]  pe_x_flags;
  logic [2:0]  pe_y_flags;

  // fetch and instruction cache
  logic        fetch_req;
  logic [9:0]  fetch_addr;
  logic [63:0] fetch_data;
  logic        ic_lookup;
  logic [9:0]  ic_lookup_addr;
  logic        ic_hit;
  logic [63:0] ic_data;
  logic        ic_fill;
  logic [9:0]  ic_fill_addr;
  logic [63:0] ic_fill_data;
  logic        ic_inv;
  logic [9:0]  ic_inv_addr;

  // data buses
  logic [15:0] dm_addr;
  logic [15:0] pm_addr;
  logic [63:0] dm_wdata;
  logic [63:0] pm_wdata;
  logic [63:0] dm_rdata;
  logic [63:0] pm_rdata;
  logic        dm_force;
  logic        pm_force;

  // dma
  logic        dma_dm_req;
  logic        dma_pm_req;
  logic        dma_we;
  logic [15:0] dma_addr;
  logic [63:0] dma_wdata;
  logic        dma_dm_gnt;
  logic        dma_pm_gnt;
  logic        dma_dm_rvalid;
  logic        dma_pm_rvalid;
  logic [63:0] dma_dm_rdata;
  logic [63:0] dma_pm_rdata;
  logic        dma_dm_bist_err;
  logic        dma_pm_bist_err;

  // core control and status
  logic        run_req;
  logic [9:0]  run_addr;
  logic        halt_req;
  logic        core_halted;
  logic [63:0] core_status;
  logic        err_pcstack;
  logic        err_loopstack;

  // bist
  logic        bist_start_req;
  logic        bist_busy_err;
  logic        bist_starting;
  logic        bist_running;
  logic [63:0] bist_status;
  logic        bist_sel;
  logic        bist_clear;
  logic        bl_ce;
  logic        bl_we;
  logic [7:0]  bl_addr;
  logic        bl_data;
  logic        bl_bg;
  logic        bl_cmp;
  logic        bs_ce;
  logic        bs_we;
  logic [5:0]  bs_addr;
  logic        bs_data;
  logic        bs_bg;
  logic        bs_cmp;
  logic [7:0]  dm_bist_fail;
  logic [3:0]  pm_bist_fail;
  logic [1:0]  ic_bist_fail;

  seq u_seq (
    .clk            (clk),
    .rst            (rst),
    .test_en        (scan_en),
    .adv            (adv),
    .id_valid       (id_valid),
    .id_instr       (id_instr),
    .ex_valid       (ex_valid),
    .ex_instr       (ex_instr),
    .pe_flags       (pe_x_flags),
    .fetch_req      (fetch_req),
    .fetch_addr     (fetch_addr),
    .fetch_data     (fetch_data),
    .ic_lookup      (ic_lookup),
    .ic_lookup_addr (ic_lookup_addr),
    .ic_hit         (ic_hit),
    .ic_data        (ic_data),
    .ic_fill        (ic_fill),
    .ic_fill_addr   (ic_fill_addr),
    .ic_fill_data   (ic_fill_data),
    .dm_force       (dm_force),
    .pm_force       (pm_force),
    .evt_irq        (evt_irq),
    .evt_halt       (evt_halt),
    .evt_halted     (evt_halted),
    .evt_event      (evt_event),
    .run_req        (run_req),
    .run_addr       (run_addr),
    .halt_req       (halt_req),
    .bist_running   (bist_running),
    .core_halted    (core_halted),
    .core_status    (core_status),
    .err_pcstack    (err_pcstack),
    .err_loopstack  (err_loopstack)
  );

  dag #(
    .IS_PM (0)
  ) u_dag_dm (
    .clk      (clk),
    .rst      (rst),
    .test_en  (scan_en),
    .adv      (adv),
    .id_valid (id_valid),
    .id_instr (id_instr),
    .addr     (dm_addr)
  );

  dag #(
    .IS_PM (1)
  ) u_dag_pm (
    .clk      (clk),
    .rst      (rst),
    .test_en  (scan_en),
    .adv      (adv),
    .id_valid (id_valid),
    .id_instr (id_instr),
    .addr     (pm_addr)
  );

  pe #(
    .PE_ID       (0),
    .REG_ENTRIES (REG_ENTRIES)
  ) u_pe_x (
    .clk      (clk),
    .rst      (rst),
    .test_en  (scan_en),
    .adv      (adv),
    .ex_valid (ex_valid),
    .ex_instr (ex_instr),
    .dm_rdata (dm_rdata[31:0]),
    .pm_rdata (pm_rdata[31:0]),
    .dm_wdata (dm_wdata[31:0]),
    .pm_wdata (pm_wdata[31:0]),
    .flags    (pe_x_flags)
  );

  pe #(
    .PE_ID       (1),
    .REG_ENTRIES (REG_ENTRIES)
  ) u_pe_y (
    .clk      (clk),
    .rst      (rst),
    .test_en  (scan_en),
    .adv      (adv),
    .ex_valid (ex_valid),
    .ex_instr (ex_instr),
    .dm_rdata (dm_rdata[63:32]),
    .pm_rdata (pm_rdata[63:32]),
    .dm_wdata (dm_wdata[63:32]),
    .pm_wdata (pm_wdata[63:32]),
    .flags    (pe_y_flags)
  );

  dm_ctrl u_dm (
    .clk        (clk),
    .rst        (rst),
    .test_en    (scan_en),
    .scan_mode  (scan_mode),
    .adv        (adv),
    .ex_valid   (ex_valid),
    .ex_instr   (ex_instr),
    .core_addr  (dm_addr[10:0]),
    .core_wdata (dm_wdata),
    .core_rdata (dm_rdata),
    .force_core (dm_force),
    .dma_req    (dma_dm_req),
    .dma_we     (dma_we),
    .dma_addr   (dma_addr[10:0]),
    .dma_wdata  (dma_wdata),
    .dma_gnt    (dma_dm_gnt),
    .dma_rvalid (dma_dm_rvalid),
    .dma_rdata  (dma_dm_rdata),
    .dma_bist_err (dma_dm_bist_err),
    .bist_sel   (bist_sel),
    .bist_clear (bist_clear),
    .bist_ce    (bl_ce),
    .bist_we    (bl_we),
    .bist_addr  (bl_addr),
    .bist_data  (bl_data),
    .bist_bg    (bl_bg),
    .bist_cmp   (bl_cmp),
    .bist_fail  (dm_bist_fail)
  );

  pm_ctrl u_pm (
    .clk         (clk),
    .rst         (rst),
    .test_en     (scan_en),
    .scan_mode   (scan_mode),
    .adv         (adv),
    .ex_valid    (ex_valid),
    .ex_instr    (ex_instr),
    .core_addr   (pm_addr[9:0]),
    .core_wdata  (pm_wdata),
    .core_rdata  (pm_rdata),
    .force_core  (pm_force),
    .fetch_req   (fetch_req),
    .fetch_addr  (fetch_addr),
    .fetch_data  (fetch_data),
    .ic_inv      (ic_inv),
    .ic_inv_addr (ic_inv_addr),
    .dma_req     (dma_pm_req),
    .dma_we      (dma_we),
    .dma_addr    (dma_addr[9:0]),
    .dma_wdata   (dma_wdata),
    .dma_gnt     (dma_pm_gnt),
    .dma_rvalid  (dma_pm_rvalid),
    .dma_rdata   (dma_pm_rdata),
    .dma_bist_err (dma_pm_bist_err),
    .bist_sel    (bist_sel),
    .bist_clear  (bist_clear),
    .bist_ce     (bl_ce),
    .bist_we     (bl_we),
    .bist_addr   (bl_addr),
    .bist_data   (bl_data),
    .bist_bg     (bl_bg),
    .bist_cmp    (bl_cmp),
    .bist_fail   (pm_bist_fail)
  );

  icache u_icache (
    .clk         (clk),
    .rst         (rst),
    .test_en     (scan_en),
    .scan_mode   (scan_mode),
    .lookup      (ic_lookup),
    .lookup_addr (ic_lookup_addr),
    .hit         (ic_hit),
    .data        (ic_data),
    .fill        (ic_fill),
    .fill_addr   (ic_fill_addr),
    .fill_data   (ic_fill_data),
    .inv         (ic_inv),
    .inv_addr    (ic_inv_addr),
    .bist_sel    (bist_sel),
    .bist_clear  (bist_clear),
    .bist_ce     (bs_ce),
    .bist_we     (bs_we),
    .bist_addr   (bs_addr),
    .bist_data   (bs_data),
    .bist_bg     (bs_bg),
    .bist_cmp    (bs_cmp),
    .bist_fail   (ic_bist_fail)
  );

  fab #(
    .REG_ENTRIES (REG_ENTRIES)
  ) u_fab (
    .clk             (clk),
    .rst             (rst),
    .test_en         (scan_en),
    .fab_wr_valid    (fab_wr_valid),
    .fab_wr_ready    (fab_wr_ready),
    .fab_wr_read     (fab_wr_read),
    .fab_wr_addr     (fab_wr_addr),
    .fab_wr_data     (fab_wr_data),
    .fab_rd_valid    (fab_rd_valid),
    .fab_rd_ready    (fab_rd_ready),
    .fab_rd_data     (fab_rd_data),
    .dma_dm_req      (dma_dm_req),
    .dma_pm_req      (dma_pm_req),
    .dma_we          (dma_we),
    .dma_addr        (dma_addr),
    .dma_wdata       (dma_wdata),
    .dma_dm_gnt      (dma_dm_gnt),
    .dma_pm_gnt      (dma_pm_gnt),
    .dma_dm_rvalid   (dma_dm_rvalid),
    .dma_pm_rvalid   (dma_pm_rvalid),
    .dma_dm_rdata    (dma_dm_rdata),
    .dma_pm_rdata    (dma_pm_rdata),
    .dma_dm_bist_err (dma_dm_bist_err),
    .dma_pm_bist_err (dma_pm_bist_err),
    .run_req         (run_req),
    .run_addr        (run_addr),
    .halt_req        (halt_req),
    .core_halted     (core_halted),
    .core_status     (core_status),
    .err_pcstack     (err_pcstack),
    .err_loopstack   (err_loopstack),
    .bist_start_req  (bist_start_req),
    .bist_busy_err   (bist_busy_err),
    .bist_starting   (bist_starting),
    .bist_running    (bist_running),
    .bist_status     (bist_status)
  );

  mbist u_mbist (
    .clk            (clk),
    .rst            (rst),
    .test_en        (scan_en),
    .start_req      (bist_start_req),
    .start_pin      (bist_start),
    .core_halted    (core_halted),
    .run_req        (run_req),
    .busy_err       (bist_busy_err),
    .starting       (bist_starting),
    .running        (bist_running),
    .status         (bist_status),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .bist_sel       (bist_sel),
    .bist_clear     (bist_clear),
    .bl_ce          (bl_ce),
    .bl_we          (bl_we),
    .bl_addr        (bl_addr),
    .bl_data        (bl_data),
    .bl_bg          (bl_bg),
    .bl_cmp         (bl_cmp),
    .bs_ce          (bs_ce),
    .bs_we          (bs_we),
    .bs_addr        (bs_addr),
    .bs_data        (bs_data),
    .bs_bg          (bs_bg),
    .bs_cmp         (bs_cmp),
    .fail_bits      ({ic_bist_fail, pm_bist_fail, dm_bist_fail})
  );

endmodule
