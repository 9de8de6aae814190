VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN crossed ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2923200 1948800 ) ;
COMPONENTS 5 ;
    - _141773_ sg13g2_a221oi_1 + PLACED ( 811200 438480 ) S ;
    - _141757_ sg13g2_a22oi_1 + PLACED ( 813600 442260 ) FN ;
    - _127662_ sg13g2_a21oi_1 + PLACED ( 809760 442260 ) N ;
    - _126828_ sg13g2_inv_1 + PLACED ( 812160 442260 ) N ;
    - u_pixel_pipe.u_normalize.a_5\[3\]$_DFF_P_ sg13g2_sdfrbp_1 + PLACED ( 796320 449820 ) N ;
END COMPONENTS
NETS 1 ;
    - _007323_ ( _141773_ A1 ) ( _141757_ A2 ) ( _127662_ A2 ) ( _126828_ A ) ( u_pixel_pipe.u_normalize.a_5\[3\]$_DFF_P_ Q_N ) + USE SIGNAL
      + ROUTED Metal2 ( 812640 443940 ) ( * 451080 )
      NEW Metal2 ( 812640 440580 ) ( * 443940 )
      NEW Metal2 ( 812640 443940 ) ( 813905 * )
      NEW Metal2 ( 811680 443940 ) ( 812640 * )
      NEW Metal1 ( 812640 451080 ) Via1_XY
      NEW Metal1 ( 813905 443940 ) Via1_XY
      NEW Metal1 ( 812640 443940 ) Via1_XY
      NEW Metal1 ( 811680 443940 ) Via1_XY
      NEW Metal1 ( 812640 440580 ) Via1_YY ;
END NETS
END DESIGN
