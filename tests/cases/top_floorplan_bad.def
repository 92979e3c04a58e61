# Top floorplan that breaks its targets. The slices stand in wrong
# orientations, out of line and 15 and 20 um apart, around a 58.72 um strip on
# an oversized die. The staging SRAM sits unfixed at the west end of the south
# edge, and the list context SRAM overlaps the south-east slice outside the
# strip. Three supply pins are open, most ports have no pin, and the pins
# present stand on wrong edges or layers or inside the die.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN boreray_kve ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 260000 400000 ) ;
ROW ROW_0 asap7sc7p5t 40000 171720 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 40000 171990 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 40000 172260 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 40000 172530 N DO 300 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_list_contexts.u_macro fakeram7_128x64 + FIXED ( 125000 160000 ) FS ;
    - u_slice_0 kve_slice + FIXED ( 0 229360 ) FN ;
    - u_slice_1 kve_slice + FIXED ( 133454 229360 ) N ;
    - u_slice_2 kve_slice + FIXED ( 5000 0 ) FS ;
    - u_slice_3 kve_slice + FIXED ( 133454 0 ) FS ;
    - u_staging.u_macro fakeram7_64x256 + PLACED ( 2000 172640 ) N ;
END COMPONENTS
PINS 7 ;
    - cmd_valid + NET cmd_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 60000 42 ) N ;
    - cmd_ready + NET cmd_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 12 200000 ) N ;
    - cpl_valid + NET cpl_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 130000 200000 ) N ;
    - map_req_valid + NET map_req_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 180000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 125000 399958 ) N ;
    - tdo + NET tdo + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 126000 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 127000 12 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( u_slice_0 VDD ) ( u_slice_1 VDD ) ( u_slice_2 VDD ) ( u_slice_3 VDD ) ( u_list_contexts.u_macro VDD ) + USE POWER ;
    - VSS ( u_slice_0 VSS ) ( u_slice_1 VSS ) ( u_slice_2 VSS ) ( u_list_contexts.u_macro VSS ) + USE GROUND ;
END SPECIALNETS
NETS 7 ;
    - cmd_valid ( PIN cmd_valid ) + USE SIGNAL ;
    - cmd_ready ( PIN cmd_ready ) + USE SIGNAL ;
    - cpl_valid ( PIN cpl_valid ) + USE SIGNAL ;
    - map_req_valid ( PIN map_req_valid ) + USE SIGNAL ;
    - clk ( PIN clk ) + USE SIGNAL ;
    - tdo ( PIN tdo ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
END NETS
END DESIGN
