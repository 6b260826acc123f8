# One mux drives every input of the SRAM from 30 um away
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mrl_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 50000 ) ;
ROW core asap7sc7p5t 0 0 N DO 1111 BY 185 STEP 54 270 ;
COMPONENTS 2 ;
    - u_fs0 fakeram_256x64 + FIXED ( 20000 4000 ) N + HALO 1080 1080 1080 1080 ;
    - far_mux AO22x1_ASAP7_75t_R + PLACED ( 50000 24030 ) N ;
END COMPONENTS
NETS 1 ;
    - mux_out ( far_mux Y ) ( u_fs0 ce_in ) ( u_fs0 we_in ) ( u_fs0 addr_in[0] ) ( u_fs0 addr_in[1] ) ( u_fs0 addr_in[2] ) ( u_fs0 addr_in[3] ) ( u_fs0 addr_in[4] ) ( u_fs0 addr_in[5] ) ( u_fs0 addr_in[6] ) ( u_fs0 addr_in[7] ) ( u_fs0 wd_in[0] ) ( u_fs0 wd_in[1] ) ( u_fs0 wd_in[2] ) ( u_fs0 wd_in[3] ) ( u_fs0 wd_in[4] ) ( u_fs0 wd_in[5] ) ( u_fs0 wd_in[6] ) ( u_fs0 wd_in[7] ) ( u_fs0 wd_in[8] ) ( u_fs0 wd_in[9] ) ( u_fs0 wd_in[10] ) ( u_fs0 wd_in[11] ) ( u_fs0 wd_in[12] ) ( u_fs0 wd_in[13] ) ( u_fs0 wd_in[14] ) ( u_fs0 wd_in[15] ) ( u_fs0 wd_in[16] ) ( u_fs0 wd_in[17] ) ( u_fs0 wd_in[18] ) ( u_fs0 wd_in[19] ) ( u_fs0 wd_in[20] ) ( u_fs0 wd_in[21] ) ( u_fs0 wd_in[22] ) ( u_fs0 wd_in[23] ) ( u_fs0 wd_in[24] ) ( u_fs0 wd_in[25] ) ( u_fs0 wd_in[26] ) ( u_fs0 wd_in[27] ) ( u_fs0 wd_in[28] ) ( u_fs0 wd_in[29] ) ( u_fs0 wd_in[30] ) ( u_fs0 wd_in[31] ) ( u_fs0 wd_in[32] ) ( u_fs0 wd_in[33] ) ( u_fs0 wd_in[34] ) ( u_fs0 wd_in[35] ) ( u_fs0 wd_in[36] ) ( u_fs0 wd_in[37] ) ( u_fs0 wd_in[38] ) ( u_fs0 wd_in[39] ) ( u_fs0 wd_in[40] ) ( u_fs0 wd_in[41] ) ( u_fs0 wd_in[42] ) ( u_fs0 wd_in[43] ) ( u_fs0 wd_in[44] ) ( u_fs0 wd_in[45] ) ( u_fs0 wd_in[46] ) ( u_fs0 wd_in[47] ) ( u_fs0 wd_in[48] ) ( u_fs0 wd_in[49] ) ( u_fs0 wd_in[50] ) ( u_fs0 wd_in[51] ) ( u_fs0 wd_in[52] ) ( u_fs0 wd_in[53] ) ( u_fs0 wd_in[54] ) ( u_fs0 wd_in[55] ) ( u_fs0 wd_in[56] ) ( u_fs0 wd_in[57] ) ( u_fs0 wd_in[58] ) ( u_fs0 wd_in[59] ) ( u_fs0 wd_in[60] ) ( u_fs0 wd_in[61] ) ( u_fs0 wd_in[62] ) ( u_fs0 wd_in[63] ) + USE SIGNAL ;
END NETS
END DESIGN
