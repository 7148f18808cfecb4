layout2-2: repair with coupling at global route
===============================================

This run left the crossbar's registers to placement and repaired the
global route with the router's coupling estimate (``coupling_on`` around
``repair_design`` and ``repair_timing``, hold then repaired again without
coupling at 5 ps, ``flow/top2/groute.tcl``). Release 1.0's global route,
timed the same way (``flow/top2/estimate.tcl``), reads -411.9 ps and 3,700
ends below 0 at SS in function, close to run xtalk-1's -403.7 ps on the
routed layout, so the estimate at global route can judge a layout idea in
about three minutes.

The first try also placed the path probe's key registers (``probe_sig``,
``probe_row``) between the path tiles. Their D pins then ended a hash's
carry chain with 18 to 26 fF of wire to the east end, and the class of
west region registers read -104.6 ps with coupling. The keys went back to
placement, which puts them beside the hash, and the requests to the path
tiles carry the long wire instead, where the repair can buffer it.

Setup repair with coupling started at -409.5 ps with 4,312 ends, resized
23,353 cells in its first pass and then stopped on ``scan_out[14]``
(-258.5 ps), the worst end, for 30 passes; ``-repair_tns 100`` lets it
work on every end.

==================================== ================= =============== ===============
figure, function at SS               release 1.0,      layout2-2,      layout2-2,
                                     global route      global route    routed
==================================== ================= =============== ===============
setup with coupling (ps)             -411.9            -142.7          -126.4
ends below 0 with coupling           3,700             1,127           765
setup without coupling (ps)          +39.3             -11.9           +7.9
crossbar request, domain tiles       -204.1            -40.0           -46.5
crossbar response                    -263.4            +19.6           +37.5
register file                        -411.9            +15.6           +70.5
west region registers                -232.7            -134.5          -105.6
scan ports                           -127.3            -91.9           -92.2
hold at FF with coupling (ps)                                          +5.8
global route overflow (tracks)       2,669             2,735
==================================== ================= =============== ===============

The register file's region under its pins took its class from -411.9 to
+15.6 ps at global route, and the request port's user bits beside their
pins hold +22.4 ps with coupling at FF. The engine's paths in the west
region class, the scan ports and the crossbar's requests to the domain
tiles stay below 0: their drivers can only be mended on the routed wires.
