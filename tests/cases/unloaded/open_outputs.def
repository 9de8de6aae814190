VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tarnow_pse ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 14 ;
    - _100001_ sg13g2_inv_1 + PLACED ( 1920 3780 ) N ;
    - _100002_ sg13g2_nand2_1 + PLACED ( 3840 3780 ) N ;
    - rebuffer100 sg13g2_buf_1 + SOURCE TIMING + PLACED ( 5760 3780 ) N ;
    - reg_live sg13g2_sdfrbp_1 + PLACED ( 1920 7560 ) FS ;
    - reg_idle sg13g2_sdfrbp_1 + PLACED ( 15360 7560 ) FS ;
    - reg_complement sg13g2_sdfrbp_1 + PLACED ( 28800 7560 ) FS ;
    - tie_used sg13g2_tiehi + PLACED ( 7680 3780 ) N ;
    - tie_unused sg13g2_tielo + PLACED ( 9600 3780 ) N ;
    - spare_inv_0 sg13g2_inv_1 + PLACED ( 11520 3780 ) N ;
    - ant_0 sg13g2_antennanp + SOURCE TIMING + PLACED ( 13440 3780 ) N ;
    - FILLER_0_0 sg13g2_fill_1 + SOURCE DIST + PLACED ( 15360 3780 ) N ;
    - FILLER_0_1 sg13g2_fill_2 + SOURCE DIST + PLACED ( 15840 3780 ) N ;
    - FILLER_0_2 sg13g2_decap_4 + SOURCE DIST + PLACED ( 16800 3780 ) N ;
    - FILLER_0_3 sg13g2_decap_8 + SOURCE DIST + PLACED ( 18720 3780 ) N ;
END COMPONENTS
PINS 6 ;
    - in_a + NET in_a + DIRECTION INPUT + USE SIGNAL ;
    - in_b + NET in_b + DIRECTION INPUT + USE SIGNAL ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
    - test_se + NET test_se + DIRECTION INPUT + USE SIGNAL ;
    - out_y + NET out_y + DIRECTION OUTPUT + USE SIGNAL ;
    - out_q + NET out_q + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 10 ;
    - in_a ( PIN in_a ) ( _100001_ A ) ( _100002_ A ) ( ant_0 A ) + USE SIGNAL ;
    - in_b ( PIN in_b ) ( _100002_ B ) ( rebuffer100 A ) ( reg_live D ) ( reg_idle D )
      ( reg_complement D ) ( spare_inv_0 A ) + USE SIGNAL ;
    - clk ( PIN clk ) ( reg_live CLK ) ( reg_idle CLK ) ( reg_complement CLK ) + USE CLOCK ;
    - test_se ( PIN test_se ) ( reg_live SCE ) ( reg_idle SCE ) ( reg_complement SCE ) + USE SIGNAL ;
    - tie_1 ( tie_used L_HI ) ( reg_live RESET_B ) ( reg_idle RESET_B ) ( reg_complement RESET_B )
      + USE SIGNAL ;
    - out_y ( PIN out_y ) ( _100002_ Y ) + USE SIGNAL ;
    - out_q ( PIN out_q ) ( reg_live Q ) + USE SIGNAL ;
    - dead_y ( _100001_ Y ) + USE SIGNAL ;
    - scan_1 ( reg_live SCD ) ( reg_complement Q_N ) ( reg_idle SCD ) ( reg_complement SCD ) + USE SIGNAL ;
    - unused_low ( tie_unused L_LO ) + USE SIGNAL ;
END NETS
END DESIGN
