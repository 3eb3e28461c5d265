top-p16: the revised top with the bank's views
==============================================

The top was built with the level's own make targets (``l2c_top-synth``,
``l2c_top-place``, ``l2c_top-placed``, ``l2c_top-timing``, ``l2c_top-check``)
into build/l2c_top, from the revised top RTL of the working tree, which was not
yet committed (the same sources as top-p12), and the bank's views in
build/l2c_bank/views. The netlist has 61,710 cells (11,755 flops) and
1,043,458 um2. The flow is that of top-p15: the cluster ports fenced through
global placement, the spread bank pins of the bank's own floorplan, a Metal3
adjustment of 0.3, and a setup repair at placement with its hold cells taken
out. The placed DEF equals that of a second run of the same settings.

Timing
------

Slow corner, placement wires, functional constraints, bank pins clocked
1.176 ns early as the bank's slow view gives::

    cells 76196, cell area 1386971 um2, macro area 4524000 um2, core 6790936 um2
    worst slack max 0.238
    tns max 0.000
    worst slack min -0.630

The least slack is on the out_ready paths from the cluster ports' line copies
into the banks (0.238 ns, 38 gates) and inside the ordering point (0.308 ns).
With the flow's constraints, which leave scan_en and scan_mode free, 8 shift
paths from ``scan_mode`` into the banks miss by up to 1.516 ns. Sign-off holds
scan_mode low in the functional mode and times these at 40 ns in the shift
mode. Hold was not repaired, as it is only after the tree.

Global route
------------

::

    Metal1           22152         44860          202.51%
    Metal2          172680        194923          112.88%
    Metal3          487447        421768           86.53%
    Metal4          505768        363879           71.95%
    Metal5          562643        400103           71.11%
    TopMetal1        28715         12247           42.65%
    Total          1779405       1437780           80.80%            32 / 19 / 238405
    [INFO GRT-0018] Total wirelength: 12964759 um

====================== ============= =============== ========
Cut                     Nets (pins)   Nets (routed)   Routed
====================== ============= =============== ========
x = 400 um                     1,924           2,640     132%
x = 900 um                     2,392           2,489     125%
x = 1100 um                    1,157           1,630      82%
x = 1330 um (spine)            1,644           2,450     123%
x = 2100 um                    2,398           3,118     156%
spine, south end               1,277           1,556     160%
spine, north end                 841           1,066     109%
====================== ============= =============== ========

The routed share is against 1,999 usable horizontal tracks in the band and 974
vertical tracks across the spine. The map (build/flow-top2/top-p16_congestion.png)
shows the overflow in both cluster ports and in the spine south of the
crossing, where the ordering point sits (build/flow-top2/top-p16_units.png).

Checks
------

``l2c_top-check`` passes every floorplan and scan target but utilization, at
67.6% of the band and spine against 62%. The eight top chains hold 1,469 or
1,470 flops each.

The early sign-off of the placed DEF passed lock, constrained (19 items) and
exceptions, and failed sdc: the top's limits give no port budget, driver or
load for the scan ports, the clocks and the resets in the functional mode, and
none for any port in the shift mode.

Open
----

- Global route still overflows by 238,405 tracks, 46% less than top-p7 with
  the revised RTL and the layout changes of top-p8 to top-p15 together. What is
  left is the wiring of the two cluster ports and of the ordering point, in a
  band and spine that the top's cells fill to 67.6% before the tree.
- Detailed routing, the clock tree and hold repair were not run.
