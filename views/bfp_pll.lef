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
    USE CLOCK ;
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

    # M5 is open only around the signal pins
    LAYER M5 ;
      RECT 0.000 0.000 30.000 23.712 ;
      RECT 0.000 23.712 11.376 24.000 ;
      RECT 11.472 23.712 11.856 24.000 ;
      RECT 11.952 23.712 12.336 24.000 ;
      RECT 12.432 23.712 12.816 24.000 ;
      RECT 12.912 23.712 13.296 24.000 ;
      RECT 13.392 23.712 13.776 24.000 ;
      RECT 13.872 23.712 14.256 24.000 ;
      RECT 14.352 23.712 14.736 24.000 ;
      RECT 14.832 23.712 15.696 24.000 ;
      RECT 15.792 23.712 16.656 24.000 ;
      RECT 16.752 23.712 17.616 24.000 ;
      RECT 17.712 23.712 18.576 24.000 ;
      RECT 18.672 23.712 30.000 24.000 ;
    LAYER M6 ;
      RECT 0.000 0.000 30.000 24.000 ;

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
