# Hand-made abstract of the tile for the faulty top floorplan
VERSION 5.8 ;
BUSBITCHARS "[]" ;
MACRO ucm_bank
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 28.080 BY 88.560 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 14.448 0.000 14.472 0.084 ;
    END
  END clk
  PIN scan_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 10.448 0.000 10.472 0.084 ;
    END
  END scan_in
  PIN scan_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 9.448 0.000 9.472 0.084 ;
    END
  END scan_out
END ucm_bank
END LIBRARY
