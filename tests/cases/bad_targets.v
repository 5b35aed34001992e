// ----------------------------------------------------------------------------
// bad_targets.v   Cells of the bad target layout
// ----------------------------------------------------------------------------

module gummite_dde (clk_core, s_axis_tvalid, s_axis_tready);
 input clk_core;
 input s_axis_tvalid;
 output s_axis_tready;

 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;

 INVx1_ASAP7_75t_SL u_a (.A(s_axis_tvalid),
    .Y(n1));
 NAND2x1_ASAP7_75t_SL u_b (.A(n1),
    .B(n3),
    .Y(n4));
 BUFx2_ASAP7_75t_R u_c (.A(n4),
    .Y(n5));
 SDFHx1_ASAP7_75t_R u_d (.CLK(clk_core),
    .D(n5),
    .QN(s_axis_tready),
    .SE(n5),
    .SI(n5));
 BUFx2_ASAP7_75t_SL hold1 (.A(n1),
    .Y(n2));
 BUFx4f_ASAP7_75t_R hold2 (.A(n2),
    .Y(n3));
endmodule
