VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO rmap_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 129.000 BY 86.000 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 60.000 0.000 60.024 0.100 ;
    END
  END clk_core
END rmap_slice

END LIBRARY
