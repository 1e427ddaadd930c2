module sram_64x64_1r1w (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,
  input  logic        scan_mode,
  input  logic        re,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        we,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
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

  // bist multiplexer, both ports take the march address
  logic        mem_re;
  logic [5:0]  mem_raddr;
  logic        mem_we;
  logic [5:0]  mem_waddr;
  logic [63:0] mem_wdata;
  logic [63:0] mem_rdata;

  assign mem_re = bist_sel ? bist_ce & !bist_we : re;
  assign mem_raddr = bist_sel ? bist_addr : raddr;
  assign mem_we = bist_sel ? bist_ce & bist_we : we;
  assign mem_waddr = bist_sel ? bist_addr : waddr;
  assign mem_wdata = bist_sel ? {32{odd_bit, even_bit}} : wdata;

  fakeregfile_64x64 u_sram (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (mem_re),
    .raddr_in  (mem_raddr),
    .rdata_out (mem_rdata),
    .wen_in    (mem_we),
    .waddr_in  (mem_waddr),
    .wdata_in  (mem_wdata),
    .wmask_in  ({64{1'b1}})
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
  assign mismatch = check & (rdata != {32{expect_odd, expect_even}});

  always_ff @(posedge clk) begin
    if (rst || bist_clear) begin
      fail <= 1'b0;
    end else if (mismatch) begin
      fail <= 1'b1;
    end
  end

  // scan bypass
  logic        scan_clk;
  logic [63:0] bypass;

  clock_gate u_scan_gate (
    .clk     (clk),
    .enable  (scan_mode),
    .test_en (test_en),
    .gclk    (scan_clk)
  );

  always_ff @(posedge scan_clk) begin
    bypass <= mem_wdata ^ {50'd0, mem_raddr, mem_waddr, mem_we, mem_re};
  end

  assign rdata = scan_mode ? bypass : mem_rdata;

endmodule
