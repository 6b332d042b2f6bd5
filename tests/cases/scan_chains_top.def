VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN acq_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40000 ) ;
COMPONENTS 21 ;
    - fe_stage_0 sg13g2_sdfrbpq_1 + PLACED ( 5280 11340 ) N ;
    - fe_stage_1 sg13g2_sdfrbpq_1 + PLACED ( 16800 11340 ) N ;
    - scan_lockup_0 sg13g2_dllrq_1 + PLACED ( 28320 11340 ) N ;
    - scan_lockup_tie_0 sg13g2_tiehi + PLACED ( 36000 11340 ) N ;
    - core_stage_0 sg13g2_sdfrbpq_1 + PLACED ( 5280 15120 ) FS ;
    - core_stage_1 sg13g2_sdfrbpq_2 + PLACED ( 16800 15120 ) FS ;
    - core_stage_2 sg13g2_sdfrbpq_1 + PLACED ( 5280 18900 ) N ;
    - core_stage_3 sg13g2_sdfrbpq_1 + PLACED ( 16800 18900 ) N ;
    - chain_buffer_0 sg13g2_buf_1 + PLACED ( 1920 11340 ) N ;
    - chain_inverter_0 sg13g2_inv_1 + PLACED ( 1920 18900 ) N ;
    - chain_inverter_1 sg13g2_inv_1 + PLACED ( 3360 18900 ) N ;
    - scan_out_buffer_0 sg13g2_buf_2 + PLACED ( 30240 15120 ) FS ;
    - scan_out_buffer_1 sg13g2_buf_2 + PLACED ( 30240 18900 ) N ;
    - enable_buffer_0 sg13g2_buf_4 + PLACED ( 40320 15120 ) FS ;
    - logic_and_0 sg13g2_and2_1 + PLACED ( 36000 15120 ) FS ;
    - reset_tie sg13g2_tiehi + PLACED ( 44160 15120 ) FS ;
    - reset_buffer_0 sg13g2_buf_2 + PLACED ( 44160 18900 ) N ;
    - FILLER_0_0 sg13g2_fill_2 + SOURCE DIST + PLACED ( 38880 11340 ) N ;
    - sram_stand_in RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 50000 30000 ) N ;
    - u_part_nw acq_part + FIXED ( 5280 26460 ) N ;
    - scan_out_buffer_2 sg13g2_buf_2 + PLACED ( 30240 22680 ) FS ;
END COMPONENTS
PINS 13 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL ;
    - clk_fe + NET clk_fe + DIRECTION INPUT + USE SIGNAL ;
    - rst_core_n + NET rst_core_n + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL ;
    - sram_clock + NET sram_clock + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 28 ;
    - clk_core ( PIN clk_core ) ( core_stage_0 CLK ) ( core_stage_1 CLK ) ( core_stage_2 CLK ) ( core_stage_3 CLK )
      ( u_part_nw clk_core ) + USE CLOCK ;
    - clk_fe ( PIN clk_fe ) ( fe_stage_0 CLK ) ( fe_stage_1 CLK ) ( scan_lockup_0 GATE_N ) + USE CLOCK ;
    - reset_high ( reset_tie L_HI ) ( fe_stage_0 RESET_B ) ( fe_stage_1 RESET_B ) ( core_stage_0 RESET_B )
      ( core_stage_2 RESET_B ) + USE SIGNAL ;
    - rst_core_n ( PIN rst_core_n ) ( reset_buffer_0 A ) ( u_part_nw rst_core_n ) + USE SIGNAL ;
    - core_reset ( reset_buffer_0 X ) ( core_stage_1 RESET_B ) ( core_stage_3 RESET_B ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( enable_buffer_0 A ) + USE SIGNAL ;
    - scan_enable_0 ( enable_buffer_0 X ) ( fe_stage_0 SCE ) ( fe_stage_1 SCE ) ( core_stage_0 SCE ) ( core_stage_1 SCE )
      ( core_stage_2 SCE ) ( core_stage_3 SCE ) ( u_part_nw scan_en ) + USE SIGNAL ;
    - data_in ( PIN data_in ) ( fe_stage_0 D ) ( core_stage_0 D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_buffer_0 A ) + USE SIGNAL
      + ROUTED Metal2 ( 1920 11340 ) ( * 12000 ) ;
    - chain_0_a ( chain_buffer_0 X ) ( fe_stage_0 SCD ) + USE SIGNAL ;
    - fe_q_0 ( fe_stage_0 Q ) ( fe_stage_1 D ) ( fe_stage_1 SCD ) + USE SIGNAL ;
    - fe_q_1 ( fe_stage_1 Q ) ( scan_lockup_0 D ) ( logic_and_0 A ) + USE SIGNAL ;
    - scan_lockup_high_0 ( scan_lockup_tie_0 L_HI ) ( scan_lockup_0 RESET_B ) + USE SIGNAL ;
    - scan_lockup_q_0 ( scan_lockup_0 Q ) ( core_stage_0 SCD ) + USE SIGNAL ;
    - core_q_0 ( core_stage_0 Q ) ( logic_and_0 B ) ( core_stage_1 SCD ) + USE SIGNAL ;
    - and_x ( logic_and_0 X ) ( core_stage_1 D ) + USE SIGNAL ;
    - core_q_1 ( core_stage_1 Q ) ( scan_out_buffer_0 A ) ( PIN data_out ) + USE SIGNAL ;
    - scan_out[0] ( scan_out_buffer_0 X ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain_inverter_0 A ) + USE SIGNAL ;
    - chain_1_a ( chain_inverter_0 Y ) ( chain_inverter_1 A ) + USE SIGNAL ;
    - chain_1_b ( chain_inverter_1 Y ) ( core_stage_2 SCD ) + USE SIGNAL ;
    - core_q_2 ( core_stage_2 Q ) ( core_stage_3 D ) ( core_stage_3 SCD ) + USE SIGNAL ;
    - core_q_3 ( core_stage_3 Q ) ( core_stage_2 D ) ( scan_out_buffer_1 A ) + USE SIGNAL ;
    - scan_out[1] ( scan_out_buffer_1 X ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - sram_clock ( PIN sram_clock ) ( sram_stand_in A_CLK ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_part_nw scan_in[0] ) + USE SIGNAL ;
    - part_chain_0 ( u_part_nw scan_out[0] ) ( scan_out_buffer_2 A ) + USE SIGNAL ;
    - scan_out[2] ( scan_out_buffer_2 X ) ( PIN scan_out[2] ) + USE SIGNAL ;
END NETS
END DESIGN
