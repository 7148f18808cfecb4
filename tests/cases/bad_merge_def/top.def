VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tevel_ucm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 3 ;
    - u_bank_d0 ucm_bank + FIXED ( 1080 6000 ) N ;
    - u_bank_d8 ucm_bank + FIXED ( 1080 1080 ) FS ;
    - u_drv BUFx2_ASAP7_75t_R + PLACED ( 5000 4050 ) N ;
END COMPONENTS
PINS 5 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M7 ( -200 -4900 ) ( 200 4900 )
        + FIXED ( 8000 5000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 5000 ) N ;
    - in + NET in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 4000 ) N ;
    - out0 + NET out0 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 9958 7000 ) N ;
    - out1 + NET out1 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 9958 3000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M7 400 + SHAPE STRIPE ( 8000 100 ) ( * 9900 ) ;
END SPECIALNETS
NETS 5 ;
    - clk ( PIN clk ) ( u_bank_d0 clk ) ( u_bank_d8 clk ) + USE CLOCK
      + ROUTED M6 ( 42 5000 ) ( 1980 * )
      NEW M5 ( 1980 3738 ) ( * 6042 )
      NEW M4 ( 42 5000 ) VIA45 ;
    - d ( u_drv Y ) ( u_bank_d0 a ) ( u_bank_d8 a ) + USE SIGNAL
      + ROUTED M5 ( 1380 3600 ) ( * 6042 )
      NEW M4 ( 1380 4100 ) ( 5100 * ) ;
    - in ( PIN in ) ( u_drv A ) + USE SIGNAL
      + ROUTED M4 ( 42 4000 ) ( 5050 * ) ;
    - out0 ( u_bank_d0 y ) ( PIN out0 ) + USE SIGNAL
      + ROUTED M5 ( 2580 6042 ) ( * 7000 )
      NEW M4 ( 2580 7000 ) ( 9958 * ) ;
    - out1 ( u_bank_d8 y ) ( PIN out1 ) + USE SIGNAL
      + ROUTED M5 ( 2580 3738 ) ( * 3000 )
      NEW M4 ( 2580 3000 ) ( 9958 * ) ;
END NETS
END DESIGN
