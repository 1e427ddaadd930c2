module fab
  import dsp_pkg::*;
#(
  parameter int REG_ENTRIES = 16
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,
  input  logic        fab_wr_valid,
  output logic        fab_wr_ready,
  input  logic        fab_wr_read,
  input  logic [15:0] fab_wr_addr,
  input  logic [63:0] fab_wr_data,
  output logic        fab_rd_valid,
  input  logic        fab_rd_ready,
  output logic [63:0] fab_rd_data,
  output logic        dma_dm_req,
  output logic        dma_pm_req,
  output logic        dma_we,
  output logic [15:0] dma_addr,
  output logic [63:0] dma_wdata,
  input  logic        dma_dm_gnt,
  input  logic        dma_pm_gnt,
  input  logic        dma_dm_rvalid,
  input  logic        dma_pm_rvalid,
  input  logic [63:0] dma_dm_rdata,
  input  logic [63:0] dma_pm_rdata,
  input  logic        dma_dm_bist_err,
  input  logic        dma_pm_bist_err,
  output logic        run_req,
  output logic [9:0]  run_addr,
  output logic        halt_req,
  input  logic        core_halted,
  input  logic [63:0] core_status,
  input  logic        err_pcstack,
  input  logic        err_loopstack,
  output logic        bist_start_req,
  input  logic        bist_busy_err,
  input  logic        bist_starting,
  input  logic        bist_running,
  input  logic [63:0] bist_status
);

  localparam logic [7:0] ENTRIES = 8'(REG_ENTRIES);

  // write channel
  logic wr_ready;
  logic push;
  logic push_read;
  logic in_dm;
  logic in_pm;

  // the port flags fall in the first cycle of reset, one cycle before
  // their registers clear
  assign fab_wr_ready = wr_ready & !rst;

  // reset clears all that push and pop change, so they skip the gate
  assign push = fab_wr_valid & wr_ready;
  assign push_read = push & fab_wr_read;
  assign in_dm = fab_wr_addr[15:11] == 5'd0;
  assign in_pm = fab_wr_addr[15:10] == 6'b000100;

  // request queue, head entry first
  logic        head_valid;
  logic        head_read;
  logic        head_dm;
  logic        head_pm;
  logic [15:0] head_addr;
  logic [63:0] head_data;
  logic        tail_valid;
  logic        tail_read;
  logic        tail_dm;
  logic        tail_pm;
  logic [15:0] tail_addr;
  logic [63:0] tail_data;
  logic        pop;
  logic        head_load;
  logic        tail_load;
  logic        head_clk;
  logic        tail_clk;

  assign head_load = (push & (!head_valid | pop)) | (pop & tail_valid);
  assign tail_load = push & head_valid & !pop;

  clock_gate u_head_gate (
    .clk     (clk),
    .enable  (head_load),
    .test_en (test_en),
    .gclk    (head_clk)
  );

  clock_gate u_tail_gate (
    .clk     (clk),
    .enable  (tail_load),
    .test_en (test_en),
    .gclk    (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    if (tail_valid) begin
      head_read <= tail_read;
      head_dm <= tail_dm;
      head_pm <= tail_pm;
      head_addr <= tail_addr;
      head_data <= tail_data;
    end else begin
      head_read <= fab_wr_read;
      head_dm <= in_dm;
      head_pm <= in_pm;
      head_addr <= fab_wr_addr;
      head_data <= fab_wr_data;
    end
  end

  always_ff @(posedge tail_clk) begin
    tail_read <= fab_wr_read;
    tail_dm <= in_dm;
    tail_pm <= in_pm;
    tail_addr <= fab_wr_addr;
    tail_data <= fab_wr_data;
  end

  // bank requests
  // the request after a bist start waits one cycle, which is how long the
  // start takes to raise the select, so that it sees the test running
  logic head_go;
  logic arrival;
  logic local_go;
  logic local_read;
  logic local_write;

  assign head_go = head_valid & !bist_start_req;
  assign dma_dm_req = head_go & head_dm & !rst;
  assign dma_pm_req = head_go & head_pm & !rst;
  assign dma_we = !head_read;
  assign dma_addr = head_addr;
  assign dma_wdata = head_data;

  // a local read waits while bank read data arrives, so that at most one
  // word enters the return slots in a cycle
  assign arrival = dma_dm_rvalid | dma_pm_rvalid;
  assign local_go = head_go & !head_dm & !head_pm & !(head_read & arrival);
  assign local_read = local_go & head_read;
  assign local_write = local_go & !head_read;
  assign pop = (dma_dm_req & dma_dm_gnt) | (dma_pm_req & dma_pm_gnt) | local_go;

  // control and status registers
  logic       is_run;
  logic       is_halt;
  logic       is_bist_start;
  logic       is_core_status;
  logic       is_bist_status;
  logic       is_error;
  logic       is_id;
  logic       is_readable;
  logic       is_writable;
  logic       run_allowed;
  logic [5:0] error;
  logic [5:0] error_set;
  logic [5:0] error_clear;

  assign is_run = head_addr == CSR_RUN;
  assign is_halt = head_addr == CSR_HALT;
  assign is_bist_start = head_addr == CSR_BIST_START;
  assign is_core_status = head_addr == CSR_CORE_STATUS;
  assign is_bist_status = head_addr == CSR_BIST_STATUS;
  assign is_error = head_addr == CSR_ERROR;
  assign is_id = head_addr == CSR_ID;
  assign is_writable = is_run | is_halt | is_bist_start | is_error;
  assign is_readable = is_writable | is_core_status | is_bist_status | is_id;

  // a RUN performed in the cycle in which BIST starts is refused in that cycle
  assign run_allowed = core_halted & !bist_running & !bist_starting;

  assign error_set[0] = dma_dm_bist_err | dma_pm_bist_err;
  assign error_set[1] = local_go & (head_read ? !is_readable : !is_writable);
  assign error_set[2] = local_write & is_run & !run_allowed;
  assign error_set[3] = bist_busy_err;
  assign error_set[4] = err_pcstack;
  assign error_set[5] = err_loopstack;
  assign error_clear = {6{local_write & is_error}} & head_data[5:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      run_req <= 1'b0;
      halt_req <= 1'b0;
      bist_start_req <= 1'b0;
      error <= '0;
    end else begin
      run_req <= local_write & is_run & run_allowed;
      halt_req <= local_write & is_halt;
      bist_start_req <= local_write & is_bist_start;
      error <= (error & ~error_clear) | error_set;
    end
  end

  always_ff @(posedge clk) begin
    if (local_write && is_run) begin
      run_addr <= head_data[9:0];
    end
  end

  // queue state
  logic [2:0] reads_out;
  logic [2:0] reads_out_next;
  logic       tail_valid_next;
  logic       return_pop;

  assign reads_out_next = reads_out + {2'd0, push_read} - {2'd0, return_pop};
  assign tail_valid_next = !pop & (tail_valid | (head_valid & push));

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      reads_out <= '0;
      wr_ready <= 1'b1;
    end else begin
      head_valid <= push | tail_valid | (head_valid & !pop);
      tail_valid <= tail_valid_next;
      reads_out <= reads_out_next;
      wr_ready <= !tail_valid_next & (reads_out_next != 3'd4);
    end
  end

  // return slots, slot 0 drives the port
  logic [63:0]      local_data;
  logic [63:0]      return_word;
  logic             return_push;
  logic [3:0]       slot_valid;
  logic [3:0]       slot_kept;
  logic [3:0]       slot_write;
  logic [3:0]       slot_load;
  logic [4:0][63:0] slot;

  always_comb begin
    local_data = '0;
    if (is_core_status) begin
      local_data = core_status;
    end
    if (is_bist_status) begin
      local_data = bist_status;
    end
    if (is_error) begin
      local_data = {58'd0, error};
    end
    if (is_id) begin
      local_data = {24'd0, ENTRIES, TILE_ID};
    end
  end

  assign return_word = dma_dm_rvalid ? dma_dm_rdata : dma_pm_rvalid ? dma_pm_rdata : local_data;
  assign return_push = arrival | local_read;
  assign return_pop = slot_valid[0] & fab_rd_ready;
  assign slot_kept = return_pop ? {1'b0, slot_valid[3:1]} : slot_valid;
  assign slot_write = {4{return_push}} & ~slot_kept & {slot_kept[2:0], 1'b1};
  assign slot_load = slot_write | ({4{return_pop}} & {1'b0, slot_valid[3:1]});
  assign slot[4] = return_word;

  for (genvar i = 0; i < 4; i++) begin : g_slot
    logic        slot_clk;
    logic [63:0] word;

    clock_gate u_slot_gate (
      .clk     (clk),
      .enable  (slot_load[i]),
      .test_en (test_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      word <= slot_write[i] ? return_word : slot[i + 1];
    end

    assign slot[i] = word;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= slot_kept | slot_write;
    end
  end

  assign fab_rd_valid = slot_valid[0] & !rst;
  assign fab_rd_data = slot[0];

endmodule
