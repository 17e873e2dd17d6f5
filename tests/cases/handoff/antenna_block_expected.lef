# Abstract of the antenna self-test block, as a writer that leaves antenna data out
# antenna data completed by scripts/lef_antenna.py from the routed DEF of antenna_block (2 pins)
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO antenna_block
  FOREIGN antenna_block 0 0 ;
  CLASS BLOCK ;
  SIZE 100 BY 100 ;
  PIN in_a
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.983600 LAYER Metal3 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 40 0.72 40.2 ;
    END
  END in_a
  PIN out_q
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.700000 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  60 0 60.2 0.72 ;
    END
  END out_q
  PIN out_y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.241800 LAYER Metal2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  50 0 50.2 0.72 ;
    END
  END out_y
  PIN test_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 60 0.72 60.2 ;
    END
  END test_in
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  10 2 14 98 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  30 2 34 98 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 100 100 ;
  END
END antenna_block
END LIBRARY
