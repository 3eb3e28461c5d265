kit-logs: port logs with the IHP and the sky130 models
======================================================

The bench was built twice in the four-state simulator, once with the IHP
wrappers and models that the bench itself uses and once with the sky130
wrappers and the sky130 kit models. Every run of the bench was made with each
build, and the transaction logs at the cluster and memory ports were compared
line by line. All eleven runs agree in every line and cycle. The RTL and the
bench were those of commit 522a514.

Builds
------

Both builds take the sources of ``designs/l2c_top.json`` in its order and add
``tb/l2c_tb_log.sv``, which binds a logger into ``l2c_top``. Only the kit
wrappers and models differ.

=============  ==================================================  =====================================================
Part           IHP build                                           sky130 build
=============  ==================================================  =====================================================
Wrappers       ``rtl/kit/ihp/``                                    ``rtl/kit/sky130/``
SRAM models    ``RM_IHPSG13_1P_*_c2_bm_bist.v`` and the core       ``sky130_sram_1kbyte_1rw1r_32x256_8.v`` of
               model, from ``ihp-sg13g2/libs.ref/sg13g2_sram``     ``sky130A/libs.ref/sky130_sram_macros``
Clock gate     behavioural ``sg13g2_slgcp_1`` written by           ``sky130_fd_sc_hd.v`` and ``primitives.v`` of
               ``scripts/run_bench.py``                            ``sky130_fd_sc_hd``, as libraries
Defines        ``FUNCTIONAL``                                      ``FUNCTIONAL``, ``UNIT_DELAY`` empty
=============  ==================================================  =====================================================

The kit files are read where the PDK installs them under ``$PDK_ROOT``. The
logger writes one line for each transaction at each ``clk_core`` edge, with the
edge's cycle number (the value of ``l2c_tb.cycle`` at that edge): requests with
their write data, credits, read data, and every AXI4 beat (valid and ready at
an edge that ends an ``axi_phase`` cycle) with its fields. A control bit that is
unknown gets a line of its own.

You run the comparison with::

    make kit-logs

It writes to ``build/kitlog/`` and takes about 12 s on four CPUs.

Result
------

================  ========  ==========  ======================  ======
Run               Lines     Last cycle  sky130 model accesses   Result
================  ========  ==========  ======================  ======
sustained           46,091      16,823                 400,020  agree
latency                264       1,571                   5,775  agree
collide              5,350      14,739                  64,345  agree
buffers                725       5,711                  13,324  agree
ecc                  2,123       7,663                  16,897  agree
regs                 2,805       9,142                  26,679  agree
reset_core           1,078       3,127                  15,392  agree
reset_apb            1,940      18,801                  62,797  agree
random, seed 1      50,670      68,638                 400,524  agree
random, seed 2      49,908      68,315                 414,900  agree
random, seed 3      54,466      68,598                 409,111  agree
================  ========  ==========  ======================  ======

::

    kit-logs: test=random,seed=3: 54466 lines agree up to cycle 68598
    kit-logs: 215420 lines compared in 11 runs
    11 passed, 0 failed

Every run ended with ``BENCH PASS`` in both builds. No log holds an unknown
bit.

Where the models differ
-----------------------

The two kits' SRAM models behave differently in three ways, and none of them
reaches the ports:

* The sky130 model drives its output unknown 1 ns after every rising clock
  edge and drives the read word 3 ns after the falling edge. The IHP model
  holds its output until the next read. The bank captures the tag and data
  words only in the cycle after a read, in registers clocked through a clock
  gate that the read enables, so the held value is never used.
* The sky130 model writes at the falling edge from inputs registered at the
  rising edge, and the IHP model writes at the rising edge. A read in the next
  cycle returns the new word in both.
* Both models start with unknown contents. The tag sweep after reset writes
  every tag entry before the first request is taken, and a data word is read
  only after a fill or a write has written it. No unknown word reached a port
  in these runs.

Note that the sky130 read word arrives 6.333 ns after the rising edge at the
bench's period of 6.666 ns. At a period of 6 ns or less it arrives at or after
the next edge, and at 5.5 ns the comparison fails (see below). The sky130 SRAM model also
prints a line for each access, and the script counts these lines and leaves
them out of the run logs.

Failing inputs
--------------

The check was shown to fail on altered copies of the sky130 log of the
sustained run, each compared with the IHP log by
``scripts/compare_kit_logs.py --compare``. Every case exited with 1.

================================================  ==========================================
Input                                             Report
================================================  ==========================================
Both data lines of cycle 16800 moved to 16801     first difference at line 46078
Last data bit of the ``r`` beat at cycle 11671    first difference at line 30066
Log cut after 40,000 lines                        first difference at line 40001, end of log
Empty log                                         empty port log
``credit`` spelled ``credt`` in line 103          unparsed line
Missing log                                       cannot read a port log
================================================  ==========================================

The bit flip was reported as::

    first difference at line 30066
      both                   30065: 11671 c1 credit 01
    > test=sustained.ports   30066: 11671 r id 5 resp 00 data c35b043b...ac34e8bbd89
    > flipped.ports          30066: 11671 r id 5 resp 00 data c35b043b...ac34e8bbd88

A whole comparison also failed when a copy of ``designs/l2c_top.json`` with a
``clk_core`` period of 5.5 ns was given with ``--design``, because the sky130
read word then misses the edge. The IHP runs passed and the sky130 runs ended in ``BENCH FAIL``. The
first difference in the sustained run is an unknown credit::

    > ihp         56: 295 c1 write line 0008835 data 5a00...
    > sky130      56: 295 c1 req_credit 0x
    kit-logs: test=sustained: FAIL, sky130 run BENCH FAIL 20 errors, stopped; logs differ

Not checked
-----------

Only the four-state simulator was run. The two-state build of the bench was
not compared, and the APB port is not logged. The models are functional ones
without timing, so the comparison says nothing about the sky130 macros at
their own 100 MHz constraint. The IHP build uses the bench's behavioural clock
gate, not the kit's cell model.
