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
  logic [31:0] case_meta [0:7];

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
    bit started;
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
    for (int i = 0; i < 8; i++)
      case_meta[i] = 32'hEEEEEEEE;
    $readmemh({directory, "load.hex"}, case_load);
    $readmemh({directory, "expect.hex"}, case_expect);
    $readmemh({directory, "meta.hex"}, case_meta);
    for (int i = 0; i < 8; i++) begin
      if (case_meta[i] === 32'hEEEEEEEE || $isunknown(case_meta[i])) begin
        fail($sformatf("case %s: meta.hex has fewer than eight words", name));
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
    started = 1'b0;
    fabric.run(case_meta[0][9:0]);
    run_cycle = fabric.last_accept_cycle;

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
    step();
    evt_irq = 4'd0;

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
    if (value[0] !== 1'b1)
      fail($sformatf("case %s: CORE_STATUS %016h does not show the core halted", name, value));
    fabric.read(ADDR_ERROR, value);
    if (value !== {32'd0, case_meta[7]})
      fail($sformatf("case %s: ERROR is %016h after the run, expected %08h", name, value, case_meta[7]));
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
    string names [6] = '{"hazard", "addressing", "banks", "arith_fp", "arith_int", "branches"};
    string loop_names [4] = '{"loop_body1", "loop_body2", "loop_body3", "loop_nested"};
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
    stop_program("BIST while running");
    fabric.clear_errors();
  endtask

  task automatic test_bist_fail();
    string instances [5] = '{"u_dm.g_bank[3]", "u_dm.g_bank[6]", "u_pm.g_bank[2]",
                             "u_icache.u_data", "u_icache.u_tag"};
    int bits [5] = '{17, 63, 40, 5, 20};
    bit values [5] = '{1'b1, 1'b0, 1'b1, 1'b0, 1'b1};
    int indices [5] = '{3, 6, 10, 12, 13};
    int request;
    int seen;

    for (int i = 0; i <= 5; i++) begin
      if (i < 5) begin
        sram_fault_pkg::stuck_instance = instances[i];
        sram_fault_pkg::stuck_bit = bits[i];
        sram_fault_pkg::stuck_value = values[i];
      end else begin
        sram_fault_pkg::stuck_instance = "";
      end
      if (i % 2 == 0) begin
        fabric.bist_start();
        request = fabric.last_accept_cycle;
      end else begin
        pulse_bist_pin(request);
      end
      step(BIST_START_LATENCY);
      if (bist_done !== 1'b0)
        fail("bist_done did not clear at the start of a run");
      wait_bist_done(request, i < 5 ? instances[i] : "no fault", seen);
      if (i < 5) begin
        $display("BIST with bit %0d of %s stuck at %0d", bits[i], instances[i], values[i]);
        check_bist_status(14'(1) << indices[i], seen - request, instances[i]);
      end else begin
        check_bist_status(14'd0, seen - request, "without a fault");
      end
    end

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
    wait_bist_done(request, "BIST in the register test", seen);
    check_bist_status(14'd0, seen - request, "in the register test");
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
