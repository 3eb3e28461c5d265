power-breakdown-1.3: bank power at each instance and power by unit
==================================================================

Sign-off's power check of release 1.3's ECO top gives 179.6 mW on the
sustained workload, the run ``test=sustained`` counted from ``window_start_ns``
to ``window_end_ns`` (46,609 to 113,269 ns, 10,000 cycles of ``clk_core``).
The figure is the top's own cells, 73.535 mW, plus each of the four banks at
the bank's own sign-off figure of 26.518 mW, whose activity is that of
``dut.u_bank0``. The workload sends stream reads to banks 0 and 3 and stream
writes to banks 1 and 2, so this run gives the bank's power at each of the
four instances, with the same netlist and workload, and breaks both levels
down by class, unit, SRAM macro and register.

Every figure comes from the sign-off folders of a clean checkout of release
1.3, commit ``7dcf91c``, in ``/var/cache/rel13``: ``build/signoff/l2c_bank`` for the bank and
``build/signoff/l2c_top_eco`` for the released ECO top. New outputs were
written only to ``build/power-*`` of that checkout, and the scripts are those
of this commit (``scripts/bank_power_instance.py``,
``scripts/power_breakdown.py`` and ``scripts/power.mk``).

Runs
----

The power check of each instance was run one at a time on 4 threads, while
other jobs loaded the machine::

    make power-instances POWER_CHECKOUT=/var/cache/rel13      7 min 33 s
    bank power: u_bank0: cd /var/cache/rel13 && signoff run build/power-instances/config/u_bank0/l2c_bank.toml --only power --out /var/cache/rel13/build/power-instances/u_bank0 -j 4
    bank power: u_bank0: exit 0, SIGNOFF PARTIAL l2c_bank (not signed off): 1 passed, 119 s
    bank power: u_bank0: 26.5178 mW
    bank power: u_bank0: +0.0000% against 26.5178 mW of /var/cache/rel13/build/signoff/l2c_bank/report.json
    bank power: u_bank1: 27.2861 mW
    bank power: u_bank2: 27.3115 mW
    bank power: u_bank3: 26.5449 mW

For each instance the target writes a copy of ``designs/l2c_bank.json`` with
``bench.instance = "dut.u_bankN"`` and a copy of ``signoff/l2c_bank.toml``
whose ``design`` names that copy, both in
``build/power-instances/config/u_bankN``. The copies keep every other path
relative to the checkout's root, and the configuration keeps its file name,
so the run is still named ``l2c_bank``. The run at ``u_bank0`` repeats the
bank's sign-off figure to the last digit, which shows that the copies change
nothing but the instance. The target fails when that run differs from
``build/signoff/l2c_bank/report.json`` by more than 0.1%.

You can repeat both targets on any checkout that holds the two sign-off
folders by setting ``POWER_CHECKOUT``, and ``POWER_BANKS`` takes a shorter
list of instances. The tables were then written by::

    make power-breakdown POWER_CHECKOUT=/var/cache/rel13 \
      POWER_TOP_RUN=/var/cache/rel13/build/signoff/l2c_top_eco      11 s
    power breakdown: simulating +test=sustained on the RTL of /var/cache/rel13
    power breakdown: simulation exit 0 in 2 s, log /var/cache/rel13/build/power-sram/simulation.log
    power breakdown: SRAM selects of 4 instances counted over 10000 cycles from 46609 to 113269 ns

It reads ``report.json``, ``power/instances.tsv``, ``activity/activity.tcl``,
``layout/final.v`` and the SRAM Liberty files of each folder, and writes every
table to ``build/power-breakdown`` as list-tables (``tables.rst``) and CSV. The
SRAM counts come from the simulator, which runs the bench's sustained run on
the RTL of the checkout with a probe bound into each SRAM macro. The probe
samples ``A_MEN``, ``A_WEN`` and ``A_REN`` at each rising edge of ``A_CLK``,
which is ``clk_core``, and the script counts the edges in
[``window_start_ns``, ``window_end_ns``) that the same run prints.

Bank at each instance
---------------------

Power in mW from each run's ``report.json``. The top's classes other than
macro power are those of its own cells, because sign-off adds each bank as a
whole to the macro class.

====================================  =======  ======  ==========  =============  =======  =======
Part                                  Power    Clock   Sequential  Combinational  Macro    Leakage
====================================  =======  ======  ==========  =============  =======  =======
u_bank0                               26.518   3.183   9.051       1.885          12.399   0.005
u_bank1                               27.286   3.218   9.276       1.986          12.806   0.005
u_bank2                               27.312   3.218   9.277       1.991          12.825   0.005
u_bank3                               26.545   3.183   9.079       1.902          12.381   0.005
top, own cells                        73.535   14.822  39.821      18.892         0.000    0.016
total, each bank at its own activity  181.196  27.625  76.504      26.656         50.411   0.038
top, sign-off                         179.606  14.822  39.821      18.892         106.071  0.016
====================================  =======  ======  ==========  =============  =======  =======

Banks 1 and 2 take 0.77 and 0.79 mW more than bank 0, of which about 0.42 mW
is SRAM power and 0.23 mW flops. Their SRAMs are selected in 0.519 of the
cycles against 0.506 in banks 0 and 3, with 0.494 reads against 0.481, and
write equally often (0.025). Bank 3 is within 0.03 mW of bank 0. With each
bank at its own activity the top comes to **181.196 mW**, 1.589 mW (0.9%)
above sign-off's 179.606 mW.

Power by class
--------------

Figures in mW from ``checks.power.figures`` of ``report.json``. The bank is
the release's own run, which equals the ``u_bank0`` run. The top's macro power
is the four banks at 26.518 mW each, and the top has no SRAM of its own.

============================  ==============  =============
Figure                        Bank (u_bank0)  Top (ECO top)
============================  ==============  =============
power_mw                      26.518          179.606
clock_power_mw                3.183           14.822
sequential_power_mw           9.051           39.821
combinational_power_mw        1.885           18.892
macro_power_mw                12.399          106.071
leakage_power_mw              0.005           0.016
internal_power_mw             22.750          47.222
switching_power_mw            3.762           26.297
power_mw less macro_power_mw  14.119          73.535
============================  ==============  =============

Power by unit
-------------

Each instance of ``power/instances.tsv`` is grouped by the first part of its
hierarchical name. Cells without hierarchy form groups of their own: the
clock tree (``clkbuf*``, and the top's own ``clock_*`` buffers), the
router's repair buffers by the step that named them (``rebuffer*``,
``hold*``, ``input*``, ``output*``, ``fanout*``, ``load_slew*``,
``max_cap*``, ``remap*``), the ECO's cells (``eco_*``), and the logic that
synthesis left with flat names (``_NNNN_``). Fill, tie and antenna cells are
grouped by their cell. Flops are the ``sg13g2_sdfrbpq*`` cells and clock gates
the ``*lgcp*`` cells. Every table adds up to the run's ``power_mw`` within
0.01%, or the script fails. Power in mW.

Bank, run ``u_bank0``:

=============================  ======  =====  ===========  ======  ======  ======  =======
Unit                           Cells   Flops  Clock gates  SRAM    Rest    Power   Share %
=============================  ======  =====  ===========  ======  ======  ======  =======
u_tag_pipe                     535     3.187  0.010        0.000   0.000   3.197   12.1
clock tree                     568     0.000  0.000        0.000   3.134   3.134   11.8
u_outbound                     2,252   2.496  0.028        0.000   0.000   2.524   9.5
u_data_path                    433     1.978  0.006        0.000   0.000   1.985   7.5
u_data2                        1       0.000  0.000        1.957   0.000   1.957   7.4
u_data1                        1       0.000  0.000        1.956   0.000   1.956   7.4
u_data0                        1       0.000  0.000        1.951   0.000   1.951   7.4
u_data3                        1       0.000  0.000        1.951   0.000   1.951   7.4
u_tag0                         1       0.000  0.000        1.779   0.000   1.779   6.7
u_tag1                         1       0.000  0.000        1.778   0.000   1.778   6.7
u_check                        1       0.000  0.000        1.027   0.000   1.027   3.9
synthesized logic, flat names  5,625   0.000  0.000        0.000   0.734   0.734   2.8
rebuffer                       2,310   0.000  0.000        0.000   0.643   0.643   2.4
u_ecc_report                   79      0.537  0.000        0.000   0.000   0.537   2.0
u_skid                         80      0.536  0.000        0.000   0.000   0.536   2.0
output buffers                 237     0.000  0.000        0.000   0.231   0.231   0.9
u_inbound                      259     0.146  0.005        0.000   0.000   0.152   0.6
u_ready                        13      0.103  0.000        0.000   0.000   0.103   0.4
input buffers                  187     0.000  0.000        0.000   0.102   0.102   0.4
slew buffers                   51      0.000  0.000        0.000   0.080   0.080   0.3
hold buffers                   458     0.000  0.000        0.000   0.059   0.059   0.2
u_tag_init                     8       0.053  0.000        0.000   0.000   0.053   0.2
fanout buffers                 106     0.000  0.000        0.000   0.030   0.030   0.1
u_reset_sync                   2       0.013  0.000        0.000   0.000   0.013   0.0
remapped logic                 35      0.000  0.000        0.000   0.006   0.006   0.0
tie cells                      1,610   0.000  0.000        0.000   0.000   0.000   0.0
fill cells                     13,775  0.000  0.000        0.000   0.000   0.000   0.0
antenna diodes                 4       0.000  0.000        0.000   -0.000  -0.000  -0.0
total                          28,634  9.051  0.050        12.399  5.019   26.518  100.0
=============================  ======  =====  ===========  ======  ======  ======  =======

ECO top. The hard blocks are the four banks at sign-off's figure:

=============================  =======  ======  ===========  =====  =======  =======  =======
Unit                           Cells    Flops   Clock gates  SRAM   Rest     Power    Share %
=============================  =======  ======  ===========  =====  =======  =======  =======
hard blocks (l2c_bank)         4        0.000   0.000        0.000  106.071  106.071  59.1
clock tree                     2,090    0.000   0.000        0.000  14.722   14.722   8.2
u_port1                        2,295    11.124  0.025        0.000  0.000    11.149   6.2
u_port0                        2,295    11.107  0.026        0.000  0.000    11.133   6.2
u_order                        1,505    10.080  0.000        0.000  0.000    10.080   5.6
rebuffer                       13,181   0.000   0.000        0.000  5.653    5.653    3.1
u_memory                       3,554    5.396   0.039        0.000  0.000    5.435    3.0
synthesized logic, flat names  36,871   0.000   0.000        0.000  5.329    5.329    3.0
input buffers                  936      0.000   0.000        0.000  3.088    3.088    1.7
hold buffers                   2,951    0.000   0.000        0.000  1.901    1.901    1.1
capacitance buffers            313      0.000   0.000        0.000  1.221    1.221    0.7
u_crossbar                     608      1.205   0.010        0.000  0.000    1.216    0.7
u_regs                         180      0.880   0.000        0.000  0.000    0.880    0.5
remapped logic                 3,177    0.000   0.000        0.000  0.576    0.576    0.3
fanout buffers                 2,716    0.000   0.000        0.000  0.480    0.480    0.3
slew buffers                   204      0.000   0.000        0.000  0.414    0.414    0.2
output buffers                 940      0.000   0.000        0.000  0.231    0.231    0.1
u_reset_sync                   2        0.013   0.000        0.000  0.000    0.013    0.0
scan lockup latches            2        0.000   0.000        0.000  0.009    0.009    0.0
top level                      1        0.007   0.000        0.000  0.000    0.007    0.0
tie cells                      1,280    0.000   0.000        0.000  0.000    0.000    0.0
ECO cells                      200      0.000   0.000        0.000  0.000    0.000    0.0
antenna diodes                 860      0.000   0.000        0.000  0.000    0.000    0.0
fill cells                     97,844   0.000   0.000        0.000  0.000    0.000    0.0
total                          174,009  39.813  0.100        0.000  139.694  179.606  100.0
=============================  =======  ======  ===========  =====  =======  =======  =======

SRAM selects
------------

Reads (``A_MEN`` and ``A_REN``) and writes (``A_MEN`` and ``A_WEN``) per
``clk_core`` cycle, counted in the simulation over the window. The pin names
are those of the kit's Liberty files
(``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib``). No edge in the window had
an unknown enable, and no macro was read and written in the same cycle.

===============  ======  ============  =============  ============  =============  ============  =============  ============  =============
Macro            Cell    u_bank0 read  u_bank0 write  u_bank1 read  u_bank1 write  u_bank2 read  u_bank2 write  u_bank3 read  u_bank3 write
===============  ======  ============  =============  ============  =============  ============  =============  ============  =============
u_check.u_macro  256x32  0.481         0.025          0.494         0.025          0.494         0.025          0.481         0.025
u_data0.u_macro  256x64  0.481         0.025          0.494         0.025          0.494         0.025          0.481         0.025
u_data1.u_macro  256x64  0.481         0.025          0.494         0.025          0.494         0.025          0.481         0.025
u_data2.u_macro  256x64  0.481         0.025          0.494         0.025          0.494         0.025          0.481         0.025
u_data3.u_macro  256x64  0.481         0.025          0.494         0.025          0.494         0.025          0.481         0.025
u_tag0.u_macro   64x64   0.500         0.019          0.500         0.019          0.500         0.019          0.500         0.019
u_tag1.u_macro   64x64   0.500         0.019          0.500         0.019          0.500         0.019          0.500         0.019
===============  ======  ============  =============  ============  =============  ============  =============  ============  =============

The wrappers drive ``A_REN = cs & ~we`` and ``A_WEN = cs & we``, so a read or
a write always has ``A_MEN`` asserted, and the counts equal the duty of
``A_REN`` and ``A_WEN`` in ``activity.tcl`` to three places. The bank's own
run, with sign-off's duties beside the counts (power in mW):

===============  =====  ========  ========  ========  ============  =============  ========  =========
Macro            Power  MEN duty  REN duty  WEN duty  Read product  Write product  Read sim  Write sim
===============  =====  ========  ========  ========  ============  =============  ========  =========
u_check.u_macro  1.027  0.5064    0.4813    0.0251    0.2376        0.0066         0.481     0.025
u_data0.u_macro  1.951  0.5064    0.4813    0.0251    0.2376        0.0066         0.481     0.025
u_data1.u_macro  1.956  0.5064    0.4813    0.0251    0.2376        0.0066         0.481     0.025
u_data2.u_macro  1.957  0.5064    0.4813    0.0251    0.2376        0.0066         0.481     0.025
u_data3.u_macro  1.951  0.5064    0.4813    0.0251    0.2376        0.0066         0.481     0.025
u_tag0.u_macro   1.779  0.5188    0.5000    0.0188    0.2545        0.0049         0.500     0.019
u_tag1.u_macro   1.778  0.5187    0.5000    0.0187    0.2545        0.0048         0.500     0.019
===============  =====  ========  ========  ========  ============  =============  ========  =========

Sign-off's power check prices the energy of each rising edge of ``A_CLK`` by
the Liberty's ``when`` conditions, and it can only evaluate them from each
pin's duty as if the enables were independent. A read then counts at
MEN x (1 - WEN) x REN, 0.238 per cycle on bank 0's data macros, where the
simulation gives 0.481. The table gives the clock-pin power of each bank's
seven SRAMs from the Liberty's energy for each enable state, at those
products and at the simulated states (mW):

=======  ==========  ====================  ================  ==========
Run      SRAM power  A_CLK, duty products  A_CLK, simulated  Difference
=======  ==========  ====================  ================  ==========
u_bank0  12.399      11.816                23.436            11.620
u_bank1  12.806      12.232                23.845            11.614
u_bank2  12.825      12.232                23.845            11.614
u_bank3  12.381      11.816                23.436            11.620
=======  ==========  ====================  ================  ==========

The products give 11.8 mW, close to sign-off's 12.4 mW of SRAM power, so
sign-off's figure follows them. At the simulated states the SRAMs take about
11.6 mW more in each bank, 46.5 mW for the four, and the top would come to
about 227.7 mW. That estimate is this script's, not sign-off's, and the
figure of record stays sign-off's.

Registers on a free-running clock
---------------------------------

Flops are grouped by their name with every index and the synthesis suffix
removed (``u_order.line_q[0][10]$_DFFE_PP_`` is ``u_order.line_q``). Each
flop's clock is traced in ``layout/final.v`` through buffers, inverters and
clock gates to its port. A flop is free-running when the activity of its
``CLK`` pin equals its clock's toggle rate within 0.5% (3.0003e8 per second
for ``clk_core``, 1e8 for ``pclk``). Q toggles are per flop and cycle of its
clock, and ``$_DFFE_`` tells whether synthesis built the flop's enable as a
feedback multiplexer. Power in mW. The full lists, gated flops included, are
``build/power-breakdown/registers-top.csv`` and ``registers-bank.csv``, and
``registers-u_bankN.csv`` for each instance.

In the top, 5,028 flops run free at 30.529 mW. Of these, 4,245 carry
``$_DFFE_`` (25.122 mW), and 3,736 of them (21.512 mW) toggle less than 0.02
times a cycle. In the bank, 777 flops run free at 5.126 mW, 312 of them with
``$_DFFE_`` (1.797 mW).

Top, 30 of 276 groups:

=============================  ========  =====  =====  ===============  ===========
Register                       Clock     Flops  Power  Q toggles/cycle  ``$_DFFE_``
=============================  ========  =====  =====  ===============  ===========
u_order.line_q                 clk_core  416    2.531  0.0087           yes
u_order.victim_tag_q           clk_core  320    2.004  0.0028           yes
u_port0.g_copy.u_copy.id_q     clk_core  384    1.908  0.0042           yes
u_port1.g_copy.u_copy.id_q     clk_core  384    1.904  0.0043           yes
u_memory.u_fetch.line_q        clk_core  216    1.339  0.0182           yes
u_port0.u_queue.line_q         clk_core  208    1.265  0.0081           yes
u_port1.u_queue.line_q         clk_core  208    1.262  0.0088           yes
u_port1.id_table_q             clk_core  192    1.068  0.0079           yes
u_port0.id_table_q             clk_core  192    1.065  0.0075           yes
u_memory.u_victim.line_q       clk_core  108    0.679  0.0005           yes
u_port1.u_queue.rank_line_q    clk_core  104    0.656  0.0304           no
u_port0.u_queue.rank_line_q    clk_core  104    0.649  0.0299           no
u_order.op_tag_q               clk_core  80     0.552  0.0498           yes
u_port0.u_queue.id_q           clk_core  96     0.508  0.0173           yes
u_port1.u_queue.id_q           clk_core  96     0.494  0.0169           yes
u_order.fetch_line_q           clk_core  54     0.473  0.1830           no
u_order.order_place_q          clk_core  64     0.418  0.0031           yes
u_memory.u_slice.ar_line_q     clk_core  54     0.325  0.0009           yes
u_port0.u_queue.order_q        clk_core  48     0.318  0.0768           36 of 48
u_port1.u_queue.order_q        clk_core  48     0.313  0.0741           36 of 48
u_order.op_set_q               clk_core  24     0.238  0.3056           yes
u_memory.u_fetch.buffer_q      clk_core  32     0.207  0.0000           no
u_regs.u_core.read_data_q      clk_core  32     0.207  0.0000           yes
u_port0.g_copy.u_copy.local_q  clk_core  32     0.203  0.0016           yes
u_port1.g_copy.u_copy.local_q  clk_core  32     0.201  0.0016           yes
u_memory.u_fetch.txn_q         clk_core  32     0.189  0.0422           yes
u_port1.u_queue.input_line_q   clk_core  27     0.180  0.0601           yes
u_regs.u_core.ecc_address_q    clk_core  27     0.175  0.0000           yes
u_port0.u_queue.input_line_q   clk_core  27     0.175  0.0578           yes
u_order.own_way_q              clk_core  32     0.174  0.0077           yes
=============================  ========  =====  =====  ===============  ===========

Bank, 30 of 71 groups (run ``u_bank0``):

============================  ========  =====  =====  ===============  ===========
Register                      Clock     Flops  Power  Q toggles/cycle  ``$_DFFE_``
============================  ========  =====  =====  ===============  ===========
u_tag_pipe.u_plru.bits_q      clk_core  192    0.989  0.0020           yes
u_data_path.stage3_meta_q     clk_core  53     0.374  0.0896           no
u_data_path.stage4_meta_q     clk_core  53     0.368  0.0969           no
u_tag_pipe.stage2_op_q        clk_core  38     0.292  0.1169           no
u_tag_pipe.stage1_op_q        clk_core  38     0.272  0.1169           no
u_tag_pipe.stage0_op_q        clk_core  38     0.268  0.1169           no
u_skid.tail_q                 clk_core  38     0.256  0.0000           yes
u_skid.head_q                 clk_core  38     0.254  0.1169           yes
u_tag_pipe.tag_entry_q        clk_core  32     0.212  0.0497           no
u_tag_pipe.ans_line_q         clk_core  26     0.192  0.1061           no
u_ecc_report.ecc_line_q       clk_core  26     0.170  0.0000           yes
u_data_path.check_q           clk_core  32     0.169  0.0129           no
u_ecc_report.op_tag_q         clk_core  20     0.133  0.0482           no
u_ecc_report.line_tag_q       clk_core  20     0.133  0.0482           no
u_tag_pipe.ans_victim_tag_q   clk_core  20     0.132  0.0288           no
u_tag_pipe.tag_addr_q         clk_core  12     0.096  0.3078           no
u_ecc_report.set_q            clk_core  6      0.049  0.2991           no
u_tag_init.set_q              clk_core  6      0.039  0.0000           yes
u_ready.reserved_q            clk_core  4      0.033  0.1626           no
u_tag_pipe.ans_txn_q          clk_core  4      0.030  0.2375           no
u_tag_pipe.tag_cs_q           clk_core  2      0.029  0.9532           no
u_outbound.count_q            clk_core  4      0.028  0.1156           no
u_tag_pipe.way_enable_q       clk_core  4      0.027  0.0000           no
u_tag_pipe.u_plru.read_q      clk_core  3      0.026  0.1856           no
u_tag_pipe.ans_state_q        clk_core  3      0.023  0.1750           no
u_tag_pipe.write_state_q      clk_core  3      0.022  0.0355           no
u_ready.line_ready_history_q  clk_core  3      0.021  0.0000           no
u_tag_pipe.tag_half_q         clk_core  4      0.021  0.0394           no
u_tag_pipe.stage1_valid_q     clk_core  1      0.021  0.9374           no
u_outbound.write_pointer_q    clk_core  3      0.020  0.1349           yes
============================  ========  =====  =====  ===============  ===========

Registers behind clock gates
----------------------------

Every flop whose clock pin toggles less often than its clock is behind one of
the design's clock gates. The top has 5,382 such flops at 9.284 mW, the bank
2,871 at 3.925 mW. Clock edges are per cycle of ``clk_core``.

Top:

=========================================  =====  =====  =================  ===============  ===========
Register                                   Flops  Power  Clock edges/cycle  Q toggles/cycle  ``$_DFFE_``
=========================================  =====  =====  =================  ===============  ===========
u_port0.g_buffer.data_q                    512    1.641  0.0125             0.0051           no
u_port1.g_buffer.data_q                    512    1.629  0.0125             0.0051           no
u_port1.rd_data_q                          256    1.429  0.4749             0.1910           no
u_port0.rd_data_q                          256    1.397  0.4750             0.1903           no
u_port1.g_assemble.g_beat.local_q          128    0.726  0.4499             0.1769           no
u_port0.g_assemble.g_beat.local_q          128    0.713  0.4500             0.1769           no
u_memory.u_slice.r_data_q                  256    0.455  0.0250             0.0121           no
u_crossbar.g_source.victim_data_q          256    0.444  0.0251             0.0126           no
u_crossbar.g_direction.out_data_q          256    0.191  0.0500             0.0250           no
u_memory.u_victim.g_buffer.g_beat.slice_q  1,024  0.147  0.0063             0.0025           no
u_memory.u_fill.g_buffer.data_q            1,024  0.135  0.0063             0.0030           no
u_memory.u_slice.wdata_q                   256    0.098  0.0250             0.0102           no
u_port0.g_assemble.g_beat.centre_q         128    0.095  0.0250             0.0126           no
u_memory.u_fill.g_read.beat_q              256    0.094  0.0250             0.0125           no
u_port1.g_assemble.g_beat.centre_q         128    0.090  0.0250             0.0125           no
u_memory.u_fill.g_read.err_read_q          2      0.000  0.0250             0.0000           no
u_memory.u_fill.g_buffer.line_err_q        4      0.000  0.0063             0.0000           no
=========================================  =====  =====  =================  ===============  ===========

Bank, run ``u_bank0``:

===========================  =====  =====  =================  ===============  ===========
Register                     Flops  Power  Clock edges/cycle  Q toggles/cycle  ``$_DFFE_``
===========================  =====  =====  =================  ===============  ===========
u_outbound.g_entry.data_q    2,048  1.588  0.0289             0.0114           no
u_data_path.read_word_q      256    0.909  0.2312             0.0906           no
u_outbound.out_data_q        128    0.729  0.4623             0.2296           no
u_tag_pipe.tag_word_q        96     0.350  0.5000             0.0199           no
u_inbound.g_beat.slice_q     256    0.140  0.0251             0.0119           no
u_data_path.read_check_q     32     0.120  0.2312             0.1167           no
u_outbound.g_entry.txn_q     32     0.052  0.0289             0.0082           no
u_outbound.out_txn_q         4      0.019  0.4623             0.0625           no
u_outbound.out_last_q        1      0.008  0.4623             0.4623           no
u_outbound.out_err_q         1      0.004  0.4623             0.0000           no
u_outbound.g_entry.err_q     8      0.003  0.0289             0.0000           no
u_outbound.out_victim_q      1      0.003  0.4623             0.0000           no
u_outbound.g_entry.victim_q  8      0.002  0.0289             0.0000           no
===========================  =====  =====  =================  ===============  ===========

Not checked
-----------

Glitch power is left out, as sign-off's notes say: the activity comes from a
run without cell delays. The SRAM counts come from the RTL in the simulator,
and sign-off's activity from the routed netlist in Verilator. The two agree
on every SRAM's duty to three places, but no other signal was compared. The
top's own cells keep the top run's activity, which the per-instance runs do
not change. The 5,625 flat-named cells of the bank and the 36,871 of the top
(0.734 and 5.329 mW) were not traced to the units that they serve, and the
clock tree is grouped by name, not by tracing.

Each script was seen to fail with exit 1 on these bad inputs:

* a folder without ``activity.tcl``, or without one SRAM's Liberty file
* a ``report.json`` without ``macro_power_mw``, or one that is not JSON
* a truncated line of ``instances.tsv`` or of ``activity.tcl``
* a flop pin missing from ``activity.tcl``
* a simulation log without ``BENCH PASS``, or with a probe that did not finish
* a simulator command that does not exist
* for the instance run, a reference raised by 0.2%, which gave
  ``u_bank0 differs from the reference by more than 0.1%``
