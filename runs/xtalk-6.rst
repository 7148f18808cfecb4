xtalk-6: crosstalk across the levels, flat, on release 2.0
==========================================================

``make xtalk-flat`` (commit 65ec742; ``XF_CONFIG=tevel_ucm_2``) on the
final layouts of runs layout2-7 and tile2-1, judged from run xtalk-5. The
merge and extraction checks passed as in run xtalk-4, and the five
sessions took 123 s at up to 2.7 GB.

Coupling between the levels is 1,361 fF, 0.6% of the flat coupling (720 fF
from top nets to tile nets and 641 fF on joined nets' tile parts; release
1.2: 831 and 592 fF). The largest pair is 1.15 fF, top M7 over ``u_bank_d8``'s
M5 for 21 um (release 1.2: 2.74 fF).

====== ===== ===== ====== ====== ================================================== =============
level  mode  side  judged misses worst (ps)                                         release 1.2
====== ===== ===== ====== ====== ================================================== =============
tile   func  setup 18,511 0      +5.96 ``u_bank_d12.request_entry[25]`` D           +3.65
tile   func  hold  18,486 0      +2.39 ``u_bank_d8.request_entry[57]`` D            -0.26
tile   shift setup 18,490 0      +9002.66                                           +9004.44
tile   shift hold  18,466 0      +2.39, the same end                                -0.26
top    func  setup 36,784 0      +8.64 ``u_probe_xbar.g_requester[3]`` queue_valid  -406.46
top    func  hold  36,781 0      +5.91 ``u_control.u_regs.data[13]`` D              -3.84
top    shift setup 36,784 0      +682.37                                            +443.42
top    shift hold  36,781 0      +5.91                                              -3.84
====== ===== ===== ====== ====== ================================================== =============

::

    XTALK-FLAT PASS: 9 passed, 0 failed, 0 open

The worst extra on tile ends is -10.86 ps in hold, at the padded scan
input of ``u_bank_p3`` and the scan outputs of ``u_bank_d10`` and
``u_bank_d0``, all of which hold with margin: the scan input's hold cell
(run tile2-1) gives it +11.9 ps judged. In setup the worst extra is
-13.4 ps in function (``u_bank_d2``'s SRAM write data, with over 200 ps of
slack) and -15.1 ps in shift. The tile's nearest ends are its request
registers from the crossbar, +2.39 ps in hold and +5.96 ps in setup.
