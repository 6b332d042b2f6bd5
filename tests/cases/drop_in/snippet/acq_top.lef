VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO acq_top
  FOREIGN acq_top 0 0 ;
  CLASS BLOCK ;
  SIZE 400 BY 250 ;
  PIN pt_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  200.1 249.28 200.3 250 ;
    END
  END pt_in_data[0]
  PIN pt_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  200.1 0 200.3 0.72 ;
    END
  END pt_out_data[0]
  PIN clk_core
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER Metal5 ;
        RECT  0 125 0.8 125.4 ;
    END
  END clk_core
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  10 200 390 204 ;
        RECT  10 100 390 104 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT  10 150 390 154 ;
    END
  END VSS
END acq_top
END LIBRARY
