top-p17 to top-p23: the top's first routing passes
===================================================

The top had only been placed (run top-p16, 238,405 tracks of global-route
overflow). These runs took it to GDS for the first whole sign-off run and
worked the overflow down. Each was judged at global route, and the detailed
router was let run only as a first pass, with congestion allowed and eight
iterations.

Outline and scan flops
----------------------

The die grew to 3040 x 2300 um, the most that 7 mm2 at 1.32:1 allows, and the
edge margin fell to 20 um. The band is 521.64 um and the spine 399.52 um, so
the top's cells start at 57% of band and spine in place of 68% (top-p17:
overflow 188,790). Port regions at 50% in place of 60% spread the ports'
congestion with them and raised the overflow to 200,693 (top-p18), so the
regions stay at 60%. Flops without ``Q_N`` take ``sg13g2_sdfrbpq_1``, 5.4 um2
smaller than ``sg13g2_sdfrbp_1``, which took 63,000 um2 off the top.

First pass and whole sign-off (top-p20)
---------------------------------------

``make flow-top`` reached GDS, with 157,899 router violations. The whole
sign-off run failed as expected on routing, DRC (21,958 of M2.b alone), LVS
(163 shorts), antennas (566 nets) and slack, and it showed three faults of
the flow itself::

    FAIL  slack   setup/func/slow_1p08V_125C: -7.0353 ns, u_bank3/out_data[42] to u_port1.rd_data_q[170]
    FAIL  clocks  port_skew/func/slow_1p08V_125C/clk_core: 1.0496 ns (at most 0.5)
    FAIL  crossings  unlisted/func: 353 crossings with no [[crossing]] entry
    FAIL  structure  constant_output: 10 constant outputs (axi_araddr[0] ...)

The setup path ran through ten hold delay cells. Placement clocks the bank pins
1.18 ns early by ``set_clock_latency`` to stand for the banks' internal
latency, and that latency stayed on the pins after the tree, so hold repair saw
every bank launch about 4 ns early and put in 15,069 hold buffers (cell area
1.31 to 1.59 mm2). The post-tree hook now removes the latency and propagates the
bank pins' clock: 2,294 hold buffers, and the clk_core WNS at 4_cts went from
-5.007 to +0.150 ns (top-p21, overflow 167,329).

The top's TopMetal1 straps were 4.0 um wide at a 25 um spacing, and their via
stacks from the Metal1 rails took about 15% of the Metal2 and Metal4 tracks in
the band. At 2.2 um every 37.8 um, as in the bank, the overflow fell to 148,421
(top-p22), with Metal2 from 32,832 to 22,564 and Metal4 from 9,587 to 4,678.

The crossings of the APB3 handshake and the reset into the banks, and the
line-aligned AXI4 address bits and unread inputs, were listed with their
reasons in the top's sign-off configuration.

Smaller ordering point (top-p23)
--------------------------------

The ordering point was rewritten with shared txn decodes, one-hot picks and a
place in line for the intervention order: 18,653 cells in place of 22,079,
58,234 for the top. Every bench run and figure stayed the same. With it and
the two fixes above, the overflow fell to 93,878 and the detailed router ended
at 3,226 violations:

========================  ==========  ==========  ==========  ==========
Figure                    top-p20     top-p21     top-p22     top-p23
========================  ==========  ==========  ==========  ==========
global-route overflow     199,479     167,329     148,421     93,878
hold buffers at the tree  15,069      2,294       1,889       1,415
router violations         157,899     not run     not run     3,226
setup WNS, slow (ns)      -7.035      +0.150 *    not run     -1.724
========================  ==========  ==========  ==========  ==========

\* at 4_cts with placement wires; the others are sign-off's.

The overflow left is inside the two cluster ports, where the four 256-bit
write-line buffers, the line assembly and the read data register meet the
banks' links. The flat timing script could not run on top-p23, because the
extraction refuses a layout with shorts (RCX-0577, 2,231 faults), so it
reports FAULT. The scan shift of all 40 chains and the four-state reset check
pass on its netlist.

Whole sign-off of top-p23
-------------------------

``signoff run signoff/l2c_top.toml -j 5 --record`` at commit 9586a71, with the
bank's own whole run at the same commit (SIGNOFF OPEN on its mutant bar)::

    PASS  structure    7 of 7 items passed
    PASS  crossings    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    FAIL  antenna      0 of 1: 498 nets break an antenna rule
    FAIL  electrical   13 of 19: 10 pins over slew, 25 over capacitance
    FAIL  slack        42 of 48: setup -1.724 ns, 1377 of 23764 endpoints
    FAIL  clocks       15 of 16: port_skew 0.64739 ns (at most 0.5)
    FAIL  lvs          9 of 10: 659 shorts
    PASS  power        4 of 4 items passed
    FAIL  routing      4 of 20 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  ir           2 of 2 items passed
    FAIL  drc          3 of 11: M5.b 817, M4.b 406, M2.b 283, M3.b 130, TM1.b 46
    OPEN  mutants      20 of 30 caught (66.7%), control passes
    SIGNOFF FAIL l2c_top (not signed off): 21 passed

The power is 176 mW in the sustained workload, and the static IR drop passes
over the top's TopMetal2 pins. Every failing check is in ``signoff/pending``
with its figure. The next step is less wiring in the cluster ports, then a
detailed routing that is let run to its end.
