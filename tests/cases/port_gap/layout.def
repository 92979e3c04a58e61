VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN boreray_kve ;
UNITS DISTANCE MICRONS 1000 ;
END DESIGN
