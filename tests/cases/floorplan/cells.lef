VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

LAYER M4
  TYPE ROUTING ;
END M4
LAYER V4
  TYPE CUT ;
END V4
LAYER M5
  TYPE ROUTING ;
END M5
LAYER V5
  TYPE CUT ;
END V5
LAYER M6
  TYPE ROUTING ;
END M6
LAYER V6
  TYPE CUT ;
END V6
LAYER M7
  TYPE ROUTING ;
END M7

VIA VIA56 DEFAULT
  LAYER M5 ;
    RECT -0.012 -0.027 0.012 0.027 ;
  LAYER V5 ;
    RECT -0.012 -0.016 0.012 0.016 ;
  LAYER M6 ;
    RECT -0.023 -0.016 0.023 0.016 ;
END VIA56

VIA VIA67 DEFAULT
  LAYER M6 ;
    RECT -0.027 -0.016 0.027 0.016 ;
  LAYER V6 ;
    RECT -0.016 -0.016 0.016 0.016 ;
  LAYER M7 ;
    RECT -0.016 -0.027 0.016 0.027 ;
END VIA67

SITE core_site
  CLASS CORE ;
  SIZE 0.500 BY 1.000 ;
END core_site

MACRO TAPCELL_ASAP7_75t_R
  CLASS CORE WELLTAP ;
  SIZE 1.000 BY 1.000 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
  END VSS
END TAPCELL_ASAP7_75t_R

MACRO TIELOx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 1.000 BY 1.000 ;
  PIN L
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END L
END TIELOx1_ASAP7_75t_R

MACRO BUFx2_ASAP7_75t_R
  CLASS CORE ;
  SIZE 2.000 BY 1.000 ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END Y
END BUFx2_ASAP7_75t_R

MACRO INVx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 1.000 BY 1.000 ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END Y
END INVx1_ASAP7_75t_R

MACRO FAx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 10.000 BY 1.000 ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
  END A
  PIN B
    DIRECTION INPUT ;
    USE SIGNAL ;
  END B
  PIN CON
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END CON
END FAx1_ASAP7_75t_R

MACRO DFFHQNx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 3.000 BY 1.000 ;
  PIN CLK
    DIRECTION INPUT ;
    USE CLOCK ;
  END CLK
  PIN D
    DIRECTION INPUT ;
    USE SIGNAL ;
  END D
  PIN QN
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END QN
END DFFHQNx1_ASAP7_75t_R

MACRO SDFHx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 4.000 BY 1.000 ;
  PIN CLK
    DIRECTION INPUT ;
    USE CLOCK ;
  END CLK
  PIN D
    DIRECTION INPUT ;
    USE SIGNAL ;
  END D
  PIN SE
    DIRECTION INPUT ;
    USE SIGNAL ;
  END SE
  PIN SI
    DIRECTION INPUT ;
    USE SIGNAL ;
  END SI
  PIN QN
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END QN
END SDFHx1_ASAP7_75t_R

MACRO ICGx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 3.000 BY 1.000 ;
  PIN CLK
    DIRECTION INPUT ;
    USE CLOCK ;
  END CLK
  PIN ENA
    DIRECTION INPUT ;
    USE SIGNAL ;
  END ENA
  PIN SE
    DIRECTION INPUT ;
    USE SIGNAL ;
  END SE
  PIN GCLK
    DIRECTION OUTPUT ;
    USE CLOCK ;
  END GCLK
END ICGx1_ASAP7_75t_R

MACRO fakeram7_64x256
  CLASS BLOCK ;
  SIZE 7.000 BY 6.000 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 0.500 0.024 0.524 ;
    END
  END clk
  PIN we_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 1.000 0.024 1.024 ;
    END
  END we_in
  PIN wd_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 1.500 0.024 1.524 ;
    END
  END wd_in[0]
  PIN rd_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 2.000 0.024 2.024 ;
    END
  END rd_out[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M4 ;
        RECT 0.500 3.000 6.500 3.100 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M4 ;
        RECT 0.500 4.000 6.500 4.100 ;
    END
  END VSS
END fakeram7_64x256

MACRO fakeram7_128x64
  CLASS BLOCK ;
  SIZE 4.000 BY 5.000 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 0.500 0.024 0.524 ;
    END
  END clk
  PIN wd_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 1.000 0.024 1.024 ;
    END
  END wd_in[0]
  PIN rd_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 1.500 0.024 1.524 ;
    END
  END rd_out[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M4 ;
        RECT 0.500 3.000 3.500 3.100 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M4 ;
        RECT 0.500 4.000 3.500 4.100 ;
    END
  END VSS
END fakeram7_128x64

MACRO fakeregfile_128x64
  CLASS BLOCK ;
  SIZE 3.000 BY 6.000 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 0.500 0.024 0.524 ;
    END
  END clk
  PIN wd_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 1.000 0.024 1.024 ;
    END
  END wd_in[0]
  PIN rd_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 1.500 0.024 1.524 ;
    END
  END rd_out[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M4 ;
        RECT 0.500 3.000 2.500 3.100 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M4 ;
        RECT 0.500 4.000 2.500 4.100 ;
    END
  END VSS
END fakeregfile_128x64

END LIBRARY
