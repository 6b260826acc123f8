# Top whose plain channels are 20 um wide, with a buffer in one of them and the south-east partition upright
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mrl_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 220000 220000 ) ;
ROW band asap7sc7p5t 0 81000 N DO 4074 BY 216 STEP 54 270 ;
COMPONENTS 6 ;
    - u_level1 mrl_level + FIXED ( 0 140000 ) N + HALO 1080 1080 1080 1080 ;
    - u_level2 mrl_level + FIXED ( 120000 140000 ) FN + HALO 1080 1080 1080 1080 ;
    - u_level3 mrl_level + FIXED ( 0 0 ) FS + HALO 1080 1080 1080 1080 ;
    - u_level4 mrl_level + FIXED ( 120000 0 ) N + HALO 1080 1080 1080 1080 ;
    - flop SDFHx1_ASAP7_75t_R + PLACED ( 100000 100000 ) N ;
    - spare BUFx2_ASAP7_75t_R + PLACED ( 110000 30000 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 288 )
        + PLACED ( 110000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 288 )
        + PLACED ( 111000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 288 )
        + PLACED ( 112000 0 ) N ;
END PINS
END DESIGN
