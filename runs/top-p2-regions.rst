top-p2-regions: which units to fence, and for how long
======================================================

Runs top-p2 to top-p6 placed the netlist of top-p1 (56,680 cells, the working
tree's top RTL at 08:47) on the same floorplan, with the stand-in bank abstract
of top-p1, so their bank figures are estimates. All of them clock the banks'
pins 1.8 ns early before the tree and label logic to a unit only when every
named neighbour agrees. They differ only in the fences, which is the question
that top-p1 left: whether holding each unit at its site costs more on the paths
between units than it gains in locality.

==========  =====================================  ========  =========  ========
Run         Fences                                  WNS ns    TNS ns     Cells
==========  =====================================  ========  =========  ========
top-p1      all units, held to the end              -7.958   -10575.7    76,805
top-p2      none                                    -0.881      -29.7    70,492
top-p3      ports, memory, registers, held          -2.705    -3133.0    74,466
top-p4      ports, held                             -2.787    -1150.7    73,457
top-p5      ports, memory, registers, released      -2.665    -2707.8    74,465
top-p6      ports, released after global place      -2.773     -863.2    73,457
==========  =====================================  ========  =========  ========

(top-p1 ran without the early bank clock, so its bank paths read 1.8 ns worse.)

Without fences the timing is best, but the placement loses the plan: the east
cluster port spreads from x = 1451 to 2908 um and down into the spine south to
y = 231 um, so its local crossbar half no longer sits at its band end, which is
the fix of review finding R1. Fencing the memory interface and the registers
as well costs three times the TNS of fencing the ports alone, because the
ordering point's paths into the victim buffers and the fetch queue then cross
the spine's fence edge. Releasing the regions after global placement lets the
repair buffers stay by their nets and takes the TNS from -1151 to -863 ns.
top-p6 is the adopted setting: the cluster ports are fenced at their band ends
through global placement, and the other units find their sites by their pins.

In top-p6 the ports sit at x = 60 to 720 um and 2258 to 2920 um, the victim
buffers in the spine north (y = 1100 to 2215 um), the registers at the APB end
(y = 11 to 775 um), and the ordering point over the crossing and the spine
south (y = 132 to 1228 um). The fetch queue reaches from the crossing up the
spine (y = 1058 to 2071 um), pulled by the AXI4 pins. ``check_floorplan.py``
passes on its DEF, the eight top chains hold 1,213 or 1,214 flops, and a
second run of the same settings gave the same DEF.

Timing of top-p6
----------------

Slow corner, placement wires::

    cells 73457, cell area 1237196 um2, macro area 4524000 um2, core 6790936 um2
    worst slack max -2.773
    tns max -863.189
    worst slack min -0.708

============================== ========== ========== ==========
From, to                        Endpoints   Worst ns    TNS ns
============================== ========== ========== ==========
axi ports to u_memory.u_fetch           7     -2.773      -12.5
u_port1 to u_order                      1     -2.406       -2.4
u_memory.u_fetch to u_order            79     -1.819      -75.9
u_order to u_crossbar                 137     -1.722      -45.1
u_order to u_order                  1,226     -1.402     -500.6
============================== ========== ========== ==========

The worst path enters at ``axi_phase`` with the AXI4 budget of 3.3 ns and runs
900 um down the spine and through 10 gates into
``u_memory.u_fetch.rready_q``, so the fetch queue's AXI4 handshake has 3.4 ns
for a path that needs the centre. The ordering point's own paths remain 30
gates deep. These need the RTL: a register for the AXI4 inputs at the memory
interface, and fewer levels between the ordering point's issue state and its op
registers. The flow has no timing repair before the clock tree, which the
placed figures leave out.

Congestion
----------

A global route of the placed top-p6 (the flow's layer adjustments, Metal1 to
TopMetal1) did not converge::

    Metal2          173524        239072          137.77%
    Metal3          355709        476469          133.95%
    Metal4          507634        402947           79.38%
    Metal5          562643        482741           85.80%
    Total          1652724       1725948          104.43%
    [WARNING GRT-1285] 8090 nets must cross the edge of the area from (352.8, 885.6)
    to (2642.4, 1382.4) um, but at these settings the router counts 4326 tracks across it

Total wire is 15.1 m. The map shows the overflow in the band between x = 250 and
950 um and between 2050 and 2750 um, where every net between a band end and the
middle runs, and in the spine above and below the crossing. top-p4 gave 108%.

The nets across vertical cuts of the band, counted from the placed pins:

=================  ======  ====================
Cut (x, um)         Nets    Share of 2,286 tracks
=================  ======  ====================
400                 2,217   97%
900                 2,062   90%
1100                1,349   59%
1330 (spine edge)   1,738   76%
=================  ======  ====================

The plan expects about 760 nets (2W + 250 at W = 256) between a band end and
the spine. At the edge of the west port's box about 2,100 nets leave the port
and the banks for the middle, and the cut at x = 700 um inside the port carries
2,768. The top's logic is 1.8 times the plan's size and fills 60% of the band
and spine at placement, before the tree and the repairs. The floorplan cannot
route this netlist; the size of the top and the width of its links are the
open questions (a transfer width W = 128 halves the line buses).

Not run or not checked
----------------------

Detailed routing, hold repair and the clock tree of top-p6 were not judged. The
early sign-off read the placed DEF with a configuration of the build folder (the
project's has none yet): lock, constrained and exceptions passed, and sdc failed
because that configuration gave no port budgets for scan, clocks and resets and
none for the shift mode.
