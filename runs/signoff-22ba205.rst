signoff-22ba205: whole sign-off of both levels
=============================================

``make signoff SIGNOFF_ARGS=--record`` ran on a clean checkout of commit
22ba205 with an empty build folder, in 77 minutes on 8 threads. It built both
levels from the RTL (DEF checksums equal to runs bank-p24 and top-p41), ran
the whole sign-off of the bank and then of the top, and then the project's own
checks. The figures went to ``runs/signoff.csv``.

A first run at commit a9e531a failed gate-level simulation at both levels
from a random start (the run record *top-mutants: idle noise and held outputs*
gives the cause), and was stopped after the bank's verdict.

Results
-------

Bank::

    PASS  slack        42 of 42 items passed
    PASS  clocks       10 of 10 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS l2c_bank: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Top::

    PASS  slack        48 of 48 items passed
    PASS  clocks       16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    OPEN  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 1 set aside)
    PASS  drc          3 of 3 items passed, 3450 s
    PASS  levels       1 of 1 items passed
    PASS  goals        4 of 4 items passed
    SIGNOFF OPEN l2c_top (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

Own checks::

    check_floorplan: PASS
    scan: chain 39 passed, length 1301 in simulation and 1301 in the netlist, 1336 bits arrived intact
    42 passed, 0 failed
    netlist: 14 of 14 control outputs known after reset
    netlist: 15 of 15 control outputs known after reset
    flat: clk_core: insertion 3.655 ns, skew 0.524 ns
    flat: PASS

======================================  ===========  ===========
Figure                                  l2c_bank     l2c_top
======================================  ===========  ===========
setup slack (ns)                        +0.224       +0.224
hold slack (ns)                         +0.016       +0.023
port skew (ns)                          0.063        0.367
static IR drop, worst rail              0.109%       0.478%
power at the sustained workload (mW)    26.5         179.6
die area (um2)                          1,080,053    6,722,256
DRC violations                          0            0
mutants caught, all / control           86.7% / 85%  83.3% / 85%
======================================  ===========  ===========

The record check had nothing to compare in this run, because ``--record``
writes the figures. The bank's hold slack of +0.016 ns is at the fast corner
in the shift mode, and the top's thinnest flat hold slack is +0.015 ns at the
fast corner. Neither is met with much to spare, and an ECO that touches either
level should be judged at the fast corner first.
