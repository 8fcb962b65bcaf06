# Top layout that lost one partition instance (u_band3)
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lpm_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 440000 240000 ) ;
COMPONENTS 8 ;
    - u_band0 lpm_band + PLACED ( 0 150000 ) N ;
    - u_band1 lpm_band + PLACED ( 110000 150000 ) N ;
    - u_band2 lpm_band + PLACED ( 222000 150000 ) N ;
    - u_band4 lpm_band + PLACED ( 0 0 ) FS ;
    - u_band5 lpm_band + PLACED ( 110000 0 ) FS ;
    - u_band6 lpm_band + PLACED ( 220000 0 ) FS ;
    - u_band7 lpm_band + PLACED ( 330000 0 ) FS ;
    - u_spine.tap_q_reg_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 200000 110000 ) N ;
END COMPONENTS
END DESIGN
