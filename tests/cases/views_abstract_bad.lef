VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO aqe_top
  FOREIGN aqe_top 0 0 ;
  CLASS BLOCK ;
  SIZE 325.08 BY 232.2 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT 9.536 2.151 10.08 230.049 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 4.416 2.151 4.96 230.049 ;
    END
  END VSS
  PIN cmd_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 0 58.302 0.084 58.326 ;
    END
  END cmd_valid
  PIN hw_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 60.462 0.084 60.486 ;
    END
  END hw_valid
  PIN db_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 194.964 170.052 195.048 170.076 ;
    END
  END db_ready
  PIN db_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 230.052 150.846 230.076 150.93 ;
    END
  END db_ready
  OBS
    LAYER M1 ;
      RECT 0 0 195.048 232.2 ;
      RECT 195.048 0 325.08 150.93 ;
    LAYER M2 ;
      RECT 0 0 195.048 232.2 ;
      RECT 195.048 0 325.08 150.93 ;
    LAYER M3 ;
      RECT 0 0 195.048 232.2 ;
      RECT 195.048 0 325.08 150.93 ;
    LAYER M4 ;
      RECT 0 0 325.08 232.2 ;
    LAYER M5 ;
      RECT 0 0 195.048 232.2 ;
    LAYER M6 ;
      RECT 0 0 195.048 232.2 ;
      RECT 195.048 0 325.08 150.93 ;
    LAYER M7 ;
      RECT 0 0 195.048 232.2 ;
      RECT 195.048 0 325.08 150.93 ;
    LAYER M8 ;
      RECT 0 0 195.048 232.2 ;
      RECT 195.048 0 325.08 150.93 ;
  END
END aqe_top

END LIBRARY
