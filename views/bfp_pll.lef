# Ditchling-BFP PLL abstract, written from the block's size and pin plan
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO bfp_pll
  CLASS BLOCK ;
  FOREIGN bfp_pll 0 0 ;
  ORIGIN 0 0 ;
  SIZE 30.000 BY 24.000 ;
  SYMMETRY X Y ;

  # The kit's LEFs carry no antenna data. The gate area is that of an eight-fin
  # input stage and the diffusion area that of a x12 driver.
  PIN ref_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    ANTENNAGATEAREA 0.012 LAYER M5 ;
    PORT
      LAYER M5 ;
        RECT 15.732 23.760 15.756 24.000 ;
    END
  END ref_clk
  PIN byp_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    ANTENNAGATEAREA 0.012 LAYER M5 ;
    PORT
      LAYER M5 ;
        RECT 17.652 23.760 17.676 24.000 ;
    END
  END byp_clk
  PIN bypass
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.012 LAYER M5 ;
    PORT
      LAYER M5 ;
        RECT 18.612 23.760 18.636 24.000 ;
    END
  END bypass
  PIN enable
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.012 LAYER M5 ;
    PORT
      LAYER M5 ;
        RECT 14.292 23.760 14.316 24.000 ;
    END
  END enable
  PIN bandwidth[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.012 LAYER M5 ;
    PORT
      LAYER M5 ;
        RECT 13.332 23.760 13.356 24.000 ;
    END
  END bandwidth[1]
  PIN bandwidth[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.012 LAYER M5 ;
    PORT
      LAYER M5 ;
        RECT 13.812 23.760 13.836 24.000 ;
    END
  END bandwidth[0]
  PIN trim[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.012 LAYER M5 ;
    PORT
      LAYER M5 ;
        RECT 11.412 23.760 11.436 24.000 ;
    END
  END trim[3]
  PIN trim[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.012 LAYER M5 ;
    PORT
      LAYER M5 ;
        RECT 11.892 23.760 11.916 24.000 ;
    END
  END trim[2]
  PIN trim[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.012 LAYER M5 ;
    PORT
      LAYER M5 ;
        RECT 12.372 23.760 12.396 24.000 ;
    END
  END trim[1]
  PIN trim[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.012 LAYER M5 ;
    PORT
      LAYER M5 ;
        RECT 12.852 23.760 12.876 24.000 ;
    END
  END trim[0]
  PIN clk_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.032 LAYER M5 ;
    PORT
      LAYER M5 ;
        RECT 16.692 23.760 16.716 24.000 ;
    END
  END clk_out
  PIN lock
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.032 LAYER M5 ;
    PORT
      LAYER M5 ;
        RECT 14.772 23.760 14.796 24.000 ;
    END
  END lock

  # supply stripes, reached from the M8 straps above
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT 2.256 0.000 2.800 24.000 ;
        RECT 12.240 0.000 12.784 24.000 ;
        RECT 22.224 0.000 22.768 24.000 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT 7.248 0.000 7.792 24.000 ;
        RECT 17.232 0.000 17.776 24.000 ;
        RECT 27.216 0.000 27.760 24.000 ;
    END
  END VSS

  OBS
    LAYER M1 ;
      RECT 0.000 0.000 30.000 24.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 30.000 24.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 30.000 24.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 30.000 24.000 ;

    # M5 is open around the signal pins, 96 nm on each side and 72 nm below them (the
    # spacing to wide metal)
    LAYER M5 ;
      RECT 0.000 0.000 30.000 23.688 ;
      RECT 0.000 23.688 11.316 24.000 ;
      RECT 11.532 23.688 11.796 24.000 ;
      RECT 12.012 23.688 12.276 24.000 ;
      RECT 12.492 23.688 12.756 24.000 ;
      RECT 12.972 23.688 13.236 24.000 ;
      RECT 13.452 23.688 13.716 24.000 ;
      RECT 13.932 23.688 14.196 24.000 ;
      RECT 14.412 23.688 14.676 24.000 ;
      RECT 14.892 23.688 15.636 24.000 ;
      RECT 15.852 23.688 16.596 24.000 ;
      RECT 16.812 23.688 17.556 24.000 ;
      RECT 17.772 23.688 18.516 24.000 ;
      RECT 18.732 23.688 30.000 24.000 ;
    # M6 is open in a band above the signal pins, reaching 0.2 um past the outer ones, for the
    # router's via access
    LAYER M6 ;
      RECT 0.000 0.000 30.000 23.712 ;
      RECT 0.000 23.712 11.224 24.000 ;
      RECT 18.824 23.712 30.000 24.000 ;

    # M7 is open only over the supply stripes, with one spacing on each side
    LAYER M7 ;
      RECT 0.000 0.000 2.224 24.000 ;
      RECT 2.832 0.000 7.216 24.000 ;
      RECT 7.824 0.000 12.208 24.000 ;
      RECT 12.816 0.000 17.200 24.000 ;
      RECT 17.808 0.000 22.192 24.000 ;
      RECT 22.800 0.000 27.184 24.000 ;
      RECT 27.792 0.000 30.000 24.000 ;
  END
END bfp_pll

END LIBRARY
