VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN aqe_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 232200 ) ( 195048 232200 ) ( 195048 150930 ) ( 325080 150930 ) ( 325080 0 ) ;
END DESIGN
