clock-balance-layout: the top's taps and gate feeds balanced on timed delays
============================================================================

Release 1.7's top (run top-r4) missed the flat clock skew limit at the slow
corner, 0.893 ns against 0.8 ns. Each of the five taps is fed through a chain
of ``sg13g2_buf_2`` stages sized at the flow's estimate of 0.12 ns a stage, and
each of the 191 clock gates through a feed buffer hung on a branch buffer of
one chain net, chosen to match its tap's own registers at placement. Neither
choice was timed against the banks, and neither was looked at again once the
top was routed.

Cause
-----

A standalone session on top-r4's routed database with its scaled slow
extraction (the same parasitics that flat timing reads) gave the arrivals of
every group. Against the banks' mean register arrival, the taps' own registers
came 0.35 to 0.41 ns late on the band and the centre, and 0.24 ns early on the
south spine. The gated groups ranged from 3.42 ns (the register block's access
gate) to 4.30 ns (the ordering point's answer gates). A routed stage takes
0.094 to 0.239 ns, and the slowest are those whose nets also drive branch
buffers, since each branch carries up to eight long feed wires. The chain's
length and each feed's point therefore depend on the layout's loads, which the
fixed per-stage estimate does not see.

::

    cell clock_delay_centre_8  sg13g2_buf_2 in=2.433 out=2.625 fanout=5
    cell clock_delay_centre_10 sg13g2_buf_2 in=2.805 out=2.997 fanout=5
    cell clock_tap_centre      sg13g2_buf_8 in=3.211 out=3.360
    clock_tap_centre free regs     n=680  mean 4.005 ns
    banks' registers               mean 3.675 to 3.685 ns
    clock_gate_branch_1 u_order.g_entry[0].u_answer_gate   mean 4.301 ns

Repair
------

``flow/l2c_top/clock_balance.tcl`` times the clock and balances it to one
target, the mean arrival at the banks' clock pins plus the bank's own mean
register latency. The bank's view step now writes that latency for each corner
(``l2c_bank_slow.clock``, 1.1591 ns). Each tap's chain gains or loses whole
stages, and each feed moves to the chain net, or a stage after the chain's
end, whose arrival makes its group meet the target. The step runs twice: after
the tree, on the placement estimate, in place of the old feed placement; and
in the routed repair hook, on the scaled extraction, ahead of the timing
repair, after which only the changed clock nets are routed again.

Runs
----

=======  ==================================================  ===============================================
run      change                                              result (flat timing unless named)
=======  ==================================================  ===============================================
top-b1   balance once: feeds, taps, feeds                    skew 0.546 / 0.275 ns, insertion 3.893 /
                                                             1.691 ns, setup +0.112 ns, fast hold +0.016 ns
top-b2   taps and feeds in up to four turns                  skew 0.521 / 0.261 ns, setup +0.108 ns, fast
                                                             hold +0.049 ns; feeds of one branch traded
                                                             places in every turn (14, 15, 17, 19 moves)
top-b3   a shift only for a clear gain, and after the        skew 0.530 / 0.264 ns, setup +0.043 ns, fast
         first turn a feed moves only when 0.12 ns off       hold +0.049 ns; turns end at 3 and 1 moves;
                                                             sign-off setup +0.015 ns
top-b4   top-b3 with the routed repair's setup margin        skew 0.529 / 0.265 ns, insertion 3.902 /
         raised from 0.05 to 0.1 ns                          1.700 ns, setup +0.078 ns, fast hold
                                                             +0.049 ns; sign-off setup +0.029 ns,
                                                             hold +0.074 ns
=======  ==================================================  ===============================================

Each run is a whole layout of the top on bank-r2's unchanged layout; the
bank's flow ran again because its view script changed, and its DEF kept the
MD5 ``afc39821...``. Every top run reproduces top-r4 up to the tree. top-b3's
flow at 4 threads in place of 8 gave the same balance, slack and flat figures.

The balance log of top-b4, after the tree and after routing:

::

    clock balance: banks' mean register arrival 3.452 ns
    clock balance: tap centre +0.339 ns off, 0.145 ns a stage, 2 stages fewer
    clock balance: round 2, 4 taps shifted, 33 feeds moved
    clock balance: round 4, 0 taps shifted, 3 feeds moved
    clock balance: 359 feed moves, 53 cells added, 22 removed
    clock balance: round 4, 0 taps shifted, 1 feeds moved
    clock balance: 24 nets changed, 20 of them lose their wires
    clock balance: routed target 3.602 ns, 196 groups from -0.218 to +0.187 ns
    route repair: before
    worst slack max -0.365
    route repair: after
    worst slack max 0.078
    worst slack min 0.022

Before and after
----------------

============================  ===============  ===============
figure (flat timing)          top-r4           top-b4
============================  ===============  ===============
skew, slow / fast             0.893 / 0.359    0.529 / 0.265
insertion, slow / fast        4.314 / 1.831    3.902 / 1.700
setup, func slow              +0.206           +0.078
hold, func fast               +0.038           +0.049
hold, shift fast              +0.010           +0.049
============================  ===============  ===============

The latest sinks are now spare flops on the taps (3.902 ns) and the earliest
the cluster port's line assembly registers (3.372 ns).

Routing check
-------------

The first release run of top-b4 (commit ``e7e9f03``) failed sign-off's routing
check on one net, which the router's own check had passed::

    FAIL  routing      5 of 6 items passed
          fail rules/Metal_Spacing/Metal1: 2 in .../routing/violations.txt:
          clknet_leaf_3__001047_ at 373.920 1245.463 um, clknet_leaf_3__001047_ at 374.847 1245.450 um

The net left its driver, an ``inv_16`` leaf of the tree builder, on a Metal1
wire with four patch rectangles above it, two of them 0.16 um apart. Nothing
near it had changed since global routing. The routed repair hook now routes
the nets that the level names again at its end (``ROUTE_AGAIN_NETS``), and
top-b5 names this one. The router took it on Metal3, and sign-off's routing
check passes (6 of 6). Flat timing and the balance are top-b4's to the
picosecond. top-b5 is the layout of release 1.8.

Setup margin
------------

Sign-off's setup slack is +0.015 ns on top-b3 and +0.029 ns on top-b4, against
+0.204 ns on top-r4, since the band and centre taps, which captured 0.35 ns
late, now meet the banks. top-b3's worst path ran from a crossbar output
register on the centre tap to ``u_port1.rd_id_q[0]`` on the east band tap, and
top-b4's from ``u_crossbar.g_direction[1].out_data_q[74]`` to bank 2's
``in_data[74]``, through a size-1 buffer, an ``a22oi_1`` and a ``nand3_1`` on
wires of about 1,300 um (1.02, 1.66 and 1.46 ns). The routed repair works to
its margin but stopped at +0.078 ns by its own timing (``RSZ-0062``, 31 cells
resized). The same path read in one session with each extraction gives
+0.106 ns with the router's and +0.030 ns with sign-off's: sign-off's extractor
reads the three nets 2 to 5% heavier (0.2076 against 0.2124 pF on the first).
Over all nets above 100 fF the two agree within a median of 0.7%, but single
nets differ by up to 17%.

::

    top-b4  PASS  slack  48 of 48 items passed
            figures: setup_slack_ns=0.028636 hold_slack_ns=0.074146

The routed repair also padded hold: 172 endpoints were up to 0.030 ns short
after the balance, and it inserted 1,042 hold buffers and resized 429 cells.

Not checked
-----------

* top-b1 and top-b2 were judged by flat timing only, top-b3 by flat timing and
  sign-off's slack, clocks and electrical checks.
* The balance holds a group's mean, not its spread: the tree builder's subtree
  below a tap or a gate is left as built.
