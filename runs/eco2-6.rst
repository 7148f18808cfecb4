eco2-6: top, a buffer after each treated net's driver (not kept)
================================================================

The top's stage with the list of run eco2-4 but the rule ``buffer,cells``
on all 32 nets, into a scratch build folder, as in the tile.

::

    eco: 32 nets open to new cells, 0 with a spacing rule
    eco: 32 buffers after drivers and halfway
    eco: 33 cells added, 0 removed, 0 start cells moved, 0 resized, 65 nets to route
    eco: 180 nets over the new cells routed again
    eco: 95596 nets held as special wires (2412089 shapes), 245 to route
    timing: setup worst slack -0.5 ps (register to register 40.82 ps), total negative slack -0.5 ps, hold worst slack 8.7 ps

At the top the treated nets' drivers are already ``BUFx2`` cells, so a
``BUFx4`` after each added a stage without taking much off the coupling,
and setup without coupling missed. Not analyzed further, not kept.
