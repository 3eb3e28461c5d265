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
