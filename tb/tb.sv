`timescale 1ns/1ps

module tb;

  import tb_pkg::*;

  localparam int WATCHDOG_CYCLES = 200000;

  real period_ns = 1.25;
  real quarter = 0.3125;
  string test_name;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        fab_wr_valid;
  logic        fab_wr_ready;
  logic        fab_wr_read;
  logic [15:0] fab_wr_addr;
  logic [63:0] fab_wr_data;
  logic        fab_rd_valid;
  logic        fab_rd_ready;
  logic [63:0] fab_rd_data;
  logic [3:0]  evt_irq;
  logic        evt_halt;
  logic        evt_halted;
  logic [1:0]  evt_event;
  logic        scan_en;
  logic        scan_mode;
  logic [11:0] scan_in;
  logic [11:0] scan_out;
  logic        bist_start;
  logic        bist_done;
  logic        bist_fail;

  int   cycle = 0;
  logic [1:0] reset_sync = 2'b11;
  logic reset_acting;
  logic checks_on = 1'b0;
  logic acting_before = 1'b0;
  int   first_free_cycle = 0;
  int   reg_entries = 0;

  dsp_tile dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .fab_wr_valid (fab_wr_valid),
    .fab_wr_ready (fab_wr_ready),
    .fab_wr_read  (fab_wr_read),
    .fab_wr_addr  (fab_wr_addr),
    .fab_wr_data  (fab_wr_data),
    .fab_rd_valid (fab_rd_valid),
    .fab_rd_ready (fab_rd_ready),
    .fab_rd_data  (fab_rd_data),
    .evt_irq      (evt_irq),
    .evt_halt     (evt_halt),
    .evt_halted   (evt_halted),
    .evt_event    (evt_event),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .bist_start   (bist_start),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail)
  );

  tb_fabric fabric (
    .clk          (clk),
    .checks_on    (checks_on),
    .reset_acting (reset_acting),
    .cycle        (cycle),
    .wr_valid     (fab_wr_valid),
    .wr_ready     (fab_wr_ready),
    .wr_read      (fab_wr_read),
    .wr_addr      (fab_wr_addr),
    .wr_data      (fab_wr_data),
    .rd_valid     (fab_rd_valid),
    .rd_ready     (fab_rd_ready),
    .rd_data      (fab_rd_data)
  );

  tb_pin_check pins (
    .clk          (clk),
    .checks_on    (checks_on),
    .reset_acting (reset_acting),
    .cycle        (cycle),
    .fab_wr_valid (fab_wr_valid),
    .fab_wr_ready (fab_wr_ready),
    .fab_wr_read  (fab_wr_read),
    .fab_wr_addr  (fab_wr_addr),
    .bist_start   (bist_start),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail),
    .evt_halted   (evt_halted),
    .evt_event    (evt_event),
    .scan_mode    (scan_mode),
    .scan_out     (scan_out)
  );

  // clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    quarter = period_ns / 4.0;
    fabric.drive_delay = quarter;
    forever #(period_ns / 2.0) clk = !clk;
  end

  // watchdog
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, WATCHDOG_CYCLES));
    $display("BENCH FAIL: watchdog");
    $fatal(1, "watchdog");
  end

  // cycle count and the two-stage reset synchronizer as seen from the pins
  always @(posedge clk) begin
    cycle <= cycle + 1;
    reset_sync <= {reset_sync[0], rst_n};
    if (reset_sync[1] === 1'b0)
      checks_on <= 1'b1;
  end

  assign reset_acting = (reset_sync[1] === 1'b0);

  always @(negedge clk) begin
    if (acting_before && !reset_acting)
      first_free_cycle = cycle + 1;
    acting_before = reset_acting;
  end

  // event pulses
  int         event_first [2];
  int         event_last [2];
  int         event_count [2];
  int         event_period = 0;
  logic [1:0] event_previous = 2'b00;

  always @(negedge clk) begin
    if (checks_on && !reset_acting) begin
      if (evt_halted === 1'b1 && evt_event !== 2'b00)
        fail($sformatf("evt_event is %b while the core is halted", evt_event));
      for (int k = 0; k < 2; k++) begin
        if (evt_event[k] && !event_previous[k]) begin
          if (event_period != 0 && event_last[k] >= 0 && cycle - event_last[k] != event_period)
            fail($sformatf("evt_event[%0d] rose %0d cycles after the last rise, expected %0d",
                           k, cycle - event_last[k], event_period));
          if (event_first[k] < 0)
            event_first[k] = cycle;
          event_last[k] = cycle;
          event_count[k]++;
        end
        if (event_period != 0 && evt_event[k] && event_previous[k])
          fail($sformatf("evt_event[%0d] high for more than one cycle", k));
      end
    end
    event_previous = evt_event;
  end

  task automatic events_clear(input int period = 0);
    event_first = '{-1, -1};
    event_last = '{-1, -1};
    event_count = '{0, 0};
    event_period = period;
  endtask

  task automatic step(input int count = 1);
    repeat (count) begin
      @(posedge clk);
      #(quarter);
    end
  endtask

  // returns in the first cycle after the reset ends
  task automatic apply_reset(input int low_cycles = 4);
    rst_n = 1'b0;
    step(low_cycles);
    rst_n = 1'b1;
    step();
    @(negedge clk);
    if (evt_halted !== 1'b1)
      fail("evt_halted is not high while the reset acts");
    step();
  endtask

  // seen is the cycle at which evt_halted reached the level, or -1
  task automatic wait_halted(input logic level, input int limit, input string what, output int seen);
    int start;
    start = cycle;
    seen = -1;
    forever begin
      @(negedge clk);
      if (evt_halted === level) begin
        seen = cycle;
        break;
      end
      if (cycle - start >= limit) begin
        fail($sformatf("%s: evt_halted not %b within %0d cycles", what, level, limit));
        break;
      end
      step();
    end
    step();
  endtask

  task automatic wait_bist_done(input int start, input string what, output int seen);
    seen = -1;
    forever begin
      @(negedge clk);
      if (bist_done === 1'b1) begin
        seen = cycle;
        break;
      end
      if (cycle - start > BIST_MAX_CYCLES) begin
        fail($sformatf("%s: bist_done not high within %0d cycles", what, BIST_MAX_CYCLES));
        break;
      end
      step();
    end
    step();
  endtask

  // CORE_STATUS fields, and masks that leave out the PC or keep only the stacks and PC
  localparam logic [63:0] NOT_PC = 64'hFFFF_FFFF_FC00_FFFF;
  localparam logic [63:0] STACKS_AND_PC = 64'h0000_000F_1FFF_0001;

  function automatic logic [63:0] status_word(input bit halted, input bit idle, input bit ie,
                                              input logic [3:0] imask, input logic [3:0] pending,
                                              input logic [9:0] pc, input logic [2:0] loops,
                                              input logic [3:0] calls);
    return {28'd0, calls, 3'd0, loops, pc, 4'd0, pending, imask, 1'b0, ie, idle, halted};
  endfunction

  task automatic expect_error_bits(input logic [5:0] expected, input string what);
    logic [63:0] value;
    fabric.read(ADDR_ERROR, value);
    check_word($sformatf("ERROR %s", what), value, {58'd0, expected});
  endtask

  // program image

  logic [63:0] program_word [0:1023];
  bit          program_used [0:1023];
  int          asm_address = 0;
  int          loop_first = 0;
  int          loop_last = 0;

  function automatic void org(input int address);
    asm_address = address;
  endfunction

  function automatic void emit(input logic [63:0] word);
    program_word[asm_address] = word;
    program_used[asm_address] = 1'b1;
    asm_address++;
  endfunction

  function automatic void emit_dag(input bit pm, input logic [1:0] set, input logic [15:0] index,
                                   input logic [15:0] modify, input logic [15:0] length = 16'd0,
                                   input logic [15:0] base = 16'd0);
    emit(ldi_dag(pm, REG_I, set, index));
    emit(ldi_dag(pm, REG_M, set, modify));
    emit(ldi_dag(pm, REG_L, set, length));
    emit(ldi_dag(pm, REG_B, set, base));
  endfunction

  function automatic void asm_clear();
    for (int i = 0; i < 1024; i++)
      program_used[i] = 1'b0;
  endfunction

  task automatic asm_load();
    for (int i = 0; i < 1024; i++)
      if (program_used[i])
        fabric.write(PM_BASE + 16'(i), program_word[i]);
  endtask

  // endless loop with an event every four cycles, counting its passes in DM 0x040
  function automatic void program_event_loop();
    int top;
    org(16'h100);
    emit(ldi_pe(4'd1, 32'd0));
    emit(ldi_pe(4'd2, 32'd1));
    emit_dag(1'b0, 2'd0, 16'h0040, 16'd0);
    top = asm_address;
    emit(do_loop(16'hFFFF, 10'(top + 4)));
    emit(misc(SUB_EVENT, 4'd3));
    emit(alu(ADD, 4'd1, 4'd1, 4'd2));
    emit(nop());
    emit(dm_xfer(STORE, 4'd1, 2'd0, 2'd0));
    emit(jump(10'(top)));
    loop_first = top + 1;
    loop_last = top + 4;
  endfunction

  task automatic start_program(input logic [9:0] address, input string what);
    int seen;
    fabric.run(address);
    wait_halted(1'b0, 32, what, seen);
  endtask

  task automatic stop_program(input string what);
    int seen;
    fabric.halt();
    wait_halted(1'b1, 64, what, seen);
  endtask

  // test cases from the reference model

  logic [79:0] case_load [0:4095];
  logic [79:0] case_expect [0:4095];
  logic [31:0] case_meta [0:10];
  bit          case_running = 1'b0;

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic bit case_exists(input string name);
    return file_exists({"tests/cases/", name, "/load.hex"});
  endfunction

  function automatic bit fabric_memory(input logic [15:0] address);
    return address < 16'h0800 || (address >= 16'h1000 && address < 16'h1400);
  endfunction

  task automatic run_case(input string name);
    string directory;
    int run_cycle;
    int limit;
    int irq_at;
    logic [3:0] irq_mask;
    logic [3:0] wake_mask;
    bit started;
    int waits;
    int measured;
    real figure;
    logic [63:0] value;

    directory = {"tests/cases/", name, "/"};
    if (!file_exists({directory, "load.hex"}) || !file_exists({directory, "expect.hex"})
        || !file_exists({directory, "meta.hex"})) begin
      fail($sformatf("case %s is missing or incomplete", name));
      return;
    end
    for (int i = 0; i < 4096; i++) begin
      case_load[i] = {16'hEEEE, 64'd0};
      case_expect[i] = {16'hEEEE, 64'd0};
    end
    for (int i = 0; i < 11; i++)
      case_meta[i] = 32'hEEEEEEEE;
    $readmemh({directory, "load.hex"}, case_load);
    $readmemh({directory, "expect.hex"}, case_expect);
    $readmemh({directory, "meta.hex"}, case_meta);
    for (int i = 0; i < 11; i++) begin
      if (case_meta[i] === 32'hEEEEEEEE || $isunknown(case_meta[i])) begin
        fail($sformatf("case %s: meta.hex has fewer than eleven words", name));
        return;
      end
    end

    if (case_meta[6] != 0 && case_meta[6] != reg_entries) begin
      $display("case %s skipped: written for REG_ENTRIES = %0d, the tile has %0d",
               name, case_meta[6], reg_entries);
      return;
    end
    $display("%t case %s", $realtime, name);

    // reset first, so that the address generators, flags and cache start cleared
    apply_reset(4);

    for (int i = 0; i <= 4096; i++) begin
      if (i == 4096) begin
        fail($sformatf("case %s: load.hex has no end entry", name));
        return;
      end
      if (case_load[i][79:64] == 16'hFFFF)
        break;
      if (case_load[i][79:64] == 16'hEEEE) begin
        fail($sformatf("case %s: load.hex ends without its FFFF entry", name));
        return;
      end
      if (!fabric_memory(case_load[i][79:64])) begin
        fail($sformatf("case %s: load.hex entry %0d addresses %04h", name, i, case_load[i][79:64]));
        return;
      end
      fabric.write(case_load[i][79:64], case_load[i][63:0]);
    end

    if (evt_halted !== 1'b1)
      fail($sformatf("case %s: core not halted before RUN", name));
    events_clear();
    limit = case_meta[1];
    irq_mask = case_meta[3][3:0];
    irq_at = case_meta[4];
    wake_mask = case_meta[10][3:0];
    started = 1'b0;
    waits = 0;
    fabric.run(case_meta[0][9:0]);
    run_cycle = fabric.last_accept_cycle;
    case_running = 1'b1;

    fork
      begin
        forever begin
          if (irq_mask != 0 && cycle - run_cycle == irq_at)
            evt_irq = irq_mask;
          if (irq_mask != 0 && cycle - run_cycle == irq_at + 4)
            evt_irq = 4'd0;
          @(negedge clk);
          if (evt_halted === 1'b0)
            started = 1'b1;
          else if (started && evt_halted === 1'b1)
            break;
          if (!started && cycle - run_cycle > 32) begin
            fail($sformatf("case %s: core did not start after RUN", name));
            break;
          end
          if (cycle - run_cycle > limit) begin
            fail($sformatf("case %s: not halted within %0d cycles of RUN", name, limit));
            break;
          end
          step();
        end
        case_running = 1'b0;
      end
      if (wake_mask != 0)
        wake_on_idle(wake_mask, waits);
    join
    step();
    evt_irq = 4'd0;
    if (wake_mask != 0)
      $display("case %s: %0d IDLE waits woken", name, waits);

    if (case_meta[2] != 0 || case_meta[5] != 0) begin
      if (event_first[0] < 0 || event_first[1] < 0) begin
        fail($sformatf("case %s: evt_event[0] or evt_event[1] never rose", name));
      end else begin
        measured = event_first[1] - event_first[0];
        if (case_meta[2] != 0 && measured != case_meta[2])
          fail($sformatf("case %s: %0d cycles between the events, expected %0d", name, measured, case_meta[2]));
        if (case_meta[5] != 0) begin
          figure = 16384.0 / real'(measured);
          $display("FIGURE fir_macs_per_cycle %.2f", figure);
          if (figure < 1.9)
            fail($sformatf("case %s: %.3f MACs per cycle, at least 1.9 required", name, figure));
        end
      end
    end

    for (int i = 0; i <= 4096; i++) begin
      if (i == 4096) begin
        fail($sformatf("case %s: expect.hex has no end entry", name));
        break;
      end
      if (case_expect[i][79:64] == 16'hFFFF)
        break;
      if (case_expect[i][79:64] == 16'hEEEE) begin
        fail($sformatf("case %s: expect.hex ends without its FFFF entry", name));
        break;
      end
      if (!fabric_memory(case_expect[i][79:64])) begin
        fail($sformatf("case %s: expect.hex entry %0d addresses %04h", name, i, case_expect[i][79:64]));
        break;
      end
      fabric.read_check(case_expect[i][79:64], case_expect[i][63:0], '1, {name, ": "});
    end
    fabric.drain();

    fabric.read(ADDR_CORE_STATUS, value);
    check_word($sformatf("case %s: CORE_STATUS after the run", name), value, {case_meta[9], case_meta[8]});
    fabric.read(ADDR_ERROR, value);
    if (value !== {32'd0, case_meta[7]})
      fail($sformatf("case %s: ERROR is %016h after the run, expected %08h", name, value, case_meta[7]));
  endtask

  // the lines rise for each IDLE wait seen in CORE_STATUS, and the pause after
  // them keeps a read that is still in flight from waking the same IDLE twice
  task automatic wake_on_idle(input logic [3:0] mask, output int waits);
    logic [63:0] status;
    waits = 0;
    while (case_running) begin
      fabric.read(ADDR_CORE_STATUS, status);
      if (status[1] === 1'b1 && case_running) begin
        evt_irq = mask;
        step(4);
        evt_irq = 4'd0;
        step(8);
        waits++;
      end
    end
  endtask

  task automatic run_named_case();
    string name;
    if (!$value$plusargs("case=%s", name))
      fail("+test=case needs +case=NAME");
    else
      run_case(name);
  endtask

  task automatic run_random_cases();
    int count;
    count = 0;
    for (int i = 0; i < 100; i++) begin
      if (!case_exists($sformatf("random_%02d", i)))
        break;
      run_case($sformatf("random_%02d", i));
      count++;
    end
    if (count == 0)
      fail("no random_NN case found in tests/cases");
    $display("%0d random cases run", count);
  endtask

  // runs

  task automatic test_directed();
    string names [9] = '{"hazard", "write_priority", "branch_delay", "addressing", "circular_ends", "banks",
                         "arith_fp", "arith_int", "branches"};
    string loop_names [10] = '{"loop_body1", "loop_body2", "loop_body3", "loop_nested", "loop_abort", "loop_idle",
                               "loop_halt_2", "loop_halt_1", "loop_halt_end", "loop_halt_last"};
    foreach (names[i])
      run_case(names[i]);

    if (case_exists("loops")) begin
      run_case("loops");
    end else begin
      foreach (loop_names[i])
        run_case(loop_names[i]);
    end

    if (!case_exists($sformatf("regs_%02d", reg_entries)))
      fail($sformatf("no regs_%02d case for the tile's REG_ENTRIES", reg_entries));
    for (int entries = 8; entries <= 16; entries++)
      if (case_exists($sformatf("regs_%02d", entries)))
        run_case($sformatf("regs_%02d", entries));
  endtask

  task automatic test_irq_halt();
    logic [63:0] value;
    logic [63:0] status;
    int seen;
    int request;
    int passes;

    run_case("irq");

    // evt_halt while a loop runs
    apply_reset(4);
    fabric.write(16'h0040, 64'd0);
    fabric.write(16'h0043, 64'd0);
    fabric.write(16'h0044, 64'd0);
    fabric.write(16'h0045, 64'd0);
    asm_clear();
    program_event_loop();
    asm_load();
    events_clear(4);
    start_program(10'h100, "event loop");
    step(60);
    if (event_count[0] < 10 || event_count[1] != event_count[0])
      fail($sformatf("event loop: %0d and %0d event pulses in 60 cycles", event_count[0], event_count[1]));

    fabric.read(ADDR_CORE_STATUS, status);
    check_word("CORE_STATUS while the loop runs", status, status_word(0, 0, 0, 0, 0, 0, 1, 0), NOT_PC);

    // a restart by RUN would break the event period
    fabric.run(10'h100);
    step(20);
    expect_error_bits(RUNBUSY, "after RUN while running");
    fabric.clear_errors(RUNBUSY);
    expect_error_bits(6'd0, "after clearing RUNBUSY");

    evt_halt = 1'b1;
    request = cycle;
    wait_halted(1'b1, 32, "evt_halt", seen);
    event_period = 0;
    $display("evt_halt to evt_halted: %0d cycles", seen - request);
    step(8);
    evt_halt = 1'b0;
    fabric.read(ADDR_CORE_STATUS, status);
    if (status[0] !== 1'b1 || status[25:16] < loop_first || status[25:16] > loop_last)
      fail($sformatf("CORE_STATUS %016h after evt_halt: PC outside the loop %03h-%03h",
                     status, loop_first, loop_last));
    fabric.read(16'h0040, value);
    passes = event_count[0];
    if (value[31:0] != value[63:32] || (value[31:0] != passes && value[31:0] != passes - 1))
      fail($sformatf("loop counter %016h after %0d event pulses", value, passes));
    step(16);
    if (evt_halted !== 1'b1)
      fail("core left the halted state after evt_halt fell");

    // HALT to a halted core changes nothing
    fabric.halt();
    step(8);
    expect_error_bits(6'd0, "after HALT to a halted core");

    // RUN restarts, then a HALT packet
    events_clear(4);
    start_program(10'h100, "restart");
    step(40);
    if (event_count[0] < 6)
      fail($sformatf("restart: %0d event pulses in 40 cycles", event_count[0]));
    fabric.halt();
    request = fabric.last_accept_cycle;
    wait_halted(1'b1, 64, "HALT packet", seen);
    event_period = 0;
    $display("HALT packet to evt_halted: %0d cycles", seen - request);
    fabric.read(ADDR_CORE_STATUS, status);
    if (status[0] !== 1'b1 || status[25:16] < loop_first || status[25:16] > loop_last)
      fail($sformatf("CORE_STATUS %016h after HALT: PC outside the loop", status));
    fabric.read(16'h0040, value);
    passes = event_count[0];
    if (value[31:0] != value[63:32] || (value[31:0] != passes && value[31:0] != passes - 1))
      fail($sformatf("loop counter %016h after %0d event pulses", value, passes));

    // HALT instruction: nothing after it issues
    asm_clear();
    org(16'h180);
    emit(ldi_dag(1'b0, REG_I, 2'd1, 16'h0043));
    emit(ldi_dag(1'b0, REG_M, 2'd1, 16'd0));
    emit(ldi_dag(1'b0, REG_L, 2'd1, 16'd0));
    emit(ldi_pe(4'd3, 32'd5));
    emit(nop());
    emit(misc(SUB_HALT));
    emit(dm_xfer(STORE, 4'd3, 2'd1, 2'd0));
    emit(dm_xfer(STORE, 4'd3, 2'd1, 2'd0));
    emit(dm_xfer(STORE, 4'd3, 2'd1, 2'd0));
    asm_load();
    start_program(10'h180, "HALT instruction");
    wait_halted(1'b1, 64, "HALT instruction", seen);
    fabric.read(ADDR_CORE_STATUS, status);
    if (status[25:16] != 10'h186)
      fail($sformatf("CORE_STATUS %016h after the HALT at 185: PC is not 186", status));
    fabric.read_check(16'h0043, 64'd0, '1, "store after HALT: ");

    // IDLE, then lines 1 and 3 together; each handler stores its marker to the next word
    fabric.write(16'h0046, 64'd0);
    asm_clear();
    org(16'h010);
    emit(ldi_pe(4'd5, 32'h11));
    emit(nop());
    emit(dm_xfer(STORE, 4'd5, 2'd1, 2'd1));
    emit(rti());
    org(16'h020);
    emit(ldi_pe(4'd5, 32'h33));
    emit(nop());
    emit(dm_xfer(STORE, 4'd5, 2'd1, 2'd1));
    emit(rti());
    org(16'h1C0);
    emit(ldi_dag(1'b0, REG_I, 2'd1, 16'h0044));
    emit(ldi_dag(1'b0, REG_M, 2'd1, 16'd1));
    emit(ldi_dag(1'b0, REG_L, 2'd1, 16'd0));
    emit(ldi_dag(1'b0, REG_I, 2'd2, 16'h0046));
    emit(ldi_dag(1'b0, REG_M, 2'd2, 16'd0));
    emit(ldi_dag(1'b0, REG_L, 2'd2, 16'd0));
    emit(ldi_pe(4'd6, 32'h66));
    emit(misc(SUB_EI));
    emit(misc(SUB_IMASK, 4'b1010));
    emit(misc(SUB_IDLE));
    emit(dm_xfer(STORE, 4'd6, 2'd2, 2'd0));
    for (int i = 0; i < 8; i++)
      emit(nop());
    emit(misc(SUB_HALT));
    asm_load();
    start_program(10'h1C0, "IDLE");
    status = '0;
    for (int i = 0; i < 20 && status[1] !== 1'b1; i++)
      fabric.read(ADDR_CORE_STATUS, status);
    check_word("CORE_STATUS in IDLE", status, status_word(0, 1, 1, 4'b1010, 0, 0, 0, 0), NOT_PC);
    fabric.read_check(16'h0044, 64'd0, '1, "before the interrupts: ");
    fabric.read_check(16'h0046, 64'd0, '1, "before the interrupts: ");
    evt_irq = 4'b1010;
    step(4);
    evt_irq = 4'b0000;
    wait_halted(1'b1, 200, "IDLE and interrupts", seen);
    fabric.read_check(16'h0044, 64'h0000_0011_0000_0011, '1, "first handler: ");
    fabric.read_check(16'h0045, 64'h0000_0033_0000_0033, '1, "second handler: ");
    fabric.read_check(16'h0046, 64'h0000_0066_0000_0066, '1, "after IDLE: ");
    fabric.read(ADDR_CORE_STATUS, status);
    check_word("CORE_STATUS after the handlers", status, status_word(1, 0, 1, 4'b1010, 0, 10'h1D4, 0, 0), '1);
    expect_error_bits(6'd0, "after the interrupt test");

    test_halt_in_loops();
    test_halt_meets_interrupt();
    test_stale_outer_end();
  endtask

  // RUN empties the loop stack but leaves its entries, so the end of a loop that a
  // halt left open stays below the next loop's entry. A JUMP with abort out of a
  // single loop to that end must not count it as the end of an enclosing loop.
  localparam logic [9:0] STALE_FIRST = 10'h300;
  localparam logic [9:0] STALE_SECOND = 10'h320;
  localparam logic [9:0] STALE_END = 10'h310;
  localparam logic [15:0] STALE_MARK = 16'h0050;

  task automatic test_stale_outer_end();
    logic [63:0] status;
    int seen;

    apply_reset(4);
    asm_clear();
    org(STALE_FIRST);
    emit(do_loop(16'd3, STALE_END));
    emit(misc(SUB_HALT));
    while (asm_address < STALE_END)
      emit(nop());
    emit(nop());
    emit(alu(ADD, 4'd1, 4'd1, 4'd2));
    emit(nop());
    emit(nop());
    emit(dm_xfer(STORE, 4'd1, 2'd0, 2'd0));
    emit(misc(SUB_HALT));

    org(STALE_SECOND);
    emit(ldi_pe(4'd1, 32'd0));
    emit(ldi_pe(4'd2, 32'd1));
    emit_dag(1'b0, 2'd0, STALE_MARK, 16'd0);
    emit(do_loop(16'd2, 10'(asm_address + 6)));
    emit(jump(STALE_END, 1'b1));
    for (int i = 0; i < 5; i++)
      emit(nop());
    asm_load();
    fabric.write(STALE_MARK, 64'd0);
    fabric.clear_errors();

    start_program(STALE_FIRST, "stale end, first program");
    wait_halted(1'b1, 64, "stale end, first program", seen);
    fabric.read(ADDR_CORE_STATUS, status);
    check_word("CORE_STATUS with a loop left open", status, status_word(1, 0, 0, 0, 0, STALE_FIRST + 10'd2, 1, 0), '1);

    start_program(STALE_SECOND, "stale end, second program");
    wait_halted(1'b1, 200, "stale end, second program", seen);
    fabric.read_check(STALE_MARK, 64'h0000_0001_0000_0001, '1, "JUMP with abort to a stale loop end: ");
    fabric.read(ADDR_CORE_STATUS, status);
    check_word("CORE_STATUS after a JUMP with abort to a stale loop end", status,
               status_word(1, 0, 0, 0, 0, STALE_END + 10'd6, 0, 0), '1);
    expect_error_bits(6'd0, "after a JUMP with abort to a stale loop end");
  endtask

  // a halt request against an interrupt on line 0, from a loop of COMPUTE
  // instructions or from an IDLE wait

  localparam logic [15:0] HANDLER_MARK = 16'h0070;
  localparam logic [9:0] RACE_LOOP = 10'h340;
  localparam logic [9:0] RACE_IDLE = 10'h380;
  localparam int RACE_FIRST = -2;
  localparam int RACE_LAST = 10;
  int race_body_first;
  int race_body_last;
  int race_after_idle;

  // source 0 is a HALT packet, 1 evt_halt high for one cycle, 2 evt_halt high until
  // the core halts. offset is the edge that accepts the packet or first samples
  // evt_halt, minus the edge that first samples evt_irq[0] high.
  task automatic halt_race(input bit from_idle, input int source, input int offset, output byte outcome);
    logic [63:0] status;
    logic [63:0] mark;
    int irq_edge;
    int halt_edge;
    int seen;
    string what;

    what = $sformatf("halt against interrupt, %s, source %0d, offset %0d", race_place(from_idle), source, offset);
    outcome = "?";
    apply_reset(4);
    fabric.write(HANDLER_MARK, 64'd0);
    start_program(from_idle ? RACE_IDLE : RACE_LOOP, what);
    if (from_idle) begin
      status = '0;
      for (int i = 0; i < 20 && status[1] !== 1'b1; i++)
        fabric.read(ADDR_CORE_STATUS, status);
      if (status[1] !== 1'b1)
        fail({what, ": the core does not wait in IDLE"});
    end else begin
      step(20);
    end

    fork
      begin
        step(offset < 0 ? -offset : 0);
        evt_irq = 4'b0001;
        irq_edge = cycle + 1;
        step(4);
        evt_irq = 4'b0000;
      end
      begin
        step(offset > 0 ? offset : 0);
        if (source == 0) begin
          fabric.halt();
          halt_edge = fabric.last_accept_cycle;
        end else begin
          evt_halt = 1'b1;
          halt_edge = cycle + 1;
          if (source == 1) begin
            step();
            evt_halt = 1'b0;
          end
        end
      end
    join
    wait_halted(1'b1, 64, what, seen);
    evt_halt = 1'b0;
    step(2);
    if (halt_edge - irq_edge != offset)
      fail($sformatf("%s: halt edge %0d and interrupt edge %0d are %0d apart", what, halt_edge, irq_edge,
                     halt_edge - irq_edge));

    // h: halt first, i: interrupt first with no handler instruction issued, r: handler issued
    fabric.read(ADDR_CORE_STATUS, status);
    fabric.read(HANDLER_MARK, mark);
    if (mark !== 64'd0) begin
      outcome = "r";
      if (mark !== 64'h0000_005A_0000_005A || status[11:8] !== 4'd0)
        fail($sformatf("%s: handler mark %016h, CORE_STATUS %016h", what, mark, status));
    end else if (status[2] === 1'b1 && status[11:8] === 4'b0001 && status[35:32] === 4'd0
                 && (from_idle ? status[25:16] == race_after_idle
                               : status[25:16] >= race_body_first && status[25:16] <= race_body_last)) begin
      outcome = "h";
    end else if (status[2] === 1'b0 && status[11:8] === 4'd0 && status[35:32] === 4'd1
                 && status[25:16] === 10'h008) begin
      outcome = "i";
    end else begin
      fail($sformatf("%s: CORE_STATUS %016h is neither order of the halt and the interrupt", what, status));
    end
    check_word({"CORE_STATUS after ", what}, status, status_word(1, 0, 0, 4'hF, 0, 0, from_idle ? 3'd0 : 3'd1, 0),
               64'hFFFF_FFF0_FC00_F0FB);
    expect_error_bits(6'd0, what);
  endtask

  function automatic string race_place(input bit from_idle);
    if (from_idle)
      return "IDLE";
    return "a loop";
  endfunction

  // outcomes by offset must run halt first, then interrupt first (at least once),
  // then handler issued
  function automatic bit race_in_order(input string outcomes);
    int i;
    i = 0;
    while (i < outcomes.len() && outcomes[i] == "h")
      i++;
    if (i == outcomes.len() || outcomes[i] != "i")
      return 1'b0;
    while (i < outcomes.len() && outcomes[i] == "i")
      i++;
    while (i < outcomes.len() && outcomes[i] == "r")
      i++;
    return i == outcomes.len();
  endfunction

  task automatic test_halt_meets_interrupt();
    string sources [3] = '{"HALT packet", "evt_halt for one cycle", "evt_halt held"};
    string outcomes;
    byte   outcome;

    asm_clear();
    org(16'h008);
    emit(dm_xfer(STORE, 4'd5, 2'd1, 2'd1));
    emit(64'd0);
    emit(64'd0);
    emit(rti());

    // loop of COMPUTE instructions, so an interrupt can be taken in every cycle
    org(RACE_LOOP);
    emit_dag(1'b0, 2'd1, HANDLER_MARK, 16'd0);
    emit(ldi_pe(4'd1, 32'd0));
    emit(ldi_pe(4'd2, 32'd1));
    emit(ldi_pe(4'd5, 32'h5A));
    emit(misc(SUB_IMASK, 4'hF));
    emit(misc(SUB_EI));
    race_body_first = asm_address + 1;
    race_body_last = asm_address + 4;
    emit(do_loop(16'hFFFF, 10'(race_body_last)));
    for (int i = 0; i < 4; i++)
      emit(i % 2 == 0 ? alu(ADD, 4'd1, 4'd1, 4'd2) : 64'd0);

    org(RACE_IDLE);
    emit_dag(1'b0, 2'd1, HANDLER_MARK, 16'd0);
    emit(ldi_pe(4'd5, 32'h5A));
    emit(misc(SUB_IMASK, 4'hF));
    emit(misc(SUB_EI));
    emit(misc(SUB_IDLE));
    race_after_idle = asm_address;
    emit(misc(SUB_HALT));
    asm_load();

    for (int from_idle = 0; from_idle < 2; from_idle++) begin
      for (int source = 0; source < 3; source++) begin
        if (from_idle && source == 2)
          continue;
        outcomes = "";
        for (int offset = RACE_FIRST; offset <= RACE_LAST; offset++) begin
          halt_race(from_idle, source, offset, outcome);
          outcomes = {outcomes, string'(outcome)};
        end
        $display("halt against interrupt from %s, %s at offsets %0d to %0d: %s", race_place(from_idle),
                 sources[source], RACE_FIRST, RACE_LAST, outcomes);
        if (!race_in_order(outcomes))
          fail($sformatf("%s against an interrupt from %s: outcomes %s are not h, then i, then r", sources[source],
                         race_place(from_idle), outcomes));
      end
    end
  endtask

  // endless loops with interrupts disabled, stopped by the HALT packet and by evt_halt

  localparam logic [3:0] SUB_DI = 4'd5;
  localparam logic [15:0] TRACE_BASE = 16'h0600;
  localparam int TRACE_WORDS = 160;
  localparam logic [63:0] TRACE_EMPTY = 64'hDEAD_BEEF_DEAD_BEEF;
  localparam logic [31:0] TRACE_FIRST = 32'h5A5A_0000;

  function automatic logic [63:0] multiply(logic [2:0] op, logic [3:0] d, logic [3:0] a, logic [3:0] b);
    logic [63:0] word;
    word = '0;
    word[56:54] = op;
    word[53:50] = d;
    word[49:46] = a;
    word[45:42] = b;
    return word;
  endfunction

  function automatic logic [63:0] trace_table(input int k);
    return {32'h7B00_0000 + 32'(k % 64), 32'h7A00_0000 + 32'(k % 64)};
  endfunction

  // word 2k holds the table word of pass k - 1, word 2k + 1 holds 3k
  function automatic logic [63:0] trace_expected(input int index);
    int k;
    k = index / 2;
    if (index % 2 == 1)
      return {32'(3 * k), 32'(3 * k)};
    if (k == 0)
      return {TRACE_FIRST, TRACE_FIRST};
    return trace_table(k - 1);
  endfunction

  task automatic halt_stop(input bit by_pin, input string what);
    int request;
    int seen;
    if (by_pin) begin
      evt_halt = 1'b1;
      request = cycle;
    end else begin
      fabric.halt();
      request = fabric.last_accept_cycle;
    end
    wait_halted(1'b1, 64, what, seen);
    if (by_pin) begin
      evt_halt = 1'b0;
      step(2);
    end
    if (seen < 0 || seen - request > 16)
      fail($sformatf("%s: evt_halted %0d cycles after the request", what, seen - request));
  endtask

  task automatic test_halt_in_loops();
    logic [63:0] status;
    logic [63:0] value;
    logic [9:0] pc;
    int top;
    int written;
    int passes;
    bit [3:0] pcs_seen [2];

    // a jump to itself, so a branch lies between fetch and issue in every cycle
    apply_reset(4);
    asm_clear();
    org(16'h140);
    emit(misc(SUB_DI));
    emit(misc(SUB_IMASK, 4'hF));
    top = asm_address;
    emit(jump(10'(top)));
    asm_load();
    for (int stop = 0; stop < 2; stop++) begin
      start_program(10'(stop == 0 ? 16'h140 : top), "jump to itself");
      if (stop == 0) begin
        evt_irq = 4'b0100;
        step(4);
        evt_irq = 4'b0000;
      end
      step(20);
      fabric.read(ADDR_CORE_STATUS, status);
      check_word("CORE_STATUS in the jump loop", status, status_word(0, 0, 0, 4'hF, 4'b0100, 0, 0, 0), NOT_PC);
      halt_stop(stop == 1, stop == 1 ? "evt_halt on the jump loop" : "HALT on the jump loop");
      fabric.read(ADDR_CORE_STATUS, status);
      check_word("CORE_STATUS after the jump loop", status,
                 status_word(1, 0, 0, 4'hF, 4'b0100, 10'(top), 0, 0), '1);
    end

    // each pass keeps an ALU result, a product and a PM load in flight and records them
    // in DM, so a write lost or repeated at a stop shows in the trace. No register is
    // read while a write to it is pending, so a restart at any PC must give the same trace.
    apply_reset(4);
    for (int i = 0; i < 64; i++)
      fabric.write(PM_BASE + 16'h3C0 + 16'(i), trace_table(i));
    for (int i = 0; i < TRACE_WORDS; i++)
      fabric.write(TRACE_BASE + 16'(i), TRACE_EMPTY);
    asm_clear();
    org(16'h160);
    emit(misc(SUB_DI));
    emit(misc(SUB_IMASK, 4'hF));
    emit_dag(1'b0, 2'd0, TRACE_BASE, 16'd1);
    emit_dag(1'b1, 2'd0, 16'h03C0, 16'd1, 16'd64, 16'h03C0);
    emit(ldi_pe(4'd1, 32'd0));
    emit(ldi_pe(4'd2, 32'd1));
    emit(ldi_pe(4'd3, 32'd3));
    emit(ldi_pe(4'd4, 32'd0));
    emit(ldi_pe(4'd5, TRACE_FIRST));
    emit(nop());
    emit(nop());
    top = asm_address;
    emit(alu(ADD, 4'd1, 4'd1, 4'd2) | dm_xfer(STORE, 4'd5, 2'd0, 2'd0));
    emit(dm_xfer(STORE, 4'd4, 2'd0, 2'd0) | pm_xfer(LOAD, 4'd5, 2'd0, 2'd0));
    emit(multiply(3'd2, 4'd4, 4'd1, 4'd3));
    emit(jump(10'(top)));
    asm_load();

    written = 0;
    pc = 10'h160;
    pcs_seen = '{4'd0, 4'd0};
    for (int stop = 0; stop < 16; stop++) begin
      start_program(pc, "trace loop");
      if (stop == 0) begin
        evt_irq = 4'b0001;
        step(4);
        evt_irq = 4'b0000;
      end
      // run lengths picked so that both kinds of stop find each of the four PCs
      step(stop == 0 ? 30 : 9 + (stop * 5) % 7);
      halt_stop(stop % 2 == 1, $sformatf("trace loop stop %0d", stop));

      // restarting at the reported PC must continue the trace without a gap
      fabric.read(ADDR_CORE_STATUS, status);
      check_word($sformatf("CORE_STATUS at trace stop %0d", stop), status,
                 status_word(1, 0, 0, 4'hF, 4'b0001, 0, 0, 0), NOT_PC);
      pc = status[25:16];
      if (pc < top || pc > top + 3) begin
        fail($sformatf("trace stop %0d: PC %03h outside the loop %03h-%03h", stop, pc, top, top + 3));
        break;
      end
      pcs_seen[stop % 2][pc - top] = 1'b1;
      forever begin
        if (written >= TRACE_WORDS) begin
          fail("trace loop ran past its trace area");
          break;
        end
        fabric.read(TRACE_BASE + 16'(written), value);
        if (value === TRACE_EMPTY)
          break;
        check_word($sformatf("trace word %0d", written), value, trace_expected(written));
        written++;
      end
      if ((written % 2 == 1) != (pc == top + 1))
        fail($sformatf("trace stop %0d: %0d words written with the PC at %03h", stop, written, pc));
    end
    fabric.read_check(TRACE_BASE + 16'(written), TRACE_EMPTY, '1, "after the trace: ");
    passes = written / 2;
    $display("trace loop: %0d passes over 16 stops, PC offsets seen %b by HALT and %b by evt_halt",
             passes, pcs_seen[0], pcs_seen[1]);
    if (passes < 24)
      fail($sformatf("trace loop made only %0d passes between its stops", passes));
    for (int by_pin = 0; by_pin < 2; by_pin++)
      if (pcs_seen[by_pin] != 4'b1111)
        fail($sformatf("trace loop stops by %s left the core at PC offsets %b only",
                       by_pin ? "evt_halt" : "HALT", pcs_seen[by_pin]));
    expect_error_bits(6'd0, "after the stopped loops");
  endtask

  // DMA against a core that uses DM bank 2 and PM bank 3 in every cycle

  logic [63:0] shadow [logic [15:0]];

  function automatic logic [15:0] traffic_address();
    case ($urandom_range(3))
      0: return 16'h0220 + 16'($urandom_range(31));
      1: return 16'h0520 + 16'($urandom_range(15));
      2: return 16'h1320 + 16'($urandom_range(31));
      default: return 16'h1120 + 16'($urandom_range(15));
    endcase
  endfunction

  task automatic traffic(input int count);
    logic [15:0] address;
    logic [63:0] data;
    for (int i = 0; i < count; i++) begin
      address = traffic_address();
      if ($urandom_range(1) == 0) begin
        data = {$urandom, $urandom};
        fabric.write(address, data);
        shadow[address] = data;
      end else begin
        fabric.read_check(address, shadow[address], '1, "DMA ");
      end
    end
  endtask

  task automatic test_dma();
    localparam logic [63:0] DM_WORD = 64'hCAFE_0001_CAFE_0001;
    localparam logic [63:0] PM_WORD = 64'hBEEF_0002_BEEF_0002;
    localparam int MISS_LOADS = 48;
    logic [15:0] address;
    logic [63:0] data;
    logic [63:0] status;
    int top;
    int seen;

    // data for the core and for the traffic
    for (int i = 0; i < 16; i++) begin
      fabric.write(16'h0200 + 16'(i), DM_WORD);
      fabric.write(16'h1300 + 16'(i), PM_WORD);
      fabric.write(16'h0210 + 16'(i), 64'd0);
      fabric.write(16'h1310 + 16'(i), 64'd0);
    end
    for (int i = 0; i < 32; i++) begin
      address = 16'h0220 + 16'(i);
      shadow[address] = {$urandom, $urandom};
      fabric.write(address, shadow[address]);
      address = 16'h1320 + 16'(i);
      shadow[address] = {$urandom, $urandom};
      fabric.write(address, shadow[address]);
    end
    for (int i = 0; i < 16; i++) begin
      address = 16'h0520 + 16'(i);
      shadow[address] = {$urandom, $urandom};
      fabric.write(address, shadow[address]);
      address = 16'h1120 + 16'(i);
      shadow[address] = {$urandom, $urandom};
      fabric.write(address, shadow[address]);
    end

    // loads and stores on both buses in every cycle
    asm_clear();
    org(16'h040);
    emit_dag(1'b0, 2'd0, 16'h0200, 16'd1, 16'd16, 16'h0200);
    emit_dag(1'b0, 2'd1, 16'h0210, 16'd1, 16'd16, 16'h0210);
    emit_dag(1'b1, 2'd0, 16'h0300, 16'd1, 16'd16, 16'h0300);
    emit_dag(1'b1, 2'd1, 16'h0310, 16'd1, 16'd16, 16'h0310);
    emit(ldi_pe(4'd3, DM_WORD[31:0]));
    emit(ldi_pe(4'd4, PM_WORD[31:0]));
    top = asm_address;
    emit(do_loop(16'hFFFF, 10'(top + 3)));
    emit(dm_xfer(LOAD, 4'd3, 2'd0, 2'd0) | pm_xfer(LOAD, 4'd4, 2'd0, 2'd0));
    emit(dm_xfer(STORE, 4'd3, 2'd1, 2'd1) | pm_xfer(STORE, 4'd4, 2'd1, 2'd1));
    emit(dm_xfer(LOAD, 4'd3, 2'd0, 2'd0) | pm_xfer(LOAD, 4'd4, 2'd0, 2'd0));
    emit(jump(10'(top)));
    asm_load();
    start_program(10'h040, "bank hammer");

    // writes then reads of the same words, fabric always ready
    fabric.max_latency = 0;
    for (int i = 0; i < 24; i++) begin
      address = traffic_address();
      data = {$urandom, $urandom};
      fabric.write(address, data);
      fabric.write(address, ~data);
      shadow[address] = ~data;
      fabric.read_check(address, ~data, '1, "read after write ");
      data = {$urandom, $urandom};
      fabric.write(address, data);
      fabric.read_check(address, data, '1, "read after write ");
      shadow[address] = data;
    end
    for (int i = 0; i < 16; i++) begin
      fabric.read_check(16'h0200 + 16'(i), DM_WORD, '1, "core load region ");
      fabric.read_check(16'h1300 + 16'(i), PM_WORD, '1, "core load region ");
    end
    for (int i = 0; i < 16; i++) begin
      fabric.read(16'h0210 + 16'(i), data);
      if (data !== 64'd0 && data !== DM_WORD)
        fail($sformatf("DM %04h read %016h while the core stores %016h there", 16'h0210 + i, data, DM_WORD));
      fabric.read(16'h1310 + 16'(i), data);
      if (data !== 64'd0 && data !== PM_WORD)
        fail($sformatf("PM %04h read %016h while the core stores %016h there", 16'h1310 + i, data, PM_WORD));
    end
    fabric.drain();
    $display("DMA against the core: longest read %0d cycles", fabric.max_latency);
    if (fabric.max_latency > 40)
      fail($sformatf("a DMA read took %0d cycles against the core", fabric.max_latency));

    // random back-pressure
    fabric.ready_percent = 30;
    traffic(200);
    fabric.drain(4000);

    // long stretches with fab_rd_ready low
    fabric.max_outstanding = 0;
    for (int i = 0; i < 3; i++) begin
      fabric.ready_low_cycles = 300;
      traffic(40);
    end
    fabric.ready_percent = 100;
    fabric.drain(4000);
    if (fabric.max_outstanding != 4)
      fail($sformatf("at most %0d reads were outstanding with fab_rd_ready low, expected 4", fabric.max_outstanding));

    fabric.read(ADDR_CORE_STATUS, status);
    if (status[0] !== 1'b0)
      fail("core stopped during the DMA traffic");
    stop_program("bank hammer");
    fabric.read(ADDR_CORE_STATUS, status);
    if (status[25:16] < top + 1 || status[25:16] > top + 4)
      fail($sformatf("CORE_STATUS %016h: PC outside the loop", status));
    for (int i = 0; i < 16; i++) begin
      fabric.read_check(16'h0210 + 16'(i), DM_WORD, '1, "core store ");
      fabric.read_check(16'h1310 + 16'(i), PM_WORD, '1, "core store ");
    end
    foreach (shadow[a])
      fabric.read_check(a, shadow[a], '1, "after the traffic ");
    fabric.drain();
    expect_error_bits(6'd0, "after the DMA traffic");

    // unmapped addresses
    fabric.write(16'h0000, 64'h0123_4567_89AB_CDEF);
    fabric.write(16'h1000, 64'hFEDC_BA98_7654_3210);
    for (int i = 0; i < 10; i++) begin
      address = unmapped_address(i);
      fabric.read_check(address, 64'd0, '1, "unmapped ");
    end
    fabric.drain();
    expect_error_bits(BADADDR, "after unmapped reads");
    fabric.clear_errors(6'd0);
    expect_error_bits(BADADDR, "after writing zero to ERROR");
    fabric.clear_errors(~BADADDR);
    expect_error_bits(BADADDR, "after writing ones to the other ERROR bits");
    fabric.clear_errors(BADADDR);
    expect_error_bits(6'd0, "after clearing BADADDR");
    for (int i = 0; i < 10; i++)
      fabric.write(unmapped_address(i), {$urandom, $urandom});
    fabric.read_check(16'h0000, 64'h0123_4567_89AB_CDEF, '1, "after unmapped writes ");
    fabric.read_check(16'h1000, 64'hFEDC_BA98_7654_3210, '1, "after unmapped writes ");
    fabric.drain();
    expect_error_bits(BADADDR, "after unmapped writes");
    fabric.clear_errors();
    expect_error_bits(6'd0, "after clearing");

    // each instruction loads PM, so every fetch of this new code goes to the cache and
    // misses, and DMA on the same bank waits and is forced, some of it in a miss cycle
    for (int i = 0; i < MISS_LOADS; i++) begin
      fabric.write(PM_BASE + 16'h2C0 + 16'(i), {32'hB0B0_0000 + 32'(i), 32'hA0A0_0000 + 32'(i)});
      fabric.write(16'h0380 + 16'(i), 64'd0);
    end
    asm_clear();
    org(16'h240);
    emit_dag(1'b1, 2'd2, 16'h02C0, 16'd1);
    emit_dag(1'b0, 2'd2, 16'h0380, 16'd1);
    for (int k = 0; k < MISS_LOADS + 4; k++) begin
      data = 64'd0;
      if (k < MISS_LOADS)
        data |= pm_xfer(LOAD, 4'(k % 8), 2'd2, 2'd2);
      if (k >= 4)
        data |= dm_xfer(STORE, 4'((k - 4) % 8), 2'd2, 2'd2);
      emit(data);
    end
    emit(misc(SUB_HALT));
    asm_load();
    start_program(10'h240, "misses against DMA");
    for (int i = 0; i < 16; i++) begin
      address = PM_BASE + 16'h2F0 + 16'(i);
      data = {$urandom, $urandom};
      fabric.write(address, data);
      fabric.read_check(address, data, '1, "DMA during misses: ");
      shadow[address] = data;
      step(i % 3);
    end
    wait_halted(1'b1, 400, "misses against DMA", seen);
    for (int i = 0; i < MISS_LOADS; i++)
      fabric.read_check(16'h0380 + 16'(i), {32'hB0B0_0000 + 32'(i), 32'hA0A0_0000 + 32'(i)}, '1,
                        "copied under DMA: ");
    for (int i = 0; i < 16; i++) begin
      address = PM_BASE + 16'h2F0 + 16'(i);
      fabric.read_check(address, shadow[address], '1, "DMA during misses: ");
    end
    fabric.drain();
    expect_error_bits(6'd0, "after the misses against DMA");
  endtask

  function automatic logic [15:0] unmapped_address(input int i);
    logic [15:0] list [10] = '{16'h0800, 16'h0FFF, 16'h1400, 16'h1800, 16'h2000, 16'h3000,
                               16'h8000, 16'hEFFF, 16'hF010, 16'hFFFF};
    return list[i];
  endfunction

  task automatic check_bist_status(input logic [13:0] fail_bits, input int measured, input string what);
    logic [63:0] status;
    fabric.read(ADDR_BIST_STATUS, status);
    check_word({"BIST_STATUS ", what}, status,
               {32'd0, 2'd0, fail_bits, 13'd0, |fail_bits, 1'b0, 1'b1}, 64'hFFFF_0000_FFFF_FFFF);
    if (status[47:32] < BIST_MIN_CYCLES || status[47:32] >= BIST_MAX_CYCLES || status[47:32] > measured + 1)
      fail($sformatf("BIST_STATUS %s: %0d cycles, bench measured %0d from the request",
                     what, status[47:32], measured));
    if (bist_fail !== |fail_bits)
      fail($sformatf("%s: bist_fail is %b", what, bist_fail));
  endtask

  task automatic pulse_bist_pin(output int raised);
    // the pin is asynchronous, so it moves away from the bench's usual drive point
    #(period_ns * 0.4);
    bist_start = 1'b1;
    raised = cycle;
    step(4);
    #(period_ns * 0.15);
    bist_start = 1'b0;
    step();
  endtask

  task automatic test_bist_pass();
    logic [63:0] status;
    int request;
    int seen;

    if (bist_done !== 1'b0 || bist_fail !== 1'b0)
      fail("bist_done or bist_fail high after reset");
    fabric.read_check(ADDR_BIST_STATUS, 64'd0, '1, "after reset: ");

    // packet, with DM and PM transfers queued behind it
    fabric.write(16'h0123, 64'h0123_0123_0123_0123);
    fabric.write(16'h1321, 64'h1321_1321_1321_1321);
    fabric.bist_start();
    request = fabric.last_accept_cycle;
    fabric.max_latency = 0;
    fabric.read_check(16'h0123, 64'd0, '1, "DM behind BIST start: ");
    fabric.write(16'h0123, 64'h1111_2222_3333_4444);
    fabric.read_check(16'h0123, 64'd0, '1, "DM behind BIST start: ");
    fabric.write(16'h1321, 64'h5555_6666_7777_8888);
    fabric.read_check(16'h1321, 64'd0, '1, "PM behind BIST start: ");
    fabric.drain();
    if (fabric.max_latency > 16)
      fail($sformatf("a read during BIST took %0d cycles", fabric.max_latency));
    fabric.read(ADDR_BIST_STATUS, status);
    check_word("BIST_STATUS while running", status, 64'h2, 64'hFFFF_0000_FFFF_FFFF);

    // requests that must be refused while BIST runs
    fabric.bist_start();
    error_behind_start(1, "BIST_START during BIST");
    fabric.run(10'h040);
    step(8);
    if (evt_halted !== 1'b1)
      fail("RUN started the core while BIST runs");
    expect_error_bits(BISTDMA | RUNBUSY | BISTBUSY, "during BIST");

    wait_bist_done(request, "BIST by packet", seen);
    $display("BIST by packet: bist_done %0d cycles after the request", seen - request);
    check_bist_status(14'd0, seen - request, "after the packet run");
    fabric.clear_errors();
    expect_error_bits(6'd0, "after clearing");

    // start pin
    pulse_bist_pin(request);
    step(BIST_START_LATENCY);
    if (bist_done !== 1'b0)
      fail("bist_done did not clear after a rising edge on bist_start");
    wait_bist_done(request, "BIST by pin", seen);
    $display("BIST by pin: bist_done %0d cycles after the edge", seen - request);
    check_bist_status(14'd0, seen - request, "after the pin run");
    expect_error_bits(6'd0, "after the pin run");

    // BIST start while the core runs
    asm_clear();
    program_event_loop();
    asm_load();
    start_program(10'h100, "BIST while running");
    fabric.bist_start();
    step(BIST_START_LATENCY);
    expect_error_bits(BISTBUSY, "after BIST_START while running");
    fabric.read(ADDR_BIST_STATUS, status);
    if (status[1:0] !== 2'b01)
      fail($sformatf("BIST_STATUS %016h after a refused start", status));
    fabric.clear_errors();
    pulse_bist_pin(request);
    step(BIST_START_LATENCY);
    expect_error_bits(BISTBUSY, "after bist_start while running");
    fabric.read(ADDR_BIST_STATUS, status);
    if (status[1:0] !== 2'b01)
      fail($sformatf("BIST_STATUS %016h after a refused start", status));
    if (bist_done !== 1'b1)
      fail("bist_done fell after a refused start");

    // ERROR read right behind the refused packet, and with one request between
    for (int gap = 1; gap <= 2; gap++) begin
      fabric.clear_errors();
      fabric.bist_start();
      error_behind_start(gap, "BIST_START while running");
      fabric.drain();
    end
    stop_program("BIST while running");
    fabric.clear_errors();
  endtask

  // reads ERROR at the given distance behind the last accepted request, a BIST_START
  // that must be refused, with reads of ID between
  task automatic error_behind_start(input int gap, input string what);
    error_behind(BISTBUSY, gap, what);
  endtask

  // DM and PM words that the BISTDMA cases write and read while BIST runs
  logic [15:0] bistdma_targets [2] = '{16'h0123, 16'h1345};

  // reads ERROR at the given distance behind the last accepted request, with reads of ID
  // between, and expects the given bits set
  task automatic error_behind(input logic [5:0] bits, input int gap, input string what);
    int start;
    start = fabric.last_accept_cycle;
    for (int i = 1; i < gap; i++)
      fabric.read_check(ADDR_ID, '0, '0);
    fabric.read_check(ADDR_ERROR, {58'd0, bits}, {58'd0, bits},
                      $sformatf("%s, ERROR read %0d behind it: ", what, gap));
    if (fabric.last_accept_cycle != start + gap)
      fail($sformatf("%s: ERROR read accepted %0d cycles behind it, not %0d",
                     what, fabric.last_accept_cycle - start, gap));
  endtask

  // one BIST run, by packet or by pin, and the fail bits it must report
  task automatic bist_run(input bit by_pin, input logic [13:0] fail_bits, input string what);
    int request;
    int seen;
    if (by_pin) begin
      pulse_bist_pin(request);
    end else begin
      fabric.bist_start();
      request = fabric.last_accept_cycle;
    end
    step(BIST_START_LATENCY);
    if (bist_done !== 1'b0)
      fail($sformatf("%s: bist_done did not clear at the start of the run", what));
    wait_bist_done(request, what, seen);
    check_bist_status(fail_bits, seen - request, what);
  endtask

  task automatic test_bist_fail();
    string instances [14] = '{"u_dm.g_bank[0]", "u_dm.g_bank[1]", "u_dm.g_bank[2]", "u_dm.g_bank[3]",
                              "u_dm.g_bank[4]", "u_dm.g_bank[5]", "u_dm.g_bank[6]", "u_dm.g_bank[7]",
                              "u_pm.g_bank[0]", "u_pm.g_bank[1]", "u_pm.g_bank[2]", "u_pm.g_bank[3]",
                              "u_icache.u_data", "u_icache.u_tag"};
    int bits [14] = '{0, 9, 17, 26, 35, 44, 53, 63, 8, 31, 40, 62, 5, 20};
    logic [15:0] rise_word;
    int request;
    int seen;

    // a stuck bit in each macro in turn, every run full length
    for (int i = 0; i < 14; i++) begin
      sram_fault_pkg::stuck_instance = instances[i];
      sram_fault_pkg::stuck_bit = bits[i];
      sram_fault_pkg::stuck_value = (i % 2 == 0);
      $display("BIST with bit %0d of %s stuck at %0d", bits[i], instances[i], sram_fault_pkg::stuck_value);
      bist_run(i % 2 == 1, 14'(1) << i, instances[i]);
    end
    sram_fault_pkg::stuck_instance = "";

    // bit 45 of PM bank 1 word A7 cannot rise: a 1 holds, and a 0 never becomes 1
    rise_word = PM_BASE + 16'h01A7;
    fabric.write(rise_word, '1);
    fabric.drain();
    sram_fault_pkg::rise_instance = "u_pm.g_bank[1]";
    sram_fault_pkg::rise_address = 'hA7;
    sram_fault_pkg::rise_bit = 45;
    fabric.write(rise_word, '1);
    fabric.read_check(rise_word, '1, '1, "ones over ones, transition fault: ");
    fabric.write(rise_word, 64'd0);
    fabric.read_check(rise_word, 64'd0, '1, "zeros over ones, transition fault: ");
    fabric.write(rise_word, '1);
    fabric.read_check(rise_word, ~(64'd1 << 45), '1, "ones over zeros, transition fault: ");
    fabric.drain();

    // two macros failing in one run, with the transition fault still in place
    sram_fault_pkg::stuck_instance = "u_dm.g_bank[5]";
    sram_fault_pkg::stuck_bit = 33;
    sram_fault_pkg::stuck_value = 1'b0;
    $display("BIST with bit 33 of u_dm.g_bank[5] stuck at 0 and bit 45 of u_pm.g_bank[1] word a7 unable to rise");
    bist_run(1'b0, (14'(1) << 5) | (14'(1) << 9), "DM bank 5 and PM bank 1");
    sram_fault_pkg::stuck_instance = "";

    // transition fault alone, in the cache data array
    sram_fault_pkg::rise_instance = "u_icache.u_data";
    sram_fault_pkg::rise_address = 'h2B;
    sram_fault_pkg::rise_bit = 58;
    $display("BIST with bit 58 of u_icache.u_data word 2b unable to rise");
    bist_run(1'b1, 14'(1) << 12, "cache data bit that cannot rise");
    sram_fault_pkg::rise_instance = "";

    // tag bit 2 stuck at 0 only for the first 256 cycles, in which the march writes ones
    // and reads them back, so a march that reads only zeros there would pass
    sram_fault_pkg::stuck_instance = "u_icache.u_tag";
    sram_fault_pkg::stuck_bit = 2;
    sram_fault_pkg::stuck_value = 1'b0;
    fabric.bist_start();
    request = fabric.last_accept_cycle;
    while (cycle - request < 256)
      step();
    sram_fault_pkg::stuck_instance = "";
    wait_bist_done(request, "tag bit stuck early in the run", seen);
    check_bist_status(14'(1) << 13, seen - request, "tag bit stuck early in the run");
    expect_error_bits(6'd0, "after the BIST runs");
  endtask

  task automatic test_reset();
    logic [63:0] value;
    logic [63:0] status;
    logic [63:0] old_word [64];
    logic [63:0] new_word [64];
    int accepted [64];
    int reset_request;
    int request;
    int seen;
    int dropped;

    // words in every bank
    for (int b = 0; b < 8; b++)
      fabric.write(16'(b * 256 + 7), {32'hD0D0_0000 + b, 32'h0F0F_0000 + b});
    for (int b = 0; b < 4; b++)
      fabric.write(PM_BASE + 16'(b * 256 + 8'h90), {32'hE0E0_0000 + b, 32'h1F1F_0000 + b});
    fabric.write(16'h0040, 64'd0);

    // reset while the core runs, with an error bit and a pending interrupt set
    asm_clear();
    program_event_loop();
    asm_load();
    start_program(10'h100, "reset while running");
    evt_irq = 4'b0010;
    step(3);
    evt_irq = 4'b0000;
    fabric.read_check(16'h0800, 64'd0, '1, "unmapped ");
    fabric.drain();
    fabric.read(ADDR_CORE_STATUS, status);
    if (status[11:8] !== 4'b0010)
      fail($sformatf("CORE_STATUS %016h: interrupt 1 not pending", status));
    expect_error_bits(BADADDR, "before the reset");
    apply_reset(3);
    for (int i = 0; i < 32; i++) begin
      @(negedge clk);
      if (evt_halted !== 1'b1)
        fail("evt_halted low after a reset");
      step();
    end
    fabric.read(ADDR_CORE_STATUS, status);
    check_word("CORE_STATUS after reset", status, status_word(1, 0, 0, 0, 0, 0, 0, 0), NOT_PC);
    expect_error_bits(6'd0, "after reset");
    fabric.read_check(ADDR_BIST_STATUS, 64'd0, '1, "after reset: ");
    for (int b = 0; b < 8; b++)
      fabric.read_check(16'(b * 256 + 7), {32'hD0D0_0000 + b, 32'h0F0F_0000 + b}, '1, "kept over reset: ");
    for (int b = 0; b < 4; b++)
      fabric.read_check(PM_BASE + 16'(b * 256 + 8'h90), {32'hE0E0_0000 + b, 32'h1F1F_0000 + b}, '1,
                        "kept over reset: ");
    fabric.drain();

    // writes offered back to back across a reset
    for (int i = 0; i < 64; i++) begin
      old_word[i] = {$urandom, $urandom};
      new_word[i] = {$urandom, $urandom};
      fabric.write(16'h0400 + 16'(i), old_word[i]);
    end
    fork
      begin
        for (int i = 0; i < 64; i++) begin
          fabric.write(16'h0400 + 16'(i), new_word[i]);
          accepted[i] = fabric.last_accept_cycle;
        end
      end
      begin
        step(12);
        reset_request = cycle;
        apply_reset(4);
      end
    join
    seen = 0;
    for (int i = 0; i < 64; i++) begin
      if (accepted[i] > reset_request + 2) begin
        if (seen == 0 && accepted[i] != first_free_cycle)
          fail($sformatf("write offered across the reset accepted at cycle %0d, the first free cycle is %0d",
                         accepted[i], first_free_cycle));
        seen++;
      end
    end
    if (seen == 0)
      fail("no write was accepted after the reset");
    for (int i = 0; i < 64; i++) begin
      fabric.read(16'h0400 + 16'(i), value);
      if (accepted[i] > reset_request + 2) begin
        check_word($sformatf("write %0d after the reset", i), value, new_word[i]);
      end else if (value !== old_word[i] && value !== new_word[i]) begin
        fail($sformatf("word %04h is %016h, neither the old %016h nor the new %016h",
                       16'h0400 + i, value, old_word[i], new_word[i]));
      end
    end

    // reads held back by fab_rd_ready across a reset
    fabric.ready_percent = 0;
    dropped = fabric.reads_dropped;
    for (int i = 0; i < 4; i++)
      fabric.read_check(16'h0400 + 16'(i), new_word[i], '1, "held across reset ");
    fork
      begin
        fabric.read_check(16'h0410, new_word[16], '1, "first read after reset: ");
        request = fabric.last_accept_cycle;
      end
      begin
        step(20);
        if (fabric.reads_accepted - fabric.reads_returned != 4)
          fail($sformatf("%0d reads outstanding with fab_rd_ready low, expected 4",
                         fabric.reads_accepted - fabric.reads_returned));
        apply_reset(4);
      end
    join
    if (request != first_free_cycle)
      fail($sformatf("read offered across the reset accepted at cycle %0d, the first free cycle is %0d",
                     request, first_free_cycle));
    if (fabric.reads_dropped - dropped != 4)
      fail($sformatf("%0d reads dropped by the reset, expected 4", fabric.reads_dropped - dropped));
    step(10);
    fabric.ready_percent = 100;
    fabric.drain();
    step(20);
    if (fabric.reads_returned != fabric.reads_accepted)
      fail("read returns out of step after the reset");

    // a finished BIST run with a fault, then reset
    sram_fault_pkg::stuck_instance = "u_dm.g_bank[5]";
    sram_fault_pkg::stuck_bit = 9;
    sram_fault_pkg::stuck_value = 1'b1;
    fabric.bist_start();
    request = fabric.last_accept_cycle;
    wait_bist_done(request, "BIST before reset", seen);
    sram_fault_pkg::stuck_instance = "";
    if (bist_fail !== 1'b1)
      fail("bist_fail low after a run with a stuck bit");
    apply_reset(4);
    if (bist_done !== 1'b0 || bist_fail !== 1'b0)
      fail("bist_done or bist_fail still high after reset");
    fabric.read_check(ADDR_BIST_STATUS, 64'd0, '1, "after reset: ");

    // reset in the middle of a BIST run
    fabric.bist_start();
    request = fabric.last_accept_cycle;
    step(500);
    fabric.read_check(ADDR_BIST_STATUS, 64'h2, 64'h7, "BIST running: ");
    fabric.drain();
    apply_reset(4);
    fabric.read_check(ADDR_BIST_STATUS, 64'd0, '1, "after reset in BIST: ");
    fabric.write(16'h0123, 64'h0F1E_2D3C_4B5A_6978);
    fabric.read_check(16'h0123, 64'h0F1E_2D3C_4B5A_6978, '1, "after reset in BIST: ");
    fabric.drain();
    expect_error_bits(6'd0, "after reset in BIST");
    while (cycle - request < BIST_MAX_CYCLES + 100)
      step();
    if (bist_done !== 1'b0)
      fail("a BIST run stopped by reset still completed");
    fabric.read_check(ADDR_BIST_STATUS, 64'd0, '1, "long after reset in BIST: ");
  endtask

  task automatic test_overlay();
    int seen;
    int length [3];
    run_case("overlay");

    // fetches of the LDI at 04a collide with PM loads, so it is served by the cache
    apply_reset(4);
    fabric.write(PM_BASE + 16'h3F0, 64'h0000_0001_0000_0001);
    fabric.write(16'h0080, 64'd0);
    asm_clear();
    org(16'h040);
    emit(ldi_dag(1'b1, REG_I, 2'd0, 16'h03F0));
    emit(ldi_dag(1'b1, REG_M, 2'd0, 16'd0));
    emit(ldi_dag(1'b1, REG_L, 2'd0, 16'd0));
    emit(ldi_dag(1'b0, REG_I, 2'd0, 16'h0080));
    emit(ldi_dag(1'b0, REG_M, 2'd0, 16'd0));
    emit(ldi_dag(1'b0, REG_L, 2'd0, 16'd0));
    for (int i = 0; i < 4; i++)
      emit(pm_xfer(LOAD, 4'd7, 2'd0, 2'd0));
    emit(ldi_pe(4'd1, 32'h1111));
    for (int i = 0; i < 3; i++)
      emit(pm_xfer(LOAD, 4'd7, 2'd0, 2'd0));
    emit(dm_xfer(STORE, 4'd1, 2'd0, 2'd0));
    emit(misc(SUB_HALT));
    asm_load();

    start_program(10'h040, "overlay first run");
    wait_halted(1'b1, 200, "overlay first run", seen);
    length[0] = seen - fabric.last_accept_cycle;
    fabric.read_check(16'h0080, 64'h0000_1111_0000_1111, '1, "overlay first run: ");

    fabric.write(PM_BASE + 16'h04A, ldi_pe(4'd1, 32'h2222));
    start_program(10'h040, "overlay second run");
    wait_halted(1'b1, 200, "overlay second run", seen);
    length[1] = seen - fabric.last_accept_cycle;
    fabric.read_check(16'h0080, 64'h0000_2222_0000_2222, '1, "after rewriting cached code: ");

    start_program(10'h040, "overlay third run");
    wait_halted(1'b1, 200, "overlay third run", seen);
    length[2] = seen - fabric.last_accept_cycle;
    fabric.read_check(16'h0080, 64'h0000_2222_0000_2222, '1, "third run: ");
    fabric.drain();

    // only the rewritten line misses in the second run, and nothing in the third
    $display("overlay runs: %0d, %0d and %0d cycles from RUN to evt_halted", length[0], length[1], length[2]);
    if (length[1] != length[2] + 1 || length[0] <= length[1])
      fail($sformatf("overlay runs took %0d, %0d and %0d cycles: the cache did not keep or drop lines as expected",
                     length[0], length[1], length[2]));

    // the PM store at 1fd rewrites the cached LDI at 200, three slots ahead, so the LDI
    // runs as it was. A miss on 1ff in PM bank 1 holds the store in E1 for a cycle first.
    apply_reset(4);
    fabric.write(16'h0090, ldi_pe(4'd6, 32'h1111));
    fabric.write(16'h0091, 64'd0);
    asm_clear();
    org(16'h1EC);
    emit_dag(1'b0, 2'd0, 16'h0090, 16'd0);
    emit_dag(1'b0, 2'd1, 16'h0091, 16'd0);
    emit_dag(1'b1, 2'd0, 16'h0200, 16'd0);
    emit(dm_xfer(LOAD, 4'd5, 2'd0, 2'd0));
    for (int i = 0; i < 3; i++)
      emit(nop());
    emit(pm_xfer(LOAD, 4'd7, 2'd0, 2'd0));
    emit(pm_xfer(STORE, 4'd5, 2'd0, 2'd0));
    emit(nop());
    emit(nop());
    emit(ldi_pe(4'd6, 32'h1111));
    emit(nop());
    emit(dm_xfer(STORE, 4'd6, 2'd1, 2'd1));
    emit(misc(SUB_HALT));
    asm_load();

    // the first run stores the word that is there and leaves it in the cache
    start_program(10'h1EC, "store under a miss, first run");
    wait_halted(1'b1, 200, "store under a miss, first run", seen);
    fabric.read_check(16'h0091, 64'h0000_1111_0000_1111, '1, "store under a miss, first run: ");

    // rewriting 1ff with the same word drops its line, so it misses again
    fabric.write(16'h0090, ldi_pe(4'd6, 32'h2222));
    fabric.write(PM_BASE + 16'h1FF, nop());
    start_program(10'h1EC, "store under a miss, second run");
    wait_halted(1'b1, 200, "store under a miss, second run", seen);
    fabric.read_check(16'h0091, 64'h0000_1111_0000_1111, '1, "LDI rewritten three slots ahead: ");
    fabric.read_check(PM_BASE + 16'h200, ldi_pe(4'd6, 32'h2222), '1, "LDI rewritten three slots ahead: ");

    start_program(10'h1EC, "store under a miss, third run");
    wait_halted(1'b1, 200, "store under a miss, third run", seen);
    fabric.read_check(16'h0091, 64'h0000_2222_0000_2222, '1, "rewritten LDI in the next run: ");
    fabric.drain();
  endtask

  task automatic test_csr();
    logic [63:0] value;
    logic [63:0] status;
    int request;
    int seen;

    fabric.read(ADDR_CORE_STATUS, status);
    check_word("CORE_STATUS after reset", status, status_word(1, 0, 0, 0, 0, 0, 0, 0), NOT_PC);
    fabric.read_check(ADDR_BIST_STATUS, 64'd0, '1, "after reset: ");
    expect_error_bits(6'd0, "after reset");
    fabric.read_check(16'hF003, 64'd0, '1, "unused register: ");
    for (int a = 16'hF008; a <= 16'hF00F; a++)
      fabric.read_check(16'(a), 64'd0, '1, "unused register: ");
    fabric.drain();
    fabric.clear_errors();

    // read-only registers
    fabric.write(ADDR_ID, 64'd0);
    fabric.read_check(ADDR_ID, {24'd0, 8'(reg_entries), 32'h5350_4954}, '1, "ID after a write: ");
    expect_error_bits(BADADDR, "after writing ID");
    fabric.clear_errors();
    fabric.write(ADDR_CORE_STATUS, 64'd0);
    expect_error_bits(BADADDR, "after writing CORE_STATUS");
    fabric.clear_errors();
    fabric.write(ADDR_BIST_STATUS, '1);
    fabric.read_check(ADDR_BIST_STATUS, 64'd0, '1, "after a write: ");
    expect_error_bits(BADADDR, "after writing BIST_STATUS");
    fabric.clear_errors();

    // status of a running program
    asm_clear();
    for (int k = 0; k < 4; k++) begin
      org(8 * (k + 1));
      emit(misc(SUB_HALT));
    end
    org(16'h0C0);
    emit(misc(SUB_EI));
    emit(misc(SUB_IMASK, 4'hA));
    emit(call(10'h0D0));
    emit(misc(SUB_HALT));
    org(16'h0D0);
    emit(call(10'h0E0));
    emit(misc(SUB_HALT));
    org(16'h0E0);
    emit(do_loop(16'hFFFF, 10'h0E3));
    emit(nop());
    emit(nop());
    emit(nop());
    emit(jump(10'h0E0));
    asm_load();
    for (int pass = 0; pass < 2; pass++) begin
      start_program(10'h0C0, "status program");
      step(20);
      fabric.read(ADDR_CORE_STATUS, status);
      check_word("CORE_STATUS running", status, status_word(0, 0, 1, 4'hA, 0, 0, 1, 2), NOT_PC);
      if (pass == 0) begin
        stop_program("status program");
        fabric.read(ADDR_CORE_STATUS, status);
        if (status[25:16] < 10'h0E1 || status[25:16] > 10'h0E3)
          fail($sformatf("CORE_STATUS %016h after HALT: PC outside the loop", status));
      end
    end

    // masked interrupts stay pending
    evt_irq = 4'b0001;
    step(4);
    evt_irq = 4'b0000;
    step(2);
    evt_irq = 4'b0100;
    step(4);
    evt_irq = 4'b0000;
    step(4);
    fabric.read(ADDR_CORE_STATUS, status);
    check_word("CORE_STATUS with masked interrupts", status, status_word(0, 0, 1, 4'hA, 4'h5, 0, 1, 2), NOT_PC);

    // refused packets and sticky error bits
    fabric.bist_start();
    step(BIST_START_LATENCY);
    fabric.read_check(ADDR_BIST_STATUS, 64'd0, '1, "after a refused BIST start: ");
    fabric.run(10'h0C0);
    fabric.read_check(16'h9000, 64'd0, '1, "unmapped ");
    fabric.drain();
    expect_error_bits(BADADDR | RUNBUSY | BISTBUSY, "after three refused requests");
    fabric.clear_errors(6'd0);
    expect_error_bits(BADADDR | RUNBUSY | BISTBUSY, "after writing zero");
    fabric.clear_errors(BADADDR);
    expect_error_bits(RUNBUSY | BISTBUSY, "after clearing BADADDR");
    fabric.clear_errors(RUNBUSY);
    expect_error_bits(BISTBUSY, "after clearing RUNBUSY");
    fabric.clear_errors(BISTBUSY);
    expect_error_bits(6'd0, "after clearing BISTBUSY");
    stop_program("status program");

    // PC stack overflow
    asm_clear();
    org(16'h200);
    for (int i = 0; i < 9; i++)
      emit(call(10'(16'h201 + i)));
    emit(misc(SUB_HALT));
    asm_load();
    start_program(10'h200, "PC stack overflow");
    wait_halted(1'b1, 100, "PC stack overflow", seen);
    fabric.read(ADDR_CORE_STATUS, status);
    check_word("CORE_STATUS after nine calls", status, status_word(1, 0, 0, 0, 0, 10'h20A, 0, 8), STACKS_AND_PC);
    expect_error_bits(PCSTACK, "after nine calls");
    fabric.clear_errors(PCSTACK);

    // the fifth nested DO is ignored and its body runs once
    fabric.write(16'h0050, 64'd0);
    asm_clear();
    org(16'h240);
    emit(ldi_pe(4'd1, 32'd0));
    emit(ldi_pe(4'd2, 32'd1));
    emit_dag(1'b0, 2'd0, 16'h0050, 16'd0);
    for (int i = 0; i < 5; i++)
      emit(do_loop(i == 4 ? 16'd2 : 16'd1, 10'(16'h254 - i)));
    emit(alu(ADD, 4'd1, 4'd1, 4'd2));
    for (int i = 0; i < 9; i++)
      emit(nop());
    emit(dm_xfer(STORE, 4'd1, 2'd0, 2'd0));
    emit(misc(SUB_HALT));
    asm_load();
    start_program(10'h240, "loop stack overflow");
    wait_halted(1'b1, 200, "loop stack overflow", seen);
    fabric.read_check(16'h0050, 64'h0000_0001_0000_0001, '1, "body of an ignored DO: ");
    fabric.read(ADDR_CORE_STATUS, status);
    check_word("CORE_STATUS after the loops", status, status_word(1, 0, 0, 0, 0, 10'h257, 0, 0), STACKS_AND_PC);
    expect_error_bits(LOOPSTACK, "after five nested DOs");
    fabric.clear_errors(LOOPSTACK);

    // JUMP with abort outside a loop
    asm_clear();
    org(16'h280);
    emit(jump(10'h283, 1'b1));
    emit(misc(SUB_HALT));
    emit(misc(SUB_HALT));
    emit(nop());
    emit(misc(SUB_HALT));
    asm_load();
    start_program(10'h280, "loop stack underflow");
    wait_halted(1'b1, 100, "loop stack underflow", seen);
    fabric.read(ADDR_CORE_STATUS, status);
    if (status[25:16] != 10'h285)
      fail($sformatf("CORE_STATUS %016h: the JUMP with abort was not taken", status));
    expect_error_bits(LOOPSTACK, "after a JUMP with abort outside a loop");
    fabric.clear_errors();

    // JUMP with abort from an inner loop to the last instruction of the outer one
    fabric.write(16'h0058, 64'd0);
    asm_clear();
    org(16'h2C0);
    emit(ldi_pe(4'd1, 32'd0));
    emit(ldi_pe(4'd2, 32'd1));
    emit_dag(1'b0, 2'd0, 16'h0058, 16'd0);
    emit(do_loop(16'd3, 10'h2D0));
    emit(do_loop(16'd5, 10'h2CE));
    emit(nop());
    emit(jump(10'h2D0, 1'b1));
    for (int i = 0; i < 6; i++)
      emit(nop());
    emit(alu(ADD, 4'd1, 4'd1, 4'd2));
    emit(nop());
    emit(nop());
    emit(dm_xfer(STORE, 4'd1, 2'd0, 2'd0));
    emit(misc(SUB_HALT));
    asm_load();
    start_program(10'h2C0, "JUMP with abort to the outer end");
    wait_halted(1'b1, 200, "JUMP with abort to the outer end", seen);
    fabric.read_check(16'h0058, 64'h0000_0003_0000_0003, '1, "passes of the outer loop: ");
    fabric.read(ADDR_CORE_STATUS, status);
    check_word("CORE_STATUS after the aborted loops", status, status_word(1, 0, 0, 0, 0, 10'h2D5, 0, 0), STACKS_AND_PC);
    expect_error_bits(6'd0, "after the aborted loops");

    // BISTDMA
    fabric.write(16'h0300, 64'h0300_0300_0300_0300);
    fabric.bist_start();
    request = fabric.last_accept_cycle;
    fabric.read_check(16'h0300, 64'd0, '1, "DM during BIST: ");
    fabric.drain();
    expect_error_bits(BISTDMA, "after a DM read during BIST");
    fabric.clear_errors(BISTDMA);
    expect_error_bits(6'd0, "after clearing BISTDMA");

    // a DM or PM write during BIST sets BISTDMA for the request accepted right behind it, as a
    // read does: ERROR read right behind the transfer and with up to three reads of ID between
    step(20);
    foreach (bistdma_targets[i]) begin
      for (int gap = 1; gap <= 4; gap++) begin
        fabric.clear_errors();
        fabric.write(bistdma_targets[i], 64'h5A5A_0000_0000_0000 | 64'(gap));
        error_behind(BISTDMA, gap, $sformatf("write to %04h during BIST", bistdma_targets[i]));
        fabric.drain();
        expect_error_bits(BISTDMA, $sformatf("after a write to %04h during BIST", bistdma_targets[i]));
      end
      fabric.clear_errors();
      fabric.read_check(bistdma_targets[i], 64'd0, '1, "during BIST: ");
      error_behind(BISTDMA, 1, $sformatf("read of %04h during BIST", bistdma_targets[i]));
      fabric.drain();
    end
    fabric.clear_errors();
    expect_error_bits(6'd0, "after the transfers during BIST");
    fabric.read(ADDR_BIST_STATUS, status);
    check_word("BIST_STATUS behind the transfers", status, 64'h2, 64'hFFFF_0000_FFFF_FFFF);
    wait_bist_done(request, "BIST in the register test", seen);
    check_bist_status(14'd0, seen - request, "in the register test");
  endtask

  // RUN packet against a BIST start, cases and outcomes from the reference model

  logic [31:0] meet_outcome [0:31];
  bit          meet_watch = 1'b0;
  bit          meet_overlap;
  int          meet_run_fall;
  int          meet_bist_fall;
  string       meet_name;

  // every case starts with bist_done high, and bist_done changes only when a run
  // starts or ends, so bist_done low marks a BIST run without reaching inside the tile
  always @(negedge clk) begin
    if (meet_watch) begin
      if (evt_halted === 1'b0 && meet_run_fall < 0)
        meet_run_fall = cycle;
      if (bist_done === 1'b0 && meet_bist_fall < 0)
        meet_bist_fall = cycle;
      if (evt_halted === 1'b0 && bist_done === 1'b0 && !meet_overlap) begin
        meet_overlap = 1'b1;
        fail($sformatf("%s: the core runs while BIST runs", meet_name));
      end
    end
  end

  task automatic meet_case(input logic [31:0] outcome, output bit passed);
    bit          by_pin;
    bit          run_acts;
    int          offset;
    int          run_edge;
    int          bist_edge;
    int          raised;
    int          seen;
    int          errors_before;
    logic [5:0]  error;
    logic [63:0] bist_before;
    logic [63:0] status;
    logic [63:0] behind;
    int          behind_edge;
    string       name;
    string       actor;
    string       verdict;
    string       timing;

    by_pin = outcome[31:24] == 8'd1;
    run_acts = outcome[15:8] == 8'd1;
    offset = $signed(outcome[23:16]);
    error = outcome[5:0];
    if (by_pin)
      name = $sformatf("pin %0d", offset);
    else
      name = $sformatf("packet %0d", offset);
    if (run_acts)
      actor = "RUN";
    else
      actor = "BIST";
    meet_name = name;
    passed = 1'b0;
    seen = -1;
    if (outcome[31:24] != 8'd1 && outcome[31:24] != 8'd2 || outcome[15:8] != 8'd1 && outcome[15:8] != 8'd2
        || outcome[7:6] != 2'd0 || !by_pin && offset == 0) begin
      fail($sformatf("start_meet: outcome word %08h cannot be run", outcome));
      return;
    end

    // core halted, BIST idle after a pass, ERROR clear, JUMP 0x000 at PM 0x000
    if (evt_halted !== 1'b1 || bist_done !== 1'b1 || bist_fail !== 1'b0)
      fail($sformatf("%s: core or BIST not idle before the case", name));
    fabric.write(PM_BASE, jump(10'h000));
    fabric.read_check(PM_BASE, jump(10'h000), '1, {name, ": "});
    fabric.clear_errors();
    expect_error_bits(6'd0, {"before ", name});
    fabric.read(ADDR_BIST_STATUS, bist_before);
    check_word({"BIST_STATUS before ", name}, bist_before, 64'h1, 64'h7);
    fabric.read(ADDR_CORE_STATUS, status);
    check_word({"CORE_STATUS before ", name}, status, status_word(1, 0, 0, 0, 0, 0, 0, 0), NOT_PC);
    fabric.drain();

    errors_before = error_count;
    meet_run_fall = -1;
    meet_bist_fall = -1;
    meet_overlap = 1'b0;
    meet_watch = 1'b1;

    if (by_pin) begin
      fork
        begin
          step(offset < 0 ? -offset : 0);
          fabric.run(10'h000);
          run_edge = fabric.last_accept_cycle;
          fabric.read(ADDR_ERROR, behind);
          behind_edge = fabric.last_accept_cycle;
        end
        begin
          step(offset > 0 ? offset : 0);
          pulse_bist_pin(raised);
          bist_edge = raised + 1;
        end
      join
    end else if (offset < 0) begin
      fabric.bist_start();
      bist_edge = fabric.last_accept_cycle;
      step(-offset - 1);
      fabric.run(10'h000);
      run_edge = fabric.last_accept_cycle;
    end else begin
      fabric.run(10'h000);
      run_edge = fabric.last_accept_cycle;
      step(offset - 1);
      fabric.bist_start();
      bist_edge = fabric.last_accept_cycle;
    end
    if (bist_edge - run_edge != offset)
      fail($sformatf("%s: BIST start edge %0d and RUN edge %0d are %0d apart", name, bist_edge, run_edge,
                     bist_edge - run_edge));

    // a refused RUN shows RUNBUSY to the next request, an ERROR read right behind it
    if (by_pin && behind_edge != run_edge + 1)
      fail($sformatf("%s: ERROR read accepted %0d cycles behind the RUN, not 1", name, behind_edge - run_edge));
    else if (by_pin && behind[2] !== !run_acts)
      fail($sformatf("%s: ERROR read right behind the RUN packet returned %016h, RUNBUSY %sexpected", name, behind,
                     run_acts ? "not " : ""));
    step(BIST_START_LATENCY);

    if (run_acts) begin
      if (meet_run_fall < 0)
        fail($sformatf("%s: the core did not start", name));
      if (meet_bist_fall >= 0)
        fail($sformatf("%s: BIST started", name));
      fabric.read(ADDR_CORE_STATUS, status);
      check_word({"CORE_STATUS ", name}, status, status_word(0, 0, 0, 0, 0, 0, 0, 0), NOT_PC);
      fabric.read_check(ADDR_BIST_STATUS, bist_before, '1, {name, ": "});
      expect_error_bits(error, name);
      stop_program(name);
      fabric.read(ADDR_CORE_STATUS, status);
      check_word({"CORE_STATUS after ", name}, status, status_word(1, 0, 0, 0, 0, 10'h000, 0, 0));
    end else begin
      if (meet_bist_fall < 0)
        fail($sformatf("%s: BIST did not start", name));
      if (meet_run_fall >= 0)
        fail($sformatf("%s: the core started", name));
      fabric.read(ADDR_CORE_STATUS, status);
      check_word({"CORE_STATUS ", name}, status, status_word(1, 0, 0, 0, 0, 0, 0, 0), NOT_PC);
      fabric.read_check(ADDR_BIST_STATUS, 64'h2, 64'h7, {name, ": "});
      if (bist_done === 1'b0)
        wait_bist_done(bist_edge, name, seen);
      check_bist_status(14'd0, seen - bist_edge, name);
      expect_error_bits(error, name);
    end
    fabric.drain();
    meet_watch = 1'b0;

    // after a miss, leave neither the core nor BIST running for the next case
    if (evt_halted !== 1'b1)
      stop_program({name, " clean-up"});
    if (bist_done !== 1'b1)
      wait_bist_done(bist_edge, {name, " clean-up"}, seen);

    passed = error_count == errors_before;
    if (passed)
      verdict = "pass";
    else
      verdict = "FAIL";
    timing = "";
    if (meet_run_fall >= 0)
      timing = $sformatf(", evt_halted fell %0d cycles after the RUN edge", meet_run_fall - run_edge);
    if (meet_bist_fall >= 0)
      timing = {timing, $sformatf(", bist_done fell %0d cycles after the BIST start edge", meet_bist_fall - bist_edge)};
    $display("start_meet %s: RUN edge %0d, BIST start edge %0d, %s expected to act%s: %s",
             name, run_edge, bist_edge, actor, timing, verdict);
  endtask

  task automatic test_start_meet();
    string path;
    string missed;
    bit    passed;
    int    count;
    int    request;
    int    seen;

    path = "tests/cases/start_meet/outcomes.hex";
    if (!file_exists(path)) begin
      fail($sformatf("%s is missing", path));
      return;
    end
    for (int i = 0; i < 32; i++)
      meet_outcome[i] = 32'hEEEEEEEE;
    $readmemh(path, meet_outcome);

    // a passing run first, so that bist_done is high when the first case starts
    fabric.bist_start();
    request = fabric.last_accept_cycle;
    wait_bist_done(request, "BIST before the cases", seen);
    check_bist_status(14'd0, seen - request, "before the cases");

    count = 0;
    missed = "";
    for (int i = 0; i <= 32; i++) begin
      if (i == 32) begin
        fail($sformatf("%s has no end word", path));
        break;
      end
      if (meet_outcome[i] === 32'hFFFFFFFF)
        break;
      if (meet_outcome[i] === 32'hEEEEEEEE || $isunknown(meet_outcome[i])) begin
        fail($sformatf("%s ends without its end word", path));
        break;
      end
      meet_case(meet_outcome[i], passed);
      if (!passed)
        missed = {missed, " ", meet_name};
      count++;
    end
    if (count == 0)
      fail($sformatf("%s holds no case", path));
    if (missed == "")
      missed = " none";
    $display("start_meet: %0d cases, failed:%s", count, missed);
  endtask

  // main sequence

  initial begin
    logic [63:0] id;

    $timeformat(-9, 3, " ns", 0);
    rst_n = 1'b0;
    evt_irq = 4'd0;
    evt_halt = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 12'd0;
    bist_start = 1'b0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    events_clear();

    step(6);
    rst_n = 1'b1;
    step(2);

    fabric.read(ADDR_ID, id);
    reg_entries = id[39:32];
    check_word("ID", id, 64'h0000_0000_5350_4954, 64'hFFFF_FF00_FFFF_FFFF);
    if (reg_entries < 8 || reg_entries > 16)
      fail($sformatf("ID gives REG_ENTRIES = %0d", reg_entries));
    $display("test %s, REG_ENTRIES = %0d, clock %.3f ns", test_name, reg_entries, period_ns);

    case (test_name)
      "fir":       run_case("fir");
      "random":    run_random_cases();
      "directed":  test_directed();
      "irq_halt":  test_irq_halt();
      "dma":       test_dma();
      "bist_pass": test_bist_pass();
      "bist_fail": test_bist_fail();
      "reset":     test_reset();
      "overlay":   test_overlay();
      "csr":       test_csr();
      "start_meet": test_start_meet();
      "case":      run_named_case();
      default:     fail($sformatf("unknown test '%s'", test_name));
    endcase

    fabric.drain();
    step(4);
    $display("%0d cycles, %0d errors", cycle, error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "bench failed");
    end
  end

endmodule
