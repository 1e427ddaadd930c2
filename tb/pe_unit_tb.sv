module pe_unit_tb #(
  parameter int PE_ID = 0,
  parameter int REG_ENTRIES = 16,
  parameter int SLOTS = 200000,
  parameter int SEED = 1
);

  import dsp_pkg::*;

  localparam logic [31:0] NAN = 32'h7FC0_0000;
  localparam int WIDE = 320;

  typedef logic [WIDE-1:0] wide_t;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        adv = 1'b0;
  logic        ex_valid = 1'b0;
  logic [63:0] ex_instr = '0;
  logic [31:0] dm_rdata = '0;
  logic [31:0] pm_rdata = '0;
  logic [31:0] dm_wdata;
  logic [31:0] pm_wdata;
  logic [2:0]  flags;

  pe #(
    .PE_ID       (PE_ID),
    .REG_ENTRIES (REG_ENTRIES)
  ) dut (
    .clk      (clk),
    .rst      (rst),
    .test_en  (1'b0),
    .adv      (adv),
    .ex_valid (ex_valid),
    .ex_instr (ex_instr),
    .dm_rdata (dm_rdata),
    .pm_rdata (pm_rdata),
    .dm_wdata (dm_wdata),
    .pm_wdata (pm_wdata),
    .flags    (flags)
  );

  always #5 clk = !clk;

  // counts of the cases that the run reached
  int cover_tie;
  int cover_flush;
  int cover_overflow;
  int cover_nan;
  int cover_subnormal_in;
  int cover_saturate_fr;
  int cover_fix_limit;
  int cover_long_shift;
  int cover_same_slot;
  int cover_cancel;
  int cover_round_to_normal;
  int errors;
  int checks;

  // float fields
  function automatic logic is_zero(input logic [31:0] x);
    return x[30:23] == 8'd0;
  endfunction

  function automatic logic is_inf(input logic [31:0] x);
    return x[30:23] == 8'hFF && x[22:0] == 23'd0;
  endfunction

  function automatic logic is_nan(input logic [31:0] x);
    return x[30:23] == 8'hFF && x[22:0] != 23'd0;
  endfunction

  function automatic logic [31:0] flush(input logic [31:0] x);
    return is_zero(x) ? {x[31], 31'd0} : x;
  endfunction

  // magnitude of a finite operand in units of 2^-149
  function automatic wide_t units(input logic [31:0] x);
    wide_t significand;
    if (is_zero(x)) begin
      return '0;
    end
    significand = WIDE'({1'b1, x[22:0]});
    return significand << (x[30:23] - 8'd1);
  endfunction

  // round magnitude * 2^scale to nearest even, flush below the normal range
  function automatic logic [31:0] pack(input logic sign, input wide_t magnitude, input int scale);
    int    top;
    int    shift;
    int    exponent;
    wide_t kept;
    wide_t lost;
    logic  guard;
    logic  rest;
    top = -1;
    for (int i = WIDE - 1; i >= 0; i--) begin
      if (magnitude[i] && top < 0) begin
        top = i;
      end
    end
    if (top < 0) begin
      return {sign, 31'd0};
    end
    shift = top - 23;
    if (shift > 0) begin
      kept = magnitude >> shift;
      guard = magnitude[shift-1];
      lost = magnitude & ((wide_t'(1) << (shift - 1)) - wide_t'(1));
      rest = lost != '0;
      if (guard && !rest) begin
        cover_tie++;
      end
      if (guard && (rest || kept[0])) begin
        kept = kept + wide_t'(1);
      end
    end else begin
      kept = magnitude << (-shift);
    end
    exponent = top + scale + 127;
    if (kept[24]) begin
      kept = kept >> 1;
      exponent++;
      if (exponent == 1) begin
        cover_round_to_normal++;
      end
    end
    if (exponent >= 255) begin
      cover_overflow++;
      return {sign, 8'hFF, 23'd0};
    end
    if (exponent <= 0) begin
      cover_flush++;
      return {sign, 31'd0};
    end
    return {sign, 8'(exponent), kept[22:0]};
  endfunction

  // reference alu, result and flags {v, n, z}
  function automatic void alu_model(input logic [4:0] op, input logic [31:0] a, input logic [31:0] b,
                                    output logic [31:0] result, output logic [2:0] result_flags);
    logic        float_result;
    logic        overflow;
    logic        zero;
    logic        negative;
    logic        sign_b;
    logic signed [WIDE:0] value_a;
    logic signed [WIDE:0] value_b;
    logic signed [WIDE:0] total;
    logic signed [63:0] wide_sum;
    logic signed [7:0]  amount;
    logic [31:0] field;
    wide_t       magnitude;
    float_result = 1'b0;
    overflow = 1'b0;
    result = a;
    if (is_zero(a) && a[22:0] != 23'd0 || is_zero(b) && b[22:0] != 23'd0) begin
      cover_subnormal_in++;
    end
    value_a = is_zero(a) ? '0 : (a[31] ? -$signed({1'b0, units(a)}) : $signed({1'b0, units(a)}));
    value_b = is_zero(b) ? '0 : (b[31] ? -$signed({1'b0, units(b)}) : $signed({1'b0, units(b)}));
    case (op)
      AOP_FADD, AOP_FSUB: begin
        float_result = 1'b1;
        sign_b = b[31] ^ (op == AOP_FSUB);
        if (is_nan(a) || is_nan(b) || (is_inf(a) && is_inf(b) && a[31] != sign_b)) begin
          result = NAN;
          overflow = 1'b1;
        end else if (is_inf(a)) begin
          result = a;
        end else if (is_inf(b)) begin
          result = {sign_b, b[30:0]};
        end else begin
          total = op == AOP_FSUB ? value_a - value_b : value_a + value_b;
          if (total == 0) begin
            if (!is_zero(a)) begin
              cover_cancel++;
            end
            result = {a[31] && sign_b, 31'd0};
          end else begin
            magnitude = total < 0 ? wide_t'(-total) : wide_t'(total);
            result = pack(total < 0, magnitude, -149);
            overflow = is_inf(result);
          end
        end
      end
      AOP_FCMP: begin
        result = 32'd0;
      end
      AOP_FABS: begin
        float_result = 1'b1;
        field = flush(a);
        result = is_nan(a) ? NAN : {1'b0, field[30:0]};
      end
      AOP_FNEG: begin
        float_result = 1'b1;
        field = flush(a);
        result = is_nan(a) ? NAN : {!a[31], field[30:0]};
      end
      AOP_FIX: begin
        if (is_nan(a)) begin
          result = 32'h7FFF_FFFF;
          overflow = 1'b1;
        end else if (is_inf(a)) begin
          result = a[31] ? 32'h8000_0000 : 32'h7FFF_FFFF;
          overflow = 1'b1;
        end else begin
          magnitude = units(a) >> 149;
          if (!a[31] && magnitude > wide_t'(32'h7FFF_FFFF)) begin
            result = 32'h7FFF_FFFF;
            overflow = 1'b1;
          end else if (a[31] && magnitude > wide_t'(32'h8000_0000)) begin
            result = 32'h8000_0000;
            overflow = 1'b1;
          end else begin
            result = a[31] ? 32'd0 - magnitude[31:0] : magnitude[31:0];
          end
        end
        if (overflow) begin
          cover_fix_limit++;
        end
      end
      AOP_FLOAT: begin
        float_result = 1'b1;
        field = a[31] ? 32'd0 - a : a;
        magnitude = wide_t'(field);
        result = pack(a[31], magnitude, 0);
      end
      AOP_FMIN, AOP_FMAX: begin
        float_result = 1'b1;
        if (is_nan(a) || is_nan(b)) begin
          result = NAN;
          overflow = 1'b1;
        end else if (op == AOP_FMIN) begin
          result = value_b < value_a ? flush(b) : flush(a);
        end else begin
          result = value_b > value_a ? flush(b) : flush(a);
        end
      end
      AOP_ADD: begin
        wide_sum = 64'($signed(a)) + 64'($signed(b));
        result = wide_sum[31:0];
        overflow = wide_sum != 64'($signed(result));
      end
      AOP_SUB, AOP_CMP: begin
        wide_sum = 64'($signed(a)) - 64'($signed(b));
        result = wide_sum[31:0];
        overflow = op == AOP_SUB && wide_sum != 64'($signed(result));
      end
      AOP_AND: result = a & b;
      AOP_OR:  result = a | b;
      AOP_XOR: result = a ^ b;
      AOP_MIN: result = $signed(a) < $signed(b) ? a : b;
      AOP_MAX: result = $signed(a) < $signed(b) ? b : a;
      AOP_ABS: begin
        result = a[31] ? 32'd0 - a : a;
        overflow = a == 32'h8000_0000;
      end
      AOP_PASS: result = a;
      AOP_LSH, AOP_ASH: begin
        amount = $signed(b[7:0]);
        if (amount >= 32 || amount <= -32) begin
          cover_long_shift++;
          result = op == AOP_ASH && amount < 0 ? {32{a[31]}} : 32'd0;
        end else if (amount >= 0) begin
          result = a << amount;
        end else if (op == AOP_ASH) begin
          result = $signed(a) >>> (-amount);
        end else begin
          result = a >> (-amount);
        end
      end
      AOP_ROT: result = (a << b[4:0]) | (a >> (6'd32 - {1'b0, b[4:0]}));
      AOP_FEXT, AOP_FDEP: begin
        field = b[12:8] == 5'd0 ? 32'hFFFF_FFFF : (32'd1 << b[12:8]) - 32'd1;
        result = op == AOP_FEXT ? (a >> b[4:0]) & field : (a & field) << b[4:0];
      end
      default: result = a;
    endcase
    if (op == AOP_FCMP) begin
      zero = !is_nan(a) && !is_nan(b) && value_a == value_b;
      negative = !is_nan(a) && !is_nan(b) && value_a < value_b;
      overflow = is_nan(a) || is_nan(b);
    end else if (op == AOP_CMP) begin
      zero = a == b;
      negative = $signed(a) < $signed(b);
    end else begin
      zero = float_result ? result[30:0] == 31'd0 : result == 32'd0;
      negative = result[31] && !zero;
    end
    if (result == NAN && float_result) begin
      cover_nan++;
    end
    result_flags = {overflow, negative, zero};
  endfunction

  // reference multiplier
  function automatic logic [31:0] mul_model(input logic [2:0] op, input logic [31:0] a, input logic [31:0] b);
    logic signed [63:0] product;
    logic [63:0]        unsigned_product;
    logic signed [63:0] fraction;
    wide_t              magnitude;
    logic               sign;
    product = 64'($signed(a)) * 64'($signed(b));
    unsigned_product = 64'(a) * 64'(b);
    sign = a[31] ^ b[31];
    case (op)
      MOP_FMUL: begin
        if (is_nan(a) || is_nan(b) || (is_inf(a) && is_zero(b)) || (is_zero(a) && is_inf(b))) begin
          cover_nan++;
          return NAN;
        end
        if (is_inf(a) || is_inf(b)) begin
          return {sign, 8'hFF, 23'd0};
        end
        if (is_zero(a) || is_zero(b)) begin
          return {sign, 31'd0};
        end
        magnitude = WIDE'({1'b1, a[22:0]}) * WIDE'({1'b1, b[22:0]});
        return pack(sign, magnitude, int'(a[30:23]) + int'(b[30:23]) - 300);
      end
      MOP_MUL:   return product[31:0];
      MOP_MULHS: return product[63:32];
      MOP_MULHU: return unsigned_product[63:32];
      default: begin
        fraction = (product + 64'sd1073741824) >>> 31;
        if (fraction > 64'sh7FFF_FFFF) begin
          cover_saturate_fr++;
          return 32'h7FFF_FFFF;
        end
        return fraction[31:0];
      end
    endcase
  endfunction

  // operand values, weighted towards the corner cases
  function automatic logic [31:0] draw_value();
    logic [31:0] value;
    logic [7:0]  exponent;
    logic [22:0] fraction;
    int          pick;
    pick = $urandom_range(0, 99);
    value = $urandom();
    if (pick < 25) begin
      case ($urandom_range(0, 16))
        0:  value = 32'h0000_0000;
        1:  value = 32'h8000_0000;
        2:  value = 32'h7F80_0000;
        3:  value = 32'hFF80_0000;
        4:  value = {$urandom_range(0, 1) == 1, 8'hFF, 23'($urandom_range(1, 32'h7F_FFFF))};
        5:  value = {$urandom_range(0, 1) == 1, 8'h00, 23'($urandom_range(1, 32'h7F_FFFF))};
        6:  value = {$urandom_range(0, 1) == 1, 8'h01, 23'($urandom())};
        7:  value = {$urandom_range(0, 1) == 1, 8'hFE, 23'($urandom())};
        8:  value = 32'h7FFF_FFFF;
        9:  value = 32'hFFFF_FFFF;
        10: value = 32'($urandom_range(0, 40)) - 32'd20;
        11: value = {$urandom_range(0, 1) == 1, 8'($urandom_range(150, 160)), 23'($urandom())};
        12: value = 32'h3F80_0000;
        13: value = 32'h4F00_0000;
        14: value = 32'hCF00_0000;
        15: value = (32'($urandom_range(1, 255)) << $urandom_range(17, 24)) | 32'($urandom_range(0, 3));
        default: value = {$urandom_range(0, 1) == 1, 8'($urandom_range(50, 75)), 23'($urandom())};
      endcase
    end else if (pick < 70) begin
      exponent = 8'($urandom_range(120, 134));
      case ($urandom_range(0, 3))
        0: fraction = 23'($urandom());
        1: fraction = 23'(32'h7F_FFFF << $urandom_range(0, 22));
        2: fraction = 23'(32'd1 << $urandom_range(0, 22)) | 23'(32'd1 << $urandom_range(0, 22));
        default: fraction = 23'($urandom()) & 23'(32'h7F_FFFF << $urandom_range(10, 22));
      endcase
      value = {$urandom_range(0, 1) == 1, exponent, fraction};
    end
    return value;
  endfunction

  // directed operand pairs run through every operation first
  logic [63:0] directed [$];

  function automatic logic [63:0] encode_ldi(input logic [3:0] index, input logic [31:0] value);
    logic [63:0] instr;
    instr = '0;
    instr[63:61] = TYPE_LDI;
    instr[56:54] = LDI_PE_BOTH;
    instr[53:50] = index;
    instr[31:0] = value;
    return instr;
  endfunction

  function automatic logic [63:0] encode_compute(input logic [2:0] mop, input logic [4:0] aop);
    logic [63:0] instr;
    instr = '0;
    instr[63:61] = TYPE_COMPUTE;
    instr[60:57] = COND_ALWAYS;
    instr[56:54] = mop;
    instr[53:50] = 4'd3;
    instr[49:46] = 4'd1;
    instr[45:42] = 4'd2;
    instr[41:37] = aop;
    instr[36:33] = 4'd4;
    instr[32:29] = 4'd1;
    instr[28:25] = 4'd2;
    return instr;
  endfunction

  task automatic add_pair(input logic [31:0] a, input logic [31:0] b);
    directed.push_back(encode_ldi(4'd1, a));
    directed.push_back(encode_ldi(4'd2, b));
    directed.push_back('0);
    for (int op = 1; op < 32; op++) begin
      directed.push_back(encode_compute(3'(op % 6), 5'(op)));
    end
  endtask

  task automatic add_directed();
    add_pair(32'h3F80_0000, 32'h3380_0000);
    add_pair(32'h3F80_0001, 32'h3380_0000);
    add_pair(32'h3F80_0001, 32'hB380_0000);
    add_pair(32'h0080_0001, 32'h8080_0000);
    add_pair(32'h0100_0001, 32'h0000_0020);
    add_pair(32'h0100_0003, 32'hFFFF_FFE0);
    add_pair(32'h8000_0000, 32'h8000_0000);
    add_pair(32'h8000_0000, 32'h8000_0001);
    add_pair(32'h4000_0000, 32'h4000_0000);
    add_pair(32'hCF00_0000, 32'h0000_001F);
    add_pair(32'h4F00_0000, 32'hFFFF_FFE1);
    add_pair(32'h4EFF_FFFF, 32'h0000_0080);
    add_pair(32'hCF00_0001, 32'h0000_007F);
    add_pair(32'h7F80_0000, 32'h0000_0000);
    add_pair(32'h7F80_0000, 32'h7F80_0000);
    add_pair(32'hFF80_0000, 32'h7FC0_0001);
    add_pair(32'h7F7F_FFFF, 32'h7F7F_FFFF);
    add_pair(32'h0000_0000, 32'h8000_0000);
    add_pair(32'h8000_0000, 32'h0000_0000);
    add_pair(32'h0000_0001, 32'h8000_0001);
    for (int k = 0; k < 8; k++) begin
      add_pair(32'h3F7F_FFF0 + 32'(2 * k), 32'h0080_0008 - 32'(k));
    end
  endtask

  // instruction encoding
  function automatic logic [63:0] draw_instruction(output logic valid);
    logic [63:0] instr;
    int          pick;
    valid = 1'b1;
    if (directed.size() != 0) begin
      instr = directed.pop_front();
      valid = instr != '0;
      return instr;
    end
    instr = {$urandom(), $urandom()};
    pick = $urandom_range(0, 99);
    if (pick < 8) begin
      valid = 1'b0;
    end else if (pick < 38) begin
      instr[63:61] = TYPE_LDI;
      instr[56:54] = $urandom_range(0, 9) < 6 ? LDI_PE_BOTH : 3'($urandom_range(1, 7));
      instr[31:0] = draw_value();
    end else if (pick < 43) begin
      instr[63:61] = 3'($urandom_range(2, 7));
    end else begin
      instr[63:61] = TYPE_COMPUTE;
      instr[60:57] = $urandom_range(0, 1) == 1 ? COND_ALWAYS : 4'($urandom());
      instr[56:54] = $urandom_range(0, 3) == 0 ? 3'($urandom()) : 3'($urandom_range(1, 5));
      instr[41:37] = $urandom_range(0, 7) == 0 ? 5'($urandom()) : ($urandom_range(0, 1) == 1 ? 5'($urandom_range(1, 9)) : 5'($urandom_range(16, 30)));
      if ($urandom_range(0, 3) == 0) begin
        instr[45:42] = instr[49:46];
        instr[28:25] = instr[32:29];
      end
      instr[24:23] = $urandom_range(0, 2) == 0 ? XFER_LOAD : 2'($urandom());
      instr[14:13] = $urandom_range(0, 2) == 0 ? XFER_LOAD : 2'($urandom());
    end
    return instr;
  endfunction

  // reference state
  logic [31:0] model_rf [16];
  logic [2:0]  model_flags;
  string       written_by [16];

  typedef struct {
    int          slot;
    int          rank;
    logic [3:0]  index;
    logic [31:0] value;
    string       origin;
  } pending_t;

  typedef struct {
    int         slot;
    logic [2:0] value;
  } pending_flags_t;

  pending_t       pending [$];
  pending_flags_t pending_flags [$];

  task automatic schedule(input int slot, input int rank, input logic [3:0] index, input logic [31:0] value,
                          input string origin);
    pending_t write;
    write.slot = slot;
    write.rank = rank;
    write.index = index;
    write.value = value;
    write.origin = origin;
    pending.push_back(write);
  endtask

  // writes of one slot go in rank order, so the first in the priority order is written last
  task automatic land(input int slot);
    int landed [4];
    for (int rank = 3; rank >= 0; rank--) begin
      landed[rank] = -1;
      foreach (pending[i]) begin
        if (pending[i].slot == slot && pending[i].rank == rank) begin
          if (pending[i].index < REG_ENTRIES) begin
            model_rf[pending[i].index] = pending[i].value;
            written_by[pending[i].index] = pending[i].origin;
          end
          landed[rank] = int'(pending[i].index);
        end
      end
    end
    for (int rank = 0; rank < 3; rank++) begin
      for (int other = rank + 1; other < 4; other++) begin
        if (landed[rank] >= 0 && landed[rank] == landed[other]) begin
          cover_same_slot++;
        end
      end
    end
    pending = pending.find(p) with (p.slot != slot);
    foreach (pending_flags[i]) begin
      if (pending_flags[i].slot == slot) begin
        model_flags = pending_flags[i].value;
      end
    end
    pending_flags = pending_flags.find(p) with (p.slot != slot);
  endtask

  function automatic logic [31:0] model_read(input logic [3:0] index);
    return index < REG_ENTRIES ? model_rf[index] : 32'd0;
  endfunction

  task automatic execute(input int slot, input logic valid, input logic [63:0] instr,
                         input logic [31:0] dm_value, input logic [31:0] pm_value);
    logic [31:0] result;
    logic [2:0]  result_flags;
    logic [4:0]  aop;
    logic [2:0]  mop;
    logic [31:0] source_a;
    logic [31:0] source_b;
    string       origin;
    if (!valid) begin
      return;
    end
    if (instr[63:61] == TYPE_LDI) begin
      if (instr[56:54] == LDI_PE_BOTH || instr[56:54] == (PE_ID == 0 ? LDI_PE_X : LDI_PE_Y)) begin
        origin = $sformatf("ldi in slot %0d", slot);
        schedule(slot + 2, 3, instr[53:50], instr[31:0], origin);
      end
      return;
    end
    if (instr[63:61] != TYPE_COMPUTE) begin
      return;
    end
    if (instr[24:23] == XFER_LOAD) begin
      origin = $sformatf("dm load in slot %0d", slot);
      schedule(slot + 4, 0, instr[22:19], dm_value, origin);
    end
    if (instr[14:13] == XFER_LOAD) begin
      origin = $sformatf("pm load in slot %0d", slot);
      schedule(slot + 4, 1, instr[12:9], pm_value, origin);
    end
    if (!cond_true(instr[60:57], model_flags)) begin
      return;
    end
    mop = instr[56:54];
    if (mop >= MOP_FMUL && mop <= MOP_MULFR) begin
      source_a = model_read(instr[49:46]);
      source_b = model_read(instr[45:42]);
      result = mul_model(mop, source_a, source_b);
      origin = $sformatf("mop %0d of %h and %h in slot %0d", mop, source_a, source_b, slot);
      schedule(slot + 3, 2, instr[53:50], result, origin);
    end
    aop = instr[41:37];
    if ((aop >= AOP_FADD && aop <= AOP_FMAX) || (aop >= AOP_ADD && aop <= AOP_FDEP)) begin
      source_a = model_read(instr[32:29]);
      source_b = model_read(instr[28:25]);
      alu_model(aop, source_a, source_b, result, result_flags);
      if (aop != AOP_FCMP && aop != AOP_CMP) begin
        origin = $sformatf("aop %0d of %h and %h in slot %0d", aop, source_a, source_b, slot);
        schedule(slot + 2, 3, instr[36:33], result, origin);
      end
      pending_flags.push_back('{slot + 2, result_flags});
    end
  endtask

  // compare the register file and the ports with the model at the start of a slot
  task automatic check(input int slot, input logic [63:0] instr);
    checks++;
    for (int i = 0; i < REG_ENTRIES; i++) begin
      if (dut.u_regfile.entries[i] !== model_rf[i]) begin
        errors++;
        if (errors <= 20) begin
          $display("slot %0d: r%0d is %h, expected %h from %s", slot, i, dut.u_regfile.entries[i], model_rf[i], written_by[i]);
        end
        model_rf[i] = dut.u_regfile.entries[i];
      end
    end
    if (flags !== model_flags) begin
      errors++;
      if (errors <= 20) begin
        $display("slot %0d: flags %b, expected %b", slot, flags, model_flags);
      end
      model_flags = flags;
    end
    if (dm_wdata !== model_read(instr[22:19]) || pm_wdata !== model_read(instr[12:9])) begin
      errors++;
      if (errors <= 20) begin
        $display("slot %0d: store data %h %h, expected %h %h", slot, dm_wdata, pm_wdata,
                 model_read(instr[22:19]), model_read(instr[12:9]));
      end
    end
  endtask

  // load data follows its instruction to e3
  logic [31:0] load_e1 [2];
  logic [31:0] load_e2 [2];
  logic [31:0] load_e3 [2];

  initial begin
    int          slot;
    int          reset_at;
    logic        valid;
    logic [63:0] instr;
    logic [31:0] dm_value;
    logic [31:0] pm_value;

    void'($urandom(SEED));
    add_directed();
    errors = 0;
    checks = 0;
    slot = 0;
    reset_at = SLOTS / 2;
    model_flags = 3'd0;
    foreach (model_rf[i]) begin
      model_rf[i] = 32'd0;
    end

    repeat (3) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    // every register gets a value first
    for (int i = 0; i < 16 + 2; i++) begin
      @(negedge clk);
      adv = 1'b1;
      ex_valid = i < 16;
      ex_instr = '0;
      ex_instr[63:61] = TYPE_LDI;
      ex_instr[53:50] = 4'(i);
      ex_instr[31:0] = draw_value();
      land(slot);
      execute(slot, ex_valid, ex_instr, 32'd0, 32'd0);
      slot++;
    end

    while (slot < SLOTS) begin
      @(negedge clk);

      // a reset in mid-stream drops the writes in flight and clears the flags
      if (slot == reset_at) begin
        land(slot);
        rst = 1'b1;
        ex_valid = 1'b0;
        adv = 1'b1;
        repeat (3) @(negedge clk);
        rst = 1'b0;
        pending.delete();
        pending_flags.delete();
        model_flags = 3'd0;
        reset_at = -1;
      end

      instr = draw_instruction(valid);
      dm_value = $urandom();
      pm_value = $urandom();
      ex_valid = valid;
      ex_instr = instr;
      load_e1[0] = dm_value;
      load_e1[1] = pm_value;
      dm_rdata = load_e3[0];
      pm_rdata = load_e3[1];
      land(slot);
      #1;
      check(slot, instr);
      execute(slot, valid, instr, dm_value, pm_value);

      // stalls hold every stage
      adv = $urandom_range(0, 4) != 0;
      while (!adv) begin
        @(negedge clk);
        #1;
        check(slot, instr);
        adv = $urandom_range(0, 4) != 0;
      end
      @(posedge clk);
      load_e3 = load_e2;
      load_e2 = load_e1;
      slot++;
    end

    $display("covered: ties %0d, flushes %0d, overflows %0d, nans %0d, subnormal inputs %0d, mulfr saturations %0d, fix limits %0d, long shifts %0d, same-slot writes %0d, cancellations %0d, rounded up to the smallest normal %0d",
             cover_tie, cover_flush, cover_overflow, cover_nan, cover_subnormal_in, cover_saturate_fr,
             cover_fix_limit, cover_long_shift, cover_same_slot, cover_cancel, cover_round_to_normal);
    if (errors != 0) begin
      $display("FAIL: %0d mismatches in %0d slots", errors, SLOTS);
      $fatal(1);
    end

    // a run too short to reach every case proves little
    if (checks == 0 || cover_tie == 0 || cover_flush == 0 || cover_overflow == 0 || cover_nan == 0 ||
        cover_subnormal_in == 0 || cover_saturate_fr == 0 || cover_fix_limit == 0 || cover_long_shift == 0 ||
        cover_same_slot == 0 || cover_cancel == 0 || cover_round_to_normal == 0) begin
      $display("FAIL: a case was never reached in %0d slots", SLOTS);
      $fatal(1);
    end
    $display("PASS: %0d slots, REG_ENTRIES %0d, PE_ID %0d", SLOTS, REG_ENTRIES, PE_ID);
    $finish;
  end

endmodule
