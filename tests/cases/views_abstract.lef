# ============================================================================
# views_abstract.lef : small L abstract for the view check cases
# ============================================================================
# A 200 x 120 um L whose notch runs from (100, 60), with one signal pin on
# each edge and two TopMetal1 straps per supply. The abstract is sound. The
# pin order and GDS cases each disagree with it.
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
  PIN out1_dl_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 80.86 0 81.06 0.72 ;
    END
  END out1_dl_tvalid
  PIN rx1_dl_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0 20.06 0.72 20.26 ;
    END
  END rx1_dl_tvalid
  PIN ring_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 40.86 119.28 41.06 120 ;
    END
  END ring_in_valid
  PIN rx2_dl_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 140.86 59.28 141.06 60 ;
    END
  END rx2_dl_tvalid
  PIN rx2_ul_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 99.28 80.06 100 80.26 ;
    END
  END rx2_ul_tvalid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT 40 0 43.2 120 ;
        RECT 150 0 153.2 58.36 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT 20 0 23.2 120 ;
        RECT 170 0 173.2 58.36 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
      RECT 0 0 200 60 ;
      RECT 0 60 100 120 ;
  END
END grodno_pimc
END LIBRARY
