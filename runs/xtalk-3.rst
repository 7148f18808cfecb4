xtalk-3: crosstalk analysis of release 1.2's layouts
====================================================

``scripts/xtalk.py`` as committed in 0c50bb7, on the final layouts of runs
eco2-3 (tile, DEF sha256 ``1776e798de01``) and eco2-4 (top, ``7c812f65ea6e``,
through the tile's new views), against sign-off's timing of the same
layouts (``--only parasitics,slack,frozen`` on ``ucm_bank_eco2`` and
``tevel_ucm_eco2``), with the pending rows of commit a4cccc5. Slacks in ps,
estimates of the router's coupling model.

Tile::

    Extraction: 3125.3 fF of wire, 2568.5 fF of it coupled to other nets (82.2%), the same in every session.
    == func, SS
    setup  without       25.66        0.00        0    1009
    setup  with           0.89        0.00        0    1009
    setup  sign-off      25.20        0.00        0    1009
    == func, FF
    hold   without       11.22        0.00        0    1009
    hold   with           9.51        0.00        0    1009
    hold   sign-off      10.80        0.00        0    1009
    PASS  ucm_bank/target/hold_func: 0 ends miss at FF, worst 4.27 ps at u_sram.u_memory/wd_in[111]
    PASS  ucm_bank/target/hold_shift: 0 ends miss at FF, worst 4.27 ps at u_sram.u_memory/wd_in[111]
    PASS  ucm_bank/target/setup_func: 0 ends miss at SS, worst 0.43 ps at request_valid$_SDFF_PP0_/D
    PASS  ucm_bank/target/setup_shift: 0 ends miss at SS, worst 8999.35 ps at request_valid$_SDFF_PP0_/D
    XTALK PASS: 5 passed, 0 failed, 0 open

Top::

    Extraction: 252403.2 fF of wire, 184640.6 fF of it coupled to other nets (73.2%), the same in every session.
    == func, SS
    setup  without        8.14        0.00        0   36789
    setup  with        -403.80  -231789.02     2809   36789
    setup  sign-off      12.80        0.00        0   36789
    == func, FF
    hold   without        8.68        0.00        0   36781
    hold   with           1.82        0.00        0   36781
    hold   sign-off       8.11        0.00        0   36781
    FAIL  tevel_ucm/target/hold_func: 5 ends miss at FF, worst -3.84 ps at u_req_in.pin_user[6]$_DFF_P_/D
          open in the pending list: worst -3.84 ps, 5 ends ...
    PASS  tevel_ucm/target/hold_func/bound: 5 ends and worst -3.84 ps against the pending row's 5 ends and -3.84 ps
    FAIL  tevel_ucm/target/setup_func: 2809 ends miss at SS, worst -403.80 ps at u_control.u_regs.s_axil_rdata[25]$_DFFE_PP_/D
          open in the pending list: worst -403.80 ps, 2809 ends ...
    PASS  tevel_ucm/target/setup_shift: 0 ends miss at SS, worst 441.76 ps at u_control.u_sync_axil.first$_DFF_PN0_/RESETN
    XTALK OPEN: 5 passed, 0 failed, 3 open

Path classes of the top, function, setup at SS and hold at SS, without
coupling, with it, and the delta::

    class                                        setup w/o     with   delta  hold w/o     with   delta
    crossbar request into the domain tiles          105.16  -218.99 -324.14    118.93    97.78  -21.15
    crossbar request into the path tiles            132.51  -247.18 -379.69    165.26   127.24  -38.01
    crossbar response out of the tiles              110.04  -264.83 -374.87     83.51    78.92   -4.59
    request port                                      8.14  -130.53 -138.67     54.89     6.61  -48.29
    result register D                                40.82   -64.15 -104.97     95.52    76.49  -19.03
    result register D from u_path_probe              40.82   -64.15 -104.97    140.24   115.57  -24.66
    result register D from the result buffer        387.01   261.77 -125.23     95.52    81.06  -14.46
    result register D from DEFAULT                  440.19   115.49 -324.70    127.19    76.49  -50.70
    result port                                     336.74   273.90  -62.84     86.83    82.50   -4.33
    AXI4-Lite ports                                 152.19  -403.80 -555.99     41.68    11.55  -30.13
    register file                                   152.19  -403.80 -555.99     31.82    11.55  -20.27
    west region registers                             8.14  -179.54 -187.68     28.52     6.61  -21.91
    scan shift                                      163.58   -41.48 -205.06     23.94    12.18  -11.76
    scan ports                                       89.09  -117.94 -207.03     54.50    25.60  -28.90

The worst end of release 1.1, ``u_result``'s ``res_tdata`` D pins from
``u_path_probe``, keeps +40.8 ps without coupling and -64.2 ps with it. In
every level, mode and corner the run without coupling equalled the run
without the aim at every end, and the worst paths through 18 to 20 of the
20 most coupled signal nets moved with coupling.

Six hold ends of the top are within 10 ps of the margin without coupling
(the worst ``u_probe_xbar`` requester queue's scan input, +8.68, +6.26 with
coupling). The noise screen finds 7,706 signal nets of the top with at
least 1 fF on one neighbour; the largest share is 0.55 (``_011507_``, 1.09
of 1.97 fF, 11 um). 4,457 of the top's nets run over the tile rows: 48 um
of M5, 67.9 mm of M6 and 40.5 mm of M7.
