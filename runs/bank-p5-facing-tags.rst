bank-p5-facing-tags: tag macros facing one corridor
====================================================

Run ``bank-p3`` showed that the compare logic of the four ways is split between
the two tag corridors, and 141 nets cross ``u_tag0`` on TopMetal1. This trial
mirrored ``u_tag0`` (MX) and put it at the core's south edge, so that its pins
face north into one corridor of 80 um that it shares with ``u_tag1``. The rest
of the column, the data macros and the corner macro stayed where they were
(``floorplan_bank.py --facing-tags``).

Global routing left 905 tracks of overflow, most of it on TopMetal1 over
``u_tag1``, where the tag results go on to the data corridors::

    Total   523435   207633   39.67%   8 / 9 / 905
    [INFO GRT-9011] Tightest area (878.4, 172.8) (907.2, 201.6) um: 120% of what detailed routing can fill; 0.9% of the die is above 100%.

Detailed routing finished in 21 s with no marker.

=============================  ==========  ===================
Figure                         bank-p3     bank-p5-facing-tags
=============================  ==========  ===================
u_tag0                         R0          MX, pins north
utilization outside macros     63.2%       63.1%
setup WNS at placement         -0.003 ns   +0.214 ns
setup WNS after the tree       +0.244 ns   +0.271 ns
global route overflow          2,251       905
router markers                 1           0
signal wire                    1.620 m     1.511 m
=============================  ==========  ===================

The tag macros facing each other remove the crossing over ``u_tag0`` and give
better timing, routing and wire length. The plan puts every column macro in R0
with its pins south, so this floorplan waits for the plan to take it; until
then the flow keeps the plan's column.

Not checked: the timing after routing was read with placement wires (about
-0.06 ns in both runs), not with extracted parasitics.
