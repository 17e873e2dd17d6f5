# Small hard block for the antenna self-test
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO antenna_part
  CLASS BLOCK ;
  SIZE 20 BY 20 ;
  PIN d
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.500000 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  5 19.28 5.2 20 ;
    END
  END d
  PIN q
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.700000 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  5 0 5.2 0.72 ;
    END
  END q
END antenna_part
END LIBRARY
