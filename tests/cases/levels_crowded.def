# partition row 24 um long, filled, whose cells without the fill come to 60%
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN qm_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 24000 3780 ) ;
ROW ROW_0 CoreSite 0 0 N DO 50 BY 1 STEP 480 0 ;
COMPONENTS 20 ;
    - u_buf0 sg13g2_buf_1 + PLACED ( 0 0 ) N ;
    - u_buf1 sg13g2_buf_1 + PLACED ( 1920 0 ) N ;
    - u_buf2 sg13g2_buf_1 + PLACED ( 3840 0 ) N ;
    - u_buf3 sg13g2_buf_1 + PLACED ( 5760 0 ) N ;
    - u_buf4 sg13g2_buf_1 + PLACED ( 7680 0 ) N ;
    - u_inv sg13g2_inv_1 + PLACED ( 9600 0 ) N ;
    - ANTENNA_0 sg13g2_antennanp + PLACED ( 11040 0 ) N ;
    - u_extra sg13g2_buf_1 + PLACED ( 12480 0 ) N ;
    - FILLER_0 sg13g2_fill_2 + SOURCE DIST + PLACED ( 12480 0 ) N ;
    - FILLER_1 sg13g2_fill_2 + SOURCE DIST + PLACED ( 13440 0 ) N ;
    - FILLER_2 sg13g2_fill_2 + SOURCE DIST + PLACED ( 14400 0 ) N ;
    - FILLER_3 sg13g2_fill_2 + SOURCE DIST + PLACED ( 15360 0 ) N ;
    - FILLER_4 sg13g2_fill_2 + SOURCE DIST + PLACED ( 16320 0 ) N ;
    - FILLER_5 sg13g2_fill_2 + SOURCE DIST + PLACED ( 17280 0 ) N ;
    - FILLER_6 sg13g2_fill_2 + SOURCE DIST + PLACED ( 18240 0 ) N ;
    - FILLER_7 sg13g2_fill_2 + SOURCE DIST + PLACED ( 19200 0 ) N ;
    - FILLER_8 sg13g2_fill_2 + SOURCE DIST + PLACED ( 20160 0 ) N ;
    - FILLER_9 sg13g2_fill_2 + SOURCE DIST + PLACED ( 21120 0 ) N ;
    - FILLER_10 sg13g2_fill_2 + SOURCE DIST + PLACED ( 22080 0 ) N ;
    - FILLER_11 sg13g2_fill_2 + SOURCE DIST + PLACED ( 23040 0 ) N ;
END COMPONENTS
END DESIGN
