VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO dsl_partition
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 400 BY 300 ;
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 10.46 299.28 10.66 300 ;
    END
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 12.86 299.28 13.06 300 ;
    END
  END scan_out[0]
END dsl_partition

END LIBRARY
