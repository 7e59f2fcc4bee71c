VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gds_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 2 ;
    - u_lower unknown_case + FIXED ( 10000 5000 ) N ;
    - u_upper unknown_case + FIXED ( 10000 50000 ) FS ;
END COMPONENTS
END DESIGN
