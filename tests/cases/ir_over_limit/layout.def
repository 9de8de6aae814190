VERSION 5.8 ;
DESIGN tarnow_pse ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
COMPONENTS 0 ;
END COMPONENTS
END DESIGN
