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

 wire q0a;
 wire q0b;
 wire q1a;
 wire q1b;
 wire q2a;
 wire q2b;
 wire q3a;
 wire q3b;
 wire q4a;
 wire q4b;
 wire q5a;
 wire q5b;
 wire q5n;
 wire q6a;
 wire q6b;
 wire q7a;
 wire q7b;
 wire q8a;
 wire q8b;
 wire q9a;
 wire q9b;
 wire q10a;
 wire q10b;
 wire q11a;
 wire q11b;

 SDFHx1_ASAP7_75t_R \u_reset_sync.meta$_DFF_P_  (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[0]), .QN(q0a));
 SDFHx1_ASAP7_75t_R \u_reset_sync.q$_DFF_P_  (.CLK(clk), .D(q0a), .SE(scan_en), .SI(q0a), .QN(q0b));
 SDFHx1_ASAP7_75t_R \u_mbist.u_start_sync.meta$_DFF_P_  (.CLK(clk), .D(bist_start), .SE(scan_en), .SI(scan_in[1]), .QN(q1a));
 SDFHx1_ASAP7_75t_R \u_mbist.u_start_sync.q$_DFF_P_  (.CLK(clk), .D(q1a), .SE(scan_en), .SI(q1a), .QN(q1b));
 SDFHx1_ASAP7_75t_R \u_dm.hold[2]$_DFF_P_  (.CLK(clk), .D(fab_wr_valid), .SE(scan_en), .SI(scan_in[2]), .QN(q2a));
 SDFHx1_ASAP7_75t_R \u_dm.hold[3]$_DFF_P_  (.CLK(clk), .D(fab_wr_valid), .SE(scan_en), .SI(q2a), .QN(q2b));
 SDFHx1_ASAP7_75t_R \u_dm.hold[4]$_DFF_P_  (.CLK(clk), .D(fab_wr_valid), .SE(scan_en), .SI(q3b), .QN(q3a));
 SDFHx1_ASAP7_75t_R \u_dm.hold[5]$_DFF_P_  (.CLK(clk), .D(fab_wr_valid), .SE(scan_en), .SI(scan_in[3]), .QN(q3b));
 SDFHx1_ASAP7_75t_R \u_dm.hold[6]$_DFF_P_  (.CLK(clk), .D(fab_wr_valid), .SE(scan_en), .SI(scan_in[4]), .QN(q4a));
 SDFHx1_ASAP7_75t_R \u_dm.hold[7]$_DFF_P_  (.CLK(clk), .D(fab_wr_valid), .SE(scan_en), .SI(q4a), .QN(q4b));
 SDFHx1_ASAP7_75t_R \u_dm.hold[8]$_DFF_P_  (.CLK(clk), .D(fab_wr_valid), .SE(scan_en), .SI(scan_in[5]), .QN(q5a));
 SDFHx1_ASAP7_75t_R \u_dm.hold[9]$_DFF_P_  (.CLK(clk), .D(fab_wr_valid), .SE(scan_en), .SI(q5n), .QN(q5b));
 SDFHx1_ASAP7_75t_R \u_dm.hold[10]$_DFF_P_  (.CLK(clk), .D(fab_wr_valid), .SE(scan_en), .SI(scan_in[6]), .QN(q6a));
 SDFHx1_ASAP7_75t_R \u_dm.hold[11]$_DFF_P_  (.CLK(clk), .D(fab_wr_valid), .SE(scan_en), .SI(q6a), .QN(q6b));
 SDFHx1_ASAP7_75t_R \u_dm.hold[12]$_DFF_P_  (.CLK(clk), .D(fab_wr_valid), .SE(scan_en), .SI(scan_in[7]), .QN(q7a));
 SDFHx1_ASAP7_75t_R \u_dm.hold[13]$_DFF_P_  (.CLK(clk), .D(fab_wr_valid), .SE(scan_en), .SI(q7a), .QN(q7b));
 SDFHx1_ASAP7_75t_R \u_dm.hold[14]$_DFF_P_  (.CLK(clk), .D(fab_wr_valid), .SE(scan_en), .SI(scan_in[8]), .QN(q8a));
 SDFHx1_ASAP7_75t_R \u_dm.hold[15]$_DFF_P_  (.CLK(clk), .D(fab_wr_valid), .SE(scan_en), .SI(q8a), .QN(q8b));
 SDFHx1_ASAP7_75t_R \u_dm.hold[16]$_DFF_P_  (.CLK(clk), .D(fab_wr_valid), .SE(scan_en), .SI(scan_in[9]), .QN(q9a));
 SDFHx1_ASAP7_75t_R \u_dm.hold[17]$_DFF_P_  (.CLK(clk), .D(fab_wr_valid), .SE(scan_en), .SI(q9a), .QN(q9b));
 SDFHx1_ASAP7_75t_R \u_dm.hold[18]$_DFF_P_  (.CLK(clk), .D(fab_wr_valid), .SE(scan_en), .SI(scan_in[10]), .QN(q10a));
 SDFHx1_ASAP7_75t_R \u_dm.hold[19]$_DFF_P_  (.CLK(clk), .D(fab_wr_valid), .SE(scan_en), .SI(q10a), .QN(q10b));
 SDFHx1_ASAP7_75t_R \u_dm.hold[20]$_DFF_P_  (.CLK(clk), .D(fab_wr_valid), .SE(scan_en), .SI(scan_in[11]), .QN(q11a));
 SDFHx1_ASAP7_75t_R \u_dm.hold[21]$_DFF_P_  (.CLK(clk), .D(fab_wr_valid), .SE(scan_en), .SI(q11a), .QN(q11b));
 INVx1_ASAP7_75t_R u_scan_inv_5 (.A(q5a), .Y(q5n));
 AND2x2_ASAP7_75t_R scan_out_gate_0 (.A(scan_mode), .B(q0b), .Y(scan_out[0]));
 AND2x2_ASAP7_75t_R scan_out_gate_1 (.A(scan_mode), .B(q1b), .Y(scan_out[1]));
 AND2x2_ASAP7_75t_R scan_out_gate_2 (.A(scan_mode), .B(q2b), .Y(scan_out[2]));
 AND2x2_ASAP7_75t_R scan_out_gate_3 (.A(scan_mode), .B(q3a), .Y(scan_out[3]));
 AND2x2_ASAP7_75t_R scan_out_gate_4 (.A(scan_mode), .B(q4b), .Y(scan_out[4]));
 AND2x2_ASAP7_75t_R scan_out_gate_5 (.A(scan_mode), .B(q5b), .Y(scan_out[5]));
 AND2x2_ASAP7_75t_R scan_out_gate_6 (.A(scan_mode), .B(q6b), .Y(scan_out[6]));
 AND2x2_ASAP7_75t_R scan_out_gate_7 (.A(scan_mode), .B(q7b), .Y(scan_out[7]));
 AND2x2_ASAP7_75t_R scan_out_gate_8 (.A(scan_mode), .B(q8b), .Y(scan_out[8]));
 AND2x2_ASAP7_75t_R scan_out_gate_9 (.A(scan_mode), .B(q9b), .Y(scan_out[9]));
 AND2x2_ASAP7_75t_R scan_out_gate_10 (.A(scan_mode), .B(q10b), .Y(scan_out[10]));
 AND2x2_ASAP7_75t_R scan_out_gate_11 (.A(scan_mode), .B(q11b), .Y(scan_out[11]));
endmodule
