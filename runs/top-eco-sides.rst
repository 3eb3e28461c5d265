top-eco-sides: the ECC log ECO with selects by side
===================================================

Release 1.2's ECO top missed setup at the slow corner by 0.535 ns, because one
window in the spine made every select of the log wait for all four banks and
for a trip through the spine (run record *top-eco*). This revision builds the
same function with each side's selects beside their multiplexers, the side
choice and the load enable in the spine, and one window for each group (the
plan, section Change after release 1.1). It starts, as before, from release
1.1's routed and filled top (run top-p41), whose bank and top DEF files keep
their checksums (md5 ``a154831d1341fd9f90261498e07dde61`` and
``a1b6950600d126572459b5d76ce3a43e``).

Budget
------

The worst path of each group in release 1.2's sign-off database, rebuilt from
commit ``e954403`` (its DEF has release 1.2's md5 ``b7c9675e``), split into
stages. Times are in ns at the slow corner with the capacitance scaled by 1.12.
The start is the bank's report pin or the register's output.

======  ======================  =====  ==============  ===========  =====  ======  ========================
group   path                    start  select logic    multiplexer  tail   slack   revision's budget
                                       and wire
======  ======================  =====  ==============  ===========  =====  ======  ========================
west    bank 0 kind to          5.23   2.00            0.24         2.39   -0.506  select 1.35, tail 2.40
        ``ECC_ADDR[20]``                                                           with the side's gate
spine   request seen flag to    4.70   3.13            0.15         1.50   -0.013  load enable 2.90
        ``ECC_ADDR[5]``
east    bank 0 kind to          5.23   2.56            1.11         0.40   +0.159  east select 2.50
        ``ECC_ADDR[3]``
======  ======================  =====  ==============  ===========  =====  ======  ========================

Attempts
--------

Each attempt is judged on its global routes by the stage itself: the routes'
parasitics are timed in a session of their own, func mode at the slow corner
with the capacitance scaled by 1.12, through every net whose pins changed, and
detailed routing starts only at +0.1 ns or better. Attempts 1 and 2 ran in an
earlier session of this revision, whose databases were not kept.

==  ====================================================================  ==========  ==========
#   change                                                                global      detailed
                                                                          route       route
==  ====================================================================  ==========  ==========
1   selects by side, joins gated by OR gates in the spine and east        -0.484      not run
    windows, select drivers sized by their loads
2   NAND gates, drivers sized by reach, patch synthesized to tight        -0.388      not run
    arrivals
3   a strong buffer for each west stage's data in the west window in      -0.190      not run
    place of release 1.1's weak buffer
4   the data buffers and their NANDs kept out of the repair, which had    -0.136      not run
    traded them for smaller cells; repair margin 0.35 ns; kinds 0.9 ns
    after the valids in the patch's constraints
5   an inverting data driver onto the NAND's fast input                   -0.341      not run
6   as 4, and the weak inverters after the east stages rebuilt in the     -0.653      not run
    east window (the stages left in place)
7   as 4, with a small buffer and a strong inverter for the west data     -0.146      not run
    and a plain NAND on its fast input
8   as 7, with each side's select nets driven by copies of their          -0.192      not run
    select's gate
9   as 8, with the 15 east stages whose join and register stand in the    +0.180      +0.342
    spine, and their inverters, rebuilt in the east window
10  as 9, with a buffer in each window for the top's nets that the        +0.184      +0.406
    patch would take over a fanout of 8
==  ====================================================================  ==========  ==========

The detailed-route figure is ``make eco-touched`` on every net whose wires
changed. Attempts 3 to 8 show where the time went. The west select took 0.9 ns
from the kinds' buffers to the multiplexer whichever way its drivers were
built, and each attempt on the west data's gate moved the path by less than
0.2 ns. In release 1.1 each join in the spine sent its value 1.1 mm east to the
stage of banks 2 and 3, and that stage's weak inverter sent the result back to
the register (0.7 to 0.8 ns in the inverter alone). Rebuilding the inverter
alone in the east window (attempt 6) left the stage's weak gate driving the
wire to the window, and read worse. Rebuilding the stage with its inverter
(attempt 9) halves that trip. Every attempt kept the plan's structure. Attempt 10 is attempt 9 with one
fault mended: sign-off's electrical check found bank 0's valid net, which the
west select copies read, at a fanout of 15 (8 allowed).

One try between attempts 4 and 5, which scaled the layers' capacitance for the
repair, is void. The stage's own check found that layer values set again
override the extraction rules that the estimate follows (-0.277 ns against
+0.120 ns on the same routes), and its judgement had been written from those
values. The repair margin of 0.35 ns replaced it.

What the stage did
------------------

=========================================  ============================================
Item                                       Figure
=========================================  ============================================
new cells                                  237: 200 from the edits and 37 buffers of
                                           the repair (west 81, spine 101, east 55)
antenna diodes added                       0
cells of release 1.1 removed               88: 32 gates of the old select trees, 26
                                           weak buffers of the west data, 30 east
                                           stages and inverters rebuilt
fill removed, three windows                308
fill added, windows and removed sites      321
nets whose pins changed                    370
nets whose wires or pins changed (DEFs)    929: 747 changed, 182 new, 33 removed
router violations, antenna violations      0, 0
run time at 8 threads                      15 s for the stage, about 30 s with the
                                           final report, GDS and pictures
=========================================  ============================================

.. image:: ../doc/images/l2c_top_eco_window_west.png
   :alt: the west window with its 81 new cells in red

.. image:: ../doc/images/l2c_top_eco_window_spine.png
   :alt: the spine window with its 101 new cells in red

.. image:: ../doc/images/l2c_top_eco_window_east.png
   :alt: the east window with its 55 new cells in red

The pictures (``scripts/eco_window_picture.py``) frame each window in blue and
mark in red every cell that release 1.1's DEF lacks. Other cells are grey and
fill is light grey.

Timing of the changed nets
--------------------------

``make eco-touched`` on the 929 nets whose wires or pins changed, one session
for each mode and corner, capacitance scaled by 1.12 at the slow corner and
0.88 at the fast one. The release's column is the same nets where they exist.

======  ======  ========  ====  =========  ========  ============  ===========
mode    corner  top       nets  setup ns   hold ns   design setup  design hold
======  ======  ========  ====  =========  ========  ============  ===========
func    slow    release    738     +0.331    +0.489        +0.233       +0.166
func    slow    ECO        920     +0.406    +0.495        +0.236       +0.166
func    fast    release    738     +2.458    +0.147        +2.006       +0.046
func    fast    ECO        920     +2.386    +0.158        +2.006       +0.071
shift   slow    release    738    +18.614    +0.488       +15.773       +0.166
shift   slow    ECO        920    +18.612    +0.495       +15.772       +0.166
shift   fast    release    738    +21.777    +0.147       +18.083       +0.025
shift   fast    ECO        920    +21.777    +0.158       +18.083       +0.025
======  ======  ========  ====  =========  ========  ============  ===========

No changed net is on a path that misses setup or hold. Flat timing with the
ECO top (``make flat-timing-eco``) gives func setup +0.234 ns at the slow
corner, func hold +0.015 ns at the fast corner, shift hold +0.164 and
+0.015 ns, insertion 3.656 ns and skew 0.525 ns (release 1.1: +0.232 ns,
+0.015 ns, 3.655 ns and 0.524 ns). The routed netlist is proved equal to the
patched RTL (``make equivalence-routed``).

Worst paths, stage by stage
---------------------------

The worst endpoints of the log in each release, from the same reports as the
budget.

=======  ======================  ===================  =====  ======  =====  =====  =====  ======
release  start                   register             start  select  wire   mux    tail   slack
                                                             logic
=======  ======================  ===================  =====  ======  =====  =====  =====  ======
1.2      bank 0 kind             ``ECC_ADDR[20]``      5.23   1.88    0.12   0.24   2.39   -0.506
1.2      bank 0 kind             ``ECC_ADDR[5]``       5.23   1.88    0.12   0.25   2.32   -0.504
1.2      request seen flag       ``ECC_ADDR[22]``      4.70   2.66    0.10   0.35   2.15   -0.470
1.2      bank 0 kind             ``ECC_ADDR[24]``      5.23   1.89    0.15   0.18   2.30   -0.417
1.2      APB write index         ``ECC_ADDR[5]``       0.37   3.47    0.10   0.27   2.32   -0.414
1.2      bank 1 kind             ``ECC_ADDR[12]``      5.23   1.83    0.10   0.21   2.58   -0.334
1.3      bank 0 kind             ``ECC_ADDR[1]``       5.23   1.30    0.00   0.25   2.33   +0.503
1.3      request seen flag       ``ECC_ADDR[19]``      4.76   3.17    0.02   0.31   0.87   +0.530
1.3      bank 0 line             ``ECC_ADDR[17]``      6.32   0.00    0.11   0.55   1.94   +0.562
1.3      request seen flag       ``ECC_ADDR[3]``       4.76   2.77    0.02   1.15   0.30   +0.630
1.3      APB write strobe        ``ECC_ADDR[19]``      1.20   3.19    0.02   0.31   0.87   +0.724
=======  ======================  ===================  =====  ======  =====  =====  =====  ======

The west select now takes 1.30 ns from the bank pin, within its budget, and
the tail of a spine join is 0.87 to 1.4 ns instead of 1.5 to 2.4 ns. The log's
worst path (+0.503 ns) is better than release 1.1's (+0.331 ns). The
design's worst path, +0.236 ns, is release 1.1's and outside the log.

Sign-off
--------

``signoff run signoff/l2c_top_eco.toml --only frozen,slack,clocks,electrical,
corners,parasitics,goals,routing,antenna,equiv,sdc,constrained,exceptions`` on
this database (commit ``87d365d``, before its pending rows were removed)::

    PASS  antenna      1 of 1 items passed, 96 s
    PASS  frozen       7 of 7 items passed, 156 s
    PASS  equiv        6 of 6 items passed, 157 s
    PASS  parasitics   3 of 3 items passed, 189 s
    PASS  electrical   19 of 19 items passed, 190 s
    PASS  corners      12 of 12 items passed, 191 s
    FAIL  slack        48 of 49 items passed, 191 s
          fail pending/*: nothing fails under the pending row l2c_top_eco:slack: remove the row
    PASS  routing      6 of 6 items passed, 554 s
    PASS  exceptions   3 of 3 items passed, 655 s
    PASS  constrained  19 of 19 items passed, 655 s
    PASS  clocks       16 of 16 items passed, 655 s
    PASS  sdc          21 of 21 items passed, 656 s
    ERROR goals        2 of 6 items passed, 0 s

Setup and hold pass in both modes at all three corners, and the rows
``l2c_top_eco:slack`` and ``flat_timing_eco`` were then removed from
``signoff/pending``. The goals that failed need the bench's figures and the
die area, whose checks this run left out; cells_added (237) and cells_moved
(0) pass. The whole sign-off, DRC, LVS, IR drop and the gate-level bench among
it, ran from a clean checkout of the release, where the ECO top fails the mutant
bar alone (run record *release-1.3*).

==============================  =================  =================
figure                          release 1.2        release 1.3
==============================  =================  =================
setup, func, slow corner        -0.535 ns          +0.226 ns
TNS                             -4.623 ns          0
failing endpoints               18                 0
hold, worst mode and corner     +0.023 ns          +0.023 ns
flat setup, slow corner         -0.498 ns          +0.234 ns
flat hold, fast corner          +0.015 ns          +0.015 ns
cells added                     81                 237
cells removed                   32                 88
cells moved                     0                  0
nets rerouted (sign-off)        678                955
router violations               0                  0
DRC and LVS                     clean              clean (release-1.3)
==============================  =================  =================
