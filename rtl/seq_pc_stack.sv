module seq_pc_stack (
  input  logic       clk,
  input  logic       rst,
  input  logic       test_en,
  input  logic       clear,
  input  logic       push,
  input  logic [9:0] push_addr,
  input  logic       pop,
  output logic [9:0] top,
  output logic [3:0] depth,
  output logic       err
);

  logic [7:0][9:0] entries;
  logic            full;
  logic            empty;
  logic            push_ok;
  logic            pop_ok;
  logic            entries_clk;

  assign full = depth == 4'd8;
  assign empty = depth == 4'd0;
  assign push_ok = push && !full;
  assign pop_ok = pop && !empty;

  // an empty stack reads as zero
  assign top = empty ? 10'd0 : entries[0];

  clock_gate u_entries_gate (
    .clk     (clk),
    .enable  (push_ok || pop_ok),
    .test_en (test_en),
    .gclk    (entries_clk)
  );

  // push and pop never meet, so the data follows pop, which settles before push
  always_ff @(posedge entries_clk) begin
    if (pop)
      entries <= {entries[7], entries[7:1]};
    else
      entries <= {entries[6:0], push_addr};
  end

  always_ff @(posedge clk) begin
    if (rst || clear)
      depth <= 4'd0;
    else if (pop_ok)
      depth <= depth - 4'd1;
    else if (push_ok)
      depth <= depth + 4'd1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      err <= 1'b0;
    else
      err <= (push && full) || (pop && empty);
  end

endmodule
