mutant-proofs: sequential proofs at cuts
========================================

Release 1.4's top fails sign-off's mutant bar with six survivors, and
``make lever-mutants`` left eight mutants and two module differences open. This
record gives the proofs of each of them at a cut of the top, the reset proofs
of the crossbar centre and the ordering point, and the lever check that now
uses them. The RTL is release 1.4's (``f827ad6``), unchanged.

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
   * - bank, bank0
     - ``u_bank3`` or ``u_bank0``
     - none
   * - bank0-ports
     - every cell of ``u_bank0``, flattened
     - the bank port rules on its ops (rule-ports-order)
   * - copy0, copy1
     - ``u_port0.g_copy[0].u_copy``, ``u_port1.g_copy[0].u_copy``
     - none
   * - port0, port1
     - ``u_port0`` or ``u_port1``
     - none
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
     - open
   * -
     - outbound-rule
     - undecided, PDR stopped at 300 s
     - 319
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
     - open
   * - m109
     - copy0, port0
     - differs at cycle 0 (``copy_id``) and cycle 6 (``c0_rd_id``)
     - 19, 207
     - open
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
     - 28
     - proved (PDR)
   * - rule-outbound-bank0
     - under the port rules, no line is pushed into a full outbound queue
     - 919
     - undecided (PDR)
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


Lever check
-----------

``scripts/lever_mutants.py`` now judges at cuts whatever still differs at its
own module's ports after the bench runs and the module proofs. A mutant of
``l2c_crossbar_centre`` is tried at centre-masked, of ``l2c_order_point`` at
order-reset and order-reset-masked, of ``l2c_cluster_port`` at port0, and of
``l2c_line_copy`` at copy0 and port0. A module that differs from release 1.3 at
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
because m50, m54, m106, m107 and m109 have no cut that proves them.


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

The lever check's own trials on bad inputs (run lever-mutants) were not run
again. Its cut stage was seen to fail in the first run above, on the mutants
that no cut proves. The fourth row is a fault that was found in the script,
not a trial. The
order-reset results of that version (reset-c, m118, m119 proved in 55 to 64 s)
are void and were run again.


Not proved
----------

Survivor 5 and lever mutant m79 are proved equal at a cut, and so are the
centre's reset change (reset a) and the banks' quiet reset (reset b). The rest
stays open, each for the reason below. None of these was shown to change a
port of the top.

* Survivor 3 needs the ordering point in the cut, because ``head_write`` leaves
  the queue without its valid, and then a bank, because ``op_state`` leaves the
  ordering point without a ``FILL``. The bank's side is now proved
  (reader-bank0), but queue-order-masked was run only with an earlier mask
  (every op field masked by ``op_valid``), and it was undecided after 400 s.
* Survivor 7 rests on the rule that a line's error flag is the same on every
  beat from the centre. Its sources were not proved. For an intervention line
  the flag comes from the bank's outbound queue, whose two beats share an
  entry only while no line is pushed into a full queue (rule-outbound-bank0,
  undecided). For a memory line it comes from a fill buffer, whose flag stays
  put only while the buffer is not filled again during its reads, a rule of
  the fetch queue and the ordering point that no job states. The cut
  port0-rule, which assumes the rule, was itself undecided after 300 s of
  PDR.
* Mutants m106, m107 and m109 need the bank's order of answers and lines:
  every line that leaves a bank was announced before by an answer with
  ``ans_data`` or ``ans_victim``, so the copy is never empty while
  ``out_valid`` is high. Survivor 8 needs more. A push to entry 2 also writes
  entry 10, which is still waiting whenever 8 or more lines are announced and
  not yet gone, and the copy is sized for ``OUT_DEPTH`` + 2 = 10 of them. So
  survivor 8 is equal only if a bank never has more than 7 lines in flight,
  which the RTL does not appear to promise. No job states either rule. Each
  would be a property of ``u_bank0`` under the port rules, like
  rule-outbound-bank0.
* Survivor 30 is equal at the outbound queue as long as no line is pushed
  into a full queue (cut outbound-rule). The bank's reservation keeps that
  rule under the port rules, and rule-ports-order proves that the ordering
  point keeps the port rules, but the bank's part (rule-outbound-bank0) was
  undecided after 900 s of PDR, and outbound-rule itself after 300 s.
* Survivor 32 changes the fill state from S to E for entry 8. That state is
  written into the tag SRAMs by the ``FILL``, so every cut that holds the bank
  compares it at the tag macro's ``A_DIN`` and differs there, and a smaller cut
  differs at ``op_state``. It stays a difference at the ordering point. Whether
  E in place of S changes a port of the top later was not checked.
* Mutants m50 and m54 need the ordering point's rule that no ``FILL`` reaches a
  transaction between its lookup and the answer that carries its line. No job
  states it.
* The ordering point against release 1.3 (reset c) and mutants m118 and m119
  differ at the cut order-reset only in ``op_state`` without a ``FILL``. At
  order-reset-masked, whose rules are all proved, the proofs were undecided
  (900 s for reset c, 600 s for each mutant). A longer run, or a cut that
  splits the entries' answer registers from the issue logic, may close them.

Jobs that the script defines but that were not run to an end here: s7-port,
s8-port, s30-bank (release 1.1's bank-level run of the same kind of mutant was
undecided after 1,500 s), m118-order and m119-order (the ordering point without
the reset rule, which the lever check's module proof already shows differing)
and s32-order-reset-masked. The s32-order folder holds no record, because the
run of 400 s was replaced by a BMC run that was stopped.

Not checked: the flow's equivalence checker was not tried. The X choices
of the RTL were not varied. ``pclk`` and the APB half are outside every cut
used here. The cluster ports' and banks' instances other than the one cut are
covered only because they are the same module.

