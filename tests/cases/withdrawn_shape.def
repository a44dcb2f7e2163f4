VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN withdrawn_shape ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 1 ;
    - u_table fakeram_256x64 + FIXED ( 2000 2000 ) N ;
END COMPONENTS
END DESIGN
