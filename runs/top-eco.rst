top-eco: the ECC log ECO on release 1.1's routed top
====================================================

The ECO stage (``make eco-top``) adds the first-serious-event rule of the ECC
log to release 1.1's routed and filled top. It starts from the release's
``6_final.odb`` (run top-p41), cuts the log's select nets from their old trees,
adds the patch in the window ``regs_eco_window`` and routes only the nets whose
pins changed. The bank's and the frozen top's routed DEF files that it starts
from have release 1.1's checksums (md5 ``a154831d1341fd9f90261498e07dde61`` and
``a1b6950600d126572459b5d76ce3a43e``).

.. image:: ../doc/images/l2c_top_eco_window.png
   :alt: the window regs_eco_window with the patch's cells in red

The picture is written by ``scripts/eco_window_picture.py`` from the ECO's DEF:
the window is framed in blue, the patch's 81 cells are red, other cells grey
and fill light grey.

What the stage did
------------------

=========================================  ============================================
Item                                       Figure
=========================================  ============================================
patch cells added                          81: 55 of logic, 25 select-net drivers, and
                                           one driver of a select pin moved off a shared
                                           net
antenna diodes added                       0 (global routing put one jumper on one net)
cells removed                              32 swept gates of the old select trees
fill removed, window                       101
fill added, window and swept sites         96
nets whose pins changed, routed again      115
router violations, antenna violations      0, 0
cells of release 1.1 moved                 0 (``cells_moved``, sign-off)
run time at 8 threads                      25 s for the stage, 4 s final report,
                                           13 s GDS merge
=========================================  ============================================

The ECO's routed netlist is proved equal to the patched RTL
(``make equivalence-routed``, 7 s).

Sign-off
--------

``signoff run signoff/l2c_top_eco.toml -j 8`` on this database (commit
``020b9c3`` with the bench case of ``a1d47bf`` not yet in its copy)::

    PASS  frozen       7 of 7 items passed, 511 s
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed, 3408 s
    PASS  lvs          10 of 10 items passed
    PASS  gatesim      24 of 24 items passed
    FAIL  slack        47 of 48 items passed
          fail setup/func/slow_1p08V_125C: -0.53532 ns, u_bank0/ecc_kind[1] to
          u_regs.u_core.ecc_address_q[20]/D; 18 of 21594 endpoints miss, by 4.623 ns in all
    FAIL  mutants      1 of 2 items passed
          fail all: 83.333 % (at least 85), 25 of 30 caught
    SIGNOFF FAIL l2c_top_eco (not signed off): 29 passed; failed: mutants, slack, record

The ``[frozen]`` figures are cells_added 81, cells_removed 32 (the listed swept
gates), cells_moved 0, cells_resized 0 and nets_rerouted 678: the detailed
router reworked the wires of 563 neighbouring nets besides the 115 whose pins
changed. Hold is +0.023 ns, port skew 0.367 ns, clock skew 0.524 ns and static
IR drop 0.478%, each as in release 1.1. All 18 failing endpoints are registers
of ``ECC_ADDR``. The mutant survivors are release 1.1's five (3, 6, 8, 12 and
26), none in the changed logic, and their proofs have empty logs under the
check's 20 s CPU limit, as in release 1.1. The record check failed because
``runs/signoff.csv`` had no row for the ECO top; the rows were then written with
``--record``.

Timing of the changed nets
--------------------------

``make eco-touched`` times every net that the stage routed again, in one
session for each mode and corner, with the extracted capacitance scaled by 1.12
at the slow corner and by 0.88 at the fast one. The release's column is the same
nets where they existed.

======  ======  ========  ====  =========  ========  ============  ===========
mode    corner  top       nets  setup ns   hold ns   design setup  design hold
======  ======  ========  ====  =========  ========  ============  ===========
func    slow    release     59     +0.636    +0.525        +0.233       +0.166
func    slow    ECO        108     -0.506    +1.185        -0.506       +0.166
func    fast    release     59     +4.128    +0.185        +2.006       +0.046
func    fast    ECO        108     +3.787    +0.358        +2.006       +0.046
shift   slow    release     59    +33.970    +0.525       +15.773       +0.166
shift   slow    ECO        108    +32.828    +1.185       +15.772       +0.166
shift   fast    release     59    +37.462    +0.185       +18.083       +0.025
shift   fast    ECO        108    +37.121    +0.358       +18.083       +0.025
======  ======  ========  ====  =========  ========  ============  ===========

Hold on the changed nets is at least +0.358 ns, and the design's hold is
unchanged, so the thin margins of release 1.1 are untouched. The check fails on
a hold slack below its margin, and was seen to fail with a margin of 0.4 ns
(``make eco-touched ECO_CHECK_MARGIN=0.4``: 10 hold slacks below 0.4 ns).

Flat timing with the ECO top (``make flat-timing-eco``) gives func setup at the
slow corner -0.498 ns (TNS -4.723 ns), func hold at the fast corner +0.015 ns,
shift hold +0.164 and +0.015 ns, and insertion and skew unchanged at 3.655 and
0.524 ns.

Why setup misses
----------------

The worst path runs from bank 1's ``ecc_kind[1]`` to ``ecc_address_q[20]``::

    u_bank1/ecc_kind[1] (l2c_bank)         5.233   bank pin, x = 435 um
    rebuffer67629/Y (sg13g2_inv_16)        5.539   the tap, x = 884 um
    eco_ecc_log_082/Y (sg13g2_a21oi_2)     6.808   new select 0, in the window
    eco_ecc_log_drive17/X (sg13g2_buf_8)   7.115   select net of the west multiplexer
    _063098_/Y (sg13g2_a22oi_1)            7.525   west multiplexer, x = 747 um
    ...
    ecc_address_q[20]/D                   10.012   slack -0.650 (1.12 x capacitance)

In release 1.1 the selects of the west multiplexers needed only the valids of
banks 0 and 1, whose pins are 0.3 mm away, and the gates that made them stood
beside the multiplexers. The new selects need every bank's kind. With one
window in the spine, banks 0 and 1's reports go 1.2 mm east to the window and
their selects 0.9 mm back west, and the old tail from the multiplexer to the
registers (2.6 ns) is unchanged. The paths through the east and centre
multiplexers meet or miss by less.

Attempts
--------

Each attempt was judged with ``make eco-touched`` after the whole stage.

=====================================================================  ===========
Attempt                                                                func slow
=====================================================================  ===========
cut at the tops of the old select trees (7 nets), patch synthesized    -6.422 ns
for area, inputs read at the banks' pins
inputs read at the nearest strong copy, one buffer on each output,     -1.118 ns
patch mapped for speed
strobe decoded again from its registers, the selects written as a      -1.125 ns
sum of products
cut at the multiplexers (25 nets), patch gives four selects and       -0.650 ns
their OR, a driver of each net's function, sized by reach
the patch's cells sized and buffered on the global routes, every       -0.506 ns
other cell and net untouchable
=====================================================================  ===========

Remapping and cloning in the last repair gave -0.464 ns at global route
against -0.472 ns without, and was not kept. The window cannot move west
without lengthening the east paths by as much, and the specification asks for
one window beside the register block. The miss stays in ``signoff/pending``
under ``l2c_top_eco``.
