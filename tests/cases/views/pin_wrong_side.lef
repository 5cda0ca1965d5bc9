# dfa_engine abstract with s_axis_tvalid on the north edge and no obstruction on M3
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO dfa_engine
  FOREIGN dfa_engine 0 0 ;
  CLASS BLOCK ;
  SIZE 203.04 BY 146.88 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.52 146.48 101.544 146.88 ;
    END
  END clk
  PIN m_axis_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 90.688 0.069 90.72 ;
    END
  END m_axis_tvalid
  PIN mem_req_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  202.971 70.56 203.04 70.584 ;
    END
  END mem_req_valid
  PIN s_axis_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.048 146.796 60.072 146.88 ;
    END
  END s_axis_tvalid
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  5.36 2.151 6.96 144.729 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  11.61 2.151 13.21 144.729 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  0 1.111 203.04 146.88 ;
    LAYER M2 ;
     RECT  0 1.111 203.04 146.88 ;
    LAYER M4 ;
     RECT  0 1.111 203.04 146.88 ;
    LAYER M5 ;
     RECT  0 1.111 203.04 146.88 ;
    LAYER M6 ;
     RECT  0 1.111 203.04 146.88 ;
    LAYER M7 ;
     RECT  0 1.111 203.04 146.88 ;
    LAYER M8 ;
     RECT  0 1.111 203.04 146.88 ;
    LAYER M9 ;
     RECT  0 1.111 203.04 146.88 ;
  END
END dfa_engine

END LIBRARY
