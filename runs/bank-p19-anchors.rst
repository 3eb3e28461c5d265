bank-p19-anchors: pin registers fixed before placement
=======================================================

Registers moved after global placement leave their logic behind: in
``bank-p18-layer-rc`` encoder gates of the inbound line stayed in the tag
corridor, 700 um from their registers in the west strip. The pin step
(``flow/common/pin_registers.tcl``) now runs before the first global placement
and fixes the registers there, so that the placer puts the logic around them.
It decides from the netlist alone:

- A register at an SRAM output, or one that drives nothing but an SRAM's
  inputs, is fixed in front of the pins, one row out from the pin edge.
- A register that drives an SRAM's inputs and logic besides (the inbound line,
  which also feeds the check-bit encoders) is fixed in the west strip beside
  the mouth of its macro's corridor, four to a row with room for its logic.
- A register that meets two macros stays free.

After global placement ``flow/common/pin_cells.tcl`` frees them for
legalization and puts each input buffer at its pin. The step fixed 434
registers in front of the pins and the 256 inbound line registers beside the
corridors.

==========================  ==================  ==================  =========
Figure                      bank-p19-anchors    bank-p20-hold       bank-p21
==========================  ==================  ==================  =========
placement buffers kept      no                  no                  yes
HOLD_SLACK_MARGIN           0.1                 0.2                 0.1
setup WNS at placement      -1.009 ns           -1.009 ns           +0.234 ns
global route overflow       10                  13                  8
setup WNS at global route   +0.534 ns           +0.471 ns           +0.540 ns
hold buffers                833                 3,487               747
utilization after routing   63.2%               69.4%               63.4%
signal wire                 1.249 m             1.299 m             1.251 m
setup WNS at sign-off       +0.456 ns           +0.375 ns           +0.384 ns
hold WNS at sign-off        +0.003 ns           +0.021 ns           +0.021 ns
router markers              0                   0                   0
==========================  ==================  ==================  =========

Fixed pin registers cut the wire by 13% against ``bank-p18-layer-rc``, and
the overflow to almost nothing. The placement figures are before any timing
repair, with ideal clocks. In ``bank-p19-anchors`` they show the read-word
registers driving the wire to the decoders unbuffered (``read_word_q[58]``,
203 fF, 1.18 ns). With the fixed registers the placer's buffers no longer hide
anything from the pin step, so ``bank-p21`` keeps them again, and the
placement meets timing before the tree.

The hold slack of ``bank-p19-anchors`` ended on ``u_data0`` A_DIN[45], whose
hold time is 0.368 ns at the fast corner. A hold margin of 0.2 ns in
``bank-p20-hold`` took that path to +0.127 ns, but cost 2,650 more buffers
and six points of utilization, so it was dropped. Its worst hold, as in
``bank-p21``, is the removal check of the reset synchronizer in the shift
mode, which the flow does not see, because it repairs with the functional
constraints, where rst_core_n has no hold check.

bank-p21 and the build
----------------------

The settings of ``bank-p21`` are the bank's, and a clean build of
``l2c_bank-final`` gives the same DEF, in 57 s from synthesis to GDS on 8
threads; 4 threads give the same routes. Sign-off of that build (slack,
electrical, clocks)::

    PASS  electrical   19 of 19 items passed, 28 s
    PASS  slack        42 of 42 items passed, 28 s
    PASS  clocks       10 of 10 items passed, 57 s
    figures: period_ns=6.666 setup_slack_ns=0.38376 hold_slack_ns=0.021374

=======  ===========  ==========  ==========  ==========
Mode     Corner       Setup (ns)  Hold (ns)   Worst hold
=======  ===========  ==========  ==========  ==========
func     slow         +0.384      +0.196      u_data0 A_DIN[45]
func     typical      +1.650      +0.077
func     fast         +2.189      +0.031      u_data0 A_DIN[45]
shift    slow         +20.582     +0.146      u_reset_sync
shift    typical      +21.779     +0.066
shift    fast         +22.418     +0.021      u_reset_sync
=======  ===========  ==========  ==========  ==========

The worst setup path starts at ``u_tag_pipe.tag_word_q[54]`` and ends at
``u_data_path.stage3_meta_q[52]``, through the stage 2 compare and the victim
choice in 15 levels of logic. The clock tree reaches the registers at 1.27 ns
(slow) with 0.11 ns of skew. No violation is left, so the routed database
needs no ECO.

The views for the top (``make l2c_bank-views``) were written from this build's
``6_final`` in build/l2c_bank/views: the LEF abstract, Liberty for the slow,
fast and typical corners, each in a session of its own with the capacitance of
sign-off's corner and from the functional constraints without the driving
cell, and the GDS. The models give a clock latency of 0.89 to 1.18 ns at the
slow corner (0.39 to 0.51 ns at the fast one) and a clock-to-output of 1.81 ns
(slow) and 0.74 ns (fast) on ``out_valid``.

The same build passed sign-off's placement, macros, grid, routing, antenna,
DRC (without density), LVS, corners, parasitics, sdc, constrained, exceptions,
structure and equiv checks. Not checked: power and IR drop, the bench on the
final netlist, the RTL and crossings checks, and the views against a flat
timing of the top.
