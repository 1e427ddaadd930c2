`timescale 1ns/1ps
module seq_unit_tb;
  import dsp_pkg::*;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic        rst;
  logic        adv;
  logic        id_valid;
  logic [63:0] id_instr;
  logic        ex_valid;
  logic [63:0] ex_instr;
  logic [2:0]  pe_flags;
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
  logic        dm_force;
  logic        pm_force;
  logic [3:0]  evt_irq;
  logic        evt_halt;
  logic        evt_halted;
  logic [1:0]  evt_event;
  logic        run_req;
  logic [9:0]  run_addr;
  logic        halt_req;
  logic        bist_running;
  logic        core_halted;
  logic [63:0] core_status;
  logic        err_pcstack;
  logic        err_loopstack;
  logic [15:0] dm_addr;
  logic [15:0] pm_addr;
  logic [1:0]  ic_bist_fail;

  seq u_seq (
    .clk(clk), .rst(rst), .test_en(1'b0), .adv(adv), .id_valid(id_valid), .id_instr(id_instr),
    .ex_valid(ex_valid), .ex_instr(ex_instr), .pe_flags(pe_flags), .fetch_req(fetch_req),
    .fetch_addr(fetch_addr), .fetch_data(fetch_data), .ic_lookup(ic_lookup), .ic_lookup_addr(ic_lookup_addr),
    .ic_hit(ic_hit), .ic_data(ic_data), .ic_fill(ic_fill), .ic_fill_addr(ic_fill_addr), .ic_fill_data(ic_fill_data),
    .dm_force(dm_force), .pm_force(pm_force), .evt_irq(evt_irq), .evt_halt(evt_halt), .evt_halted(evt_halted),
    .evt_event(evt_event), .run_req(run_req), .run_addr(run_addr), .halt_req(halt_req), .bist_running(bist_running),
    .core_halted(core_halted), .core_status(core_status), .err_pcstack(err_pcstack), .err_loopstack(err_loopstack)
  );

  icache u_icache (
    .clk(clk), .rst(rst), .test_en(1'b0), .scan_mode(1'b0), .lookup(ic_lookup), .lookup_addr(ic_lookup_addr),
    .hit(ic_hit), .data(ic_data), .fill(ic_fill), .fill_addr(ic_fill_addr), .fill_data(ic_fill_data),
    .inv(ic_inv), .inv_addr(ic_inv_addr), .bist_sel(1'b0), .bist_clear(1'b0), .bist_ce(1'b0), .bist_we(1'b0),
    .bist_addr(6'd0), .bist_data(1'b0), .bist_bg(1'b0), .bist_cmp(1'b0), .bist_fail(ic_bist_fail)
  );

  dag #(.IS_PM(0)) u_dag_dm (
    .clk(clk), .rst(rst), .test_en(1'b0), .adv(adv), .id_valid(id_valid), .id_instr(id_instr), .addr(dm_addr)
  );

  dag #(.IS_PM(1)) u_dag_pm (
    .clk(clk), .rst(rst), .test_en(1'b0), .adv(adv), .id_valid(id_valid), .id_instr(id_instr), .addr(pm_addr)
  );

  // bookkeeping
  int errors = 0;
  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string msg);
    errors++;
    $display("FAIL [%0d] %s", cycle, msg);
  endtask

  // encoders, with the address in a spare field so that the trace can name each issue
  function automatic logic [63:0] w_nop();
    return 64'd0;
  endfunction

  function automatic logic [63:0] w_xfer(int dop, int di, int dmod, int pop, int pi, int pmod);
    logic [63:0] w = 64'd0;
    w[24:23] = 2'(dop);
    w[18:17] = 2'(di);
    w[16:15] = 2'(dmod);
    w[14:13] = 2'(pop);
    w[8:7] = 2'(pi);
    w[6:5] = 2'(pmod);
    return w;
  endfunction

  function automatic logic [63:0] w_flags(int f);
    logic [63:0] w = 64'd0;
    w[41:37] = AOP_CMP;
    w[35:33] = 3'(f);
    return w;
  endfunction

  function automatic logic [63:0] w_branch(int kind, int cond, int target, bit abort);
    logic [63:0] w = 64'd0;
    w[63:61] = TYPE_BRANCH;
    w[60:57] = 4'(cond);
    w[56:55] = 2'(kind);
    w[54] = abort;
    w[9:0] = 10'(target);
    return w;
  endfunction

  function automatic logic [63:0] w_do(int last, int count);
    logic [63:0] w = 64'd0;
    w[63:61] = TYPE_DO;
    w[47:32] = 16'(count);
    w[9:0] = 10'(last);
    return w;
  endfunction

  function automatic logic [63:0] w_misc(int sub, int arg);
    logic [63:0] w = 64'd0;
    w[63:61] = TYPE_MISC;
    w[56:53] = 4'(sub);
    w[3:0] = 4'(arg);
    return w;
  endfunction

  function automatic logic [63:0] w_ldi(int target, int kind, int set, int value);
    logic [63:0] w = 64'd0;
    w[63:61] = TYPE_LDI;
    w[56:54] = 3'(target);
    w[53:52] = 2'(kind);
    w[51:50] = 2'(set);
    w[31:0] = 32'(value);
    return w;
  endfunction

  function automatic logic [63:0] with_id(logic [63:0] w, int id);
    case (w[63:61])
      TYPE_COMPUTE: w[53:44] = 10'(id);
      TYPE_LDI:     w[49:40] = 10'(id);
      TYPE_BRANCH:  w[53:44] = 10'(id);
      default:      w[25:16] = 10'(id);
    endcase
    return w;
  endfunction

  function automatic int id_of(logic [63:0] w);
    case (w[63:61])
      TYPE_COMPUTE: return int'(w[53:44]);
      TYPE_LDI:     return int'(w[49:40]);
      TYPE_BRANCH:  return int'(w[53:44]);
      default:      return int'(w[25:16]);
    endcase
  endfunction

  // PM controller model: fetch data in the cycle after the request, junk otherwise
  logic [63:0] pm [1024];
  logic [63:0] fetch_q;
  logic        fetch_last;
  logic [63:0] junk = 64'h0123_4567_89ab_cdef;
  logic [63:0] inv_word;

  always @(posedge clk) begin
    fetch_last <= fetch_req;
    if (fetch_req)
      fetch_q <= pm[fetch_addr];
    junk <= {junk[62:0], junk[63] ^ junk[62] ^ junk[60] ^ junk[59]} ^ 64'h9e37_79b9_7f4a_7c15;
    if (ic_inv)
      pm[ic_inv_addr] <= inv_word;
  end

  assign fetch_data = fetch_last ? fetch_q : junk;

  task automatic put(int addr, logic [63:0] w);
    pm[addr] = with_id(w, addr);
  endtask

  task automatic pm_clear();
    for (int a = 0; a < 1024; a++)
      pm[a] = with_id(w_misc(MISC_HALT, 0), a);
  endtask

  // PE model: a CMP writes the flags from its ad field
  logic [2:0] flags;
  always @(posedge clk) begin
    if (rst)
      flags <= 3'd0;
    else if (adv && ex_valid && ex_instr[63:61] == TYPE_COMPUTE && ex_instr[41:37] == AOP_CMP)
      flags <= ex_instr[35:33];
  end
  assign pe_flags = flags;

  // random stalls and the cache race cases
  int stall_pct = 0;
  int race_mode = 0;
  int race_addr = 0;
  int race_inv_addr = 0;
  bit race_done = 0;
  int race_step = 0;
  logic looked_q;

  always @(posedge clk) looked_q <= ic_lookup;

  always @(posedge clk) begin
    #1;
    ic_inv = 1'b0;
    ic_inv_addr = 10'd0;
    dm_force = stall_pct > 0 && $urandom_range(99) < stall_pct;
    pm_force = stall_pct > 0 && $urandom_range(99) < stall_pct;
    if (race_mode != 0 && !race_done) begin
      case (race_mode)
        1: if (looked_q && !ic_hit && fetch_addr == 10'(race_addr)) begin
             ic_inv = 1'b1;
             ic_inv_addr = 10'(race_inv_addr);
             race_done = 1;
           end
        2: if (ic_fill && ic_fill_addr == 10'(race_addr)) begin
             ic_inv = 1'b1;
             ic_inv_addr = 10'(race_inv_addr);
             race_done = 1;
           end
        3: if (looked_q && !ic_hit && fetch_addr == 10'(race_addr)) begin
             pm_force = 1'b1;
             ic_inv = 1'b1;
             ic_inv_addr = 10'(race_inv_addr);
             race_done = 1;
           end
        4: if (race_step == 0 && ic_fill && ic_fill_addr == 10'(race_addr)) begin
             race_step = 1;
           end else if (race_step == 1) begin
             ic_inv = 1'b1;
             ic_inv_addr = 10'(race_inv_addr);
             race_done = 1;
           end
        default: ;
      endcase
    end
  end

  // monitors
  int trace[$];
  int trace_cycle[$];
  bit recording = 0;
  int stalls = 0;
  int pcs_errors = 0;
  int loop_errors = 0;
  int events0 = 0;
  int events1 = 0;
  int fills = 0;
  bit dag_check = 0;
  int dm_expect[$];
  int pm_expect[$];

  function automatic bit pm_access(logic [63:0] w);
    return w[63:61] == TYPE_COMPUTE && (w[14:13] == XFER_LOAD || w[14:13] == XFER_STORE);
  endfunction

  always @(negedge clk) begin
    if (recording && adv && !core_halted) begin
      trace.push_back(ex_valid ? id_of(ex_instr) : -1);
      trace_cycle.push_back(cycle);
    end
    if (recording && !adv)
      stalls++;
    if (err_pcstack)
      pcs_errors++;
    if (err_loopstack)
      loop_errors++;
    if (evt_event[0])
      events0++;
    if (evt_event[1])
      events1++;
    if (ic_fill)
      fills++;
    if (!rst) begin
      if (fetch_req && pm_force)
        fail("fetch_req with pm_force");
      if (fetch_req && adv && ex_valid && pm_access(ex_instr))
        fail("fetch_req while E1 takes the PM bus");
      if (ic_lookup && !(adv && ex_valid && pm_access(ex_instr)))
        fail("lookup without a PM access in E1");
      if (ic_lookup && looked_q && !ic_hit)
        fail("lookup in the tag write cycle");
      if (ic_fill && ic_fill_data !== pm[ic_fill_addr] && race_mode == 0)
        fail("fill data differs from PM");
      if (dag_check && adv && ex_valid && ex_instr[63:61] == TYPE_COMPUTE && ex_instr[24:23] != 2'd0) begin
        if (dm_expect.size() == 0)
          fail("unexpected DM transfer");
        else if (int'(dm_addr) != dm_expect.pop_front())
          fail($sformatf("dm_addr %h", dm_addr));
      end
      if (dag_check && adv && ex_valid && ex_instr[63:61] == TYPE_COMPUTE && ex_instr[14:13] != 2'd0) begin
        if (pm_expect.size() == 0)
          fail("unexpected PM transfer");
        else if (int'(pm_addr) != pm_expect.pop_front())
          fail($sformatf("pm_addr %h", pm_addr));
      end
    end
  end

  // run control
  task automatic reset_dut();
    rst = 1'b1;
    run_req = 1'b0;
    run_addr = 10'd0;
    halt_req = 1'b0;
    evt_halt = 1'b0;
    evt_irq = 4'd0;
    bist_running = 1'b0;
    race_done = 0;
    race_step = 0;
    repeat (3) @(posedge clk);
    #1;
    rst = 1'b0;
    @(posedge clk);
    #1;
    if ($isunknown({adv, id_valid, ex_valid, fetch_req, fetch_addr, ic_lookup, ic_lookup_addr, ic_fill, evt_halted,
                    evt_event, core_halted, core_status, err_pcstack, err_loopstack, ic_hit}))
      fail("control output unknown after reset");
  endtask

  task automatic clear_counts();
    trace.delete();
    trace_cycle.delete();
    stalls = 0;
    pcs_errors = 0;
    loop_errors = 0;
    events0 = 0;
    events1 = 0;
    fills = 0;
  endtask

  int run_cycle;

  task automatic start(int addr);
    @(posedge clk);
    #2;
    run_req = 1'b1;
    run_addr = 10'(addr);
    run_cycle = cycle;
    @(posedge clk);
    #2;
    run_req = 1'b0;
    recording = 1;
  endtask

  task automatic wait_halted(int limit);
    int n = 0;
    @(negedge clk);
    while (!core_halted && n < limit) begin
      @(negedge clk);
      n++;
    end
    recording = 0;
    if (!core_halted)
      fail("timeout waiting for halt");
  endtask

  task automatic run_program(int addr, int limit);
    clear_counts();
    start(addr);
    wait_halted(limit);
  endtask

  function automatic string show(int q[$]);
    string s = "";
    foreach (q[i])
      s = {s, (q[i] < 0) ? "-" : $sformatf("%0d", q[i]), " "};
    return s;
  endfunction

  task automatic check_trace(string name, int expected[$]);
    bit same = trace.size() == expected.size();
    if (same)
      foreach (expected[i])
        if (trace[i] != expected[i])
          same = 0;
    if (!same) begin
      fail({name, ": trace differs"});
      $display("  expected %s", show(expected));
      $display("  got      %s", show(trace));
    end
  endtask

  task automatic check(bit ok, string msg);
    if (!ok)
      fail(msg);
  endtask

  function automatic int status_pc();
    return int'(core_status[25:16]);
  endfunction

  // run a program with and without random stalls and compare the slot trace
  task automatic trace_test(string name, int addr, int expected[$]);
    for (int pass = 0; pass < 2; pass++) begin
      stall_pct = pass == 0 ? 0 : 30;
      reset_dut();
      run_program(addr, 2000);
      check_trace($sformatf("%s stall %0d", name, stall_pct), expected);
    end
    stall_pct = 0;
  endtask

  // tests
  task automatic test_straight();
    pm_clear();
    for (int a = 0; a < 6; a++)
      put(a, w_nop());
    put(6, w_misc(MISC_HALT, 0));
    trace_test("straight", 0, '{-1, -1, -1, 0, 1, 2, 3, 4, 5, 6, -1, -1, -1});
    check(status_pc() == 7, "straight: halted pc");
    check(core_status[0] && evt_halted, "straight: halted bits");
  endtask

  task automatic test_branches();
    pm_clear();
    put(0, w_nop());
    put(1, w_flags(1));
    put(2, w_nop());
    put(3, w_branch(BR_JUMP, COND_EQ, 10, 0));
    put(4, w_nop());
    put(5, w_nop());
    put(10, w_nop());
    put(11, w_misc(MISC_HALT, 0));
    trace_test("jump taken", 0, '{-1, -1, -1, 0, 1, 2, 3, -1, -1, 10, 11, -1, -1, -1});

    put(3, w_branch(BR_JUMP, COND_NE, 10, 0));
    trace_test("jump not taken", 0, '{-1, -1, -1, 0, 1, 2, 3, 4, 5, 6, -1, -1, -1});

    // back-to-back taken branches
    pm_clear();
    put(0, w_branch(BR_JUMP, COND_ALWAYS, 20, 0));
    put(20, w_branch(BR_JUMP, COND_ALWAYS, 40, 0));
    put(40, w_nop());
    put(41, w_misc(MISC_HALT, 0));
    trace_test("jump chain", 0, '{-1, -1, -1, 0, -1, -1, 20, -1, -1, 40, 41, -1, -1, -1});
  endtask

  task automatic test_conditions();
    for (int cond = 0; cond < 16; cond++) begin
      for (int f = 0; f < 8; f++) begin
        pm_clear();
        put(0, w_flags(f));
        put(1, w_nop());
        put(2, w_branch(BR_JUMP, cond, 8, 0));
        reset_dut();
        run_program(0, 200);
        if (status_pc() != (cond_true(4'(cond), 3'(f)) ? 9 : 4))
          fail($sformatf("condition %0d flags %0d: pc %0d", cond, f, status_pc()));
      end
    end
  endtask

  task automatic test_calls();
    pm_clear();
    put(0, w_nop());
    put(1, w_branch(BR_CALL, COND_ALWAYS, 20, 0));
    put(2, w_nop());
    put(3, w_misc(MISC_HALT, 0));
    put(20, w_branch(BR_CALL, COND_ALWAYS, 30, 0));
    put(21, w_branch(BR_RETURN, COND_ALWAYS, 0, 0));
    put(30, w_branch(BR_RETURN, COND_EQ, 0, 0));
    put(31, w_nop());
    put(32, w_branch(BR_RETURN, COND_ALWAYS, 0, 0));
    trace_test("call return", 0,
               '{-1, -1, -1, 0, 1, -1, -1, 20, -1, -1, 30, 31, 32, -1, -1, 21, -1, -1, 2, 3, -1, -1, -1});
    check(pcs_errors == 0, "call return: no stack error");
    check(core_status[35:32] == 4'd0, "call return: stack empty");

    // overflow: nine nested calls, the ninth push is dropped
    pm_clear();
    for (int a = 0; a < 9; a++)
      put(a, w_branch(BR_CALL, COND_ALWAYS, a + 1, 0));
    put(9, w_misc(MISC_HALT, 0));
    reset_dut();
    run_program(0, 500);
    check(status_pc() == 10, "overflow: pc");
    check(core_status[35:32] == 4'd8, "overflow: depth 8");
    check(pcs_errors == 1, $sformatf("overflow: %0d error pulses", pcs_errors));

    // underflow: a return on an empty stack goes to 0
    pm_clear();
    put(30, w_branch(BR_RETURN, COND_ALWAYS, 0, 0));
    reset_dut();
    run_program(30, 200);
    check_trace("underflow", '{-1, -1, -1, 30, -1, -1, 0, -1, -1, -1});
    check(pcs_errors == 1, "underflow: one error pulse");
    check(core_status[35:32] == 4'd0, "underflow: depth 0");
  endtask

  task automatic test_loops();
    // body of one
    pm_clear();
    put(0, w_do(1, 3));
    put(1, w_nop());
    put(2, w_misc(MISC_HALT, 0));
    trace_test("loop body 1", 0, '{-1, -1, -1, 0, -1, -1, 1, 1, 1, 2, -1, -1, -1});
    check(core_status[28:26] == 3'd0, "loop body 1: stack empty");

    // body of two
    pm_clear();
    put(0, w_do(2, 3));
    put(1, w_nop());
    put(2, w_nop());
    put(3, w_misc(MISC_HALT, 0));
    trace_test("loop body 2", 0, '{-1, -1, -1, 0, -1, -1, 1, 2, 1, 2, 1, 2, 3, -1, -1, -1});

    // body of three, no cost
    pm_clear();
    put(0, w_do(3, 2));
    put(1, w_nop());
    put(2, w_nop());
    put(3, w_nop());
    put(4, w_misc(MISC_HALT, 0));
    trace_test("loop body 3", 0, '{-1, -1, -1, 0, 1, 2, 3, 1, 2, 3, 4, -1, -1, -1});

    // count 0 runs once
    put(0, w_do(3, 0));
    trace_test("loop count 0", 0, '{-1, -1, -1, 0, 1, 2, 3, 4, -1, -1, -1});

    // nested, short inner loop
    pm_clear();
    put(0, w_do(6, 2));
    put(1, w_nop());
    put(2, w_do(4, 2));
    put(3, w_nop());
    put(4, w_nop());
    put(5, w_nop());
    put(6, w_nop());
    put(7, w_misc(MISC_HALT, 0));
    trace_test("nested short", 0, '{-1, -1, -1, 0, 1, 2, -1, -1, 3, 4, 3, 4, 5, 6,
                                     1, 2, -1, -1, 3, 4, 3, 4, 5, 6, 7, -1, -1, -1});

    // nested, both long, inner ends just before outer
    pm_clear();
    put(0, w_do(6, 2));
    put(1, w_do(5, 2));
    put(2, w_nop());
    put(3, w_nop());
    put(4, w_nop());
    put(5, w_nop());
    put(6, w_nop());
    put(7, w_misc(MISC_HALT, 0));
    trace_test("nested long", 0, '{-1, -1, -1, 0, 1, 2, 3, 4, 5, 2, 3, 4, 5, 6,
                                    1, 2, 3, 4, 5, 2, 3, 4, 5, 6, 7, -1, -1, -1});

    // jump with abort out of the loop
    pm_clear();
    put(0, w_do(5, 5));
    put(1, w_nop());
    put(2, w_nop());
    put(3, w_branch(BR_JUMP, COND_ALWAYS, 10, 1));
    put(4, w_nop());
    put(5, w_nop());
    put(10, w_misc(MISC_HALT, 0));
    trace_test("abort", 0, '{-1, -1, -1, 0, 1, 2, 3, -1, -1, 10, -1, -1, -1});
    check(core_status[28:26] == 3'd0, "abort: stack empty");
    check(loop_errors == 0, "abort: no error");

    // abort to the end of the enclosing loop, which must still loop back
    pm_clear();
    put(0, w_do(8, 2));
    put(1, w_do(5, 3));
    put(2, w_nop());
    put(3, w_branch(BR_JUMP, COND_ALWAYS, 8, 1));
    put(4, w_nop());
    put(5, w_nop());
    put(6, w_nop());
    put(7, w_nop());
    put(8, w_nop());
    put(9, w_misc(MISC_HALT, 0));
    trace_test("abort to outer end", 0, '{-1, -1, -1, 0, 1, 2, 3, -1, -1, 8, 1, 2, 3, -1, -1, 8, 9, -1, -1, -1});
    check(core_status[28:26] == 3'd0, "abort to outer end: stack empty");

    // overflow: the fifth DO is ignored and its body runs once
    pm_clear();
    put(0, w_do(30, 1));
    put(1, w_do(29, 1));
    put(2, w_do(28, 1));
    put(3, w_do(27, 1));
    put(4, w_do(6, 3));
    put(5, w_nop());
    put(6, w_nop());
    for (int a = 7; a <= 30; a++)
      put(a, w_nop());
    put(31, w_misc(MISC_HALT, 0));
    begin
      int expected[$];
      expected = '{-1, -1, -1};
      for (int a = 0; a <= 31; a++)
        expected.push_back(a);
      expected.push_back(-1);
      expected.push_back(-1);
      expected.push_back(-1);
      trace_test("loop overflow", 0, expected);
    end
    check(loop_errors == 1, $sformatf("loop overflow: %0d error pulses", loop_errors));

    // abort with an empty stack is an underflow
    pm_clear();
    put(0, w_branch(BR_JUMP, COND_ALWAYS, 5, 1));
    put(5, w_misc(MISC_HALT, 0));
    reset_dut();
    run_program(0, 200);
    check(loop_errors == 1, "loop underflow: one error pulse");
    check(status_pc() == 6, "loop underflow: pc");

    // depth shows in the status while halted inside loops
    pm_clear();
    put(0, w_do(10, 1));
    put(1, w_do(9, 1));
    put(2, w_misc(MISC_HALT, 0));
    reset_dut();
    run_program(0, 200);
    check(core_status[28:26] == 3'd2, "loop depth in status");
  endtask

  task automatic test_cache();
    // the PM load in E1 sends the fetch of 4 to the cache on every pass
    for (int mode = 0; mode <= 5; mode++) begin
      int expected[$];
      int expected_stalls;
      pm_clear();
      put(0, w_do(4, 3));
      put(1, w_xfer(0, 0, 0, XFER_LOAD, 0, 0));
      put(2, w_nop());
      put(3, w_nop());
      put(4, w_nop());
      put(5, w_misc(MISC_HALT, 0));
      inv_word = with_id(w_nop(), 1000);
      race_addr = 4;
      race_inv_addr = 4;
      case (mode)
        0: begin
             expected = '{-1, -1, -1, 0, 1, 2, 3, 4, 1, 2, 3, 4, 1, 2, 3, 4, 5, -1, -1, -1};
             expected_stalls = 1;
           end
        1, 2: begin
             expected = '{-1, -1, -1, 0, 1, 2, 3, 4, 1, 2, 3, 1000, 1, 2, 3, 1000, 5, -1, -1, -1};
             expected_stalls = 2;
           end
        3: begin
             expected = '{-1, -1, -1, 0, 1, 2, 3, 1000, 1, 2, 3, 1000, 1, 2, 3, 1000, 5, -1, -1, -1};
             expected_stalls = 3;
           end
        4: begin
             expected = '{-1, -1, -1, 0, 1, 2, 3, 4, 1, 2, 3, 1000, 1, 2, 3, 1000, 5, -1, -1, -1};
             expected_stalls = 2;
           end
        default: begin
             race_inv_addr = 40;
             expected = '{-1, -1, -1, 0, 1, 2, 3, 4, 1, 2, 3, 4, 1, 2, 3, 4, 5, -1, -1, -1};
             expected_stalls = 1;
           end
      endcase
      race_mode = mode == 5 ? 1 : mode;
      reset_dut();
      run_program(0, 500);
      check_trace($sformatf("cache mode %0d", mode), expected);
      check(stalls == expected_stalls, $sformatf("cache mode %0d: %0d stall cycles", mode, stalls));
      check(race_mode == 0 || race_done, $sformatf("cache mode %0d: race not provoked", mode));
      race_mode = 0;
    end

    // the same loop under random stalls
    pm_clear();
    put(0, w_do(4, 3));
    put(1, w_xfer(0, 0, 0, XFER_LOAD, 0, 0));
    put(2, w_nop());
    put(3, w_nop());
    put(4, w_nop());
    put(5, w_misc(MISC_HALT, 0));
    for (int pass = 0; pass < 20; pass++) begin
      stall_pct = 40;
      reset_dut();
      run_program(0, 2000);
      check_trace($sformatf("cache random stalls %0d", pass),
                  '{-1, -1, -1, 0, 1, 2, 3, 4, 1, 2, 3, 4, 1, 2, 3, 4, 5, -1, -1, -1});
    end
    stall_pct = 0;
  endtask

  logic        alone_lookup;
  logic [9:0]  alone_addr;
  logic        alone_fill;
  logic        alone_bist;
  logic        alone_hit;
  logic [63:0] alone_data;
  logic [1:0]  alone_fail;

  // icache on its own: aliasing lines, the hit compare and the BIST clear
  task automatic test_icache_alone();
    icache_probe(4, 0);
    icache_fill(4);
    icache_probe(4, 1);
    icache_probe(68, 0);
    icache_fill(68);
    icache_probe(68, 1);
    icache_probe(4, 0);
    icache_probe(5, 0);
    icache_fill(5);
    icache_probe(5, 1);
    @(posedge clk);
    #1;
    alone_bist = 1'b1;
    @(posedge clk);
    #1;
    alone_bist = 1'b0;
    icache_probe(5, 0);
  endtask

  icache u_icache_alone (
    .clk(clk), .rst(rst), .test_en(1'b0), .scan_mode(1'b0), .lookup(alone_lookup), .lookup_addr(alone_addr),
    .hit(alone_hit), .data(alone_data), .fill(alone_fill), .fill_addr(alone_addr), .fill_data({54'd0, alone_addr}),
    .inv(1'b0), .inv_addr(10'd0), .bist_sel(alone_bist), .bist_clear(1'b0), .bist_ce(1'b0), .bist_we(1'b0),
    .bist_addr(6'd0), .bist_data(1'b0), .bist_bg(1'b0), .bist_cmp(1'b0), .bist_fail(alone_fail)
  );

  initial begin
    alone_lookup = 1'b0;
    alone_fill = 1'b0;
    alone_bist = 1'b0;
    alone_addr = 10'd0;
  end

  task automatic icache_probe(int addr, bit expect_hit);
    @(posedge clk);
    #1;
    alone_lookup = 1'b1;
    alone_addr = 10'(addr);
    @(posedge clk);
    #1;
    alone_lookup = 1'b0;
    if (alone_hit !== expect_hit)
      fail($sformatf("icache alone: %0d hit %b", addr, alone_hit));
    if (expect_hit && alone_data !== {54'd0, 10'(addr)})
      fail($sformatf("icache alone: %0d data %h", addr, alone_data));
  endtask

  task automatic icache_fill(int addr);
    @(posedge clk);
    #1;
    alone_fill = 1'b1;
    alone_addr = 10'(addr);
    @(posedge clk);
    #1;
    alone_fill = 1'b0;
  endtask

  task automatic handlers();
    put(8, w_misc(MISC_EVENT, 1));
    put(9, w_branch(BR_RTI, COND_ALWAYS, 0, 0));
    put(16, w_misc(MISC_EVENT, 2));
    put(17, w_branch(BR_RTI, COND_ALWAYS, 0, 0));
    put(24, w_nop());
    put(25, w_branch(BR_RTI, COND_ALWAYS, 0, 0));
    put(32, w_nop());
    put(33, w_branch(BR_RTI, COND_ALWAYS, 0, 0));
  endtask

  // checks that the handler sits in the main sequence as: last, - - -, handler, - -, next
  task automatic check_irq_shape(string name, int first, int last, int handler[$], output int resume_index);
    int i = 0;
    int expect_next = first;
    int found = -1;
    resume_index = -1;
    while (i < trace.size() && trace[i] < 0)
      i++;
    while (i < trace.size()) begin
      if (trace[i] == expect_next) begin
        expect_next++;
        i++;
      end else if (trace[i] == -1 && found < 0 && i + 3 + handler.size() + 2 < trace.size()) begin
        bit ok = trace[i + 1] == -1 && trace[i + 2] == -1;
        foreach (handler[h])
          if (trace[i + 3 + h] != handler[h])
            ok = 0;
        if (trace[i + 3 + handler.size()] != -1 || trace[i + 4 + handler.size()] != -1)
          ok = 0;
        if (!ok)
          break;
        found = i;
        resume_index = i + 3;
        i = i + 5 + handler.size();
      end else begin
        break;
      end
    end
    if (expect_next != last + 1 || found < 0) begin
      fail({name, ": interrupt shape"});
      $display("  got %s", show(trace));
    end
  endtask

  task automatic test_interrupts();
    int resume;
    int irq_cycle;

    // straight code, handler k = 1
    for (int pass = 0; pass < 2; pass++) begin
      pm_clear();
      handlers();
      put(100, w_misc(MISC_IMASK, 4'hf));
      put(101, w_misc(MISC_EI, 0));
      for (int a = 102; a < 140; a++)
        put(a, w_nop());
      put(140, w_misc(MISC_HALT, 0));
      stall_pct = pass == 0 ? 0 : 30;
      reset_dut();
      clear_counts();
      start(100);
      repeat (20) @(posedge clk);
      #1;
      evt_irq = 4'b0010;
      irq_cycle = cycle;
      repeat (3) @(posedge clk);
      #1;
      evt_irq = 4'b0000;
      wait_halted(1000);
      check_irq_shape($sformatf("irq straight stall %0d", stall_pct), 100, 140, '{16, 17}, resume);
      if (pass == 0 && resume >= 0)
        check(trace_cycle[resume] - irq_cycle == 8,
              $sformatf("irq straight: handler issued %0d cycles after the pin", trace_cycle[resume] - irq_cycle));
      check(events1 == 1 && events0 == 0, "irq straight: event pulses");
      check(core_status[2] == 1'b1, "irq straight: IE set again by RTI");
      check(core_status[11:8] == 4'd0, "irq straight: nothing pending");
      check(core_status[35:32] == 4'd0, "irq straight: stack empty");
    end
    stall_pct = 0;

    // a chain of taken jumps defers the interrupt until it ends
    pm_clear();
    handlers();
    put(100, w_misc(MISC_IMASK, 4'hf));
    put(101, w_misc(MISC_EI, 0));
    for (int a = 102; a < 110; a++)
      put(a, w_branch(BR_JUMP, COND_ALWAYS, a + 1, 0));
    for (int a = 110; a < 120; a++)
      put(a, w_nop());
    put(120, w_misc(MISC_HALT, 0));
    reset_dut();
    clear_counts();
    start(100);
    repeat (8) @(posedge clk);
    #1;
    evt_irq = 4'b0001;
    wait_halted(1000);
    evt_irq = 4'b0000;
    begin
      int position = -1;
      foreach (trace[i])
        if (trace[i] == 8)
          position = i;
      check(position > 0 && trace[position - 4] >= 110, $sformatf("irq after jumps: handler after %0d",
                                                                  position > 3 ? trace[position - 4] : -1));
    end
    check(events0 == 1, "irq after jumps: event");

    // IDLE waits for the interrupt and returns after it
    pm_clear();
    handlers();
    put(100, w_misc(MISC_IMASK, 4'hf));
    put(101, w_misc(MISC_EI, 0));
    put(102, w_misc(MISC_IDLE, 0));
    put(103, w_nop());
    put(104, w_misc(MISC_HALT, 0));
    reset_dut();
    clear_counts();
    start(100);
    repeat (20) @(posedge clk);
    #1;
    check(core_status[1] == 1'b1, "idle: status bit");
    check(status_pc() == 103, "idle: pc");
    evt_irq = 4'b0010;
    irq_cycle = cycle;
    wait_halted(1000);
    evt_irq = 4'b0000;
    begin
      int tail[$];
      int expected[$];
      expected = '{-1, -1, -1, 16, 17, -1, -1, 103, 104, -1, -1, -1};
      for (int i = trace.size() - 12; i < trace.size(); i++)
        tail.push_back(trace[i]);
      if (tail != expected) begin
        fail("idle: trace tail");
        $display("  got %s", show(trace));
      end
    end
    check(core_status[1] == 1'b0, "idle: status bit cleared");

    // mask and priority: 0 and 2 enabled, 1 stays pending
    pm_clear();
    handlers();
    put(100, w_misc(MISC_IMASK, 4'b0101));
    put(101, w_misc(MISC_EI, 0));
    for (int a = 102; a < 140; a++)
      put(a, w_nop());
    put(140, w_misc(MISC_HALT, 0));
    reset_dut();
    clear_counts();
    start(100);
    repeat (20) @(posedge clk);
    #1;
    evt_irq = 4'b0111;
    wait_halted(1000);
    evt_irq = 4'b0000;
    begin
      int at8 = -1;
      int at24 = -1;
      int at16 = -1;
      foreach (trace[i]) begin
        if (trace[i] == 8)
          at8 = i;
        if (trace[i] == 24)
          at24 = i;
        if (trace[i] == 16)
          at16 = i;
      end
      check(at8 > 0 && at24 > at8 && at16 < 0, $sformatf("priority: %0d %0d %0d", at8, at24, at16));
    end
    check(core_status[11:8] == 4'b0010, $sformatf("priority: pending %b", core_status[11:8]));

    // the request lands at every point of a loop body, which must still run six times
    for (int offset = 0; offset < 20; offset++) begin
      int main[$];
      int expected[$];
      int handler_count = 0;
      pm_clear();
      handlers();
      put(100, w_misc(MISC_IMASK, 4'hf));
      put(101, w_misc(MISC_EI, 0));
      put(102, w_do(106, 6));
      for (int a = 103; a < 111; a++)
        put(a, w_nop());
      put(111, w_misc(MISC_HALT, 0));
      reset_dut();
      clear_counts();
      start(100);
      repeat (6 + offset) @(posedge clk);
      #1;
      evt_irq = 4'b0010;
      wait_halted(1000);
      evt_irq = 4'b0000;
      expected = '{100, 101, 102};
      for (int k = 0; k < 6; k++)
        for (int a = 103; a <= 106; a++)
          expected.push_back(a);
      for (int a = 107; a <= 111; a++)
        expected.push_back(a);
      foreach (trace[i]) begin
        if (trace[i] == 16)
          handler_count++;
        if (trace[i] >= 100)
          main.push_back(trace[i]);
      end
      if (main != expected || handler_count != 1) begin
        fail($sformatf("irq in loop, offset %0d", offset));
        $display("  got %s", show(trace));
      end
    end

    // a halt during the drain of a taken interrupt lets the interrupt go first
    pm_clear();
    handlers();
    put(100, w_misc(MISC_IMASK, 4'hf));
    put(101, w_misc(MISC_EI, 0));
    for (int a = 102; a < 140; a++)
      put(a, w_nop());
    put(140, w_misc(MISC_HALT, 0));
    reset_dut();
    clear_counts();
    start(100);
    repeat (20) @(posedge clk);
    #1;
    evt_irq = 4'b0010;
    repeat (3) @(posedge clk);
    #1;
    halt_req = 1'b1;
    @(posedge clk);
    #1;
    halt_req = 1'b0;
    evt_irq = 4'b0000;
    wait_halted(200);
    begin
      int last_issued = -1;
      foreach (trace[i])
        if (trace[i] >= 0)
          last_issued = trace[i];
      check(last_issued >= 102 && last_issued < 140 && status_pc() == 16,
            $sformatf("halt in interrupt drain: pc %0d after %0d", status_pc(), last_issued));
      check(core_status[35:32] == 4'd1 && !core_status[2], "halt in interrupt drain: return address pushed");
    end

    // IE off: the request waits for EI
    pm_clear();
    handlers();
    put(100, w_misc(MISC_IMASK, 4'hf));
    for (int a = 101; a < 130; a++)
      put(a, w_nop());
    put(130, w_misc(MISC_EI, 0));
    for (int a = 131; a < 140; a++)
      put(a, w_nop());
    put(140, w_misc(MISC_HALT, 0));
    reset_dut();
    clear_counts();
    start(100);
    repeat (8) @(posedge clk);
    #1;
    evt_irq = 4'b1000;
    wait_halted(1000);
    evt_irq = 4'b0000;
    begin
      int position = -1;
      foreach (trace[i])
        if (trace[i] == 32)
          position = i;
      check(position > 0 && trace[position - 4] >= 131, "IE off: handler after EI");
    end
  endtask

  task automatic test_halt_run();
    int halt_cycle;
    int first_pc;
    int all[$];

    // halt packet in straight code, then run from the status pc
    pm_clear();
    for (int a = 100; a < 160; a++)
      put(a, w_nop());
    put(160, w_misc(MISC_HALT, 0));
    reset_dut();
    clear_counts();
    start(100);
    repeat (15) @(posedge clk);
    #1;
    halt_req = 1'b1;
    halt_cycle = cycle;
    @(posedge clk);
    #1;
    halt_req = 1'b0;
    wait_halted(200);
    first_pc = status_pc();
    check(trace[trace.size() - 1] == -1 && trace[trace.size() - 2] == -1 && trace[trace.size() - 3] == -1
          && trace[trace.size() - 4] == first_pc - 1, "halt packet: three empty slots after the last issue");
    check(evt_halted, "halt packet: evt_halted");
    foreach (trace[i])
      if (trace[i] >= 0)
        all.push_back(trace[i]);
    check(trace_cycle[trace.size() - 1] + 1 - halt_cycle == 6, "halt packet: halted 6 cycles after the request");
    run_program(first_pc, 500);
    foreach (trace[i])
      if (trace[i] >= 0)
        all.push_back(trace[i]);
    begin
      bit ok = all.size() == 61;
      foreach (all[i])
        if (all[i] != 100 + i)
          ok = 0;
      check(ok, "halt and run: every instruction issued once");
    end

    // halt pin held: a run halts again at once without issuing
    pm_clear();
    for (int a = 100; a < 160; a++)
      put(a, w_nop());
    put(160, w_misc(MISC_HALT, 0));
    reset_dut();
    clear_counts();
    start(100);
    repeat (10) @(posedge clk);
    #1;
    evt_halt = 1'b1;
    wait_halted(200);
    first_pc = status_pc();
    run_program(first_pc, 200);
    check(status_pc() == first_pc, "halt pin: pc kept");
    begin
      bit any = 0;
      foreach (trace[i])
        if (trace[i] >= 0)
          any = 1;
      check(!any, "halt pin: nothing issued while the pin is high");
    end
    evt_halt = 1'b0;
    run_program(first_pc, 500);
    check(status_pc() == 161, "halt pin: run to the end");

    // halt with a taken jump in D: the status pc is the target
    pm_clear();
    put(100, w_nop());
    put(101, w_nop());
    put(102, w_branch(BR_JUMP, COND_ALWAYS, 120, 0));
    for (int a = 103; a < 110; a++)
      put(a, w_nop());
    for (int a = 120; a < 125; a++)
      put(a, w_nop());
    put(125, w_misc(MISC_HALT, 0));
    reset_dut();
    clear_counts();
    start(100);
    forever begin
      @(posedge clk);
      #1;
      if (id_valid && id_of(id_instr) == 102)
        break;
    end
    halt_req = 1'b1;
    @(posedge clk);
    #1;
    halt_req = 1'b0;
    wait_halted(200);
    check(status_pc() == 120, $sformatf("halt over jump: pc %0d", status_pc()));
    check_trace("halt over jump", '{-1, -1, -1, 100, 101, 102, -1, -1, -1});

    // run is ignored while running and while BIST runs
    pm_clear();
    for (int a = 100; a < 130; a++)
      put(a, w_nop());
    put(130, w_misc(MISC_HALT, 0));
    put(200, w_misc(MISC_HALT, 0));
    reset_dut();
    clear_counts();
    start(100);
    repeat (10) @(posedge clk);
    #1;
    run_req = 1'b1;
    run_addr = 10'd200;
    @(posedge clk);
    #1;
    run_req = 1'b0;
    wait_halted(500);
    check(status_pc() == 131, "run while running: ignored");
    bist_running = 1'b1;
    @(posedge clk);
    #1;
    run_req = 1'b1;
    run_addr = 10'd100;
    @(posedge clk);
    #1;
    run_req = 1'b0;
    repeat (5) @(posedge clk);
    check(core_halted && status_pc() == 131, "run during BIST: ignored");
    bist_running = 1'b0;

    // halt while idle
    pm_clear();
    put(100, w_misc(MISC_IDLE, 0));
    reset_dut();
    clear_counts();
    start(100);
    repeat (10) @(posedge clk);
    #1;
    check(!core_halted && core_status[1], "idle: waiting");
    halt_req = 1'b1;
    @(posedge clk);
    #1;
    halt_req = 1'b0;
    wait_halted(100);
    check(status_pc() == 101 && !core_status[1], "halt while idle");

    // after reset: halted, pc 0, both stacks empty
    reset_dut();
    check(core_halted && evt_halted && status_pc() == 0 && core_status[35:26] == 10'd0, "reset state");
  endtask

  task automatic test_events();
    pm_clear();
    put(0, w_misc(MISC_EVENT, 3));
    put(1, w_misc(MISC_EVENT, 1));
    put(2, w_misc(MISC_IMASK, 4'ha));
    put(3, w_misc(MISC_EI, 0));
    put(4, w_misc(MISC_HALT, 0));
    for (int pass = 0; pass < 2; pass++) begin
      stall_pct = pass == 0 ? 0 : 40;
      reset_dut();
      run_program(0, 200);
      check(events0 == 2 && events1 == 1, $sformatf("events: %0d %0d", events0, events1));
      check(core_status[7:4] == 4'ha && core_status[2], "imask and EI");
    end
    stall_pct = 0;
  endtask

  task automatic test_dag();
    int s;
    pm_clear();
    s = 0;
    // linear on set 0: I = 100, M = 3
    put(s++, w_ldi(LDI_DAG_DM, 0, 0, 100));
    put(s++, w_ldi(LDI_DAG_DM, 1, 0, 3));
    put(s++, w_xfer(XFER_LOAD, 0, 0, 0, 0, 0));
    put(s++, w_xfer(XFER_STORE, 0, 0, 0, 0, 0));
    put(s++, w_xfer(XFER_MODIFY, 0, 0, 0, 0, 0));
    put(s++, w_xfer(XFER_LOAD, 0, 0, 0, 0, 0));
    // circular on set 1: B = 8, L = 8, I = 10, M1 = 4
    put(s++, w_ldi(LDI_DAG_DM, 3, 1, 8));
    put(s++, w_ldi(LDI_DAG_DM, 2, 1, 8));
    put(s++, w_ldi(LDI_DAG_DM, 0, 1, 10));
    put(s++, w_ldi(LDI_DAG_DM, 1, 1, 4));
    for (int k = 0; k < 4; k++)
      put(s++, w_xfer(XFER_LOAD, 1, 1, 0, 0, 0));
    // landing exactly on B + L wraps to B
    put(s++, w_ldi(LDI_DAG_DM, 0, 1, 12));
    put(s++, w_xfer(XFER_LOAD, 1, 1, 0, 0, 0));
    put(s++, w_xfer(XFER_LOAD, 1, 1, 0, 0, 0));
    // circular with a negative step, M2 = -3, I1 = 9
    put(s++, w_ldi(LDI_DAG_DM, 1, 2, 16'hfffd));
    put(s++, w_ldi(LDI_DAG_DM, 0, 1, 9));
    for (int k = 0; k < 5; k++)
      put(s++, w_xfer(XFER_LOAD, 1, 2, 0, 0, 0));
    // circular ending at 0xffff: B = 0xfff0, L = 0x10
    put(s++, w_ldi(LDI_DAG_DM, 3, 3, 16'hfff0));
    put(s++, w_ldi(LDI_DAG_DM, 2, 3, 16'h10));
    put(s++, w_ldi(LDI_DAG_DM, 0, 3, 16'hfff8));
    put(s++, w_ldi(LDI_DAG_DM, 1, 3, 4));
    for (int k = 0; k < 4; k++)
      put(s++, w_xfer(XFER_LOAD, 3, 3, 0, 0, 0));
    // bit reverse on set 2: B = 0x200, L = 8, M0 = 1, I2 = 0
    put(s++, w_ldi(LDI_DAG_DM, 3, 2, 16'h200));
    put(s++, w_ldi(LDI_DAG_DM, 2, 2, 8));
    put(s++, w_ldi(LDI_DAG_DM, 0, 2, 0));
    put(s++, w_ldi(LDI_DAG_DM, 1, 0, 1));
    put(s++, w_ldi(LDI_BREV_DM, 0, 0, 4'b0100));
    for (int k = 0; k < 9; k++)
      put(s++, w_xfer(XFER_LOAD, 2, 0, 0, 0, 0));
    // bit reverse, L = 2048
    put(s++, w_ldi(LDI_DAG_DM, 2, 2, 2048));
    put(s++, w_ldi(LDI_DAG_DM, 0, 2, 3));
    put(s++, w_xfer(XFER_LOAD, 2, 0, 0, 0, 0));
    put(s++, w_xfer(XFER_LOAD, 2, 0, 0, 0, 0));
    // the PM generator on its own fields, and DM unchanged by PM loads
    put(s++, w_ldi(LDI_DAG_PM, 0, 1, 50));
    put(s++, w_ldi(LDI_DAG_PM, 1, 3, 16'hfffe));
    put(s++, w_xfer(0, 0, 0, XFER_LOAD, 1, 3));
    put(s++, w_xfer(0, 0, 0, XFER_STORE, 1, 3));
    put(s++, w_ldi(LDI_DAG_PM, 3, 0, 16'h300));
    put(s++, w_ldi(LDI_DAG_PM, 2, 0, 4));
    put(s++, w_ldi(LDI_DAG_PM, 0, 0, 1));
    put(s++, w_ldi(LDI_DAG_PM, 1, 0, 1));
    put(s++, w_ldi(LDI_BREV_PM, 0, 0, 4'b0001));
    for (int k = 0; k < 4; k++)
      put(s++, w_xfer(0, 0, 0, XFER_LOAD, 0, 0));
    // both buses in one instruction, and a DM LDI that the PM side ignores
    put(s++, w_ldi(LDI_DAG_DM, 0, 0, 7));
    put(s++, w_xfer(XFER_LOAD, 0, 0, XFER_LOAD, 1, 3));
    put(s++, w_misc(MISC_HALT, 0));

    dag_check = 1;
    for (int pass = 0; pass < 2; pass++) begin
      dm_expect = '{100, 103, 106, 109,
                    10, 14, 10, 14,
                    12, 8,
                    9, 14, 11, 8, 13,
                    16'hfff8, 16'hfffc, 16'hfff0, 16'hfff4,
                    16'h200, 16'h204, 16'h202, 16'h206, 16'h201, 16'h205, 16'h203, 16'h207, 16'h200,
                    16'h800, 16'h300,
                    7};
      pm_expect = '{50, 48,
                    16'h302, 16'h301, 16'h303, 16'h300,
                    46};
      stall_pct = pass == 0 ? 0 : 30;
      reset_dut();
      run_program(0, 3000);
      check(dm_expect.size() == 0, $sformatf("dag: %0d DM addresses not seen", dm_expect.size()));
      check(pm_expect.size() == 0, $sformatf("dag: %0d PM addresses not seen", pm_expect.size()));
    end
    stall_pct = 0;
    dag_check = 0;
  endtask

  // main
  initial begin
    rst = 1'b1;
    dm_force = 1'b0;
    pm_force = 1'b0;
    ic_inv = 1'b0;
    ic_inv_addr = 10'd0;
    test_straight();
    test_branches();
    test_conditions();
    test_calls();
    test_loops();
    test_cache();
    test_icache_alone();
    test_interrupts();
    test_halt_run();
    test_events();
    test_dag();
    if (errors != 0)
      $fatal(1, "FAIL seq_unit_tb: %0d errors", errors);
    $display("PASS seq_unit_tb");
    $finish;
  end

endmodule
