VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN acq_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 200000 ) ;
ROW ROW_0 CoreSite 0 30240 N DO 833 BY 1 STEP 480 0 ;
COMPONENTS 22 ;
    - spare_g0_0_tie_0 sg13g2_tielo + PLACED ( 40000 30240 ) N ;
    - spare_g0_0_inv_1_0 sg13g2_inv_1 + PLACED ( 41920 30240 ) N ;
    - spare_g0_0_nand2_1_0 sg13g2_nand2_1 + PLACED ( 43360 30240 ) N ;
    - spare_g0_0_nor2_1_0 sg13g2_nor2_1 + PLACED ( 45280 30240 ) N ;
    - spare_g0_0_a21oi_1_0 sg13g2_a21oi_1 + PLACED ( 47200 30240 ) N ;
    - spare_g0_0_mux2_1_0 sg13g2_mux2_1 + PLACED ( 49600 30240 ) N ;
    - spare_g0_0_xnor2_1_0 sg13g2_xnor2_1 + PLACED ( 54400 30240 ) N ;
    - spare_g0_0_sdfrbpq_1_0 sg13g2_sdfrbpq_1 + PLACED ( 58240 30240 ) N ;
    - spare_g0_1_tie_0 sg13g2_tielo + PLACED ( 240000 30240 ) N ;
    - spare_g0_1_inv_1_0 sg13g2_inv_1 + PLACED ( 241920 30240 ) N ;
    - spare_g0_1_nand2_1_0 sg13g2_nand2_1 + PLACED ( 243360 30240 ) N ;
    - spare_g0_1_nor2_1_0 sg13g2_nor2_1 + PLACED ( 245280 30240 ) N ;
    - spare_g0_1_a21oi_1_0 sg13g2_a21oi_1 + PLACED ( 247200 30240 ) N ;
    - spare_g0_1_mux2_1_0 sg13g2_mux2_1 + PLACED ( 249600 30240 ) N ;
    - spare_g0_1_xnor2_1_0 sg13g2_xnor2_1 + PLACED ( 254400 30240 ) N ;
    - spare_g0_1_sdfrbpq_1_0 sg13g2_sdfrbpq_1 + PLACED ( 258240 30240 ) N ;
    - u_logic_0 sg13g2_nand2_1 + PLACED ( 100320 30240 ) N ;
    - u_logic_1 sg13g2_inv_1 + PLACED ( 150240 120960 ) N ;
    - u_logic_2 sg13g2_buf_2 + PLACED ( 330240 90720 ) N ;
    - u_channel_buffer sg13g2_buf_2 + PLACED ( 20160 181440 ) N ;
    - u_spare_clock_buffer sg13g2_buf_2 + PLACED ( 148320 162540 ) N ;
    - FILLER_0 sg13g2_fill_8 + PLACED ( 380160 181440 ) N ;
END COMPONENTS
BLOCKAGES 1 ;
    - PLACEMENT + SOFT RECT ( 0 170100 ) ( 400000 200000 ) ;
END BLOCKAGES
NETS 4 ;
    - logic_net ( u_logic_0 Y ) ( u_logic_2 A ) ( u_logic_1 A ) ;
    - spare_clock ( u_spare_clock_buffer X ) ( spare_g0_1_sdfrbpq_1_0 CLK ) ;
    - spare_g0_0_low_0 ( spare_g0_0_tie_0 L_LO ) ( spare_g0_0_inv_1_0 A ) ( spare_g0_0_nand2_1_0 A ) ( spare_g0_0_nand2_1_0 B ) ;
    - channel_net ( u_channel_buffer X ) ( u_logic_0 A ) ;
END NETS
END DESIGN
