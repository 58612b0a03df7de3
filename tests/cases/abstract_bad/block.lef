VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO strip
  FOREIGN strip 0 0 ;
  CLASS BLOCK ;
  SIZE 20.16 BY 15.12 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 2.42 0.72 2.62 ;
    END
  END a
  PIN b[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 5.36 0.72 5.56 ;
    END
  END b[0]
  PIN y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  19.44 5.36 20.16 5.56 ;
    END
  END y
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER Metal5 ;
        RECT  3.9 0.67 6.1 10.67 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER Metal5 ;
        RECT  13.9 0.67 16.1 10.67 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 20.16 15.12 ;
    LAYER Metal3 ;
     RECT  0 0 20.16 15.12 ;
    LAYER Metal5 ;
     RECT  0 0 20.16 15.12 ;
  END
END strip

END LIBRARY
