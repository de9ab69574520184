VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO tile
  FOREIGN tile 0 0 ;
  CLASS BLOCK ;
  SIZE 30 BY 30 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 12.000 0.084 12.024 ;
    END
  END clk
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 25.008 0.084 25.032 ;
    END
  END a
  PIN spare
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.000 0 15.024 0.084 ;
    END
  END spare
  PIN tied
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.016 0 20.040 0.084 ;
    END
  END tied
  PIN y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  29.916 15.000 30 15.024 ;
    END
  END y
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT  12.000 0 12.120 0.024 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
        RECT  13.000 0 13.120 0.024 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 30 20 ;
     RECT  10 20 30 30 ;
    LAYER M4 ;
     RECT  0 0 30 20 ;
     RECT  10 20 30 30 ;
    LAYER M7 ;
     RECT  0 0 30 20 ;
     RECT  10 20 30 30 ;
  END
END tile
END LIBRARY
