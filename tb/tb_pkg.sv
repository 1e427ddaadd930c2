`timescale 1ns/1ps

package tb_pkg;

  // fabric map
  localparam logic [15:0] ADDR_RUN         = 16'hF000;
  localparam logic [15:0] ADDR_HALT        = 16'hF001;
  localparam logic [15:0] ADDR_BIST_START  = 16'hF002;
  localparam logic [15:0] ADDR_CORE_STATUS = 16'hF004;
  localparam logic [15:0] ADDR_BIST_STATUS = 16'hF005;
  localparam logic [15:0] ADDR_ERROR       = 16'hF006;
  localparam logic [15:0] ADDR_ID          = 16'hF007;
  localparam logic [15:0] PM_BASE          = 16'h1000;

  // error bits
  localparam logic [5:0] BISTDMA   = 6'b000001;
  localparam logic [5:0] BADADDR   = 6'b000010;
  localparam logic [5:0] RUNBUSY   = 6'b000100;
  localparam logic [5:0] BISTBUSY  = 6'b001000;
  localparam logic [5:0] PCSTACK   = 6'b010000;
  localparam logic [5:0] LOOPSTACK = 6'b100000;

  // bist figures
  localparam int BIST_MIN_CYCLES = 5120;
  localparam int BIST_MAX_CYCLES = 6000;
  localparam int BIST_START_LATENCY = 16;

  // integer add
  localparam logic [4:0] ADD = 5'd16;

  // transfers
  localparam logic [1:0] LOAD  = 2'd1;
  localparam logic [1:0] STORE = 2'd2;

  // address generator registers
  localparam logic [1:0] REG_I = 2'd0;
  localparam logic [1:0] REG_M = 2'd1;
  localparam logic [1:0] REG_L = 2'd2;
  localparam logic [1:0] REG_B = 2'd3;

  // misc operations
  localparam logic [3:0] SUB_IDLE  = 4'd1;
  localparam logic [3:0] SUB_HALT  = 4'd2;
  localparam logic [3:0] SUB_EVENT = 4'd3;
  localparam logic [3:0] SUB_EI    = 4'd4;
  localparam logic [3:0] SUB_IMASK = 4'd6;

  int error_count = 0;

  function automatic void fail(string message);
    $display("%t ERROR %s", $realtime, message);
    error_count++;
    if (error_count >= 40) begin
      $display("BENCH FAIL: stopped after %0d errors", error_count);
      $fatal(1, "too many errors");
    end
  endfunction

  function automatic void check_word(string what, logic [63:0] seen, logic [63:0] expected,
                                     logic [63:0] mask = '1);
    if (((seen ^ expected) & mask) !== 64'd0)
      fail($sformatf("%s: read %016h, expected %016h (mask %016h)", what, seen, expected, mask));
  endfunction

  // instruction encoders

  function automatic logic [63:0] alu(logic [4:0] op, logic [3:0] d, logic [3:0] a, logic [3:0] b,
                                      logic [3:0] cond = 4'd0);
    logic [63:0] word;
    word = '0;
    word[60:57] = cond;
    word[41:37] = op;
    word[36:33] = d;
    word[32:29] = a;
    word[28:25] = b;
    return word;
  endfunction

  function automatic logic [63:0] dm_xfer(logic [1:0] op, logic [3:0] register, logic [1:0] set,
                                          logic [1:0] modify);
    logic [63:0] word;
    word = '0;
    word[24:23] = op;
    word[22:19] = register;
    word[18:17] = set;
    word[16:15] = modify;
    return word;
  endfunction

  function automatic logic [63:0] pm_xfer(logic [1:0] op, logic [3:0] register, logic [1:0] set,
                                          logic [1:0] modify);
    logic [63:0] word;
    word = '0;
    word[14:13] = op;
    word[12:9] = register;
    word[8:7] = set;
    word[6:5] = modify;
    return word;
  endfunction

  function automatic logic [63:0] ldi_pe(logic [3:0] register, logic [31:0] value);
    logic [63:0] word;
    word = '0;
    word[63:61] = 3'd1;
    word[56:54] = 3'd0;
    word[53:50] = register;
    word[31:0] = value;
    return word;
  endfunction

  function automatic logic [63:0] ldi_dag(bit pm, logic [1:0] kind, logic [1:0] set, logic [15:0] value);
    logic [63:0] word;
    word = '0;
    word[63:61] = 3'd1;
    word[56:54] = pm ? 3'd4 : 3'd3;
    word[53:52] = kind;
    word[51:50] = set;
    word[15:0] = value;
    return word;
  endfunction

  function automatic logic [63:0] branch(logic [1:0] kind, logic [9:0] target, bit abort = 1'b0,
                                         logic [3:0] cond = 4'd0);
    logic [63:0] word;
    word = '0;
    word[63:61] = 3'd2;
    word[60:57] = cond;
    word[56:55] = kind;
    word[54] = abort;
    word[9:0] = target;
    return word;
  endfunction

  function automatic logic [63:0] jump(logic [9:0] target, bit abort = 1'b0);
    return branch(2'd0, target, abort);
  endfunction

  function automatic logic [63:0] call(logic [9:0] target);
    return branch(2'd1, target);
  endfunction

  function automatic logic [63:0] rti();
    return branch(2'd3, 10'd0);
  endfunction

  function automatic logic [63:0] do_loop(logic [15:0] count, logic [9:0] last);
    logic [63:0] word;
    word = '0;
    word[63:61] = 3'd3;
    word[47:32] = count;
    word[9:0] = last;
    return word;
  endfunction

  function automatic logic [63:0] misc(logic [3:0] sub, logic [3:0] arg = 4'd0);
    logic [63:0] word;
    word = '0;
    word[63:61] = 3'd4;
    word[56:53] = sub;
    word[3:0] = arg;
    return word;
  endfunction

  function automatic logic [63:0] nop();
    return misc(4'd0);
  endfunction

endpackage
