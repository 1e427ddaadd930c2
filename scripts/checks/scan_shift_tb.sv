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

  // chain lengths, polarities, probes and macro set-up, written from the netlist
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

  function automatic logic next_bit();
    lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
    return lfsr[0];
  endfunction

  // a chain of -1 marks a finding on the whole design
  task automatic report(input int chain, input string what);
    errors++;
    if (errors <= 40 && chain >= 0)
      $display("chain %0d: %s", chain, what);
    else if (errors <= 40)
      $display("design: %s", what);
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

  initial begin
    logic [11:0] seen;
    int changed;
    int clocked;
    int unknown;
    logic expected;
    int unloaded;
    int position;

    clear_macros();
    @(posedge clk);
    #(PERIOD / 4);

    flush("load");

    // capture: one functional edge; a flop whose clock pin rose takes its D, any other keeps its value
    scan_en = 1'b0;
    @(negedge clk);
    sample(loaded, loaded_inputs, clocks_low);
    @(posedge clk);
    #(PERIOD / 4);
    sample(captured, ignored, clocks_high);
    scan_en = 1'b1;
    changed = 0;
    clocked = 0;
    unknown = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int flop = 0; flop < LENGTH[chain]; flop++) begin
        if ($isunknown({clocks_low[chain][flop], clocks_high[chain][flop]})) begin
          report(chain, $sformatf("flop %0d has an unknown clock at the capture edge", flop));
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
        if ($isunknown(captured[chain][flop]))
          unknown++;
        else if (captured[chain][flop] !== expected)
          report(chain, $sformatf("flop %0d holds %b after the capture, %b expected", flop, captured[chain][flop], expected));
      end
    end
    $display("capture: %0d flops clocked, %0d changed, %0d unknown", clocked, changed, unknown);
    if (changed == 0)
      report(-1, "the capture edge changed no flop");
    if (unknown > 0)
      report(-1, $sformatf("%0d flops hold an unknown value after the capture", unknown));

    // unload: the captured state in chain order, then the new bits
    for (int chain = 0; chain < CHAINS; chain++)
      if (scan_out[chain] !== (captured[chain][LENGTH[chain] - 1] ^ TAIL[chain][LENGTH[chain] - 1]))
        report(chain, $sformatf("captured bit of flop %0d came out as %b", LENGTH[chain] - 1, scan_out[chain]));
    for (int cycle = 1; cycle < MAX_LENGTH; cycle++) begin
      shift(cycle, seen);
      for (int chain = 0; chain < CHAINS; chain++) begin
        position = LENGTH[chain] - 1 - cycle;
        if (position >= 0 && seen[chain] !== (captured[chain][position] ^ TAIL[chain][position]))
          report(chain, $sformatf("captured bit of flop %0d came out as %b", position, seen[chain]));
      end
    end
    unloaded = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      unloaded += LENGTH[chain];
    $display("unload: %0d captured bits compared", unloaded);

    flush("second load");

    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d mismatches", errors);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
