Trial synthesis and the transfer width
======================================

The whole RTL was synthesized at the slow corner with the real clock, flat
and by level, to count cells before the outline was confirmed and to set
``TRANSFER_WIDTH``. Counts exclude the buffers that synthesis puts into wide
nets, which the floorplan step removes.

=====================  ==========  ==========  ===========================
Netlist                 W = 256     W = 128     Plan
=====================  ==========  ==========  ===========================
flat, four banks        102,448     100,582     123,000
bank (commit 6183f6d)   9,916       9,733       23,000
top's own logic         58,400      61,710      31,000
=====================  ==========  ==========  ===========================

The bank is small because its line storage is in the SRAMs and its outbound
queue holds eight lines; the top is large because its write-line, fill and
victim buffers, the read-data registers and the copies of the banks' queues
are all 256-bit flops, and its ordering point compares every head against
sixteen entries. The width changes the flat count by under 2%, so no width in
the accepted range brings the counts near the plan.

The width was set from routing instead. At W = 256 the first placement of the
top (run top-p6, stand-in bank view) asked global routing for 104% of the
capacity of the band and spine, with Metal2 at 138% and Metal3 at 134%, and
about 2,100 nets leaving each band end. The bank links and line buses carry
about 1,500 of the long nets at 256 bits. At W = 128 the same RTL asked for
98.6% (run top-p7), and with the revised RTL and its layout fixes 80.8% (run
top-p16), which still overflows: see runs/top-p16-views.rst.

At W = 128 the bench gives a read hit in 10 cycles and an owner intervention
in 11 (limit 11), and 1000 line transfers a thousand cycles against the goal
of 750.

Not checked: the flat count at W = 128 after the top's revision, and any
width below 128, which would break the latency limit.
