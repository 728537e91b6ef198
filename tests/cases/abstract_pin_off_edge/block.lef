VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO genoa_phv
  FOREIGN genoa_phv 0 0 ;
  CLASS BLOCK ;
  SIZE 211.68 BY 162.81 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  12.008 2.151 13.608 160.659 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  17.008 2.151 18.608 160.659 ;
    END
  END VSS
  PIN apb_psel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.016 0 80.04 0.084 ;
    END
  END apb_psel
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.84 0 105.864 0.084 ;
    END
  END clk
  # dp_valid stands 5 um inside the east edge
  PIN dp_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  196.611 99.984 196.68 100.016 ;
    END
  END dp_valid
  PIN key_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  150 162.741 150.032 162.81 ;
    END
  END key_valid
  PIN prs_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.004 0.07 80.028 ;
    END
  END prs_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.824 0 103.848 0.084 ;
    END
  END rst_n
  PIN wb_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.016 162.726 20.04 162.81 ;
    END
  END wb_valid
  OBS
    LAYER M1 ;
     RECT  0 0 211.68 162.81 ;
    LAYER M2 ;
     RECT  0 0 211.68 162.81 ;
    LAYER M3 ;
     RECT  0 0 211.68 162.81 ;
    LAYER M4 ;
     RECT  0 0 211.68 162.81 ;
    LAYER M5 ;
     RECT  0 0 211.68 162.81 ;
    LAYER M6 ;
     RECT  0 0 211.68 162.81 ;
    LAYER M7 ;
     RECT  0 0 211.68 162.81 ;
    LAYER M8 ;
     RECT  0 0 211.68 162.81 ;
    LAYER M9 ;
     RECT  0 0 211.68 162.81 ;
  END
END genoa_phv

END LIBRARY
