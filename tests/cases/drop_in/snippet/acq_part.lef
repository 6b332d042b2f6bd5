VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO acq_part
  FOREIGN acq_part 0 0 ;
  CLASS BLOCK ;
  SIZE 120 BY 90 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE CLOCK ;
    ANTENNAGATEAREA 0.2 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  119.2 45.2 120 45.6 ;
    END
  END clk_core
  PIN seg_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  119.28 30.04 120 30.24 ;
    END
  END seg_data[0]
  PIN cand_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.5 LAYER Metal3 ;
    ANTENNADIFFAREA 0.7 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  119.28 60.04 120 60.24 ;
    END
    PORT
      LAYER Metal2 ;
        RECT  119.28 62.04 120 62.24 ;
    END
  END cand_data[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  60 10 64 80 ;
        RECT  10 10 14 80 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  35 10 39 80 ;
        RECT  85 10 89 80 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 120 90 ;
  END
END acq_part
END LIBRARY
