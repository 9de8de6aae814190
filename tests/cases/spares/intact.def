VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tarnow_pse ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2923200 1948800 ) ;
COMPONENTS 54 ;
    - clkbuf_leaf_42_clk_core sg13g2_buf_1 + SOURCE TIMING + PLACED ( 178560 192780 ) N ;
    - clkbuf_leaf_43_clk_core sg13g2_buf_1 + SOURCE TIMING + PLACED ( 198720 192780 ) N ;
    - clkbuf_leaf_46_clk_core sg13g2_buf_1 + SOURCE TIMING + PLACED ( 541440 192780 ) N ;
    - clkbuf_leaf_47_clk_core sg13g2_buf_1 + SOURCE TIMING + PLACED ( 561600 192780 ) N ;
    - spare_g00_aoi0 sg13g2_a21oi_1 + FIXED ( 183360 200340 ) N ;
    - spare_g00_aoi1 sg13g2_a21oi_1 + FIXED ( 185760 200340 ) N ;
    - spare_g00_aoi2 sg13g2_a22oi_1 + FIXED ( 188160 200340 ) N ;
    - spare_g00_buf0 sg13g2_buf_4 + FIXED ( 209760 200340 ) N ;
    - spare_g00_flop0 sg13g2_sdfrbp_1 + FIXED ( 168000 196560 ) FS ;
    - spare_g00_flop1 sg13g2_sdfrbp_1 + FIXED ( 188160 196560 ) FS ;
    - spare_g00_free0 sg13g2_tiehi + FIXED ( 210240 196560 ) FS ;
    - spare_g00_free1 sg13g2_tielo + FIXED ( 212160 196560 ) FS ;
    - spare_g00_inv0 sg13g2_inv_4 + FIXED ( 204000 200340 ) N ;
    - spare_g00_inv1 sg13g2_inv_4 + FIXED ( 206880 200340 ) N ;
    - spare_g00_mux0 sg13g2_mux2_1 + FIXED ( 195360 200340 ) N ;
    - spare_g00_nand0 sg13g2_nand2_1 + FIXED ( 168000 200340 ) N ;
    - spare_g00_nand1 sg13g2_nand2_1 + FIXED ( 169920 200340 ) N ;
    - spare_g00_nand2 sg13g2_nand2_1 + FIXED ( 171840 200340 ) N ;
    - spare_g00_nor0 sg13g2_nor2_1 + FIXED ( 175680 200340 ) N ;
    - spare_g00_nor1 sg13g2_nor2_1 + FIXED ( 177600 200340 ) N ;
    - spare_g00_nor2 sg13g2_nor2_1 + FIXED ( 179520 200340 ) N ;
    - spare_g00_oai0 sg13g2_o21ai_1 + FIXED ( 191040 200340 ) N ;
    - spare_g00_tie0 sg13g2_tielo + FIXED ( 186240 196560 ) FS ;
    - spare_g00_tie1 sg13g2_tielo + FIXED ( 206400 196560 ) FS ;
    - spare_g00_tie2 sg13g2_tielo + FIXED ( 208320 196560 ) FS ;
    - spare_g00_tie3 sg13g2_tielo + FIXED ( 173760 200340 ) N ;
    - spare_g00_tie4 sg13g2_tielo + FIXED ( 181440 200340 ) N ;
    - spare_g00_tie5 sg13g2_tielo + FIXED ( 193440 200340 ) N ;
    - spare_g00_xor0 sg13g2_xor2_1 + FIXED ( 200160 200340 ) N ;
    - spare_g01_aoi0 sg13g2_a21oi_1 + FIXED ( 546240 200340 ) N ;
    - spare_g01_aoi1 sg13g2_a21oi_1 + FIXED ( 548640 200340 ) N ;
    - spare_g01_aoi2 sg13g2_a22oi_1 + FIXED ( 551040 200340 ) N ;
    - spare_g01_buf0 sg13g2_buf_4 + FIXED ( 572640 200340 ) N ;
    - spare_g01_flop0 sg13g2_sdfrbp_1 + FIXED ( 530880 196560 ) FS ;
    - spare_g01_flop1 sg13g2_sdfrbp_1 + FIXED ( 551040 196560 ) FS ;
    - spare_g01_free0 sg13g2_tiehi + FIXED ( 573120 196560 ) FS ;
    - spare_g01_free1 sg13g2_tielo + FIXED ( 575040 196560 ) FS ;
    - spare_g01_inv0 sg13g2_inv_4 + FIXED ( 566880 200340 ) N ;
    - spare_g01_inv1 sg13g2_inv_4 + FIXED ( 569760 200340 ) N ;
    - spare_g01_mux0 sg13g2_mux2_1 + FIXED ( 558240 200340 ) N ;
    - spare_g01_nand0 sg13g2_nand2_1 + FIXED ( 530880 200340 ) N ;
    - spare_g01_nand1 sg13g2_nand2_1 + FIXED ( 532800 200340 ) N ;
    - spare_g01_nand2 sg13g2_nand2_1 + FIXED ( 534720 200340 ) N ;
    - spare_g01_nor0 sg13g2_nor2_1 + FIXED ( 538560 200340 ) N ;
    - spare_g01_nor1 sg13g2_nor2_1 + FIXED ( 540480 200340 ) N ;
    - spare_g01_nor2 sg13g2_nor2_1 + FIXED ( 542400 200340 ) N ;
    - spare_g01_oai0 sg13g2_o21ai_1 + FIXED ( 553920 200340 ) N ;
    - spare_g01_tie0 sg13g2_tielo + FIXED ( 549120 196560 ) FS ;
    - spare_g01_tie1 sg13g2_tielo + FIXED ( 569280 196560 ) FS ;
    - spare_g01_tie2 sg13g2_tielo + FIXED ( 571200 196560 ) FS ;
    - spare_g01_tie3 sg13g2_tielo + FIXED ( 536640 200340 ) N ;
    - spare_g01_tie4 sg13g2_tielo + FIXED ( 544320 200340 ) N ;
    - spare_g01_tie5 sg13g2_tielo + FIXED ( 556320 200340 ) N ;
    - spare_g01_xor0 sg13g2_xor2_1 + FIXED ( 563040 200340 ) N ;
END COMPONENTS
NETS 16 ;
    - clknet_leaf_42_clk_core ( clkbuf_leaf_42_clk_core X ) ( spare_g00_flop0 CLK ) + USE CLOCK ;
    - clknet_leaf_43_clk_core ( clkbuf_leaf_43_clk_core X ) ( spare_g00_flop1 CLK ) + USE CLOCK ;
    - clknet_leaf_46_clk_core ( clkbuf_leaf_46_clk_core X ) ( spare_g01_flop0 CLK ) + USE CLOCK ;
    - clknet_leaf_47_clk_core ( clkbuf_leaf_47_clk_core X ) ( spare_g01_flop1 CLK ) + USE CLOCK ;
    - spare_g00_low0 ( spare_g00_tie0 L_LO ) ( spare_g00_flop0 RESET_B ) ( spare_g00_flop0 SCD ) ( spare_g00_flop0 D ) ( spare_g00_flop0 SCE ) ( spare_g00_flop1 RESET_B ) ( spare_g00_flop1 SCD ) ( spare_g00_flop1 D ) ( spare_g00_flop1 SCE ) + USE SIGNAL ;
    - spare_g00_low1 ( spare_g00_tie1 L_LO ) ( spare_g00_nand0 A ) ( spare_g00_nand0 B ) ( spare_g00_nand1 A ) ( spare_g00_nand1 B ) ( spare_g00_nand2 A ) ( spare_g00_nand2 B ) ( spare_g00_nor0 A ) ( spare_g00_nor0 B ) + USE SIGNAL ;
    - spare_g00_low2 ( spare_g00_tie2 L_LO ) ( spare_g00_nor1 A ) ( spare_g00_nor1 B ) ( spare_g00_nor2 A ) ( spare_g00_nor2 B ) ( spare_g00_aoi0 A1 ) ( spare_g00_aoi0 A2 ) ( spare_g00_aoi0 B1 ) ( spare_g00_aoi1 A1 ) + USE SIGNAL ;
    - spare_g00_low3 ( spare_g00_tie3 L_LO ) ( spare_g00_aoi1 A2 ) ( spare_g00_aoi1 B1 ) ( spare_g00_aoi2 B1 ) ( spare_g00_aoi2 B2 ) ( spare_g00_aoi2 A2 ) ( spare_g00_aoi2 A1 ) ( spare_g00_oai0 B1 ) ( spare_g00_oai0 A1 ) + USE SIGNAL ;
    - spare_g00_low4 ( spare_g00_tie4 L_LO ) ( spare_g00_oai0 A2 ) ( spare_g00_mux0 A0 ) ( spare_g00_mux0 A1 ) ( spare_g00_mux0 S ) ( spare_g00_xor0 B ) ( spare_g00_xor0 A ) ( spare_g00_inv0 A ) ( spare_g00_inv1 A ) + USE SIGNAL ;
    - spare_g00_low5 ( spare_g00_tie5 L_LO ) ( spare_g00_buf0 A ) + USE SIGNAL ;
    - spare_g01_low0 ( spare_g01_tie0 L_LO ) ( spare_g01_flop0 RESET_B ) ( spare_g01_flop0 SCD ) ( spare_g01_flop0 D ) ( spare_g01_flop0 SCE ) ( spare_g01_flop1 RESET_B ) ( spare_g01_flop1 SCD ) ( spare_g01_flop1 D ) ( spare_g01_flop1 SCE ) + USE SIGNAL ;
    - spare_g01_low1 ( spare_g01_tie1 L_LO ) ( spare_g01_nand0 A ) ( spare_g01_nand0 B ) ( spare_g01_nand1 A ) ( spare_g01_nand1 B ) ( spare_g01_nand2 A ) ( spare_g01_nand2 B ) ( spare_g01_nor0 A ) ( spare_g01_nor0 B ) + USE SIGNAL ;
    - spare_g01_low2 ( spare_g01_tie2 L_LO ) ( spare_g01_nor1 A ) ( spare_g01_nor1 B ) ( spare_g01_nor2 A ) ( spare_g01_nor2 B ) ( spare_g01_aoi0 A1 ) ( spare_g01_aoi0 A2 ) ( spare_g01_aoi0 B1 ) ( spare_g01_aoi1 A1 ) + USE SIGNAL ;
    - spare_g01_low3 ( spare_g01_tie3 L_LO ) ( spare_g01_aoi1 A2 ) ( spare_g01_aoi1 B1 ) ( spare_g01_aoi2 B1 ) ( spare_g01_aoi2 B2 ) ( spare_g01_aoi2 A2 ) ( spare_g01_aoi2 A1 ) ( spare_g01_oai0 B1 ) ( spare_g01_oai0 A1 ) + USE SIGNAL ;
    - spare_g01_low4 ( spare_g01_tie4 L_LO ) ( spare_g01_oai0 A2 ) ( spare_g01_mux0 A0 ) ( spare_g01_mux0 A1 ) ( spare_g01_mux0 S ) ( spare_g01_xor0 B ) ( spare_g01_xor0 A ) ( spare_g01_inv0 A ) ( spare_g01_inv1 A ) + USE SIGNAL ;
    - spare_g01_low5 ( spare_g01_tie5 L_LO ) ( spare_g01_buf0 A ) + USE SIGNAL ;
END NETS
END DESIGN
