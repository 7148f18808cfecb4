top-signoff-1: first whole sign-off run of the top
==================================================

The first whole run of ``signoff run signoff/tevel_ucm.toml -j 8`` on the
routed top of top-3 (the layout of commit 76d6cc6's flow, GDS merged with the
tile of bank-1), with the RTL of the freeze (2f15ac3) and the bench of
commit cff39b5. It ran for 87 minutes and ended ``SIGNOFF FAIL``, with 24
checks passed and mutants, equiv, rtl, ir, electrical and record failed.
The tile's own whole run, on the same tile GDS, ended
``SIGNOFF PASS ucm_bank: 27 passed``.

Results
-------

==============  ======  ====================================================
check           result  figure or cause
==============  ======  ====================================================
lock, design    pass
size            pass    top 75,085 cells against 96,000
structure       pass    three constant and six unread bits listed
bench           pass    16 of 16
coverage        pass    lines and branches over 90%
crossings       pass    the reset synchronizers
equiv, rtl      fail    20 tile chain inputs differ from the RTL's 0; rtl
                        also left 38 registers undecided
mutants         fail    a pending row that nothing failed under (to remove)
gatesim         pass    24 of 24
lvs, grid       pass    metal traced to the cells' pins (ASAP7 has no deck)
power           pass    each tile counted with its own run's 6.23 mW
macros          pass
parasitics      pass
slack           pass    42 of 42, every mode and corner
corners         pass
electrical      fail    26 AXI4-Lite inputs without a port buffer
ir              fail    VDD 3.77%, VSS 3.52%, against 2%
drc             pass    no marker beyond a stock block's
clocks          pass    16 of 16
sdc, routing    pass
levels, goals   pass
record          error   no row for the top in the run table (no ``--record``)
==============  ======  ====================================================

From the report::

    FAIL  electrical   12 of 13 items passed, 2697 s
            fail port_buffers: 26 ports meet logic with no buffer or pad between: s_axil_araddr[0], ...
    FAIL  rtl          4 of 6 items passed, 1596 s
            error registers: 38 of 16740 registers' next states are undecided, with differences elsewhere: ...
    FAIL  ir           0 of 2 items passed, 3261 s
            fail drop/VDD: 3.7684 % (at most 2), 26.4 mV at u_bank_d1 (138.552, 193.32)
            fail drop/VSS: 3.5174 % (at most 2), 24.6 mV at u_bank_d4 (222.6, 193.315)

Causes and fixes
----------------

The equivalence checks failed on the tiles' scan inputs, which the RTL ties
low and the layout threads onto the chains. A tile reads that input only
while ``scan_en`` is 1, so the configuration now holds every
``u_bank_*/scan_in`` at 0 beside ``scan_en``. With that, ``--only equiv``
passed 6 of 6 in 186 s and ``--only rtl`` 6 of 6 in 322 s on the same
layout.

Hold repair had left 26 AXI4-Lite address inputs driving logic straight
from the port. The top's placement now buffers every port (commit bfcfe82).
On the layout made with it, ``--only slack,electrical`` passed both
(electrical 13 of 13, slack 42 of 42, 21 minutes); that layout has not had a
whole run.

The static drop is highest over the north tile row, where the SRAMs' 3 mW
each reach the M8 and M9 mesh only through the via stacks to the tiles' M5
pins, and the supplies are fed over 18 M9 pin shapes. The drop is almost
twice the top's share of 2%. Denser stacks over the tiles, wider M8 and M9
straps or more feed points are the next layout work; none was tried yet.

The mutants check failed only on its pending row, which listed a miss that
the run no longer had; the row was removed. The 38 undecided registers of
the rtl check sit behind the 20 differing scan inputs, and ``--only rtl``
decided all of them once those inputs were held. Without ``--record`` the
record check has no row of the top to compare with, so ``make signoff`` now
records both levels.
