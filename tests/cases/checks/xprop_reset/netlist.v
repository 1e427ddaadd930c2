module dsp_tile (bist_done,
    bist_fail,
    bist_start,
    clk,
    evt_halt,
    evt_halted,
    fab_rd_ready,
    fab_rd_valid,
    fab_wr_read,
    fab_wr_ready,
    fab_wr_valid,
    rst_n,
    scan_en,
    scan_mode,
    evt_event,
    evt_irq,
    fab_rd_data,
    fab_wr_addr,
    fab_wr_data,
    scan_in,
    scan_out);
 output bist_done;
 output bist_fail;
 input bist_start;
 input clk;
 input evt_halt;
 output evt_halted;
 input fab_rd_ready;
 output fab_rd_valid;
 input fab_wr_read;
 output fab_wr_ready;
 input fab_wr_valid;
 input rst_n;
 input scan_en;
 input scan_mode;
 output [1:0] evt_event;
 input [3:0] evt_irq;
 output [63:0] fab_rd_data;
 input [15:0] fab_wr_addr;
 input [63:0] fab_wr_data;
 input [11:0] scan_in;
 output [11:0] scan_out;

 wire zero;
 wire ready_next;

 TIELOx1_ASAP7_75t_R u_tie (.L(zero));
 DFFHQNx1_ASAP7_75t_R \u_fab.wr_ready$_DFF_P_  (.CLK(clk), .D(ready_next), .QN(fab_wr_ready));
 INVx1_ASAP7_75t_R u_ready_hold (.A(fab_wr_ready), .Y(ready_next));
 assign bist_done = zero;
 assign bist_fail = zero;
 assign evt_halted = zero;
 assign fab_rd_valid = zero;
 assign evt_event = {zero, zero};
 assign scan_out = {zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero};
endmodule
