layout2-5: repeaters at the pitch for coupled M6
================================================

The floorplan note (section Repeater pitch) puts the fastest ``BUFx8``
pitch on M6 with 70 to 85% coupling at 130 to 135 um, against the
specification's 50 to 65 um. This run gave ``repair_design`` a limit of
130 um at placement and at global route (``REPEATER_PITCH=130``), on run
layout2-3's flow with the crossbar left to placement.

The limit itself added 3 repeaters; the slew repair and setup repair
placed the rest. The routed repair with coupling then started from a
smaller miss (-54.7 ps in its own reading, against -140.4 in run
layout2-3) and closed all but four ends in two rounds.

================================= ============= ==============
figure, function at SS (ps)       layout2-3     layout2-5
================================= ============= ==============
setup with coupling               -10.7         -16.1
ends below 0 with coupling        39            4
setup without coupling            +55.0         +64.8
crossbar request, domain tiles    +10.0         +24.2
west region registers             -5.4          +6.0
scan ports                        +11.6         -16.1
global route overflow (tracks)    2,735         2,816
================================= ============= ==============

The four ends are tiles' ``scan_out`` pins through the top to the block's
``scan_out`` ports (``u_bank_d14`` to ``scan_out[13]``, -16.1 ps). The
repair read them at +0.5 ps, the analysis at -16.1 ps: run layout2-6 finds
why.
