layout2-3: repair with coupling after detailed routing
======================================================

A repair stage after detailed routing (``flow/top2/repair.tcl``) runs the
router's routed repair, which extracts the layout, repairs, routes the
changes and undoes a round that loses, first with coupling and then
without, for sign-off's setup margin of at least +48.3 ps.

With its defaults the pass with coupling ended at once, before its first
round: the router found setup (-140.4 ps in its own reading) too far from
the target for new wires to pay. The plain pass alone took setup without coupling to +52.4 ps and left the
misses with coupling as they were. Allowed to keep any gain, the pass with
coupling closed most of them in three rounds (its own reading went from
-140.4 to -59.9, -40.1 and -21.7 ps), and a fourth changed nothing.

================================= ============= ==============
figure, function at SS (ps)       layout2-2     layout2-3
================================= ============= ==============
setup with coupling               -126.4        -10.7
ends below 0 with coupling        765           39
setup without coupling            +7.9          +55.0
crossbar request, domain tiles    -46.5         +10.0
crossbar response                 +37.5         +40.9
west region registers             -105.6        -5.4
scan ports                        -92.2         +11.6
================================= ============= ==============

The 39 ends left run from the requesters' queue pointers to the engine's
``clear_rounds`` register and into clock gate enables, whose paths end in
long nets from small gates.
