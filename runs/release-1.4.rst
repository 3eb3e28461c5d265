release-1.4: the power revision
===============================

Release 1.4 is commit ``f827ad6``. It lays out both levels again on release
1.3's floorplan from the RTL frozen at ``98c3554``: release 1.3's function, with
the ECC log rule in ``rtl/``, clock gates on the top's and the bank's rarely
loaded registers, and data macro reads of a ``SNOOP_READ`` only on an owner hit
(``doc/plan.rst``, section Power revision; run record *power-levers*).

Runs
----

Every run was made on a clean clone of ``f827ad6`` with an empty build folder,
on 8 threads for the flow and the sign-off runs. The clone has no copy of the
locked limits beside it, so its sign-off runs give the lock check as not
applicable. ``signoff lock`` in the working checkout gives LOCK PASS::

    make signoff SIGNOFF_ARGS=--release      41 min, flow included
    PASS  mutants      2 of 2 items passed, 419 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS l2c_bank: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
    PASS  drc          3 of 3 items passed, 971 s
    FAIL  mutants      1 of 2 items passed, 1380 s
          fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent, 1 set aside)
    PASS  goals        8 of 8 items passed, 0 s
          power_mw: 129.28 (at most 161.6); bench_line_transfers_per_kcycle: 1000 (at least 1000)
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF FAIL l2c_top (not signed off): 29 passed; failed: mutants
    check_floorplan: PASS (placed and routed top)
    scan: 10 passed, 0 failed (bank); 42 passed, 0 failed (top)
    four-state: 28 passed, 0 failed (bank); 30 passed, 0 failed (top)
    flat: PASS, setup +0.175 ns, fast hold +0.021 ns, insertion 3.947 ns, skew 0.710 ns
    release-compare: PASS current RTL against the reference RTL, 12 of 12 runs equal to their end
    release-compare: PASS routed netlists against the reference RTL, 12 of 12 runs equal to their end

    make -j 4 views                           91 s, 52 files, every check passed
    make views-correlation                    177 of 177 (bank) and 129 of 129 (top) group slacks within 5%
    make equivalence                          sky130: bank 8,805 cells, top 73,824, 0 unmapped, both
                                              EQUIVALENT; routed bank (func, any) and top (any) EQUIVALENT
    make kit-logs                             247,691 lines compared in 12 runs, 12 passed
    make lever-mutants                        FAIL 32 caught, 20 proved equal, 8 open, of 60 mutants

The first ``make equivalence`` ran beside ``make views``, which builds the same
sky130 reference netlists, and stopped after 1 s on a file that the other make
had moved. It was run again once the views were written, and passed. The
release comparison on the routed netlists compares ``scan_out`` between the
placed and the routed netlists in 11 runs, and not in the run with a random
start.

The routed DEF files equal those of run power-levers-2: bank 98350443…, top
2366d214…. Release 1.3 was rebuilt once from its commit in a clean clone with
``make flow eco-top``, and its ECO top's DEF is 26baa554… again.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 1.3
     - release 1.4
     - limit
   * - power, sign-off's figure, mW
     - 179.61
     - 129.28
     - 161.6
   * - power, each bank at its own activity, mW
     - 181.20
     - 130.0
     - 163.1
   * - bank power at ``u_bank0``, mW
     - 26.52
     - 18.37
     -
   * - top's own cells, mW
     - 73.54
     - 55.81
     -
   * - bank setup and hold, ns
     - +0.224, +0.016
     - +0.664, +0.021
     - 0, +0.016
   * - top setup and hold, ns
     - +0.226, +0.023
     - +0.210, +0.074
     - 0, +0.023
   * - top port skew, ns
     - 0.367
     - 0.348
     - 0.5
   * - static IR drop, bank and top
     - 0.109%, 0.478%
     - 0.236%, 0.449%
     - 1.5%
   * - flat setup, fast hold, ns
     - +0.234, +0.015
     - +0.175, +0.021
     - 0, +0.015
   * - flat insertion and skew, ns
     - 3.656, 0.525
     - 3.947, 0.710
     - 5.1, 0.8
   * - mutants, bank and top
     - 87%, 83%
     - 87%, 80%
     - 85%

The total with each bank at its own activity takes the top's own cells from
this run (129.28 less four times 18.37 mW) and the bank's power at each
instance from ``make power-instances`` on the same bank netlist and workload
(run power-levers: 18.37, 18.70, 18.73 and 18.39 mW).

What is open
------------

* The top's mutant bar: 24 of 30 caught, 26 needed, on its ``tool:`` row.
  Survivor 8 is a lever's gate enable. Release 1.3 caught 25.
* ``lever_mutants``: 8 of 60 mutants differ at their module's ports, and the
  crossbar and the ordering point differ from release 1.3's at their own
  ports with every input free (``doc/design_review.rst``).

Not run for this release: the per-instance power runs on the release clone
(the bank's netlist and the workload are those of run power-levers), and the
flat clock figures at the fast corner.
