VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN genoa_phv ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 210000 161560 ) ;
ROW ROW_0 asap7sc7p5t 2808 2160 N DO 3836 BY 582 STEP 54 270 ;
COMPONENTS 14 ;
- u_bank0 fakeregfile_128x64 + FIXED ( 20000 60000 ) FN ;
- u_bank1 fakeregfile_128x64 + FIXED ( 44360 60000 ) N ;
- u_bank2 fakeregfile_128x64 + FIXED ( 54720 60000 ) FN ;
- u_bank3 fakeregfile_128x64 + FIXED ( 79080 60000 ) N ;
- u_bank4 fakeregfile_128x64 + FIXED ( 89440 60000 ) FN ;
- u_bank5 fakeregfile_128x64 + FIXED ( 113800 60000 ) E ;
- u_bank6 fakeregfile_128x64 + FIXED ( 124160 60000 ) FN ;
- u_bank7 fakeregfile_128x64 + FIXED ( 148520 60000 ) N ;
- u_head0 fakeram7_64x256 + FIXED ( 110000 3000 ) N ;
- u_head1 fakeram7_64x256 + FIXED ( 160000 3000 ) N ;
- u_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 100000 120000 ) N ;
- u_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 101000 120000 ) N ;
- u_cells.stage1 DFFHQNx1_ASAP7_75t_R + PLACED ( 102000 120000 ) N ;
- TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 2808 2160 ) N ;
END COMPONENTS
PINS 7 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -18 0 ) ( 18 100 ) + PLACED ( 105000 50 ) N ;
- prs_valid + NET prs_valid + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -18 ) ( 100 18 ) + PLACED ( 50 80000 ) N ;
- dp_valid + NET dp_valid + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -18 0 ) ( 18 100 ) + PLACED ( 150000 161510 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -18 0 ) ( 18 100 ) + PLACED ( 60000 50 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -18 0 ) ( 18 100 ) + PLACED ( 61000 50 ) N ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER + LAYER M9 ( -800 0 ) ( 800 1000 ) + FIXED ( 20000 80000 ) N ;
- VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND + LAYER M9 ( -800 0 ) ( 800 1000 ) + FIXED ( 40000 80000 ) N ;
END PINS
SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER + ROUTED M9 1600 + SHAPE STRIPE ( 20000 0 ) ( 20000 161560 ) ;
- VSS ( * VSS ) + USE GROUND + ROUTED M9 1600 + SHAPE STRIPE ( 40000 0 ) ( 40000 161560 ) ;
END SPECIALNETS
NETS 4 ;
- clk ( PIN clk ) ( u_flop0 CLK ) ( u_flop1 CLK ) ( u_cells.stage1 CLK ) + USE CLOCK ;
- scan_in[0] ( PIN scan_in[0] ) ( u_flop0 SI ) + USE SIGNAL ;
- chain_0_1 ( u_flop0 QN ) ( u_flop1 SI ) + USE SIGNAL ;
- scan_out[0] ( PIN scan_out[0] ) ( u_flop1 QN ) + USE SIGNAL ;
END NETS
END DESIGN
