module icache (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,
  input  logic        scan_mode,
  input  logic        lookup,
  input  logic [9:0]  lookup_addr,
  output logic        hit,
  output logic [63:0] data,
  input  logic        fill,
  input  logic [9:0]  fill_addr,
  input  logic [63:0] fill_data,
  input  logic        inv,
  input  logic [9:0]  inv_addr,
  input  logic        bist_sel,
  input  logic        bist_clear,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [5:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_bg,
  input  logic        bist_cmp,
  output logic [1:0]  bist_fail
);

  logic        looked;
  logic [9:0]  looked_addr;
  logic        looked_valid;
  logic [63:0] valid;
  logic [63:0] valid_clear;
  logic [63:0] valid_set;
  logic        miss;
  logic        inv_match;
  logic        poisoned;
  logic        tag_ce;
  logic [5:0]  tag_addr;
  logic [20:0] tag_wdata;
  logic [20:0] tag_rdata;
  logic        addr_clk;
  logic        valid_clk;

  // lookup
  clock_gate u_addr_gate (
    .clk     (clk),
    .enable  (lookup),
    .test_en (test_en),
    .gclk    (addr_clk)
  );

  always_ff @(posedge addr_clk) begin
    looked_addr <= lookup_addr;
  end

  // valid is sampled with the lookup, because a fill in that cycle writes
  // the word that the data array is reading
  always_ff @(posedge clk) begin
    looked_valid <= valid[lookup_addr[5:0]];
  end

  always_ff @(posedge clk) begin
    if (rst)
      looked <= 1'b0;
    else
      looked <= lookup;
  end

  assign hit = looked && looked_valid && tag_rdata[3:0] == looked_addr[9:6];
  assign miss = looked && !hit;

  // tag written in the miss cycle, when no lookup can take the port
  assign tag_ce = lookup || miss;
  assign tag_addr = miss ? looked_addr[5:0] : lookup_addr[5:0];
  assign tag_wdata = {17'd0, looked_addr[9:6]};

  sram_64x21 u_tag (
    .clk        (clk),
    .rst        (rst),
    .test_en    (test_en),
    .scan_mode  (scan_mode),
    .ce         (tag_ce),
    .we         (miss),
    .addr       (tag_addr),
    .wdata      (tag_wdata),
    .rdata      (tag_rdata),
    .bist_sel   (bist_sel),
    .bist_clear (bist_clear),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_bg    (bist_bg),
    .bist_cmp   (bist_cmp),
    .fail       (bist_fail[1])
  );

  sram_64x64_1r1w u_data (
    .clk        (clk),
    .rst        (rst),
    .test_en    (test_en),
    .scan_mode  (scan_mode),
    .re         (lookup),
    .raddr      (lookup_addr[5:0]),
    .rdata      (data),
    .we         (fill),
    .waddr      (fill_addr[5:0]),
    .wdata      (fill_data),
    .bist_sel   (bist_sel),
    .bist_clear (bist_clear),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_bg    (bist_bg),
    .bist_cmp   (bist_cmp),
    .fail       (bist_fail[0])
  );

  // a PM write to the line between the miss and its fill keeps the line
  // invalid, since the fill may carry the word from before the write
  assign inv_match = inv && inv_addr[5:0] == looked_addr[5:0];

  always_ff @(posedge clk) begin
    if (miss)
      poisoned <= inv_match;
    else
      poisoned <= poisoned || inv_match;
  end

  // valid bits, cleared by BIST too since it overwrites both arrays
  assign valid_clear = ({63'd0, miss} << looked_addr[5:0]) | ({63'd0, inv} << inv_addr[5:0]);
  assign valid_set = {63'd0, fill && !poisoned && !inv_match} << fill_addr[5:0];

  clock_gate u_valid_gate (
    .clk     (clk),
    .enable  (rst || bist_sel || miss || inv || fill),
    .test_en (test_en),
    .gclk    (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (rst || bist_sel)
      valid <= 64'd0;
    else
      valid <= (valid & ~valid_clear) | valid_set;
  end

endmodule
