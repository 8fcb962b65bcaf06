VERSION 5.8 ;
SITE core_site
  CLASS CORE ;
  SIZE 0.500 BY 1.000 ;
END core_site
MACRO BUFx2_ASAP7_75t_R
  CLASS CORE ;
  SIZE 2.000 BY 1.000 ;
END BUFx2_ASAP7_75t_R
MACRO INVx1_ASAP7_75t_SL
  CLASS CORE ;
  SIZE 1.000 BY 1.000 ;
END INVx1_ASAP7_75t_SL
MACRO DFFHQNx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 4.000 BY 1.000 ;
END DFFHQNx1_ASAP7_75t_R
MACRO TAPCELL_ASAP7_75t_R
  CLASS CORE WELLTAP ;
  SIZE 1.000 BY 1.000 ;
END TAPCELL_ASAP7_75t_R
MACRO FILLERxp5_ASAP7_75t_R
  CLASS CORE SPACER ;
  SIZE 0.500 BY 1.000 ;
END FILLERxp5_ASAP7_75t_R
MACRO DECAPx2_ASAP7_75t_R
  CLASS CORE SPACER ;
  SIZE 2.000 BY 1.000 ;
END DECAPx2_ASAP7_75t_R
MACRO fakeram7_64x256
  CLASS BLOCK ;
  SIZE 6.000 BY 5.000 ;
END fakeram7_64x256
MACRO lpm_band
  CLASS BLOCK ;
  SIZE 100.000 BY 90.000 ;
END lpm_band
END LIBRARY
