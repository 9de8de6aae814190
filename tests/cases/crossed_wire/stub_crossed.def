VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN stub_crossed ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2923200 1948800 ) ;
COMPONENTS 4 ;
    - _125628_ sg13g2_o21ai_1 + PLACED ( 1288320 782460 ) N ;
    - _141178_ sg13g2_nor2_1 + PLACED ( 1292640 790020 ) N ;
    - _141179_ sg13g2_a21oi_1 + PLACED ( 1294560 790020 ) FN ;
    - _141180_ sg13g2_a21oi_1 + PLACED ( 1293600 793800 ) S ;
END COMPONENTS
NETS 1 ;
    - _005867_ ( _141180_ A2 ) ( _141179_ A2 ) ( _141178_ B ) ( _125628_ Y ) + USE SIGNAL
      + ROUTED Metal2 ( 1294080 791700 ) ( * 795900 )
      NEW Metal2 ( 1294080 785400 ) ( * 791700 )
      NEW Metal2 ( 1294080 791700 ) ( 1295040 * )
      NEW Metal2 ( 1294080 791220 ) ( * 791700 )
      NEW Metal3 ( 1290240 785400 ) ( 1294080 * )
      NEW Metal2 ( 1290240 784835 ) ( * 785400 )
      NEW Metal2 ( 1294080 785400 ) Via2_YX
      NEW Metal2 ( 1290240 785400 ) Via2_YX
      NEW Metal1 ( 1294080 795900 ) Via1_XY
      NEW Metal1 ( 1295040 791700 ) Via1_XY
      NEW Metal1 ( 1294080 791700 ) Via1_YY
      NEW Metal1 ( 1290240 784835 ) Via1_XY ;
END NETS
END DESIGN
