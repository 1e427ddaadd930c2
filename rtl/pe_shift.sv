module pe_shift (
  input  logic [4:0]  op,
  input  logic [31:0] a,
  input  logic [12:0] b,
  output logic [31:0] result
);

  import dsp_pkg::*;

  // amounts
  logic [4:0]  amount;
  logic [4:0]  length;
  logic [4:0]  rotation;
  logic [5:0]  field_end;
  logic        right;
  logic        in_range;

  assign amount = b[4:0];
  assign length = b[12:8];
  assign field_end = {1'b0, amount} + {1'b0, length};
  assign right = b[7];
  assign in_range = right ? b[6:5] == 2'b11 && amount != 5'd0 : b[6:5] == 2'b00;

  // a right rotation by n is a left rotation by 32 - n
  assign rotation = op == AOP_FEXT ? 5'd0 - amount : amount;

  // rotator
  logic [31:0] rotated;

  assign rotated = 32'(({a, a} << rotation) >> 32);

  // masks
  logic [31:0] upper;
  logic [31:0] lower;
  logic [31:0] field;
  logic [31:0] deposit;
  logic [31:0] sign_fill;

  assign upper = 32'hFFFF_FFFF << amount;
  assign lower = {<<{upper}};
  assign field = length == 5'd0 ? 32'hFFFF_FFFF : ~(32'hFFFF_FFFF << length);
  assign deposit = length == 5'd0 || field_end[5] ? upper : upper & ~(32'hFFFF_FFFF << field_end[4:0]);
  assign sign_fill = {32{a[31]}};

  // shifts
  logic [31:0] logical;
  logic [31:0] arithmetic;

  assign logical = right ? rotated & ~upper : rotated & upper;
  assign arithmetic = right ? (rotated & ~upper) | (sign_fill & upper) : rotated & upper;

  always_comb begin
    case (op)
      AOP_LSH:  result = in_range ? logical : 32'd0;
      AOP_ASH:  result = in_range ? arithmetic : sign_fill & {32{right}};
      AOP_FEXT: result = rotated & lower & field;
      AOP_FDEP: result = rotated & deposit;
      default:  result = rotated;
    endcase
  end

endmodule
