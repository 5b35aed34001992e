# bad_floorplan.def   Placed layout with deliberate floorplan faults
# Faults: a splat bank turned MX (pins off track), a slice bank whose pins face
# the core edge, no keep-out blockages, a flop inside a macro halo, the input
# stream on the east half, clk_core on the south edge, one short scan chain.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gummite_dde ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 193212 98550 ) ;
COMPONENTS 16 ;
    - u_splat_bank_0.u_ram fakeregfile_128x64 + FIXED ( 2160 62640 ) FS ;
    - u_splat_bank_1.u_ram fakeregfile_128x64 + FIXED ( 21600 62640 ) N ;
    - u_splat_bank_2.u_ram fakeregfile_128x64 + FIXED ( 34560 62640 ) FN ;
    - u_splat_bank_3.u_ram fakeregfile_128x64 + FIXED ( 54000 62640 ) N ;
    - u_splat_bank_4.u_ram fakeregfile_128x64 + FIXED ( 2160 8640 ) FN ;
    - u_splat_bank_5.u_ram fakeregfile_128x64 + FIXED ( 21600 8640 ) N ;
    - u_splat_bank_6.u_ram fakeregfile_128x64 + FIXED ( 34560 8640 ) FN ;
    - u_splat_bank_7.u_ram fakeregfile_128x64 + FIXED ( 54000 8640 ) N ;
    - u_slice_bank_0.u_ram fakeram_256x128 + FIXED ( 88560 12240 ) FN ;
    - u_slice_bank_1.u_ram fakeram_256x128 + FIXED ( 118152 12240 ) N ;
    - u_slice_bank_2.u_ram fakeram_256x128 + FIXED ( 139320 12240 ) FN ;
    - u_slice_bank_3.u_ram fakeram_256x128 + FIXED ( 174528 12240 ) FN ;
    - flop_a SDFHx1_ASAP7_75t_R + PLACED ( 11016 70200 ) N ;
    - flop_b SDFHx1_ASAP7_75t_R + PLACED ( 80000 4590 ) N ;
    - flop_c SDFHx1_ASAP7_75t_R + PLACED ( 80000 5130 ) FS ;
    - tie_a TIELOx1_ASAP7_75t_R + PLACED ( 90000 4590 ) N ;
END COMPONENTS
PINS 6 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 24 ) + PLACED ( 60012 0 ) N ;
    - s_axis_tvalid + NET s_axis_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 24 ) + PLACED ( 150012 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 24 12 ) + PLACED ( 0 20012 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 24 12 ) + PLACED ( 0 21012 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 24 12 ) + PLACED ( 0 22012 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M8 ( 0 -12 ) ( 24 12 ) + PLACED ( 0 23012 ) N ;
END PINS
NETS 5 ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SI ) ;
    - chain_a ( flop_a QN ) ( flop_b SI ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( flop_b QN ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( flop_c SI ) ;
    - scan_out[1] ( PIN scan_out[1] ) ( flop_c QN ) ;
END NETS
END DESIGN
