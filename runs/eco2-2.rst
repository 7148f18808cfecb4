eco2-2: tile, trials on ``scan_out``'s net and the neighbours
==============================================================

Fourteen runs of the tile's stage, in the working tree, each from release
1.1's tile, each judged against sign-off of its own layout. They tried
rules on ``_0055_`` (``held_row[42]`` to the port buffer of ``scan_out``
and, through ``_1086_``, to the SRAM's ``wd_in[42]``), on the input nets of
``req_sig[38]`` and ``[40]``, and the stage's own steps. The stage's script
changed between them as the table says; every run routed with 0 violations
and passed the frozen check.

==  ==========================================  ==========================================
#   change                                      misses of the target (ps)
==  ==========================================  ==========================================
1   ``_0055_`` spacing rule alone               ``scan_out`` -0.23 (delta -55.6 with the
                                                rule, -55.0 before); hold of ``req_sig``
                                                [38] -0.53, [40] -0.34
2   ``_0055_`` repeater halfway to its loads,   ``wd_in[112]`` hold -1.18 (174 nets
    ``net88``, ``net91`` buffered               released over the new cells)
3   as 2, released within 0 um                  12 ``wd_in`` hold ends from -2.79
4   as 2, and 36 hold ends within 10 ps of      ``request_entry[29]`` setup -34.9: the
    the target treated by the hold repair       hold repair had made the new ``BUFx4`` an
                                                ``HB1xp67``
5   as 4, new buffers held                      ``scan_out`` -31.4; ``req_sig[38]``, [40]
                                                setup -13.8, -4.3 (their hold cells left
                                                the long wire on the input buffer)
6   ``_0055_`` buffer and repeater,             ``scan_out`` -67.3; sign-off's setup
    ``net88``, ``net91`` buffer and cells       -3.3
7   ``_0055_`` upper layers and spacing         ``scan_out`` -0.29; ``wd_in[42]`` hold
                                                -1.26
8   as 7, with cells                            ``scan_out`` -10.1
9   ``_0055_`` buffer, upper layers, cells      ``scan_out`` -27.2 (net 14.1 fF on M4 and
                                                M5); ``wd_in[111]`` hold -0.37
10  ``_0055_`` buffer, repeater for its         ``scan_out`` -66.0; sign-off's setup -4.0
    farthest load only, cells
11  ``_0055_`` spacing                          ``scan_out`` -15.3; ``wd_in[42]`` hold
                                                -4.4; ``request_valid`` setup -0.12
12  ``_0055_`` upper layers; then with cells    ``scan_out`` -37.4; -22.7
13  treated nets routed first, ``_0055_``       setup met; hold ``wd_in[42]`` -3.77,
    spacing                                     ``[111]`` -0.64, ``[12]`` -0.45
14  routed first, ``_0055_`` cells              ``scan_out`` -1.98
==  ==========================================  ==========================================

The spacing rule (three times each layer's spacing) cut ``_0055_``'s
largest coupling from 1.44 to 0.42 fF, but its coupled capacitance only
from 7.55 to 6.91 fF: most of it couples to crossing wires on the layers
above and below. Each buffer on the chain's output adds about 55 ps at SS,
against the 220 ps that the tile's output budget leaves the path. Routing
the treated nets first, which leads them away from their neighbours, was
what let a single rule serve (run eco2-3).
