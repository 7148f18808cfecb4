tile2-1: release 2.0's tile, a hold margin on the scan input
============================================================

The flat analysis of release 1.2 (run xtalk-4) found one tile end short of
the crosstalk target: ``request_sig[2]``'s scan input in ``u_bank_p2``,
at -0.26 ps in both modes. Its own analysis judges it at +9.89 ps, and the
top's wires over the tile add -10.16 ps. The margin that a tile end needs
for the top's wires is 10.2 ps of hold (run xtalk-4), and the twenty tiles
are one design, so the fix goes into the tile.

``make tile2`` runs the crosstalk ECO's stage (``flow/xtalk_eco.tcl``) on
release 1.2's routed tile with one treated net (``eco/crosstalk/ucm_bank_2.nets``),
``net104`` from the scan input's buffer to the flop, and a hold margin of
20.2 ps, the ECO's 10 ps plus the flat run's 10.2 ps::

    eco: 1857 start cells
    eco: 1 nets open to new cells, 0 with a spacing rule
    eco: 1 cells added, 0 removed, 0 start cells moved, 0 resized, 2 nets to route
    eco: 8 nets over the new cells routed again
    timing: setup worst slack 24.4 ps (register to register 130.68 ps), total negative slack 0.0 ps, hold worst slack 11.1 ps

One ``HB1xp67`` (``hold1``) now drives the flop's scan input. The scan
input's setup at SS has 172 ps in function, so the cell costs no end its
setup. The final DEF's sha256 is ``bffe5ad4c572``; the equivalence checker
proved its netlist equal to the tile's RTL with ``scan_en`` at 0, and
sign-off of ``ucm_bank_2`` passed every check but the run record, which a
first run without ``--record`` fails (29 passed; goals of 1 cell added and
8 nets rerouted set from this run).

=============================== ============== ==============
figure                          ucm_bank_eco2  ucm_bank_2
=============================== ============== ==============
cells as placed                 1,518          1,519
sign-off setup, SS (ps)         +25.2          +25.2
sign-off hold, FF (ps)          +10.8          +10.7
power (mW)                      6.2335         6.2335
=============================== ============== ==============
