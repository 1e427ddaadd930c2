`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD = 10.0;
  localparam int EXTRA = 32;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        scan_en = 1'b1;
  logic        scan_mode = 1'b1;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;
  logic [1:0]  evt_event;
  logic [63:0] fab_rd_data;
  logic        fab_wr_ready;
  logic        fab_rd_valid;
  logic        evt_halted;
  logic        bist_done;
  logic        bist_fail;

  always #(PERIOD / 2) clk = ~clk;

  dsp_tile dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .fab_wr_valid (1'b0),
    .fab_wr_ready (fab_wr_ready),
    .fab_wr_read  (1'b0),
    .fab_wr_addr  (16'd0),
    .fab_wr_data  (64'd0),
    .fab_rd_valid (fab_rd_valid),
    .fab_rd_ready (1'b0),
    .fab_rd_data  (fab_rd_data),
    .evt_irq      (4'd0),
    .evt_halt     (1'b0),
    .evt_halted   (evt_halted),
    .evt_event    (evt_event),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .bist_start   (1'b0),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail)
  );

  // chain lengths, polarities, flop names, probes and macro set-up, written from the netlist
  `include "scan_chains.svh"

  localparam int CYCLES = MAX_LENGTH + EXTRA;

  logic [CYCLES:1]       sent [CHAINS];
  logic [MAX_LENGTH-1:0] loaded [CHAINS];
  logic [MAX_LENGTH-1:0] captured [CHAINS];
  logic [MAX_LENGTH-1:0] loaded_inputs [CHAINS];
  logic [MAX_LENGTH-1:0] clocks_low [CHAINS];
  logic [MAX_LENGTH-1:0] clocks_high [CHAINS];
  logic [MAX_LENGTH-1:0] ignored [CHAINS];
  logic [30:0]           lfsr = 31'h2A5C_3F17;
  int                    errors = 0;
  string                 first_finding = "";

  function automatic logic next_bit();
    lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
    return lfsr[0];
  endfunction

  // a chain of -1 marks a finding on the whole design
  task automatic report(input int chain, input string what);
    string line;
    errors++;
    line = chain >= 0 ? $sformatf("chain %0d: %s", chain, what) : $sformatf("design: %s", what);
    if (errors == 1)
      first_finding = line;
    if (errors <= 40)
      $display("%s", line);
  endtask

  // one shift edge with new bits on every chain, scan_out sampled after it
  task automatic shift(input int cycle, output logic [11:0] seen);
    for (int chain = 0; chain < CHAINS; chain++) begin
      sent[chain][cycle] = next_bit();
      scan_in[chain] = sent[chain][cycle];
    end
    @(posedge clk);
    #(PERIOD / 4);
    seen = scan_out;
  endtask

  // the bits loaded last must come out after exactly the chain length
  task automatic flush(input string phase);
    logic [11:0] seen;
    int matched [CHAINS];
    for (int chain = 0; chain < CHAINS; chain++)
      matched[chain] = 0;
    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      shift(cycle, seen);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          if (seen[chain] !== (sent[chain][cycle - LENGTH[chain] + 1] ^ PARITY[chain]))
            report(chain, $sformatf("%s: bit %0d came out as %b after %0d shifts", phase,
                                    cycle - LENGTH[chain] + 1, seen[chain], LENGTH[chain]));
          else
            matched[chain]++;
        end
      end
    end
    for (int chain = 0; chain < CHAINS; chain++)
      $display("%s chain %0d: %0d flops, %0d of %0d bits out after exactly %0d shifts", phase, chain,
               LENGTH[chain], matched[chain], CYCLES - LENGTH[chain] + 1, LENGTH[chain]);
  endtask

  // capture: one functional edge; a flop whose clock pin rose takes its D, any other keeps its value
  task automatic capture(input int round, inout int clocked, inout int unknown);
    int changed;
    logic expected;

    // the macros hold unknown data on a tester, so no flop may capture from their outputs
    scan_en = 1'b0;
    @(negedge clk);
    unknown_macros();
    #1;
    sample(loaded, loaded_inputs, clocks_low);
    @(posedge clk);
    #(PERIOD / 4);
    sample(captured, ignored, clocks_high);
    scan_en = 1'b1;

    changed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int flop = 0; flop < LENGTH[chain]; flop++) begin
        if ($isunknown({clocks_low[chain][flop], clocks_high[chain][flop]})) begin
          report(chain, $sformatf("flop %0d (%s) has an unknown clock at capture %0d", flop,
                                  flop_names[chain][flop], round));
          continue;
        end
        if (clocks_high[chain][flop] && !clocks_low[chain][flop]) begin
          expected = loaded_inputs[chain][flop] ^ STAGE[chain][flop];
          clocked++;
        end else begin
          expected = loaded[chain][flop];
        end
        if (captured[chain][flop] !== loaded[chain][flop])
          changed++;
        if ($isunknown(captured[chain][flop])) begin
          unknown++;
          report(chain, $sformatf("flop %0d (%s) captured an unknown value at capture %0d", flop,
                                  flop_names[chain][flop], round));
        end else if (captured[chain][flop] !== expected) begin
          report(chain, $sformatf("flop %0d (%s) holds %b after capture %0d, %b expected", flop,
                                  flop_names[chain][flop], captured[chain][flop], round, expected));
        end
      end
    end
    if (changed == 0)
      report(-1, $sformatf("capture %0d changed no flop", round));
  endtask

  // unload: the captured state in chain order, then new bits into every flop
  task automatic unload(input int round, inout int compared);
    logic [11:0] seen;
    int position;

    for (int chain = 0; chain < CHAINS; chain++) begin
      compared++;
      if (scan_out[chain] !== (captured[chain][LENGTH[chain] - 1] ^ TAIL[chain][LENGTH[chain] - 1]))
        report(chain, $sformatf("unload %0d: captured bit of flop %0d came out as %b", round,
                                LENGTH[chain] - 1, scan_out[chain]));
    end
    for (int cycle = 1; cycle <= MAX_LENGTH; cycle++) begin
      shift(cycle, seen);
      for (int chain = 0; chain < CHAINS; chain++) begin
        position = LENGTH[chain] - 1 - cycle;
        if (position >= 0) begin
          compared++;
          if (seen[chain] !== (captured[chain][position] ^ TAIL[chain][position]))
            report(chain, $sformatf("unload %0d: captured bit of flop %0d came out as %b", round, position,
                                    seen[chain]));
        end
      end
    end
  endtask

  initial begin
    int clocked = 0;
    int unknown = 0;
    int compared = 0;

    name_flops();
    unknown_macros();
    @(posedge clk);
    #(PERIOD / 4);

    flush("load");
    for (int round = 1; round <= CAPTURES; round++) begin
      capture(round, clocked, unknown);
      unload(round, compared);
    end
    $display("captures: %0d, each after a new load with every macro unknown, %0d flops clocked, %0d unknown",
             CAPTURES, clocked, unknown);
    $display("unloads: %0d captured bits compared", compared);
    flush("second load");

    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %s (%0d findings)", first_finding, errors);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
