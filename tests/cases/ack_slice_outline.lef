VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO ack_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 124.000 BY 92.000 ;
  SYMMETRY X Y ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 61.980 0.000 62.004 0.200 ;
    END
  END clk
END ack_slice
END LIBRARY
