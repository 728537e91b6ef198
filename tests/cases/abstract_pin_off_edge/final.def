VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN genoa_phv ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 211680 162810 ) ;
COMPONENTS 2 ;
    - u_head_store.g_bank\[0\].u_bank.u_macro fakeram7_64x256 + FIXED ( 125712 2160 ) N ;
    - u_head_store.g_bank\[1\].u_bank.u_macro fakeram7_64x256 + FIXED ( 175392 2160 ) N ;
END COMPONENTS
PINS 9 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -79254 ) ( 800 79254 )
        + FIXED ( 12808 81405 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -800 -79254 ) ( 800 79254 )
        + FIXED ( 17808 81405 ) N ;
    - apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 80028 42 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 105852 42 ) N ;
    - dp_valid + NET dp_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -34 -16 ) ( 35 16 )
        + PLACED ( 211645 100000 ) N ;
    - key_valid + NET key_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 150016 162775 ) N ;
    - prs_valid + NET prs_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -35 -12 ) ( 35 12 )
        + PLACED ( 35 80016 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 103836 42 ) N ;
    - wb_valid + NET wb_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20028 162768 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD )
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 2808 2160 ) ( 208872 2160 )
      NEW M8 1600 + SHAPE STRIPE ( 2952 17160 ) ( 208608 17160 )
      NEW M9 1600 + SHAPE STRIPE ( 12808 2151 ) ( 12808 160659 ) + USE POWER ;
    - VSS ( * VSS )
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 2808 2430 ) ( 208872 2430 )
      NEW M8 1600 + SHAPE STRIPE ( 2952 22160 ) ( 208608 22160 )
      NEW M9 1600 + SHAPE STRIPE ( 17808 2151 ) ( 17808 160659 ) + USE GROUND ;
END SPECIALNETS
NETS 2 ;
    - prs_valid ( PIN prs_valid )
      + ROUTED M4 24 ( 0 80016 ) ( 10000 * )
      NEW M3 24 ( 10000 80016 ) ( * 90000 )
      NEW M2 24 ( 10000 90000 ) ( 12000 * ) ;
    - dp_valid ( PIN dp_valid )
      + ROUTED M6 32 ( 211680 100000 ) ( 200000 * )
      NEW M5 24 ( 200000 100000 ) ( * 90000 )
      NEW M7 32 ( 200000 90000 ) ( * 80000 ) ;
END NETS
END DESIGN
