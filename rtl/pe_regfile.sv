module pe_regfile #(
  parameter int REG_ENTRIES = 16
) (
  input  logic             clk,
  input  logic             test_en,
  input  logic [5:0][3:0]  read_index,
  output logic [5:0][31:0] read_data,
  input  logic [3:0]       write_enable,
  input  logic [3:0][3:0]  write_index,
  input  logic [3:0][31:0] write_data
);

  logic [31:0] entries [REG_ENTRIES];

  // writes, port 0 wins
  for (genvar i = 0; i < REG_ENTRIES; i++) begin : g_entry
    logic [3:0]  hit;
    logic [31:0] data;
    logic        entry_clk;
    logic [31:0] value;

    for (genvar p = 0; p < 4; p++) begin : g_hit
      assign hit[p] = write_enable[p] && write_index[p] == 4'(i);
    end

    always_comb begin
      data = write_data[3];
      for (int p = 2; p >= 0; p--) begin
        if (hit[p]) begin
          data = write_data[p];
        end
      end
    end

    clock_gate u_gate (
      .clk     (clk),
      .enable  (hit != 4'd0),
      .test_en (test_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= data;
    end

    assign entries[i] = value;
  end

  // reads, a missing entry reads as zero
  for (genvar r = 0; r < 6; r++) begin : g_read
    always_comb begin
      read_data[r] = 32'd0;
      for (int i = 0; i < REG_ENTRIES; i++) begin
        if (read_index[r] == 4'(i)) begin
          read_data[r] = entries[i];
        end
      end
    end
  end

endmodule
