VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ucm_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2160 2700 ) ;
COMPONENTS 3 ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 216 270 ) N ;
    - r1 DFFHQNx1_ASAP7_75t_R + PLACED ( 540 540 ) FS ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 432 270 ) N ;
END COMPONENTS
PINS 4 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M5 ( -60 -1300 ) ( 60 1300 )
        + FIXED ( 1800 1350 ) N ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 300 42 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 900 42 ) N ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 1500 42 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M5 120 + SHAPE STRIPE ( 1800 50 ) ( * 2650 ) ;
END SPECIALNETS
NETS 4 ;
    - a ( PIN a ) ( u_inv A ) + USE SIGNAL
      + ROUTED M5 ( 300 42 ) ( * 400 )
      NEW M4 ( 300 400 ) ( 260 * ) ;
    - clk ( PIN clk ) ( r1 CLK ) + USE CLOCK
      + ROUTED M5 ( 900 42 ) ( * 700 ) ;
    - n1 ( u_inv Y ) ( r1 D ) + USE SIGNAL
      + ROUTED M2 ( 330 400 ) ( 700 * )
      NEW M2 ( 700 400 ) VIA23 ;
    - y ( r1 QN ) ( PIN y ) + USE SIGNAL
      + ROUTED M3 ( 1400 500 ) ( * 200 )
      NEW M4 ( 1400 200 ) ( 1500 * )
      NEW M5 ( 1500 200 ) ( * 42 ) ;
END NETS
END DESIGN
