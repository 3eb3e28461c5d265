bank-p7: first bank to GDS
===========================

The committed RTL (6a11c97) ran through the whole flow to GDS with the tree
bounded at ``-max_skew 0.3``, and sign-off's slack, electrical and clocks groups
were run on the routed DEF with extracted parasitics (a trial configuration
that adds the shift mode's port entry).

Placement gave 62.9% outside the macros, the tree a skew of 0.27 ns (latency
1.04 to 1.31 ns), global routing 1,344 tracks of overflow and detailed routing
no marker::

    PASS  slack        42 of 42 items passed, 32 s
    FAIL  electrical   18 of 19 items passed, 32 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_core_n
    PASS  clocks       10 of 10 items passed, 71 s
    figures: period_ns=6.666 setup_slack_ns=0.31263 hold_slack_ns=0.038645

The port buffer that the flow puts on rst_core_n was gone after global
placement: the timing-driven placer rebuffered the port net, which then drove
the reset synchronizer's bypass mux and a buffer. A new step before the repair
(``flow/common/port_buffers.tcl``) now puts a buffer on every input port that
meets logic directly and marks each port net as not to be touched, so that no
later step moves logic onto it.

Run ``bank-p7-ports`` repeated the flow from the repair stage. rst_core_n
then drove only its buffer, and electrical failed on other items instead::

    fail slew/func/slow_1p08V_125C: 3 pins over; worst u_tag0.u_macro/A_DIN[37] 0.7489 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_tag1.u_macro/A_DOUT[45] 90.53 fF (at most 64)

The register behind ``u_tag1``'s A_DOUT[45] (``u_tag_pipe.tag_word_q[109]``) sat
at y = 22.7 um, below ``u_tag0``, 565 um of wire from its pin. A_DIN[37] is one
net to both tag macros, 1,328 um long. Run ``bank-p10-pin-registers`` takes
these up.

==========================  =========  ==============
Figure                      bank-p7    bank-p7-ports
==========================  =========  ==============
setup at sign-off           +0.313 ns  +0.127 ns
hold at sign-off            +0.039 ns  +0.031 ns
global route overflow       1,344      1,536
router markers              0          0
electrical                  1 fail     10 fails
==========================  =========  ==============
