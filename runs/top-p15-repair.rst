top-p12 to top-p15: setup repair at placement
=============================================

These runs placed a trial netlist of the top RTL under revision (the working
tree at 10:00, not committed: AXI4 pin slice, registered unit interfaces,
pipelined ordering point), with the bank's first views and the settings of
top-p10. The netlist has 61,710 cells, 11,755 of them flops, and 1,043,458 um2,
5% above top-s2. The new units ``u_memory.u_slice`` and ``u_memory.u_fill``
take the spine north with the rest of the memory interface.

Cause
-----

In top-p12 the ordering point's paths were gone, but the WNS was -4.738 ns, on
the select of ``u_port0.rd_data_q`` from ``u_crossbar``. The select has 256
loads, and the buffers that timing-driven placement keeps formed a chain of 20
stages on it that ran from x = 1270 um to 427, back to 1164 and then to 150.
The stock flow repairs setup only after the tree, so nothing at placement
rebuilt such chains.

A setup repair after ``repair_design`` (``flow/l2c_top/place_repair.tcl``,
``POST_RESIZE_TCL``) took 7 s and left 94 endpoints (top-p13). Their worst
paths ran through delay cells that the same repair adds for hold against ideal
clocks, 2.2 ns of them on the path from ``u_bank1/out_txn[0]`` into the crossbar
centre. A repair without the flow's hold margin (top-p14) added them too. The
hook now takes them out after the repair, since hold is repaired after the tree
and synthesis uses no delay cells (top-p15).

Results
-------

Slow corner, placement wires, functional constraints with the bank pins clocked
1.18 ns early (the views' clock latency):

========= ================================ ========= ======== ========== ========
Run        Repair at placement               WNS ns    TNS ns   Overflow   Demand
========= ================================ ========= ======== ========== ========
top-p12    none                              -4.738    -908.9    354,187    86.2%
top-p13    setup, flow margins               -1.016     -15.2    236,421    78.5%
top-p14    setup, no margins                 -1.157     -81.1    235,032    78.3%
top-p15    setup, hold cells taken out        0.241       0.0    236,223    78.6%
========= ================================ ========= ======== ========== ========

The repair also shortened the wire from 13.7 to 12.6 m, because it replaced the
chains. With the flow's own constraints, which leave scan_en and scan_mode free,
top-p15 has 8 endpoints below zero (-1.317 ns from ``scan_mode`` to
``u_bank2/scan_mode``). These are shift paths, which sign-off times in the shift
mode at 40 ns. Pre-tree hold stands at -0.690 ns.

Congestion remains that of top-p10. In top-p15 the routed nets across the band
are 131% of the usable tracks at x = 400 um, 132% at 900, 73% at 1100 and 99%
at 1330, and 165% at 2100 inside the east port; the spine's south end is at
126%. The top's cells take 67.4% of the band and spine, and global placement
raised its target density from 0.65 to 0.71 to fit them.

The setting of top-p15 is adopted. Detailed routing, the clock tree and hold
repair were not run.
