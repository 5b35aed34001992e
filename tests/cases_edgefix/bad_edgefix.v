// ----------------------------------------------------------------------------
// bad_edgefix.v   Cells of the bad edge-fix layout
// ----------------------------------------------------------------------------
// Written by tests/cases_edgefix/make_bad_edgefix.py, which is the file to edit.

module gummite_dde (clk_core, scan_en, enable, data_in, data_out);
 input clk_core;
 input scan_en;
 input enable;
 input data_in;
 output data_out;

 wire clknet_0_clk_core;
 wire clknet_leaf_0_clk_core;
 wire clknet_leaf_1_clk_core;
 wire d0;
 wire d1;
 wire d2;
 wire d3;
 wire d4;
 wire d5;
 wire d6;
 wire d7;
 wire gated_clock;
 wire macro_clock;
 wire n0_a;
 wire n0_b;
 wire n1_a;
 wire n1_b;
 wire n2_a;
 wire n2_b;
 wire n3_a;
 wire n3_b;
 wire n4_a;
 wire n4_b;
 wire n5_a;
 wire n5_b;
 wire n6_a;
 wire n6_b;
 wire n7_a;
 wire n7_b;
 wire q0;
 wire q1;
 wire q2;
 wire q3;
 wire q4;
 wire q5;
 wire q6;
 wire q7;

 BUFx4_ASAP7_75t_R clkbuf_0_clk_core (.A(clk_core),
    .Y(clknet_0_clk_core));
 BUFx6f_ASAP7_75t_SL clkbuf_leaf_0_clk_core (.A(clknet_0_clk_core),
    .Y(clknet_leaf_0_clk_core));
 BUFx6f_ASAP7_75t_SL clkbuf_leaf_1_clk_core (.A(clknet_0_clk_core),
    .Y(clknet_leaf_1_clk_core));
 BUFx16f_ASAP7_75t_R macro_clock_buffer0 (.A(clknet_0_clk_core),
    .Y(macro_clock));
 ICGx2_ASAP7_75t_R \u_stage.u_gate.u_icg  (.CLK(clknet_leaf_1_clk_core),
    .ENA(enable),
    .SE(scan_en),
    .GCLK(gated_clock));
 INVx1_ASAP7_75t_R u_logic_0_a (.A(data_in),
    .Y(n0_a));
 NAND2x1_ASAP7_75t_R u_logic_0_b (.A(n0_a),
    .B(enable),
    .Y(n0_b));
 BUFx2_ASAP7_75t_R u_logic_0_c (.A(n0_b),
    .Y(d0));
 SDFHx1_ASAP7_75t_R \u_stage.data[0]  (.CLK(clknet_leaf_0_clk_core),
    .D(d0),
    .SE(scan_en),
    .SI(data_in),
    .QN(q0));
 INVx1_ASAP7_75t_R u_logic_1_a (.A(q0),
    .Y(n1_a));
 NAND2x1_ASAP7_75t_R u_logic_1_b (.A(n1_a),
    .B(enable),
    .Y(n1_b));
 BUFx2_ASAP7_75t_R u_logic_1_c (.A(n1_b),
    .Y(d1));
 SDFHx1_ASAP7_75t_R \u_stage.data[1]  (.CLK(clknet_leaf_0_clk_core),
    .D(d1),
    .SE(scan_en),
    .SI(q0),
    .QN(q1));
 INVx1_ASAP7_75t_R u_logic_2_a (.A(q1),
    .Y(n2_a));
 NAND2x1_ASAP7_75t_R u_logic_2_b (.A(n2_a),
    .B(enable),
    .Y(n2_b));
 BUFx2_ASAP7_75t_R u_logic_2_c (.A(n2_b),
    .Y(d2));
 SDFHx1_ASAP7_75t_R \u_stage.data[2]  (.CLK(clknet_leaf_0_clk_core),
    .D(d2),
    .SE(scan_en),
    .SI(q1),
    .QN(q2));
 INVx1_ASAP7_75t_R u_logic_3_a (.A(q2),
    .Y(n3_a));
 NAND2x1_ASAP7_75t_R u_logic_3_b (.A(n3_a),
    .B(enable),
    .Y(n3_b));
 SDFHx1_ASAP7_75t_R \u_stage.data[3]  (.CLK(clknet_leaf_0_clk_core),
    .D(d3),
    .SE(scan_en),
    .SI(q2),
    .QN(q3));
 INVx1_ASAP7_75t_R u_logic_4_a (.A(q3),
    .Y(n4_a));
 NAND2x1_ASAP7_75t_R u_logic_4_b (.A(n4_a),
    .B(enable),
    .Y(n4_b));
 BUFx2_ASAP7_75t_R u_logic_4_c (.A(n4_b),
    .Y(d4));
 SDFHx1_ASAP7_75t_R \u_stage.data[4]  (.CLK(gated_clock),
    .D(d4),
    .SE(scan_en),
    .SI(q3),
    .QN(q4));
 INVx1_ASAP7_75t_R u_logic_5_a (.A(q4),
    .Y(n5_a));
 NAND2x1_ASAP7_75t_R u_logic_5_b (.A(n5_a),
    .B(enable),
    .Y(n5_b));
 BUFx2_ASAP7_75t_R u_logic_5_c (.A(n5_b),
    .Y(d5));
 SDFHx1_ASAP7_75t_R \u_stage.data[5]  (.CLK(gated_clock),
    .D(d5),
    .SE(scan_en),
    .SI(q4),
    .QN(q5));
 INVx1_ASAP7_75t_R u_logic_6_a (.A(q5),
    .Y(n6_a));
 NAND2x1_ASAP7_75t_R u_logic_6_b (.A(n6_a),
    .B(enable),
    .Y(n6_b));
 SDFHx1_ASAP7_75t_R \u_stage.data[6]  (.CLK(gated_clock),
    .D(n6_b),
    .SE(scan_en),
    .SI(q5),
    .QN(q6));
 INVx1_ASAP7_75t_R u_logic_7_a (.A(q6),
    .Y(n7_a));
 NAND2x1_ASAP7_75t_R u_logic_7_b (.A(n7_a),
    .B(enable),
    .Y(n7_b));
 BUFx2_ASAP7_75t_R u_logic_7_c (.A(n7_b),
    .Y(d7));
 SDFHx1_ASAP7_75t_R \u_stage.data[7]  (.CLK(gated_clock),
    .D(d7),
    .SE(scan_en),
    .SI(q6),
    .QN(q7));
 BUFx2_ASAP7_75t_R output1 (.A(q7),
    .Y(data_out));
 fakeram_256x128 \u_bank.u_ram  (.clk(macro_clock));
 NAND2x1_ASAP7_75t_R edgefix_1 (.A(n3_b),
    .B(enable),
    .Y(d3));
endmodule
