release-1.6: spare cell base
============================

Release 1.6 is commit ``ca3e5ef``. It lays out both levels again from release
1.5's RTL, bench, floorplan, outline, macro places and pins, with spare cell
groups for metal-only ECOs (``doc/plan.rst``, section Spare cells (release
1.6); run record *spares-layout* for the layouts that decided the settings).

Runs
----

Every run was made on a clean clone of ``ca3e5ef`` with an empty build folder,
on 8 threads for the flow and the sign-off runs, from 18:57 to 19:57, and the top's gate-level bench after that. The lever
check ran beside the flow and the sign-off on four threads, and the gate-level
benches on two. CI (run ci-19) ran on another clone of the same commit at the
same time, with the release runs at low priority until it ended. The clone has
no copy of the locked limits beside it, so its sign-off runs give the lock
check as not applicable; ``signoff lock`` in the working checkout gives LOCK
PASS. ::

    make flow                                237 s; DEF md5 6386cae2... (bank) and f77938ed... (top),
                                             equal to runs bank-s6 and top-s14
    make signoff SIGNOFF_ARGS=--release      2,499 s, flow up to date
    PASS  mutants      2 of 2 items passed, 508 s
    PASS  record       22 of 22 items passed
    SIGNOFF PASS l2c_bank: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
    FAIL  mutants      1 of 2 items passed, 1578 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
    PASS  goals        8 of 8 items passed
    PASS  record       23 of 23 items passed
    SIGNOFF FAIL l2c_top (not signed off): 29 passed; failed: mutants; not applicable: lock, frozen, rebuilt, faults
    check_floorplan: PASS (bank: design 62.1% without the spares, placed; top placed and routed)
    scan: 10 passed, 0 failed (bank); 42 passed, 0 failed (top)
    four-state: 28 passed, 0 failed (bank); 30 passed, 0 failed (top)
    flat: func_slow: setup 0.076 ns, hold 0.168 ns; func_fast: hold 0.035 ns
          clk_core at the slow corner: insertion 4.095 ns, skew 0.803 ns
          clk_core at the fast corner: insertion 1.777 ns, skew 0.368 ns
          Result: FAIL (skew over 0.8 ns at the slow corner)
    release-compare: PASS current RTL against the reference RTL, 12 of 12 runs equal to their end
    release-compare: PASS routed netlists against the reference RTL, 12 of 12 runs equal to their end

    make -j 4 views                           92 s, 52 files, every check passed
    make equivalence                          sky130: bank 8,805 cells, top 73,824, 0 unmapped, both
                                              EQUIVALENT; routed bank (func, any) and top (any), spares
                                              included, EQUIVALENT
    make kit-logs                             249,595 lines compared in 12 runs, 12 passed
    make spare-report spare-inventory         both PASS; bank 145.5 um, top 149.7 um to a complete group;
      spare-pictures                          inventories of 714 and 2,508 cells
    make bench-netlist-bank                   24 passed, 0 failed (2,730 s)
    make bench-netlist-top                    not finished when this record was committed (started
                                              19:47 on two threads; still building the model)
    make power-instances                      u_bank0 19.4274, u_bank1 19.7524, u_bank2 19.7841,
                                              u_bank3 19.4538 mW (477 s); 138.57 mW in all with the
                                              top's own 60.155 mW
    make views-correlation                    177 of 177 bank and 129 of 129 top port groups within
                                              5% of sign-off (12 s)
    make lever-mutants                        FAIL 32 caught, 24 proved equal, 4 open (m50, m54, m118,
                                              m119), of 60 mutants (3,333 s); l2c_order_point: cut
                                              order-reset-masked undecided

Sign-off figures
----------------

=========================  ===============  ===============  ===============
figure                     release 1.5      bank 1.6         top 1.6
=========================  ===============  ===============  ===============
setup, slow corner         +0.664 / +0.210  +0.153 ns        +0.113 ns
hold, every corner         +0.021 / +0.074  +0.033 ns        +0.077 ns
port skew                  0.088 / 0.348    0.129 ns         0.387 ns
static IR drop             0.236 / 0.449%   0.105%           0.426%
power, sign-off's figure   18.37 / 129.28   19.43 mW         137.86 mW
placed cell area           0.345 / 1.312    0.356 mm2        1.348 mm2
=========================  ===============  ===============  ===============

The bank's power rises by 1.06 mW, and its clock power from 2.68 to 3.17 mW,
since the spare gates and flops clock in every cycle. The top's clock power
rises from 15.03 to 16.44 mW, and its own power is 60.16 mW of its 137.86. Sign-off's mutant draw is unchanged, so
the top's survivors and the ``tool:`` row are release 1.5's; its proofs still
run under ``prlimit --cpu=20`` with empty logs for survivors 3, 5, 7, 8 and 30.

Not checked
-----------

* The lock check in the clone (no locked copy beside it).
* The kit's extra DRC rules: sign-off leaves them out of a release of over
  10,000 cells. A whole non-release run of the top's sign-off (run
  top-s14) ran them for 55 minutes without ending and was stopped; its other
  checks passed but LVS, which needed the bank's sign-off in its default
  folder.
* Flat timing's skew, listed open in ``signoff/pending`` (``flat_timing``).
* The top's own gate-level bench (``make bench-netlist-top``) in both
  simulators at 1 ns / 1 ps: not finished when this record was committed.
  Sign-off's gate-level runs (Verilator, 24 of 24) and the release comparison
  on the routed netlists (12 of 12) are the gate-level runs of the top that
  finished.
