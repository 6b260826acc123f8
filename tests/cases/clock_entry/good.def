# An entry buffer beside each clock pin, the only load of the pin's net
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mrl_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 50000 ) ;
ROW core asap7sc7p5t 0 0 N DO 1111 BY 185 STEP 54 270 ;
COMPONENTS 4 ;
    - entry_clk BUFx12f_ASAP7_75t_R + PLACED ( 19800 1080 ) N ;
    - u_ring\[0\].entry BUFx12f_ASAP7_75t_R + PLACED ( 30000 2160 ) FS ;
    - flop_clk DFFHQNx1_ASAP7_75t_R + PLACED ( 19980 5400 ) N ;
    - flop_ring DFFHQNx1_ASAP7_75t_R + PLACED ( 30024 5400 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20000 42 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 30000 42 ) N ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( entry_clk A ) + USE CLOCK
      + ROUTED M5 ( 20000 12 ) ( * 1215 )
      NEW M4 ( 19854 1215 ) ( 20000 * ) ;
    - clk_entry ( entry_clk Y ) ( flop_clk CLK ) + USE CLOCK ;
    - ring_clk ( PIN ring_clk )
      ( u_ring\[0\].entry A ) + USE CLOCK
      + ROUTED M5 ( 30000 12 ) ( * 2295 ) ;
    - ring_clk_entry ( u_ring\[0\].entry Y ) ( flop_ring CLK ) + USE CLOCK ;
END NETS
END DESIGN
