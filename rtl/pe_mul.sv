module pe_mul (
  input  logic        clk,
  input  logic        test_en,
  input  logic        adv,
  input  logic        start,
  input  logic        live_e2,
  input  logic [2:0]  op,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] result
);

  import dsp_pkg::*;

  // operand formats
  logic        fmul;
  logic        extend;
  logic [32:0] multiplicand;
  logic [32:0] multiplier;

  assign fmul = op == MOP_FMUL;
  assign extend = op != MOP_MULHU;
  assign multiplicand = fmul ? {10'd1, a[22:0]} : {extend && a[31], a};
  assign multiplier = fmul ? {10'd1, b[22:0]} : {extend && b[31], b};

  // float classes
  logic [7:0] exponent_a;
  logic [7:0] exponent_b;
  logic       zero_a;
  logic       zero_b;
  logic       inf_a;
  logic       inf_b;
  logic       nan_a;
  logic       nan_b;
  logic       float_nan;
  logic       float_inf;
  logic       float_zero;
  logic [9:0] exponent_sum;
  logic       saturate;
  logic       round;

  assign exponent_a = a[30:23];
  assign exponent_b = b[30:23];
  assign zero_a = exponent_a == 8'd0;
  assign zero_b = exponent_b == 8'd0;
  assign inf_a = exponent_a == 8'hFF && a[22:0] == 23'd0;
  assign inf_b = exponent_b == 8'hFF && b[22:0] == 23'd0;
  assign nan_a = exponent_a == 8'hFF && a[22:0] != 23'd0;
  assign nan_b = exponent_b == 8'hFF && b[22:0] != 23'd0;
  assign float_nan = nan_a || nan_b || (inf_a && zero_b) || (zero_a && inf_b);
  assign float_inf = inf_a || inf_b;
  assign float_zero = zero_a || zero_b;
  assign exponent_sum = {2'd0, exponent_a} + {2'd0, exponent_b} - 10'd127;

  // the only 1.31 product that overflows is -1 times -1
  assign saturate = op == MOP_MULFR && a == 32'h8000_0000 && b == 32'h8000_0000;
  assign round = op == MOP_MULFR;

  // radix-4 booth digits
  logic [34:0] window;
  logic [16:0] negative;
  logic [63:0] rows [18];

  assign window = {multiplier[32], multiplier, 1'b0};

  for (genvar i = 0; i < 17; i++) begin : g_booth
    logic [2:0]  digit;
    logic        one;
    logic        two;
    logic [33:0] magnitude;
    logic [33:0] partial;
    logic [63:0] row;

    assign digit = window[2*i+2 -: 3];
    assign one = digit[1] ^ digit[0];
    assign two = digit == 3'b100 || digit == 3'b011;
    assign negative[i] = digit[2];
    assign magnitude = ({34{one}} & {multiplicand[32], multiplicand}) | ({34{two}} & {multiplicand, 1'b0});
    assign partial = magnitude ^ {34{digit[2]}};

    // the sign bit is inverted and its weight folded into the correction row
    assign row = {30'd0, ~partial[33], partial[32:0]} << (2 * i);

    // the increment of a negative digit fills the hole below the next row
    if (i == 0) begin : g_first
      assign rows[i] = row;
    end else begin : g_next
      assign rows[i] = row | (64'(negative[i-1]) << (2 * i - 2));
    end
  end

  // minus the sum of the sign weights 2^(2i+33), modulo 2^64
  localparam logic [63:0] SIGN_CORRECTION = 64'h5555_5556_0000_0000;

  assign rows[17] = SIGN_CORRECTION | (64'(negative[16]) << 32) | (64'(round) << 30);

  // first two carry-save levels
  logic [63:0] level1 [12];
  logic [63:0] level2 [8];

  for (genvar g = 0; g < 6; g++) begin : g_level1
    assign level1[2*g] = rows[3*g] ^ rows[3*g+1] ^ rows[3*g+2];
    assign level1[2*g+1] = ((rows[3*g] & rows[3*g+1]) | (rows[3*g] & rows[3*g+2]) | (rows[3*g+1] & rows[3*g+2])) << 1;
  end

  for (genvar g = 0; g < 4; g++) begin : g_level2
    assign level2[2*g] = level1[3*g] ^ level1[3*g+1] ^ level1[3*g+2];
    assign level2[2*g+1] = ((level1[3*g] & level1[3*g+1]) | (level1[3*g] & level1[3*g+2]) | (level1[3*g+1] & level1[3*g+2])) << 1;
  end

  // e2 registers
  logic        clk_e2;
  logic [63:0] rows_e2 [8];
  logic [2:0]  op_e2;
  logic        nan_e2;
  logic        inf_e2;
  logic        zero_e2;
  logic        sign_e2;
  logic [9:0]  exponent_e2;
  logic        saturate_e2;

  clock_gate u_gate_e2 (
    .clk     (clk),
    .enable  (adv && start),
    .test_en (test_en),
    .gclk    (clk_e2)
  );

  always_ff @(posedge clk_e2) begin
    rows_e2 <= level2;
    op_e2 <= op;
    nan_e2 <= float_nan;
    inf_e2 <= float_inf;
    zero_e2 <= float_zero;
    sign_e2 <= a[31] ^ b[31];
    exponent_e2 <= exponent_sum;
    saturate_e2 <= saturate;
  end

  // remaining carry-save levels
  logic [63:0] level3 [6];
  logic [63:0] level4 [4];
  logic [63:0] level5 [3];
  logic [63:0] level6 [2];
  logic [63:0] product;

  for (genvar g = 0; g < 2; g++) begin : g_level3
    assign level3[2*g] = rows_e2[3*g] ^ rows_e2[3*g+1] ^ rows_e2[3*g+2];
    assign level3[2*g+1] = ((rows_e2[3*g] & rows_e2[3*g+1]) | (rows_e2[3*g] & rows_e2[3*g+2]) | (rows_e2[3*g+1] & rows_e2[3*g+2])) << 1;
  end

  assign level3[4] = rows_e2[6];
  assign level3[5] = rows_e2[7];

  for (genvar g = 0; g < 2; g++) begin : g_level4
    assign level4[2*g] = level3[3*g] ^ level3[3*g+1] ^ level3[3*g+2];
    assign level4[2*g+1] = ((level3[3*g] & level3[3*g+1]) | (level3[3*g] & level3[3*g+2]) | (level3[3*g+1] & level3[3*g+2])) << 1;
  end

  assign level5[0] = level4[0] ^ level4[1] ^ level4[2];
  assign level5[1] = ((level4[0] & level4[1]) | (level4[0] & level4[2]) | (level4[1] & level4[2])) << 1;
  assign level5[2] = level4[3];

  assign level6[0] = level5[0] ^ level5[1] ^ level5[2];
  assign level6[1] = ((level5[0] & level5[1]) | (level5[0] & level5[2]) | (level5[1] & level5[2])) << 1;

  assign product = level6[0] + level6[1];

  // e3 registers
  logic        clk_e3;
  logic [63:0] product_e3;
  logic [2:0]  op_e3;
  logic        nan_e3;
  logic        inf_e3;
  logic        zero_e3;
  logic        sign_e3;
  logic [9:0]  exponent_e3;
  logic        saturate_e3;

  clock_gate u_gate_e3 (
    .clk     (clk),
    .enable  (adv && live_e2),
    .test_en (test_en),
    .gclk    (clk_e3)
  );

  always_ff @(posedge clk_e3) begin
    product_e3 <= product;
    op_e3 <= op_e2;
    nan_e3 <= nan_e2;
    inf_e3 <= inf_e2;
    zero_e3 <= zero_e2;
    sign_e3 <= sign_e2;
    exponent_e3 <= exponent_e2;
    saturate_e3 <= saturate_e2;
  end

  // float normalize and round
  logic        lead;
  logic [22:0] mantissa;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic [22:0] fraction;
  logic        carry;
  logic [9:0]  exponent_next;
  logic [9:0]  exponent_after;
  logic [9:0]  exponent;
  logic        overflow;
  logic        underflow;
  logic [31:0] float_result;

  assign lead = product_e3[47];
  assign mantissa = lead ? product_e3[46:24] : product_e3[45:23];
  assign guard = lead ? product_e3[23] : product_e3[22];
  assign sticky = product_e3[21:0] != 22'd0 || (lead && product_e3[22]);
  assign round_up = guard && (sticky || mantissa[0]);
  assign {carry, fraction} = {1'b0, mantissa} + 24'(round_up);

  // exponent candidates are ready before the rounding carry
  assign exponent_next = exponent_e3 + 10'd1;
  assign exponent_after = exponent_e3 + 10'd2;

  always_comb begin
    case ({lead, carry})
      2'b00:   exponent = exponent_e3;
      2'b11:   exponent = exponent_after;
      default: exponent = exponent_next;
    endcase
  end

  assign overflow = !exponent[9] && exponent[8:0] >= 9'd255;
  assign underflow = exponent[9] || exponent == 10'd0;

  always_comb begin
    if (nan_e3) begin
      float_result = 32'h7FC0_0000;
    end else if (inf_e3 || overflow) begin
      float_result = {sign_e3, 8'hFF, 23'd0};
    end else if (zero_e3 || underflow) begin
      float_result = {sign_e3, 31'd0};
    end else begin
      float_result = {sign_e3, exponent[7:0], fraction};
    end
  end

  // result select
  always_comb begin
    case (op_e3)
      MOP_FMUL:  result = float_result;
      MOP_MUL:   result = product_e3[31:0];
      MOP_MULFR: result = saturate_e3 ? 32'h7FFF_FFFF : product_e3[62:31];
      default:   result = product_e3[63:32];
    endcase
  end

endmodule
