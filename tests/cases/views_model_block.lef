# ============================================================================
# views_model_block.lef : abstract of the two-flop model case
# ============================================================================
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO grodno_pimc
  FOREIGN grodno_pimc 0 0 ;
  CLASS BLOCK ;
  SIZE 200 BY 120 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 60.86 0 61.06 0.72 ;
    END
  END clk
  PIN ring_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 60.86 119.28 61.06 120 ;
    END
  END ring_clk
  PIN rx1_dl_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0 20.06 0.72 20.26 ;
    END
  END rx1_dl_tvalid
  PIN out1_dl_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 80.86 0 81.06 0.72 ;
    END
  END out1_dl_tvalid
  PIN ring_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 40.86 119.28 41.06 120 ;
    END
  END ring_in_valid
  PIN ring_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 20.86 119.28 21.06 120 ;
    END
  END ring_out_valid
  OBS
    LAYER Metal1 ;
      RECT 0 0 200 120 ;
  END
END grodno_pimc
END LIBRARY
