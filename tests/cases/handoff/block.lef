VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MACRO handoff_block
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN handoff_block 0 0 ;
  SIZE 100 BY 80 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER Metal2 ;
        RECT 0 10 1 11 ;
    END
  END clk
  PIN d
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 0 20 1 21 ;
    END
  END d
  PIN q
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 99 20 100 21 ;
    END
  END q
  OBS
    LAYER Metal1 ;
      RECT 0 0 100 80 ;
  END
END handoff_block

END LIBRARY
