module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  import sram_fault_pkg::*;

  logic [63:0] mem [256];
  fault_site   site = new($sformatf("%m"));

  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= site.stored_word(int'(addr_in), mem[addr_in], wd_in, 64);
    end
    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in];
    end
  end

endmodule
