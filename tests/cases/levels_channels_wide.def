# top with its partitions 60 um apart and the top's flow memories in the centre column
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN olot_tm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1300000 300000 ) ;
COMPONENTS 6 ;
    - u_slice0 qm_slice + FIXED ( 0 0 ) N ;
    - u_slice1 qm_slice + FIXED ( 160000 0 ) N ;
    - u_channel_buf sg13g2_buf_1 + PLACED ( 120000 0 ) N ;
    - u_scheduler.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 300000 0 ) N ;
    - u_slice2 qm_slice + FIXED ( 1000000 0 ) FN ;
    - u_slice3 qm_slice + FIXED ( 1160000 0 ) N ;
END COMPONENTS
END DESIGN
