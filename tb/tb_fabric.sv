`timescale 1ns/1ps

module tb_fabric (
  input  logic        clk,
  input  logic        checks_on,
  input  logic        reset_acting,
  input  int          cycle,
  output logic        wr_valid,
  input  logic        wr_ready,
  output logic        wr_read,
  output logic [15:0] wr_addr,
  output logic [63:0] wr_data,
  input  logic        rd_valid,
  output logic        rd_ready,
  input  logic [63:0] rd_data
);

  import tb_pkg::*;

  real drive_delay = 0.3125;
  localparam int TRANSFER_TIMEOUT = 8000;

  // rd_ready high in this share of cycles, or low for a stretch
  int ready_percent = 100;
  int ready_low_cycles = 0;

  // what the driver offers now
  logic [63:0] offer_expect;
  logic [63:0] offer_mask;
  string       offer_what;

  // accepted reads in request order
  logic [63:0] pending_expect [$];
  logic [63:0] pending_mask [$];
  string       pending_what [$];
  int          pending_cycle [$];

  int reads_accepted = 0;
  int reads_returned = 0;
  int reads_dropped = 0;
  int last_accept_cycle = 0;
  int max_latency = 0;
  int max_outstanding = 0;
  logic [63:0] returned [0:255];

  logic        held;
  logic [63:0] held_data;

  initial begin
    wr_valid = 1'b0;
    wr_read = 1'b0;
    wr_addr = '0;
    wr_data = '0;
    rd_ready = 1'b1;
    held = 1'b0;
    held_data = '0;
  end

  // read-return ready
  always @(posedge clk) begin
    #(drive_delay);
    if (ready_low_cycles > 0) begin
      rd_ready = 1'b0;
      ready_low_cycles--;
    end else begin
      rd_ready = ($urandom_range(99) < ready_percent);
    end
  end

  // monitor, sampled mid-cycle for the transfers of the next rising edge
  always @(negedge clk) begin
    if (reset_acting) begin
      if (wr_ready !== 1'b0)
        fail("fab_wr_ready is not low while the reset acts");
      if (rd_valid !== 1'b0)
        fail("fab_rd_valid is not low while the reset acts");
      if (pending_expect.size() != 0) begin
        reads_dropped += pending_expect.size();
        reads_returned += pending_expect.size();
        pending_expect.delete();
        pending_mask.delete();
        pending_what.delete();
        pending_cycle.delete();
      end
      held = 1'b0;
    end else if (checks_on) begin
      if ($isunknown(wr_ready) || $isunknown(rd_valid))
        fail("fab_wr_ready or fab_rd_valid is unknown");

      if (held) begin
        if (rd_valid !== 1'b1)
          fail("fab_rd_valid fell before the word was taken");
        else if (rd_data !== held_data)
          fail($sformatf("fab_rd_data changed from %016h to %016h while stalled", held_data, rd_data));
      end

      if (wr_valid && wr_ready === 1'b1) begin
        last_accept_cycle = cycle + 1;
        if (wr_read) begin
          reads_accepted++;
          pending_expect.push_back(offer_expect);
          pending_mask.push_back(offer_mask);
          pending_what.push_back(offer_what);
          pending_cycle.push_back(cycle + 1);
        end
      end

      if (rd_valid === 1'b1 && rd_ready) begin
        if (pending_expect.size() == 0) begin
          fail($sformatf("read data %016h returned with no read outstanding", rd_data));
        end else begin
          check_word(pending_what[0], rd_data, pending_expect[0], pending_mask[0]);
          if (cycle + 1 - pending_cycle[0] > max_latency)
            max_latency = cycle + 1 - pending_cycle[0];
          returned[reads_returned % 256] = rd_data;
          reads_returned++;
          void'(pending_expect.pop_front());
          void'(pending_mask.pop_front());
          void'(pending_what.pop_front());
          void'(pending_cycle.pop_front());
        end
      end

      if (pending_expect.size() > 4)
        fail($sformatf("%0d reads outstanding", pending_expect.size()));
      if (pending_expect.size() > max_outstanding)
        max_outstanding = pending_expect.size();

      held = rd_valid && !rd_ready;
      held_data = rd_data;
    end
  end

  task automatic step();
    @(posedge clk);
    #(drive_delay);
  endtask

  // one write-channel transfer, valid and data held until accepted
  task automatic send(input logic read, input logic [15:0] address, input logic [63:0] data,
                      input logic [63:0] expected, input logic [63:0] mask, input string what);
    bit accepted;
    int waited;
    wr_valid = 1'b1;
    wr_read = read;
    wr_addr = address;
    wr_data = read ? {$urandom, $urandom} : data;
    offer_expect = expected;
    offer_mask = mask;
    offer_what = what;
    accepted = 1'b0;
    waited = 0;
    while (!accepted) begin
      @(negedge clk);
      accepted = (wr_ready === 1'b1) && !reset_acting;
      step();
      waited++;
      if (waited > TRANSFER_TIMEOUT) begin
        fail($sformatf("write channel did not accept %s within %0d cycles", what, TRANSFER_TIMEOUT));
        break;
      end
    end
    wr_valid = 1'b0;
    wr_read = 1'b0;
    wr_addr = 16'($urandom);
    wr_data = {$urandom, $urandom};
  endtask

  task automatic write(input logic [15:0] address, input logic [63:0] data);
    send(1'b0, address, data, '0, '0, "");
  endtask

  task automatic read_check(input logic [15:0] address, input logic [63:0] expected,
                            input logic [63:0] mask = '1, input string what = "");
    send(1'b1, address, '0, expected, mask, $sformatf("%sread of %04h", what, address));
  endtask

  task automatic read(input logic [15:0] address, output logic [63:0] data);
    int position;
    int waited;
    send(1'b1, address, '0, '0, '0, "");
    position = reads_accepted - 1;
    waited = 0;
    while (reads_returned <= position && waited < TRANSFER_TIMEOUT) begin
      step();
      waited++;
    end
    if (reads_returned <= position)
      fail($sformatf("read of %04h never returned", address));
    data = returned[position % 256];
  endtask

  task automatic drain(input int limit = 2000);
    int waited;
    waited = 0;
    while (reads_returned < reads_accepted && waited < limit) begin
      step();
      waited++;
    end
    if (reads_returned < reads_accepted)
      fail($sformatf("%0d reads still outstanding after %0d cycles", reads_accepted - reads_returned, limit));
  endtask

  // packets
  task automatic run(input logic [9:0] address);
    write(ADDR_RUN, {54'd0, address});
  endtask

  task automatic halt();
    write(ADDR_HALT, {$urandom, $urandom});
  endtask

  task automatic bist_start();
    write(ADDR_BIST_START, {$urandom, $urandom});
  endtask

  task automatic clear_errors(input logic [5:0] bits = 6'h3F);
    write(ADDR_ERROR, {58'd0, bits});
  endtask

endmodule
