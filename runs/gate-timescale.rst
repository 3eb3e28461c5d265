gate-timescale: gate-level runs at 1 ns / 1 ps, and the flat clock at both corners
==================================================================================

The kit's cell models begin every cell with ```timescale 1ns/10ps``. The
four-state simulator carries the last directive on into every file read after
it, so the routed netlists, the packages and the bench itself ran at 10 ps
resolution. The bench's ``clk_core`` toggled every 3.33 ns, a period of
6.66 ns in place of 6.666 ns, and the flops' 1 ps output delay was rounded to
0. The scan shift and four-state checks wrote their own harnesses at
1 ns / 10 ps as well. In a small test Verilator kept a file without a
directive at its ``--timescale`` of 1 ns / 1 ps behind such a model, so its
gate-level runs were most likely not affected. They were not repeated on the
old models.

These runs were made on release 1.4's routed layouts (copies of the results
of ``f827ad6`` in ``build/``), from the working tree on top of ``4bcb8aa``.
Every run was held to four threads.

Change
------

``write_cell_models`` in ``scripts/scan_shift.py`` now writes its copies of the
kit's cell and SRAM models at 1 ns / 1 ps. Every directive is rewritten and one
is put at the top of each copy. The kit itself is not touched. The copies serve
``scripts/run_bench.py --netlist``, ``scripts/scan_shift.py``,
``scripts/four_state.py`` and ``scripts/compare_release.py``, whose own rewrite
of the copies is dropped.

Each of these scripts now measures the time scale that its run gets. A small
module, ``clock_probe``, waits for two rising edges of the bench's first clock
and for a delay of 1 ps, and prints one line::

    CLOCK period 6.6660 ns, 1 ps delay 0.0010 ns

The gate-level bench binds it into ``l2c_tb`` from a file placed just before
the bench's sources, and the scan shift and four-state harnesses instantiate
it. Those harnesses no longer carry a directive, so they run on the scale
that the netlist takes from the models. A run fails where the line is missing
or does not parse, where the period differs from the design's by more than
0.5 ps, or where the 1 ps delay is not 1 ps.

``run_bench.py --netlist`` could only run the top. At bank level the bench's
top RTL needs the shared modules (``l2c_sync``, ``l2c_reset_sync``,
``l2c_clock_gate``) that only the RTL defines, so the file list now takes
every design file whose modules the bench's sources use and no netlist
defines. The top's list is unchanged. ``--run-jobs`` runs several runs at a
time, and ``make bench-netlist-bank`` and ``make bench-netlist-top`` run both
simulators on the routed netlists.

Runs
----

Every run below read the routed netlists ``build/l2c_bank/final/l2c_bank.v``
and ``build/l2c_top/final/l2c_top.v``. The simulator was the project's serial
command (``SIM_SERIAL`` of ``tools/tools.mk``), one thread a run.

.. list-table::
   :header-rows: 1
   :widths: 44 34 22

   * - run
     - result
     - time
   * - ``make bench-netlist-bank BENCH_JOBS=2``, both simulators
     - 24 passed, 0 failed; every run's clock 6.6660 ns
     - Verilator build 17 min, runs 51 min
   * - gate-level top bench, four-state simulator
       (``run_bench.py --no-verilator``)
     - 12 passed, 0 failed; every run's clock 6.6660 ns
     - 7 min 46 s, one run at a time
   * - gate-level top bench, Verilator (three ``run_bench.py`` calls with
       ``--run``, sharing one build)
     - 12 passed, 0 failed; every run's clock 6.6660 ns (``random`` with
       seed 3 run alone afterwards on the same build)
     - build 70 min, runs 53 min, four at a time; seed 3 alone 1,925 s
   * - ``make four-state-bank``
     - 28 passed, 0 failed
     - 2 s
   * - ``make four-state-top``
     - 30 passed, 0 failed
     - 20 s
   * - ``make scan-shift-bank``
     - 10 passed, 0 failed, 8 chains
     - 8 s
   * - ``make scan-shift-top``
     - 42 passed, 0 failed, 40 chains
     - 51 s
   * - ``make compare-release-netlist``, one run at a time
     - PASS, 12 of 12 runs equal to release 1.3's RTL, the same line counts
       as in release 1.4
     - 10 min 35 s

The top's Verilator runs were split because the first call still ran them one
at a time. The four random-start and random runs went two at a time, ``reset_core`` and ``regs``
one at a time beside them, and the other six two at a time once the bank was
done. A third call with ``--jobs 1`` started to build again, because the
build's options differed, and was stopped after about a minute, before it had
written a file. The four-state, scan and release comparison targets were given
``SIM='$(SIM_SERIAL)'`` or ``--jobs 1`` to stay within the thread count. The
bank's gate-level runs of Verilator took 5,442 s in all, and its four-state
runs 151 s. The longest Verilator runs were the three random ones (633 to
1,094 s at the bank, two at a time on a loaded machine).

Pass counts equal those of release 1.4 (run record *release-1.4*) wherever a
run was made there: four-state 28 and 30, scan shift 10 and 42, and the release
comparison 12 of 12. The project's gate-level bench had no recorded run of its
own at release 1.4, and could not run the bank level before this change.

Before and after
----------------

The clock period was measured in three ways. The clock probe gives it from
two rising edges. The ``sustained`` run gives it over its window of 10,000
cycles (``FIGURE window_start_ns`` and ``window_end_ns``). Before the change no
probe existed, so the old scripts were run from a copy of ``4bcb8aa`` for the
window figure, and the new scripts were run with ``SIM_SCALE_10PS``, which
forces every file to 1 ns / 10 ps, for the probe.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - before
     - after
   * - ``clk_core`` period, gate-level top bench, four-state simulator
     - 6.6600 ns (probe, ``SIM_SCALE_10PS``)
     - 6.6660 ns in all 12 runs
   * - ``sustained`` window, 10,000 cycles, same runs
     - 66,600 ns (46,567 to 113,167), with the old scripts and with
       ``SIM_SCALE_10PS``
     - 66,660 ns (46,609 to 113,269)
   * - 1 ps delay in the bench
     - 0.0000 ns
     - 0.0010 ns
   * - ``clk_core`` period, gate-level benches in Verilator
     - not measured on the bench
     - 6.6660 ns in every run of both levels
   * - ``clk_core`` period, four-state check harness
     - 6.6600 ns (``SIM_SCALE_10PS``)
     - 6.6660 ns, RTL and netlist, both levels
   * - shift clock period and 1 ps delay, scan shift harness
     - 10.0000 ns, 0.0000 ns (``SIM_SCALE_10PS``)
     - 10.0000 ns, 0.0010 ns

The old ``sustained`` run still passed, at 1,000 line transfers a kilocycle,
because the bench counts cycles and not time. In release 1.4's own comparison
on the routed netlists the scale had already been corrected in that script's
copies of the models.

Checks seen to fail
-------------------

Each check was run once on the old scale and failed. The top's gate-level
bench in the four-state simulator, ``sustained`` only, with
``--sim "$(SIM_SCALE_10PS)"``, passed the bench and failed the run (exit 1)::

    bench: four-state test=sustained: time scale is not 1ns/1ps: clock period 6.6600 ns
      where 6.666 ns is set, 1 ps delay 0.0000 ns in 13.6 s, clock 6.6600 ns
    0 passed, 1 failed

``make -k four-state-bank scan-shift-bank 'SIM=$(SIM_SCALE_10PS)'
CHECKS_BUILD=build/checks-10ps`` failed both targets::

    four-state: FAIL rtl: time scale is not 1ns/1ps: clock period 6.6600 ns where
      6.666 ns is set, 1 ps delay 0.0000 ns
    scan: FAIL time scale is not 1ns/1ps: clock period 10.0000 ns where 10.0 ns is
      set, 1 ps delay 0.0000 ns

A log without a ``CLOCK`` line, or with one that does not parse, fails as well
(checked on the function alone). The release comparison uses the bench
script's judgement, and was not run on the old scale.

Flat clock at the fast corner
-----------------------------

``scripts/flat_timing.py`` took the clock figures from the ``func`` session of
the slow corner only. It now takes them from the ``func`` session of every
corner in ``--clock-corners`` (``FLAT_CLOCK_CORNERS``, ``slow fast`` by
default), judges each against the same limits and reports each in a section
of its own. Each corner keeps its own session, so no arrival mixes the delays
of two corners. ``summary.json`` gives every corner under ``clocks`` and keeps
the slow corner's under ``clock``.

``make flat-timing FLAT_THREADS=2 FLAT_OUT=build/flat/l2c_top-corners`` on
release 1.4's layouts passed in about a minute::

    flat: clk_core at the slow corner: insertion 3.947 ns, skew 0.710 ns
    flat: clk_core at the fast corner: insertion 1.686 ns, skew 0.301 ns
    flat: PASS, report build/flat/l2c_top-corners/report.txt

======================  ==============  ==============  =========
Figure                  slow            fast            limit
======================  ==============  ==============  =========
insertion delay         3.947 ns        1.686 ns        5.1 ns
skew                    0.710 ns        0.301 ns        0.8 ns
mean arrival            3.570 ns        1.531 ns
derated range           3.075 to 4.144  1.316 to 1.770
setup, ``func``         +0.175 ns       +2.063 ns       0 ns
hold, ``func``          +0.089 ns       +0.022 ns       0 ns
hold, ``shift``         +0.089 ns       +0.021 ns       0 ns
======================  ==============  ==============  =========

The slow figures and every slack equal release 1.4's. At the fast corner the
latest sinks are the queue registers of ``u_port1``, as at the slow corner,
but the earliest are the memory slice's valid flops (1.385 ns) ahead of the
banks' SRAM clock pins. The same run with ``FLAT_MAX_SKEW=0.3`` and the
extracted parasitics given ended with FAIL (exit 1), with
``clk_core skew 0.710 ns over 0.3 ns at the slow corner`` and
``clk_core skew 0.301 ns over 0.3 ns at the fast corner``.

Not run
-------

* The top's gate-level bench in Verilator took most of the time. Its build
  took 70 minutes, and its runs took two to four times the bank's on a loaded
  machine (the random runs 2,517 and 2,537 s, ``collide`` 2,042 s,
  10,700 s for the eleven). The third random run was stopped in the first
  call and then run alone on the same build, with one thread, and passed in
  1,925 s (``BENCH PASS``, clock 6.6660 ns). These runs used the bench of
  ``4bcb8aa``, before the cases ``reads_after_updates`` and
  ``peer_e_fill_entries`` were added. Sign-off's own gate-level check runs
  the current bench.
* The gate-level benches in Verilator on the old models. Only the small test
  named above shows that Verilator kept 1 ns / 1 ps there.
* Sign-off, and with it sign-off's own gate-level check, which builds its own
  bench and is not touched.
* The RTL runs (``make bench``, ``make kit-logs``, ``make compare-release``,
  ``make lever-mutants`` and the power scripts). Their file lists hold no kit
  cell models with a directive and no probe, and they were not changed.
* The flat check on a placed top (``--estimate``) and on the bank alone. With
  ``--ideal-clocks`` no clock figures are taken at either corner, as before.
