# bad_edgefix.def   Functional ECO layout with a change outside its allowed list
# Faults: u_logic_6_c removed, which the list does not name.
# Written by tests/cases_edgefix/make_bad_edgefix.py, which is the file to edit.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gummite_dde ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60480 99900 ) ;
COMPONENTS 40 ;
    - clkbuf_0_clk_core BUFx4_ASAP7_75t_R + PLACED ( 2160 4860 ) N ;
    - clkbuf_leaf_0_clk_core BUFx6f_ASAP7_75t_SL + PLACED ( 4320 3240 ) N ;
    - clkbuf_leaf_1_clk_core BUFx6f_ASAP7_75t_SL + PLACED ( 4320 6480 ) N ;
    - macro_clock_buffer0 BUFx16f_ASAP7_75t_R + PLACED ( 15120 7560 ) N ;
    - u_stage.u_gate.u_icg ICGx2_ASAP7_75t_R + PLACED ( 6480 6480 ) N ;
    - u_logic_0_a INVx1_ASAP7_75t_R + PLACED ( 8640 2430 ) FS ;
    - u_logic_0_b NAND2x1_ASAP7_75t_R + PLACED ( 9720 2430 ) FS ;
    - u_logic_0_c BUFx2_ASAP7_75t_R + PLACED ( 10800 2430 ) FS ;
    - u_stage.data\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 11880 2430 ) FS ;
    - u_logic_1_a INVx1_ASAP7_75t_R + PLACED ( 8640 2970 ) FS ;
    - u_logic_1_b NAND2x1_ASAP7_75t_R + PLACED ( 9720 2970 ) FS ;
    - u_logic_1_c BUFx2_ASAP7_75t_R + PLACED ( 10800 2970 ) FS ;
    - u_stage.data\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 11880 2970 ) FS ;
    - u_logic_2_a INVx1_ASAP7_75t_R + PLACED ( 8640 3510 ) FS ;
    - u_logic_2_b NAND2x1_ASAP7_75t_R + PLACED ( 9720 3510 ) FS ;
    - u_logic_2_c BUFx2_ASAP7_75t_R + PLACED ( 10800 3510 ) FS ;
    - u_stage.data\[2\] SDFHx1_ASAP7_75t_R + PLACED ( 11880 3510 ) FS ;
    - u_logic_3_a INVx1_ASAP7_75t_R + PLACED ( 8640 4050 ) FS ;
    - u_logic_3_b NAND2x1_ASAP7_75t_R + PLACED ( 9720 4050 ) FS ;
    - u_stage.data\[3\] SDFHx1_ASAP7_75t_R + PLACED ( 11880 4050 ) FS ;
    - u_logic_4_a INVx1_ASAP7_75t_R + PLACED ( 8640 4590 ) FS ;
    - u_logic_4_b NAND2x1_ASAP7_75t_R + PLACED ( 9720 4590 ) FS ;
    - u_logic_4_c BUFx2_ASAP7_75t_R + PLACED ( 10800 4590 ) FS ;
    - u_stage.data\[4\] SDFHx1_ASAP7_75t_R + PLACED ( 11880 4590 ) FS ;
    - u_logic_5_a INVx1_ASAP7_75t_R + PLACED ( 8640 5130 ) FS ;
    - u_logic_5_b NAND2x1_ASAP7_75t_R + PLACED ( 9720 5130 ) FS ;
    - u_logic_5_c BUFx2_ASAP7_75t_R + PLACED ( 10800 5130 ) FS ;
    - u_stage.data\[5\] SDFHx1_ASAP7_75t_R + PLACED ( 11880 5130 ) FS ;
    - u_logic_6_a INVx1_ASAP7_75t_R + PLACED ( 8640 5670 ) FS ;
    - u_logic_6_b NAND2x1_ASAP7_75t_R + PLACED ( 9720 5670 ) FS ;
    - u_stage.data\[6\] SDFHx1_ASAP7_75t_R + PLACED ( 11880 5670 ) FS ;
    - u_logic_7_a INVx1_ASAP7_75t_R + PLACED ( 8640 6210 ) FS ;
    - u_logic_7_b NAND2x1_ASAP7_75t_R + PLACED ( 9720 6210 ) FS ;
    - u_logic_7_c BUFx2_ASAP7_75t_R + PLACED ( 10800 6210 ) FS ;
    - u_stage.data\[7\] SDFHx1_ASAP7_75t_R + PLACED ( 11880 6210 ) FS ;
    - output1 BUFx2_ASAP7_75t_R + PLACED ( 14040 2160 ) N ;
    - u_bank.u_ram fakeram_256x128 + FIXED ( 30240 8100 ) N ;
    - edgefix_1 NAND2x1_ASAP7_75t_R + PLACED ( 10854 4050 ) FS ;
    - TAP_TAPCELL_ROW_0_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 2160 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + PLACED ( 2052 2160 ) N ;
END COMPONENTS
PINS 5 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 3612 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 4572 ) N ;
    - enable + NET enable + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 5532 ) N ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 6492 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 7452 ) N ;
END PINS
NETS 42 ;
    - clk_core ( PIN clk_core ) ( clkbuf_0_clk_core A ) + USE CLOCK ;
    - clknet_0_clk_core ( clkbuf_0_clk_core Y ) ( clkbuf_leaf_0_clk_core A ) ( clkbuf_leaf_1_clk_core A ) ( macro_clock_buffer0 A ) + USE CLOCK ;
    - clknet_leaf_0_clk_core ( clkbuf_leaf_0_clk_core Y ) ( u_stage.data\[0\] CLK ) ( u_stage.data\[1\] CLK ) ( u_stage.data\[2\] CLK ) ( u_stage.data\[3\] CLK ) + USE CLOCK ;
    - clknet_leaf_1_clk_core ( clkbuf_leaf_1_clk_core Y ) ( u_stage.u_gate.u_icg CLK ) + USE CLOCK ;
    - macro_clock ( macro_clock_buffer0 Y ) ( u_bank.u_ram clk ) + USE CLOCK ;
    - enable ( PIN enable ) ( u_stage.u_gate.u_icg ENA ) ( u_logic_0_b B ) ( u_logic_1_b B ) ( u_logic_2_b B ) ( u_logic_3_b B ) ( u_logic_4_b B ) ( u_logic_5_b B ) ( u_logic_6_b B ) ( u_logic_7_b B ) ( edgefix_1 B ) ;
    - scan_en ( PIN scan_en ) ( u_stage.u_gate.u_icg SE ) ( u_stage.data\[0\] SE ) ( u_stage.data\[1\] SE ) ( u_stage.data\[2\] SE ) ( u_stage.data\[3\] SE ) ( u_stage.data\[4\] SE ) ( u_stage.data\[5\] SE ) ( u_stage.data\[6\] SE ) ( u_stage.data\[7\] SE ) ;
    - gated_clock ( u_stage.u_gate.u_icg GCLK ) ( u_stage.data\[4\] CLK ) ( u_stage.data\[5\] CLK ) ( u_stage.data\[6\] CLK ) ( u_stage.data\[7\] CLK ) + USE CLOCK ;
    - data_in ( PIN data_in ) ( u_logic_0_a A ) ( u_stage.data\[0\] SI ) ;
    - n0_a ( u_logic_0_a Y ) ( u_logic_0_b A ) ;
    - n0_b ( u_logic_0_b Y ) ( u_logic_0_c A ) ;
    - d0 ( u_logic_0_c Y ) ( u_stage.data\[0\] D ) ;
    - q0 ( u_stage.data\[0\] QN ) ( u_logic_1_a A ) ( u_stage.data\[1\] SI ) ;
    - n1_a ( u_logic_1_a Y ) ( u_logic_1_b A ) ;
    - n1_b ( u_logic_1_b Y ) ( u_logic_1_c A ) ;
    - d1 ( u_logic_1_c Y ) ( u_stage.data\[1\] D ) ;
    - q1 ( u_stage.data\[1\] QN ) ( u_logic_2_a A ) ( u_stage.data\[2\] SI ) ;
    - n2_a ( u_logic_2_a Y ) ( u_logic_2_b A ) ;
    - n2_b ( u_logic_2_b Y ) ( u_logic_2_c A ) ;
    - d2 ( u_logic_2_c Y ) ( u_stage.data\[2\] D ) ;
    - q2 ( u_stage.data\[2\] QN ) ( u_logic_3_a A ) ( u_stage.data\[3\] SI ) ;
    - n3_a ( u_logic_3_a Y ) ( u_logic_3_b A ) ;
    - n3_b ( u_logic_3_b Y ) ( edgefix_1 A ) ;
    - d3 ( u_stage.data\[3\] D ) ( edgefix_1 Y ) ;
    - q3 ( u_stage.data\[3\] QN ) ( u_logic_4_a A ) ( u_stage.data\[4\] SI ) ;
    - n4_a ( u_logic_4_a Y ) ( u_logic_4_b A ) ;
    - n4_b ( u_logic_4_b Y ) ( u_logic_4_c A ) ;
    - d4 ( u_logic_4_c Y ) ( u_stage.data\[4\] D ) ;
    - q4 ( u_stage.data\[4\] QN ) ( u_logic_5_a A ) ( u_stage.data\[5\] SI ) ;
    - n5_a ( u_logic_5_a Y ) ( u_logic_5_b A ) ;
    - n5_b ( u_logic_5_b Y ) ( u_logic_5_c A ) ;
    - d5 ( u_logic_5_c Y ) ( u_stage.data\[5\] D ) ;
    - q5 ( u_stage.data\[5\] QN ) ( u_logic_6_a A ) ( u_stage.data\[6\] SI ) ;
    - n6_a ( u_logic_6_a Y ) ( u_logic_6_b A ) ;
    - n6_b ( u_logic_6_b Y ) ( u_stage.data\[6\] D ) ;
    - d6  ;
    - q6 ( u_stage.data\[6\] QN ) ( u_logic_7_a A ) ( u_stage.data\[7\] SI ) ;
    - n7_a ( u_logic_7_a Y ) ( u_logic_7_b A ) ;
    - n7_b ( u_logic_7_b Y ) ( u_logic_7_c A ) ;
    - d7 ( u_logic_7_c Y ) ( u_stage.data\[7\] D ) ;
    - q7 ( u_stage.data\[7\] QN ) ( output1 A ) ;
    - data_out ( PIN data_out ) ( output1 Y ) ;
END NETS
END DESIGN
