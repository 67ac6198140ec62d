VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bauru_cls ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 760000 0 ) ( 760000 264000 ) ( 507000 264000 ) ( 507000 440000 ) ( 0 440000 ) ;
COMPONENTS 4 ;
- g_strip\[0\].u_strip.u_resolver.u_acc_ram0.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 30080 11340 ) FS ;
- g_strip\[0\].u_strip.u_resolver.u_label_ram.u_macro RM_IHPSG13_2P_256x16_c2_bm_bist + FIXED ( 30080 153310 ) N ;
- g_strip\[0\].u_strip.u_pixel_list.u_pixel_ram.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 30080 295280 ) N ;
- lane_valid\[0\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 720000 200000 ) N ;
END COMPONENTS
PINS 2 ;
- pix_valid[0] + NET pix_valid[0] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal2 ( -100 0 ) ( 100 520 )
    + FIXED ( 740000 0 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -100 0 ) ( 100 520 )
    + FIXED ( 0 400000 ) N ;
END PINS
NETS 2 ;
- pix_valid[0] ( PIN pix_valid[0] ) ( lane_valid\[0\]$_DFF_PP0_ D ) ;
- scan_in[0] ( PIN scan_in[0] ) ( lane_valid\[0\]$_DFF_PP0_ SCD ) ;
END NETS
END DESIGN
