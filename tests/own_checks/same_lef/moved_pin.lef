VERSION 5.8 ;
MACRO vcp_tile
  CLASS BLOCK ;
  SIZE 130.68 BY 65.34 ;
  PIN in_valid
    DIRECTION INPUT ;
    PORT
      LAYER M4 ;
        RECT 0.000 12.000 0.100 12.024 ;
    END
  END in_valid
  OBS
    LAYER M1 ;
      RECT 0 0 130.68 65.34 ;
  END
END vcp_tile
