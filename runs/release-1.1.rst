release-1.1: views that agree with sign-off
===========================================

Release 1.1 is commit ``68eda8d``. It changes the
hand-off views and nothing in the RTL, the constraints or the layout scripts'
settings: each level's Liberty views are written per mode and corner, the
functional reset ports take their arcs from a model with ideal clocks, the
shift views carry hold arcs on the resets, and ``make views-correlation``
passes on every port group (run record *views-modes: timing views by mode*).
The flow restarts from synthesis because a script of its folder changed, and
rebuilds both layouts bit for bit.

Runs
----

Every run was made on a clean checkout of ``68eda8d`` with an empty build
folder, on 8 threads::

    make signoff SIGNOFF_ARGS=--release      40 min, flow included
    SIGNOFF PASS l2c_bank: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    FAIL  mutants      1 of 2 items passed, 1451 s
    SIGNOFF FAIL l2c_top (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults
    check_floorplan: PASS
    scan: chain 39 passed, length 1301 in simulation and 1301 in the netlist, 1336 bits arrived intact
    flat: clk_core: insertion 3.655 ns, skew 0.524 ns
    flat: PASS

    make equivalence                          41 s
    check_synth: 8730 leaf cells, 80 kinds, 0 unmapped, 0 unresolved
    check_synth: 73851 leaf cells, 156 kinds, 0 unmapped, 0 unresolved
    Verdict: EQUIVALENT (exit 0), six proofs

    make kit-logs                             18 s
    kit-logs: 246595 lines compared in 12 runs

    make views
    check_views: wrote build/views/manifest.txt, 52 files, commit 68eda8d
    check_views: every check passed

    signoff run signoff/l2c_bank.toml --only slack --out build/so-slack-bank -j 2
    signoff run signoff/l2c_top.toml --only slack --out build/so-slack-top -j 2
    make views-correlation
    correlate_views: 177 of 177 group slacks within 5% of the time inside the level
    correlate_views: 129 of 129 group slacks within 5% of the time inside the level

Results
-------

===============================  ======================  ======================
Figure                           Release 1.0             Release 1.1
===============================  ======================  ======================
bank routed DEF, md5             a154831d1341fd9f…       a154831d1341fd9f…
top routed DEF, md5              a1b6950600d12657…       a1b6950600d12657…
bank sign-off at release bars    PASS, 29 checks         PASS, 29 checks
top sign-off at release bars     FAIL on mutants only    FAIL on mutants only
top mutants, all / control       25 of 30 / 17 of 20     25 of 30 / 17 of 20
flat insertion and skew          3.655 / 0.524 ns        3.655 / 0.524 ns
views, files                     46                      52
views against sign-off, groups   171 of 177, 123 of 129  177 of 177, 129 of 129
kit port logs                    246,595 lines equal     246,595 lines equal
===============================  ======================  ======================

Both routed DEF files equal those of release 1.0 (bank
``a154831d1341fd9f90261498e07dde61``, top ``a1b6950600d126572459b5d76ce3a43e``),
so every layout figure of release 1.0 stands. The record check of both
sign-off runs passes. The views of release 1.0 were built again from commit
``9cb568c`` on these layouts for the correlation's failing run.

Open
----

The top's mutant bar stays open at 25 of 30, with 26 needed. The sign-off run
of the release reads the pending row of ``68eda8d``. The row was rewritten
after the release with the proofs of survivors 6 and 12 and the check's 20 s
proof limit (run record *top-mutants*), which changes no figure.
