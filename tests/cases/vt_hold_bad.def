VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_hold_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
COMPONENTS 8 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + PLACED ( 0 0 ) N ;
    - u_add INVx1_ASAP7_75t_SL + PLACED ( 1080 0 ) N ;
    - u_and AND2x2_ASAP7_75t_SL + PLACED ( 2160 0 ) N ;
    - u_flop SDFHx1_ASAP7_75t_R + PLACED ( 0 1080 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 3240 0 ) N ;
    - hold2 BUFx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 4320 0 ) N ;
    - FILLER_0_1 DECAPx10_ASAP7_75t_R + SOURCE DIST + PLACED ( 5400 0 ) N ;
    - rebuffer1 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 6480 0 ) N ;
END COMPONENTS
END DESIGN
