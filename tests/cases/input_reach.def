VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN input_reach_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40000 ) ;
COMPONENTS 3 ;
    - near_buffer BUFx2_ASAP7_75t_R + PLACED ( 4000 20000 ) N ;
    - far_buffer BUFx2_ASAP7_75t_R + PLACED ( 30000 20000 ) FS ;
    - out_buffer BUFx2_ASAP7_75t_R + PLACED ( 55000 20000 ) N ;
END COMPONENTS
PINS 3 ;
    - in_a + NET in_a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -72 -18 ) ( 72 18 )
        + PLACED ( 18 20000 ) N ;
    - in_b + NET in_b + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -72 -18 ) ( 72 18 )
        + PLACED ( 18 20000 ) N ;
    - out_y + NET out_y + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -72 -18 ) ( 72 18 )
        + PLACED ( 59982 20000 ) N ;
END PINS
NETS 3 ;
    - in_a ( PIN in_a ) ( near_buffer A ) + USE SIGNAL ;
    - in_b ( PIN in_b ) ( far_buffer A )
      + USE SIGNAL ;
    - out_y ( PIN out_y ) ( out_buffer Y ) + USE SIGNAL ;
END NETS
END DESIGN
