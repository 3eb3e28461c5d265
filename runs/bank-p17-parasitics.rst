bank-p17-parasitics: placement buffers and wire estimates
==========================================================

Run ``bank-p17-parasitics`` kept none of the buffers of timing-driven placement
(``-keep_resize_below_overflow 0``), so that the pin step saw every register at
an SRAM pin and the repair after placement buffered the nets from their final
places. Registers at SRAM outputs went in front of their pins as before, and
a register that only drives a macro's inputs from another macro's corridor went
to the west strip, level with its own pins. The input buffers went to their
pins. Global routing fell to 74 tracks of overflow, and the bank routed in 5 s
with no marker.

Sign-off passed, but with 51 ps of setup slack where the flow's own extraction
read 506 ps::

    figures: period_ns=6.666 setup_slack_ns=0.050599 hold_slack_ns=0.038165

The path ran from ``u_inbound.g_beat[1].slice_q[58]`` through the check-bit
encoder to ``u_data_path.check_q[21]``, with an xnor2_1 driving 156 fF at a
slew of 2.0 ns. Two faults of the flow's parasitics hid it:

- The platform's layer script sets every via cut to 2 ohms, where the
  technology LEF and sign-off take 20 (Via1 to Via4) and 4 and 2.2 (TopVia1,
  TopVia2). The xnor's net read 408 ohms in the flow's SPEF and 1,081 ohms in
  sign-off's.
- The placement and global-route estimates use the platform's layer values,
  which gave the same net 62.5 fF of wire against 131 fF extracted. The
  repair at global route saw this path at +1.708 ns and left it alone.

``flow/common/layer_rc.tcl`` now restores the technology's via resistance after
the platform's values, and makes the router estimate wires from the extraction
rules. The bank's flow reads it as ``LAYER_PARASITICS_FILE``, and so do the
timing report and the views. With it the estimate gave the net 124 fF and the
path +0.569 ns.

Run ``bank-p18-layer-rc`` repeated ``bank-p17-parasitics`` with the new
parasitics:

==========================  ===================  =================
Figure                      bank-p17-parasitics  bank-p18-layer-rc
==========================  ===================  =================
global route overflow       74                   184
setup WNS at global route   +0.689 ns            +0.582 ns
setup WNS, flow extraction  +0.506 ns            +0.711 ns
setup WNS at sign-off       +0.051 ns            +0.659 ns
hold WNS at sign-off        +0.038 ns            +0.050 ns
router markers              0                    0
signal wire                 1.398 m              1.430 m
==========================  ===================  =================

The flow's final slack now lies within 52 ps of sign-off's. The registers of
``bank-p18-layer-rc`` were still moved after placement, so some encoder gates
stayed where the placer had put them beside the old places, in the tag
corridor. Run ``bank-p19-anchors`` takes that up. The remaining difference to
sign-off comes from its slow corner, which takes 12% more capacitance.
