VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kve_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 175000 ) ;
ROW ROW_0 asap7sc7p5t 20000 1080 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 20000 1350 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 20000 1620 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 20000 1890 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 20000 2160 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 20000 2430 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 20000 2700 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 20000 2970 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 20000 3240 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 20000 3510 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 20000 3780 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 20000 4050 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 20000 4320 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 20000 4590 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 20000 4860 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 20000 5130 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 20000 5400 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 20000 5670 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 20000 5940 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 20000 6210 N DO 300 BY 1 STEP 54 0 ;
COMPONENTS 20 ;
    - scan_lockup_0 DLLx1_ASAP7_75t_R + PLACED ( 25000 1080 ) N ;
    - scan_lockup_1 DLLx1_ASAP7_75t_R + PLACED ( 25000 1620 ) N ;
    - scan_lockup_3 DLLx1_ASAP7_75t_R + PLACED ( 25000 2700 ) N ;
    - u_keepout_buffer BUFx2_ASAP7_75t_R + PLACED ( 39000 5400 ) N ;
    - u_pipe.stage_0 SDFHx1_ASAP7_75t_R + PLACED ( 22000 1080 ) N ;
    - u_pipe.stage_1 SDFHx1_ASAP7_75t_R + PLACED ( 23000 1080 ) N ;
    - u_pipe.stage_10 SDFHx1_ASAP7_75t_R + PLACED ( 24000 2700 ) N ;
    - u_pipe.stage_2 SDFHx1_ASAP7_75t_R + PLACED ( 24000 1080 ) N ;
    - u_pipe.stage_3 SDFHx1_ASAP7_75t_R + PLACED ( 22000 1620 ) N ;
    - u_pipe.stage_4 SDFHx1_ASAP7_75t_R + PLACED ( 23000 1620 ) N ;
    - u_pipe.stage_5 SDFHx1_ASAP7_75t_R + PLACED ( 24000 1620 ) N ;
    - u_pipe.stage_6 SDFHx1_ASAP7_75t_R + PLACED ( 22000 2160 ) N ;
    - u_pipe.stage_7 SDFHx1_ASAP7_75t_R + PLACED ( 23000 2160 ) N ;
    - u_pipe.stage_8 SDFHx1_ASAP7_75t_R + PLACED ( 22000 2700 ) N ;
    - u_pipe.stage_9 SDFHx1_ASAP7_75t_R + PLACED ( 23000 2700 ) N ;
    - u_sram_meta.u_macro fakeram_256x128 + PLACED ( 20000 60000 ) N ;
    - u_sram_way_0.u_macro fakeram_256x128 + FIXED ( 1080 1080 ) FN ;
    - u_sram_way_1.u_macro fakeram_256x128 + FIXED ( 1080 85000 ) N ;
    - u_sram_way_2.u_macro fakeram_256x128 + FIXED ( 40000 1080 ) N ;
    - u_sram_way_3.u_macro fakeram_256x128 + FIXED ( 40000 85000 ) N ;
END COMPONENTS
PINS 10 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -50 ) ( 12 50 )
        + PLACED ( 30000 50 ) N ;
    - req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -50 ) ( 12 50 )
        + PLACED ( 30000 174950 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -50 ) ( 12 50 )
        + PLACED ( 22000 50 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -50 ) ( 12 50 )
        + PLACED ( 24000 50 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -50 ) ( 12 50 )
        + PLACED ( 26000 50 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -50 ) ( 12 50 )
        + PLACED ( 28000 50 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -50 ) ( 12 50 )
        + PLACED ( 32000 50 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -50 ) ( 12 50 )
        + PLACED ( 34000 50 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -50 ) ( 12 50 )
        + PLACED ( 36000 50 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -50 ) ( 12 50 )
        + PLACED ( 38000 50 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD + USE POWER ;
    - VSS + USE GROUND ;
END SPECIALNETS
NETS 22 ;
    - VDD ( u_keepout_buffer VDD ) ( u_pipe.stage_10 VDD ) ( u_pipe.stage_9 VDD ) ( u_pipe.stage_8 VDD ) ( u_pipe.stage_7 VDD ) ( u_pipe.stage_6 VDD ) ( scan_lockup_1 VDD )
      ( u_pipe.stage_5 VDD ) ( u_pipe.stage_4 VDD ) ( u_pipe.stage_3 VDD ) ( scan_lockup_0 VDD ) ( u_pipe.stage_2 VDD ) ( u_pipe.stage_1 VDD ) ( u_pipe.stage_0 VDD ) ( u_sram_meta.u_macro VDD )
      ( u_sram_way_3.u_macro VDD ) ( u_sram_way_2.u_macro VDD ) ( u_sram_way_1.u_macro VDD ) ( u_sram_way_0.u_macro VDD ) + USE POWER ;
    - VSS ( u_keepout_buffer VSS ) ( u_pipe.stage_10 VSS ) ( u_pipe.stage_9 VSS ) ( u_pipe.stage_8 VSS ) ( u_pipe.stage_7 VSS ) ( u_pipe.stage_6 VSS ) ( scan_lockup_1 VSS )
      ( u_pipe.stage_5 VSS ) ( u_pipe.stage_4 VSS ) ( u_pipe.stage_3 VSS ) ( scan_lockup_0 VSS ) ( u_pipe.stage_2 VSS ) ( u_pipe.stage_1 VSS ) ( u_pipe.stage_0 VSS ) ( u_sram_meta.u_macro VSS )
      ( u_sram_way_3.u_macro VSS ) ( u_sram_way_2.u_macro VSS ) ( u_sram_way_1.u_macro VSS ) ( u_sram_way_0.u_macro VSS ) + USE GROUND ;
    - clk ( PIN clk ) ( scan_lockup_3 CLK ) ( u_pipe.stage_10 CLK ) ( u_pipe.stage_9 CLK ) ( u_pipe.stage_8 CLK ) ( u_pipe.stage_7 CLK ) ( u_pipe.stage_6 CLK )
      ( scan_lockup_1 CLK ) ( u_pipe.stage_5 CLK ) ( u_pipe.stage_4 CLK ) ( u_pipe.stage_3 CLK ) ( scan_lockup_0 CLK ) ( u_pipe.stage_2 CLK ) ( u_pipe.stage_1 CLK ) ( u_pipe.stage_0 CLK ) + USE SIGNAL ;
    - req_valid ( PIN req_valid ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_pipe.stage_0 SI ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_pipe.stage_3 SI ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_pipe.stage_6 SI ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_pipe.stage_8 SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( scan_lockup_0 Q ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( scan_lockup_1 Q ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( u_pipe.stage_7 QN ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( scan_lockup_3 Q ) + USE SIGNAL ;
    - stage_0 ( u_pipe.stage_1 SI ) ( u_pipe.stage_0 QN ) + USE SIGNAL ;
    - stage_1 ( u_pipe.stage_2 SI ) ( u_pipe.stage_1 QN ) + USE SIGNAL ;
    - stage_10 ( scan_lockup_3 D ) ( u_pipe.stage_10 QN ) + USE SIGNAL ;
    - stage_2 ( scan_lockup_0 D ) ( u_pipe.stage_2 QN ) + USE SIGNAL ;
    - stage_3 ( u_pipe.stage_4 SI ) ( u_pipe.stage_3 QN ) + USE SIGNAL ;
    - stage_4 ( u_pipe.stage_5 SI ) ( u_pipe.stage_4 QN ) + USE SIGNAL ;
    - stage_5 ( scan_lockup_1 D ) ( u_pipe.stage_5 QN ) + USE SIGNAL ;
    - stage_6 ( u_pipe.stage_7 SI ) ( u_pipe.stage_6 QN ) + USE SIGNAL ;
    - stage_8 ( u_pipe.stage_9 SI ) ( u_pipe.stage_8 QN ) + USE SIGNAL ;
    - stage_9 ( u_pipe.stage_10 SI ) ( u_pipe.stage_9 QN ) + USE SIGNAL ;
END NETS
END DESIGN
