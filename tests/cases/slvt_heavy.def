VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN genoa_phv ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 211680 162810 ) ;
ROW ROW_0 asap7sc7p5t 2808 2160 FS DO 3816 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
- u_inv0 INVx1_ASAP7_75t_SL + PLACED ( 2808 2160 ) FS ;
- u_inv1 INVx1_ASAP7_75t_SL + PLACED ( 3024 2160 ) FS ;
- u_inv2 INVx1_ASAP7_75t_SL + PLACED ( 3240 2160 ) FS ;
- u_inv3 INVx1_ASAP7_75t_SL + PLACED ( 3456 2160 ) FS ;
- u_inv4 INVx1_ASAP7_75t_R + PLACED ( 3672 2160 ) FS ;
- u_inv5 INVx1_ASAP7_75t_R + PLACED ( 3888 2160 ) FS ;
- u_inv6 INVx1_ASAP7_75t_L + PLACED ( 4104 2160 ) FS ;
- u_inv7 INVx1_ASAP7_75t_R + PLACED ( 4320 2160 ) FS ;
- u_inv8 INVx1_ASAP7_75t_R + PLACED ( 4536 2160 ) FS ;
- u_inv9 INVx1_ASAP7_75t_R + PLACED ( 4752 2160 ) FS ;
- u_tap0 TAPCELL_ASAP7_75t_R + PLACED ( 4968 2160 ) FS ;
- u_fill0 FILLERxp5_ASAP7_75t_R + PLACED ( 5184 2160 ) FS ;
END COMPONENTS
END DESIGN
