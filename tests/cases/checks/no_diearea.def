# A DEF without its die area
VERSION 5.8 ;
DESIGN mrl_level ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 0 ;
END COMPONENTS
END DESIGN
