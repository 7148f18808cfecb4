xtalk-5: crosstalk analysis of release 2.0's layouts
====================================================

``make xtalk`` (commit 65ec742; ``XTALK_TILE_NAME=ucm_bank_2``,
``XTALK_TOP_NAME=tevel_ucm_2``) on the final layouts of runs tile2-1 (tile,
DEF ``bffe5ad4c572``) and layout2-7 (top, ``976363345fc5``), against
sign-off's timing of the same layouts (the tile's full run, the top's
``--only parasitics,slack``). Slacks in ps, estimates of the router's
coupling model.

Tile::

    setup  without       25.65        0.00        0    1009
    setup  with           0.74        0.00        0    1009
    setup  sign-off      25.20        0.00        0    1009
    PASS  ucm_bank_2/target/hold_func: 0 ends miss at FF, worst 4.27 ps at u_sram.u_memory/wd_in[111]
    PASS  ucm_bank_2/target/setup_func: 0 ends miss at SS, worst 0.29 ps at request_valid$_SDFF_PP0_/D
    XTALK PASS: 5 passed, 0 failed, 0 open

Top::

    Extraction: 244624.1 fF of wire, 181116.2 fF of it coupled to other nets (74.0%), the same in every session.
    == func, SS
    setup  without       60.66        0.00        0   36789
    setup  with           8.53        0.00        0   36789
    setup  sign-off      56.82        0.00        0   36789
    == func, FF
    hold   without       10.39        0.00        0   36781
    hold   with           5.91        0.00        0   36781
    hold   sign-off      10.25        0.00        0   36781
    PASS  tevel_ucm_2/target/hold_func: 0 ends miss at FF, worst 5.91 ps at u_control.u_regs.data[13]$_DFFE_PP_/D
    PASS  tevel_ucm_2/target/setup_func: 0 ends miss at SS, worst 8.53 ps at u_probe_xbar.g_requester[3].u_requester.queue_valid[0]$_DFFE_PP_/D
    PASS  tevel_ucm_2/target/setup_shift: 0 ends miss at SS, worst 683.44 ps at u_control.u_sync_core.srst_n$_DFF_PN0_/RESETN
    XTALK PASS: 5 passed, 0 failed, 0 open

Path classes of the top, function, setup at SS, without coupling, with it
and the delta, against release 1.2 (run xtalk-3):

====================================== ========================== ==========================
class                                  release 1.2                release 2.0
====================================== ========================== ==========================
crossbar request into the domain tiles +105.2 / -219.0 / -324.1   +199.2 / +21.8 / -177.4
crossbar request into the path tiles   +132.5 / -247.2 / -379.7   +287.5 / +68.1 / -219.5
crossbar response out of the tiles     +110.0 / -264.8 / -374.9   +254.1 / +37.1 / -216.9
register file                          +152.2 / -403.8 / -556.0   +220.6 / +82.2 / -138.4
AXI4-Lite ports                        +152.2 / -403.8 / -556.0   +504.9 / +306.8 / -198.1
west region registers                  +8.1 / -179.5 / -187.7     +60.7 / +19.1 / -41.6
request port                           +8.1 / -130.5 / -138.7     +60.7 / +33.3 / -27.3
result register D                      +40.8 / -64.2 / -105.0     +204.6 / +64.2 / -140.4
scan ports                             +89.1 / -117.9 / -207.0    +105.7 / +20.9 / -84.8
====================================== ========================== ==========================

The deltas stay large, since the repair only lifted each class until it
met the target; the slack without coupling rose where the repair mended
drivers and added repeaters, and the register file's delta fell most,
since its read path no longer crosses the channel. At FF the request port
holds +19.6 ps with coupling (release 1.2: five ends at -3.8 ps) and the
register file +5.9 ps, the top's worst. In every level, mode and corner
the run without coupling equalled the run without the aim at every end,
and the worst paths through 18 to 19 of the most coupled signal nets moved
with coupling. The router's aim with all its defaults, which the target
does not use, reads -127.2 ps of setup at SS at the top.

The noise screen and the nets over the tile rows are as in run xtalk-3:
4,401 top nets run over the rows, with 60.3 mm of M6 and 35.6 mm of M7
(release 1.2: 67.9 and 40.5 mm).
