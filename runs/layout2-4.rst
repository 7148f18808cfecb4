layout2-4: the crossbar's registers at the channel's west end
=============================================================

The specification plans the requesters' registers at the channel's west
end (section Sizes and margins). This run (``CROSSBAR_PLACE=west``, on
run layout2-3's flow) put the same 1,608 registers of the requesters in a
region from x = 100.1 to 142.1 um across the channel.

The tree stage first stopped in the scan reorder on a hop through a
``CKINVDCx20`` that setup repair had used as an inverter (the walker now
takes ``CKINV`` cells, commit d8d96dc). The global route then ended
18,916 tracks over its derated capacity, against 2,735 without the region,
and the repairs could not recover the timing:

================================= ============= ==============
figure, function at SS (ps)       layout2-3     layout2-4
================================= ============= ==============
setup with coupling               -10.7         -170.0
ends below 0 with coupling        39            988
setup without coupling            +55.0         +17.5
crossbar request, domain tiles    +10.0         -56.9
crossbar response                 +40.9         -123.9
scan ports                        +11.6         -131.4
global route overflow (tracks)    2,735         18,916
================================= ============= ==============

Placement splits the crossbar by direction because that keeps each
requester's registers near their other loads: the request registers load
from the queues and lanes in the west region, and the response registers
feed the resolver and the engine. A region that holds both directions
together draws those buses across the channel's west half, which the
track budget shows already full (the floorplan note, section Track
budget). Both regions (runs layout2-1 and layout2-4) cost more than the
crossbar's shorter runs gain, so release 2.0 leaves the crossbar's
registers to placement and closes the crossbar with repair.
