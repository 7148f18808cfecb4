VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
NETS 3 ;
    - clk ( PIN clk ) ( r1 CLK ) ( r2 CLK ) + USE CLOCK
      + ROUTED M4 ( 100 240 ) ( 900 * ) ;
    - d1 ( r1 QN ) ( r2 D ) + USE SIGNAL
      + ROUTED M2 ( 100 300 ) ( 500 * ) ;
    - d2 ( r2 QN ) ( PIN q ) + USE SIGNAL
      + ROUTED M5 ( 500 300 ) ( * 800 ) ;
END NETS
END DESIGN
