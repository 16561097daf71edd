# Hand-made abstract of vistula_cdr: a few pins on each side, the M7 straps and some obstructions
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO vistula_cdr
  FOREIGN vistula_cdr 0 0 ;
  CLASS BLOCK ;
  SIZE 209.196 BY 131.76 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.592 131.676 104.616 131.76 ;
    END
  END clk
  PIN edg_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.112 40.128 209.196 40.152 ;
    END
  END edg_data[0]
  PIN edg_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.112 40.944 209.196 40.968 ;
    END
  END edg_data[1]
  PIN edg_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.112 91.632 209.196 91.656 ;
    END
  END edg_ready
  PIN edg_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.112 90.816 209.196 90.84 ;
    END
  END edg_valid
  PIN paddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.88 131.676 50.904 131.76 ;
    END
  END paddr[0]
  PIN pclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.88 131.676 98.904 131.76 ;
    END
  END pclk
  PIN penable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.56 131.676 58.584 131.76 ;
    END
  END penable
  PIN prdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.72 131.676 54.744 131.76 ;
    END
  END prdata[0]
  PIN pready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.4 131.676 62.424 131.76 ;
    END
  END pready
  PIN presetn
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  66.24 131.676 66.264 131.76 ;
    END
  END presetn
  PIN psel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.64 131.676 56.664 131.76 ;
    END
  END psel
  PIN pslverr
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.32 131.676 64.344 131.76 ;
    END
  END pslverr
  PIN pwdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.8 131.676 52.824 131.76 ;
    END
  END pwdata[0]
  PIN pwrite
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.48 131.676 60.504 131.76 ;
    END
  END pwrite
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.6 131.676 105.624 131.76 ;
    END
  END rst_n
  PIN scan_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  110.4 131.676 110.424 131.76 ;
    END
  END scan_clk
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.584 0 121.608 0.084 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.76 0 5.784 0.084 ;
    END
  END scan_in[0]
  PIN scan_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.664 0 119.688 0.084 ;
    END
  END scan_mode
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7.68 0 7.704 0.084 ;
    END
  END scan_out[0]
  PIN smp_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.608 0.084 4.632 ;
    END
  END smp_data[0]
  PIN smp_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 5.424 0.084 5.448 ;
    END
  END smp_data[1]
  PIN smp_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 126.96 0.084 126.984 ;
    END
  END smp_ready
  PIN smp_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 126.144 0.084 126.168 ;
    END
  END smp_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  3.888 2.151 4.432 129.609 ;
        RECT  57.888 2.151 58.432 129.609 ;
        RECT  122.688 2.151 123.232 129.609 ;
        RECT  188.48 2.151 189.024 129.609 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT  14.688 2.151 15.232 129.609 ;
        RECT  68.688 2.151 69.232 129.609 ;
        RECT  133.488 2.151 134.032 129.609 ;
        RECT  198.288 2.151 198.832 129.609 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  2.16 2.16 207.036 129.6 ;
    LAYER M2 ;
     RECT  2.16 2.16 207.036 129.6 ;
    LAYER M4 ;
     RECT  0.5 3 208.7 128.7 ;
    LAYER M7 ;
     RECT  3.888 2.151 5.424 9.077 ;
     RECT  122.688 2.151 124.224 6.453 ;
     RECT  185.6 40.5 186.2 41.1 ;
  END
END vistula_cdr

END LIBRARY
