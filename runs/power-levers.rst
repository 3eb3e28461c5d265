power-levers: both levels with the clock gates and the snoop read lever
=======================================================================

This run lays out both levels again with the three RTL levers of the plan
(section Power revision) and the clock gate script's branch buffers, on
release 1.3's floorplan. The RTL is commit ``80ab2d6`` and the flow commit
``e310071``, built in the working checkout with ``make flow`` on 8 threads.

* The top gains 161 clock gates (191 in all) over 3,492 flops of the ordering
  point, the cluster ports, the fetch queue, the victim buffers, the AXI4
  slice, the registers and the crossbar.
* The bank gains 10 gates (23 in all) over the PLRU bits, the skid buffer's
  tail and the ECC report.
* A ``SNOOP_READ`` selects the data and check macros only when it hits an
  owner's line.

Power
-----

Every power figure below comes from sign-off's power check on the routed
netlists with extracted parasitics, at the typical corner, on the sustained
window of 10,000 cycles. The port logs of every bench run were compared with
release 1.3's before the figures were read: ``make compare-release`` passed 12
of 12 on the RTL of ``e310071``, and ``make compare-release-netlist`` passed 12
of 12 on this run's routed netlists, with ``scan_out`` equal between the placed
and routed netlists in the 11 runs that compare it.

::

    signoff run signoff/l2c_bank.toml -j 4
    power_mw=18.369 setup_slack_ns=0.6636 hold_slack_ns=0.020914
    signoff run signoff/l2c_top.toml --only power,goals --out build/so-c1-power -j 8
    figures: power_mw=129.25
    make power-instances
    u_bank0 18.3685 mW, u_bank1 18.6958 mW, u_bank2 18.7274 mW, u_bank3 18.3946 mW

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 14 14

   * - class, mW
     - bank, 1.3
     - bank
     - top's own cells, 1.3
     - top's own cells
   * - SRAM macros
     - 12.40
     - 6.46
     -
     -
   * - sequential
     - 9.05
     - 7.45
     - 39.82
     - 22.30
   * - clock network
     - 3.18
     - 2.68
     - 14.82
     - 14.59
   * - combinational
     - 1.89
     - 1.78
     - 18.89
     - 18.89
   * - leakage
     - 0.005
     - 0.005
     - 0.016
     - 0.018
   * - total
     - 26.52
     - 18.37
     - 73.54
     - 55.78

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure, mW
     - release 1.3
     - this run
   * - sign-off's figure of the top (four banks at ``u_bank0``)
     - 179.61
     - 129.25 (72.0%)
   * - bank at ``u_bank0``, ``u_bank1``, ``u_bank2``, ``u_bank3``
     - 26.52, 27.29, 27.31, 26.54
     - 18.37, 18.70, 18.73, 18.39
   * - total with each bank at its own activity
     - 181.20
     - 129.97 (71.7%)

By unit of the top, the ports fall from 11.1 to 6.5 mW each, the ordering
point from 10.1 to 5.9 mW and the memory side from 5.4 to 2.5 mW. The clock
tree falls only from 14.7 to 14.0 mW: the gates take 3,492 sinks off the free
tree, but each new gate has a feed buffer of its own from its tap's delay
chain, and the script adds 37 branch buffers. Repair and hold buffers are
within 0.5 mW of release 1.3's.

In the bank, the data and check macros are selected in 0.281 of cycles
against 0.506 (reads 0.256 against 0.481), the same at all four instances. The
tag macros are unchanged. Sign-off prices a macro from its enables' duties,
each weighed as if independent, and this gives 6.46 mW against 12.40. Priced
at the simulated enable states with the Liberty's energies (``make
power-breakdown``), the seven SRAMs draw 15.85 mW against 23.4 mW. So the
saving is 7.5 mW a bank by that estimate and 5.9 mW by sign-off's figure, but
both estimates of the SRAMs' absolute power differ by a factor of 2.5. That
difference is sign-off's, and its figure is the one that counts.

Timing and clocks
-----------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 1.3
     - this run
     - limit
   * - bank setup, slow corner, ns
     - +0.224
     - +0.664
     - 0
   * - bank hold, every corner, ns
     - +0.016
     - +0.021
     - +0.016
   * - top setup, slow corner, ns
     - +0.226
     - +0.334
     - 0
   * - top hold, every corner, ns
     - +0.023
     - +0.024
     - +0.023
   * - flat setup, slow corner, ns
     - +0.234
     - +0.349
     - 0
   * - flat hold, fast corner, ns
     - +0.015
     - +0.021
     - +0.015
   * - flat insertion delay, ns
     - 3.656
     - 4.083
     - 5.1
   * - flat skew, ns
     - 0.525
     - 0.777
     - 0.8

The top's setup and electrical checks pass (``--only slack,power,clocks,electrical``
in ``build/so-c1-top``). The worst setup path at the slow corner ends at bank 3's
inbound data, at +0.334 ns. The worst gate enables are release 1.3's own (the AXI4
write gate at +0.561 ns from ``axi_awready``), and the worst of the 161 new ones
is an ordering point entry's line gate at +1.201 ns. The flat skew rose from 0.525 to 0.777 ns, 23 ps under its limit. The
latest sinks are the ID tables of ``u_port0`` (4.083 ns), behind their gates,
and the earliest the banks' SRAMs (3.307 ns). The gate script moves each
gate's feed up the delay chain by the lateness of the tree behind it, but a
chain stage is 0.12 ns, so a gate can stay up to half a stage late. Hold at the
top is 1 ps above release 1.3's margin.

Not checked in this run: the full sign-off of the top (DRC, LVS, IR drop,
antennas, mutants and the rest), which runs next with ``--record``, and the
levers' own mutants.

Second layout: packed register arrays
-------------------------------------

The first layout's full sign-off of the top gave an error in its RTL check:
the check read 24 of the gated register arrays as memories, which it could not
map once their entries were written on clocks of their own (``$mem_v2`` left
over), and the mutant check could then prove no survivor. Commit ``98c3554``
declares those arrays packed, which is the RTL freeze, and both levels were
laid out again (run ``power-levers-2``, flow of ``2fa7037``). The bank's DEF is
the same as the first layout's (MD5 98350443…), and the top's is new
(2366d214…).

::

    signoff run signoff/l2c_bank.toml -j 6
    SIGNOFF PASS l2c_bank: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    signoff run signoff/l2c_top.toml --only bench,size,structure,placement,exceptions,slack,power,routing,goals --record
    power_mw=129.28 setup_slack_ns=0.210211 hold_slack_ns=0.074484, goals pass
    make flat-timing: PASS, setup +0.175 ns, fast hold +0.021 ns, insertion 3.947 ns, skew 0.710 ns
    make compare-release-netlist: PASS, 12 of 12 runs equal to their end

A full sign-off run of the top on this layout passed every check through
``gatesim`` except LVS and power, which found the bank's own run out of date,
since the bank's sign-off was running again beside it: that run counted each
bank at 0 mW. Its DRC decks were stopped after 58 minutes on a loaded machine,
and its mutant check gave 24 of 30 caught with 2 proved equivalent. The
release run repeats all of it. The figures above were recorded in
``runs/signoff.csv``.
