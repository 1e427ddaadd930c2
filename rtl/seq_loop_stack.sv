module seq_loop_stack (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,
  input  logic        clear,
  input  logic        advance,
  input  logic        fetch,
  input  logic        taken,
  input  logic        abort,
  input  logic        abort_done,
  input  logic [9:0]  target,
  input  logic [9:0]  base,
  input  logic        f2_back,
  input  logic        f2_done,
  input  logic        d_back,
  input  logic        d_done,
  output logic        loop_back,
  output logic        loop_done,
  output logic [9:0]  loop_start,
  input  logic        issue,
  input  logic        push,
  input  logic [9:0]  push_end,
  input  logic [9:0]  push_start,
  input  logic [15:0] push_count,
  output logic        full,
  output logic [2:0]  depth,
  output logic [9:0]  top_start,
  output logic        err
);

  // The stack changes only when an end, a JUMP with abort or a DO issues.
  // An end is found in F1 up to two instructions ahead of its issue, so the
  // compare there looks past the ends still in F2 and D, whose marks say
  // whether each counts an iteration or closes its loop. A discard drops
  // the marks with the instructions.
  logic [3:0][9:0]  ends;
  logic [3:0][9:0]  starts;
  logic [3:0][15:0] counts;
  logic [3:0][9:0]  next_ends;
  logic [3:0][9:0]  next_starts;
  logic [3:0][15:0] next_counts;
  logic [2:0]       next_depth;
  logic [1:0]       ahead;
  logic [1:0]       pending;
  logic             dropped;
  logic             count_issued;
  logic             pop_issued;
  logic             push_ok;
  logic             base_at_end;
  logic             target_at_end;
  logic             target_at_outer_end;
  logic             base_last;
  logic             top_last;
  logic             outer_last;
  logic             at_end;
  logic             last;
  logic             update;
  logic             entries_clk;

  assign full = depth == 3'd4;
  assign top_start = starts[0];
  assign push_ok = push && !full;

  // loops closed by the ends in F2 and D, and iterations that those ends
  // count on the loop that F1 then compares with
  assign ahead = {1'b0, d_done} + {1'b0, f2_done};
  assign pending = {1'b0, f2_back} + {1'b0, d_back && !f2_done};

  // a taken jump with abort leaves the loop that is open at its issue, unless
  // its own issue as that loop's last end has already closed it
  assign dropped = taken && abort && !abort_done && depth != 3'd0;
  assign count_issued = issue && d_back && depth != 3'd0;
  assign pop_issued = issue && d_done && depth != 3'd0;

  // end compares on registered addresses, so the branch only selects; a
  // count of 0 runs once like 1
  assign base_at_end = depth > {1'b0, ahead} && base == ends[ahead];
  assign target_at_end = depth != 3'd0 && target == ends[0];
  assign target_at_outer_end = depth > 3'd1 && target == ends[1];
  assign base_last = counts[ahead] <= 16'd1 + {14'd0, pending};
  assign top_last = counts[0][15:1] == 15'd0;
  assign outer_last = counts[1][15:1] == 15'd0;

  always_comb begin
    if (!fetch) begin
      at_end = 1'b0;
      last = 1'b0;
      loop_start = starts[0];
    end else if (!taken) begin
      at_end = base_at_end;
      last = base_last;
      loop_start = starts[ahead];
    end else if (dropped) begin
      at_end = target_at_outer_end;
      last = outer_last;
      loop_start = starts[1];
    end else begin
      at_end = target_at_end;
      last = top_last;
      loop_start = starts[0];
    end
  end

  assign loop_back = at_end && !last;
  assign loop_done = at_end && last;

  // in program order: the jump in E1, then the end entering E1, then a DO
  always_comb begin
    next_ends = ends;
    next_starts = starts;
    next_counts = counts;
    next_depth = depth;

    if (dropped || pop_issued) begin
      next_ends = {ends[3], ends[3:1]};
      next_starts = {starts[3], starts[3:1]};
      next_counts = {counts[3], counts[3:1]};
      next_depth = depth - 3'd1;
    end

    if (count_issued)
      next_counts[0] = counts[0] - 16'd1;

    if (push_ok) begin
      next_ends = {next_ends[2:0], push_end};
      next_starts = {next_starts[2:0], push_start};
      next_counts = {next_counts[2:0], push_count};
      next_depth = next_depth + 3'd1;
    end
  end

  // the stall reaches only the update enable
  assign update = advance && (dropped || count_issued || pop_issued || push_ok);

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
      depth <= next_depth;
  end

  always_ff @(posedge clk) begin
    if (rst)
      err <= 1'b0;
    else
      err <= advance && ((taken && abort && !abort_done && depth == 3'd0) || (push && full));
  end

endmodule
