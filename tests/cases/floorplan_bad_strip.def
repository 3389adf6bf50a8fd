# bad strip for the floorplan check: the 7,619 x 1,399 um outline (5.4:1), one partition missing and a 60 um channel
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN olot_tm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 7618080 1398600 ) ;
COMPONENTS 3 ;
    - u_slice0 qm_slice + FIXED ( 27680 250000 ) N ;
    - u_slice1 qm_slice + FIXED ( 1383200 250000 ) N ;
    - u_slice2 qm_slice + FIXED ( 4500000 250000 ) N ;
END COMPONENTS
END DESIGN
