top-p25 to top-p37: the top routed clean
=========================================

After its first routing pass (run top-p23) the top still overflowed global
routing by 93,878 tracks inside the two cluster ports, and its detailed
router stopped at 3,226 violations. These runs took it to a clean route and
closed its timing. Runs top-p27 to top-p35 were made from the working tree on
commit 130dd9f; the changes that they tried are in commits 8a8ab6f and
3677fbb, whose layout is run top-p36.

Cluster ports
-------------

The plan's own sizing gives under one write-line buffer in use a cluster, and
the four 256-bit buffers with their 8:1 engine selects were the largest share
of the nets across the west port's band cuts. Two buffers took 1,086 flops off
the top (58,234 to 55,324 cells at synthesis, commit ac40db4). The overflow
rose instead, from 93,878 to 113,123 tracks (top-p25), and the net classes
across the cuts showed why::

    == x = 500.0: 2597 nets
        478  port0.queue | port0.queue
        253  pin.c0_req_wdata | pin.c0_req_wdata
        236  port0.wbuf | pin.c0_req_wdata

The flow buffers every port just before global placement, after the unit
regions are made, so the port buffers belonged to no region, and the placer
kept them out of every region's box. The cluster links' buffers sat at the far
edge of each port, about 700 um from their pins (``input9217`` of
``c0_req_wdata[5]`` at x = 712 um, its pin at x = 0.4 um and its loads at
x = 336 um), and every link bit crossed its port twice. A pre-placement hook
now buffers the ports itself and adds each buffer to the region of the logic
that it serves, and after global placement each port buffer is moved to its
pin:

=========================  ==========  ==========
Figure                     top-p25     top-p26
=========================  ==========  ==========
global-route overflow      113,123     8,311
wirelength (m)             11.31       9.12
router violations          not run     0
=========================  ==========  ==========

The detailed router clears the overflow that is left, and top-p26 passed DRC
and LVS at sign-off. Every later run also ended with no router violation.

Timing and scan
---------------

Sign-off of top-p26 showed four faults of the flow:

- Hold repair put 3 ns of delay cells on the held APB words, against the
  3.7 ns between the pclk and clk_core trees, and the paths then missed their
  one-period bound by 1.58 ns. Those words are held through the handshake, so
  they have no hold check now, in either mode.
- The scan chains mixed pclk and clk_core flops with no lockup latch, and a
  pclk flop was linked ahead of a clk_core synchronizer. Shift hold missed by
  2.9 ns on 77 joins (top-p27). The stitching now keeps each chain within one
  clock between lockup latches, and every chain starts and ends on clk_core
  (a chain that ended on a pclk flop failed the crossings check, top-p29).
- The top estimated its wires with the platform's layer values, which read
  the long links between the centre and the banks 0.7 ns faster than
  extraction. It now takes the bank's values, and the repairs keep 0.5 ns of
  setup margin (top-p30: -0.674 ns; top-p31 with the margin: -0.237 ns;
  top-p34 with both: +0.331 ns).
- Four nets into bank pins broke the antenna rule at sign-off though the
  flow's check passed, and a port net broke it on TopMetal1. Diodes now stand
  beside every bank input, and port buffers next to their pins.

Clock skew
----------

A clock gate and the subtree behind it came about 0.8 ns after the free
registers of the same tap. The port skew was 0.543 ns against 0.5 at the
cluster ports' data registers (top-p30). Moving the gates' clock inputs up the
tree across an inverter clocked their registers on the falling edge, which
sign-off showed as a path launched by ``clk_core'`` (top-p33), so moves keep
the polarity. The gates are now fed from their tap's net through buffers of
their own, and the few registers on shallow branches of a tap get delay
buffers:

=========================  ==========  ==========  ==========
Figure                     top-p30     top-p35     top-p36
=========================  ==========  ==========  ==========
port skew (ns, limit 0.5)  0.543       0.417       0.433
top clock skew (ns)        1.077       1.203       0.816
flat skew, both levels     not run     1.384       0.983
flat insertion (ns)        not run     4.873       4.412
setup WNS, slow (ns)       -0.674      +0.329      +0.269
hold WNS (ns)              +0.083      +0.078      +0.080
=========================  ==========  ==========  ==========

Open
----

- The flat skew over both levels' registers and SRAM clock pins is 0.983 ns
  against 0.8. The banks' SRAM clock pins arrive first (3.49 ns) and the gated
  registers of the memory interface last.
- The flat timing script reports FAULT because three nets into bank3's
  inbound pins get no parasitics when the two levels' files are joined
  (``_027156_``, ``net17801``, ``net17812``), with the router's extraction and
  with sign-off's. Its slacks are positive in both modes at both corners.
- The placement-time repair keeps the same few paths into the banks' inbound
  pins tight; no ECO was needed for this layout.
