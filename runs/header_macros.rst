==================================================
Router markers at the header macros' pin edges
==================================================

Run 3 of the run table left 793 detailed-router markers, and sign-off's
routing, drc and lvs checks failed at the same places: the west pin edges of
the second and third header macros (x 151.2 and 171.5 um). This record gives
the cause and the three placements tried on the same RTL (the working tree
after commit 20c4071, QUEUE_DEPTH = 4, 82,748 synthesized cells), each taken
from the floorplan through the ECO stage.

1. Cause
========

Each fakeregfile_128x64 brings 210 signal pins to one edge at a pitch of
0.144 um (three M4 tracks), against 0.288 um on the cache macros. The
macro's own M4 supply bars begin 0.048 um inside that edge, so a pin can
only be left on M4 towards the outside, and the wires need room in front of
the edge before they can turn onto M5. The router's markers were spacing,
end-of-line and short faults between these stubs and the macro's supply bars,
as in this line of its report::

  Short  net:VDD net:net41452  (151.248, 95.471) - (151.273, 95.473) on M4

Two things took that room away. In run 3 the three macros stood side by
side with 4.5 um channels, so two of them faced the back of a neighbour.
And the power grid's M5 straps come in VDD and VSS pairs every 5.4 um; where
a pair stood just in front of a pin edge, it took the tracks that the turning
vias need.

2. Attempts
===========

The following table gives the router's markers after detailed routing and
after the ECO round, and where they stood.

=== ============================================ ========= ======= =========================
Try Placement of the three macros                Route     ECO     Where
=== ============================================ ========= ======= =========================
0   side by side, 4.5 um channels (run 3)        793       793     macros 1 and 2
1   side by side, 12 um channels                 743       717     macros 1 and 2
2   first and second facing west, second across  396       477     macro 0, one strap pair
    a 20 um channel, third mirrored to face east                   0.6 um in front of pins
3   as 2, with every pin edge on the M5 strap    0         0       none
    grid: a strap pair 0.25 um behind the edge
=== ============================================ ========= ======= =========================

Try 2 moved the first macro by 1.1 um, which put a strap pair in front of its
pins and moved the markers there: that is how the straps were found to
matter. The rule of try 3 now places every macro, cache pairs included: a
west-facing pin edge stands 0.31 um west of a strap pair, an east-facing edge
0.50 um east of one, so the pair lies under the macro and 5 um are clear in
front of the pins. A cache pair's channel is then 4.59 um.

3. Figures after the fix
========================

Try 3 is run 4 of the run table. It reached GDS with the figures below
(slow corner, ps).

=================== =========== ============
Stage               WNS         Hold
=================== =========== ============
placement           -284.4      -32.1
clock tree          -372.3      -100.6
global route        -485.1      -46.2
ECO, extracted      -425.7      2.1
=================== =========== ============

Global routing ended with no overflow (462 gcell edges above the reduced
capacity, all with free tracks), detailed routing with 0 markers after four
rounds. The setup misses are the RTL's paths into the header macros' read
address and the grant registers, not the layout's. Sign-off was not run on
this layout, so routing, drc and lvs are not yet judged on it.
