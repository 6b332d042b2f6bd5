VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN acq_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 250000 ) ;
VIAS 1 ;
    - via6_7_4000_4000 + VIARULE viagen67 + CUTSIZE 900 900  + LAYERS TopMetal1 TopVia2 TopMetal2  + CUTSPACING 1060 1060  + ROWCOL 2 2  ;
END VIAS
COMPONENTS 4 ;
    - u_part_nw acq_part + FIXED ( 20160 130000 ) FS ;
    - u_part_sw acq_part + FIXED ( 20160 19740 ) N ;
    - u_snap0.u_mem RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 250000 130000 ) E ;
    - BUF_1 sg13g2_buf_2 + PLACED ( 300000 100000 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) ( * VDD! ) + USE POWER
      + ROUTED TopMetal2 4000 + SHAPE STRIPE ( 10000 202000 ) ( 390000 202000 )
      NEW TopMetal2 4000 + SHAPE STRIPE ( 10000 102000 ) ( 390000 102000 )
      NEW TopMetal1 0 + SHAPE STRIPE ( 82000 202000 ) via6_7_4000_4000
      NEW TopMetal1 0 + SHAPE STRIPE ( 82000 102000 ) via6_7_4000_4000 ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED TopMetal2 4000 + SHAPE STRIPE ( 10000 152000 ) ( 390000 152000 )
      NEW TopMetal1 0 + SHAPE STRIPE ( 107000 152000 ) via6_7_4000_4000 ;
END SPECIALNETS
END DESIGN
