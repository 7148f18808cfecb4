xtalk-1: crosstalk analysis of release 1.1
==========================================

``scripts/xtalk.py`` (the analysis of ``make xtalk``) on release 1.1's final
layouts, rebuilt exactly from commit 104186a's flow (top final DEF sha256
``1c11e80651b5``), against sign-off's timing of the same layouts
(``signoff run ... --only parasitics,slack`` on ``ucm_bank`` and
``tevel_ucm_eco1``). The script was that of commit 68d45eb. Every figure is
an estimate of the router's coupling model (specification, section
Crosstalk); slacks in ps.

Tile (``ucm_bank``)::

    Extraction: 3060.1 fF of wire, 2523.4 fF of it coupled to other nets (82.5%), the same in every session.
    == func, SS
    setup  plain         41.71        0.00        0    1009
    setup  without       41.71        0.00        0    1009
    setup  with         -47.73     -767.83       36    1009
    setup  aim          -56.06    -1097.97       45    1009
    setup  sign-off      45.05        0.00        0    1009
    setup: ends where the run without coupling differs from the run without the aim: 0 of 1009
    setup: worst paths through the 20 most coupled signal nets: 19 of 19 timed move with coupling
    == func, FF
    hold   without       10.90        0.00        0    1009
    hold   with          -8.19     -157.03       41    1009
    hold   sign-off       9.39        0.00        0    1009
    target, hold at FF: 59 ends miss; worst -9.55 at request_entry[13]$_DFF_P_/D (router 11.82, sign-off 10.41, delta -19.96)
      misses by the module of their end: request_entry 50, request_row 6, request_sig 2, reset_held$_DFF_P_ 1
    target, setup at SS: 36 ends miss; worst -47.73 at request_entry[43]$_DFF_P_/D (router 52.69, sign-off 56.58, delta -100.43)
      misses by the module of their end: request_entry 29, request_row 6, port 1

In shift the tile's hold misses are the same 59 ends, and setup keeps
+8,947.6 ps. Every miss is on a net from an input port to its capture
flop, where the input buffer (``HB1xp67``) drives 40 to 53 um of M3 and M5
wire of which 82 to 90% is coupled (``net142``: 6.70 of 7.48 fF), and on
``scan_out``, whose chain-end net runs 60 um from ``held_row[42]`` to the
port buffer (-0.1 ps).

Top (``tevel_ucm``, through the tile's release 1.1 views)::

    Extraction: 252149.2 fF of wire, 184362.8 fF of it coupled to other nets (73.1%), the same in every session.
    == func, SS
    setup  without       40.82        0.00        0   36789
    setup  with        -403.66  -232459.94     2837   36789
    setup  aim         -464.95                 4484   36789
    setup  sign-off      48.34        0.00        0   36789
    == func, FF
    hold   without        8.68        0.00        0   36781
    hold   with          -2.58       -8.40        6   36781
    hold   sign-off       8.11        0.00        0   36781
    target, hold at FF: 14 ends miss; worst -10.08 at u_req_in.pin_user[12]$_DFF_P_/D (router 25.41, sign-off 17.53, delta -27.61)
      misses by the module of their end: u_req_in 11, u_lanes 2, u_normalizer 1
    target, setup at SS: 2838 ends miss; worst -403.66 at u_control.u_regs.s_axil_rdata[25]$_DFFE_PP_/D (router 152.25, sign-off 180.10, delta -555.91)
      misses by the module of their end: port 935, u_control 598, u_probe_xbar 554, u_resolve 279, u_path_probe 247, u_lanes 84, ...

Path classes at SS (setup) and FF (hold), function, without coupling, with
it, and the delta::

    class                                        setup w/o     with   delta  hold w/o     with   delta
    crossbar request into the domain tiles          507.17   330.67 -176.50     52.31    40.40  -11.91
    crossbar request into the path tiles            521.26   343.45 -177.81     64.33    49.06  -15.27
    crossbar response out of the tiles              537.15   362.70 -174.45     36.29    34.35   -1.94
    request port                                    179.49   119.42  -60.08     22.52    -2.58  -25.10
    result register D                               375.15   364.73  -10.41     38.08    29.14   -8.95
    AXI4-Lite ports                                 589.75   282.88 -306.86     18.54     6.20  -12.34

(this table is the FF session's; at SS the result register's D pins keep
+40.8 ps without coupling, from ``u_path_probe``, and the crossbar and
AXI4-Lite classes reach -219 to -404 ps with it). The ends that coupling
moves most are the AXI4-Lite register file's (``s_axil_rdata``, ``DEFAULT``
and ``data`` registers, 283 to 317 ps), through M6 nets of 68 to 181 um
that couple up to 22.3 of 30.8 fF, 12.95 fF of it to one parallel
neighbour (``net81606`` beside ``net81601``).

In both levels, modes and corners the run without coupling equalled the run
without the aim at every end, and the worst paths through the 20 most
coupled signal nets moved with coupling. The tile's analysis ended XTALK
FAIL on the target alone. The top's also failed its own analysis item: the
SPEF with every coupling summed 194,829 fF of couplings against the timed
extraction's 184,363 fF, 5.7% apart, over the 5% that the script then
allowed. The timed extraction drops the smallest couplings, which the SPEF
keeps (``-coupling_threshold 0``), so the script now allows 10%. Release
1.1 misses the target at both levels, which the ECO of release 1.2 takes
on (runs eco2-1 to eco2-6).
