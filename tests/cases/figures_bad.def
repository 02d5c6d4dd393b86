# Breaks the utilization, Vt mix and clock gating targets: a nearly empty core, half of the logic in
# SLVT, and both flops clocked straight from the clock port through a buffer.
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
COMPONENTS 6 ;
    - u_ring.state\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 40000 2160 ) N ;
    - u_capture.word\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 36000 2430 ) FS ;
    - clkbuf_0_clk BUFx12_ASAP7_75t_L + PLACED ( 30000 2160 ) N ;
    - u_capture.and_0 AND2x2_ASAP7_75t_SL + PLACED ( 20000 2160 ) N ;
    - u_capture.and_1 AND2x2_ASAP7_75t_SL + PLACED ( 22000 2160 ) N ;
    - u_capture.and_2 AND2x2_ASAP7_75t_SL + PLACED ( 24000 2160 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 29000 0 ) N ;
END PINS
NETS 2 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( u_ring.state\[0\]$_DFF_P_ CLK ) ( u_capture.word\[0\]$_DFF_P_ CLK ) + USE CLOCK
      + ROUTED M2 ( 30100 2200 ) ( 36100 * ) ;
END NETS
END DESIGN
