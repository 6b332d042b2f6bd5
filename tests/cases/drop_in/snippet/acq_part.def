VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN acq_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 90000 ) ;
VIAS 1 ;
    - via5_6_2000_2000 + VIARULE viagen56 + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ROWCOL 1 2  ;
END VIAS
COMPONENTS 4 ;
    - FILLER_1 sg13g2_fill_1 + SOURCE DIST + PLACED ( 50000 20000 ) N ;
    - TAP_1 sg13g2_tap + PLACED ( 20000 20000 ) FS ;
    - u_accumulator.u_mem RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 10080 40000 ) N ;
    - u_segment_buffer.u_mem RM_IHPSG13_2P_512x32_c2_bm_bist
      + FIXED ( 10080 5000 ) FS ;
END COMPONENTS
PINS 1 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER Metal4 ( -400 -200 ) ( 400 200 )
        + PLACED ( 119600 45400 ) W ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED TopMetal1 4000 + SHAPE STRIPE ( 62000 10000 ) ( * 80000 )
      NEW TopMetal1 4000 + SHAPE STRIPE ( 12000 10000 ) ( * 80000 )
      NEW Metal5 2000 + SHAPE STRIPE ( 5000 30000 ) ( 115000 30000 )
      NEW Metal5 0 + SHAPE STRIPE ( 62000 30000 ) via5_6_2000_2000
      NEW Metal5 0 + SHAPE STRIPE ( 12000 30000 ) via5_6_2000_2000
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 2000 3780 ) ( 118000 3780 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED TopMetal1 4000 + SHAPE STRIPE ( 37000 10000 ) ( * 80000 )
      NEW TopMetal1 4000 + SHAPE STRIPE ( 87000 80000 ) ( 87000 10000 )
      NEW Metal5 2000 + SHAPE STRIPE ( 5000 60000 ) ( 115000 60000 )
      NEW Metal5 0 + SHAPE STRIPE ( 37000 60000 ) via5_6_2000_2000
      NEW Metal5 0 + SHAPE STRIPE ( 87000 60000 ) via5_6_2000_2000
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 2000 0 ) ( 118000 0 ) ;
END SPECIALNETS
NETS 1 ;
    - clk_core ( PIN clk_core ) + USE CLOCK ;
END NETS
END DESIGN
