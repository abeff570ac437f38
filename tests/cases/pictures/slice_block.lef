VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO rmc_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 50 BY 50 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
  END clk
END rmc_slice

END LIBRARY
