xtalk-2: release 1.1's top with the tile's release 1.2 views
============================================================

The analysis of run xtalk-1 on release 1.1's top, timed through the views
of the tile after its crosstalk ECO (run eco2-3), which is what the top's
ECO starts from; sign-off's baseline is that of run xtalk-1, on the same
top layout with the tile's release 1.1 views. The script was that of run
xtalk-1 with the sessions' sums compared to 1 ppm and a 10% bound between
the SPEF's and the timed couplings.

::

    target, hold at FF: 14 ends miss; worst -10.08 at u_req_in.pin_user[12]$_DFF_P_/D (router 25.41, sign-off 17.53, delta -27.61)
      misses by the module of their end: u_req_in 11, u_lanes 2, u_normalizer 1
    target, setup at SS: 2833 ends miss; worst -403.66 at u_control.u_regs.s_axil_rdata[25]$_DFFE_PP_/D (router 152.25, sign-off 180.10, delta -555.91)
    target, setup at SS: 0 ends miss; worst 441.05 at u_control.u_sync_axil.first$_DFF_PN0_/RESETN (shift)

The tile's new views change the top's misses little: the same 14 hold
ends, and 2,833 setup ends in place of 2,838. ``scripts/xtalk_nets.py``
wrote the top's list from this run (``eco/crosstalk/tevel_ucm.nets``): the
hold misses and the hold ends that meet the target by under 5 ps, 28 ends
in all, with 32 victim nets, 4.8 to 23.8 fF coupled each.
