release-1.5: verification closure on release 1.4's design
=========================================================

Release 1.5 is commit ``d914ee6``. Its RTL, flow, constraints and settings are
release 1.4's, and both routed DEF files rebuild with release 1.4's MD5, so
every layout, timing and power figure of release 1.4 stands. What changed is
the verification around it:

* Two cases, both appended to existing runs. ``peer_e_fill_entries`` (run
  ``latency``) checks that a fill from a peer in E leaves S in both banks and
  that a snoop finding S makes no hold. It catches sign-off's survivor 32
  (run record *mutant-traces*). ``reads_after_updates`` (run ``regs``) reads
  every register and an address outside the map after each kind of update,
  and catches the read gate narrowed to leave out index 7 (run record
  *reads-outside-map*). The interface document states what a read outside
  the map returns.
* ``make mutant-traces`` simulates each open mutant against the unmutated
  RTL and compares every top output in every cycle.
* ``make mutant-proofs`` proves the open mutants at cuts of the top, with
  rules on a cut's inputs that count only where their own job proves them,
  and ``make lever-mutants`` uses these cuts (run record *mutant-proofs*).
* The project's gate-level runs use a 1 ns / 1 ps time scale, and the flat
  clock is measured at the fast corner too (run record *gate-timescale*).
* CI runs its independent checks side by side.

Runs
----

Every run was made on a clean clone of ``d914ee6`` with an empty build
folder, on 8 threads for the flow and the sign-off runs. The clone has no
copy of the locked limits beside it, so its sign-off runs give the lock check
as not applicable. ``signoff lock`` in the working checkout gives LOCK PASS::

    make signoff SIGNOFF_ARGS=--release      49 min 41 s, flow included
    PASS  mutants      2 of 2 items passed
          all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
          control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent, 2 set aside)
    SIGNOFF PASS l2c_bank: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
    FAIL  mutants      1 of 2 items passed, 1658 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
    PASS  goals        power_mw: 129.28 (at most 161.6); bench_line_transfers_per_kcycle: 1000 (at least 1000)
    PASS  record       every recorded figure within its band
    SIGNOFF FAIL l2c_top (not signed off): 29 passed; failed: mutants; not applicable: lock, frozen, rebuilt, faults
    check_floorplan: PASS (placed and routed top)
    scan: 10 passed, 0 failed (bank); 42 passed, 0 failed (top)
    four-state: 28 passed, 0 failed (bank); 30 passed, 0 failed (top)
    flat: PASS, setup +0.175 ns, fast hold +0.021 ns
          clk_core at the slow corner: insertion 3.947 ns, skew 0.710 ns
          clk_core at the fast corner: insertion 1.686 ns, skew 0.301 ns
    release-compare: PASS current RTL against the reference RTL, 12 of 12 runs equal to their end
    release-compare: PASS routed netlists against the reference RTL, 12 of 12 runs equal to their end

    make -j 4 views                           102 s, 52 files, every check passed
    make equivalence                          sky130: bank 8,805 cells, top 73,824, 0 unmapped, both
                                              EQUIVALENT; routed bank (func, any) and top (any) EQUIVALENT
    make kit-logs                             249,595 lines compared in 12 runs, 12 passed
    make lever-mutants                        FAIL 32 caught, 21 proved equal, 7 open, of 60 mutants
                                              (3,673 s); l2c_order_point: cut order-reset-masked undecided
    make power-instances                      u_bank0 18.3685, u_bank1 18.6958, u_bank2 18.7274,
                                              u_bank3 18.3946 mW (519 s)
    make views-correlation                    177 of 177 (bank) and 129 of 129 (top) group slacks within 5%,
                                              after sign-off's slack check of each level

The routed DEF files are release 1.4's: bank ``98350443…``, top ``2366d214…``.
Coverage stays at its bars: lines 100% and branches 97.9% at the bank, lines
99.5% and branches 97.5% at the top. The bench's figures did not move
(17,032 cycles, 1000 transfers per kcycle, latencies 10 and 11), so
``runs/signoff.csv`` was not renewed.

How the mutants were caught
---------------------------

``scripts/mutant_catches.py`` reads a sign-off run's mutants folder and says
how each caught mutant failed its run: by a check of the bench, by a step that
stalled past its own limit, or by the watchdog. On this run's draw:

============  =====================  ==============  =========
Level         by a check             by a stall      watchdog
============  =====================  ==============  =========
``l2c_bank``  37                     6               0
``l2c_top``   29                     13              0
============  =====================  ==============  =========

The counts take the main and the control draws together. Survivor 32 is
caught by the check of ``peer_e_fill_entries``, at cycle 18,330 of
``latency``.

The top's survivors
-------------------

Each survivor has its trace and its own proof at a cut (``make
mutant-traces`` and ``make mutant-proofs``, run records *mutant-traces* and
*mutant-proofs*):

.. list-table::
   :header-rows: 1
   :widths: 8 30 30 32

   * - survivor
     - change
     - trace at the top's ports
     - proof at a cut
   * - 3
     - ``u_port0.u_queue.input_write_q`` inverted
     - none in 16 runs
     - differs at the queue (``head_write``) and at the queue with the
       ordering point (``bank_op_kind``, also with ``op_state`` compared only
       for a ``FILL``)
   * - 5
     - ``u_bank3.u_outbound.g_entry[6].err_q`` never reset
     - none in 16 runs
     - proved equal at ``u_bank3.u_outbound`` (45 s)
   * - 7
     - a term of ``u_port0.centre_err_q`` stuck at 0
     - none in 16 runs
     - proved equal at ``u_port0`` (50 s) under the rule that every beat of a
       line carries its first beat's error flag, which is not proved at its
       sources
   * - 8
     - a pointer bit of a line copy entry's gate enable stuck at 1
     - none in 16 runs
     - differs at the line copy with a ninth line in flight, which needs a
       bound of 7 lines in flight that no job states
   * - 30
     - a clock gate's clock inverted in bank 3's outbound entry 5
     - none in 16 runs
     - differs at the outbound queue on a push into a full queue. After the
       release (``c9410f2``) proved equal there with every entry compared,
       under the rule that a bank never pushes into a full queue, which is
       proved at ``u_bank0`` by k-induction
   * - 32
     - ``u_order.peer_shared_q[8]`` stuck at 0
     - ``c0_rd_valid`` one cycle late at cycle 18,323 of ``latency``
     - caught by ``peer_e_fill_entries``, no proof needed

CI
--

``.ci/run`` on a fresh clone with an empty ``HOME`` (run ci-17, release commit
``d914ee6``) passed every check in 28 min 12 s and then stopped on its own
last ``tail`` call, which names two files without ``-n``. Commit ``9c3eb8d``
mends that line, and ci-18 on a fresh clone of it passed in 27 min 21 s. Both
ran the independent steps side by side, which the release commit brings. The
README gives ci-18's steps.

What is open
------------

* The top's mutant bar: 25 of 30 caught, 26 needed, on its ``tool:`` row,
  which names each survivor's trace and proof. Sign-off's proofs still run
  under ``prlimit --cpu=20`` with empty logs for survivors 3, 5, 7, 8 and 30.
* ``lever_mutants``: 7 of 60 mutants and the ordering point's release 1.3
  difference, as listed in the table of ``make lever-mutants``. The lever
  check caught 30 of its 32 by a check of the bench and 2 by their port logs
  against the unmutated RTL, none by the watchdog.

The release script also started ``make mutant-proofs`` after the lever check.
It was stopped after 4 minutes, before any job had ended, to free the threads
for the slack runs that the views' correlation needs. The proofs' figures
come from the runs named in run record *mutant-proofs*.

Not run for this release: the gate-level benches of ``make
bench-netlist-bank`` and ``bench-netlist-top`` on the release clone (run
record *gate-timescale* ran them on release 1.4's layouts, which the release
rebuilds bit for bit, with the bench before the two new cases), and ``make
mutant-traces``, whose run record comes from a working tree on ``4bcb8aa``
with the case ``peer_e_fill_entries`` and without ``reads_after_updates``.
