# Hand-made top floorplan with known faults, for check_floorplan.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tevel_ucm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 345600 216000 ) ;
ROW ROW_0 asap7sc7p5t 216 270 N DO 6392 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 216 215460 FS DO 6392 BY 1 STEP 54 0 ;
COMPONENTS 22 ;
    - u_bank_d0 ucm_bank + FIXED ( 60000 122000 ) N ;
    - u_bank_d1 ucm_bank + FIXED ( 88080 122000 ) N ;
    - u_bank_d2 ucm_bank + FIXED ( 116160 122000 ) N ;
    - u_bank_d4 ucm_bank + FIXED ( 144240 122000 ) N ;
    - u_bank_d3 ucm_bank + FIXED ( 172320 122000 ) N ;
    - u_bank_d5 ucm_bank + FIXED ( 200400 122000 ) N ;
    - u_bank_d6 ucm_bank + FIXED ( 228480 122000 ) N ;
    - u_bank_d7 ucm_bank + FIXED ( 256560 122000 ) N ;
    - u_bank_p0 ucm_bank + FIXED ( 284640 122000 ) N ;
    - u_bank_p1 ucm_bank + FIXED ( 312720 122000 ) N ;
    - u_bank_d8 ucm_bank + FIXED ( 60000 4000 ) FS ;
    - u_bank_d9 ucm_bank + FIXED ( 88080 4000 ) N ;
    - u_bank_d10 ucm_bank + FIXED ( 116160 4000 ) FS ;
    - u_bank_d11 ucm_bank + FIXED ( 144240 4000 ) FS ;
    - u_bank_d12 ucm_bank + FIXED ( 172320 4000 ) FS ;
    - u_bank_d13 ucm_bank + FIXED ( 200400 4000 ) FS ;
    - u_bank_d14 ucm_bank + FIXED ( 228480 4000 ) FS ;
    - u_bank_d15 ucm_bank + FIXED ( 256560 4000 ) FS ;
    - u_bank_p2 ucm_bank + FIXED ( 284640 4000 ) FS ;
    - u_bank_p3 ucm_bank + FIXED ( 312720 4000 ) FS ;
    - u_control.regs_0 SDFHx1_ASAP7_75t_R + PLACED ( 30000 100000 ) N ;
    - u_control.u_sync_core.stage_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 30000 101080 ) N ;
END COMPONENTS
PINS 9 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 172000 42 ) N ;
    - axil_clk + NET axil_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20000 215958 ) N ;
    - req_tvalid + NET req_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10000 215958 ) N ;
    - res_tvalid + NET res_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 345558 150000 ) N ;
    - res_tready + NET res_tready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 345558 105000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 150000 42 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 151000 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 152000 42 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 153000 42 ) N ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( u_bank_d0 clk ) ( u_control.u_sync_core.stage_0 CLK ) + USE CLOCK ;
    - axil_clk ( PIN axil_clk ) ( u_control.regs_0 CLK ) + USE CLOCK ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_control.regs_0 SI ) ;
    - regs_q ( u_control.regs_0 QN ) ( u_bank_d0 scan_in ) ;
    - scan_out[0] ( u_bank_d0 scan_out ) ( PIN scan_out[0] ) ;
    - scan_in[1] ( PIN scan_in[1] ) ;
END NETS
END DESIGN
