eco2-5: top, spacing rule and hold cells on the treated nets (not kept)
======================================================================

The top's stage with the list of run eco2-4 but the rule ``spacing,cells``
on all 32 nets, into a scratch build folder.

::

    eco: 32 nets open to new cells, 32 with a spacing rule
    eco: 13 cells added, 0 removed, 0 start cells moved, 0 resized, 45 nets to route
    eco: 98 nets over the new cells routed again
    eco: 95678 nets held as special wires (2413034 shapes), 143 to route
    routing: 0 violations left
    timing: setup worst slack 10.0 ps (register to register 40.82 ps), total negative slack 0.0 ps, hold worst slack 8.7 ps

Judged against run eco2-4's sign-off, not its own, the analysis (function
only) left four hold ends from -6.64 ps and the ``req_tuser`` setup ends
from -107 ps: the spacing rule cut the hold delta at ``pin_user[8]`` only
from -31.9 to -28.9 ps. Its detailed route took 165 s against 30 s for run
eco2-4. Not kept.
