VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN genoa_phv ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 211680 0 ) ( 211680 100000 ) ( 100000 100000 ) ( 100000 162810 ) ( 0 162810 ) ;
ROW ROW_0 asap7sc7p5t 2808 2160 FS DO 3816 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2808 2430 N DO 3816 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
- u_inv0 INVx1_ASAP7_75t_R + PLACED ( 2808 2160 ) FS ;
- u_inv1 INVx1_ASAP7_75t_SL + PLACED ( 3024 2160 ) FS ;
- u_tap0 TAPCELL_ASAP7_75t_R + PLACED ( 2808 2430 ) N ;
- u_nand0 NAND2xp33_ASAP7_75t_R + PLACED ( 3024 2430 ) N ;
END COMPONENTS
END DESIGN
