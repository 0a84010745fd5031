VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mca_store ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
COMPONENTS 1 ;
    - u_bank fakeram_256x128 + FIXED ( 5000 5000 ) N ;
END COMPONENTS
END DESIGN
