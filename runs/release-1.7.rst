release-1.7: pseudo-LRU repair
==============================

Release 1.7 is commit ``6b384f8``. The bank takes the update of a ``FILL`` of
its set into the read of the pseudo-LRU bits (design review R20), and both
levels are laid out again: the bank from the repaired RTL, the top with the
new bank's views, on release 1.6's floorplan, outline, macro places, pins and
spare groups (run record *plru-repair-layout* for the layouts that decided
the settings).

Runs
----

Every run was made on a clean clone of ``6b384f8`` with an empty build folder,
on 8 threads for the flow and the sign-off runs, from 05:44 to 07:32. The
lever check ran beside them on four threads and the gate-level benches on two
and three. CI (run ci-20) ran on another clone of the same commit at the same
time, at low priority. The clone has no copy of the locked limits beside it,
so its sign-off runs give the lock check as not applicable; ``signoff lock`` in
the working checkout gives LOCK PASS.

The first spare inventory and the first equivalence check of the routed
levels ran while ``make signoff`` copied the same final files again from the
flow's results. The inventory read a top DEF in the middle of that copy and
failed on its tie nets (0 of 3,564 inputs found). Both were run again once the
copy had ended, and the figures below are from those runs. ::

    make flow                                351 s; DEF md5 afc39821... (bank) and 51fb4ae9... (top),
                                             equal to runs bank-r2 and top-r4
    make signoff SIGNOFF_ARGS=--release      2,824 s, flow up to date
    PASS  mutants      2 of 2 items passed, 543 s (bank: 26 of 30, control 18 of 20)
    PASS  record       22 of 22 items passed
    SIGNOFF PASS l2c_bank: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
    PASS  drc          3 of 3 items passed, 1390 s
    PASS  gatesim      24 of 24 items passed, 1433 s
    FAIL  mutants      1 of 2 items passed, 1704 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
    PASS  record       23 of 23 items passed
    SIGNOFF FAIL l2c_top (not signed off): 29 passed; failed: mutants; not applicable: lock, frozen, rebuilt, faults
    check_floorplan: PASS (bank: design 62.2% without the spares, placed; top placed and routed)
    scan: 10 passed, 0 failed (bank); 42 passed, 0 failed (top)
    four-state: 28 passed, 0 failed (bank); 30 passed, 0 failed (top)
    flat: func_slow: setup 0.206 ns, hold 0.228 ns; func_fast: hold 0.038 ns; shift_fast: hold 0.010 ns
          clk_core at the slow corner: insertion 4.314 ns, skew 0.893 ns
          clk_core at the fast corner: insertion 1.831 ns, skew 0.359 ns
          Result: FAIL (skew over 0.8 ns at the slow corner)
    release-compare: PASS current RTL against the reference RTL, 12 of 12 runs equal to their end
    release-compare: PASS routed netlists against the reference RTL, 12 of 12 runs equal to their end
          (reference 7dcf91c patched with eco/rtl.patch and tests/cases/plru_forward.patch)

    make equivalence-routed                  routed bank (func, any) and top (any), spares included,
                                             EQUIVALENT
    make spare-report spare-inventory        both PASS; bank 145.6 um, top 148.5 um to a complete
      spare-pictures                         group; inventories of 714 and 2,508 cells
    make sky130-synth sky130-equiv           bank 8,888 cells, top 74,247, 0 unmapped, both EQUIVALENT
    make kit-logs                            255,956 lines compared in 12 runs, 12 passed
    make -j 4 views                          116 s, 52 files, every check passed
    make views-correlation                   177 of 177 bank and 129 of 129 top port groups within
                                             5% of sign-off (19 s)
    make power-instances                     u_bank0 20.0950, u_bank1 20.4244, u_bank2 20.4583,
                                             u_bank3 20.1258 mW (662 s); 142.70 mW in all with the
                                             top's own 61.593 mW
    make bench-netlist-bank                  24 passed, 0 failed (3,552 s on two threads)
    make bench-netlist-top                   24 passed, 0 failed (6,076 s on three threads, of which
                                             1,045 s the Verilator build)
    make lever-mutants                       FAIL 31 caught, 26 proved equal, 3 open, of 60 drawn
                                             from 146 (4,313 s). The bare base lacks the repair:
                                             its buffers run fails (13 errors), seven runs' port
                                             logs differ, l2c_bank_plru differs at read_bits, and
                                             six of the drawn mutants sit on the forwarding's
                                             lines. Open: m56, m60, m126 and the ordering point

Sign-off figures
----------------

=========================  ===============  ===============  ===============
figure                     release 1.6      bank 1.7         top 1.7
=========================  ===============  ===============  ===============
setup, slow corner         +0.153 / +0.113  +0.516 ns        +0.204 ns
hold, every corner         +0.033 / +0.077  +0.053 ns        +0.043 ns
port skew, functional      0.129 / 0.387    0.075 ns         0.309 ns
static IR drop             0.105 / 0.426%   0.108%           0.422%
power, sign-off's figure   19.43 / 137.86   20.10 mW         141.97 mW
placed cell area           0.356 / 1.348    0.361 mm2        1.366 mm2
=========================  ===============  ===============  ===============

Release 1.6's port skew figures are sign-off's summary figure
(``port_skew_ns``), the largest over both modes. At release 1.7 the top's is
0.412 ns in the shift mode, against 1.2 ns, and the bank's 0.091 ns. The top's
power rises by 4.1 mW: each bank counts 0.67 mW more, and the top's own
layout has 873 hold buffers of the repair on the routed layout (run record
*plru-repair-layout*). Sign-off's mutant draw of the top is unchanged, so its
survivors and the ``tool:`` row are release 1.6's; its proofs still run under
``prlimit --cpu=20`` with empty logs for survivors 3, 5, 7, 8 and 30, so the
row was tried again and stays.

After the release
-----------------

``1625324`` gives the lever check's base the pseudo-LRU forwarding
(``tests/cases/plru_forward.patch``, as the release comparison takes it),
and changes neither the design nor the bench. ``make lever-mutants`` on it in
the working tree (run lever-1625324, 4,523 s at low priority) draws release
1.6's 60 of 140 mutants again::

    FAIL 32 caught, 24 proved equal, 4 open, of 60 mutants drawn from 140
    levers in /work/main/rtl against c9cf43a with tests/cases/plru_forward.patch, 4523 s
    FAIL lever l2c_order_point: differs at step 5 (cycle 2): op_state; cut order-reset: differs at
         step 7 (cycle 3): bank_op_state; cut order-reset-masked: undecided (prove timeout, scorr timeout)
    FAIL m50, m54: differ at u_port0 at bank_out_ready
    FAIL m118, m119: differ at u_order at bank_op_state; cut order-reset-masked undecided

l2c_bank_plru is proved equal to its base with the forwarding, and every run's
port logs agree with the base's.

Not checked
-----------

* The lock check in the clone (no locked copy beside it).
* The kit's extra DRC rules: sign-off leaves them out of a release of over
  10,000 cells. The bank's whole runs in the working tree ran them and passed.
* Flat timing's skew, listed open in ``signoff/pending`` (``flat_timing``).
