# ============================================================================
# notch_abstract.lef : bad abstract for the LEF check
# ============================================================================
# A 200 x 120 um L whose notch runs from (100, 60). The stock full-rectangle
# cover, a band-2 pin drawn on the notch's side of its edge and a supply strap
# reach into the notch, and one cover lies on TopMetal2. The check must report
# all four, and nothing for the west pin or the strap's part in the L.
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
  PIN rx1_dl_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0 20.06 0.72 20.26 ;
    END
  END rx1_dl_tvalid
  PIN rx2_ul_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 100 80.06 100.72 80.26 ;
    END
  END rx2_ul_tvalid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT 40 0 43.2 120 ;
        RECT 150 0 153.2 120 ;
    END
  END VDD
  OBS
    LAYER Metal2 ;
      RECT 0 0 200 120 ;
    LAYER TopMetal2 ;
      RECT 0 0 100 60 ;
  END
END grodno_pimc

END LIBRARY
