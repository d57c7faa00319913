# written by the abstract writer, release A
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO laburnum_ser
  FOREIGN laburnum_ser 0 0 ;
  CLASS BLOCK ;
  SIZE 371.52 BY 92.88 ;
  PIN m_axi_rvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  205.056 92.64 205.08 92.88 ;
    END
  END m_axi_rvalid
  PIN out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  244.752 0 244.776 0.24 ;
    END
  END out_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  358.16 2.151 359.76 90.729 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  0 0 371.52 92.88 ;
    LAYER M9 ;
     RECT  0 0 371.52 92.88 ;
  END
END laburnum_ser
END LIBRARY
