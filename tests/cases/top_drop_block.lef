VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO drop_block
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 8 BY 6 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  0.5 2.856 7.5 3.144 ;
    END
  END VDD
END drop_block
END LIBRARY
