views-correlation: timing views against sign-off
================================================

The Liberty views of ``make views`` were timed with each level's port budgets
and compared with the port slacks of sign-off's slack check on the same
layouts. The layouts are those that ``make flow`` builds at commit
``0c57fcc``, and their slack figures equal those of runs bank-p22 and top-p36.
Sign-off ran as::

    signoff run signoff/l2c_bank.toml --only slack --out build/so-slack-bank -j 4
    PASS  slack        42 of 42 items passed, 42 s
    figures: period_ns=6.666 setup_slack_ns=0.35601 hold_slack_ns=0.042335

    signoff run signoff/l2c_top.toml --only slack --out build/so-slack-top -j 4
    PASS  slack        48 of 48 items passed, 214 s
            note: timed by the project's Liberty views as given, not flat: l2c_bank
    figures: period_ns=6.666 setup_slack_ns=0.26891 hold_slack_ns=0.080013

Method
------

``make views-correlation`` puts each view into a top of its own with the
level's ports and times it in OpenSTA with the committed constraints of both
modes, at all three corners. The top's constraints lose the 4 lines (3 in
shift) that name its inner cells and pins. Sign-off counts the port budgets
from the clock arrival at one register near the mean, and a view has no
registers, so that arrival is added to every port delay, less the part up to
the view's clock pin. OpenSTA takes a reference pin's late arrival for a -max
delay and its early arrival for a -min delay, at inputs and outputs alike, and
the correlation does the same with the 5% derates. Sign-off's port slacks come
from its worst path at each endpoint: the path to each output, and the worst
endpoint path that starts at each input.

The ports are grouped by the word before the first underscore and by
direction. A group's worst slack may differ from sign-off's by 5% of the time
that the budget leaves inside the level (the period less the port delay) in
setup, and by 5% of the reference register's clock arrival in hold.

Cause and fix
-------------

The first views were written as the bank's views for the top are, from the
router's own extraction. They missed the limit in 28 of the 42 functional hold
groups of the bank, by up to 0.087 ns, and were up to 0.106 ns pessimistic in
setup. With the same rules file, the router's extraction reads 4.5% more
capacitance than sign-off's (median over 13,793 nets of the bank, equal
resistance). The hand-off views are therefore written from parasitics that
openroad extracts from a DEF of the routed database, as sign-off extracts
them. The bank's worst setup in the view session then equals sign-off's
(0.356 ns).

==================================  ===================  =====================
Bank, functional mode               router's extraction  sign-off's extraction
==================================  ===================  =====================
worst setup difference, any corner  0.106 ns             0.017 ns
worst hold difference, any corner   0.087 ns             0.014 ns
hold groups over the limit          28 of 42             0 of 42
==================================  ===================  =====================

Results
-------

Functional mode, setup at the slow corner and hold at the fast corner, in ns.
The typical corner and the shift mode agree as closely, and every figure is in
``build/views-correlation/LEVEL/correlation.csv``.

==============  ==========  ==============  ===========  =========  =============  ==========
Group           Setup view  Setup sign-off  Setup diff.  Hold view  Hold sign-off  Hold diff.
==============  ==========  ==============  ===========  =========  =============  ==========
bank ans out    1.169       1.185           -0.017       0.157      0.148          +0.009
bank ecc in     2.840       2.828           +0.012       0.091      0.101          -0.010
bank ecc out    2.277       2.293           -0.016       0.158      0.149          +0.009
bank in in      1.768       1.756           +0.012       0.115      0.125          -0.010
bank in out     3.026       3.041           -0.016       0.210      0.201          +0.009
bank init out   3.154       3.170           -0.016       0.179      0.169          +0.009
bank line out   3.164       3.179           -0.016       0.177      0.168          +0.009
bank op in      0.994       0.982           +0.012       0.110      0.120          -0.010
bank out in     0.561       0.548           +0.012       0.170      0.180          -0.010
bank out out    2.453       2.468           -0.014       0.158      0.149          +0.009
bank ready out  3.118       3.134           -0.016       0.183      0.174          +0.009
bank rst in     4.498       6.054           -1.556       none       none
bank scan in    2.584       2.571           +0.013       0.085      0.095          -0.010
bank scan out   2.108       2.124           -0.016       0.196      0.186          +0.009
bank way in     2.835       2.823           +0.012       0.108      0.118          -0.010
top apb in      7.822       7.821           +0.001       0.149      0.151          -0.001
top apb out     9.129       9.132           -0.003       0.147      0.146          +0.001
top axi in      0.654       0.640           +0.014       0.067      0.080          -0.013
top axi out     1.070       1.093           -0.023       0.208      0.199          +0.009
top c0 in       0.938       0.922           +0.016       0.101      0.117          -0.015
top c0 out      2.437       2.460           -0.023       0.257      0.247          +0.010
top c1 in       1.055       1.038           +0.017       0.078      0.091          -0.013
top c1 out      2.287       2.308           -0.022       0.300      0.290          +0.010
top rst in      4.542       2.324           +2.218       none       none
top scan in     0.689       0.673           +0.016       0.097      0.109          -0.012
top scan out    0.781       0.804           -0.023       0.373      0.362          +0.011
==============  ==========  ==============  ===========  =========  =============  ==========

Over all corners and both modes, 171 of 177 bank groups and 123 of 129 top
groups are within the limit. Without the reset ports, the views differ from
sign-off by 0.023 ns at most in setup and 0.048 ns in hold. The hand-off
netlist, slow SPEF and functional constraints read back into OpenSTA give
sign-off's worst setup of both levels (0.356 and 0.269 ns).

Defects
-------

The reset ports miss by more than the 5% share at every corner:

- The bank's view reads ``rst_core_n`` 1.556 ns pessimistic at the slow
  corner. The views are written with ``scan_mode`` free, so that the chip can
  time the chains through the level in shift, and ``scan_mode`` then lets
  ``rst_core_n`` past the synchronizer to every flop. Sign-off holds
  ``scan_mode`` low in the functional mode.
- The top's view reads ``rst_core_n`` and ``rst_apb_n`` 2.218 ns optimistic
  at the slow corner (0.981 ns at the fast one). The constraints bound the
  reset wires with ``set_max_delay -ignore_clock_latency``, and the model folds
  the clock insertion to the banks' reset pins into its setup arc, so the
  bound at the chip loses that insertion. A chip that keeps the bound must add
  the view's clock insertion to it.
- Neither view has a hold arc on the reset ports, which are synchronous tester
  inputs in shift. Sign-off's shift mode reads 0.194 ns (bank) and 0.341 ns
  (top) there at the slow corner, and the views give nothing to compare.

Both levels' views also carry setup arcs from ``scan_en`` and ``scan_mode``
that miss the functional period (the top's view session reads -12.07 ns at the
slow corner). They are shift paths, which sign-off times at 40 ns, and a chip
must hold both inputs by case analysis in its functional mode as sign-off does.

Estimates
---------

The top's views time the banks through the bank's Liberty views that the top
was built and signed off with, which come from the router's extraction. Paths
through the banks, such as the scan chains, are therefore estimates, off by
up to 0.106 ns in setup and 0.087 ns in hold as the bank's first views were. The SRAMs have
Liberty views at all three corners, so the bank's views rest on no
typical-only model. The sky130 reference netlist was synthesized against the
typical-only view of ``sky130_sram_1kbyte_1rw1r_32x256_8``, and any timing
taken from it is an estimate.

Not checked
-----------

- Flat timing of the top with the bank's hand-off views in place of the
  flow's.
- The abstracts against the GDS, by DRC or LVS at a chip level.
- Input ports whose worst path is not the worst at its endpoint, which
  sign-off's report does not list.
- Noise and crosstalk, which neither the views nor sign-off's slack check
  include.

The top's ``clk_core`` pin reached 0.5 um below the die (``place_pin`` at
y = 0 with a length of 1 um), and ``make views`` failed its outline check on
it. The floorplan now centres the pin 0.5 um above the edge (run top-p40), and
``make views`` passes every check on the release layouts.
