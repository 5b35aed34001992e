# bad_targets.def   Layout with deliberate target faults
# Faults: half the cells SLVT, hold buffers on a quarter of the cell area, an
# outline far from the settings and pins off their edges.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gummite_dde ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 21600 ) ;
COMPONENTS 8 ;
    - u_a INVx1_ASAP7_75t_SL + PLACED ( 4320 4320 ) N ;
    - u_b NAND2x1_ASAP7_75t_SL + PLACED ( 5400 4320 ) N ;
    - u_c BUFx2_ASAP7_75t_R + PLACED ( 6480 4320 ) N ;
    - u_d SDFHx1_ASAP7_75t_R + PLACED ( 4320 4590 ) FS ;
    - hold1 BUFx2_ASAP7_75t_SL + PLACED ( 8640 4590 ) FS ;
    - hold2 BUFx4f_ASAP7_75t_R + PLACED ( 4320 4860 ) N ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_R + FIXED ( 2160 4320 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + PLACED ( 7560 4320 ) N ;
END COMPONENTS
PINS 3 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 24 ) + PLACED ( 10012 0 ) N ;
    - s_axis_tvalid + NET s_axis_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 24 ) + PLACED ( 18012 0 ) N ;
    - s_axis_tready + NET s_axis_tready + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 24 12 ) + PLACED ( 0 12012 ) N ;
END PINS
NETS 7 ;
    - clk_core ( PIN clk_core ) ( u_d CLK ) ;
    - s_axis_tvalid ( PIN s_axis_tvalid ) ( u_a A ) ;
    - n1 ( u_a Y ) ( u_b A ) ( hold1 A ) ;
    - n2 ( hold1 Y ) ( hold2 A ) ;
    - n3 ( hold2 Y ) ( u_b B ) ;
    - n4 ( u_b Y ) ( u_c A ) ;
    - n5 ( u_c Y ) ( u_d D ) ( u_d SI ) ( u_d SE ) ;
    - s_axis_tready ( PIN s_axis_tready ) ( u_d QN ) ;
END NETS
END DESIGN
