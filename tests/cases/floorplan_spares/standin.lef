# Placed logic of the floorplan check's spare-cell cases, in one large cell
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO LOGIC_STANDIN
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 7.02 BY 5.4 ;
  SYMMETRY X Y ;
  SITE asap7sc7p5t ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M1 ;
        RECT 0.072 0.054 0.126 0.216 ;
    END
  END A
  PIN Y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M1 ;
        RECT 6.894 0.054 6.948 0.216 ;
    END
  END Y
END LOGIC_STANDIN

END LIBRARY
