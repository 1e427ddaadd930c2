module sram_64x21 (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,
  input  logic        scan_mode,
  input  logic        ce,
  input  logic        we,
  input  logic [5:0]  addr,
  input  logic [20:0] wdata,
  output logic [20:0] rdata,
  input  logic        bist_sel,
  input  logic        bist_clear,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [5:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_bg,
  input  logic        bist_cmp,
  output logic        fail
);

  // march word
  logic even_bit;
  logic odd_bit;

  assign even_bit = bist_data ^ (bist_bg & !bist_addr[0]);
  assign odd_bit = bist_data ^ (bist_bg & bist_addr[0]);

  // bist multiplexer
  logic        mem_ce;
  logic        mem_we;
  logic [5:0]  mem_addr;
  logic [20:0] mem_wdata;
  logic [20:0] mem_rdata;

  assign mem_ce = bist_sel ? bist_ce : ce;
  assign mem_we = bist_sel ? bist_we : we;
  assign mem_addr = bist_sel ? bist_addr : addr;
  assign mem_wdata = bist_sel ? {even_bit, {10{odd_bit, even_bit}}} : wdata;

  fakeram7_64x21 u_sram (
    .clk     (clk),
    .ce_in   (mem_ce),
    .we_in   (mem_we),
    .addr_in (mem_addr),
    .wd_in   (mem_wdata),
    .rd_out  (mem_rdata)
  );

  // checker
  logic check;
  logic expect_even;
  logic expect_odd;
  logic mismatch;

  always_ff @(posedge clk) begin
    check <= bist_ce & !bist_we & bist_cmp;
    expect_even <= even_bit;
    expect_odd <= odd_bit;
  end

  // compare the read data after the scan bypass, so that under scan the fail flag captures
  // the bypass register and never the macro's unknown output
  assign mismatch = check & (rdata != {expect_even, {10{expect_odd, expect_even}}});

  always_ff @(posedge clk) begin
    if (rst || bist_clear) begin
      fail <= 1'b0;
    end else if (mismatch) begin
      fail <= 1'b1;
    end
  end

  // scan bypass
  logic        scan_clk;
  logic [20:0] bypass;

  clock_gate u_scan_gate (
    .clk     (clk),
    .enable  (scan_mode),
    .test_en (test_en),
    .gclk    (scan_clk)
  );

  always_ff @(posedge scan_clk) begin
    bypass <= mem_wdata ^ {13'd0, mem_addr, mem_we, mem_ce};
  end

  assign rdata = scan_mode ? bypass : mem_rdata;

endmodule
