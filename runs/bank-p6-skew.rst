bank-p6-skew: bounded clock skew
=================================

The clock tree of run ``bank-p3`` spread its latency from 1.05 to 1.89 ns, a
skew of 0.84 ns, because the tree builder spends skew on timing unless it is
bounded::

    [INFO CTS-0901]  Latency 1052.8 - 1893.8 ps, skew 841.0 ps, largest slew at a register 85.5 ps

That alone takes the flat skew budget of 0.8 ns, which the top shares, and it
breaks sign-off's limit of 500 ps between the registers on port paths and the
mean. This run built the tree again on the placement of ``bank-p3`` with
``-max_skew 0.3`` and the same repair::

    [INFO CTS-0901]  Latency 1845.5 - 2192.0 ps, skew 346.5 ps, largest slew at a register 82.5 ps
    [WARNING CTS-0927] clk_core reaches a clock gate or divider 1260.9 ps before its last register.

==========================  ==========  ============
Figure                      bank-p3     bank-p6-skew
==========================  ==========  ============
tree skew                   0.84 ns     0.35 ns
latency                     1.05-1.89   1.85-2.19 ns
setup WNS after repair      +0.244 ns   +0.290 ns
hold WNS after repair       +0.087 ns   +0.087 ns
hold buffers                566         963
utilization outside macros  66.9%       68.1%
==========================  ==========  ============

The bound costs 0.3 ns of latency and 400 hold buffers, and setup gets better.
The flow now builds the tree with ``-max_skew 0.3``. The latency of 2.2 ns is
above the plan's estimate of 1.8 ns inside a bank, which the top's tree must
allow for. The clock gates sit 1.26 ns ahead of the last register, and their
gating checks pass. Routing was not run on this tree.
