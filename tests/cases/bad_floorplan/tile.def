# Hand-made tile floorplan with known faults, for check_floorplan.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ucm_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 28080 88560 ) ;
ROW ROW_0 asap7sc7p5t 216 270 N DO 512 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 216 540 FS DO 512 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 216 88020 FS DO 512 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - u_sram.u_memory fakeram_256x128 + FIXED ( 11136 4272 ) FN ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 216 270 ) N ;
    - request_valid SDFHx1_ASAP7_75t_R + PLACED ( 2160 540 ) FS ;
    - request_op_0 SDFHx1_ASAP7_75t_R + PLACED ( 4320 540 ) FS ;
    - held_row_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 6480 540 ) FS ;
    - buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 10854 20250 ) N ;
    - buffer_1 BUFx2_ASAP7_75t_R + PLACED ( 8640 270 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 14460 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 12460 42 ) N ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10460 42 ) N ;
    - scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 9460 42 ) N ;
    - req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 40000 ) N ;
    - resp_valid + NET resp_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -12 -42 ) ( 12 42 )
        + PLACED ( 8460 42 ) N ;
END PINS
NETS 7 ;
    - clk ( PIN clk ) ( request_valid CLK ) ( request_op_0 CLK ) ( held_row_0 CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( request_valid SE ) ( request_op_0 SE ) ;
    - scan_in ( PIN scan_in ) ;
    - scan_out ( PIN scan_out ) ;
    - req_valid ( PIN req_valid ) ( buffer_1 A ) ;
    - valid_q ( request_valid QN ) ( buffer_0 A ) ;
    - resp_valid ( buffer_0 Y ) ( PIN resp_valid ) ;
END NETS
END DESIGN
