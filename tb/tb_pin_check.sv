`timescale 1ns/1ps

module tb_pin_check (
  input logic        clk,
  input logic        checks_on,
  input logic        reset_acting,
  input int          cycle,
  input logic        fab_wr_valid,
  input logic        fab_wr_ready,
  input logic        fab_wr_read,
  input logic [15:0] fab_wr_addr,
  input logic        bist_start,
  input logic        bist_done,
  input logic        bist_fail,
  input logic        evt_halted,
  input logic [1:0]  evt_event,
  input logic        scan_mode,
  input logic [11:0] scan_out
);

  import tb_pkg::*;

  // start requests since the last finished run, and the window each one allows
  int requests [$];
  logic previous_done;
  logic previous_fail;
  logic previous_start;
  bit   previous_valid = 1'b0;

  function automatic bit requested_within(int earliest, int latest);
    foreach (requests[i])
      if (cycle - requests[i] >= earliest && cycle - requests[i] <= latest)
        return 1'b1;
    return 1'b0;
  endfunction

  always @(negedge clk) begin
    if (checks_on) begin
      assert (scan_mode || scan_out === 12'd0)
        else fail($sformatf("scan_out is %03h outside scan mode", scan_out));

      if ($isunknown({bist_done, bist_fail, evt_halted, evt_event}))
        fail("bist_done, bist_fail, evt_halted or evt_event is unknown");

      assert (!bist_fail || bist_done)
        else fail("bist_fail is high while bist_done is low");

      while (requests.size() != 0 && cycle - requests[0] > BIST_MAX_CYCLES + BIST_START_LATENCY)
        void'(requests.pop_front());

      if (reset_acting) begin
        requests.delete();
        if (previous_valid && (bist_done && !previous_done || bist_fail && !previous_fail))
          fail("bist_done or bist_fail rose while the reset acts");
      end else if (previous_valid && {bist_done, bist_fail} != {previous_done, previous_fail}) begin
        if (!bist_done && !bist_fail) begin
          // a run starts
          assert (requested_within(0, BIST_START_LATENCY))
            else fail("bist_done or bist_fail cleared without a BIST start");
        end else if (bist_done && !previous_done) begin
          // a run ends
          assert (requested_within(BIST_MIN_CYCLES, BIST_MAX_CYCLES + BIST_START_LATENCY))
            else fail("bist_done rose outside the run time of any start request");
          requests.delete();
        end else begin
          fail($sformatf("bist_done/bist_fail changed from %b%b to %b%b outside a start or end",
                         previous_done, previous_fail, bist_done, bist_fail));
        end
      end

      // start requests, by packet or by pin
      if (!reset_acting && fab_wr_valid && fab_wr_ready === 1'b1 && !fab_wr_read
          && fab_wr_addr == ADDR_BIST_START)
        requests.push_back(cycle + 1);
      if (!reset_acting && bist_start && !previous_start)
        requests.push_back(cycle);

      previous_valid = 1'b1;
    end
    previous_done = bist_done;
    previous_fail = bist_fail;
    previous_start = bist_start;
  end

endmodule
