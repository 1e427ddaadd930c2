module mem_unit_tb;

  import dsp_pkg::*;
  import sram_fault_pkg::*;

  localparam int ENTRIES = 12;
  localparam logic [63:0] CORE_STATUS_VALUE = 64'h0000_0003_1C05_0F01;

  logic clk;

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  // units under test, connected as in the tile
  logic        rst;
  logic        adv;
  logic        ex_valid;
  logic [63:0] ex_instr;
  logic [10:0] dm_addr;
  logic [9:0]  pm_addr;
  logic [63:0] dm_wdata;
  logic [63:0] pm_wdata;
  logic [63:0] dm_rdata;
  logic [63:0] pm_rdata;
  logic        dm_force;
  logic        pm_force;
  logic        fetch_req;
  logic [9:0]  fetch_addr;
  logic [63:0] fetch_data;
  logic        ic_inv;
  logic [9:0]  ic_inv_addr;
  logic        fab_wr_valid;
  logic        fab_wr_ready;
  logic        fab_wr_read;
  logic [15:0] fab_wr_addr;
  logic [63:0] fab_wr_data;
  logic        fab_rd_valid;
  logic        fab_rd_ready;
  logic [63:0] fab_rd_data;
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
  logic        run_req;
  logic [9:0]  run_addr;
  logic        halt_req;
  logic        core_halted;
  logic        err_pcstack;
  logic        err_loopstack;
  logic        bist_start_req;
  logic        bist_busy_err;
  logic        bist_starting;
  logic        bist_running;
  logic [63:0] bist_status;
  logic        bist_start;
  logic        bist_done;
  logic        bist_fail;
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

  dm_ctrl u_dm (
    .clk          (clk),
    .rst          (rst),
    .test_en      (1'b0),
    .scan_mode    (1'b0),
    .adv          (adv),
    .ex_valid     (ex_valid),
    .ex_instr     (ex_instr),
    .core_addr    (dm_addr),
    .core_wdata   (dm_wdata),
    .core_rdata   (dm_rdata),
    .force_core   (dm_force),
    .dma_req      (dma_dm_req),
    .dma_we       (dma_we),
    .dma_addr     (dma_addr[10:0]),
    .dma_wdata    (dma_wdata),
    .dma_gnt      (dma_dm_gnt),
    .dma_rvalid   (dma_dm_rvalid),
    .dma_rdata    (dma_dm_rdata),
    .dma_bist_err (dma_dm_bist_err),
    .bist_sel     (bist_sel),
    .bist_clear   (bist_clear),
    .bist_ce      (bl_ce),
    .bist_we      (bl_we),
    .bist_addr    (bl_addr),
    .bist_data    (bl_data),
    .bist_bg      (bl_bg),
    .bist_cmp     (bl_cmp),
    .bist_fail    (dm_bist_fail)
  );

  pm_ctrl u_pm (
    .clk          (clk),
    .rst          (rst),
    .test_en      (1'b0),
    .scan_mode    (1'b0),
    .adv          (adv),
    .ex_valid     (ex_valid),
    .ex_instr     (ex_instr),
    .core_addr    (pm_addr),
    .core_wdata   (pm_wdata),
    .core_rdata   (pm_rdata),
    .force_core   (pm_force),
    .fetch_req    (fetch_req),
    .fetch_addr   (fetch_addr),
    .fetch_data   (fetch_data),
    .ic_inv       (ic_inv),
    .ic_inv_addr  (ic_inv_addr),
    .dma_req      (dma_pm_req),
    .dma_we       (dma_we),
    .dma_addr     (dma_addr[9:0]),
    .dma_wdata    (dma_wdata),
    .dma_gnt      (dma_pm_gnt),
    .dma_rvalid   (dma_pm_rvalid),
    .dma_rdata    (dma_pm_rdata),
    .dma_bist_err (dma_pm_bist_err),
    .bist_sel     (bist_sel),
    .bist_clear   (bist_clear),
    .bist_ce      (bl_ce),
    .bist_we      (bl_we),
    .bist_addr    (bl_addr),
    .bist_data    (bl_data),
    .bist_bg      (bl_bg),
    .bist_cmp     (bl_cmp),
    .bist_fail    (pm_bist_fail)
  );

  fab #(
    .REG_ENTRIES (ENTRIES)
  ) u_fab (
    .clk             (clk),
    .rst             (rst),
    .test_en         (1'b0),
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
    .core_status     (CORE_STATUS_VALUE),
    .err_pcstack     (err_pcstack),
    .err_loopstack   (err_loopstack),
    .bist_start_req  (bist_start_req),
    .bist_busy_err   (bist_busy_err),
    .bist_starting   (bist_starting),
    .bist_running    (bist_running),
    .bist_status     (bist_status)
  );

  mbist u_mbist (
    .clk         (clk),
    .rst         (rst),
    .test_en     (1'b0),
    .start_req   (bist_start_req),
    .start_pin   (bist_start),
    .core_halted (core_halted),
    .run_req     (run_req),
    .busy_err    (bist_busy_err),
    .starting    (bist_starting),
    .running     (bist_running),
    .status      (bist_status),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail),
    .bist_sel    (bist_sel),
    .bist_clear  (bist_clear),
    .bl_ce       (bl_ce),
    .bl_we       (bl_we),
    .bl_addr     (bl_addr),
    .bl_data     (bl_data),
    .bl_bg       (bl_bg),
    .bl_cmp      (bl_cmp),
    .bs_ce       (bs_ce),
    .bs_we       (bs_we),
    .bs_addr     (bs_addr),
    .bs_data     (bs_data),
    .bs_bg       (bs_bg),
    .bs_cmp      (bs_cmp),
    .fail_bits   ({ic_bist_fail, pm_bist_fail, dm_bist_fail})
  );

  // cache arrays, functional side driven by the wrapper tests
  logic        scan_mode;
  logic        ic_re;
  logic [5:0]  ic_raddr;
  logic [63:0] ic_rdata;
  logic        ic_we;
  logic [5:0]  ic_waddr;
  logic [63:0] ic_wdata;
  logic        tag_ce;
  logic        tag_we;
  logic [5:0]  tag_addr;
  logic [20:0] tag_wdata;
  logic [20:0] tag_rdata;

  sram_64x64_1r1w u_ic_data (
    .clk        (clk),
    .rst        (rst),
    .test_en    (1'b0),
    .scan_mode  (scan_mode),
    .re         (ic_re),
    .raddr      (ic_raddr),
    .rdata      (ic_rdata),
    .we         (ic_we),
    .waddr      (ic_waddr),
    .wdata      (ic_wdata),
    .bist_sel   (bist_sel),
    .bist_clear (bist_clear),
    .bist_ce    (bs_ce),
    .bist_we    (bs_we),
    .bist_addr  (bs_addr),
    .bist_data  (bs_data),
    .bist_bg    (bs_bg),
    .bist_cmp   (bs_cmp),
    .fail       (ic_bist_fail[0])
  );

  sram_64x21 u_ic_tag (
    .clk        (clk),
    .rst        (rst),
    .test_en    (1'b0),
    .scan_mode  (scan_mode),
    .ce         (tag_ce),
    .we         (tag_we),
    .addr       (tag_addr),
    .wdata      (tag_wdata),
    .rdata      (tag_rdata),
    .bist_sel   (bist_sel),
    .bist_clear (bist_clear),
    .bist_ce    (bs_ce),
    .bist_we    (bs_we),
    .bist_addr  (bs_addr),
    .bist_data  (bs_data),
    .bist_bg    (bs_bg),
    .bist_cmp   (bs_cmp),
    .fail       (ic_bist_fail[1])
  );

  // a spare bank wrapper for the scan bypass test
  logic        spare_ce;
  logic        spare_we;
  logic [7:0]  spare_addr;
  logic [63:0] spare_wdata;
  logic [63:0] spare_rdata;
  logic        spare_fail;

  sram_256x64 u_spare (
    .clk        (clk),
    .rst        (rst),
    .test_en    (1'b0),
    .scan_mode  (scan_mode),
    .ce         (spare_ce),
    .we         (spare_we),
    .addr       (spare_addr),
    .wdata      (spare_wdata),
    .rdata      (spare_rdata),
    .bist_sel   (1'b0),
    .bist_clear (1'b0),
    .bist_ce    (1'b0),
    .bist_we    (1'b0),
    .bist_addr  (8'd0),
    .bist_data  (1'b0),
    .bist_bg    (1'b0),
    .bist_cmp   (1'b0),
    .fail       (spare_fail)
  );

  // failures
  int errors = 0;
  int checks = 0;

  function automatic void check(bit ok, string what);
    checks++;
    if (!ok) begin
      errors++;
      if (errors <= 20) begin
        $display("ERROR at %0t: %s", $time, what);
      end
    end
  endfunction

  // reference memories
  logic [63:0] dm_ref [2048];
  logic [63:0] pm_ref [1024];

  // stand-in core
  typedef struct {
    bit          valid;
    bit          compute;
    logic [1:0]  dm_op;
    logic [10:0] dm_addr;
    logic [63:0] dm_data;
    logic [1:0]  pm_op;
    logic [9:0]  pm_addr;
    logic [63:0] pm_data;
    logic [63:0] dm_expect;
    logic [63:0] pm_expect;
    logic [63:0] noise;
  } instr_t;

  localparam instr_t EMPTY = '{default: '0};

  instr_t e1 = EMPTY;
  instr_t e2 = EMPTY;
  instr_t e3 = EMPTY;

  // 0 idle, 1 random, 2 one bank hammered
  int core_mode = 0;
  int stall_percent = 25;
  int hammer_dm_bank = 3;
  int hammer_pm_bank = 1;
  int fetch_percent = 50;

  function automatic bit dm_load(instr_t s);
    return s.valid && s.compute && s.dm_op == XFER_LOAD;
  endfunction

  function automatic bit dm_store(instr_t s);
    return s.valid && s.compute && s.dm_op == XFER_STORE;
  endfunction

  function automatic bit pm_load(instr_t s);
    return s.valid && s.compute && s.pm_op == XFER_LOAD;
  endfunction

  function automatic bit pm_store(instr_t s);
    return s.valid && s.compute && s.pm_op == XFER_STORE;
  endfunction

  // the core uses words 0 to 127 of each bank and the fabric 128 to 255
  function automatic instr_t new_instr();
    instr_t s;
    int dm_bank;
    int pm_bank;
    s = EMPTY;
    if (core_mode == 0) begin
      return s;
    end
    s.valid = $urandom_range(99) < 90;
    s.compute = $urandom_range(99) < 90;
    s.dm_op = 2'($urandom_range(3));
    s.pm_op = 2'($urandom_range(3));
    dm_bank = core_mode == 2 ? hammer_dm_bank : $urandom_range(7);
    pm_bank = core_mode == 2 ? hammer_pm_bank : $urandom_range(3);
    if (core_mode == 2) begin
      s.valid = 1'b1;
      s.compute = 1'b1;
      s.dm_op = $urandom_range(1) != 0 ? XFER_LOAD : XFER_STORE;
      s.pm_op = $urandom_range(1) != 0 ? XFER_LOAD : XFER_STORE;
    end
    s.dm_addr = 11'(dm_bank * 256 + $urandom_range(127));
    s.pm_addr = 10'(pm_bank * 256 + $urandom_range(127));
    s.dm_data = {$urandom, $urandom};
    s.pm_data = {$urandom, $urandom};
    s.noise = {$urandom, $urandom};
    return s;
  endfunction

  function automatic logic [63:0] encode(instr_t s);
    logic [63:0] word;
    word = s.noise;
    word[63:61] = s.compute ? TYPE_COMPUTE : TYPE_LDI;
    word[24:23] = s.dm_op;
    word[14:13] = s.pm_op;
    return word;
  endfunction

  // stand-in fabric master
  typedef struct {
    bit          read;
    logic [15:0] addr;
    logic [63:0] data;
    int          index;
  } xfer_t;

  xfer_t       send_queue[$];
  xfer_t       bank_queue[$];
  xfer_t       offer;
  bit          offering = 1'b0;
  int          rd_ready_percent = 100;
  int          offer_percent = 80;
  int          reads_accepted = 0;
  int          reads_returned = 0;
  bit          expect_known[int];
  logic [63:0] expect_word[int];
  logic [63:0] returned[int];

  function automatic bit is_dm(logic [15:0] addr);
    return addr < 16'h0800;
  endfunction

  function automatic bit is_pm(logic [15:0] addr);
    return addr >= 16'h1000 && addr < 16'h1400;
  endfunction

  function automatic logic [63:0] local_value(logic [15:0] addr);
    case (addr)
      CSR_CORE_STATUS: return CORE_STATUS_VALUE;
      CSR_ID:          return {24'd0, 8'(ENTRIES), TILE_ID};
      default:         return 64'd0;
    endcase
  endfunction

  function automatic bit local_known(logic [15:0] addr);
    return addr != CSR_BIST_STATUS && addr != CSR_ERROR;
  endfunction

  function automatic void send(bit read, logic [15:0] addr, logic [63:0] data);
    xfer_t x;
    x.read = read;
    x.addr = addr;
    x.data = data;
    x.index = -1;
    send_queue.push_back(x);
  endfunction

  // observation and coverage
  int forced_dm = 0;
  int forced_pm = 0;
  int dm_wait = 0;
  int pm_wait = 0;
  int stall_e1 = 0;
  int stall_e2 = 0;
  int stall_e3 = 0;
  int loads_checked = 0;
  int fetches_checked = 0;
  int fetch_stall_same_bank = 0;
  int bist_dma = 0;
  int inv_seen = 0;
  int run_pulses = 0;
  int halt_pulses = 0;
  logic [9:0] last_run_addr;
  bit          fetch_pending = 1'b0;
  logic [63:0] fetch_expect;
  bit          prev_force_dm = 1'b0;
  bit          prev_force_pm = 1'b0;
  bit          prev_rd_stuck = 1'b0;
  logic [63:0] prev_rd_data;
  bit          prev_bist_done = 1'b0;
  bit          prev_bist_fail = 1'b0;
  bit          prev_bist_sel = 1'b0;
  bit          prev_rst = 1'b0;
  int          since_compare = 0;

  // drive
  task automatic drive();
    int fetch_bank;
    bit stall;
    stall = core_mode != 0 && $urandom_range(99) < stall_percent;
    adv = !dm_force && !pm_force && !stall && !rst;
    ex_valid = e1.valid;
    ex_instr = encode(e1);
    dm_addr = e1.dm_addr;
    pm_addr = e1.pm_addr;
    dm_wdata = e1.dm_data;
    pm_wdata = e1.pm_data;

    // the sequencer never fetches from the bank of a core pm access that advances
    fetch_req = core_mode != 0 && !pm_force && !rst && $urandom_range(99) < fetch_percent;
    fetch_bank = $urandom_range(3);
    if (adv && (pm_load(e1) || pm_store(e1))) begin
      while (fetch_bank == int'(e1.pm_addr[9:8])) begin
        fetch_bank = $urandom_range(3);
      end
    end
    if (core_mode == 2 && !adv) begin
      fetch_bank = hammer_pm_bank;
    end
    fetch_addr = 10'(fetch_bank * 256 + $urandom_range(255));

    if (!offering && send_queue.size() != 0 && $urandom_range(99) < offer_percent) begin
      offer = send_queue.pop_front();
      offering = 1'b1;
    end
    fab_wr_valid = offering;
    fab_wr_read = offering ? offer.read : 1'($urandom_range(1));
    fab_wr_addr = offering ? offer.addr : 16'($urandom);
    fab_wr_data = offering ? offer.data : {$urandom, $urandom};
    fab_rd_ready = $urandom_range(99) < rd_ready_percent;
  endtask

  // observe the cycle, then move the models to the next one
  task automatic observe();
    bit core_store_pm;
    bit dma_write_pm;
    bit granted;
    bit dm_grant;
    xfer_t x;

    // reset holds the port flags low
    if (rst) begin
      check(!fab_wr_ready && !fab_rd_valid, "port flags high during reset");
    end

    // e3 load data
    if (dm_load(e3)) begin
      check(dm_rdata === e3.dm_expect, $sformatf("dm load %h: got %h, expected %h", e3.dm_addr, dm_rdata, e3.dm_expect));
      loads_checked++;
    end
    if (pm_load(e3)) begin
      check(pm_rdata === e3.pm_expect, $sformatf("pm load %h: got %h, expected %h", e3.pm_addr, pm_rdata, e3.pm_expect));
      loads_checked++;
    end
    if (!adv && core_mode != 0) begin
      stall_e1 += int'(dm_load(e1) || pm_load(e1));
      stall_e2 += int'(dm_load(e2) || pm_load(e2));
      stall_e3 += int'(dm_load(e3) || pm_load(e3));
    end

    // fetch data of the last cycle's fetch
    if (fetch_pending) begin
      check(fetch_data === fetch_expect, $sformatf("fetch data %h, expected %h", fetch_data, fetch_expect));
      fetches_checked++;
    end

    // forced transfers take the bank in their cycle, once
    if (dm_force) begin
      check(dma_dm_req && dma_dm_gnt, "dm force without a transfer");
      check(!prev_force_dm, "dm force for two cycles");
      check(dm_wait == DMA_WAIT_BOUND, "dm force before the wait bound");
      forced_dm++;
    end
    if (pm_force) begin
      check(dma_pm_req && dma_pm_gnt, "pm force without a transfer");
      check(!prev_force_pm, "pm force for two cycles");
      check(pm_wait == DMA_WAIT_BOUND, "pm force before the wait bound");
      forced_pm++;
    end
    prev_force_dm = dm_force;
    prev_force_pm = pm_force;
    dm_wait = (dma_dm_req && !dma_dm_gnt) ? dm_wait + 1 : 0;
    pm_wait = (dma_pm_req && !dma_pm_gnt) ? pm_wait + 1 : 0;
    check(dm_wait <= DMA_WAIT_BOUND, "dm transfer waited past the bound");
    check(pm_wait <= DMA_WAIT_BOUND, "pm transfer waited past the bound");

    // a transfer during bist flags its error in its own cycle
    check(dma_dm_bist_err == (dma_dm_req && bist_sel), "dm bist error pulse");
    check(dma_pm_bist_err == (dma_pm_req && bist_sel), "pm bist error pulse");

    // cache invalidation
    core_store_pm = adv && pm_store(e1);
    dma_write_pm = dma_pm_req && dma_pm_gnt && dma_we && !bist_sel;
    check(!(core_store_pm && dma_write_pm), "two pm writes in one cycle");
    check(ic_inv == (core_store_pm || dma_write_pm), "ic_inv pulse");
    if (core_store_pm) begin
      check(ic_inv_addr == e1.pm_addr, "ic_inv address of a store");
    end
    if (dma_write_pm) begin
      check(ic_inv_addr == dma_addr[9:0], "ic_inv address of a transfer");
    end
    inv_seen += int'(ic_inv);

    // packets
    if (run_req) begin
      run_pulses++;
      last_run_addr = run_addr;
    end
    halt_pulses += int'(halt_req);

    // bist outputs change only at the start or end of a run
    if (!prev_rst && (bist_done != prev_bist_done || bist_fail != prev_bist_fail)) begin
      check(bist_sel != prev_bist_sel, "bist_done or bist_fail changed inside a run");
    end
    if (bist_sel && !prev_bist_sel) begin
      check(!bist_done && !bist_fail && bist_status[29:16] == 0, "bist results not cleared at the start");
    end

    // a compare sets the fail flag on the edge after its read, and the flag
    // is captured on the next edge
    if (bist_sel && ((bl_ce && bl_cmp) || (bs_ce && bs_cmp))) begin
      since_compare = 0;
    end else begin
      since_compare++;
    end
    if (!bist_sel && prev_bist_sel && !rst) begin
      check(since_compare >= 3, "bist ended before its last compare landed");
    end
    prev_bist_done = bist_done;
    prev_bist_fail = bist_fail;
    prev_bist_sel = bist_sel;
    prev_rst = rst;

    // read-return channel
    if (prev_rd_stuck && !rst) begin
      check(fab_rd_valid && fab_rd_data === prev_rd_data, "read data not held under back-pressure");
    end
    prev_rd_stuck = fab_rd_valid && !fab_rd_ready;
    prev_rd_data = fab_rd_data;
    if (fab_rd_valid && fab_rd_ready) begin
      check(reads_returned < reads_accepted, "read data without a request");
      if (expect_known.exists(reads_returned) && expect_known[reads_returned]) begin
        check(fab_rd_data === expect_word[reads_returned],
              $sformatf("read %0d: got %h, expected %h", reads_returned, fab_rd_data, expect_word[reads_returned]));
      end else if (!expect_known.exists(reads_returned)) begin
        check(1'b0, "read data before its bank access");
      end
      returned[reads_returned] = fab_rd_data;
      reads_returned++;
    end

    // bank transfers, in order of acceptance
    dm_grant = dma_dm_req && dma_dm_gnt;
    granted = dm_grant || (dma_pm_req && dma_pm_gnt);
    check(!(dma_dm_req && dma_pm_req), "two bank requests at once");
    if (granted) begin
      check(bank_queue.size() != 0, "transfer granted with nothing accepted");
      if (bank_queue.size() != 0) begin
        x = bank_queue.pop_front();
        check(x.addr == dma_addr && x.read == !dma_we && (x.read || x.data === dma_wdata) && is_dm(x.addr) == dm_grant,
              $sformatf("transfer out of order: %h", dma_addr));
        bist_dma += int'(bist_sel);
        if (x.read) begin
          expect_known[x.index] = 1'b1;
          if (bist_sel) begin
            expect_word[x.index] = '0;
          end else if (dm_grant) begin
            expect_word[x.index] = dm_ref[x.addr[10:0]];
          end else begin
            expect_word[x.index] = pm_ref[x.addr[9:0]];
          end
        end
      end
    end

    // loads and fetches read the memory as it was before this edge
    if (adv && dm_load(e1)) begin
      e1.dm_expect = dm_ref[e1.dm_addr];
    end
    if (adv && pm_load(e1)) begin
      e1.pm_expect = pm_ref[e1.pm_addr];
    end
    fetch_pending = fetch_req && !rst;
    if (fetch_req) begin
      fetch_expect = pm_ref[fetch_addr];
      fetch_stall_same_bank += int'(!adv && (pm_load(e1) || pm_store(e1)) && e1.pm_addr[9:8] == fetch_addr[9:8]);
    end

    // writes
    if (adv && dm_store(e1)) begin
      dm_ref[e1.dm_addr] = e1.dm_data;
    end
    if (core_store_pm) begin
      pm_ref[e1.pm_addr] = e1.pm_data;
    end
    if (granted && dma_we && !bist_sel) begin
      if (dm_grant) begin
        dm_ref[dma_addr[10:0]] = dma_wdata;
      end else begin
        pm_ref[dma_addr[9:0]] = dma_wdata;
      end
    end

    // write channel
    if (fab_wr_valid && fab_wr_ready) begin
      x = offer;
      offering = 1'b0;
      if (x.read) begin
        x.index = reads_accepted;
        reads_accepted++;
        if (!is_dm(x.addr) && !is_pm(x.addr)) begin
          expect_known[x.index] = local_known(x.addr);
          expect_word[x.index] = local_value(x.addr);
        end
      end
      if (is_dm(x.addr) || is_pm(x.addr)) begin
        bank_queue.push_back(x);
      end
    end
    check(reads_accepted - reads_returned <= 4, "more than four reads outstanding");

    // pipeline
    if (rst) begin
      e1 = EMPTY;
      e2 = EMPTY;
      e3 = EMPTY;
    end else if (adv) begin
      e3 = e2;
      e2 = e1;
      e1 = new_instr();
    end
  endtask

  // a reset drops the accepted and outstanding work of the fabric model
  task automatic drop_fabric();
    bank_queue.delete();
    offering = 1'b0;
    reads_accepted = 0;
    reads_returned = 0;
    expect_known.delete();
    expect_word.delete();
    returned.delete();
    prev_rd_stuck = 1'b0;
  endtask

  initial begin
    rst = 1'b1;
    core_halted = 1'b1;
    err_pcstack = 1'b0;
    err_loopstack = 1'b0;
    bist_start = 1'b0;
    scan_mode = 1'b0;
    ic_re = 1'b0;
    ic_raddr = '0;
    ic_we = 1'b0;
    ic_waddr = '0;
    ic_wdata = '0;
    tag_ce = 1'b0;
    tag_we = 1'b0;
    tag_addr = '0;
    tag_wdata = '0;
    spare_ce = 1'b0;
    spare_we = 1'b0;
    spare_addr = '0;
    spare_wdata = '0;
    forever begin
      @(negedge clk);
      drive();
      #1;
      observe();
    end
  end

  // test steps
  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_fabric_idle();
    int guard;
    guard = 0;
    while ((send_queue.size() != 0 || offering || bank_queue.size() != 0 || reads_returned != reads_accepted) && guard < 200000) begin
      @(posedge clk);
      guard++;
    end
    check(guard < 200000, "fabric did not drain");
    cycles(4);
  endtask

  task automatic read_word(logic [15:0] addr, output logic [63:0] word);
    int index;
    send(1'b1, addr, '0);
    wait_fabric_idle();
    index = reads_returned - 1;
    word = returned[index];
  endtask

  task automatic write_word(logic [15:0] addr, logic [63:0] word);
    send(1'b0, addr, word);
  endtask

  task automatic reset_pulse(int length);
    @(negedge clk);
    rst = 1'b1;
    drop_fabric();
    cycles(length);
    @(negedge clk);
    rst = 1'b0;
  endtask

  task automatic read_back_all();
    for (int a = 0; a < 2048; a++) begin
      send(1'b1, 16'(a), '0);
    end
    for (int a = 0; a < 1024; a++) begin
      send(1'b1, 16'(16'h1000 + a), '0);
    end
    wait_fabric_idle();
  endtask

  task automatic check_error_bits(logic [5:0] expected, string what);
    logic [63:0] word;
    read_word(CSR_ERROR, word);
    check(word == {58'd0, expected}, $sformatf("%s: ERROR reads %h, expected %h", what, word, expected));
    write_word(CSR_ERROR, 64'h3F);
    wait_fabric_idle();
  endtask

  task automatic run_bist(bit by_pin, logic [13:0] expected_fail, string what);
    logic [63:0] word;
    int guard;
    if (by_pin) begin
      @(negedge clk);
      bist_start = 1'b1;
      cycles(3);
      @(negedge clk);
      bist_start = 1'b0;
    end else begin
      write_word(CSR_BIST_START, '0);
    end
    guard = 0;
    while (!bist_sel && guard < 100) begin
      @(posedge clk);
      guard++;
    end
    check(bist_sel, {what, ": bist did not start"});
    guard = 0;
    while (bist_sel && guard < 10000) begin
      @(posedge clk);
      guard++;
    end
    check(!bist_sel, {what, ": bist did not end"});
    cycles(2);
    check(bist_done && bist_fail == (expected_fail != 0), {what, ": bist_done or bist_fail"});
    read_word(CSR_BIST_STATUS, word);
    check(word[0] && !word[1] && word[2] == (expected_fail != 0), {what, ": status flags"});
    check(word[29:16] == expected_fail, $sformatf("%s: fail bits %h, expected %h", what, word[29:16], expected_fail));
    check(word[47:32] > 16'd5120 && word[47:32] < 16'd6000, $sformatf("%s: %0d cycles", what, word[47:32]));
    check(word[63:48] == 0 && word[31:30] == 0 && word[15:3] == 0, {what, ": unused status bits"});
    $display("%s: %0d cycles, fail bits %h", what, word[47:32], word[29:16]);
  endtask

  // after the march the banks hold the checkerboard of the last write
  task automatic march_contents();
    for (int a = 0; a < 2048; a++) begin
      dm_ref[a] = a[0] ? 64'hAAAA_AAAA_AAAA_AAAA : 64'h5555_5555_5555_5555;
    end
    for (int a = 0; a < 1024; a++) begin
      pm_ref[a] = a[0] ? 64'hAAAA_AAAA_AAAA_AAAA : 64'h5555_5555_5555_5555;
    end
  endtask

  task automatic boot_load();
    logic [63:0] word;
    for (int a = 0; a < 2048; a++) begin
      word = {$urandom, $urandom};
      write_word(16'(a), word);
    end
    for (int a = 0; a < 1024; a++) begin
      word = {$urandom, $urandom};
      write_word(16'(16'h1000 + a), word);
    end
    wait_fabric_idle();
  endtask

  task automatic wrapper_tests();
    logic [63:0] word;
    logic [63:0] captured;

    // cache data array, write then read
    @(negedge clk);
    ic_we = 1'b1;
    ic_waddr = 6'd9;
    ic_wdata = 64'h0123_4567_89AB_CDEF;
    @(negedge clk);
    ic_we = 1'b0;
    ic_re = 1'b1;
    ic_raddr = 6'd9;
    @(negedge clk);
    ic_re = 1'b0;
    check(ic_rdata == 64'h0123_4567_89AB_CDEF, "cache data array read");
    @(negedge clk);
    check(ic_rdata == 64'h0123_4567_89AB_CDEF, "cache data array read held");

    // tag array
    tag_ce = 1'b1;
    tag_we = 1'b1;
    tag_addr = 6'd33;
    tag_wdata = 21'h15A5A5;
    @(negedge clk);
    tag_we = 1'b0;
    @(negedge clk);
    tag_ce = 1'b0;
    check(tag_rdata == 21'h15A5A5, "tag array read");

    // a write that clears bits
    spare_ce = 1'b1;
    spare_we = 1'b1;
    spare_addr = 8'd200;
    spare_wdata = '1;
    @(negedge clk);
    spare_wdata = 64'h0000_FFFF_0000_FFFF;
    @(negedge clk);
    spare_we = 1'b0;
    @(negedge clk);
    spare_ce = 1'b0;
    check(spare_rdata == 64'h0000_FFFF_0000_FFFF, "write that clears bits");

    // scan bypass captures the macro inputs
    scan_mode = 1'b1;
    spare_ce = 1'b1;
    spare_we = 1'b0;
    spare_addr = 8'h5C;
    spare_wdata = 64'hF0F0_0000_1234_0000;
    @(negedge clk);
    captured = 64'hF0F0_0000_1234_0000 ^ {54'd0, 8'h5C, 1'b0, 1'b1};
    check(spare_rdata == captured, "scan bypass of the bank wrapper");
    ic_we = 1'b1;
    ic_waddr = 6'h2A;
    ic_re = 1'b1;
    ic_raddr = 6'h15;
    ic_wdata = 64'hFFFF_0000_0000_0000;
    @(negedge clk);
    word = 64'hFFFF_0000_0000_0000 ^ {50'd0, 6'h15, 6'h2A, 1'b1, 1'b1};
    check(ic_rdata == word, "scan bypass of the cache data wrapper");
    ic_we = 1'b0;
    ic_re = 1'b0;
    tag_ce = 1'b1;
    tag_we = 1'b1;
    tag_addr = 6'h3C;
    tag_wdata = 21'h0ABCD;
    @(negedge clk);
    check(tag_rdata == (21'h0ABCD ^ {13'd0, 6'h3C, 1'b1, 1'b1}), "scan bypass of the tag wrapper");
    tag_ce = 1'b0;
    tag_we = 1'b0;
    scan_mode = 1'b0;
    spare_ce = 1'b0;
    @(negedge clk);
  endtask

  task automatic csr_tests();
    logic [63:0] word;

    read_word(CSR_ID, word);
    check(word == {24'd0, 8'(ENTRIES), TILE_ID}, "ID register");
    read_word(CSR_CORE_STATUS, word);
    check(word == CORE_STATUS_VALUE, "CORE_STATUS");
    read_word(16'h2000, word);
    check(word == 0, "unmapped read");
    check_error_bits(6'b000010, "unmapped read");
    write_word(16'h0900, 64'd5);
    wait_fabric_idle();
    check_error_bits(6'b000010, "unmapped write");
    write_word(CSR_ID, 64'd5);
    wait_fabric_idle();
    check_error_bits(6'b000010, "write to ID");
    read_word(16'hF003, word);
    check(word == 0, "read of a missing register");
    check_error_bits(6'b000010, "read of a missing register");
    read_word(CSR_RUN, word);
    check(word == 0, "read of RUN");
    check_error_bits(6'b000000, "read of RUN");

    // run and halt
    run_pulses = 0;
    write_word(CSR_RUN, 64'hFFFF_0000_0000_0123);
    wait_fabric_idle();
    check(run_pulses == 1 && last_run_addr == 10'h123, "RUN to a halted core");
    check_error_bits(6'b000000, "RUN to a halted core");
    core_halted = 1'b0;
    write_word(CSR_RUN, 64'h55);
    wait_fabric_idle();
    check(run_pulses == 1, "RUN to a running core pulsed run_req");
    check_error_bits(6'b000100, "RUN to a running core");
    halt_pulses = 0;
    write_word(CSR_HALT, 64'h0);
    wait_fabric_idle();
    check(halt_pulses == 1, "HALT packet");

    // bist start while the core runs
    write_word(CSR_BIST_START, 64'h0);
    wait_fabric_idle();
    check(!bist_sel && !bist_done, "bist started with the core running");
    check_error_bits(6'b001000, "BIST_START to a running core");
    core_halted = 1'b1;

    // stack errors
    @(negedge clk);
    err_pcstack = 1'b1;
    @(negedge clk);
    err_pcstack = 1'b0;
    err_loopstack = 1'b1;
    @(negedge clk);
    err_loopstack = 1'b0;
    check_error_bits(6'b110000, "stack errors");
    check_error_bits(6'b000000, "ERROR cleared");

    // a write of 1 clears only that bit
    @(negedge clk);
    err_pcstack = 1'b1;
    err_loopstack = 1'b1;
    @(negedge clk);
    err_pcstack = 1'b0;
    err_loopstack = 1'b0;
    write_word(CSR_ERROR, 64'h10);
    wait_fabric_idle();
    check_error_bits(6'b100000, "ERROR bit clear");
  endtask

  task automatic random_traffic(int count, int mode);
    logic [15:0] addr;
    int bank;
    bit dm_side;
    core_mode = mode;
    core_halted = 1'b0;
    for (int i = 0; i < count; i++) begin
      if (send_queue.size() < 4) begin
        dm_side = $urandom_range(99) < 60;
        if (mode == 2) begin
          bank = dm_side ? hammer_dm_bank : hammer_pm_bank;
        end else begin
          bank = dm_side ? $urandom_range(7) : $urandom_range(3);
        end
        addr = 16'(bank * 256 + 128 + $urandom_range(127));
        if (!dm_side) begin
          addr = addr + 16'h1000;
        end
        if ($urandom_range(99) < 5) begin
          send(1'b1, $urandom_range(1) != 0 ? CSR_ID : CSR_CORE_STATUS, '0);
        end else begin
          send(1'($urandom_range(1)), addr, {$urandom, $urandom});
        end
      end
      @(posedge clk);
    end
    core_mode = 0;
    wait_fabric_idle();
    core_halted = 1'b1;
  endtask

  task automatic reset_tests();
    logic [63:0] word;

    // reads held back by the fabric, then a reset with valid held across it
    rd_ready_percent = 0;
    for (int i = 0; i < 6; i++) begin
      send(1'b1, 16'(16'h0100 + i), '0);
    end
    send(1'b0, 16'h0205, 64'hDEAD_BEEF_0000_0001);
    cycles(20);
    check(fab_rd_valid && !fab_wr_ready, "reads outstanding before reset");
    @(negedge clk);
    rst = 1'b1;
    cycles(1);
    drop_fabric();
    cycles(3);
    send_queue.delete();
    send(1'b0, 16'h0206, 64'h1234_5678_9ABC_DEF0);
    rd_ready_percent = 100;
    cycles(3);
    check(!offering || !fab_wr_ready, "transfer accepted in reset");
    @(negedge clk);
    rst = 1'b0;
    @(posedge clk);
    #2;
    check(!offering, "transfer not accepted in the first cycle after reset");
    wait_fabric_idle();
    read_word(16'h0206, word);
    check(word == 64'h1234_5678_9ABC_DEF0, "write of the first cycle after reset");
    read_word(CSR_ERROR, word);
    check(word == 0, "ERROR after reset");

    // reset during a bank-heavy mix with the core running
    core_mode = 1;
    core_halted = 1'b0;
    for (int i = 0; i < 40; i++) begin
      send(1'($urandom_range(1)), 16'(128 + $urandom_range(127)), {$urandom, $urandom});
    end
    cycles(25);
    @(negedge clk);
    rst = 1'b1;
    core_mode = 0;
    cycles(1);
    drop_fabric();
    send_queue.delete();
    cycles(4);
    @(negedge clk);
    rst = 1'b0;
    core_halted = 1'b1;
    read_back_all();

    // reset during bist
    write_word(CSR_BIST_START, '0);
    cycles(300);
    check(bist_sel, "bist running before reset");
    reset_pulse(3);
    check(!bist_sel && !bist_done && !bist_fail, "bist state after reset");
    read_word(CSR_BIST_STATUS, word);
    check(word == 0, "BIST_STATUS after reset");
    write_word(16'h0010, 64'h0F0F_1234_5678_0F0F);
    read_word(16'h0010, word);
    check(word == 64'h0F0F_1234_5678_0F0F, "bank access after a reset in bist");
    read_word(CSR_ERROR, word);
    check(word == 0, "ERROR after a reset in bist");
  endtask

  initial begin
    cycles(5);
    @(negedge clk);
    rst = 1'b0;

    // no control output is unknown after reset
    check(!$isunknown({dm_force, pm_force, dma_dm_req, dma_pm_req, dma_dm_gnt, dma_pm_gnt, dma_dm_rvalid, dma_pm_rvalid,
                       dma_dm_bist_err, dma_pm_bist_err, ic_inv, fab_wr_ready, fab_rd_valid, run_req, halt_req,
                       bist_start_req, bist_busy_err, bist_running, bist_status, bist_done, bist_fail, bist_sel,
                       bist_clear, bl_ce, bl_we, bl_cmp, bs_ce, bs_we, bs_cmp, dm_bist_fail, pm_bist_fail, ic_bist_fail,
                       spare_fail}),
          "control output unknown after reset");
    cycles(2);
    wrapper_tests();

    $display("boot load");
    boot_load();
    read_back_all();

    $display("control and status registers");
    csr_tests();

    $display("random traffic");
    rd_ready_percent = 70;
    random_traffic(20000, 1);
    $display("one bank hammered");
    stall_percent = 5;
    fetch_percent = 90;
    random_traffic(6000, 2);
    hammer_dm_bank = 6;
    hammer_pm_bank = 3;
    random_traffic(6000, 2);
    stall_percent = 25;
    fetch_percent = 50;
    read_back_all();
    $display("forced transfers dm %0d pm %0d, loads %0d, fetches %0d", forced_dm, forced_pm, loads_checked, fetches_checked);
    $display("loads stalled in e1 %0d e2 %0d e3 %0d, fetches beside a stalled access %0d", stall_e1, stall_e2, stall_e3, fetch_stall_same_bank);
    check(forced_dm > 0 && forced_pm > 0, "no forced transfer seen");
    check(stall_e1 > 0 && stall_e2 > 0 && stall_e3 > 0, "no stall seen in each stage");
    check(fetch_stall_same_bank > 0, "no fetch beside a stalled pm access");

    $display("bist pass");
    run_bist(1'b0, 14'd0, "bist pass");
    march_contents();
    read_back_all();

    $display("bist with transfers and packets");
    bist_dma = 0;
    offer_percent = 100;
    write_word(CSR_BIST_START, '0);
    send(1'b1, 16'h0123, '0);
    send(1'b1, CSR_BIST_STATUS, '0);
    wait_fabric_idle();
    offer_percent = 80;
    check(returned[reads_returned - 2] == 0, "read queued behind BIST_START reached its bank");
    check(returned[reads_returned - 1][1] == 1'b1, "BIST_STATUS behind BIST_START shows no test running");
    write_word(16'h0321, 64'h1111);
    write_word(16'h1222, 64'h2222);
    send(1'b1, 16'h0400, '0);
    send(1'b1, 16'h1003, '0);
    write_word(CSR_RUN, 64'h10);
    write_word(CSR_BIST_START, '0);
    wait_fabric_idle();
    check(bist_sel, "bist ended early");
    check(returned[reads_returned - 1] == 0 && returned[reads_returned - 2] == 0, "transfer reads in bist");
    check(bist_dma == 5, "transfers in bist");
    check_error_bits(6'b001101, "transfers, RUN and BIST_START in bist");
    bist_start = 1'b1;
    cycles(4);
    bist_start = 1'b0;
    cycles(2);
    check_error_bits(6'b001000, "bist pin in bist");
    while (bist_sel) begin
      @(posedge clk);
    end
    cycles(4);
    read_back_all();

    $display("bist by pin");
    run_bist(1'b1, 14'd0, "bist by pin");

    $display("bist fails");
    for (int b = 0; b < 12; b++) begin
      stuck_bit = $urandom_range(63);
      stuck_value = 1'($urandom_range(1));
      stuck_instance = b < 8 ? $sformatf("u_dm.g_bank[%0d]", b) : $sformatf("u_pm.g_bank[%0d]", b - 8);
      run_bist(1'b0, 14'd1 << b, $sformatf("%s bit %0d stuck at %0d", stuck_instance, stuck_bit, stuck_value));
    end
    stuck_bit = 0;
    stuck_value = 1'b1;
    stuck_instance = "u_ic_data";
    run_bist(1'b1, 14'h1000, "cache data bit 0 stuck at 1");
    stuck_bit = 20;
    stuck_value = 1'b0;
    stuck_instance = "u_ic_tag";
    run_bist(1'b0, 14'h2000, "tag bit 20 stuck at 0");
    stuck_instance = "";
    run_bist(1'b0, 14'd0, "bist pass after faults");
    march_contents();

    $display("reset");
    reset_tests();

    $display("%0d checks, %0d loads, %0d invalidations", checks, loads_checked, inv_seen);
    if (errors != 0) begin
      $display("%0d passed, %0d failed", checks - errors, errors);
      $fatal(1, "memory unit bench failed");
    end
    $display("%0d passed, 0 failed", checks);
    $finish;
  end

endmodule
