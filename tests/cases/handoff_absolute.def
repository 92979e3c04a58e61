VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN boreray_kve ;
UNITS DISTANCE MICRONS 1000 ;
PROPERTYDEFINITIONS
  DESIGN source STRING "/tmp/boreray_kve_rev_b/rev_b.odb" ;
END PROPERTYDEFINITIONS
DIEAREA ( 0 0 ) ( 229878 411480 ) ;
END DESIGN
