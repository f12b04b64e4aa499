# Four cells, two of them hold buffers, which take far more than 10% of the cell area
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vpu_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40320 15120 ) ;
COMPONENTS 4 ;
    - hold1 sg13g2_buf_1 + PLACED ( 960 3780 ) N ;
    - hold2 sg13g2_buf_1 + PLACED ( 4800 3780 ) N ;
    - u_and sg13g2_and2_1 + PLACED ( 8640 3780 ) N ;
    - u_flop sg13g2_dfrbpq_1 + PLACED ( 14400 3780 ) N ;
END COMPONENTS
END DESIGN
