# vpu_top with the east column of slices moved 24.48 um further east, so that both channels are 64.32 um wide
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vpu_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2256960 2536380 ) ;
COMPONENTS 4 ;
    - u_slice0 vpu_slice + FIXED ( 20160 1434240 ) N ;
    - u_slice1 vpu_slice + FIXED ( 1160160 1434240 ) N ;
    - u_slice2 vpu_slice + FIXED ( 20160 26460 ) FS ;
    - u_slice3 vpu_slice + FIXED ( 1160160 26460 ) FS ;
END COMPONENTS
END DESIGN
