# Breaks the floorplan targets: an outline of the wrong shape and size, one snapshot bank facing away
# from its channel, pins on the wrong edges and layers, and no scan chains.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN biwa_ncm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 58320 10800 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2160 3240 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 2160 3510 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 2160 3780 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 2160 4050 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 2160 4320 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 2160 4590 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 2160 4860 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 2160 5130 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 2160 5400 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 2160 5670 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 2160 5940 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 2160 6210 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 2160 6480 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 2160 6750 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 2160 7020 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 2160 7290 N DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_snapshot.g_bank\[0\].u_sram.u_macro fakeram7_256x256 + FIXED ( 2160 2160 ) N ;
    - u_ring.state\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 40000 2160 ) N ;
    - u_capture.word\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 36000 2430 ) FS ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 1000 0 ) N ;
    - dfe_valid + NET dfe_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20000 10800 ) S ;
    - cmd_valid + NET cmd_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -42 -12 ) ( 42 12 )
        + PLACED ( 58320 5000 ) W ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) ( u_ring.state\[0\]$_DFF_P_ CLK ) ( u_capture.word\[0\]$_DFF_P_ CLK ) + USE SIGNAL ;
    - dfe_valid ( PIN dfe_valid ) ( u_capture.word\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - cmd_valid ( PIN cmd_valid ) ( u_capture.word\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
END NETS
END DESIGN
