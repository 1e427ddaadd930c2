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

 wire tie_low;
 wire check;
 wire difference;
 wire mismatch;
 wire fail;
 wire fail_next;
 wire scan_mode_n;
 wire bypass;
 wire rdata;
 wire check_n;
 wire expect_n;
 wire fail_n;
 wire bypass_n;
 wire tag_n;
 wire q2b;
 wire q3a;
 wire q3b;
 wire q4a;
 wire q4b;
 wire q5a;
 wire q5b;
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
 wire rd_out_0;
 wire rd_out_1;
 wire rd_out_2;
 wire rd_out_3;
 wire rd_out_4;
 wire rd_out_5;
 wire rd_out_6;
 wire rd_out_7;
 wire rd_out_8;
 wire rd_out_9;
 wire rd_out_10;
 wire rd_out_11;
 wire rd_out_12;
 wire rd_out_13;
 wire rd_out_14;
 wire rd_out_15;
 wire rd_out_16;
 wire rd_out_17;
 wire rd_out_18;
 wire rd_out_19;
 wire rd_out_20;

 SDFHx1_ASAP7_75t_R \u_icache.u_tag.check$_SDFF_PP0_  (.CLK(clk), .D(fab_wr_valid), .SE(scan_en), .SI(scan_in[0]), .QN(check_n));
 SDFHx1_ASAP7_75t_R \u_icache.u_tag.expect_even$_DFF_P_  (.CLK(clk), .D(fab_wr_valid), .SE(scan_en), .SI(check_n), .QN(expect_n));
 SDFHx1_ASAP7_75t_R \u_icache.u_tag.fail$_SDFFE_PP0P_  (.CLK(clk), .D(fail_next), .SE(scan_en), .SI(scan_in[1]), .QN(fail_n));
 SDFHx1_ASAP7_75t_R \u_icache.u_tag.bypass[0]$_DFF_P_  (.CLK(clk), .D(fab_wr_valid), .SE(scan_en), .SI(fail_n), .QN(bypass_n));
 SDFHx1_ASAP7_75t_R \u_icache.tag_q[0]$_DFF_P_  (.CLK(clk), .D(rdata), .SE(scan_en), .SI(scan_in[2]), .QN(tag_n));
 SDFHx1_ASAP7_75t_R \u_dm.hold[0]$_DFF_P_  (.CLK(clk), .D(fab_wr_valid), .SE(scan_en), .SI(tag_n), .QN(q2b));
 SDFHx1_ASAP7_75t_R \u_dm.hold[1]$_DFF_P_  (.CLK(clk), .D(fab_wr_valid), .SE(scan_en), .SI(scan_in[3]), .QN(q3a));
 SDFHx1_ASAP7_75t_R \u_dm.hold[2]$_DFF_P_  (.CLK(clk), .D(fab_wr_valid), .SE(scan_en), .SI(q3a), .QN(q3b));
 SDFHx1_ASAP7_75t_R \u_dm.hold[3]$_DFF_P_  (.CLK(clk), .D(fab_wr_valid), .SE(scan_en), .SI(scan_in[4]), .QN(q4a));
 SDFHx1_ASAP7_75t_R \u_dm.hold[4]$_DFF_P_  (.CLK(clk), .D(fab_wr_valid), .SE(scan_en), .SI(q4a), .QN(q4b));
 SDFHx1_ASAP7_75t_R \u_dm.hold[5]$_DFF_P_  (.CLK(clk), .D(fab_wr_valid), .SE(scan_en), .SI(scan_in[5]), .QN(q5a));
 SDFHx1_ASAP7_75t_R \u_dm.hold[6]$_DFF_P_  (.CLK(clk), .D(fab_wr_valid), .SE(scan_en), .SI(q5a), .QN(q5b));
 SDFHx1_ASAP7_75t_R \u_dm.hold[7]$_DFF_P_  (.CLK(clk), .D(fab_wr_valid), .SE(scan_en), .SI(scan_in[6]), .QN(q6a));
 SDFHx1_ASAP7_75t_R \u_dm.hold[8]$_DFF_P_  (.CLK(clk), .D(fab_wr_valid), .SE(scan_en), .SI(q6a), .QN(q6b));
 SDFHx1_ASAP7_75t_R \u_dm.hold[9]$_DFF_P_  (.CLK(clk), .D(fab_wr_valid), .SE(scan_en), .SI(scan_in[7]), .QN(q7a));
 SDFHx1_ASAP7_75t_R \u_dm.hold[10]$_DFF_P_  (.CLK(clk), .D(fab_wr_valid), .SE(scan_en), .SI(q7a), .QN(q7b));
 SDFHx1_ASAP7_75t_R \u_dm.hold[11]$_DFF_P_  (.CLK(clk), .D(fab_wr_valid), .SE(scan_en), .SI(scan_in[8]), .QN(q8a));
 SDFHx1_ASAP7_75t_R \u_dm.hold[12]$_DFF_P_  (.CLK(clk), .D(fab_wr_valid), .SE(scan_en), .SI(q8a), .QN(q8b));
 SDFHx1_ASAP7_75t_R \u_dm.hold[13]$_DFF_P_  (.CLK(clk), .D(fab_wr_valid), .SE(scan_en), .SI(scan_in[9]), .QN(q9a));
 SDFHx1_ASAP7_75t_R \u_dm.hold[14]$_DFF_P_  (.CLK(clk), .D(fab_wr_valid), .SE(scan_en), .SI(q9a), .QN(q9b));
 SDFHx1_ASAP7_75t_R \u_dm.hold[15]$_DFF_P_  (.CLK(clk), .D(fab_wr_valid), .SE(scan_en), .SI(scan_in[10]), .QN(q10a));
 SDFHx1_ASAP7_75t_R \u_dm.hold[16]$_DFF_P_  (.CLK(clk), .D(fab_wr_valid), .SE(scan_en), .SI(q10a), .QN(q10b));
 SDFHx1_ASAP7_75t_R \u_dm.hold[17]$_DFF_P_  (.CLK(clk), .D(fab_wr_valid), .SE(scan_en), .SI(scan_in[11]), .QN(q11a));
 SDFHx1_ASAP7_75t_R \u_dm.hold[18]$_DFF_P_  (.CLK(clk), .D(fab_wr_valid), .SE(scan_en), .SI(q11a), .QN(q11b));
 TIELOx1_ASAP7_75t_R u_tie (.L(tie_low));
 fakeram7_64x21 \u_icache.u_tag.u_sram  (.clk(clk), .ce_in(tie_low), .we_in(tie_low), .rd_out({rd_out_20, rd_out_19, rd_out_18,
    rd_out_17, rd_out_16, rd_out_15, rd_out_14, rd_out_13, rd_out_12, rd_out_11, rd_out_10, rd_out_9, rd_out_8, rd_out_7,
    rd_out_6, rd_out_5, rd_out_4, rd_out_3, rd_out_2, rd_out_1, rd_out_0}));
 INVx1_ASAP7_75t_R u_check_inv (.A(check_n), .Y(check));
 XNOR2x1_ASAP7_75t_R u_compare (.A(rd_out_0), .B(expect_n), .Y(difference));
 AND2x2_ASAP7_75t_R u_mismatch (.A(check), .B(difference), .Y(mismatch));
 INVx1_ASAP7_75t_R u_fail_inv (.A(fail_n), .Y(fail));
 OR2x2_ASAP7_75t_R u_fail_hold (.A(fail), .B(mismatch), .Y(fail_next));
 INVx1_ASAP7_75t_R u_bypass_inv (.A(bypass_n), .Y(bypass));
 INVx1_ASAP7_75t_R u_mode_inv (.A(scan_mode), .Y(scan_mode_n));
 AO22x1_ASAP7_75t_R u_rdata_mux (.A1(scan_mode), .A2(bypass), .B1(scan_mode_n), .B2(rd_out_0), .Y(rdata));
 AND2x2_ASAP7_75t_R scan_out_gate_0 (.A(scan_mode), .B(expect_n), .Y(scan_out[0]));
 AND2x2_ASAP7_75t_R scan_out_gate_1 (.A(scan_mode), .B(bypass_n), .Y(scan_out[1]));
 AND2x2_ASAP7_75t_R scan_out_gate_2 (.A(scan_mode), .B(q2b), .Y(scan_out[2]));
 AND2x2_ASAP7_75t_R scan_out_gate_3 (.A(scan_mode), .B(q3b), .Y(scan_out[3]));
 AND2x2_ASAP7_75t_R scan_out_gate_4 (.A(scan_mode), .B(q4b), .Y(scan_out[4]));
 AND2x2_ASAP7_75t_R scan_out_gate_5 (.A(scan_mode), .B(q5b), .Y(scan_out[5]));
 AND2x2_ASAP7_75t_R scan_out_gate_6 (.A(scan_mode), .B(q6b), .Y(scan_out[6]));
 AND2x2_ASAP7_75t_R scan_out_gate_7 (.A(scan_mode), .B(q7b), .Y(scan_out[7]));
 AND2x2_ASAP7_75t_R scan_out_gate_8 (.A(scan_mode), .B(q8b), .Y(scan_out[8]));
 AND2x2_ASAP7_75t_R scan_out_gate_9 (.A(scan_mode), .B(q9b), .Y(scan_out[9]));
 AND2x2_ASAP7_75t_R scan_out_gate_10 (.A(scan_mode), .B(q10b), .Y(scan_out[10]));
 AND2x2_ASAP7_75t_R scan_out_gate_11 (.A(scan_mode), .B(q11b), .Y(scan_out[11]));
endmodule
