top-p7: the top at W = 128 in the planned outline
=================================================

The top RTL of commit 2ed2d29 was synthesized at the package's transfer width of
128 with the banks as black boxes (run top-s2) and placed with the settings of
top-p6 on the planned die of 3000 x 2280 um. The banks stood as a stand-in
abstract at W = 128 in the build folder: the bank RTL's 425 signal pins on the
south edge from x = 19.7 to 223.2 um, on the 0.48 um grid, and the timing arcs
of top-p1 (1.8 ns internal clock latency, an estimate). Every figure that
involves a bank is therefore an estimate.

Synthesis
---------

The netlist is larger than that of top-s1 at W = 256, because the RTL has grown
since then. The ceiling of the top's limits is 62,000 cells.

=========== ======= ============
Group        Cells   Area (um2)
=========== ======= ============
flops        10,703      524,392
clock gates      29          894
logic        46,480      436,372
buffers       3,537       32,030
=========== ======= ============

Placement gave 77,236 cells and 1,333,152 um2, 65.0% of the band and spine,
above the plan's 62% before the tree and the repairs.

Global route
------------

A global route of the placed layout with the flow's layer adjustments did not
converge::

    Metal1           22179         87892          396.28%
    Metal2          172841        213634          123.60%
    Metal3          355639        445525          125.27%
    Metal4          506636        395581           78.08%
    Metal5          562643        460535           81.85%
    TopMetal1        28837         22802           79.07%
    Total          1648775       1625969           98.62%            46 / 19 / 443600
    [INFO GRT-0018] Total wirelength: 14505837 um

The band's cuts carry far more nets than the band has usable horizontal tracks
(Metal1, Metal3 and Metal5 after the adjustments, 1,770 across the band). The
spine's ends are counted on its vertical tracks (Metal2, Metal4 and TopMetal1,
974 across the spine).

====================== ============= =============== ========
Cut                     Nets (pins)   Nets (routed)   Routed
====================== ============= =============== ========
x = 400 um                     1,992           2,836     160%
x = 900 um                     3,086           3,027     171%
x = 1100 um                    1,265           2,084     118%
x = 1330 um (spine)            1,869           2,591     146%
spine, south end               1,183           1,467     151%
spine, north end                 873           1,087     112%
====================== ============= =============== ========

The congestion map (build/flow-top2/p7_congestion.png) shows the band full over
both cluster ports' boxes, which each reach 990 um from the die edge, and the
spine full south of the crossing. Of the nets across x = 400 um, 1,365 join only
cells of ``u_port0`` and 460 join the cluster pins to it. The cluster ports'
nets are 57% of the top's half-perimeter wire (5.06 of 8.87 m), and the nets
from the cluster pins average 880 um. The unit map (build/flow-top2/p7_units.png)
shows the ordering point filling the crossing and the spine down to its south
end.

Timing
------

Slow corner, placement wires, with the functional constraints and the bank pins
clocked 1.8 ns early::

    worst slack max -3.516
    tns max -749.166
    worst slack min -0.664

========================== ========== ========== ==========
From, to                    Endpoints   Worst ns    TNS ns
========================== ========== ========== ==========
u_crossbar to u_port1              22     -3.516      -36.7
u_crossbar to u_port0              49     -3.304      -44.8
u_port1 to u_port1                 78     -2.581      -44.7
u_bank2 to u_port1                 14     -2.080      -12.7
u_order to u_order                900     -1.985     -229.0
========================== ========== ========== ==========

The worst path starts at ``u_crossbar.g_direction[1].out_valid_q`` and ends at
``u_port1.rd_data_q[161]``. It is the select of the read data register, a net of
256 loads, and the placement put the multiplexer 840 um from its register. The
others are the cross-unit one-cycle paths and the depth inside the ordering
point that top-p6 found, which need the RTL.

Result
------

At W = 128 the top does not route in the planned outline. The narrower links
took 100 to 200 nets off the cuts outside the ports, but the ports have grown
with the RTL and now reach 990 um from the die edge, where those of top-p6
reached 720. The cut at x = 900 um now lies inside a port.

================= ========== ==========
Cut (placed)       top-p6     top-p7
================= ========== ==========
x = 400 um             2,217      1,992
x = 900 um             2,062      3,086
x = 1100 um            1,349      1,265
x = 1330 um            1,738      1,869
================= ========== ==========

The cluster ports' own wiring and the ordering point fill the band and the
spine. Runs top-p8 to top-p10 look for the layout's share of this.

Detailed routing, the clock tree and hold repair were not run.
