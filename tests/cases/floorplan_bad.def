# bad placed partition for the floorplan check: a macro turned E, pins on the wrong edges and layers,
# a plain flop, a cell in a halo, no chains and a 900 um outline
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN qm_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1200000 900000 ) ;
ROW ROW_0 CoreSite 7680 7560 N DO 2468 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 7680 885360 FS DO 2468 BY 1 STEP 480 0 ;
COMPONENTS 7 ;
    - u_data_high.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 7680 600000 ) N ;
    - u_data_low.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 7680 380000 ) N ;
    - u_flow.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 7680 200000 ) E ;
    - u_link.u_macro RM_IHPSG13_2P_256x16_c2_bm_bist + FIXED ( 500000 200000 ) N ;
    - near_macro sg13g2_inv_1 + PLACED ( 800000 600000 ) N ;
    - plain_flop sg13g2_dfrbpq_1 + PLACED ( 900000 7560 ) N ;
    - scan_flop sg13g2_sdfrbpq_1 + PLACED ( 950000 7560 ) N ;
END COMPONENTS
PINS 4 ;
    - enq_valid + NET enq_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 500000 360 ) N ;
    - seg_valid + NET seg_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal1 ( -100 -360 ) ( 100 360 )
        + PLACED ( 600000 899640 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 700000 360 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER Metal5 ( -1100 -1000 ) ( 1100 1000 )
        + FIXED ( 100000 450000 ) N ;
END PINS
NETS 2 ;
    - scan_in[0] ( PIN scan_in[0] ) ( scan_flop D ) + USE SIGNAL ;
    - scan_en ( scan_flop SCE ) + USE SIGNAL ;
END NETS
END DESIGN
