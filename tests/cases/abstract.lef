VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO block
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 100.0 BY 50.0 ;
  PIN data_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.5 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 0.0 10.0 0.2 10.72 ;
    END
  END data_in
END block
END LIBRARY
