# A small lpm_band placement that meets every floorplan and scan target
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lpm_band ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 20000 ) ;
ROW ROW_0 core_site 1000 1000 N DO 56 BY 1 STEP 500 0 ;
ROW ROW_1 core_site 1000 2000 FS DO 56 BY 1 STEP 500 0 ;
ROW ROW_2 core_site 1000 3000 N DO 56 BY 1 STEP 500 0 ;
ROW ROW_3 core_site 1000 4000 FS DO 56 BY 1 STEP 500 0 ;
ROW ROW_4 core_site 1000 5000 N DO 56 BY 1 STEP 500 0 ;
ROW ROW_5 core_site 1000 6000 FS DO 56 BY 1 STEP 500 0 ;
ROW ROW_6 core_site 1000 7000 N DO 56 BY 1 STEP 500 0 ;
ROW ROW_7 core_site 1000 8000 FS DO 56 BY 1 STEP 500 0 ;
ROW ROW_8 core_site 1000 9000 N DO 56 BY 1 STEP 500 0 ;
ROW ROW_9 core_site 1000 10000 FS DO 56 BY 1 STEP 500 0 ;
ROW ROW_10 core_site 1000 11000 N DO 56 BY 1 STEP 500 0 ;
ROW ROW_11 core_site 1000 12000 FS DO 56 BY 1 STEP 500 0 ;
ROW ROW_12 core_site 1000 13000 N DO 56 BY 1 STEP 500 0 ;
ROW ROW_13 core_site 1000 14000 FS DO 56 BY 1 STEP 500 0 ;
ROW ROW_14 core_site 1000 15000 N DO 56 BY 1 STEP 500 0 ;
ROW ROW_15 core_site 1000 16000 FS DO 56 BY 1 STEP 500 0 ;
ROW ROW_16 core_site 1000 17000 N DO 56 BY 1 STEP 500 0 ;
ROW ROW_17 core_site 1000 18000 FS DO 56 BY 1 STEP 500 0 ;
COMPONENTS 31 ;
    - u_capture_ram.u_ram fakeram7_64x256 + FIXED ( 1000 1000 ) FN ;
    - u_partner_ram.u_ram fakeram7_128x64 + FIXED ( 14000 1000 ) N ;
    - g_lane\[0\].u_bank.u_ram fakeregfile_128x64 + FIXED ( 18000 1000 ) FN ;
    - g_lane\[1\].u_bank.u_ram fakeregfile_128x64 + FIXED ( 26000 1000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 1000 9000 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 28000 9000 ) N ;
    - TAP_2 TAPCELL_ASAP7_75t_R + FIXED ( 8000 3000 ) N ;
    - u_lane.adder_0 FAx1_ASAP7_75t_R + PLACED ( 2000 10000 ) FS ;
    - u_lane.adder_1 FAx1_ASAP7_75t_R + PLACED ( 2000 11000 ) N ;
    - u_lane.adder_2 FAx1_ASAP7_75t_R + PLACED ( 2000 12000 ) FS ;
    - u_lane.adder_3 FAx1_ASAP7_75t_R + PLACED ( 2000 13000 ) N ;
    - u_lane.adder_4 FAx1_ASAP7_75t_R + PLACED ( 2000 14000 ) FS ;
    - u_lane.adder_5 FAx1_ASAP7_75t_R + PLACED ( 2000 15000 ) N ;
    - u_lane.adder_6 FAx1_ASAP7_75t_R + PLACED ( 15000 10000 ) FS ;
    - u_lane.adder_7 FAx1_ASAP7_75t_R + PLACED ( 15000 11000 ) N ;
    - u_lane.adder_8 FAx1_ASAP7_75t_R + PLACED ( 15000 12000 ) FS ;
    - u_lane.adder_9 FAx1_ASAP7_75t_R + PLACED ( 15000 13000 ) N ;
    - u_lane.adder_10 FAx1_ASAP7_75t_R + PLACED ( 15000 14000 ) FS ;
    - u_lane.adder_11 FAx1_ASAP7_75t_R + PLACED ( 15000 15000 ) N ;
    - u_ctl.busy_q SDFHx1_ASAP7_75t_R + PLACED ( 2000 17000 ) N ;
    - u_lane.sum_q_0 SDFHx1_ASAP7_75t_R + PLACED ( 8000 17000 ) N ;
    - u_ro.data_q_0 SDFHx1_ASAP7_75t_R + PLACED ( 14000 17000 ) N ;
    - u_lane.u_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 20000 17000 ) N ;
    - input1 BUFx2_ASAP7_75t_R + PLACED ( 10000 18000 ) FS ;
    - output1 BUFx2_ASAP7_75t_R + PLACED ( 16000 18000 ) FS ;
    - scan_enable_l0_0 BUFx2_ASAP7_75t_R + PLACED ( 22000 18000 ) FS ;
    - u_ctl.inv_0 INVx1_ASAP7_75t_R + PLACED ( 24000 16000 ) FS ;
    - u_ctl.inv_1 INVx1_ASAP7_75t_R + PLACED ( 26000 16000 ) FS ;
    - u_ctl.inv_2 INVx1_ASAP7_75t_R + PLACED ( 25000 17000 ) N ;
    - spare_c00_tielo_0 TIELOx1_ASAP7_75t_R + FIXED ( 20000 16000 ) N ;
    - spare_c00_sdfhx1_0 SDFHx1_ASAP7_75t_R + FIXED ( 21000 16000 ) N ;
END COMPONENTS
PINS 9 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -14000 -144 ) ( 14000 144 )
        + FIXED ( 15000 12000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -14000 -144 ) ( 14000 144 )
        + FIXED ( 15000 14000 ) N ;
    - bc_valid + NET bc_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 5000 19958 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 12000 19958 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 15000 19958 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 16000 19958 ) N ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 17000 19958 ) N ;
    - scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 18000 19958 ) N ;
    - ro_data[0] + NET ro_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 25000 19958 ) N ;
END PINS
BLOCKAGES 4 ;
    - PLACEMENT + SOFT RECT ( 9000 1000 ) ( 10000 7000 ) ;
    - PLACEMENT + SOFT RECT ( 12000 1000 ) ( 13000 6000 ) ;
    - PLACEMENT + SOFT RECT ( 22000 1000 ) ( 23000 7000 ) ;
    - PLACEMENT + SOFT RECT ( 24000 1000 ) ( 25000 7000 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1000 1000 ) ( 29000 1000 )
      NEW M5 120 + SHAPE STRIPE ( 5000 8000 ) ( 5000 19000 )
      NEW M6 288 + SHAPE STRIPE ( 1000 12000 ) ( 29000 12000 )
      NEW M5 0 + SHAPE STRIPE ( 5000 12000 ) VIA56 ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1000 2000 ) ( 29000 2000 )
      NEW M5 120 + SHAPE STRIPE ( 6000 8000 ) ( 6000 19000 )
      NEW M6 288 + SHAPE STRIPE ( 1000 14000 ) ( 29000 14000 )
      NEW M5 0 + SHAPE STRIPE ( 6000 14000 ) VIA56 ;
END SPECIALNETS
NETS 16 ;
    - clk_core ( PIN clk_core ) ( u_ctl.busy_q CLK ) ( u_lane.sum_q_0 CLK ) ( u_ro.data_q_0 CLK )
      ( u_lane.u_gate.u_icg CLK ) ( u_capture_ram.u_ram clk ) ( u_partner_ram.u_ram clk ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( u_lane.sum_q_0 D ) + USE SIGNAL ;
    - bc_valid ( PIN bc_valid ) ( u_lane.u_gate.u_icg ENA ) ( u_ctl.busy_q D ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( input1 A ) + USE SIGNAL ;
    - net1 ( input1 Y ) ( u_ctl.busy_q SI ) + USE SIGNAL ;
    - u_ctl.busy ( u_ctl.busy_q QN ) ( u_lane.sum_q_0 SI ) ( u_ctl.inv_2 A ) + USE SIGNAL ;
    - u_ctl.busy_n ( u_ctl.inv_2 Y ) ( u_ro.data_q_0 D ) + USE SIGNAL ;
    - u_lane.sum ( u_lane.sum_q_0 QN ) ( u_ctl.inv_0 A ) + USE SIGNAL ;
    - u_lane.sum_n ( u_ctl.inv_0 Y ) ( u_ctl.inv_1 A ) + USE SIGNAL ;
    - u_lane.sum_p ( u_ctl.inv_1 Y ) ( u_ro.data_q_0 SI ) ( u_lane.adder_0 A ) + USE SIGNAL ;
    - u_ro.data ( u_ro.data_q_0 QN ) ( output1 A ) + USE SIGNAL ;
    - scan_out ( output1 Y ) ( PIN scan_out ) + USE SIGNAL ;
    - ro_data[0] ( u_lane.adder_0 CON ) ( PIN ro_data[0] ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( scan_enable_l0_0 A ) + USE SIGNAL ;
    - scan_enable_l0_0 ( scan_enable_l0_0 Y ) ( u_ctl.busy_q SE ) ( u_lane.sum_q_0 SE ) ( u_ro.data_q_0 SE )
      ( u_lane.u_gate.u_icg SE ) + USE SIGNAL ;
    - spare_c00_tielo_net_0 ( spare_c00_tielo_0 L ) ( spare_c00_sdfhx1_0 CLK ) ( spare_c00_sdfhx1_0 D ) ( spare_c00_sdfhx1_0 SE ) ( spare_c00_sdfhx1_0 SI ) + USE SIGNAL ;
END NETS
END DESIGN
