top-p8 to top-p10: the layout's share of the top's congestion
=============================================================

These runs place the netlist of top-s2 (W = 128) on the planned die, as top-p7
did, and change one cause at a time. From top-p8 on, the stand-in bank abstract
spreads its pins over the pin range of the bank's own floorplan (x = 10 to
499 um on the south edge in R0): the link data of both directions
interleaved by bit from 10 to 255 um, the link control, clock, reset and scan
next, the ops and answers from 316 to 456 um, and the registers' and error
pins at the inner end. Bank figures remain estimates.

Causes
------

- The cluster ports. Each holds four write-line buffers, the line assembly and
  the read data register, 1,800 flops on 256-bit buses between the cluster's
  pins at the die edge and its banks' pins. Their own nets and the nets from
  their pins are 57% of the top's wire, and they fill every cut inside the
  port's box.
- The ordering point. With 23,000 cells and 300,000 um2 it fills the crossing
  and the spine south of it, where only 974 vertical tracks cross the spine,
  and 1,372 of its own nets cross the spine's west edge.
- The layer adjustments. The flow reserved half of Metal3 for pin access, as
  the bank needs, which left 1,770 usable horizontal tracks across the band.
- Buffers of timing-driven placement. Global placement kept about 16,000
  buffers (a fifth of the cells) on paths that miss by their logic depth.

Runs
----

top-p8 fenced each port's line registers (``g_buffer``, ``g_assemble``,
``rd_data_q``) and their logic in a box of their own at the die edge, with the
rest of the port beside it. The select and enable trees from the port's control
then crossed from one box into the other, and the engine paths into the banks'
inbound links missed by 6.7 ns. The cuts did not improve (x = 900 um: 3,454
routed nets), so the part fences were dropped.

top-p9 added the stand-in's spread pins, a Metal3 adjustment of 0.3 for the
top alone (``flow/l2c_top/fastroute.tcl``) and ``GPL_KEEP_OVERFLOW = 0``, which
keeps the timing weights of global placement and none of its buffers. The cell
count fell by 5,800 and the overflow by a third, but the TNS grew tenfold,
because the repairs before the tree do not replace those buffers.

top-p10 kept the spread pins and the Metal3 adjustment and gave global
placement its buffers back. It is the adopted setting.

============ ======== ========= ========== ========== ======== ========
Run           WNS ns    TNS ns    Overflow     Demand    Cells    Util.
============ ======== ========= ========== ========== ======== ========
top-p7        -3.516    -749.2     443,600     98.6%   77,236    65.0%
top-p8        -6.730   -2595.5     506,922     97.1%   77,212    65.2%
top-p9        -4.474   -7063.4     301,263     88.4%   71,423    62.8%
top-p10       -3.075    -905.4     367,232     89.4%   76,946    65.0%
============ ======== ========= ========== ========== ======== ========

Slack is at the slow corner with placement wires and the functional
constraints. The global route of top-p7's placement with the Metal3 adjustment
alone gave 382,288 tracks of overflow and 91.3% demand, so the spread bank pins
and the placement that follows the new adjustment account for the rest of the
step to top-p10.

Demand by layer in top-p10::

    Metal1           22376         86181          385.15%
    Metal2          173218        205415          118.59%
    Metal3          488076        444782           91.13%
    Metal4          507703        386338           76.10%
    Metal5          562643        447621           79.56%
    TopMetal1        28837         22672           78.62%
    Total          1782853       1593009           89.35%            38 / 18 / 367232

Routed nets across the cuts, against 1,999 usable horizontal tracks in the band
and 974 vertical tracks across the spine:

====================== ========= ========== ==========
Cut                     top-p7    top-p10    Routed
====================== ========= ========== ==========
x = 400 um                2,836      2,660       133%
x = 900 um                3,027      2,961       148%
x = 1100 um               2,084      2,118       106%
x = 1330 um (spine)       2,591      2,600       130%
spine, south end          1,467      1,379       142%
spine, north end          1,087      1,136       117%
====================== ========= ========== ==========

The worst paths of top-p10 are inside the east port (``u_port1`` to
``u_port1``, -3.075 ns, the read data select again), from the crossbar centre
into the ports' read data registers (-2.219 ns), and inside the ordering point
(716 endpoints, -1.822 ns).

With the bank's first views
---------------------------

top-p11 placed the same netlist with the first views of the routed bank, whose
pins the bank's own pin placer spread over x = 10 to 499 um, with the inbound
link at the inner end. The flow first read the bank's clock latency as 0.52 ns
instead of 1.18 ns, because the lazy match in its regular expression became
greedy and took the last table of the view. It now searches from the arc's
name. With the views, the overflow was 388,831 (90.3% demand), and the WNS
-4.397 ns from ``u_crossbar`` into ``u_port0.rd_data_q``, against -3.075 ns with
the stand-in, whose arcs were only an estimate.

What remains
------------

The overflow is 17% below that of top-p7, and the band and the spine
are still 30 to 50% short where the ports and the ordering point sit. The top's
cells fill 65% of the band and spine before the tree and the repairs, and the
two ports and the ordering point alone hold 880,000 um2. Closing that gap needs
less logic in those units or a taller band, which the 7 mm2 bound allows only
by about 50 um with the banks at 870 um.

Pictures: build/flow-top2/p10_congestion.png (global-route overflow),
build/flow-top2/p10_units.png (cells by unit) and build/flow-top2/p10_placed.png.
Detailed routing, the clock tree and hold repair were not run.
