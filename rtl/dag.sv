module dag
  import dsp_pkg::*;
#(
  parameter int IS_PM = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,
  input  logic        adv,
  input  logic        id_valid,
  input  logic [63:0] id_instr,
  output logic [15:0] addr
);

  localparam logic [2:0] LDI_REGS = IS_PM != 0 ? LDI_DAG_PM : LDI_DAG_DM;
  localparam logic [2:0] LDI_BREV = IS_PM != 0 ? LDI_BREV_PM : LDI_BREV_DM;

  logic [3:0][15:0] index;
  logic [3:0][15:0] modify;
  logic [3:0][15:0] length;
  logic [3:0][15:0] base;
  logic [3:0]       brev;

  logic [1:0]  op;
  logic [1:0]  set;
  logic [1:0]  mod;
  logic        step;
  logic        load;
  logic        load_brev;
  logic [1:0]  load_kind;
  logic [1:0]  load_set;
  logic [15:0] value;

  logic [15:0] cur_index;
  logic [15:0] cur_modify;
  logic [15:0] cur_length;
  logic [15:0] cur_base;
  logic [15:0] sum;
  logic [17:0] reach;
  logic [17:0] limit;
  logic [15:0] wrapped;
  logic [10:0] mirrored;
  logic [15:0] reversed;
  logic [15:0] next_index;
  logic [15:0] next_addr;
  logic        addr_clk;

  // transfer fields
  assign op = IS_PM != 0 ? id_instr[14:13] : id_instr[24:23];
  assign set = IS_PM != 0 ? id_instr[8:7] : id_instr[18:17];
  assign mod = IS_PM != 0 ? id_instr[6:5] : id_instr[16:15];

  assign step = adv && id_valid && id_instr[63:61] == TYPE_COMPUTE && op != XFER_NONE;
  assign load = adv && id_valid && id_instr[63:61] == TYPE_LDI && id_instr[56:54] == LDI_REGS;
  assign load_brev = adv && id_valid && id_instr[63:61] == TYPE_LDI && id_instr[56:54] == LDI_BREV;
  assign load_kind = id_instr[53:52];
  assign load_set = id_instr[51:50];
  assign value = id_instr[15:0];

  // address and update
  assign cur_index = index[set];
  assign cur_modify = modify[mod];
  assign cur_length = length[set];
  assign cur_base = base[set];
  assign sum = cur_index + cur_modify;

  // M is signed, and the buffer compare is made on the sum before the 16-bit wrap
  assign reach = {2'b00, cur_index} + {{2{cur_modify[15]}}, cur_modify};
  assign limit = {2'b00, cur_base} + {2'b00, cur_length};

  always_comb begin
    if ($signed(reach) >= $signed(limit))
      wrapped = sum - cur_length;
    else if ($signed(reach) < $signed({2'b00, cur_base}))
      wrapped = sum + cur_length;
    else
      wrapped = sum;
  end

  // bit reverse of the low n bits of I, read from L = 2^n as a one-hot word
  // (n from 1 to 11)
  always_comb begin
    for (int bit_index = 0; bit_index < 11; bit_index++)
      mirrored[bit_index] = cur_index[10 - bit_index];
  end

  always_comb begin
    reversed = 16'd0;
    for (int n = 1; n <= 11; n++) begin
      if (cur_length[n])
        reversed = reversed | ({5'd0, mirrored} >> (11 - n));
    end
  end

  always_comb begin
    if (brev[set]) begin
      next_index = sum & (cur_length - 16'd1);
      next_addr = cur_base + reversed;
    end else if (cur_length != 16'd0) begin
      next_index = wrapped;
      next_addr = cur_index;
    end else begin
      next_index = sum;
      next_addr = cur_index;
    end
  end

  // register sets, one clock gate per register
  for (genvar r = 0; r < 4; r++) begin : g_set
    logic [15:0] index_reg;
    logic [15:0] modify_reg;
    logic [15:0] length_reg;
    logic [15:0] base_reg;
    logic index_clk;
    logic modify_clk;
    logic length_clk;
    logic base_clk;
    logic index_load;
    logic modify_load;
    logic length_load;
    logic base_load;
    logic index_step;

    assign index_load = load && load_set == r && load_kind == 2'd0;
    assign modify_load = load && load_set == r && load_kind == 2'd1;
    assign length_load = load && load_set == r && load_kind == 2'd2;
    assign base_load = load && load_set == r && load_kind == 2'd3;
    assign index_step = step && set == r;

    clock_gate u_index_gate (
      .clk     (clk),
      .enable  (rst || index_load || index_step),
      .test_en (test_en),
      .gclk    (index_clk)
    );

    clock_gate u_modify_gate (
      .clk     (clk),
      .enable  (rst || modify_load),
      .test_en (test_en),
      .gclk    (modify_clk)
    );

    clock_gate u_length_gate (
      .clk     (clk),
      .enable  (rst || length_load),
      .test_en (test_en),
      .gclk    (length_clk)
    );

    clock_gate u_base_gate (
      .clk     (clk),
      .enable  (rst || base_load),
      .test_en (test_en),
      .gclk    (base_clk)
    );

    assign index[r] = index_reg;
    assign modify[r] = modify_reg;
    assign length[r] = length_reg;
    assign base[r] = base_reg;

    always_ff @(posedge index_clk) begin
      if (rst)
        index_reg <= 16'd0;
      else if (index_load)
        index_reg <= value;
      else
        index_reg <= next_index;
    end

    always_ff @(posedge modify_clk) begin
      if (rst)
        modify_reg <= 16'd0;
      else
        modify_reg <= value;
    end

    always_ff @(posedge length_clk) begin
      if (rst)
        length_reg <= 16'd0;
      else
        length_reg <= value;
    end

    always_ff @(posedge base_clk) begin
      if (rst)
        base_reg <= 16'd0;
      else
        base_reg <= value;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      brev <= 4'd0;
    else if (load_brev)
      brev <= value[3:0];
  end

  // address to E1
  clock_gate u_addr_gate (
    .clk     (clk),
    .enable  (step),
    .test_en (test_en),
    .gclk    (addr_clk)
  );

  always_ff @(posedge addr_clk) begin
    addr <= next_addr;
  end

endmodule
