`timescale 1ns/1ps

module xprop_reset_tb;

  localparam real PERIOD = 1.25;
  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 110;
  localparam int FIRST_CHECKED = 3;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        fab_wr_ready;
  logic        fab_rd_valid;
  logic [63:0] fab_rd_data;
  logic        evt_halted;
  logic [1:0]  evt_event;
  logic [11:0] scan_out;
  logic        bist_done;
  logic        bist_fail;
  int          cycle = 0;
  int          errors = 0;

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
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (12'd0),
    .scan_out     (scan_out),
    .bist_start   (1'b0),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail)
  );

  task automatic judge(input string name, input logic [11:0] value, input int width);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) begin
        errors++;
        if (errors <= 40)
          $display("unknown: %s bit %0d is %b in cycle %0d", name, bit_index, value[bit_index], cycle);
      end
    end
  endtask

  task automatic show(input string phase);
    $display("%s, cycle %0d: fab_wr_ready %b fab_rd_valid %b evt_halted %b evt_event %b bist_done %b bist_fail %b scan_out %b",
             phase, cycle, fab_wr_ready, fab_rd_valid, evt_halted, evt_event, bist_done, bist_fail, scan_out);
  endtask

  // rst_n reaches the logic two edges after it falls and clears the registers at the third
  initial begin
    repeat (RESET_CYCLES) begin
      @(posedge clk);
      cycle++;
    end
    @(negedge clk);
    show("in reset");
    rst_n = 1'b1;
    repeat (RUN_CYCLES) begin
      @(posedge clk);
      cycle++;
    end
    @(negedge clk);
    show("after reset");
    $display("checked: cycles %0d to %0d, reset released after cycle %0d", FIRST_CHECKED, cycle, RESET_CYCLES);
    if (errors == 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL: %0d unknown output bits", errors);
      $error("control outputs unknown after reset");
    end
    $finish;
  end

  always @(negedge clk) begin
    if (cycle >= FIRST_CHECKED) begin
      judge("fab_wr_ready", 12'(fab_wr_ready), 1);
      judge("fab_rd_valid", 12'(fab_rd_valid), 1);
      judge("evt_halted", 12'(evt_halted), 1);
      judge("evt_event", 12'(evt_event), 2);
      judge("bist_done", 12'(bist_done), 1);
      judge("bist_fail", 12'(bist_fail), 1);
      judge("scan_out", scan_out, 12);
    end
  end

endmodule
