power-baseline: both levels from the merged RTL, before any power lever
=======================================================================

The power revision starts from release 1.3's function with the ECC log rule in
``rtl/`` (commit ``c9cf43a``) and the ECO stage out of ``make``. This run lays
out both levels from that RTL with the normal flow, on release 1.3's
floorplan, and signs them off, so that every later candidate has a baseline
built the same way. It is commit ``d7bfdf5``, which adds the release 1.4 goals
to the top's configuration, run on a clean clone with 8 threads for the flow.
The clone has no copy of the locked limits beside it, so its sign-off runs give
the lock check as not applicable. ``signoff lock`` in the working checkout
passes.

Results
-------

The bank's RTL is release 1.1's, and its routed DEF is release 1.1's bit for bit
(MD5 a154831d…). The top's new routed DEF begins a7666d7a.

::

    signoff run signoff/l2c_bank.toml -j 6
    SIGNOFF PASS l2c_bank: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
    power_mw=26.518 setup_slack_ns=0.22416 hold_slack_ns=0.016267

    signoff run signoff/l2c_top.toml -j 7
    FAIL  electrical   13 of 19 items passed, 388 s
          fail fanout/func/slow_1p08V_125C: 1 pins over; worst clock_gate_branch_9/X 11 (at most 8)
    OPEN  mutants      1 of 2 items passed, 2222 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 1 set aside)
    FAIL  goals        7 of 8 items passed, 0 s
          fail power_mw: 179.35 (at most 161.6)
    FAIL  record       20 of 23 items passed, 0 s
          fail excepted_endpoints: 428, recorded as 341 (within 0.02)
          fail setup_slack_ns: 0.079974, recorded as 0.22358 (within 0.133)
          fail wire_length_um: 7.8288e+06, recorded as 7.3729e+06 (within 1.47e+05)
    SIGNOFF FAIL l2c_top (not signed off): 26 passed; failed: electrical, goals, record; open: mutants

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 1.3
     - baseline
     - limit
   * - top power, sign-off, mW
     - 179.61
     - 179.35
     - 161.6 (release 1.4)
   * - bank power at ``u_bank0``, mW
     - 26.52
     - 26.52
     -
   * - top setup, slow corner, ns
     - +0.226
     - +0.080
     - 0
   * - top hold, every corner, ns
     - +0.023
     - +0.082
     - 0
   * - top IR drop, worst rail
     - 0.478%
     - 0.273%
     - 1.5%

The top's own cells draw 73.28 mW against release 1.3's 73.54 mW, by class
within 0.5 mW (clock 15.01 against 14.82, sequential 39.82 against 39.82,
combinational 18.45 against 18.89), so the breakdown of release 1.3 (run
record *power-breakdown-1.3*) stands for the baseline within 1%. The bank is the
same netlist on the same workload, so its power at each instance is release
1.3's.

Misses and what followed
------------------------

* Fanout: the clock gate script hung 11 gate feeds on one branch buffer of the
  delay chain, over Liberty's fanout of 8. Release 1.1's placement had spread
  them over more chain nets. The script now hangs every feed on a branch
  buffer of at most eight loads (commit ``e310071``), before the revision adds
  161 gates.
* Power: 179.35 mW against the goal of 161.6 mW, which the levers of the plan
  address.
* Record: the recorded figures are release 1.3's. The setup slack of the new
  placement is +0.080 ns, on a path from ``u_order.line_q`` to
  ``u_order.fetch_line_q``, the wire length is 6% longer, and 87 more endpoints
  lie under the reset's ``set_max_delay``. The figures are recorded again for
  the release.
* Mutants: the top's ``tool:`` row, unchanged (25 of 30, the same five
  survivors 3, 6, 8, 12 and 26).

Not run on the baseline: flat timing, the scan shift and four-state checks,
the views and the release comparison, which did not exist yet.
