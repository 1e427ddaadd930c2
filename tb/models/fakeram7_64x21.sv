module fakeram7_64x21 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [5:0]  addr_in,
  input  logic [20:0] wd_in,
  output logic [20:0] rd_out
);

  import sram_fault_pkg::*;

  logic [20:0] mem [64];
  fault_site   site = new($sformatf("%m"));

  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= 21'(site.stored_word(int'(addr_in), {43'd0, mem[addr_in]}, {43'd0, wd_in}, 21));
    end
    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in];
    end
  end

endmodule
