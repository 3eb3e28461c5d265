spares-layout: both levels laid out again with spare cell groups
================================================================

Release 1.6 lays out both levels again from release 1.5's RTL, bench,
floorplan, outline, macro places and pins, with spare cell groups created by
``flow/common/spares.tcl`` after the first global placement and before scan
stitching. Every layout below was made in the working tree on 8 threads; a
whole layout takes about 1 minute for the bank and 3 to 4 minutes for the top.
Each was judged by ``signoff run --only slack,electrical,clocks`` (and the
bank's whole sign-off), by ``make flat-timing`` and by ``make spare-report``.

Bank
----

========  ================================================================  =====================================
run       change                                                            result
========  ================================================================  =====================================
bank-s1   first groups, clock gate enable tied low, tie nets named          hold -0.0015 ns into an SRAM
          as their tie cells, points clamped onto the strip's edges         ``A_DIN``; 43 groups, 657 cells
bank-s2   grid points placed with their groups, coverage counted            slack, electrical, clocks pass;
          from where each group landed, greedy cover of the edges           whole sign-off: the netlist reader
                                                                            stops on ``spare_c000_hi0``, a
                                                                            cell and a net of one name
bank-s4   tie nets renamed ``<tie cell>_net``                               28 checks pass; ``constrained``
                                                                            fails: 45 scan inputs behind spare
                                                                            flops unconstrained in both modes
bank-s6   clock gate enable tied high                                       every check passes but ``record``
                                                                            (cell area, power 19.43 mW against
                                                                            18.37, setup +0.153 ns)
========  ================================================================  =====================================

In bank-s4 sign-off's timer left every spare flop unclocked: it stops the
clock at a gate whose functional enable is held low, even in the shift mode
where the test enable ``SCE`` is held high. The router's own timer propagates
the clock there, so the flow had repaired those paths. A standalone run of the
timer on the sign-off netlist found no path from ``spare_r003_flop1/CLK`` with
``GATE`` at 0 and ``SCE`` at 1. With the enable tied high the spare flops clock
in every cycle and hold their tied-low ``D``, which costs about 1.06 mW a bank
at the sustained workload.

Top
---

========  ================================================================  =====================================
run       change                                                            result (flat timing, slow corner
                                                                            unless named)
========  ================================================================  =====================================
top-s1    first groups                                                      the tree step stops: the clock gate
                                                                            feeds find no tap for the ``pclk``
                                                                            spare gates on the port's net
top-s2    ``pclk`` spare gates left to the tree builder                     skew 1.099 ns, insertion 4.358 ns;
                                                                            sign-off hold -0.060 ns, 112
                                                                            endpoints at the fast corner
top-s3    spare gates left under the tree builder's leaves                  skew 0.867 ns, setup -0.238 ns
                                                                            (``scan_out[25]``)
top-s4    tie nets renamed, ``CLOCK_SUBTREE_DELAY`` 0.5 to 0.6              skew 0.675 ns; setup -0.229 ns
                                                                            (``scan_out[31]``), fast hold
                                                                            -0.013 ns; sign-off -0.040 ns and
                                                                            -0.006 ns
top-s6    scan outputs 0.4 ns tighter in the flow and buffered at           setup +0.058 ns, fast hold -0.017 ns
          size 4, inputs 50 ps more hold, gate enable high                  (outputs), skew 0.787 ns; sign-off
                                                                            slack passes
top-s7    outputs' minimum delay +0.05 ns in the flow                       fast hold -0.033 ns on 40 outputs
top-s8    outputs' minimum delay +0.12 ns                                   setup -0.178 ns, skew 0.873 ns
top-s9    outputs' minimum delay -0.1 ns                                    setup +0.076 ns, fast hold
                                                                            +0.035 ns, skew 0.803 ns
top-s10   one delay stage ahead of each bank's clock pin                    setup -0.022 ns, skew 0.832 ns
top-s11   spare gates lifted one level up the tree                          skew 0.888 ns; 120 spare flops on
                                                                            the falling edge
top-s12   lifted only within the tree builder's buffers, keeping     s      etup -0.043 ns, skew 0.837 ns
          the clock's sense (27 gates)
top-s13   as top-s12 without the bank stage                                 setup -0.094 ns, skew 0.825 ns
top-s14   top-s9's settings, committed (``f3f21b9``)                        as top-s9; DEF equal in the release
========  ================================================================  =====================================

The causes, as read from the paths and the sinks' arrivals:

* top-s2: hung on the taps' delay chains like the design's gates, the 132
  spare feeds loaded the chains and put the crossbar's registers 0.77 ns after
  the mean. The spare gates now stay under the tree builder's leaves.
* top-s3: the bank's view now gives a clock tree path of 1.177 ns against
  1.378 ns in release 1.5, and the taps' subtrees hold the spare gates too. The
  taps' free registers came 0.38 ns after the banks'. A subtree delay of 0.6 ns
  takes one delay stage off every tap.
* top-s4 and s6: the bank's view reads the chain ends' output arcs faster than
  flat timing, and outputs driven straight from a register had no hold buffer.
  The flow's own constraints (``flow/l2c_top/flow.sdc``) time the scan outputs
  0.4 ns tighter and give the cluster and memory ports more hold; sign-off's
  constraints are unchanged. top-s7 and s8 gave the outputs' minimum delay the
  wrong sign, which eased hold.
* top-s9 onward: with the gate enable high, the spare flops are clock sinks in
  the functional mode and come up to 0.2 ns after their tap's free registers,
  behind their gate. They are the latest sinks, and the banks' SRAM clock pins
  the earliest. Delaying the banks' clock (top-s10) made the memory slice's
  registers the earliest instead, and lifting the spare gates up the tree
  (top-s11 to s13) either changed the clock's sense across an inverter or, with
  that excluded, reached too few of the late gates, while the routed result
  moved by up to 0.17 ns of setup. Each attempt was worse than top-s9, so the
  release keeps top-s9's settings, and the flat skew of 0.803 ns stays open.

Global route and congestion
---------------------------

The top's global route ended with 20,977 tracks of overflow against 15,620 at
release 1.5 in top-s2, and with 16,965 in top-s14, its tightest bin at
(403.2, 907.2) um on the band's south edge (``doc/images/l2c_top_congestion.png``), and the detailed router cleared it with no violation, as in every
attempt above. No group was moved off its point for congestion. The bank's
global route overflowed by 105 and then 45 tracks before the detailed router
cleared it.
