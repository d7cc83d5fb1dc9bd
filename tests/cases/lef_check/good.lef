VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO dpfe
  FOREIGN dpfe 0 0 ;
  CLASS BLOCK ;
  SIZE 10.24 BY 5.12 ;
  PIN sen_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 2.388 0.192 2.412 ;
    END
  END sen_valid
  PIN img_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 10.048 2.388 10.24 2.412 ;
    END
  END img_valid
  PIN pix_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 5.1 0 5.124 0.192 ;
    END
  END pix_clk
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT 2 1.071 3.6 4.049 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT 6 1.071 7.6 4.57 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0 0 10.24 5.12 ;
    LAYER M2 ;
      RECT 0 0 10.24 5.12 ;
    LAYER M3 ;
      RECT 0 0 10.24 5.12 ;
    LAYER M8 ;
      RECT 0 0 10.24 5.12 ;
    LAYER M4 ;
      RECT 0 0 10.24 2.316 ;
      RECT 0 2.484 10.24 5.12 ;
      RECT 0.264 2.316 9.976 2.484 ;
    LAYER M5 ;
      RECT 0 0 5.028 5.12 ;
      RECT 5.028 0.264 5.196 5.12 ;
      RECT 5.196 0 10.24 5.12 ;
    LAYER M6 ;
      RECT 0 0.104 10.24 0.184 ;
      RECT 0 0.36 10.24 0.44 ;
      RECT 0 0.616 10.24 0.696 ;
      RECT 0 0.872 10.24 0.952 ;
      RECT 0 1.128 10.24 1.208 ;
      RECT 0 1.384 10.24 1.464 ;
      RECT 0 1.64 10.24 1.72 ;
      RECT 0 1.896 10.24 1.976 ;
      RECT 0 2.152 10.24 2.232 ;
      RECT 0 2.408 10.24 2.488 ;
      RECT 0 2.664 10.24 2.744 ;
      RECT 0 2.92 10.24 3 ;
      RECT 0 3.176 10.24 3.256 ;
      RECT 0 3.432 10.24 3.512 ;
      RECT 0 3.688 10.24 3.768 ;
      RECT 0 3.944 10.24 4.024 ;
      RECT 0 4.2 10.24 4.28 ;
      RECT 0 4.456 10.24 4.536 ;
      RECT 0 4.712 10.24 4.792 ;
      RECT 0 4.968 10.24 5.12 ;
    LAYER M7 ;
      RECT 0.104 0 0.184 5.12 ;
      RECT 0.36 0 0.44 5.12 ;
      RECT 0.616 0 0.696 5.12 ;
      RECT 0.872 0 0.952 5.12 ;
      RECT 1.128 0 1.208 5.12 ;
      RECT 1.384 0 1.464 5.12 ;
      RECT 1.64 0 1.72 5.12 ;
      RECT 1.896 0 1.976 5.12 ;
      RECT 2.152 0 2.232 5.12 ;
      RECT 2.408 0 2.488 5.12 ;
      RECT 2.664 0 2.744 5.12 ;
      RECT 2.92 0 3 5.12 ;
      RECT 3.176 0 3.256 5.12 ;
      RECT 3.432 0 3.512 5.12 ;
      RECT 3.688 0 3.768 5.12 ;
      RECT 3.944 0 4.024 5.12 ;
      RECT 4.2 0 4.28 5.12 ;
      RECT 4.456 0 4.536 5.12 ;
      RECT 4.712 0 4.792 5.12 ;
      RECT 4.968 0 5.048 5.12 ;
      RECT 5.224 0 5.304 5.12 ;
      RECT 5.48 0 5.56 5.12 ;
      RECT 5.736 0 5.816 5.12 ;
      RECT 5.992 0 6.072 5.12 ;
      RECT 6.248 0 6.328 5.12 ;
      RECT 6.504 0 6.584 5.12 ;
      RECT 6.76 0 6.84 5.12 ;
      RECT 7.016 0 7.096 5.12 ;
      RECT 7.272 0 7.352 5.12 ;
      RECT 7.528 0 7.608 5.12 ;
      RECT 7.784 0 7.864 5.12 ;
      RECT 8.04 0 8.12 5.12 ;
      RECT 8.296 0 8.376 5.12 ;
      RECT 8.552 0 8.632 5.12 ;
      RECT 8.808 0 8.888 5.12 ;
      RECT 9.064 0 9.144 5.12 ;
      RECT 9.32 0 9.4 5.12 ;
      RECT 9.576 0 9.656 5.12 ;
      RECT 9.832 0 9.912 5.12 ;
      RECT 10.088 0 10.24 5.12 ;
    LAYER M9 ;
      RECT 0 0 1 5.12 ;
      RECT 4.6 0 5 5.12 ;
      RECT 8.6 0 10.24 5.12 ;
  END
END dpfe
END LIBRARY
