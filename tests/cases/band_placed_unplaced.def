# Partition layout with one buffer (hold12) left unplaced
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lpm_band ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 14000 14000 ) ;
ROW row_0 core_site 2000 2000 N DO 20 BY 1 STEP 500 0 ;
ROW row_1 core_site 2000 3000 FS DO 20 BY 1 STEP 500 0 ;
ROW row_2 core_site 2000 4000 N DO 20 BY 1 STEP 500 0 ;
ROW row_3 core_site 2000 5000 FS DO 20 BY 1 STEP 500 0 ;
ROW row_4 core_site 2000 6000 N DO 20 BY 1 STEP 500 0 ;
ROW row_5 core_site 2000 7000 FS DO 20 BY 1 STEP 500 0 ;
ROW row_6 core_site 2000 8000 N DO 20 BY 1 STEP 500 0 ;
ROW row_7 core_site 2000 9000 FS DO 20 BY 1 STEP 500 0 ;
ROW row_8 core_site 2000 10000 N DO 20 BY 1 STEP 500 0 ;
ROW row_9 core_site 2000 11000 FS DO 20 BY 1 STEP 500 0 ;
COMPONENTS 23 ;
    - u_capture_ram fakeram7_64x256 + PLACED ( 2000 2000 ) N ;
    - u_lane.sum_q_reg_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 8000 2000 ) N ;
    - u_lane.sum_q_reg_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 8000 3000 ) FS ;
    - u_lane.sum_q_reg_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 8000 4000 ) N ;
    - u_lane.sum_q_reg_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 8000 5000 ) FS ;
    - clkbuf_0_clk_core BUFx2_ASAP7_75t_R + PLACED ( 2000 8000 ) N ;
    - hold12 BUFx2_ASAP7_75t_R ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 2000 9000 ) FS ;
    - TAP_1 TAPCELL_ASAP7_75t_R + PLACED ( 11000 9000 ) FS ;
    - u_ctl.inv_0 INVx1_ASAP7_75t_SL + PLACED ( 6000 8000 ) N ;
    - u_ctl.inv_1 INVx1_ASAP7_75t_SL + PLACED ( 7000 8000 ) N ;
    - FILLER_0 FILLERxp5_ASAP7_75t_R + PLACED ( 2000 10000 ) N ;
    - FILLER_1 FILLERxp5_ASAP7_75t_R + PLACED ( 2500 10000 ) N ;
    - FILLER_2 FILLERxp5_ASAP7_75t_R + PLACED ( 3000 10000 ) N ;
    - FILLER_3 FILLERxp5_ASAP7_75t_R + PLACED ( 3500 10000 ) N ;
    - FILLER_4 FILLERxp5_ASAP7_75t_R + PLACED ( 4000 10000 ) N ;
    - FILLER_5 FILLERxp5_ASAP7_75t_R + PLACED ( 4500 10000 ) N ;
    - FILLER_6 FILLERxp5_ASAP7_75t_R + PLACED ( 5000 10000 ) N ;
    - FILLER_7 FILLERxp5_ASAP7_75t_R + PLACED ( 5500 10000 ) N ;
    - FILLER_8 FILLERxp5_ASAP7_75t_R + PLACED ( 6000 10000 ) N ;
    - FILLER_9 FILLERxp5_ASAP7_75t_R + PLACED ( 6500 10000 ) N ;
    - DECAP_0 DECAPx2_ASAP7_75t_R + PLACED ( 2000 11000 ) FS ;
    - DECAP_1 DECAPx2_ASAP7_75t_R + PLACED ( 4000 11000 ) FS ;
END COMPONENTS
END DESIGN
