release-1.3: the ECC log ECO with selects by side
=================================================

Release 1.3 is commit ``7dcf91c``. It ships the ECC log's first-serious-event
rule of release 1.2, built again as an ECO with each side's selects beside its
multiplexers and one window for each group (run record *top-eco-sides*). The
frozen RTL, bench and flow are release 1.1's, and the change is the patches of
``eco/`` with the ECO stage ``make eco-top``. A first run from commit
``e4a5887`` was stopped before its sign-off, because ``runs/signoff.csv`` still
held release 1.2's setup slack for the ECO top, which the record check would
have failed. ``7dcf91c`` renews that figure and adds the gate-level bench of the
ECO top to ``make signoff``.

Runs
----

Every run was made on a clean clone of ``7dcf91c`` with an empty build folder,
on 8 threads. The clone has no copy of the locked limits beside it, so the
sign-off runs give the lock check as not applicable. ``signoff lock`` in the
working checkout, whose locked files equal the release's, gives LOCK PASS (0 of
41 locked files missing or changed)::

    make signoff SIGNOFF_ARGS=--release      65 min, flow and ECO stage included
    SIGNOFF PASS l2c_bank: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
    SIGNOFF FAIL l2c_top (not signed off): 29 passed; failed: mutants
    eco_touched: PASS, every timed hold slack of the ECO's nets is at least 0.0 ns
    PASS  frozen       7 of 7 items passed, 440 s
    PASS  slack        48 of 48 items passed, 230 s
    PASS  lvs          10 of 10 items passed, 1133 s
    PASS  gatesim      24 of 24 items passed, 1196 s
    PASS  ir           2 of 2 items passed, 1257 s
    PASS  drc          3 of 3 items passed, 1305 s
    FAIL  mutants      1 of 2 items passed, 1460 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 1 set aside)
    PASS  record       23 of 23 items passed
    SIGNOFF FAIL l2c_top_eco (not signed off): 30 passed; failed: mutants
    check_floorplan: PASS (placed top, routed top, ECO top)
    scan: 42 passed, 0 failed (each top)
    four-state: 30 passed, 0 failed (each top)
    flat (release 1.1 top): insertion 3.655 ns, skew 0.524 ns, PASS
    flat (ECO top): insertion 3.656 ns, skew 0.525 ns, func setup 0.234 ns, hold 0.015 ns, PASS
    eco-gate-bench: 12 passed, 0 failed

    make views                                8 min
    check_views: wrote build/views/manifest.txt, 68 files, commit 7dcf91c
    check_views: every check passed

    make views-correlation                    after a slack run of each level
    correlate_views: 177 of 177 group slacks within 5% of the time inside the level
    correlate_views: 129 of 129 group slacks within 5% of the time inside the level
    correlate_views: 129 of 129 group slacks within 5% of the time inside the level

    make equivalence                          20 s after make views
    check_synth: 8730 leaf cells, 80 kinds, 0 unmapped, 0 unresolved
    check_synth: 73851 leaf cells, 156 kinds, 0 unmapped, 0 unresolved
    Verdict: EQUIVALENT (exit 0), bank (two jobs), top and ECO top

    make kit-logs                             in a second clean clone
    kit-logs: 246595 lines compared in 12 runs

    make eco-compare eco-mutants              in a second clean clone
    eco-compare: compared whole: eleven runs; up to a serious event only: test=ecc (cycle 3052)
    eco_mutants: 9 of 9 caught by the run +test=ecc

``make views`` synthesized the sky130 reference netlists and proved them equal
to the RTL, and ``make equivalence`` found them up to date. Every other figure
above was made by its own run.

Results
-------

===============================  ======================  ======================
Figure                           Release 1.2             Release 1.3
===============================  ======================  ======================
bank routed DEF, md5             a154831d1341fd9f…       a154831d1341fd9f…
release 1.1 top DEF, md5         a1b6950600d12657…       a1b6950600d12657…
ECO top DEF, md5                 b7c9675ef29dcf07…       26baa554059e4084…
bank sign-off at release bars    PASS                    PASS
top sign-off at release bars     FAIL on mutants only    FAIL on mutants only
ECO top at release bars          FAIL on setup and       FAIL on mutants only
                                 mutants
ECO top setup, slow corner       -0.535 ns               +0.226 ns
ECO top hold, every corner       +0.023 ns               +0.023 ns
ECO top DRC, LVS, antennas       clean                   clean
ECO top static IR drop           0.478%                  0.478%
ECO top power                    179.6 mW                179.6 mW
ECO cells added, removed, moved  81, 32, 0               237, 88, 0
flat setup, hold (ECO top)       -0.498 / +0.015 ns      +0.234 / +0.015 ns
flat insertion and skew          3.655 / 0.524 ns        3.656 / 0.525 ns
views, files                     68                      68
views against sign-off, groups   177, 129 and 129        177, 129 and 129
kit port logs                    246,595 lines equal     246,595 lines equal
===============================  ======================  ======================

The bank's and the release 1.1 top's DEF files equal release 1.1's, so make
still rebuilds the released databases bit for bit, and the ECO top's equals the
one of the working build that ``runs/top-eco-sides.rst`` describes. Release
1.2 still builds from its commit: a clean checkout of ``e954403`` rebuilt its
ECO top on this machine with its DEF md5 ``b7c9675e…``.

The mutant bar fails on both tops with the same five survivors (3, 6, 8, 12 and
26), none in the changed logic, and the one mutant drawn in the register block
(7, ``ecc_address_q[3]`` stuck at 0) is caught. The check's proofs still run
under ``prlimit --cpu=20`` with empty logs for survivors 3, 6, 8 and 12, so the
cause of the ``tool:`` rows is unchanged. Release 1.3 is not signed off on that
bar alone.
