release-1.2: the ECC log ECO
============================

Release 1.2 is commit ``e954403``. It keeps the first serious ECC event in the
log, as a functional ECO on release 1.1's routed top (run record *top-eco*).
The frozen RTL, bench and flow are those of release 1.1, and the change is the
patches of ``eco/`` with the ECO stage ``make eco-top``.

Runs
----

Every run was made on a clean checkout of ``e954403`` with an empty build
folder, on 8 threads::

    make signoff SIGNOFF_ARGS=--release      65 min, flow and ECO stage included
    SIGNOFF PASS l2c_bank: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF FAIL l2c_top (not signed off): 30 passed; failed: mutants
    eco_touched: PASS, every timed hold slack of the ECO's nets is at least 0.0 ns
    PASS  frozen       7 of 7 items passed, 412 s
    FAIL  slack        47 of 48 items passed
          fail setup/func/slow_1p08V_125C: -0.53532 ns, 18 of 21594 endpoints miss, by 4.623 ns in all
    FAIL  mutants      1 of 2 items passed
          fail all: 83.333 % (at least 85), 25 of 30 caught
    SIGNOFF FAIL l2c_top_eco (not signed off): 30 passed; failed: mutants, slack
    check_floorplan: PASS (placed top, routed top, ECO top)
    scan: 42 passed, 0 failed (each top)
    four-state: 30 passed, 0 failed (each top)
    flat (release 1.1 top): insertion 3.655 ns, skew 0.524 ns, func setup 0.232 ns, PASS
    flat (ECO top): insertion 3.655 ns, skew 0.524 ns, func setup -0.498 ns, FAIL

    make views                                3 min
    check_views: wrote build/views/manifest.txt, 68 files, commit e954403
    check_views: every check passed

    make views-correlation                    after a slack run of each level
    correlate_views: 177 of 177 group slacks within 5% of the time inside the level
    correlate_views: 129 of 129 group slacks within 5% of the time inside the level
    correlate_views: 129 of 129 group slacks within 5% of the time inside the level

    make equivalence                          20 s
    check_synth: 8730 leaf cells, 80 kinds, 0 unmapped, 0 unresolved
    check_synth: 73851 leaf cells, 156 kinds, 0 unmapped, 0 unresolved
    Verdict: EQUIVALENT (exit 0), bank (two jobs), top and ECO top

    make kit-logs                             20 s
    kit-logs: 246595 lines compared in 12 runs

    make eco-compare eco-mutants              23 s
    eco-compare: compared whole: eleven runs; up to a serious event only: test=ecc (cycle 3052)
    eco_mutants: 9 of 9 caught by the run +test=ecc

Results
-------

===============================  ======================  ======================
Figure                           Release 1.1             Release 1.2
===============================  ======================  ======================
bank routed DEF, md5             a154831d1341fd9f…       a154831d1341fd9f…
release 1.1 top DEF, md5         a1b6950600d12657…       a1b6950600d12657…
ECO top DEF, md5                 none                    b7c9675ef29dcf07…
bank sign-off at release bars    PASS, 29 checks         PASS, 29 checks
top sign-off at release bars     FAIL on mutants only    FAIL on mutants only
ECO top at release bars          none                    FAIL on setup and mutants
top setup, slow corner           +0.224 ns               -0.535 ns (ECO top)
top hold, every corner           +0.023 ns               +0.023 ns (ECO top)
flat insertion and skew          3.655 / 0.524 ns        3.655 / 0.524 ns
views, files                     52                      68
views against sign-off, groups   177 of 177, 129 of 129  177, 129 and 129 (ECO)
kit port logs                    246,595 lines equal     246,595 lines equal
===============================  ======================  ======================

The bank's and the release 1.1 top's DEF files equal release 1.1's, so make
still rebuilds the released databases bit for bit, and the ECO top's equals the
one of the working build that ``runs/top-eco.rst`` describes. Release 1.2 is
not signed off: the ECO top misses setup at the slow corner and both tops miss
the mutant bar by one mutant, each listed in ``signoff/pending``.
