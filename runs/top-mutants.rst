top-mutants: idle noise and held outputs
========================================

The top's mutant check caught 25 of 30 mutants against a bar of 26, and 16 of
20 control mutants. The bench held the data and address fields of every
interface still while their valid was low, and it judged data outputs only
together with their valid. Sign-off counts an output in every cycle, so a
mutant that changes a held output went unseen.

Cause and fix
-------------

The cluster, memory and APB models now drive seeded noise on every field that
the design must ignore: ``cC_req`` and ``cC_req_wdata`` outside a request (and
``cC_req_wdata`` with a read, the id field with a write), ``axi_rid``,
``axi_rdata``, ``axi_rresp``, ``axi_bid`` and ``axi_bresp`` while their valid is
low, and ``apb_paddr``, ``apb_pwrite`` and ``apb_pwdata`` outside an access
(``apb_pwdata`` also in a read). Error responses come as SLVERR or DECERR at
random. Each model has a generator of its own, seeded from ``+seed``, so the
traffic and every ``FIGURE`` line are the same as before. The bench now checks
in every cycle that ``cC_rd_id``, ``cC_rd_data`` and ``cC_rd_err`` keep the last
line, that the AR, AW and W fields keep the last values sent, that
``apb_pready`` is high only in a completing cycle and ``apb_pslverr`` only with
it, and that ``apb_prdata`` keeps the last completed access. The interface
document gives these rules (sections Request format, Read data, Memory port
and APB3 slave and registers).

The new case ``fetch_kill_reuse`` (run ``latency``) puts a read's own hit one
or more cycles behind the peer's miss while misses whose data memory holds back
fill the lower fetch entries, so that over 21 rounds the kill meets a waiting
fetch in each of the 8 entries. Eight misses then reuse the read's txn. Control
mutant 93, which ignores that kill in one entry, sends the AR and leaves its
line in a fill buffer, and the reused txn then returns it::

    ERROR cycle 6384: cluster 0 read id 0b1 line 0005ab2 (issued 6370) returned unknown data c3c8652fe145c16b..., expected memory content

Results
-------

============================ ============== ==========================
Figure                        before         after
============================ ============== ==========================
top, all mutants              25 of 30       25 of 30
top, control mutants          16 of 20       17 of 20
bank, all mutants             26 of 30       26 of 30
bank, control mutants         17 of 20       17 of 20
bench runs, both simulators   22 pass        22 pass
kit port logs                 241,041 lines  242,922 lines, all agree
============================ ============== ==========================

The top stays open on its bar (``fail all: 83.333 % (at least 85), 25 of 30
caught``). No input sequence shows any of the five remaining survivors at a port
of the RTL. Survivor 3 toggles ``u_port0.u_queue.input_write_q`` in idle cycles,
but the queue reads it only with ``input_valid_q``, and the ordering point and
the banks use the head's write bit only with its valid. Survivor 6 leaves an
outbound entry's error flag out of reset, and the entry is written before it is
read again. Survivor 8 drops the error flag that ``u_port0`` collects over the
beats of a line from the crossbar centre, but both beats of a line carry the
same flag, so the last beat alone gives ``cC_rd_err``. Survivor 12 leaves bank
0's ``ecc_kind`` out of reset, and the register block reads the kind only with
``ecc_valid``. Survivor 26 inverts the clock of one outbound entry's gate, so
the entry takes the same stage 4 data at the falling edge, half a cycle before
the edge that would have taken it, and nothing reads the entry in between. The
proofs of 3, 6, 8 and 12 ran out of time, and the one of 26 reports a
difference at frame 0 of a model without latches, so all five count as
survivors.

Not checked
-----------

``axi_rready`` and ``axi_bready`` are judged only by the rules that were there
(low in reset, changing only at memory edges), since the interface does not
fix when they are high. Control survivor 94, which keeps ``axi_rready`` low while
one fill buffer is free, shows only there. ``scan_out`` is not judged, because
the stitched netlists drive it in the functional mode. Gate-level simulation
and coverage were not run, and no netlist was built for this record.

Gate-level runs
---------------

The first whole run with these checks (commit a9e531a) failed gate-level
simulation at both levels from a random start::

    ERROR cycle 0: cluster 1 rd_data changed with rd_valid low
    ERROR cycle 0: while rst_core_n is asserted: scan_out is bc00000000 in the functional mode

The read data and AXI4 write data registers have no reset and can still load
while the reset flushes the pipeline, and in the routed netlists ``scan_out``
is the last flop of its chain in every mode. The bench now takes those data
fields as they are on every edge in reset and judges them from the release
on, and it no longer requires ``scan_out`` to be low. The interface document
says both. Gate-level simulation then passed 24 of 24 runs at each level.

Formal comparison of the survivors
----------------------------------

Each survivor was compared from reset against the frozen RTL with a miter.
Two copies of the same harness are built, one from the frozen RTL and one
with the single mutated file, and every harness output is compared in every
step. Both copies get the same inputs and start from the same state. You run
the comparison with ``scripts/prove_mutants.py``, which writes the mutated
file, both netlists, the miter and the solver logs under
``build/mutant-proofs/mN/LEVEL``, and prints one verdict line per mutant.

The model steps twice per ``clk_core`` cycle. Yosys ``clk2fflogic`` turns
every flop and latch into logic on a global step, and the clock is a flop
that toggles every step, low in step 0, so both edges of the clock are seen.
The kit's clock gate is modelled by its behaviour, a latch that is
transparent while ``CLK`` is low and ``GCLK`` equal to ``CLK`` and the
latched ``GATE`` or ``SCE``. At the bank level and below the latch is kept.
At the top, where no gate is mutated, the gates are taken as a flop and an
AND gate by ``clk2fflogic``'s own clock-gate rewrite, because the latch model
closes a logic loop through the port's ``out_ready``.

Every flop without a reset value starts from an input that both copies
share, so the two copies power up alike but in any state. The harness holds
the reset low for the first two cycles and ties ``scan_en`` and
``scan_mode`` to 0. After that the reset is a free input and may assert
again.

The comparison makes these further assumptions:

* Inputs change only at the rising edge of ``clk_core``. They are held
  across the falling edge.
* At the top, ``pclk`` is a free input that may change in any step, so the
  two clocks keep no fixed relation.
* An X in the RTL (a default arm, the idle value of a latch input) is 0 in
  both copies.
* At the bank level only, the ops obey the bank's port rules of the
  interface document (Tapaculo-L2C interface, Bank partition ports and
  Bank rules). ``op_valid`` is accepted in cycle *t* only if ``ready`` was
  high in cycle *t* - 2, a ``LOOKUP_READ``, ``LOOKUP_WRITE`` or
  ``SNOOP_READ`` also needs ``line_ready`` in cycle *t* - 2, and no line op
  follows a line op in the next cycle. Whether the top keeps these rules
  was not proved here.

Levels and cuts
~~~~~~~~~~~~~~~

A proof at a lower level implies the top, because every signal by which the
mutated part reaches the rest of the design is compared.

========== ============================================ ============================================
Level       Contents                                     Cut (free inputs, shared by both copies)
========== ============================================ ============================================
outbound    ``l2c_bank_outbound`` with W = 128, depth 8  every input (``push`` and its fields,
                                                         ``out_ready``, ``rst_n``)
report      bank 0's ``l2c_bank_ecc_report``, the top's  the report's inputs, the other banks'
            ``l2c_regs_core``, both reset                reports, the APB half's request and
            synchronizers                                hold fields, ``core_ready``,
                                                         ``mem_write_error``
bank        ``l2c_bank``                                 the outputs of the seven SRAM macros
top         ``l2c_top``                                  the outputs of the 28 SRAM macros
========== ============================================ ============================================

A cut SRAM macro's inputs are outputs of the harness and are compared too.
At the report level the bank's ``ecc_kind`` output is not compared, because
at the top it goes only to ``l2c_regs_core``, which is in the harness.

Results
~~~~~~~

========= ========== ======================================== ==================================
Mutant     Level      Result                                   Method and time
========= ========== ======================================== ==================================
26         outbound   differs                                  BMC (``abc bmc3``), step 31
26         bank       undecided                                PDR 1,500 s to frame 109, no
                                                               difference in BMC to 154 steps
                                                               (77 cycles), scorr and PDR
                                                               stopped at 1,316 s
6          outbound   proved equal                             scorr (5,361 to 57 latches) and
                                                               PDR, 16 s, unbounded
12         report     proved equal                             PDR, 15 s, unbounded
3          top        undecided                                PDR to frame 9, BMC to 48 steps
                                                               (24 cycles), scorr unfinished,
                                                               each stopped at 1,500 s
8          top        undecided                                as for 3
7          report     differs (check of the check)             PDR, step 15
========= ========== ======================================== ==================================

Survivor 26 shows at the outbound's ports only when a line is pushed into a
full queue. In the counterexample the queue holds 8 lines, both pointers are
at entry 5, and a push meets the load of entry 5's first beat. The mutated
gate writes the entry at the falling edge, so the beat register takes the new
line's ``out_victim`` where the frozen RTL sends the old one::

    step  29: count_q=8 read_pointer_q=5 write_pointer_q=5 push=1
    step  31: count_q=9 gold_out_victim=1 gate_out_victim=0

In the bank the reservation of ``l2c_bank_ready`` keeps a push away from a
full queue as long as the ops keep the port rules. The bank-level proof of
that did not finish. The BMC bound says little, because the reset and the
64-cycle tag sweep hold ``ready`` low until about cycle 68 of the 77, and
filling the queue takes at least 16 cycles of traffic.

Survivor 6 is equal at the outbound's ports for every input sequence, the
port rules included. The unreset flag of entry 6 is read only after the
seventh push since reset, which writes it. Survivor 12 is equal at the
register block for every sequence of ECC events. ``ecc_valid`` rises only in
the cycle after the report register takes a new kind.

Mutant 7 (``ecc_address_q[3]`` stuck at 0, caught by ``reset_core``) was run
in the same report harness to show that the comparison finds a difference.
After a tag parity error with address bit 3 set, an APB read of
``ECC_ADDR`` returns 8 from the frozen RTL and 0 from the mutant::

    failed assertion miter._witness_.assert_auto_miter_cc_273_create_miter_equiv_1461 at  step 15

Commands
~~~~~~~~

::

    python3 scripts/prove_mutants.py 26:outbound 6:outbound 12:report 7:report
    python3 scripts/prove_mutants.py 26:bank --depth 400 --threads 3
    python3 scripts/prove_mutants.py 3:top 8:top --depth 400
    python3 scripts/prove_mutants.py --trace build/mutant-proofs/m26/outbound/bmc/engine_0/trace.vcd \
        '^(gold|gate)_out' '^gold\.u_outbound\.(count_q|write_pointer_q|read_pointer_q)$'

The top's miter has 75,282 latches and 618,745 AND gates. Its BMC did not get
past the reset and the tag sweep.

Each miter runs three engines side by side, each stopped after 1,500 s:
SymbiYosys with ``abc pdr``, SymbiYosys with ``abc bmc3``, and yosys-abc with
``scorr`` and then ``pdr`` on the AIGER model that the first one writes. A
counterexample or a proof by either PDR run stops the others. When ``scorr``
alone reduces the miter to nothing, its PDR prints ``UNDECIDED``, and the
verdict then comes from the plain PDR run (as for survivor 12). A BMC run that ends without a difference is
a bound, not a proof.

Not checked
~~~~~~~~~~~

The bank-level runs of survivor 26 were made with an earlier version of the
script, which already compared the SRAM pins, and their scorr run was made
by hand on the model that it wrote. Survivors 26 (at the bank and the top), 3 and 8 stay undecided, so all five
still count as survivors for sign-off except where the table shows a proof.
The top's keeping of the bank port rules was not proved. ``pclk`` is free,
but the APB inputs change only at ``clk_core`` edges. The X choices were not
varied.

Proof limit of the check
~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command's help says that a mutant still undecided after about a
minute is a survivor, and that ``patience`` multiplies every tool's time-out.
The top's configuration sets ``patience = 4``. The check's own proofs of the
five survivors still run under a 20 s CPU limit, and the logs of 3, 6, 8 and
12 are empty (release 1.1 sign-off run, ``mutants/proofs/proofN.log.cmd``)::

    cd .../signoff/l2c_top/mutants/proofs && prlimit --cpu=20 --core=0 yosys-abc -c 'read_blif proof3.blif; ...'
    cd .../signoff/l2c_top/mutants/proofs && prlimit --cpu=20 --core=0 yosys-abc -c 'read_blif proof26.blif; ...'

The pending row of the top's mutant bar therefore starts with ``tool:``, and
it names survivors 6 and 12 as proved equal by the comparison above. Neither
the design nor the draw was changed, and the bank stays at 26 of 30.
