VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN acq_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 20000 ) ;
COMPONENTS 6 ;
    - part_stage_0 sg13g2_sdfrbpq_1 + PLACED ( 5280 11340 ) N ;
    - part_stage_1 sg13g2_sdfrbpq_1 + PLACED ( 16800 11340 ) N ;
    - part_tie sg13g2_tiehi + PLACED ( 1920 15120 ) FS ;
    - part_enable_buffer sg13g2_buf_1 + PLACED ( 3360 15120 ) FS ;
    - part_out_buffer sg13g2_buf_2 + PLACED ( 24960 11340 ) N ;
    - part_reset_buffer sg13g2_buf_1 + PLACED ( 4800 15120 ) FS ;
END COMPONENTS
PINS 6 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL ;
    - rst_core_n + NET rst_core_n + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - cand_valid + NET cand_valid + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 10 ;
    - clk_core ( PIN clk_core ) ( part_stage_0 CLK ) ( part_stage_1 CLK ) + USE CLOCK ;
    - reset_high ( part_tie L_HI ) ( part_stage_0 RESET_B ) + USE SIGNAL ;
    - rst_core_n ( PIN rst_core_n ) ( part_reset_buffer A ) + USE SIGNAL ;
    - core_reset ( part_reset_buffer X ) ( part_stage_1 RESET_B ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( part_enable_buffer A ) + USE SIGNAL ;
    - scan_enable ( part_enable_buffer X ) ( part_stage_0 SCE ) ( part_stage_1 SCE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( part_stage_0 SCD ) + USE SIGNAL ;
    - stage_q_0 ( part_stage_0 Q ) ( part_stage_1 D ) ( part_stage_1 SCD ) ( part_stage_0 D ) + USE SIGNAL ;
    - stage_q_1 ( part_stage_1 Q ) ( part_out_buffer A ) ( PIN cand_valid ) + USE SIGNAL ;
    - scan_out[0] ( part_out_buffer X ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
