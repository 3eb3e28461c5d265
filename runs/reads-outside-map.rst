reads-outside-map: register reads after every kind of update
=============================================================

The APB slave passes the core one register index for each access, and every
address outside the register map gets index 7 (``apb_paddr`` bits 11 to 5 not
zero, and 0x01C). The core loads its read data register through the clock gate
``u_access_gate`` in ``l2c_regs_core``. With that gate narrowed to leave out
index 7, a read outside the map returns the data of the read before it. The run
record *lever-mutants* found that all twelve bench runs still passed with this
fault, because the bench read outside the map only in ``register_map``, after
reads that had returned 0.

Statement
---------

Section APB3 slave and registers of the interface document now names the
addresses outside the map (every word address from 0x014 to 0xFFC), and states
that a read there completes with ``apb_prdata`` 0 and ``apb_pslverr`` low
whatever was read before, that a write there is ignored, and that no read
changes a register. The earlier text said that such an access reads 0, without
naming the addresses or the previous read. Release 1.4's RTL does what the
statement says: indices 5, 6 and 7 select 0, only indices 0, 1 and 3 are
written, and a read only loads the read data register. While the core is in
reset or sweeping, an access outside the map fails with ``apb_pslverr`` like any
other.

Case
----

The case ``reads_after_updates`` is appended to run ``regs``. It resets the
core, builds the ECC source lines of the ``ecc`` run, and then makes one update
of each kind. After each it reads the five registers, each read followed by a
read outside the map. The outside addresses 0x01C, 0x014, 0x020, 0x018, 0x0FC,
0x100, 0x800 and 0xFFC are taken in turn, so each register's read is followed by
each of them over the case. Every register read is checked against the
reference model, which now also counts the write responses with an error at the
AXI4 port for ``STATUS[15:8]``.

=====================================  =============================================
Update                                 Registers that change
=====================================  =============================================
``rst_core_n``, at the start and end   all, back to their reset values
write of ``WAY_ENABLE``                ``WAY_ENABLE``, bits above 15 written as ones
writes of ``ECC_INJECT``               ``ECC_INJECT``, bits above 2 written as ones
corrected error in bank 0              ``ECC_STATUS`` bit 0, count, bank, ``ECC_ADDR``
tag parity error in bank 1             ``ECC_STATUS`` bit 2, bank, ``ECC_ADDR``
uncorrectable error in bank 2          ``ECC_STATUS`` bit 1, bank, ``ECC_ADDR``
writes to read-only bits and outside   none
clear of bit 0, then of bits 0 to 2    ``ECC_STATUS`` flags and count, log kept
write-back with an error response      ``STATUS[15:8]``
=====================================  =============================================

Results
-------

Sign-off's design and bench checks (``signoff run signoff/l2c_top.toml --only
design,bench --out build/so-bench -j 2``) pass, and ``make bench`` passes 24 of 24
runs in Verilator and the four-state simulator. The wall times are Verilator's
own figures from the sign-off logs, with two runs at a time. They vary by about
a fifth between repeats of the same runs on the shared machine.

==============================  ===========  ===============
Figure                          before       after
==============================  ===========  ===============
cases of run ``regs``           4            5
APB accesses of ``regs``        65           203
simulated time of ``regs``      61 us        91 us
wall time of ``regs``           0.44 s       0.35 to 0.62 s
all twelve runs, wall time      16.0 s       13.3 to 15.5 s
==============================  ===========  ===============

The bank's sign-off bench (``signoff/l2c_bank.toml``) passes too, as do
``make kit-logs`` (12 of 12 port logs agree) and the release 1.3 comparison on
the RTL (``scripts/compare_release.py --jobs 2``, 12 of 12 runs equal, ``regs``
with 203 APB lines). The last two ran before the final edits of the case, which
changed its comments and dropped an unused variable.

Bad input
---------

In a copy of the tree under ``build/``, the gate's enable is narrowed to leave
out index 7, and the ``regs`` run fails in both simulators. The other eleven
runs still pass. These commands repeat the trial from the root of the tree::

    mkdir -p build/trial-read-gate
    rsync -a --exclude /build --exclude /.git ./ build/trial-read-gate/
    sed -i "s/(access | mem_write_error | ~rst_core_n)/((access \& (hold_index != 3'd7)) | mem_write_error | ~rst_core_n)/" \
      build/trial-read-gate/rtl/top/l2c_regs_core.sv
    cd build/trial-read-gate
    signoff run signoff/l2c_top.toml --only design,bench --out ../so-trial -j 2
    make bench BENCH_ARGS="--run test=regs --jobs 2"

From sign-off's Verilator run (the four-state run gives the same 20 lines, 234
cycles later)::

    FAIL  bench        15 of 16 items passed, 100 s
            fail run/test=regs: BENCH FAIL 20 errors, stopped, ...
    CASE pslverr_in_reset PASS
    PHASE reads_after_updates (cycle 9153)
    ERROR cycle 9489: APB read of 01c reads 0000ffff, expected 00000000 (mask ffffffff)
    ERROR cycle 9705: APB read of 0fc reads 00000001, expected 00000000 (mask ffffffff)
    ERROR cycle 10191: APB read of 100 reads 00005a3c, expected 00000000 (mask ffffffff)
    BENCH FAIL 20 errors, stopped

    bench: verilator test=regs: BENCH FAIL 20 errors, stopped in 0.7 s
    bench: four-state test=regs: BENCH FAIL 20 errors, stopped in 1.7 s

The first four cases of the run still pass on the narrowed gate. The first read
outside the map after the reset returns ``WAY_ENABLE``'s 0x0000FFFF.

Not run
-------

Sign-off's coverage and mutants checks, the gate-level runs and ``make
lever-mutants`` were not run with the new case, so the lever mutants record
still gives the counts before it. The record does not give the exact text of
its narrowed gate. The trial used the enable shown above.
