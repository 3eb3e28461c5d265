mutant-proofs: sequential proofs at cuts
========================================

Release 1.4's top fails sign-off's mutant bar with six survivors, and
``make lever-mutants`` left eight mutants and two module differences open. This
record gives the proofs of each of them at a cut of the top, the reset proofs
of the crossbar centre and the ordering point, and the lever check that now
uses them. A second round proved the outbound queue's rule at its source and
survivor 30 with it, and lever mutants m106, m107 and m109 at the cluster port
under a new rule of the banks (section Strengthened proofs). The RTL is release
1.4's (``f827ad6``), unchanged.

How the proofs are made
-----------------------

``scripts/prove_cuts.py`` elaborates the whole top in Yosys, keeps the
instances of a cut as they are, and flattens the rest. The cut's inputs are
the nets that its instances read and do not drive. Its outputs are the nets
that they drive and that anything outside the cut reads, and the inputs of
every SRAM macro inside it. Both copies of the cut (the reference and the
mutant, or release 1.3 and release 1.4) get the same free inputs and the same
start state, and the miter compares every output in every half cycle. The
model is the one of ``scripts/prove_mutants.py`` (run top-mutants): both clock
edges, the clock gate as its latch, inputs held across the falling edge, and
every register without reset started from a value shared by both copies. The
harness holds each reset input low for the first two cycles, and after that it
is free.

Where sign-off names an instance, only the modules of that instance come from
the mutated RTL, and the rest of the top stays unmutated. A lever mutant's
edit is the one of its ``mutation.diff`` from the release 1.4 lever check (seed
1), built into the script and applied to the whole module, as the lever check
does. Each built-in edit gives the same file as that check's mutant.
``--draw DIR`` takes the edits from another run's ``mNN/mutation.diff``.

A cut may hold a rule on its inputs. A rule counts only where a job of its own
proves it at its source, and a result that rests on a rule that is not proved
is listed as open. Four kinds are used:

* An input replaced by the value that its source is proved to give (the banks'
  answers low in reset, the bank port rules on the ops).
* A data output compared only while its valid marks it. Such a cut is paired
  with a reader job, which proves that every reader of the output gives the
  same outputs when the data is replaced by a free value wherever its valid
  is low.
* The SRAM pins compared only where the macro takes them: ``A_ADDR`` with
  ``A_MEN`` and ``A_WEN`` or ``A_REN``, ``A_DIN`` and ``A_BM`` with ``A_MEN`` and
  ``A_WEN``, and ``A_DIN`` only in the bits that ``A_BM`` selects. The jobs
  ``sram-64x64``, ``sram-256x64`` and ``sram-256x32`` prove this on the kit's
  behavioural model of each macro, read from ``$PDK_ROOT``, with the BIST
  pins tied low as the RTL ties them.
* A property job, whose copies differ only in a flag that the property sets.
  The flag is the only output compared.

Each miter runs two engines side by side, each one thread: SymbiYosys with
``abc pdr``, and yosys-abc with ``scorr`` and then ``pdr`` on the same model.
A proof by either stops the other. Where no engine decides within the limit,
the result is undecided. Where an engine finds a difference and leaves no
trace, a SymbiYosys ``abc bmc3`` run to its frame gives one. The flow's
equivalence checker was not tried on these cuts.

A job can also name a depth for k-induction (SymbiYosys with ``smtbmc yices``).
That engine runs first and alone, and the pair above runs only if it does not
decide within the job's limit. k-induction proves only a property that is
inductive within its depth, so such a job strengthens its claim until it is.
Three kinds of strengthening are used, and each makes the claim stronger, so a
proof of it also proves the weaker one:

* A property job adds invariants of the cut's own registers, read through
  probes, to its flag.
* A miter compares internal registers as outputs (probes), masked where the
  two copies may rightly differ.
* A miter adds an invariant of the mutated copy alone as an output that the
  reference copy ties high, and compares the harness's own state (the clock
  phase, the boot count and a rule's count) so that both copies start an
  induction in the same phase.

You run all jobs with ``make mutant-proofs`` (``PROOFS_THREADS``, default 4
engine threads, and ``PROOFS_SECONDS``, default 900 s a proof), or chosen jobs
with ``python3 scripts/prove_cuts.py JOB...``. Each job writes its folder under
``build/mutant-proofs/JOB`` with ``record.json`` (cut, inputs and outputs,
rules, engines, time and result) and, where the copies differ,
``counterexample.txt``. The summary is ``build/mutant-proofs/summary.txt``. A
counterexample lists the cut's inputs at each rising edge of ``clk_core`` and
the first outputs that differ.

Cuts
----

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Cut
     - Instances
     - Rules (source)
   * - queue
     - ``u_port0.u_queue``
     - none
   * - queue-order, queue-order-masked
     - ``u_port0.u_queue``, ``u_order``
     - masked: ``op_state`` compared only for a valid ``FILL`` (reader-bank0)
   * - outbound
     - ``u_bank3.u_outbound``
     - none
   * - outbound-rule
     - ``u_bank3.u_outbound``
     - no push while the queue holds 8 lines (rule-outbound-bank0)
   * - outbound-entries
     - every cell of ``u_bank3.u_outbound``, flattened
     - as outbound-rule, with the entries, pointers and counts compared
       (section Strengthened proofs)
   * - bank, bank0
     - ``u_bank3`` or ``u_bank0``
     - none
   * - bank0-ports
     - every cell of ``u_bank0``, flattened, with probes on the outbound
       queue, the ready logic, the skid buffer and the pipeline registers
     - the bank port rules on its ops (rule-ports-order)
   * - copy0, copy1
     - ``u_port0.g_copy[0].u_copy``, ``u_port1.g_copy[0].u_copy``
     - none
   * - port0, port1
     - ``u_port0`` or ``u_port1``
     - none
   * - port0-registers
     - every cell of ``u_port0``, flattened, with every named register
       compared
     - lines from a bank only after their answers, at most 9 announced and
       not gone (rule-announced-bank0); ``out_ready`` compared only with
       ``out_valid`` (reader-out-ready); a line copy's entry compared only
       while it holds such a line
   * - reader-out-ready
     - every cell of ``u_bank0.u_outbound``, flattened
     - the second copy's ``out_ready`` is free while ``out_valid`` is low
   * - port0-rule
     - ``u_port0``
     - ``rx_err`` of every beat equal to that of its line's first beat (no
       source proof)
   * - order
     - ``u_order``
     - none
   * - order-reset, order-reset-masked
     - ``u_order``
     - bank answers low while ``rst_n`` is low (reset-b); masked: ``op_state``
       compared only for a valid ``FILL`` (reader-bank0)
   * - centre-masked
     - ``u_crossbar``
     - ``rx_data`` compared only with ``rx_valid``, ``victim_data`` only with
       ``victim_write`` (reader-port0, reader-port1, reader-victim)
   * - reader-port0, reader-port1
     - ``u_port0`` or ``u_port1`` with the inbound registers of its two banks
     - the second copy's ``rx_data`` is free while ``rx_valid`` is low
   * - reader-victim
     - ``u_memory.u_victim``
     - the second copy's ``victim_data`` is free while ``victim_write`` is low
   * - reader-bank0
     - ``u_bank0``
     - the bank port rules on its ops (rule-ports-order), the second copy's
       ``op_state`` free except for a valid op of kind 4 or above, and the SRAM
       pins compared where the macro takes them (``sram-*``)

Each bank's reset synchronizer takes ``rst_core_n`` as the top's own does, so
the banks leave reset on the same edge as the top's ``rst_n``. The order-reset
cut therefore masks the answers with the top's ``rst_n``. The four banks are
the same module without parameters, and a proof at ``u_bank0`` stands for each.
The same holds for the two cluster ports where only ``u_port0`` is cut.

Results
-------

Times are wall-clock seconds on a shared machine, with both engines and the
build of both copies. A result that rests on a rule counts only as far as the
rule's own job goes, and the last column says how far that is.

.. list-table::
   :header-rows: 1
   :widths: 13 17 34 8 28

   * - Subject
     - Cut
     - Result and engine
     - Time
     - Standing
   * - survivor 3
     - queue
     - differs at cycle 2, ``head_write`` (PDR)
     - 22
     - open
   * -
     - queue-order
     - differs at cycle 4, ``bank_op_state`` (PDR)
     - 225
     -
   * -
     - queue-order-masked
     - undecided, PDR and scorr stopped at 400 s (masking every op field)
     - 429
     -
   * - survivor 5
     - outbound
     - proved equal (scorr and PDR)
     - 33
     - proved
   * - survivor 7
     - port0-rule
     - undecided, PDR stopped at 300 s
     - 319
     - open
   * - survivor 8
     - copy1
     - differs at cycle 11, ``copy_id`` (BMC)
     - 24
     - open
   * - survivor 30
     - outbound
     - differs at cycle 15, ``out_data`` (BMC)
     - 78
     - proved (second round)
   * -
     - outbound-rule
     - undecided, PDR stopped at 300 s
     - 319
     -
   * -
     - outbound-entries
     - proved equal (k-induction, 6 steps), with rule-outbound-bank0
     - 57
     -
   * - survivor 32
     - order
     - undecided, PDR and scorr stopped at 400 s, BMC without a difference
       to cycle 13
     - 400
     - open
   * - m50, m54
     - port0
     - differ at cycle 4 and 3, ``bank_out_ready`` (scorr, BMC)
     - 124, 128
     - open
   * - m79
     - centre-masked
     - proved equal (scorr and PDR), with reader-port0, reader-port1 and
       reader-victim
     - 25
     - proved
   * - m106, m107
     - copy0, port0
     - differ at cycle 2 (``copy_local``) and cycle 3 (``bank_out_ready``)
     - 18, 129
     - proved (second round)
   * -
     - port0-registers
     - proved equal (k-induction, 6 steps), with rule-announced-bank0 and
       reader-out-ready
     - 152, 179
     -
   * - m109
     - copy0, port0
     - differs at cycle 0 (``copy_id``) and cycle 6 (``c0_rd_id``)
     - 19, 207
     - proved (second round)
   * -
     - port0-registers
     - proved equal (k-induction, 6 steps), with the same rules
     - 211
     -
   * - m118, m119
     - order-reset
     - differ at cycle 4, ``bank_op_state`` (PDR, scorr)
     - 296, 341
     - open
   * -
     - order-reset-masked
     - m118 undecided, PDR and scorr stopped at 600 s; m119 the same
     - 620, 624
     -
   * - reset a
     - centre-masked
     - release 1.4 proved equal to release 1.3 (scorr and PDR)
     - 22
     - proved
   * - reset b
     - bank0
     - property proved (PDR)
     - 21
     - proved
   * - reset c
     - order-reset
     - release 1.4 differs from release 1.3 at cycle 3, ``bank_op_state``
       (scorr, BMC)
     - 385
     - open
   * -
     - order-reset-masked
     - undecided, PDR and scorr stopped at 900 s
     - 935
     -

.. list-table:: Rule sources
   :header-rows: 1
   :widths: 25 45 10 20

   * - Job
     - Claim
     - Time
     - Result
   * - reader-port0, reader-port1
     - a cluster port and its banks' inbound registers take ``rx_data`` only
       with ``rx_valid``
     - 49, 54
     - proved (scorr and PDR)
   * - reader-victim
     - the victim buffers take ``victim_data`` only with ``victim_write``
     - 30
     - proved (scorr and PDR)
   * - reset-b-bank0
     - no ``ans_valid`` and no ``out_valid`` while the bank's synchronizer
       holds its reset
     - 21
     - proved (PDR)
   * - rule-ports-order
     - the ordering point drives an op only with ``ready`` high two cycles
       before, and a line op only with ``line_ready`` high too
     - 28, 31
     - proved (PDR), in both rounds
   * - rule-outbound-bank0
     - under the port rules, no line is pushed into a full outbound queue
     - 25
     - proved (k-induction, 6 steps, with the reservation count); first
       round undecided after 919 s of PDR
   * - rule-announced-bank0
     - under the port rules, a bank sends a line only after the answer that
       announces it (``ans_data`` or ``ans_victim``), and announces none while
       9 are announced and not gone
     - 25
     - proved (k-induction, 6 steps, with the reservation count)
   * - reader-out-ready
     - a bank's outbound queue takes ``out_ready`` only with ``out_valid``
     - 64
     - proved (k-induction, 6 steps)
   * - reader-bank0
     - under the port rules, a bank takes ``op_state`` only for a valid op of
       kind 4 or above, at SRAM pins compared where the macro takes them
     - 149
     - proved (scorr and PDR)
   * - sram-64x64, sram-256x64, sram-256x32
     - the kit's model takes address and data only where the SRAM rule says
     - 295, 757, 174
     - proved (PDR; scorr and PDR)


Reset proofs
------------

The crossbar centre's gates now open in reset, so its data registers without
reset (``out_data_q`` of each direction and ``victim_data_q`` of each port) load
during reset. The comparison of the whole centre with its readers (the two
cluster ports, the four inbound registers, the victim and fill buffers) did not
get past scorr's first frame in 400 s (32,590 latches), so the proof was split.
The job reset-a-centre compares release 1.4's centre with release 1.3's at the
centre's ports, with ``rx_data`` compared only while ``rx_valid`` is high and
``victim_data`` only while ``victim_write`` is high, and proves them equal. The
reader jobs prove that the readers give the same outputs when that data is
free wherever its valid is low. The readers of release 1.3 and 1.4 are proved
equal at their own ports by the lever check (``l2c_cluster_port`` and
``l2c_victim_buffers``), and the inbound register did not change. Together
these give release 1.4's centre and readers equal to release 1.3's at the
readers' outputs. Lever mutant m79 is proved the same way.

Every bank holds ``ans_valid`` and ``out_valid`` low while its reset
synchronizer holds it. Job reset-b-bank0 proves this as a property at
``u_bank0``'s ports from reset, with ``rst_core_n`` free after the first two
cycles and a copy of the synchronizer in the harness to mark the reset.

The ordering point under that rule (job reset-c-order, cut order-reset) still
differs from release 1.3, at cycle 3 after reset, where release 1.3 drives S
(``0x208``) and release 1.4 drives E (``0x410``) to banks 1 and 3::

    first difference at step 7 (cycle 3, after the rising edge):
      bank_op_state: release 0x208, other 0x410

The ordering point loads ``op_state`` with every op it issues, from the fill
state of its inbound entry (``fill_state``). For an op other than a ``FILL`` that
state comes from the entry's answer registers, which have no reset and load on
the answer gate that release 1.4 added. A bank needs ``op_state`` only for a
``FILL``. The masked cut (order-reset-masked) therefore compares ``op_state``
only for a valid op of kind 4 or above, and reader-bank0 proves that a bank
takes it only then. At that cut the comparison of release 1.4 with release
1.3 was undecided after 900 s of PDR and of scorr with PDR.
Every rule of that cut is proved: reset-b-bank0, reader-bank0, and through it
rule-ports-order and the three sram jobs. So the ordering point's difference
from release 1.3 is not proved harmless, and reset c stays open.


Strengthened proofs
-------------------

The second round ran ``python3 scripts/prove_cuts.py`` on its jobs with
``--engines prove --threads 3 --seconds 600``, so k-induction first and PDR
alone where it did not decide. trial-port0-registers and
trial-outbound-entries ran with ``--engines prove,bmc``, because PDR found no
trace on those miters within minutes. ``build/mutant-proofs/summary.txt`` holds
the second round's last run of the other jobs, and the first round's summary
was kept as ``summary-first-round.txt``. Times below are from that run, on a
machine with a load of about 20.

Outbound queue rule
~~~~~~~~~~~~~~~~~~~

PDR did not prove rule-outbound-bank0 in 919 s. k-induction over 6 steps on
the bare property fails its induction step within a second, from a free start
state with 9 lines in the queue. The job now proves the property together with
the bookkeeping that keeps it. The bank's reservation count
``u_ready.reserved_q`` equals, in every cycle, the sum of these terms:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Term
     - Entry held for
   * - ``line_ready_q``, ``line_ready_history_q[0]`` and ``[1]``
     - a grant whose op can still arrive
   * - ``line_ready_history_q[2]`` without ``line_arrival_q``
     - a grant whose slot passed unused, released in this cycle
   * - each line op (kind 0 to 2) in the skid buffer and in stages 0 to 2
     - an op that has arrived and not yet been compared
   * - ``line_kind_q``
     - an op after its compare, released in this cycle if it makes no line
   * - ``push`` (``stage4_meta_q.line``)
     - a line that enters the queue at the coming edge
   * - ``u_outbound.count_q``
     - each line in the queue
   * - ``line_pop_q``
     - a line that left in the last cycle, released in this cycle

The reservation count is at most 8, so a push into a queue that holds 8 lines
would make the sum 9, and the rule follows. The sum holds only while the skid
buffer loses no op. The property therefore also bounds the backlog that the
ready logic computes over the next three edges. Taken from the skid count, the
ready history and the pending tag write, with every snoop in stages 1 and 2
counted as a hold, that backlog never exceeds 2. The other conjuncts are small:

* Once the reset synchronizer has released, the harness's history of
  ``ready`` and ``line_ready`` equals ``ready_history_q`` and
  ``line_ready_history_q``.
* ``line_arrival_q`` is high only with ``line_ready_history_q[2]``.
* ``stage3_meta_q.line`` equals ``ans_data_q | ans_victim_q``, and is high only
  with ``line_kind_q``.
* ``count_copy_q`` equals ``count_q``, and neither is 3.
* During the tag sweep the skid buffer is empty, and ``ready``, ``line_ready``
  and the ready history are low.

SymbiYosys proves the conjunction by k-induction over 6 steps (3 cycles)::

    SBY 12:26:56 [induction] summary: engine_0 (smtbmc yices) returned pass for basecase
    SBY 12:26:56 [induction] summary: engine_0 (smtbmc yices) returned pass for induction
    SBY 12:26:56 [induction] DONE (PASS, rc=0)

The job took 25 s with the build of the model.

A first version without the skid buffer's bound failed its induction step on a
start state with two ops in the skid buffer and a third arriving. PDR alone,
on the final property, was stopped undecided after 900 s. The job rests on
rule-ports-order, which was run again and proved in 31 s.

Survivor 30
~~~~~~~~~~~

The mutated gate writes entry 5 at the falling edge, half a cycle before the
reference does. The data is the same, because the inputs are held across the
falling edge. The cut outbound-entries flattens the queue and compares, next
to its outputs, every entry's ``data_q``, ``txn_q``, ``victim_q`` and ``err_q``,
both pointers, ``count_q`` and ``beat_q``. Entry 5 is not compared in the low
half of a cycle that pushes into it (``write_pointer_q`` = 5 and the rule's
push). The mutated copy must also keep ``count_q`` equal to the rule's count
and at most 8, and ``write_pointer_q`` - ``read_pointer_q`` equal to the count
modulo 8. The first attempt failed its induction step on a start state whose
two copies had their clocks in opposite phase, so the harness's clock, boot
count and rule count are now compared as well. k-induction over 6 steps then
proves the miter in 57 s, under rule-outbound-bank0.

That rule is proved on ``u_bank0`` and holds for ``u_bank3``, the same module.
The mutant changes only the time at which entry 5 is written, not the count or
``pop``, so while the cut's outputs are equal the bank around it behaves as
around the reference, and the rule applies. Survivor 30 is therefore proved
equal at the top.

Line copy mutants
~~~~~~~~~~~~~~~~~

Mutants m106, m107 and m109 load the line copy's entry at the write pointer in
every cycle, with or without a push. That entry holds no announced line, so
the mutants are equal as long as the cluster port reads a copy's head only
while the copy holds a line, and the copy never fills. Three jobs prove this.

rule-announced-bank0 counts, from the bank's ports, the lines announced by an
answer with ``ans_data`` or ``ans_victim`` and not yet gone (the last beat
taken with ``out_valid``, ``out_ready`` and ``out_last``). On top of the
reservation conjunction above, the property states that this count equals
``push`` + ``count_q`` + (``out_valid`` and ``out_last``), that it never
exceeds 9, that no answer announces a line while it is 9, that ``out_valid``
is never high while it is 0, and that a first beat in the beat register leaves
``count_q`` above 0. k-induction over 6 steps proves it in 25 s.

The port drives ``out_ready`` from ``route_drop`` even while ``out_valid`` is low,
and the mutants change it there. reader-out-ready proves that the bank's
outbound queue gives the same outputs when ``out_ready`` is free while
``out_valid`` is low, with every entry, pointer and count compared (k-induction,
64 s). ``out_ready`` has no other reader.

The cut port0-registers flattens ``u_port0`` and compares every named register
of it (161 outputs in all). The harness keeps the count of
rule-announced-bank0 for each of the port's two banks, from the port's own
inputs, and holds a bank's ``out_valid`` low while its count is 0 and its
announcing answers while its count is 9. The count is cleared with the top's
``rst_n``, for the reason given for order-reset. ``out_ready`` is compared only
with ``out_valid``. An entry of each line copy is compared only while it lies
between the read pointer and the read pointer plus the count, and the mutated
copy must keep its write pointer minus its read pointer equal to the count,
modulo 16. k-induction over 6 steps proves m106, m107 and m109 equal there, in
152, 179 and 211 s.
The mutations are the built-in edits of the lever check's ``mutation.diff``
(seed 1), applied to ``l2c_line_copy``, so both copies of the port are
mutated. The other cluster port is the same module.

Script changes
~~~~~~~~~~~~~~

* ``prove_cuts.py`` takes a k-induction depth per job or per cut, probes on a
  flattened cut (cell names are compared without Yosys's escapes), a probe on
  every named register (``probe_registers``), single-copy invariants
  (``invariants``) and compared harness state (``shared``).
* The job list named rule-ports-order twice, once as a rule of reader-bank0 and
  once on its own, so a full run started it twice in the same folder. Each
  rule source is now listed once.
* ``lever_mutants.py`` is unchanged. Its cut stage calls the same job runner
  and reads ``MUTANT_CUTS`` and ``RULE_SOURCES`` from ``prove_cuts.py``, so a
  mutant of ``l2c_line_copy`` that no bench run catches is now also tried at
  port0-registers, with rule-announced-bank0, reader-out-ready and
  rule-ports-order run as its rule sources.


Counterexamples
---------------

Every counterexample is in ``build/mutant-proofs/JOB/counterexample.txt``, next
to the trace it was read from. The ones below are the last cut tried for each
open subject.

* Survivor 3 (s3-queue, s3-queue-order). The queue shows ``input_write_q`` on
  ``head_write`` while ``head_valid`` is low, and the ordering point carries it
  into ``op_state`` toward the banks while no op is valid.
* Survivor 8 (s8-copy). With free inputs, pops reach the copy before the
  pushes, and the read pointer meets entry 10 after a push to entry 2 has also
  written it. The bank's order of answers before lines is not a rule of the
  cut, so the cut differs.
* Survivor 30 (s30-outbound). As in the top-mutants record, the free inputs
  fill the queue and push one more line while entry 5 is the head, and the
  mutated gate writes the entry at the falling edge, half a cycle early::

      first difference at step 31 (cycle 15, after the rising edge):
        u_bank3_out_data: release 0x800000000000000000020, other 0x400800400010004000000020

* Survivor 32. No difference was found at the ordering point within 400 s
  (PDR and scorr) and 13 cycles (BMC, stopped after 8 minutes), because the
  trace must bring entry 8 to a ``FILL`` after a shared peer answer. The same
  stuck bit on entry 0 (s32-entry0-order, cut order-reset-masked) was also
  undecided after 300 s of PDR. So there is no counterexample. By the RTL, the
  mutant writes E where the reference writes S in the ``FILL`` of such a line
  (``fill_state`` in ``l2c_order_point.sv``), and the bank writes that state
  into the tag SRAM.
* m50 and m54 (m50-port0, m54-port0). The mutant lets a ``FILL`` write the
  transaction's ``mine_q`` bit, which decides whether a line with that
  transaction is delivered locally. With free ops and answers,
  ``bank_out_ready`` differs::

      first difference at step 9 (cycle 4, after the rising edge):
        bank_out_ready: release 0x1, other 0x3

* m106, m107 and m109 (copy0, port0). The copy entry at the write pointer takes
  ``push_local`` or ``push_id`` without a push. The copy shows that entry when
  it is empty, and with free inputs the port uses it, on ``bank_out_ready``
  (m106, m107) and on ``c0_rd_id`` (m109).


Run of ``make mutant-proofs`` at release 1.5
--------------------------------------------

``make mutant-proofs PROOFS_THREADS=3`` was run on the working checkout at
``d914ee6`` (release 1.5, before the second round) beside the release runs,
and was stopped after 68 minutes to free its threads, in the job s32-order.
Its jobs up to there gave::

    s3-queue               differs at step 5 (cycle 2): head_write in 29 s
    s3-queue-order         differs at step 9 (cycle 4): bank_op_kind in 296 s
    s3-queue-order-masked  differs at step 7 (cycle 3): bank_op_kind in 189 s
    s5-outbound            proved equal (scorr and PDR) in 45 s
    s7-port                differs at step 7 (cycle 3): c0_rd_err in 67 s
    s7-port-rule           proved equal (scorr and PDR) in 50 s
    s8-copy                differs at step 23 (cycle 11): u_port1_copy_id in 28 s
    s8-port                differs (scorr fail, prove stopped), no trace in 981 s
    s30-outbound           differs at step 31 (cycle 15): bank_out_data in 87 s
    s30-bank               undecided (prove timeout, scorr timeout) in 925 s
    s30-outbound-rule      proved equal (scorr and PDR) in 51 s
    s32-order              undecided (prove timeout, scorr timeout) in 923 s

Two results differ from the table above. Survivor 7 is proved equal at
port0-rule in 50 s, so it now rests only on its rule, whose sources are not
proved. Survivor 3 differs at queue-order-masked with the final mask, at
``bank_op_kind`` in cycle 3. Its counterexample was not followed up, and no
trace at the top's ports shows survivor 3 (run record *mutant-traces*). The jobs
after s32-order, the rule sources and the trials were not run in this run.


Lever check
-----------

``scripts/lever_mutants.py`` now judges at cuts whatever still differs at its
own module's ports after the bench runs and the module proofs. A mutant of
``l2c_crossbar_centre`` is tried at centre-masked, of ``l2c_order_point`` at
order-reset and order-reset-masked, of ``l2c_cluster_port`` at port0, and of
``l2c_line_copy`` at copy0, port0 and port0-registers. A module that differs from release 1.3 at
its own ports is tried at centre-masked (the centre) or at the two order cuts
(the ordering point). The check also runs every job that proves a rule of
those cuts, and the rules of those jobs in turn, on the snapshot of the tree
that it simulates. A cut result counts only where all its rules are proved.
The check passes only when every mutant is caught or proved equal, at its
module or at a cut, and every changed module is proved equal to release 1.3
at its ports or at a cut. A mutant that a bench run catches gets no cut proof,
so new bench cases need no change here. The cut jobs write their folders under
``build/lever-mutants/cuts``.

``make lever-mutants LEVERS_THREADS=4`` on this tree (first run, with the
centre and order-reset cuts and their rule jobs; the SRAM rule and the masked
order cut came later) took 2,607 s and failed::

    FAIL 32 caught, 21 proved equal, 7 open, of 60 mutants drawn from 140
    lever l2c_crossbar_centre  cut centre-masked: proved equal (scorr and PDR), with the rules
                               of reader-port0, reader-port1, reader-victim
    FAIL lever l2c_order_point: differs at step 5 (cycle 2): op_state; cut order-reset: differs
                               at step 7 (cycle 3): bank_op_state
    FAIL m50: ... cut port0: differs at step 9 (cycle 4): bank_out_ready
    FAIL m54: ... cut port0: differs at step 7 (cycle 3): bank_out_ready
    m79                        cut centre-masked: proved equal (scorr and PDR), with the rules
                               of reader-port0, reader-port1, reader-victim
    FAIL m106: ... cut copy0: differs at step 5 (cycle 2): u_port0_copy_local; cut port0:
                               differs at step 7 (cycle 3): bank_out_ready
    FAIL m107: (as m106)
    FAIL m109: ... cut copy0: differs at step 1 (cycle 0): u_port0_copy_id; cut port0: differs
                               at step 13 (cycle 6): c0_rd_id
    FAIL m118: ... cut order-reset: differs at step 9 (cycle 4): bank_op_state
    FAIL m119: ... cut order-reset: differs at step 9 (cycle 4): bank_op_state

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - release 1.4 record
     - this run
   * - mutants caught by a bench run
     - 32
     - 32
   * - proved equal
     - 20
     - 21 (m79 at a cut)
   * - open mutants
     - 8
     - 7
   * - changed modules that differ from release 1.3
     - 2
     - 1 (the ordering point)
   * - time
     - 794 s
     - 2,607 s, on a machine with a load of about 20

A second run with the final script (which adds order-reset-masked, the SRAM
rule and the reader-bank0 and sram jobs) was stopped after 1,671 s, in its cut
proofs, to free the threads for the order proofs under Reset proofs. Up to
there it gave the same results as the first run: 32 mutants caught, 28 through
every bench run, and the same module proofs. The final script has therefore
not run whole as ``make lever-mutants``. Its verdict can only stay FAIL,
because m50, m54, m118 and m119 and the ordering point's difference from
release 1.3 have no cut that proves them.

The second round did not run ``make lever-mutants`` either. It ran the jobs
that the check now adds for the line copy (m106, m107 and m109 at
port0-registers, and their rule sources) through ``prove_cuts.py``, with the
same edits and the same job runner.

At release 1.5 (run release-1.5, a clean clone of ``d914ee6``, before the
second round), the check gave the first run's result again in 3,673 s: 32
caught, 21 proved equal, 7 open. After the second round, ``make lever-mutants
LEVERS_THREADS=4`` on the working checkout at ``c9410f2`` (run lever-c9410f2,
4,726 s at low priority beside CI and the release runs) gave::

    FAIL 32 caught, 24 proved equal, 4 open, of 60 mutants drawn from 140
    m106  cut port0-registers: proved equal (k-induction, 6 steps), with the rules of
          rule-announced-bank0, reader-out-ready
    m107  (as m106)
    m109  (as m106)
    FAIL lever l2c_order_point: ... cut order-reset-masked: undecided (prove timeout, scorr timeout)
    FAIL m50: ... cut port0: differs at step 9 (cycle 4): bank_out_ready
    FAIL m54: ... cut port0: differs at step 7 (cycle 3): bank_out_ready
    FAIL m118: ... cut order-reset-masked: undecided (prove timeout, scorr timeout)
    FAIL m119: ... cut order-reset-masked: undecided (prove timeout, scorr timeout)

Every rule source of these cuts was proved in the same run (reader-port0,
reader-port1, reader-victim, reset-b-bank0, reader-bank0, rule-ports-order,
rule-announced-bank0, reader-out-ready and the three SRAM jobs).


Checks of the checks
--------------------

Each kind of job was seen to fail on a bad input:

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Job
     - Bad input
     - Result
   * - trial-reset-b
     - the outbound's ``out_valid_q`` without its reset
     - differs at cycle 0, ``bad`` (19 s)
   * - trial-reader-port0
     - ``rx_data`` free in every cycle, ``rx_valid`` or not
     - differs at cycle 0, at the bank 0 inbound line (``u_bank0_data_wdata``, 32 s)
   * - trial-ports-reachable
     - the property that no op is ever issued, on the cut of rule-ports-order
     - differs at cycle 8 (33 s), so ops are reachable there
   * - order-reset in an early run
     - the answer rule left undriven in the harness (an earlier version of
       the script), which held every answer low
     - proved equal in 64 s, which was wrong; the harness now declares
       ``default_nettype none`` and writes every rule
   * - s30-outbound, s3-queue, copy0
     - mutants that change the cut's outputs
     - differ, as listed above
   * - trial-outbound-count
     - the reservation count of rule-outbound-bank0 one too high
     - differs at cycle 0, ``bad`` (k-induction base case, 17 s)
   * - trial-outbound-reserved
     - a bank whose ``line_resolved_free`` ignores ``ans_victim_q``, so that a
       victim line's entry is released at its compare
     - differs at cycle 78, ``bad`` (k-induction undecided, then PDR, 52 s),
       so line ops reach the queue under the port rules
   * - trial-announced
     - a bank whose ``ans_data`` is low for odd transactions, on the property
       of rule-announced-bank0
     - differs at cycle 75, ``bad`` (k-induction undecided, then PDR, 62 s)
   * - trial-reader-out-ready
     - ``out_ready`` free in every cycle, on the cut of reader-out-ready
     - differs at cycle 2, at ``line_pop`` (k-induction base case, 19 s)
   * - trial-port0-registers
     - m106 at port0-registers with every line copy entry compared
     - differs at cycle 3, at the second copy's ``local_q`` (k-induction
       undecided, then BMC, 67 s)
   * - trial-outbound-entries
     - survivor 30 at outbound-entries with entry 5 compared in every half
       cycle
     - differs at cycle 7 after the falling edge, at entry 5's ``err_q``
       (k-induction undecided, then BMC, 81 s)

In the second round, trial-outbound-count was at one point proved equal. A
change of the script had moved the reservation conjunction into a wire of its
own, and the trial's property no longer drove ``bad``, which Yosys then tied
low. The harness now refuses a property that does not drive ``bad``, and
every job of the table above was run again after the fix.

The lever check's own trials on bad inputs (run lever-mutants) were not run
again. Its cut stage was seen to fail in the first run above, on the mutants
that no cut proves. The fourth row is a fault that was found in the script,
not a trial. The
order-reset results of that version (reset-c, m118, m119 proved in 55 to 64 s)
are void and were run again.


Not proved
----------

Survivors 5 and 30 and lever mutants m79, m106, m107 and m109 are proved
equal at a cut, and so are the centre's reset change (reset a) and the banks'
quiet reset (reset b).
Survivor 32 is caught by the bench case ``peer_e_fill_entries`` (see
mutant-traces, the record of the survivors' traces at the top's ports) and
needs no proof. The rest stays open, each for the reason below. None of these
was shown to change a port of the top, and the second round ran no new proof
for any of them.

* Survivor 3 needs the ordering point in the cut, because ``head_write`` leaves
  the queue without its valid, and then a bank, because ``op_state`` leaves the
  ordering point without a ``FILL``. The bank's side is now proved
  (reader-bank0), but queue-order-masked was run only with an earlier mask
  (every op field masked by ``op_valid``), and it was undecided after 400 s.
* Survivor 7 rests on the rule that a line's error flag is the same on every
  beat from the centre. Its sources were not proved. For an intervention line
  the flag comes from the bank's outbound queue, whose two beats share an
  entry only while no line is pushed into a full queue. That rule is now
  proved (rule-outbound-bank0), but no job proves the flag's rule at the queue
  or at the centre. For a memory line it comes from a fill buffer, whose flag
  stays put only while the buffer is not filled again during its reads, a rule of
  the fetch queue and the ordering point that no job states. The cut
  port0-rule, which assumes the rule, was itself undecided after 300 s of
  PDR.
* Survivor 8 needs more than the rule that proves mutants m106, m107 and
  m109 (rule-announced-bank0). A push to entry 2 also writes entry 10, which
  is still waiting whenever 8 or more lines are announced and
  not yet gone, and the copy is sized for ``OUT_DEPTH`` + 2 = 10 of them. So
  survivor 8 is equal only if a bank never has more than 7 lines in flight,
  which the RTL does not appear to promise. rule-announced-bank0 bounds them
  at 9, not 7, and no job states a tighter bound.
* Mutants m50 and m54 need the ordering point's rule that no ``FILL`` reaches a
  transaction between its lookup and the answer that carries its line. No job
  states it.
* The ordering point against release 1.3 (reset c) and mutants m118 and m119
  differ at the cut order-reset only in ``op_state`` without a ``FILL``. At
  order-reset-masked, whose rules are all proved, the proofs were undecided
  (900 s for reset c, 600 s for each mutant). A longer run, or a cut that
  splits the entries' answer registers from the issue logic, may close them.
  The second round's method (every register compared, masked where an entry
  is not in use) would need each of the 16 entries' answer registers masked by
  the entry's own state, and was not tried.

Jobs that the script defines but that were not run to an end here: s7-port,
s8-port, s30-bank (release 1.1's bank-level run of the same kind of mutant was
undecided after 1,500 s, and survivor 30 no longer needs it), m118-order and m119-order (the ordering point without
the reset rule, which the lever check's module proof already shows differing)
and s32-order-reset-masked. The s32-order folder holds no record, because the
run of 400 s was replaced by a BMC run that was stopped.

Not checked: the flow's equivalence checker was not tried. The X choices
of the RTL were not varied. ``pclk`` and the APB half are outside every cut
used here. The cluster ports' and banks' instances other than the one cut are
covered only because they are the same module.

