VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO bobwhite_cdr
  CLASS BLOCK ;
  SIZE 140.184 BY 95.04 ;
  PIN sclk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT  0 47.508 0.084 47.532 ;
    END
  END sclk
  PIN rec_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  140.1 40.308 140.184 40.332 ;
    END
  END rec_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  5.36 2.151 7.36 92.889 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M8 ;
        RECT  2.16 4.2 138.0 6.2 ;
    END
    PORT
      LAYER M9 ;
        RECT  8.36 2.151 10.36 92.889 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 140.184 95.04 ;
    LAYER M2 ;
     RECT  0 0 140.184 95.04 ;
    LAYER M3 ;
     RECT  0 0 140.184 95.04 ;
    LAYER M4 ;
     RECT  0 0 140.184 95.04 ;
    LAYER M5 ;
     RECT  0 0 140.184 95.04 ;
    LAYER M6 ;
     RECT  0 0 140.184 95.04 ;
  END
END bobwhite_cdr

END LIBRARY
