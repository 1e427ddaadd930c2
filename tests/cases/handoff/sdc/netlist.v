module dsp_tile (clk,
    rst_n,
    fab_wr_valid,
    fab_rd_data,
    evt_halt,
    scan_en,
    bist_start,
    bist_done);
 input clk;
 input rst_n;
 input fab_wr_valid;
 output [1:0] fab_rd_data;
 input evt_halt;
 input scan_en;
 input bist_start;
 output bist_done;

 wire q0;
 wire q1;
 wire d1;

 DFFHQNx1_ASAP7_75t_R u_valid (.CLK(clk),
    .D(fab_wr_valid),
    .QN(q0));
 AND3x1_ASAP7_75t_R u_gate (.A(evt_halt),
    .B(rst_n),
    .C(bist_start),
    .Y(d1));
 DFFHQNx1_ASAP7_75t_R u_halt (.CLK(clk),
    .D(d1),
    .QN(q1));
 BUFx2_ASAP7_75t_R u_out0 (.A(q0),
    .Y(fab_rd_data[0]));
 BUFx2_ASAP7_75t_R u_out1 (.A(q1),
    .Y(fab_rd_data[1]));
 AND2x2_ASAP7_75t_R u_done (.A(q1),
    .B(scan_en),
    .Y(bist_done));
endmodule
