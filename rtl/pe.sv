module pe #(
  parameter int PE_ID = 0,
  parameter int REG_ENTRIES = 16
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,
  input  logic        adv,
  input  logic        ex_valid,
  input  logic [63:0] ex_instr,
  input  logic [31:0] dm_rdata,
  input  logic [31:0] pm_rdata,
  output logic [31:0] dm_wdata,
  output logic [31:0] pm_wdata,
  output logic [2:0]  flags
);

  import dsp_pkg::*;

  localparam logic [2:0] OWN_TARGET = PE_ID == 0 ? LDI_PE_X : LDI_PE_Y;

  // instruction fields
  logic [2:0] kind;
  logic [3:0] cond;
  logic [2:0] mop;
  logic [3:0] md;
  logic [3:0] ma;
  logic [3:0] mb;
  logic [4:0] aop;
  logic [3:0] ad;
  logic [3:0] aa;
  logic [3:0] ab;
  logic [1:0] dop;
  logic [3:0] dreg;
  logic [1:0] pop;
  logic [3:0] preg;
  logic [2:0] target;
  logic [3:0] index;

  assign kind = ex_instr[63:61];
  assign cond = ex_instr[60:57];
  assign mop = ex_instr[56:54];
  assign md = ex_instr[53:50];
  assign ma = ex_instr[49:46];
  assign mb = ex_instr[45:42];
  assign aop = ex_instr[41:37];
  assign ad = ex_instr[36:33];
  assign aa = ex_instr[32:29];
  assign ab = ex_instr[28:25];
  assign dop = ex_instr[24:23];
  assign dreg = ex_instr[22:19];
  assign pop = ex_instr[14:13];
  assign preg = ex_instr[12:9];
  assign target = ex_instr[56:54];
  assign index = ex_instr[53:50];

  // decode
  logic compute;
  logic execute;
  logic load_immediate;
  logic mul_start;
  logic alu_known;
  logic alu_sets_flags;
  logic alu_writes;
  logic alu_start;
  logic [3:0] alu_dest;
  logic dm_load;
  logic pm_load;

  assign compute = ex_valid && kind == TYPE_COMPUTE;
  assign execute = compute && cond_true(cond, flags);
  assign load_immediate = ex_valid && kind == TYPE_LDI && (target == LDI_PE_BOTH || target == OWN_TARGET);
  assign mul_start = execute && mop >= MOP_FMUL && mop <= MOP_MULFR;
  assign alu_known = (aop >= AOP_FADD && aop <= AOP_FMAX) || (aop >= AOP_ADD && aop <= AOP_FDEP);
  assign alu_sets_flags = execute && alu_known;
  assign alu_writes = (alu_sets_flags && aop != AOP_FCMP && aop != AOP_CMP) || load_immediate;
  assign alu_start = alu_sets_flags || load_immediate;
  assign alu_dest = kind == TYPE_LDI ? index : ad;
  assign dm_load = compute && dop == XFER_LOAD;
  assign pm_load = compute && pop == XFER_LOAD;

  // write enables down the pipeline
  logic mul_e2;
  logic mul_e3;
  logic alu_write_e2;
  logic alu_flags_e2;
  logic dm_load_e2;
  logic dm_load_e3;
  logic dm_load_w;
  logic pm_load_e2;
  logic pm_load_e3;
  logic pm_load_w;

  always_ff @(posedge clk) begin
    if (rst) begin
      mul_e2 <= 1'b0;
      mul_e3 <= 1'b0;
      alu_write_e2 <= 1'b0;
      alu_flags_e2 <= 1'b0;
      dm_load_e2 <= 1'b0;
      dm_load_e3 <= 1'b0;
      dm_load_w <= 1'b0;
      pm_load_e2 <= 1'b0;
      pm_load_e3 <= 1'b0;
      pm_load_w <= 1'b0;
    end else if (adv) begin
      mul_e2 <= mul_start;
      mul_e3 <= mul_e2;
      alu_write_e2 <= alu_writes;
      alu_flags_e2 <= alu_sets_flags;
      dm_load_e2 <= dm_load;
      dm_load_e3 <= dm_load_e2;
      dm_load_w <= dm_load_e3;
      pm_load_e2 <= pm_load;
      pm_load_e3 <= pm_load_e2;
      pm_load_w <= pm_load_e3;
    end
  end

  // destinations down the pipeline
  logic        clk_e2;
  logic        clk_e3;
  logic        clk_dm_w;
  logic        clk_pm_w;
  logic [3:0]  mul_dest_e2;
  logic [3:0]  mul_dest_e3;
  logic [3:0]  alu_dest_e2;
  logic [3:0]  dm_dest_e2;
  logic [3:0]  dm_dest_e3;
  logic [3:0]  dm_dest_w;
  logic [31:0] dm_data_w;
  logic [3:0]  pm_dest_e2;
  logic [3:0]  pm_dest_e3;
  logic [3:0]  pm_dest_w;
  logic [31:0] pm_data_w;

  clock_gate u_gate_e2 (
    .clk     (clk),
    .enable  (adv && (mul_start || alu_start || dm_load || pm_load)),
    .test_en (test_en),
    .gclk    (clk_e2)
  );

  clock_gate u_gate_e3 (
    .clk     (clk),
    .enable  (adv && (mul_e2 || dm_load_e2 || pm_load_e2)),
    .test_en (test_en),
    .gclk    (clk_e3)
  );

  clock_gate u_gate_dm_w (
    .clk     (clk),
    .enable  (adv && dm_load_e3),
    .test_en (test_en),
    .gclk    (clk_dm_w)
  );

  clock_gate u_gate_pm_w (
    .clk     (clk),
    .enable  (adv && pm_load_e3),
    .test_en (test_en),
    .gclk    (clk_pm_w)
  );

  always_ff @(posedge clk_e2) begin
    mul_dest_e2 <= md;
    alu_dest_e2 <= alu_dest;
    dm_dest_e2 <= dreg;
    pm_dest_e2 <= preg;
  end

  always_ff @(posedge clk_e3) begin
    mul_dest_e3 <= mul_dest_e2;
    dm_dest_e3 <= dm_dest_e2;
    pm_dest_e3 <= pm_dest_e2;
  end

  always_ff @(posedge clk_dm_w) begin
    dm_dest_w <= dm_dest_e3;
    dm_data_w <= dm_rdata;
  end

  always_ff @(posedge clk_pm_w) begin
    pm_dest_w <= pm_dest_e3;
    pm_data_w <= pm_rdata;
  end

  // register file
  logic [5:0][3:0]  read_index;
  logic [5:0][31:0] read_data;
  logic [3:0]       write_enable;
  logic [3:0][3:0]  write_index;
  logic [3:0][31:0] write_data;
  logic [31:0]      mul_result;
  logic [31:0]      alu_result;
  logic             commit;

  assign read_index = {preg, dreg, ab, aa, mb, ma};

  // nothing is written on the edge where a reset acts
  assign commit = adv && !rst;
  assign write_enable = {commit && alu_write_e2, commit && mul_e3, commit && pm_load_w, commit && dm_load_w};
  assign write_index = {alu_dest_e2, mul_dest_e3, pm_dest_w, dm_dest_w};
  assign write_data = {alu_result, mul_result, pm_data_w, dm_data_w};

  pe_regfile #(
    .REG_ENTRIES (REG_ENTRIES)
  ) u_regfile (
    .clk          (clk),
    .test_en      (test_en),
    .read_index   (read_index),
    .read_data    (read_data),
    .write_enable (write_enable),
    .write_index  (write_index),
    .write_data   (write_data)
  );

  assign dm_wdata = read_data[4];
  assign pm_wdata = read_data[5];

  // multiplier
  pe_mul u_mul (
    .clk     (clk),
    .test_en (test_en),
    .adv     (adv),
    .start   (mul_start),
    .live_e2 (mul_e2),
    .op      (mop),
    .a       (read_data[0]),
    .b       (read_data[1]),
    .result  (mul_result)
  );

  // alu and shifter
  logic [2:0] alu_flags;

  pe_alu u_alu (
    .clk       (clk),
    .test_en   (test_en),
    .adv       (adv),
    .start     (alu_start),
    .op        (aop),
    .load      (kind == TYPE_LDI),
    .immediate (ex_instr[31:0]),
    .a         (read_data[2]),
    .b         (read_data[3]),
    .result    (alu_result),
    .flags     (alu_flags)
  );

  // flags
  always_ff @(posedge clk) begin
    if (rst) begin
      flags <= 3'd0;
    end else if (adv && alu_flags_e2) begin
      flags <= alu_flags;
    end
  end

endmodule
