VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO tiny_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN tiny_slice 0 0 ;
  SIZE 10.8 BY 7.2 ;
  SYMMETRY X Y ;
  SITE asap7sc7p5t ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 3.588 0.084 3.612 ;
    END
  END clk
  PIN data_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 1.428 0.084 1.452 ;
    END
  END data_in[0]
  PIN data_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.004 0.084 2.028 ;
    END
  END data_in[1]
  PIN data_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  10.716 2.868 10.8 2.892 ;
    END
  END data_out
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  2.0 0.5 4.0 6.7 ;
        RECT  6.8 0.5 8.8 6.7 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  4.4 0.5 6.4 6.7 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 10.8 7.2 ;
    LAYER M4 ;
     RECT  0 0 10.8 7.2 ;
  END
END tiny_slice
END LIBRARY
