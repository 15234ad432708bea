# =============================================================================
# top_tile_scan.lef  Tile outline with clock and scan pins
# =============================================================================
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO mxu_tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN mxu_tile 0 0 ;
  SIZE 83.622 BY 56.111 ;
  SYMMETRY X Y ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 41.760 0.000 41.808 0.200 ;
    END
  END clk
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 10.000 0.000 10.048 0.200 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 11.000 0.000 11.048 0.200 ;
    END
  END scan_in[1]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 70.000 0.000 70.048 0.200 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 71.000 0.000 71.048 0.200 ;
    END
  END scan_out[1]
  OBS
    LAYER M5 ;
      RECT 0.540 0.000 83.082 55.500 ;
  END
END mxu_tile
END LIBRARY
