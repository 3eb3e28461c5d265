Flat timing
===========

The top is signed off with the bank as a hardened macro, timed through the
bank's Liberty views. Those views hide the bank's registers and SRAM clock pins
from the top, so the flat insertion and skew of ``clk_core`` and the paths that
cross a bank's edge are checked separately, by a flat timing run across both
levels. It links the top's routed netlist with its four bank instances
``u_bank0`` to ``u_bank3`` taken from the bank's routed netlist, annotates the top
with its own parasitics and every bank instance with the bank's, and times the
result with propagated clocks.

Each mode and corner is timed in a session of its own, because with several
corners loaded a clock's latency mixes them. That gives four sessions, ``func``
and ``shift`` at the slow and the fast corner. Every session reads the
constraints after the parasitics, with ``::clock_tree_built`` set to 1, so that
the port budgets count from the registers' mean clock arrival as at sign-off.

Running the check
-----------------

Run it from the project's root once both levels are routed::

    make flat-timing

The script is ``flow/common/flat_timing.tcl``, run by the router, and
``scripts/flat_timing.py`` drives its sessions, reads their logs and judges the
limits. The targets and variables are in ``scripts/flat.mk``. You set any
variable on the make command line.

=======================  =====================================================  ==========================================
Variable                 Default                                                Content
=======================  =====================================================  ==========================================
``FLAT_TOP_NETLIST``     ``build/l2c_top/final/l2c_top.v``                      top netlist, where SPEF files are given
``FLAT_TOP_DB``          the top's ``6_final.odb``                              routed top, for extraction and netlist
``FLAT_TOP_SPEF_slow``   empty, so extracted from ``FLAT_TOP_DB``               top parasitics, slow corner
``FLAT_TOP_SPEF_fast``   empty, so extracted from ``FLAT_TOP_DB``               top parasitics, fast corner
``FLAT_BANK_DB``         the bank's ``6_final.odb``                             routed bank, for its netlist
``FLAT_BANK_NETLIST``    ``build/l2c_bank/final/l2c_bank.v``                    bank netlist, where FLAT_BANK_DB is empty
``FLAT_BANK_SPEF_slow``  ``build/l2c_bank/views/l2c_bank_slow.spef``            bank parasitics of the view step
``FLAT_BANK_SPEF_fast``  ``build/l2c_bank/views/l2c_bank_fast.spef``            bank parasitics of the view step
``FLAT_SDC_func``        ``constraints/l2c_top.sdc``                            functional constraints
``FLAT_SDC_shift``       ``constraints/l2c_top_shift.sdc``                      shift constraints
``FLAT_CLOCK_CORNERS``   ``slow fast``                                          corners of the clock figures
``FLAT_OUT``             ``build/flat/l2c_top``                                 logs, report and summary
``FLAT_ARGS``            empty                                                  further options of the driver
=======================  =====================================================  ==========================================

The standard cells and the SRAMs are read from the kit's Liberty files of each
corner. The top's database is read with the bank's timing view of the same
corner.

The netlists of both levels are written from their databases with the antenna
diodes and without the fill cells. The extracted wires of some nets run through
a diode's pin on their way to a load, so with the flow's netlists, which leave
the diodes out, those loads lost their parasitics (three nets into
``u_bank3`` in run ``top-p36``, a FAULT). A SPEF pin that the netlists lack is
a fault.

Where no SPEF file is given for the top, each corner's parasitics are extracted
from ``FLAT_TOP_DB`` with the platform's extraction rules and the layer values of
``flow/common/layer_rc.tcl``, in a session that has read that corner's libraries.
The capacitance is then scaled by 1.12 at the slow corner and 0.88 at the fast
one, exactly as the bank's view step scales the bank's. Resistance is not
scaled at either level. The same steps on the bank's own ``6_final.odb`` give
files that equal the bank's view SPEF files line for line.

Results
-------

The run writes ``report.txt`` for you to read and ``summary.json`` for scripts,
both in ``FLAT_OUT``, together with a log and a list of clock sinks for each
session (``func_slow.log``, ``func_slow.sinks`` and so on). The report gives the
worst slack and the TNS of setup and hold in each session, the worst endpoint of
each, and the clock figures with the five latest and earliest sinks.

The clock sinks are every register clock pin and every SRAM clock pin
(``A_CLK``) that the rising edge of ``clk_core`` reaches, in the top and in all
four banks. Clock gates are branches of the tree and are not counted. A sink's
arrival is taken midway between its early and late arrival, so the 5% derates
of the constraints cancel out. The insertion delay is the latest arrival, and
the skew is the latest minus the earliest. Both are measured in the ``func`` mode
at the slow and at the fast corner, each from the sinks of its own session, so
that no arrival mixes the delays of two corners. The report gives each corner's
figures in a section of its own, with the derated range, from the earliest
early arrival to the latest late one, and the number of sinks of each level. In
``summary.json`` the list ``clocks`` holds every corner's figures, and
``clock`` the slow corner's.

==========================================  ===================
Limit                                       Value
==========================================  ===================
setup slack, each mode and corner           at least 0 ns
hold slack, each mode and corner            at least 0 ns
insertion of ``clk_core``, each corner      at most 5.1 ns
skew of ``clk_core``, each corner           at most 0.8 ns
==========================================  ===================

==========  ============  ===========================================================
Exit        Result        Meaning
==========  ============  ===========================================================
0           PASS          every limit met on routed parasitics
1           FAIL          a limit missed
2           FAULT         the check could not be made
3           ESTIMATE      an estimate met every limit, which never counts as a pass
==========  ============  ===========================================================

How it fails
------------

A check that cannot be made is a fault, never a pass. The run ends with FAULT
when any of the following happens:

* an input file is missing or empty, or a variable that the extraction needs is unset
* a session ends with an error, exits non-zero or runs past its time-out (1200 s by default, ``--timeout``)
* a session's log lacks one of its result lines, or a line does not parse
* a cell of either netlist is in no Liberty file
* a loaded net has no parasitics, or a SPEF file names a net or pin that the netlists lack
* a sink of ``clk_core`` has no arrival, or no setup or hold path is timed
* the bank instances differ in their number of register or SRAM sinks, or one has none
* a corner of ``FLAT_CLOCK_CORNERS`` is not timed, or its ``func`` session gave no clock figures

Tie cells and unconnected outputs drive no timed net and are not counted as
unannotated. The final netlists leave out the antenna diodes
(``ANTENNA_*``), which the SPEF files still name. Their pins are skipped and
counted in the report, and their capacitance (about 1.1 fF each) is lost.

For example, with a missing bank SPEF file the report ends as follows::

    Faults (the check could not be made)

      fast bank parasitics build/flat/none.spef is missing or empty

The bank timed alone with the skew limit lowered to 0.3 ns ends with FAIL and
the line ``clk_core skew 0.415 ns over 0.3 ns``. Release 1.4's top with
``FLAT_MAX_SKEW=0.3`` fails at both corners::

    Limits missed

      clk_core skew 0.710 ns over 0.3 ns at the slow corner
      clk_core skew 0.301 ns over 0.3 ns at the fast corner

Routed top
----------

On the routed layouts of release 1.8 (run ``top-b5`` with bank ``bank-r2``) the
check passes:

==================================  ====================  ========
Figure                              Value                 Limit
==================================  ====================  ========
setup slack, func slow / fast       0.078 / 2.000 ns      0 ns
hold slack, func slow / fast        0.228 / 0.049 ns      0 ns
setup slack, shift slow / fast      15.484 / 17.944 ns    0 ns
hold slack, shift slow / fast       0.228 / 0.049 ns      0 ns
insertion delay of ``clk_core``     3.902 / 1.700 ns      5.1 ns
skew of ``clk_core``, slow / fast   0.529 / 0.265 ns      0.8 ns
==================================  ====================  ========

==========  ==============  ===========  ============  ==========================
Corner      Insertion (ns)  Skew (ns)    Mean (ns)     Derated range (ns)
==========  ==============  ===========  ============  ==========================
slow        3.902           0.529        3.603         3.204 to 4.097
fast        1.700           0.265        1.545         1.363 to 1.785
==========  ==============  ===========  ============  ==========================

The latest sinks are spare flops on the taps, and the earliest the cluster
port's line assembly registers. The same check fails on release 1.7's
layouts, whose slow corner's skew is 0.893 ns.

The skew holds because the top's flow balances each tap's delay chain and each
clock gate's feed on the timed clock, once the tree is built and again on the
routed layout, against the banks' mean register arrival (*Tapaculo-L2C
specification*, section Clocks, and run record *clock-balance-layout*).

Estimates before routing
------------------------

You can run the check on a placed top with placement parasitics. The top's
netlist is then written from its database, because a placed stage has no final
netlist::

    make flat-timing FLAT_ARGS=--estimate FLAT_OUT=build/flat/estimate \
      FLAT_TOP_DB=build/l2c_top/orfs/results/ihp-sg13g2/l2c_top/base/3_place.odb

A placed top has no clock tree yet, so its propagated clock is one unbuffered net
and every figure is far off. Add ``--ideal-clocks`` to keep all clocks ideal,
which times the data paths as if the tree were perfect and leaves the clock
figures unmeasured. The report marks every estimate as such, and its best result
is ESTIMATE.

One level alone
---------------

With ``FLAT_BANKS`` empty the top's netlist is timed by itself, which serves to
check the script on the bank::

    make flat-timing FLAT_TOP=l2c_bank FLAT_BANKS= FLAT_OUT=build/flat/bank \
      FLAT_TOP_NETLIST=build/l2c_bank/final/l2c_bank.v \
      FLAT_TOP_SPEF_slow=build/l2c_bank/views/l2c_bank_slow.spef \
      FLAT_TOP_SPEF_fast=build/l2c_bank/views/l2c_bank_fast.spef

Note that in a flat run the register nearest the mean clock arrival, which the
port budgets count from, is chosen among the banks' registers too. The top's own
sign-off sees only its own registers, so its port budgets can differ slightly.
