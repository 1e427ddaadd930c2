module pe_alu (
  input  logic        clk,
  input  logic        test_en,
  input  logic        adv,
  input  logic        start,
  input  logic [4:0]  op,
  input  logic        load,
  input  logic [31:0] immediate,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] result,
  output logic [2:0]  flags
);

  import dsp_pkg::*;

  localparam logic [31:0] NAN = 32'h7FC0_0000;

  // float classes, subnormals read as zero
  logic [7:0]  exponent_a;
  logic [7:0]  exponent_b;
  logic        zero_a;
  logic        zero_b;
  logic        inf_a;
  logic        inf_b;
  logic        nan_a;
  logic        nan_b;
  logic        unordered;
  logic [30:0] magnitude_a;
  logic [30:0] magnitude_b;
  logic [31:0] flushed_a;
  logic [31:0] flushed_b;

  assign exponent_a = a[30:23];
  assign exponent_b = b[30:23];
  assign zero_a = exponent_a == 8'd0;
  assign zero_b = exponent_b == 8'd0;
  assign inf_a = exponent_a == 8'hFF && a[22:0] == 23'd0;
  assign inf_b = exponent_b == 8'hFF && b[22:0] == 23'd0;
  assign nan_a = exponent_a == 8'hFF && a[22:0] != 23'd0;
  assign nan_b = exponent_b == 8'hFF && b[22:0] != 23'd0;
  assign unordered = nan_a || nan_b;
  assign magnitude_a = zero_a ? 31'd0 : a[30:0];
  assign magnitude_b = zero_b ? 31'd0 : b[30:0];
  assign flushed_a = {a[31], magnitude_a};
  assign flushed_b = {b[31], magnitude_b};

  // float compare
  logic magnitude_less;
  logic magnitude_equal;
  logic float_equal;
  logic float_less;
  logic float_greater;

  assign magnitude_less = magnitude_a < magnitude_b;
  assign magnitude_equal = magnitude_a == magnitude_b;
  assign float_equal = magnitude_equal && (a[31] == b[31] || magnitude_a == 31'd0);

  always_comb begin
    if (zero_a && zero_b) begin
      float_less = 1'b0;
    end else if (a[31] != b[31]) begin
      float_less = a[31];
    end else if (a[31]) begin
      float_less = !magnitude_less && !magnitude_equal;
    end else begin
      float_less = magnitude_less;
    end
  end

  assign float_greater = !float_less && !float_equal;

  // float add, the operand of larger magnitude goes first
  logic        addend_sign;
  logic        subtract;
  logic        swap;
  logic [7:0]  big_exponent;
  logic [23:0] big_significand;
  logic [23:0] small_significand;
  logic        big_sign;
  logic [7:0]  distance;
  logic [25:0] aligned;
  logic [23:0] below;
  logic        sticky;
  logic [27:0] big_term;
  logic [27:0] small_term;
  logic [27:0] sum_significand;
  logic        sum_zero;
  logic        sum_sign;
  logic [9:0]  sum_exponent;
  logic        sum_nan;
  logic        sum_inf;

  assign addend_sign = b[31] ^ (op == AOP_FSUB);
  assign subtract = a[31] != addend_sign;
  assign swap = magnitude_less;
  assign big_exponent = swap ? exponent_b : exponent_a;
  assign big_significand = {1'b1, swap ? b[22:0] : a[22:0]};
  assign small_significand = swap ? {!zero_a, a[22:0] & {23{!zero_a}}} : {!zero_b, b[22:0] & {23{!zero_b}}};
  assign big_sign = swap ? addend_sign : a[31];
  assign distance = swap ? exponent_b - exponent_a : exponent_a - exponent_b;

  // guard and round bits follow the significand, the sticky bit collects the rest
  assign aligned = {small_significand, 2'd0} >> distance;
  assign below = 24'(~(26'h3FF_FFFF << distance) >> 2);
  assign sticky = (small_significand & below) != 24'd0;
  assign big_term = {1'b0, big_significand, 3'd0};
  assign small_term = {1'b0, aligned, sticky};
  assign sum_significand = big_term + (small_term ^ {28{subtract}}) + 28'(subtract);

  // an exact zero gets a zero exponent, so that normalization flushes it
  assign sum_zero = (subtract && magnitude_equal) || (zero_a && zero_b);
  assign sum_sign = sum_zero ? a[31] && addend_sign : big_sign;
  assign sum_exponent = sum_zero ? 10'd0 : {2'd0, big_exponent} + 10'd1;
  assign sum_nan = unordered || (inf_a && inf_b && subtract);
  assign sum_inf = inf_a || inf_b;

  // integer adder
  logic        negate_a;
  logic [31:0] adder_x;
  logic [31:0] adder_y;
  logic [31:0] sum;
  logic        sum_overflow;
  logic        less;
  logic [31:0] absolute;

  assign negate_a = op == AOP_ABS || op == AOP_FLOAT;
  assign adder_x = negate_a ? 32'd0 : a;

  always_comb begin
    case (op)
      AOP_ADD: adder_y = b;
      AOP_ABS, AOP_FLOAT: adder_y = ~a;
      default: adder_y = ~b;
    endcase
  end

  assign sum = adder_x + adder_y + 32'(op != AOP_ADD);
  assign sum_overflow = adder_x[31] == adder_y[31] && sum[31] != adder_x[31];
  assign less = sum[31] ^ sum_overflow;
  assign absolute = a[31] ? sum : a;

  // float to integer
  logic [4:0]  fix_shift;
  logic [31:0] fix_magnitude;
  logic        fix_limit;
  logic [31:0] fix_word;

  assign fix_shift = 5'd30 - exponent_a[4:0];
  assign fix_magnitude = exponent_a < 8'd127 ? 32'd0 : {1'b1, a[22:0], 8'd0} >> fix_shift;
  assign fix_limit = nan_a || exponent_a > 8'd158 || (exponent_a == 8'd158 && !(a[31] && a[22:0] == 23'd0));

  always_comb begin
    if (nan_a) begin
      fix_word = 32'h7FFF_FFFF;
    end else if (fix_limit) begin
      fix_word = a[31] ? 32'h8000_0000 : 32'h7FFF_FFFF;
    end else begin
      fix_word = fix_magnitude;
    end
  end

  // shifter
  logic [31:0] shifted;

  pe_shift u_shift (
    .op     (op),
    .a      (a),
    .b      (b[12:0]),
    .result (shifted)
  );

  // one-stage results
  logic [31:0] word;

  always_comb begin
    case (op)
      AOP_FADD, AOP_FSUB: word = {sum_significand, 4'd0};
      AOP_FABS:  word = nan_a ? NAN : {1'b0, magnitude_a};
      AOP_FNEG:  word = nan_a ? NAN : {!a[31], magnitude_a};
      AOP_FIX:   word = fix_word;
      AOP_FLOAT: word = absolute;
      AOP_FMIN:  word = unordered ? NAN : (float_greater ? flushed_b : flushed_a);
      AOP_FMAX:  word = unordered ? NAN : (float_less ? flushed_b : flushed_a);
      AOP_ADD, AOP_SUB: word = sum;
      AOP_AND:   word = a & b;
      AOP_OR:    word = a | b;
      AOP_XOR:   word = a ^ b;
      AOP_MIN:   word = less ? a : b;
      AOP_MAX:   word = less ? b : a;
      AOP_ABS:   word = absolute;
      AOP_LSH, AOP_ASH, AOP_ROT, AOP_FEXT, AOP_FDEP: word = shifted;
      default:   word = a;
    endcase
    if (load) begin
      word = immediate;
    end
  end

  // classes and flags known in e1
  logic       normalize;
  logic       fix_negate;
  logic       compare;
  logic       float_word;
  logic [9:0] word_exponent;
  logic       word_sign;
  logic       compare_zero;
  logic       compare_negative;
  logic       early_overflow;

  assign normalize = !load && (op == AOP_FADD || op == AOP_FSUB || op == AOP_FLOAT);
  assign fix_negate = !load && op == AOP_FIX && a[31] && !fix_limit;
  assign compare = op == AOP_FCMP || op == AOP_CMP;
  assign float_word = !load && (op == AOP_FABS || op == AOP_FNEG || op == AOP_FMIN || op == AOP_FMAX);
  assign word_exponent = op == AOP_FLOAT ? (a == 32'd0 ? 10'd0 : 10'd158) : sum_exponent;
  assign word_sign = op == AOP_FLOAT ? a[31] : sum_sign;
  assign compare_zero = op == AOP_FCMP ? float_equal && !unordered : a == b;
  assign compare_negative = op == AOP_FCMP ? float_less && !unordered : less;

  always_comb begin
    case (op)
      AOP_FADD, AOP_FSUB: early_overflow = sum_nan;
      AOP_FCMP, AOP_FMIN, AOP_FMAX: early_overflow = unordered;
      AOP_FIX: early_overflow = fix_limit;
      AOP_ADD, AOP_SUB: early_overflow = sum_overflow;
      AOP_ABS: early_overflow = a == 32'h8000_0000;
      default: early_overflow = 1'b0;
    endcase
  end

  // e2 registers
  logic        clk_e2;
  logic [31:0] word_e2;
  logic        normalize_e2;
  logic        fix_negate_e2;
  logic        compare_e2;
  logic        float_word_e2;
  logic [9:0]  exponent_e2;
  logic        sign_e2;
  logic        nan_e2;
  logic        inf_e2;
  logic        compare_zero_e2;
  logic        compare_negative_e2;
  logic        early_overflow_e2;

  clock_gate u_gate_e2 (
    .clk     (clk),
    .enable  (adv && start),
    .test_en (test_en),
    .gclk    (clk_e2)
  );

  always_ff @(posedge clk_e2) begin
    word_e2 <= word;
    normalize_e2 <= normalize;
    fix_negate_e2 <= fix_negate;
    compare_e2 <= compare;
    float_word_e2 <= float_word || normalize;
    exponent_e2 <= word_exponent;
    sign_e2 <= word_sign;
    nan_e2 <= sum_nan && op != AOP_FLOAT;
    inf_e2 <= sum_inf && op != AOP_FLOAT;
    compare_zero_e2 <= compare_zero;
    compare_negative_e2 <= compare_negative;
    early_overflow_e2 <= early_overflow;
  end

  // normalize
  logic [5:0]  leading;
  logic [30:0] normalized;

  always_comb begin
    leading = 6'd32;
    for (int i = 0; i < 32; i++) begin
      if (word_e2[i]) begin
        leading = 6'(31 - i);
      end
    end
  end

  assign normalized = 31'(word_e2 << leading);

  // round
  logic [22:0] mantissa;
  logic        guard;
  logic        rest;
  logic        round_up;
  logic [22:0] fraction;
  logic        carry;
  logic [9:0]  exponent_base;
  logic [9:0]  exponent_carry;
  logic [9:0]  exponent;
  logic        overflow;
  logic        underflow;
  logic [31:0] float_result;

  assign mantissa = normalized[30:8];
  assign guard = normalized[7];
  assign rest = normalized[6:0] != 7'd0;
  assign round_up = guard && (rest || mantissa[0]);
  assign {carry, fraction} = {1'b0, mantissa} + 24'(round_up);
  assign exponent_base = exponent_e2 - 10'(leading);
  assign exponent_carry = exponent_base + 10'd1;
  assign exponent = carry ? exponent_carry : exponent_base;
  assign overflow = !exponent[9] && exponent[8:0] >= 9'd255;
  assign underflow = exponent[9] || exponent == 10'd0;

  always_comb begin
    if (nan_e2) begin
      float_result = NAN;
    end else if (inf_e2 || overflow) begin
      float_result = {sign_e2, 8'hFF, 23'd0};
    end else if (underflow) begin
      float_result = {sign_e2, 31'd0};
    end else begin
      float_result = {sign_e2, exponent[7:0], fraction};
    end
  end

  // result
  always_comb begin
    if (normalize_e2) begin
      result = float_result;
    end else if (fix_negate_e2) begin
      result = 32'd0 - word_e2;
    end else begin
      result = word_e2;
    end
  end

  // flags {v, n, z}
  logic zero;

  always_comb begin
    if (compare_e2) begin
      zero = compare_zero_e2;
    end else if (float_word_e2) begin
      zero = result[30:0] == 31'd0;
    end else begin
      zero = result == 32'd0;
    end
  end

  assign flags[0] = zero;
  assign flags[1] = compare_e2 ? compare_negative_e2 : result[31] && !zero;
  assign flags[2] = early_overflow_e2 || (normalize_e2 && overflow && !inf_e2 && !nan_e2);

endmodule
