bank-p1: first placement of the bank
=====================================

The first RTL of ``l2c_bank`` was synthesized at the slow corner with the
functional constraints (run ``bank-s1``, W = 256) and taken through floorplan,
scan swap, power grid, global placement, chain stitching and detailed placement
on the planned outline of 1300 x 870 um. The RTL was not yet committed, so the
run names the sources by their checksum (869cc90eb1, over the file list of
synthesis).

Synthesis
---------

Synthesis gave 8,098 cells, 7,911 of them without buffers, where the plan
expects about 23,000. Of these, 2,759 are flops. At W = 128, from a copy of the
package, the count is 7,759 (7,530 without buffers).

=========== ======= ============
Group        Cells   Area (um2)
=========== ======= ============
flops         2,759      135,162
clock gates       8          247
logic         5,134       54,204
buffers         187        1,724
ties             10           73
=========== ======= ============

Placement
---------

The seven macros stand where the plan puts them, in R0 and locked, and every
signal pin lies on the south edge between x = 18 and x = 500 um, on Metal2 and
Metal4. The stitch built eight chains of 344 or 345 flops and kept 172 flops
ahead of the flop that they feed (the reset synchronizer among them). scan_en
drives 2,767 pins through 542 buffers, with no net over a fanout of 8.

The slow-corner timing was read with the functional constraints (scan flops,
clock gates, 5% derates and 0.2 ns of uncertainty, ideal clocks, placement
wires)::

    cells 11744, cell area 275239 um2, macro area 523189 um2, core 1100586 um2
    utilization outside macros 47.7%
    worst slack max -0.272
    tns max -1.801

Only seven endpoints fail, all in ``u_ecc_report.ecc_line_q[19:12]``. The worst
path starts at ``u_data_path.read_word_q[62]``, the read register of a data
macro in its corridor, and takes 25 cells through the syndrome of the SEC-DED
decoder, the error classification of the four words and the enable of the event
register. The start flop drives 0.179 pF over the wire to the west strip with a
slew of 1.1 ns, which the repair after the clock tree buffers. A second
deep path runs from ``u_tag_pipe.tag_word_q`` through the tag compare to
``u_ready.ready_q``; synthesis names it as its latest path.

Hold reads -0.70 ns before any hold repair: the SRAM data inputs need up to
0.96 ns of hold at the slow corner. The clock tree step of the same run
(``cts`` row) repaired it to +0.097 ns, and setup to +0.410 ns.

Faults found and fixed on the way
---------------------------------

- The flow leaves scan_en and scan_mode free, and the functional constraints
  gave them no input delay, so the floorplan's check reported three inputs
  without a delay. Both now have the port budget.
- The stitch script used an option of ``lsort`` that Tcl lacks; Tcl's sort keeps
  the order of equal keys anyway.

Outline
-------

=================================  ===========  ==============
Figure                             Plan         bank-p1
=================================  ===========  ==============
cells at synthesis                 23,000       8,098
utilization outside macros         62%          47.7%
setup WNS at placement             -0.33 ns     -0.272 ns
=================================  ===========  ==============

The macros take 47.5% of the core, and the plan's column and corner need the
full 1300 x 870 um whatever the logic. At this size the bank cannot reach 62%
on that outline: with the 256x32 beside the column, the narrowest west strip
still gives about 51%. Run ``bank-p2-depth8`` shows that an outbound queue of
eight lines, as the sustained workload calls for, brings the same outline to
63%.

Not checked
-----------

Routing, extraction and the shift mode after the tree were not run, and the
clock tree's skew of 0.89 ns (latency 1.17 to 2.06 ns) is not yet bounded.
