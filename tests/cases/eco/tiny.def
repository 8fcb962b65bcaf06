VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
COMPONENTS 4 ;
    - u_nand NAND2x1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - spare_c01_nand2_1 NAND2x1_ASAP7_75t_R + FIXED ( 5400 1080 ) N ;
    - spare_c01_tielo_1 TIELOx1_ASAP7_75t_L + FIXED ( 7560 1080 ) N ;
END COMPONENTS
NETS 4 ;
    - a ( u_nand A ) ;
    - b ( u_nand B ) ;
    - y ( u_nand Y ) ( u_inv A ) ;
    - spare_c01_tielo_1_lo ( spare_c01_tielo_1 L ) ( spare_c01_nand2_1 A ) ( spare_c01_nand2_1 B ) ;
END NETS
END DESIGN
