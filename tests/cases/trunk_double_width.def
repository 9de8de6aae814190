VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tarnow_pse ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2923200 1948800 ) ;
NONDEFAULTRULES 1 ;
    - CLOCK_TRUNK
      + LAYER Metal3 WIDTH 400 SPACING 440
      + LAYER Metal5 WIDTH 400 SPACING 440
    ;
END NONDEFAULTRULES
NETS 2 ;
    - clk_core ( PIN clk_core ) ( clkbuf_0_clk_core A ) + USE CLOCK
      + ROUTED Metal5 ( 1461600 1948800 ) ( * 1900000 ) Via4_YX
      NEW Metal3 ( 1461600 1900000 ) ( 1470000 * ) ( * 1880000 )
      NEW Metal3 ( 1470000 1880000 ) ( 1470400 * ) Via2_XY
      + NONDEFAULTRULE CLOCK_TRUNK ;
    - clknet_0_clk_core ( clkbuf_0_clk_core X ) ( clkbuf_1_0_clk_core A ) + USE CLOCK
      + ROUTED Metal2 ( 1470400 1880000 ) ( 1470400 1870000 ) ;
END NETS
END DESIGN
