# Chain 0 ends on the first stage of a reset synchroniser
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mrl_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW core asap7sc7p5t 0 0 N DO 370 BY 74 STEP 54 270 ;
COMPONENTS 2 ;
    - flop SDFHx1_ASAP7_75t_R + PLACED ( 2000 2160 ) N ;
    - sync_first SDFHx1_ASAP7_75t_R + PLACED ( 6000 2160 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 288 ) + PLACED ( 1000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 288 ) + PLACED ( 2000 0 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 288 ) + PLACED ( 3000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 288 ) + PLACED ( 4000 0 ) N ;
    - scan_out[0] + NET chain_end + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 288 ) + PLACED ( 5000 0 ) N ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( flop CLK ) ( sync_first CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( flop SE ) ( sync_first SE ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( sync_first D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop SI ) + USE SIGNAL ;
    - flop_out ( flop QN ) ( sync_first SI ) + USE SIGNAL ;
    - chain_end ( sync_first QN ) ( flop D ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
