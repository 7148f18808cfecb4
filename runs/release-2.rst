release-2: a second clean build, and both levels under the release bars
=========================================================================

``make signoff`` ran again in a fresh clone, of commit a09c599, with an empty
build folder. Since release-1 that commit adds the block's hand-off views
(LEF, Liberty at three corners and the resolved SDC of each mode), the top's
pinned thread count and the long run's keys at the six-lane pass
boundaries. The synthesized netlists, the final DEF, netlist and SPEF of the
top, the tile's DEF and its timing views came out with the same sha256 as in
release-1, so the layout is the same one for the third time. ``make handoff``
collected 17 views and 10 constraint files.

It ended with exit 0 after 7,739 s, with every own script passing:

::

    SIGNOFF PASS ucm_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS tevel_ucm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  both levels: 2.085% of the supply, at most 3.0% a rail

Every figure of both sign-off runs equals release-1's (setup +50.9 ps, hold
+9.1 ps, drop 1.71%, 146.3 mW, port registers within 19.7 ps, coverage 98.3%
and 97.5%, mutants 27 of 30 and 17 of 20), and ``--record`` left the run
table unchanged. The new keys of the long run did not move the coverage.

The top's stages took 9 s (floorplan), 54 s (global placement), 54 s
(placement), 124 s (clock tree), 71 s (global route), 56 s (detailed route)
and 23 s (final stage), and the block's views 59 s.

Release bars
------------

With ``--release`` sign-off runs every check, lets nothing be open, and
counts only a design's own testbench. For the tile that is the top's
testbench through ``u_bank_d0``, which in release-1 caught 25 of the tile's
30 mutants against 26 needed. Commit 1ca77ec added cases that catch two more
survivors (see the verification document, section Mutants). Whole runs with
``--release`` then ran in the work tree on the same layout:

::

    SIGNOFF PASS ucm_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
            all 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
            control 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

    SIGNOFF PASS tevel_ucm: 30 passed; not applicable: frozen, antenna, rebuilt, faults
            all 90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 1 set aside)
            control 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

The top's run (commit 2e6a36f, whose sign-off inputs equal 1ca77ec's) took
5,968 s on 6 cores. Its record check compared 16 figures with the run table
and found them equal, and every other figure equals release-1's.

On the cases of commit 1ca77ec the top's bench passed 16 of 16, coverage
reached 98.6% of lines and 97.9% of branches, gate simulation 24 of 24, and
the mutants check 27 of 30 and 18 of 20 (``--only bench,coverage,mutants,gatesim``).
