release-compare: the release 1.3 comparison and its failures on bad inputs
==========================================================================

``make compare-release`` builds release 1.3's function from its commit
(``git archive`` of ``rtl/`` at ``7dcf91c`` with that commit's ``eco/rtl.patch``
applied) and runs the twelve bench runs whole on it and on the current RTL, in
Verilator, with the locked bench and the APB3 answer log of
``tb/l2c_apb_answer_log.sv``. ``make compare-release-netlist`` runs them on the
routed netlists at gate level against the reference RTL in the four-state
simulator, and compares ``scan_out`` between the placed and the routed
netlists of the same layout. These runs were made while the check was written,
on clones of ``d7bfdf5`` and ``e310071``.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - run
     - result
   * - ``compare-release`` at ``d7bfdf5``, no lever yet
     - PASS, 12 of 12
   * - ``compare-release`` at ``e310071``, levers in
     - PASS, 12 of 12
   * - ``compare-release RELEASE_REF_COMMIT=68eda8d RELEASE_REF_PATCH=``
       (release 1.1's RTL as the reference)
     - FAIL, 11 of 12: the ecc run fails the bench on release 1.1's RTL (20
       errors), its port log ends at line 5590, and its first APB3 answer that
       differs is at pclk 6250 (``ECC_STATUS`` reads 00010013 against 00010003)
   * - one data bit changed in a port log, ``pslverr`` flipped in an APB3 log,
       a value changed in a scan log, two port lines swapped
     - FAIL on each, at the line and cycle of the change
   * - an empty log, a missing log, a shallow clone without the reference
       commit, a placed database newer than its routed netlist, a run left out
     - FAIL on each
   * - ``compare-release-netlist`` on the layout of run power-levers
     - PASS, 12 of 12, ``scan_out`` equal in 11 runs

Two rules were added while the check was written. In the run with a random
start, lines at cycle 0 are not compared, because the reset has not yet cleared
the flops at that edge and the two sides draw their start values for different
flops, and ``scan_out`` is not compared there either, because a chain's last
flop has no reset and was resized between placement and routing, so it draws
another start value. The kit's cell models set a time scale of 1 ns / 10 ps,
which every file read after them takes: the gate-level runs then had a 6.66 ns
clock and flops without output delay, and all twelve differed from the RTL at
the APB3 answers (pclk 96 against 97). The check sets its own copies of the
models to 1 ns / 1 ps, and the logs then agree.

Reference after the pseudo-LRU repair
-------------------------------------

The repaired bank passes the pseudo-LRU update of a FILL in stage 2 or 3 on to
a lookup of the same set whose read follows it. Release 1.3 read the bits
without that update, so a miss just behind a FILL of its set could choose its
victim from the older state. The reference therefore takes the same forwarding
from ``tests/cases/plru_forward.patch``, applied after the commit's
``eco/rtl.patch``. The patch is the repair written against release 1.3's
``l2c_bank_plru.sv`` and ``l2c_bank_tag_pipe.sv``. After it, the two files
differ from the repaired ones only by the gated PLRU clocks and the SNOOP_READ
data access, two of the power levers. ``RELEASE_REF_EXTRA_PATCHES=``
compares with release 1.3 as it was built.

These runs (run compare-plru) were made on ``3abcba5`` with the repaired bank
and release 1.6's bench, in Verilator with four runs at a time.

.. list-table::
   :header-rows: 1
   :widths: 50 38 12

   * - run
     - result
     - time
   * - ``compare-release``, forwarding in the reference
     - PASS, 12 of 12
     - 328 s
   * - ``compare-release RELEASE_REF_EXTRA_PATCHES=``
     - FAIL, 4 of 12
     - 311 s
   * - forwarding in the reference, the bank of ``3abcba5`` unrepaired
       (``--design`` naming its files)
     - FAIL, 4 of 12, every log equal to the other side of the run above
     - 312 s
   * - the forwarding patch given twice, a missing patch
     - FAIL on each, before any build
     -

The eight runs that differ from release 1.3 as built are listed below. The
victims were read from a log of every op in stage 2 of each bank, bound into
the tag pipeline for this comparison only. In each run the first answer that
differs, in any bank, is a lookup that misses with no free way, whose PLRU
bits were read while a FILL of the same set was in stage 3, two cycles ahead
of it. None had the FILL in stage 2. Lines are given as line addresses in hex.

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - run
     - first port log difference (line, cycle), 1.3 against repaired
     - first victim choice that differs
   * - buffers
     - 193, 1691: AW of line 1392 against 1292
     - bank 0, cycle 1683, write, set 09, way 0 against 2
   * - regs
     - 1235, 6451: AW of line 3fe against 0fe
     - bank 0, cycle 6442, read, set 3f, way 1 against 3
   * - reset_core
     - 754, 2875: AW of line 302 in 1.3 only, where the repaired bank drops
       a clean line (282)
     - bank 0, cycle 2866, read, set 01, way 3 against 0
   * - reset_apb
     - 1213, 17815: AW of line 182 in the repaired bank only, where 1.3
       dropped a clean line (282)
     - bank 0, cycle 17806, read, set 01, way 2 against 0
   * - reset_random
     - 319, 785: AW of line 0fb against 1fb
     - bank 1, cycle 776, write, set 3d, way 1 against 2
   * - random, seed 1
     - 311, 795: AW of line 403 against 483
     - bank 3, cycle 787, read, set 01, way 2 against 0
   * - random, seed 2
     - 236, 651: read data of line 5fc one cycle later in 1.3, from the
       peer's copy, because 1.3 had evicted it
     - bank 2, cycle 609, read, set 3e, way 2 against 0, both clean, 1.3
       evicting line 5fc that the FILL had just written
   * - random, seed 3
     - 422, 1046: line 37f returned on a hit in the repaired bank, and read
       on AR at 1047 in 1.3
     - bank 1, cycle 660, read, set 3f, way 3 against 1, both clean, 1.3
       evicting line 37f

In the random run with seed 3 an earlier choice differs too (bank 0, cycle
648, two clean lines of set 3e), but neither line is requested again before
the first port difference. ``compare-release-netlist`` was not run, because
this worktree has no routed layout and the routed netlists of release 1.6 hold
the unrepaired bank. Against them the default reference is expected to fail,
so give ``RELEASE_REF_EXTRA_PATCHES=`` for a layout from before the repair.
