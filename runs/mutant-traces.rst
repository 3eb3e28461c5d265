mutant-traces: survivors and open lever mutants at the top's ports
==================================================================

Release 1.4's top fails only its mutant bar (24 of 30 caught, 26 needed), and
the lever check left 8 mutants open. Each of the 14 was simulated against the
unmutated RTL under the same stimulus in the four-state simulator, with every
output port of ``l2c_top`` compared in every cycle of its own clock. One of
them, survivor 32, reaches a port. The new case ``peer_e_fill_entries`` catches
it by a check. The other 13 showed no difference under any run tried.

Method
------

You run the traces with ``make mutant-traces`` (``scripts/traces.mk`` and
``scripts/trace_mutants.py``). For each mutant the script copies ``rtl/`` to
``build/mutant-traces/NAME/rtl`` and edits the copy. Where the mutant sits in
one instance, every module on the instance path gets a renamed copy in
``rtl/trace/`` of that folder, so that only that instance changes (for
survivor 3 only ``u_port0``'s queue, for survivor 30 only bank 3's outbound
entry 5). Survivor 8 also gives the renamed line copy a ``PAIR`` parameter, so
that only pair 0's copy in ``u_port1`` changes. The lever mutants take the edit
of their ``mutation.diff`` in every instance, as the lever check did. Each edit
must match its text exactly once, and the diff of each copy is kept as
``mutation.diff``.

``tb/trace/l2c_trace_ports.sv`` is bound into ``l2c_top`` for these runs only.
It writes each output whose value differs from its last cycle's value, with x
and z as they are, at every rising edge of ``clk_core`` (every output but the
APB ones) and of ``pclk`` (``apb_prdata``, ``apb_pready``, ``apb_pslverr``). The
first cycle writes every port. ``tb/trace/l2c_trace_depth.sv`` binds a
monitor into every outbound queue and every port's copy of one, which prints
the most lines held and the pushes that meet a full queue (for a copy, 8 lines
or more). The script compares each mutant's trace with
the reference trace of the same run and reports the first cycle and the ports
that differ. It fails on any reference run that does not pass, on an edit that
does not match once, on a trace line that it cannot parse and on a run that
crashes or times out with no difference.

Stimulus
~~~~~~~~

Every mutant ran the twelve bench runs of ``designs/l2c_top.json``, with the
new case in ``latency``, and four trace-only cases of
``tb/trace/l2c_trace_cases.sv``. The bench builds these cases only with the
define ``L2C_TRACE_CASES``, which sign-off does not set, and they drive only
the top's ports.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - case
     - sequence
   * - ``trace_outbound_full``
     - 32 rounds, each after a core reset, alternating bank 2 and bank 3 with
       one way enabled. Cluster 1 writes 12 lines to hit and 8 lines to
       evict, sends ``round/2`` hits to shift the queue pointers, then with B
       responses held writes 8 new lines into the victims' sets, so that 8
       dirty victims meet 4 victim buffers, and sends 24 hits behind them.
   * - ``trace_port_congestion``
     - 16 rounds. Cluster 1 streams hits in banks 2 and 3 with interventions
       from banks 0 and 1 and misses from memory mixed in, after ``round``
       lines that shift the pointers.
   * - ``trace_copy_wrap``
     - 24 rounds. Ten hits bring port 1's copy of bank 2's queue to entry 10,
       then 12 misses of cluster 0 with memory held are released, and an
       intervention from bank 2 to cluster 0 with 8 hits of cluster 1 behind
       it starts one cycle later in each round.
   * - ``trace_reset_traffic``
     - 12 rounds of random traffic with random memory latency, each cut by a
       core reset at a different cycle and of a different length, with
       requests waiting for the first credits after it.

Results
-------

The traces ran on commit 4bcb8aa's RTL with this tree's bench, 16 runs for
each mutant, 752 s with 4 runs side by side::

    PASS 14 of 14 mutants traced over 16 runs in 752 s
    s32     core cycle 18323: c0_rd_data c3cd092e...87a6ca21 against (held), c0_rd_id 110 against (held), c0_rd_valid 1 against (held)  test=latency  BENCH FAIL 3 errors  1 of 16

.. list-table::
   :header-rows: 1
   :widths: 8 30 24 38

   * - mutant
     - change, as traced
     - first difference
     - why nothing else shows
   * - 3
     - ``u_port0.u_queue.input_write_q`` inverted while ``req_valid`` is low,
       so it toggles in idle cycles
     - none in 16 runs
     - The bit reaches ``head_write`` only for a head whose valid is low. The
       ordering point then loads it into ``op_kind`` without ``op_valid``,
       and the banks and ports read ``op_kind`` only with ``op_valid``.
   * - 5
     - ``u_bank3.u_outbound.g_entry[6].err_q`` without reset
     - none in 16 runs
     - Entry 6 is read only after the seventh push since reset, which
       writes it.
   * - 7
     - ``u_port0.centre_err_q`` next value stuck at 0
     - none in 16 runs, including the error cases of ``ecc`` on
       interventions and memory reads
     - Every beat of a line from the centre carries the same error flag,
       from one outbound entry or one fill buffer, so the last beat alone
       gives ``c0_rd_err``.
   * - 8
     - comparison of ``u_port1.g_copy[0].u_copy.g_entry[10].selected`` with
       ``write_pointer_q[3]`` stuck at 1
     - none in 16 runs, including ``trace_outbound_full``,
       ``trace_port_congestion`` and ``trace_copy_wrap``
     - Entry 10 changes only on a push at entry 2 while entry 10 is still
       unread, so the copy must hold 9 lines. Bank 2 grants at most 8
       answered lines, so the ninth must be a line whose last beat waits in
       the beat register. A local line waits there one cycle at most, and a
       line toward the centre does not wait once its first beat has gone.
       In ``trace_copy_wrap`` the intervention waited 4 cycles at most (11
       to 15 cycles from request to data). One cluster cannot send lines
       faster than its port delivers them, and in ``trace_port_congestion``
       ``c1_rd_valid`` stayed high for 5 cycles in a row at most.
   * - 30
     - clock of ``u_bank3.u_outbound.g_entry[5].u_gate`` inverted
     - none in 16 runs, including 16 rounds of ``trace_outbound_full`` on
       bank 3
     - Entry 5 loads at the falling edge with the data that it would take at
       the next rising edge. Only a push into a full queue reads it in
       between, and the reservation of ``line_ready`` keeps a push away from
       a full queue.
   * - 32
     - ``u_order.peer_shared_q[8]`` next value stuck at 0
     - core cycle 18323 of ``latency``: ``c0_rd_valid`` rises one cycle
       later than in the reference
     - Caught by ``peer_e_fill_entries`` with a check (3 errors).
   * - m50, m54
     - cluster port ``op_here`` without the ``FILL`` term, pair 0 or pair 1
     - none in 16 runs
     - A ``FILL`` clears ``mine_q`` of its transaction, but every later
       transaction on the same entry sends an op to both banks of its pair,
       which loads ``mine_q`` again before its answer reads it.
   * - m79
     - crossbar centre ``u_out_gate`` without ``~rst_n``
     - none in 16 runs, including the random start of ``reset_random`` and
       ``trace_reset_traffic``
     - The beat register keeps its data through reset instead of loading,
       but the port reads ``rx_data`` only with ``rx_valid``.
   * - m106, m107, m109
     - line copy loads ``local_q`` or ``id_q`` at the write pointer without a
       push
     - none in 16 runs
     - The entry at the write pointer is free and is written again by the
       next push before it becomes the head.
   * - m118, m119
     - ordering point ``u_answer_gate`` open for every valid entry, or
       without ``valid_q``
     - none in 16 runs
     - The extra loads go into entries that are free or not waiting for an
       answer, and a new allocation or an order loads them again before
       they are read.

The last column is a reading of the RTL, not a proof, and no proof was run
for this record.

The depth monitors show how close the runs came on the unmutated RTL. Only
``trace_outbound_full`` and ``collide`` fill a queue:

============================================ ============= ==================
Queue (run)                                   most lines    pushes when full
============================================ ============= ==================
banks 2 and 3 outbound, port 1's copies of    8 of 8, 8     0
them (``trace_outbound_full``)
bank 0 outbound, port 0's copy of it          8 of 8, 8     0
(``collide``)
every other queue and copy, any run           7 or fewer    0
============================================ ============= ==================

So the full queue that survivor 30 needs a push into, and the ninth line
that survivor 8 needs in the copy, were approached to one line and never
reached.

New case
~~~~~~~~

``peer_e_fill_entries`` (run ``latency``) checks two statements of the
specification together: a read that misses while the peer holds the line in
E leaves S in both banks (section Protocol), and a ``SNOOP_READ`` that finds
S changes no state, so it makes no tag-write hold, the only stall that would
delay an op four places behind it (sections Bank operations and Stalls).
Cluster 1 reads a line, then up to nine misses whose data memory holds back
are opened in the line's pair, and cluster 0 reads the line. Cluster 1 then
reads a line that only it holds with four reads of cluster 0 in the same
bank one cycle apart behind it, and then the shared line in the same way.
Each of the four reads must take as long behind the second snoop as behind
the first. The 20 rounds cover 0 to 9 open misses in each pair.

With survivor 32 the read of the line takes entry 8 in pair 1 behind 7 open
misses, fills E in cluster 0's bank, and the next snoop holds::

    ERROR cycle 18330: pair 1, fill behind 7 held misses: read 1 behind a snoop that finds S took 13 cycles, behind one that finds I 12
    ERROR cycle 18330: pair 1, fill behind 7 held misses: read 2 behind a snoop that finds S took 14 cycles, behind one that finds I 13
    ERROR cycle 18330: pair 1, fill behind 7 held misses: read 3 behind a snoop that finds S took 15 cycles, behind one that finds I 14

E and S are otherwise alike at the ports (a write invalidates the peer in any
state, and victims in E or S are dropped), so the hold is the only trace of
the wrong state. The case passes on the unmutated RTL in both simulators. No
case found a fault in release 1.4's function.

Bench runs
~~~~~~~~~~

``signoff run signoff/l2c_top.toml --only design,bench --out build/so-bench -j 4``
passed both checks (design 2 s, bench 70 s with its build). The twelve runs
of its build, run again one after another, took 14.2 s together:

======================= ======= ======================= =======
Run                      s       Run                      s
======================= ======= ======================= =======
``sustained``            0.97    ``reset_core``           0.15
``latency``              0.47    ``reset_apb``            0.83
``collide``              2.28    ``reset_random``         0.64
``buffers``              0.36    ``random`` seed 1        1.92
``ecc``                  1.10    ``random`` seed 2        1.86
``regs``                 0.41    ``random`` seed 3        3.23
======================= ======= ======================= =======

``make bench`` passed all 24 runs, 12 in Verilator and 12 in the four-state
simulator, in 158 s.

Sign-off's mutant check
~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/l2c_top.toml --only mutants --out build/so-mut -j 4``
took 658 s on this tree. Survivor 32 is now caught by ``latency``, and the
top is one mutant short of its bar::

    fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)

=============================== ============= =============
Figure                           release 1.4   this tree
=============================== ============= =============
top, all mutants                 24 of 30      25 of 30
top, control mutants             17 of 20      17 of 20
survivors                        3, 5, 7, 8,   3, 5, 7, 8,
                                 30, 32        30
bench runs, both simulators      24 pass       24 pass
=============================== ============= =============

The draw is the same as release 1.4's, and only survivor 32 changed verdict. The
control survivors are 98, 103 and 107 in both. Survivor 107 drops the ``FILL``
term of ``op_here`` for transaction 3 of ``u_port0`` alone, which is lever
mutant m50 narrowed to one entry.

Failures on bad inputs
----------------------

The script was seen to fail and to report a difference where it must:

* A table whose only edit matches nothing in ``l2c_line_copy`` exits 1 with
  ``FAIL bad1: edit 1: the text to replace occurs 0 times, not once``.
* Sign-off's control mutant 90 (``u_port1.g_copy[1].u_copy.g_entry[13].selected``
  stuck at 1), traced through the same scope and ``PAIR`` edits as
  survivor 8, is reported as differing at ``core cycle 3610: c1_rd_id 924
  against 915`` in ``sustained``, where the bench fails with 7 errors.
* The comparison, called on a copy of a trace with one line cut short,
  stops with ``unparsed line 'core 84 c0_req_credit'``. The script counts
  such a stop as a failure.

Not checked
-----------

The traces show only what the runs and the four trace cases reached. No
sequence was found for survivors 3, 5, 7, 8 and 30 or for the eight lever
mutants, and the reasons in the table were not proved. The edits model
sign-off's mutants at RTL level. Survivor 3 is read as the register's held
value inverted, so that it toggles while ``req_valid`` is low. Survivor 32's
stuck value is placed on the register's next value, not its output, and
survivor 30 is inverted at the gate instance's ``clk`` pin. ``scan_out`` is traced but is
tied 0 in the RTL. The mutants were traced in the four-state simulator
alone. The four trace-only cases also pass on the unmutated RTL in Verilator,
built with ``-DL2C_TRACE_CASES``. Three of them give the same trace there
apart from the unreset data outputs at cycle 0, and the traces of
``trace_reset_traffic`` part at cycle 275 (credit pulses), which was not
followed up.
