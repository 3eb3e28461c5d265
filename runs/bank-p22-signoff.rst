bank-p22: whole sign-off of the bank
====================================

The bank was rebuilt from the current RTL with ``make flow-bank`` settings
(``l2c_bank-final``, ``-placed``, ``-views``), after two changes since
bank-p21: ECC_INJECT bit 1 now makes a double error on its own, and flops
without Q_N are swapped for ``sg13g2_sdfrbpq_1`` in place of
``sg13g2_sdfrbp_1``. All 3,648 flops took the smaller scan flop, and the cell
area fell from 366,358 to 348,053 um2. Synthesis to GDS and views took 78 s.

Cause
-----

A first whole run on the bank-p21 layout failed ``rtl`` (2 registers of the data
path differ from the RTL) and ``gatesim`` (test=ecc on both netlists, "rd_err 0,
expected 1"). Both came from the stale netlist: the injection change went into
the RTL after bank-p21 was built. The rebuilt bank passes both.

Results
-------

``signoff run signoff/l2c_bank.toml -j 4 --record``::

    PASS  routing      6 of 6 items passed
    PASS  lvs          12 of 12 items passed
    PASS  slack        42 of 42 items passed
    PASS  electrical   19 of 19 items passed
    PASS  coverage     3 of 3 items passed
    PASS  power        3 of 3 items passed
    PASS  rtl          7 of 7 items passed
    PASS  clocks       10 of 10 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      22 of 22 items passed
    OPEN  mutants      1 of 2 items passed
            fail all: 66.667 % (at least 85), 20 of 30 caught
    SIGNOFF OPEN l2c_bank (not signed off): 27 passed; open: mutants

====================== =============== ===============
Figure                  bank-p21        bank-p22
====================== =============== ===============
cell area               366,358 um2     348,053 um2
setup slack (slow)      +0.384 ns       +0.356 ns
hold slack              +0.021 ns       +0.042 ns
power (sustained)       27.5 mW         26.4 mW
IR drop, worst rail     not run         0.094%
line coverage           not run         99.5% (369 of 371)
branch coverage         not run         97.1% (134 of 138)
control mutants         not run         15 of 20 (75%)
====================== =============== ===============

Placed utilization outside the macros is 57.0%, at the low end of the
floorplan check's 57 to 67% band. The IR drop is static, with the bank's
TopMetal1 pins taken as ideal supplies. The only open item is the mutant bar
of 26 of 30. The figures were recorded in runs/signoff.csv.
