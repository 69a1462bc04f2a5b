VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN toliara_l1d ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 239760 119880 ) ;
COMPONENTS 3 ;
    - u_tsens tsens_14x10 + FIXED ( 145840 49940 ) N ;
    - u_near INVx1_ASAP7_75t_R + PLACED ( 160000 63000 ) N ;
    - u_far INVx1_ASAP7_75t_R + PLACED ( 20000 10000 ) N ;
END COMPONENTS
END DESIGN
