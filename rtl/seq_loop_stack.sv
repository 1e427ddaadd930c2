module seq_loop_stack (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,
  input  logic        clear,
  input  logic        advance,
  input  logic        fetch,
  input  logic        cancel,
  input  logic        taken,
  input  logic        abort,
  input  logic [9:0]  target,
  input  logic [9:0]  base,
  output logic        loop_back,
  output logic [9:0]  loop_start,
  input  logic        push,
  input  logic [9:0]  push_end,
  input  logic [9:0]  push_start,
  input  logic [15:0] push_count,
  output logic        full,
  output logic [2:0]  depth,
  output logic        err
);

  logic [3:0][9:0]  ends;
  logic [3:0][9:0]  starts;
  logic [3:0][15:0] counts;
  logic [3:0][9:0]  next_ends;
  logic [3:0][9:0]  next_starts;
  logic [3:0][15:0] next_counts;
  logic             base_at_end;
  logic             target_at_end;
  logic             target_at_outer_end;
  logic             dropped;
  logic [2:0]       live_depth;
  logic [15:0]      top_less;
  logic [15:0]      outer_less;
  logic             top_last;
  logic             outer_last;
  logic             at_end;
  logic             last;
  logic             finished;
  logic             push_ok;
  logic             update;
  logic             entries_clk;

  assign full = depth == 3'd4;
  assign push_ok = push && !full;

  // end compares on registered addresses, so the branch only selects
  assign base_at_end = depth != 3'd0 && base == ends[0];
  assign target_at_end = depth != 3'd0 && target == ends[0];
  assign target_at_outer_end = depth > 3'd1 && target == ends[1];

  // a taken jump with abort pops first, and its target is compared with
  // the enclosing loop in the same cycle
  assign dropped = taken && abort && depth != 3'd0;
  assign live_depth = depth - {2'd0, dropped};
  assign loop_start = dropped ? starts[1] : starts[0];

  always_comb begin
    if (!fetch)
      at_end = 1'b0;
    else if (!taken)
      at_end = base_at_end;
    else if (abort)
      at_end = target_at_outer_end;
    else
      at_end = target_at_end;
  end

  // a count of 0 runs once like 1
  assign top_last = counts[0][15:1] == 15'd0;
  assign outer_last = counts[1][15:1] == 15'd0;
  assign top_less = counts[0] - 16'd1;
  assign outer_less = counts[1] - 16'd1;
  assign last = dropped ? outer_last : top_last;
  assign loop_back = at_end && !last;
  assign finished = at_end && last;

  always_comb begin
    next_ends = ends;
    next_starts = starts;
    next_counts = counts;

    if (dropped) begin
      next_ends = {ends[3], ends[3:1]};
      next_starts = {starts[3], starts[3:1]};
      next_counts = {counts[3], counts[3:1]};
    end

    if (loop_back)
      next_counts[0] = dropped ? outer_less : top_less;

    if (finished) begin
      next_ends = {next_ends[3], next_ends[3:1]};
      next_starts = {next_starts[3], next_starts[3:1]};
      next_counts = {next_counts[3], next_counts[3:1]};
    end

    if (push_ok) begin
      next_ends = {next_ends[2:0], push_end};
      next_starts = {next_starts[2:0], push_start};
      next_counts = {next_counts[2:0], push_count};
    end
  end

  // the stall and a cancelled fetch reach only the update enable
  assign update = advance && (dropped || push_ok || (at_end && !cancel));

  clock_gate u_entries_gate (
    .clk     (clk),
    .enable  (update),
    .test_en (test_en),
    .gclk    (entries_clk)
  );

  always_ff @(posedge entries_clk) begin
    ends <= next_ends;
    starts <= next_starts;
    counts <= next_counts;
  end

  always_ff @(posedge clk) begin
    if (rst || clear)
      depth <= 3'd0;
    else if (update)
      depth <= live_depth - {2'd0, finished} + {2'd0, push_ok};
  end

  always_ff @(posedge clk) begin
    if (rst)
      err <= 1'b0;
    else
      err <= advance && ((taken && abort && depth == 3'd0) || (push && full));
  end

endmodule
