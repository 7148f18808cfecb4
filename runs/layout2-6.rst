layout2-6: the passes with coupling at SS alone
===============================================

The repair stage times SS and FF in one session, as every multi-corner
stage of the flow does. There the ports' virtual clock takes a latency
between the two corners' trees, so the output budget of ``scan_out[13]``
counts from a capture edge 16 ps later than at SS alone::

    SS alone:   321.3  clock network delay (propagated), slack -23.5 with coupling
    SS and FF:  337.3  clock network delay (propagated), slack +11.6 with coupling

The analysis and sign-off time one corner a session, so the repair now
runs as three stages: with coupling at SS alone and as in function
(``scan_en`` held at 0), plain at both corners for the setup and hold
margins, and with coupling again at SS alone for what the plain pass took
back (``flow/top2/repair.tcl``, stages ``coupling``, ``plain`` and
``coupling_again``). Every net is extracted exactly in each pass, as the
analysis extracts it.

================================= ============= ==============
figure (ps)                       layout2-5     layout2-6
================================= ============= ==============
setup with coupling, SS           -16.1         +1.1
ends below 0 with coupling        4             0
setup without coupling, SS        +64.8         +65.7
scan ports, with coupling         -16.1         +2.9
hold with coupling, FF            not timed     +4.8
================================= ============= ==============

Release 1.0's and 1.1's flow carry the same difference at their output
ports; their sign-off ran one corner a session and passed, so only the
flow's own figures there were 16 ps high.
