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
  input  logic        abort_done,
  input  logic [9:0]  target,
  input  logic [9:0]  base,
  output logic        loop_back,
  output logic        loop_done,
  output logic [9:0]  loop_start,
  input  logic        issue,
  input  logic        issue_back,
  input  logic        issue_done,
  input  logic        discard,
  input  logic        push,
  input  logic [9:0]  push_end,
  input  logic [9:0]  push_start,
  input  logic [15:0] push_count,
  output logic        full,
  output logic [2:0]  depth,
  output logic [9:0]  top_start,
  output logic        err
);

  // The fetch side counts and pops when an end is fetched, ahead of issue.
  // The issue side does the same when that end issues, and the fetch side
  // is discarded from it whenever fetched instructions are discarded.
  logic [3:0][9:0]  ends;
  logic [3:0][9:0]  starts;
  logic [3:0][15:0] counts;
  logic [2:0]       fetch_depth;
  logic [3:0][9:0]  issued_ends;
  logic [3:0][9:0]  issued_starts;
  logic [3:0][15:0] issued_counts;
  logic [2:0]       issued_depth;

  logic [3:0][9:0]  next_ends;
  logic [3:0][9:0]  next_starts;
  logic [3:0][15:0] next_counts;
  logic [2:0]       next_depth;
  logic [3:0][9:0]  next_issued_ends;
  logic [3:0][9:0]  next_issued_starts;
  logic [3:0][15:0] next_issued_counts;
  logic [2:0]       next_issued_depth;

  logic             dropped;
  logic             push_ok;
  logic             count_issued;
  logic             pop_issued;
  logic             base_at_end;
  logic             target_at_end;
  logic             target_at_outer_end;
  logic             at_end;
  logic             last;
  logic             fetch_update;
  logic             issue_update;
  logic             fetch_clk;
  logic             issue_clk;

  assign full = issued_depth == 3'd4;
  assign depth = issued_depth;
  assign top_start = issued_starts[0];
  assign push_ok = push && !full;

  // a taken jump with abort leaves the loop that is open at its issue, unless
  // its own issue as that loop's last end has already closed it
  assign dropped = taken && abort && !abort_done && issued_depth != 3'd0;
  assign count_issued = issue && issue_back && issued_depth != 3'd0;
  assign pop_issued = issue && issue_done && issued_depth != 3'd0;

  // end compares on registered addresses, so the branch only selects
  assign base_at_end = fetch_depth != 3'd0 && base == ends[0];
  assign target_at_end = issued_depth != 3'd0 && target == issued_ends[0];
  assign target_at_outer_end = issued_depth > 3'd1 && target == issued_ends[1];

  always_comb begin
    if (!fetch)
      at_end = 1'b0;
    else if (!taken)
      at_end = base_at_end;
    else if (dropped)
      at_end = target_at_outer_end;
    else
      at_end = target_at_end;
  end

  // a count of 0 runs once like 1
  always_comb begin
    if (!taken)
      last = counts[0][15:1] == 15'd0;
    else if (dropped)
      last = issued_counts[1][15:1] == 15'd0;
    else
      last = issued_counts[0][15:1] == 15'd0;
  end

  always_comb begin
    if (!taken)
      loop_start = starts[0];
    else if (dropped)
      loop_start = issued_starts[1];
    else
      loop_start = issued_starts[0];
  end

  assign loop_back = at_end && !last;
  assign loop_done = at_end && last;

  // issue side, in program order: the jump in E1, then the instruction
  // entering E1, then a DO
  always_comb begin
    next_issued_ends = issued_ends;
    next_issued_starts = issued_starts;
    next_issued_counts = issued_counts;
    next_issued_depth = issued_depth;

    if (dropped) begin
      next_issued_ends = {issued_ends[3], issued_ends[3:1]};
      next_issued_starts = {issued_starts[3], issued_starts[3:1]};
      next_issued_counts = {issued_counts[3], issued_counts[3:1]};
      next_issued_depth = issued_depth - 3'd1;
    end

    if (count_issued)
      next_issued_counts[0] = issued_counts[0] - 16'd1;

    if (pop_issued) begin
      next_issued_ends = {issued_ends[3], issued_ends[3:1]};
      next_issued_starts = {issued_starts[3], issued_starts[3:1]};
      next_issued_counts = {issued_counts[3], issued_counts[3:1]};
      next_issued_depth = issued_depth - 3'd1;
    end

    if (push_ok) begin
      next_issued_ends = {next_issued_ends[2:0], push_end};
      next_issued_starts = {next_issued_starts[2:0], push_start};
      next_issued_counts = {next_issued_counts[2:0], push_count};
      next_issued_depth = next_issued_depth + 3'd1;
    end
  end

  // fetch side: its own state, or the issue side's after a discard, then
  // the end just fetched, then a DO
  always_comb begin
    if (discard) begin
      next_ends = next_issued_ends;
      next_starts = next_issued_starts;
      next_counts = next_issued_counts;
      next_depth = next_issued_depth;
    end else begin
      next_ends = ends;
      next_starts = starts;
      next_counts = counts;
      next_depth = fetch_depth;
    end

    if (loop_back && !cancel)
      next_counts[0] = next_counts[0] - 16'd1;

    if (loop_done && !cancel) begin
      next_ends = {next_ends[3], next_ends[3:1]};
      next_starts = {next_starts[3], next_starts[3:1]};
      next_counts = {next_counts[3], next_counts[3:1]};
      next_depth = next_depth - 3'd1;
    end

    if (push_ok && !discard) begin
      next_ends = {next_ends[2:0], push_end};
      next_starts = {next_starts[2:0], push_start};
      next_counts = {next_counts[2:0], push_count};
      next_depth = next_depth + 3'd1;
    end
  end

  // the stall and a cancelled fetch reach only the update enables
  assign fetch_update = advance && (discard || push_ok || (at_end && !cancel));
  assign issue_update = advance && (dropped || count_issued || pop_issued || push_ok);

  clock_gate u_entries_gate (
    .clk     (clk),
    .enable  (fetch_update),
    .test_en (test_en),
    .gclk    (fetch_clk)
  );

  clock_gate u_issued_gate (
    .clk     (clk),
    .enable  (issue_update),
    .test_en (test_en),
    .gclk    (issue_clk)
  );

  always_ff @(posedge fetch_clk) begin
    ends <= next_ends;
    starts <= next_starts;
    counts <= next_counts;
  end

  always_ff @(posedge issue_clk) begin
    issued_ends <= next_issued_ends;
    issued_starts <= next_issued_starts;
    issued_counts <= next_issued_counts;
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      fetch_depth <= 3'd0;
      issued_depth <= 3'd0;
    end else begin
      if (fetch_update)
        fetch_depth <= next_depth;
      if (issue_update)
        issued_depth <= next_issued_depth;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      err <= 1'b0;
    else
      err <= advance && ((taken && abort && !abort_done && issued_depth == 3'd0) || (push && full));
  end

endmodule
