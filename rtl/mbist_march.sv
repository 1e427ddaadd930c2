module mbist_march #(
  parameter int ADDR_BITS = 8
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 start,
  output logic                 active,
  output logic                 ce,
  output logic                 we,
  output logic [ADDR_BITS-1:0] addr,
  output logic                 data,
  output logic                 bg,
  output logic                 cmp
);

  // march c- elements
  // 0 w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 r0
  logic [2:0] element;
  logic       phase;
  logic       pair;
  logic       down;
  logic       inverse;
  logic       last_op;
  logic       last_addr;
  logic       turn;

  assign pair = (element != 3'd0) & (element != 3'd5);
  assign down = (element == 3'd3) | (element == 3'd4);
  assign inverse = (element == 3'd2) | (element == 3'd4);
  assign last_op = !pair | phase;
  assign last_addr = down ? (addr == '0) : (addr == '1);

  // the address stays put where the direction changes and wraps elsewhere
  assign turn = last_addr & ((element == 3'd2) | (element == 3'd4));

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      bg <= 1'b0;
      element <= '0;
      phase <= 1'b0;
      addr <= '0;
    end else if (start) begin
      active <= 1'b1;
      bg <= 1'b0;
      element <= '0;
      phase <= 1'b0;
      addr <= '0;
    end else if (active) begin
      phase <= !last_op;
      if (last_op && !turn) begin
        addr <= down ? addr - 1'b1 : addr + 1'b1;
      end
      if (last_op && last_addr) begin
        element <= (element == 3'd5) ? 3'd0 : element + 3'd1;
        bg <= bg | (element == 3'd5);
        active <= !(bg & (element == 3'd5));
      end
    end
  end

  // operation of this cycle
  assign ce = active;
  assign we = (element == 3'd0) | (pair & phase);
  assign data = pair & (phase ^ inverse);
  assign cmp = active & !we;

endmodule
