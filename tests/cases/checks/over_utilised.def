# Partition whose leaf SRAM fills most of a small core
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mrl_level ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 43200 ) ;
ROW core asap7sc7p5t 0 0 N DO 400 BY 160 STEP 54 270 ;
COMPONENTS 2 ;
    - u_leaf fakeram_256x64 + FIXED ( 0 0 ) N + HALO 1080 1080 1080 1080 ;
    - logic AND2x2_ASAP7_75t_R + PLACED ( 18000 10000 ) N ;
END COMPONENTS
END DESIGN
