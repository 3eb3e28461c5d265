release-1.0: release runs at 9cb568c
====================================

The release runs were made on a clean checkout of commit 9cb568c with an empty
build folder: ``make signoff SIGNOFF_ARGS=--release`` (both levels rebuilt to
GDS, then the whole sign-off of each level at the release bars and the own
checks), ``make views``, ``make equivalence`` and ``make kit-logs``. The whole
sign-off took 32 minutes on 8 threads. The layouts are those of runs bank-p24
and top-p41.

Sign-off at the release bars::

    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       22 of 22 items passed
    SIGNOFF PASS l2c_bank: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

    PASS  drc          3 of 3 items passed
    FAIL  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 1 set aside)
    PASS  record       23 of 23 items passed
    SIGNOFF FAIL l2c_top (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

The release bars fail on an open item, so the top's open mutant bar is a
FAIL here, where the run without them gives OPEN. The record check passes at
both levels, so every main figure lies within 2% of ``runs/signoff.csv``
(commit 22ba205).

Own checks::

    check_floorplan: PASS
    42 passed, 0 failed
    netlist: 15 of 15 control outputs known after reset
    flat: clk_core: insertion 3.655 ns, skew 0.524 ns
    Result: PASS

Views and port measurements::

    check_views: wrote .../build/views/manifest.txt, 46 files, commit 9cb568c
    check_views: every check passed
    check_synth: 73851 leaf cells, 156 kinds, 0 unmapped, 0 unresolved
    routed: l2c_top job any exit 0 after 7 s
    kit-logs: 246595 lines compared in 12 runs

The views' correlation with sign-off was not repeated on these layouts. The
run record *views-correlation: timing views against sign-off* made it on the
layouts of bank-p22 and top-p36 with the same scripts.
