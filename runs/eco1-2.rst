eco1-2: the default chosen in each arm of the output select
===========================================================

The patch now selects ``DEFAULT`` separately for a result that bypasses the
buffer (from ``fin_kind`` and the error code) and for one read from it (from
the stored word), and the buffer's empty flag picks between the two as in
release 1.0. The edits copied 354 gates and 16 registers and swept 210
gates, and the layout closed at once:

======================================  ===========  ===========
figure                                  eco1-1       eco1-2
======================================  ===========  ===========
cells added by the edits                225          370
gates swept                             129          210
nets rerouted by the stage              745          1,139
setup WNS at global route (ps)          -149.6       +42.4
setup WNS after routing, SS (ps)        -103.3       +57.8
hold WNS after routing, FF (ps)         +8.7         +8.7
router violations, antennas             0, 0         0, 0
start cells moved, resized              0, 0         0, 0
======================================  ===========  ===========

The equivalence check of the ECO's netlist with the patched RTL then
failed:

::

    Found difference for PO: s_axil_rresp[1] (index 0)
    Verdict: NOT-EQUIVALENT (exit 1)

The script had taken each signal that the old netlist already had from the
routed design at the pin of the old gate of the same name. Repair at
release 1.0's global route had rebuilt some gates under their names, so a
few of those pins no longer carried the old signal. Over the random
patterns, ``s_axil_rresp[1]``'s new cone differed from the patched
synthesis in 3,107 of 4,096. The script now takes a routed net only where
its signature matches the old signal's and the solver proves the two
equal; 10 places were refused in run eco1-3 and their gates copied instead.

Not kept. Sign-off was not run on this layout.
