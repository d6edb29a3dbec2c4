VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wide_channel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 30000 ) ;
COMPONENTS 3 ;
    - u_tile0 box_tile + FIXED ( 0 0 ) N ;
    - u_tile1 box_tile + FIXED ( 35000 0 ) N ;
    - u_tile2 box_tile + FIXED ( 0 20000 ) N ;
END COMPONENTS
END DESIGN
