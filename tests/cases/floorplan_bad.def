VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bauru_cls ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 0 ) ( 1000000 400000 ) ( 600000 400000 ) ( 600000 600000 ) ( 0 600000 ) ;
COMPONENTS 3 ;
- g_strip\[1\].u_strip.u_resolver.u_label_ram.u_macro RM_IHPSG13_2P_256x16_c2_bm_bist + FIXED ( 100000 20000 ) E ;
- g_strip\[1\].u_strip.u_resolver.u_acc_ram0.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 100000 300000 ) N ;
- lane_valid\[0\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 400000 310000 ) N ;
END COMPONENTS
PINS 3 ;
- pix_valid[0] + NET pix_valid[0] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal2 ( -100 0 ) ( 100 520 )
    + FIXED ( 20000 0 ) N ;
- rec_data[0] + NET rec_data[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER Metal2 ( -100 0 ) ( 100 520 )
    + FIXED ( 500000 0 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -100 0 ) ( 100 520 )
    + FIXED ( 0 450000 ) N ;
END PINS
NETS 2 ;
- pix_valid[0] ( PIN pix_valid[0] ) ( lane_valid\[0\]$_DFF_PP0_ D ) ;
- scan_in[0] ( PIN scan_in[0] ) ( lane_valid\[0\]$_DFF_PP0_ SCD ) ;
END NETS
END DESIGN
