module seq
  import dsp_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,
  output logic        adv,
  output logic        id_valid,
  output logic [63:0] id_instr,
  output logic        ex_valid,
  output logic [63:0] ex_instr,
  input  logic [2:0]  pe_flags,
  output logic        fetch_req,
  output logic [9:0]  fetch_addr,
  input  logic [63:0] fetch_data,
  output logic        ic_lookup,
  output logic [9:0]  ic_lookup_addr,
  input  logic        ic_hit,
  input  logic [63:0] ic_data,
  output logic        ic_fill,
  output logic [9:0]  ic_fill_addr,
  output logic [63:0] ic_fill_data,
  input  logic        dm_force,
  input  logic        pm_force,
  input  logic [3:0]  evt_irq,
  input  logic        evt_halt,
  output logic        evt_halted,
  output logic [1:0]  evt_event,
  input  logic        run_req,
  input  logic [9:0]  run_addr,
  input  logic        halt_req,
  input  logic        bist_running,
  output logic        core_halted,
  output logic [63:0] core_status,
  output logic        err_pcstack,
  output logic        err_loopstack
);

  // pin registers
  logic [3:0] irq_pin;
  logic [3:0] irq_last;
  logic       halt_pin;

  always_ff @(posedge clk) begin
    irq_pin <= evt_irq;
    irq_last <= irq_pin;
    halt_pin <= evt_halt;
  end

  // core state
  logic       halted;
  logic       running;
  logic       idle;
  logic       irq_drain;
  logic       halt_drain;
  logic [9:0] pc;
  logic [9:0] pc_next;
  logic       pc_load;
  logic [1:0] settle;
  logic       ie;
  logic [3:0] imask;
  logic [3:0] pending;

  // F2 state
  logic        f2_valid;
  logic [9:0]  f2_pc;
  logic        f2_fresh;
  logic        f2_lookup;
  logic        f2_missed;
  logic        f2_refill;
  logic        f2_back;
  logic        f2_done;
  logic [63:0] hold_word;
  logic [63:0] f2_word;
  logic        f2_control;
  logic        f2_short;
  logic        miss;
  logic        refill;

  // D state
  logic        d_valid;
  logic [9:0]  id_pc;
  logic [2:0]  id_type;
  logic        id_compute;
  logic        id_branch;
  logic        id_do;
  logic        id_misc;
  logic [1:0]  id_kind;
  logic [3:0]  id_sub;
  logic [3:0]  id_cond_code;
  logic [8:0]  id_cond;
  logic [9:0]  id_next;
  logic        id_short;
  logic [9:0]  id_target;
  logic        id_pm_access;
  logic        d_back;
  logic        d_done;

  // E1 state
  logic [9:0]  ex_target;
  logic [9:0]  ex_link;
  logic [8:0]  ex_cond;
  logic        ex_call;
  logic        ex_return;
  logic        ex_rti;
  logic        ex_abort;
  logic        ex_halt;
  logic        ex_idle;
  logic        ex_ei;
  logic        ex_di;
  logic        ex_imask;
  logic [1:0]  ex_event;
  logic        ex_control;
  logic        ex_pm_access;
  logic        ex_back;
  logic        ex_done;

  // F1 and control
  logic        flag_z;
  logic        flag_n;
  logic        flag_v;
  logic [8:0]  cond_met;
  logic        taken;
  logic        stop;
  logic        squash;
  logic        halt_ext;
  logic        halt_enter;
  logic        landed;
  logic        run_go;
  logic        vec_go;
  logic        f1_go;
  logic        fetching;
  logic        f1_accept;
  logic [9:0]  f1_base;
  logic [9:0]  f1_addr;
  logic        do_squash;
  logic [3:0]  irq_rise;
  logic [3:0]  irq_ready;
  logic [3:0]  irq_first;
  logic [2:0]  irq_number;
  logic [2:0]  irq_slot;
  logic        irq_ok;
  logic        irq_take;

  // stacks
  logic        pcs_push;
  logic [9:0]  pcs_push_addr;
  logic        pcs_pop;
  logic [9:0]  pcs_top;
  logic [3:0]  pcs_depth;
  logic        loop_push;
  logic        loop_back;
  logic        loop_done;
  logic [9:0]  loop_start;
  logic [9:0]  loop_top;
  logic        loop_full;
  logic [2:0]  loop_depth;

  // gated clocks
  logic        d_clk;
  logic        ex_clk;
  logic        hold_clk;

  // stall
  assign miss = f2_missed || (f2_lookup && !ic_hit);
  assign adv = !(dm_force || pm_force || miss);
  assign refill = miss && !pm_force;

  // branch resolution in E1
  assign flag_z = pe_flags[0];
  assign flag_n = pe_flags[1];
  assign flag_v = pe_flags[2];
  assign cond_met = {!flag_v, flag_v, !flag_n && !flag_z, flag_n || flag_z, !flag_n, flag_n, !flag_z, flag_z, 1'b1};
  assign taken = |(ex_cond & cond_met);
  assign stop = ex_halt || ex_idle;
  assign squash = taken || stop;

  // F1 next pc
  assign halt_ext = halt_req || halt_pin;
  assign vec_go = irq_drain && !f2_valid && !d_valid && !ex_valid;
  assign f1_go = (running || vec_go) && !halt_ext && !stop;
  assign fetching = f1_go && !do_squash;
  assign f1_base = irq_drain ? {4'd0, irq_slot, 3'd0} : pc;
  assign f1_addr = taken ? ex_target : f1_base;

  // the fetch in the cycle of an interrupt take is dropped
  assign f1_accept = adv && fetching && !irq_take;

  // fetch requests
  assign fetch_req = !pm_force && (miss || (!dm_force && f1_go && !ex_pm_access));
  assign fetch_addr = miss ? f2_pc : f1_addr;
  assign ic_lookup = adv && f1_go && ex_pm_access;
  assign ic_lookup_addr = f1_addr;
  assign ic_fill = f2_refill;
  assign ic_fill_addr = f2_pc;
  assign ic_fill_data = fetch_data;

  // F2 word
  always_comb begin
    if (f2_lookup)
      f2_word = ic_data;
    else if (f2_fresh)
      f2_word = fetch_data;
    else
      f2_word = hold_word;
  end

  assign f2_control = f2_valid && (f2_word[63:62] == 2'b01 || f2_word[63:61] == TYPE_MISC);

  // a DO whose body has one or two instructions, found here to keep D short
  assign f2_short = f2_word[63:61] == TYPE_DO && (f2_word[9:0] == f2_pc + 10'd1 || f2_word[9:0] == f2_pc + 10'd2);

  always_ff @(posedge clk) begin
    if (rst) begin
      f2_valid <= 1'b0;
      f2_fresh <= 1'b0;
      f2_lookup <= 1'b0;
      f2_missed <= 1'b0;
      f2_refill <= 1'b0;
      f2_back <= 1'b0;
      f2_done <= 1'b0;
    end else if (adv) begin
      f2_valid <= f1_accept;
      f2_back <= f1_accept && loop_back;
      f2_done <= f1_accept && loop_done;
      f2_fresh <= 1'b1;
      f2_lookup <= f1_accept && ex_pm_access;
      f2_missed <= 1'b0;
      f2_refill <= 1'b0;
    end else begin
      f2_fresh <= refill;
      f2_lookup <= 1'b0;
      f2_missed <= miss && !refill;
      f2_refill <= refill;
    end
  end

  // the macro outputs do not hold, so the first F2 cycle is kept for stalls
  clock_gate u_hold_gate (
    .clk     (clk),
    .enable  (f2_fresh),
    .test_en (test_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_word <= f2_word;
  end

  // F2 to D
  clock_gate u_d_gate (
    .clk     (clk),
    .enable  (adv),
    .test_en (test_en),
    .gclk    (d_clk)
  );

  always_ff @(posedge d_clk) begin
    f2_pc <= f1_addr;
    id_instr <= f2_word;
    id_pc <= f2_pc;
    id_short <= f2_short;
    d_back <= f2_back;
    d_done <= f2_done;
  end

  always_ff @(posedge clk) begin
    if (rst)
      d_valid <= 1'b0;
    else if (adv)
      d_valid <= f2_valid && !squash && !do_squash;
  end

  assign id_valid = d_valid && !squash;

  // decode
  assign id_type = id_instr[63:61];
  assign id_compute = id_type == TYPE_COMPUTE;
  assign id_branch = id_type == TYPE_BRANCH;
  assign id_do = id_type == TYPE_DO;
  assign id_misc = id_type == TYPE_MISC;
  assign id_kind = id_instr[56:55];
  assign id_sub = id_instr[56:53];
  assign id_cond_code = id_instr[60:57];
  assign id_cond = (id_cond_code <= COND_VC) ? 9'd1 << id_cond_code : 9'd0;
  assign id_next = id_pc + 10'd1;
  assign id_pm_access = id_compute && (id_instr[14:13] == XFER_LOAD || id_instr[14:13] == XFER_STORE);

  always_comb begin
    if (id_branch && !id_kind[1])
      id_target = id_instr[9:0];
    else if (id_branch)
      id_target = pcs_top;
    else
      id_target = id_next;
  end

  // a short loop body is refetched from DO + 1 with the loop already on the stack
  assign do_squash = id_valid && id_short && !loop_full;

  // D to E1
  clock_gate u_ex_gate (
    .clk     (clk),
    .enable  (adv),
    .test_en (test_en),
    .gclk    (ex_clk)
  );

  always_ff @(posedge ex_clk) begin
    ex_instr <= id_instr;
    ex_target <= id_target;
    ex_link <= id_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ex_valid <= 1'b0;
      ex_cond <= 9'd0;
      ex_call <= 1'b0;
      ex_return <= 1'b0;
      ex_rti <= 1'b0;
      ex_abort <= 1'b0;
      ex_halt <= 1'b0;
      ex_idle <= 1'b0;
      ex_ei <= 1'b0;
      ex_di <= 1'b0;
      ex_imask <= 1'b0;
      ex_event <= 2'd0;
      ex_control <= 1'b0;
      ex_pm_access <= 1'b0;
      ex_back <= 1'b0;
      ex_done <= 1'b0;
    end else if (adv) begin
      ex_valid <= id_valid;
      ex_cond <= (id_valid && id_branch) ? id_cond : 9'd0;
      ex_call <= id_valid && id_branch && id_kind == BR_CALL;
      ex_return <= id_valid && id_branch && id_kind[1];
      ex_rti <= id_valid && id_branch && id_kind == BR_RTI;
      ex_abort <= id_valid && id_branch && id_kind == BR_JUMP && id_instr[54];
      ex_halt <= id_valid && id_misc && id_sub == MISC_HALT;
      ex_idle <= id_valid && id_misc && id_sub == MISC_IDLE;
      ex_ei <= id_valid && id_misc && id_sub == MISC_EI;
      ex_di <= id_valid && id_misc && id_sub == MISC_DI;
      ex_imask <= id_valid && id_misc && id_sub == MISC_IMASK;
      ex_event <= (id_valid && id_misc && id_sub == MISC_EVENT) ? id_instr[1:0] : 2'd0;
      ex_control <= id_valid && (id_branch || id_do || id_misc);
      ex_pm_access <= id_valid && id_pm_access;
      ex_back <= id_valid && d_back;
      ex_done <= id_valid && d_done;
    end
  end

  // interrupts
  assign irq_rise = irq_pin & ~irq_last;
  assign irq_ready = pending & imask;
  assign irq_first = irq_ready & (~irq_ready + 4'd1);

  always_comb begin
    if (irq_ready[0])
      irq_number = 3'd1;
    else if (irq_ready[1])
      irq_number = 3'd2;
    else if (irq_ready[2])
      irq_number = 3'd3;
    else
      irq_number = 3'd4;
  end

  // no control instruction may be in flight, so the return address is pc
  assign irq_ok = ie && irq_ready != 4'd0 && (running || idle) && !halt_ext
                  && !f2_control && !(d_valid && (id_branch || id_do || id_misc)) && !ex_control;
  assign irq_take = adv && irq_ok;

  always_ff @(posedge clk) begin
    if (irq_take)
      irq_slot <= irq_number;
  end

  always_ff @(posedge clk) begin
    if (rst)
      pending <= 4'd0;
    else if (irq_take)
      pending <= (pending | irq_rise) & ~irq_first;
    else
      pending <= pending | irq_rise;
  end

  always_ff @(posedge clk) begin
    if (rst)
      ie <= 1'b0;
    else if (irq_take)
      ie <= 1'b0;
    else if (adv && (ex_ei || (taken && ex_rti)))
      ie <= 1'b1;
    else if (adv && ex_di)
      ie <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst)
      imask <= 4'd0;
    else if (adv && ex_imask)
      imask <= ex_instr[3:0];
  end

  always_ff @(posedge clk) begin
    if (rst)
      evt_event <= 2'd0;
    else
      evt_event <= adv ? ex_event : 2'd0;
  end

  // halt and run
  assign run_go = halted && run_req && !bist_running;
  assign halt_enter = !halted && !halt_drain && (halt_ext || (adv && ex_halt));

  // halt three empty slots after the last issue, when its last write lands
  assign landed = halt_drain && adv && !f2_valid && !d_valid && !ex_valid && settle[1];

  always_ff @(posedge clk) begin
    if (rst)
      settle <= 2'd3;
    else if (adv && ex_valid)
      settle <= 2'd0;
    else if (adv && settle != 2'd3)
      settle <= settle + 2'd1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      halted <= 1'b1;
      running <= 1'b0;
      idle <= 1'b0;
      irq_drain <= 1'b0;
      halt_drain <= 1'b0;
    end else if (run_go) begin
      halted <= 1'b0;
      running <= 1'b1;
    end else if (halt_enter) begin
      halt_drain <= 1'b1;
      running <= 1'b0;
      idle <= 1'b0;
      irq_drain <= 1'b0;
    end else if (halt_drain) begin
      if (landed) begin
        halt_drain <= 1'b0;
        halted <= 1'b1;
      end
    end else if (irq_take) begin
      irq_drain <= 1'b1;
      running <= 1'b0;
      idle <= 1'b0;
    end else if (adv && ex_idle) begin
      idle <= 1'b1;
      running <= 1'b0;
    end else if (adv && vec_go) begin
      irq_drain <= 1'b0;
      running <= 1'b1;
    end
  end

  // pc holds the next fetch address, which is the return address during an
  // interrupt drain. The stall and the interrupt take reach only the load
  // enable, because both arrive late in the cycle. A halt that meets a taken
  // interrupt before its vector is fetched leaves pc at the vector, so that
  // the interrupt counts as taken first.
  always_comb begin
    if (run_go)
      pc_next = run_addr;
    else if (irq_drain && !fetching)
      pc_next = {4'd0, irq_slot, 3'd0};
    else if (fetching && loop_back)
      pc_next = loop_start;
    else if (fetching && taken)
      pc_next = ex_target + 10'd1;
    else if (fetching)
      pc_next = f1_base + 10'd1;
    else if (squash && ex_idle && ex_back)
      pc_next = loop_top;
    else if (squash)
      pc_next = ex_target;
    else
      pc_next = id_next;
  end

  assign pc_load = run_go || (halt_enter && irq_drain) || (adv && !irq_take && (fetching || squash || do_squash));

  always_ff @(posedge clk) begin
    if (rst)
      pc <= 10'd0;
    else if (pc_load)
      pc <= pc_next;
  end

  // stacks
  assign pcs_push = (adv && taken && ex_call) || irq_take;
  assign pcs_push_addr = ex_call ? ex_link : pc;
  assign pcs_pop = adv && taken && ex_return;

  seq_pc_stack u_pc_stack (
    .clk       (clk),
    .rst       (rst),
    .test_en   (test_en),
    .clear     (run_go),
    .push      (pcs_push),
    .push_addr (pcs_push_addr),
    .pop       (pcs_pop),
    .top       (pcs_top),
    .depth     (pcs_depth),
    .err       (err_pcstack)
  );

  assign loop_push = id_valid && id_do;

  seq_loop_stack u_loop_stack (
    .clk        (clk),
    .rst        (rst),
    .test_en    (test_en),
    .clear      (run_go),
    .advance    (adv),
    .fetch      (fetching),
    .taken      (taken),
    .abort      (ex_abort),
    .abort_done (ex_done),
    .target     (ex_target),
    .base       (f1_base),
    .f2_back    (f2_back),
    .f2_done    (f2_done),
    .d_back     (d_valid && d_back),
    .d_done     (d_valid && d_done),
    .loop_back  (loop_back),
    .loop_done  (loop_done),
    .loop_start (loop_start),
    .issue      (id_valid),
    .push       (loop_push),
    .push_end   (id_instr[9:0]),
    .push_start (id_next),
    .push_count (id_instr[47:32]),
    .full       (loop_full),
    .depth      (loop_depth),
    .top_start  (loop_top),
    .err        (err_loopstack)
  );

  // status
  assign core_halted = halted;
  assign evt_halted = halted;
  assign core_status = {28'd0, pcs_depth, 3'd0, loop_depth, pc, 4'd0, pending, imask, 1'b0, ie, idle, halted};

endmodule
