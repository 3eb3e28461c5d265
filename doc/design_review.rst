Tapaculo-L2C design review
==========================

The findings below come from readings of the plan, made before design work,
and from the model check of the protocol. The readings worked concrete cases
through the plan in these areas:

* the area and pin counts against the floorplan
* the timing budgets across the boundaries between the levels, and across
  the corners
* the clock and power plans
* the design's hazards, where two requests, ops, stalls or resets meet

The first reading gave R1 to R11 and M1 to M4, and a second reading gave four
more cases (R12 to R15). The Murphi models of the messages and of the bank
pipeline (Tapaculo-L2C specification, section Model check) gave four
counterexamples (R12, R16 to R18), and writing them brought out a deadlock
that lies at their boundary (R19). R20 was found after release 1.6, in a trace
at the top's ports. The specification carries every fix below.

Testbench cases are named as ``tb case name``, which is the name on the
testbench's ``CASE`` line. Each case belongs to one run, selected by its
``+test=`` value as listed below. The testbench is built at the package's
W = 128, and every run passes on the current RTL in both simulators. Layout
runs are named by their record in runs/. The run ``reset_random`` starts every
flop of the design at a value drawn from its seed (Verilator's
``+verilator+rand+reset+2`` with ``+verilator+seed+4``, and the same seed for
the four-state simulator's random start), and prints the seed in its log.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 18 82

   * - run
     - cases
   * - ``sustained``
     - ``sustained``
   * - ``latency``
     - ``read_hit_latency``, ``intervention_latency``,
       ``hold_unneeded_fetch``, ``fetch_kill_reuse``, ``peer_clean_copy``,
       ``peer_e_fill_entries``
   * - ``collide``
     - ``same_line_cycle_apart``, ``same_set_cycle_apart``, ``victim_race``,
       ``write_clean_victim``, ``fill_vs_state_change``,
       ``back_to_back_hits``, ``intervention_then_hit``,
       ``skid_back_to_back``, ``skid_state_changes``, ``skid_storm``,
       ``skid_snoop_train``, ``outbound_burst``, ``cross_intervention_full``,
       ``both_clusters_one_line``, ``cross_pair_order``
   * - ``buffers``
     - ``fetch_full_peer_e``, ``eight_writes_head_held``,
       ``write_miss_dirty_victim``, ``plru_victim``, ``plru_every_set``,
       ``plru_write_behind_fill``, ``plru_read_behind_fill``,
       ``plru_held_fill``, ``victim_in_outbound``
   * - ``ecc``
     - ``ecc_patterns``, ``ecc_inject``, ``ecc_intervention_entries``,
       ``ecc_two_banks``, ``ecc_log_clear``, ``memory_error``,
       ``write_error_count``, ``ecc_keep_uncorrectable``,
       ``ecc_keep_tag_parity``, ``ecc_two_banks_classes``,
       ``ecc_parity_same_op``, ``ecc_reset_held``, ``ecc_clear_stepped``,
       ``ecc_clear_stepped_tag``
   * - ``regs``
     - ``register_map``, ``way_enable_change``, ``way_enable_traffic``,
       ``pslverr_in_reset``, ``reads_after_updates``
   * - ``reset_core``
     - ``reset_lengths``, ``core_reset_axi``, ``core_reset_mid_traffic``
   * - ``reset_apb``
     - ``apb_reset_phase``, ``apb_reset_mid_traffic``
   * - ``reset_random`` (seed 4, random start)
     - ``random_start``, ``first_cycle_access``, ``ports_closed_in_reset``,
       ``both_reset_phase``
   * - ``random`` (seeds 1 to 3)
     - ``random_traffic``

.. list-table:: Serious findings
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - With bank pins at the inner corners and the crossbar at the centre,
       about 1,720 nets crossed a 300 um band with 1,428 tracks (120%).
     - serious
     - Banks shrink to 1300 x 870 um, the band grows to 480 um, and bank pins
       and a local crossbar half sit at each band end. By count, 2W + 403
       nets cross the cut. W was later set to 128 because the top still did
       not route at 256.
     - top global route with no overflow and its congestion map, runs
       ``top-p7-w128``, ``top-p10-fixes``, ``top-p15-repair``,
       ``top-p16-views``. Fails today: the cluster ports' own wiring fills
       the band, and ``top-p16-views`` overflows by 238,405 tracks
   * - R2
     - One in-order head for each cluster starts 1.5 requests a cycle at best
       (1.37 with 10% state changes), which uses the whole margin.
     - serious
     - One head for each pair in each cluster, in order within a pair.
     - ``tb case sustained``: 1,000 ``line_transfers_per_kcycle`` against a
       goal of 750 at W = 128
   * - R3
     - A snoop of victim V a cycle after the miss that evicts it saw I through
       the tag bypass and took stale memory data. A write to a clean victim
       was lost at the fill, and a whole-word tag write undid a fill.
     - serious
     - One transaction at a time on each set of a pair until its answers
       (read hit) or its ``FILL`` (read miss or any write). Tags are written
       one way at a time through the bit mask, and the bypass is removed.
     - pipeline model, ``tb case victim_race``, ``tb case
       write_clean_victim``, ``tb case fill_vs_state_change``
   * - R4
     - A tag-write hold in bank 0 made two lines reach one cluster port in
       the same cycle. For W below 256, back-to-back hits overwrote a beat in
       the outbound register.
     - serious
     - An outbound queue in each bank, one source a cycle at each
       destination, bank flow control of the queue through ``line_ready``,
       and at most one op that can make a line every 256/W cycles in a bank.
     - ``tb case back_to_back_hits`` at W = 128. W = 256 is not run
   * - R5
     - An owner intervention had no path into the requester's own bank for
       its fill as S.
     - serious
     - The intervention line is taken in one beat by the cluster port and by
       the own bank's inbound link, and the own bank's ``FILL`` writes it.
     - ``tb case intervention_then_hit``
   * - R6
     - With the fetch queue full and the peer in E, the read queued no fetch
       and blocked its line for ever.
     - serious
     - A fetch is queued whenever there is no own hit and no M or O answer.
     - message model, ``tb case fetch_full_peer_e`` (peer in E and in S)
   * - R7
     - The APB toggle handshake replayed or lost a write when one side was
       reset alone.
     - serious
     - Four-phase request and acknowledge, both low in reset, with held
       address and data. The core acts only on a request that rises after its
       reset, and an access while the core is in reset or sweeping fails with
       PSLVERR.
     - ``tb case apb_reset_phase``
   * - R8
     - AXI4 transactions stayed open across ``rst_core_n``, so a reused ARID got
       old data and a W beat completed an old AW.
     - serious
     - ``rst_core_n`` also resets the memory controller's port and the
       clusters' link ends. The testbench resets its models with it.
     - ``tb case core_reset_axi``
   * - R9
     - Eight request credits against the write-line buffers let a write
       arrive with no buffer.
     - serious
     - A separate write-line credit, so a write needs both.
     - ``tb case eight_writes_head_held``
   * - R10
     - When ``ready`` first went low, the issue register already drove the next
       op into the held input register.
     - serious
     - A two-entry skid buffer at the bank input.
     - pipeline model, ``tb case skid_back_to_back``
   * - R11
     - A write miss with a dirty victim needed the data port twice in its one
       cycle-3 slot.
     - serious
     - Every miss reads its victim in its own slot, and a ``FILL`` writes the
       new line later.
     - pipeline model, ``tb case write_miss_dirty_victim``
   * - R12
     - With all victim buffers waiting for B, a dirty victim waited in the
       outbound queue where no compare saw it. The write's fill released the
       set, and the other cluster's read of the victim's line got stale
       memory data.
     - serious
     - The set stays held until the victim is in a victim buffer, whose line
       compare then holds the line until its write response.
     - message model (``VICTIM_HOLD``), ``tb case victim_in_outbound``. That
       case failed until the victims of one cluster could take all four
       victim buffers, and it passes now
   * - R13
     - An outbound entry reserved from issue to drain (about 7 cycles) let
       each bank start 2/7 data ops a cycle, about 1.14 lines a cycle in all
       against 1.5.
     - serious
     - The top reserves nothing. The bank reserves an entry for every slot
       that its ``line_ready`` grants, and ``OUT_DEPTH`` is 8 lines.
     - pipeline model, ``tb case sustained``, ``tb case outbound_burst``
   * - R14
     - A cluster's data write to pair 0 waited behind a busy set while its
       flag write to pair 1 issued, so the other cluster read the new flag and
       then the old data. The link gave no way to wait.
     - serious
     - Order between pairs is specified as free. A credit returns on its
       pair's bit 2 cycles after issue, so every credit maps to its request,
       and a cluster that needs a write seen first waits for that write's
       credit.
     - ``tb case cross_pair_order``
   * - R15
     - ``rst_apb_n`` at the edge where the core captured a write cleared the
       address and data flops, so the core wrote zero or mixed bits, possibly
       to another register. ``rst_core_n`` had the same hazard on read data.
     - serious
     - The holding flops are in neither reset and change only while the
       handshake is idle on both sides. An interrupted write happens
       completely or not at all.
     - ``tb case apb_reset_phase``, with each reset in each ``clk_core`` cycle
       of the handshake, and ``tb case apb_reset_mid_traffic``
   * - R16
     - A write hit released its set when both answers were in. A later write
       miss from the same cluster chose the written way as a clean victim
       before the hit's ``FILL``, and that ``FILL`` then wrote over the new
       line, so its data was lost.
     - serious
     - A write, hit or miss, holds its set until its ``FILL`` has been sent.
     - message model (``WRITE_HIT_HOLD``). The testbench has no directed
       case of it yet. ``tb case random_traffic`` meets it only by chance
   * - R17
     - Three state changes in consecutive cycles held one op for three
       cycles, and with ``ready`` falling only with the hold, the ops already
       admitted overflowed the two-entry skid buffer.
     - serious
     - ``ready`` falls ahead of every hold that a snoop in bank cycles 0 to 2
       could cause.
     - pipeline model (``EARLY_READY``), ``tb case skid_back_to_back``
   * - R18
     - A rule that counted only accepted ops let the ops already admitted
       behind a falling ``ready`` overflow the outbound queue.
     - serious
     - The bank reserves an outbound entry for every slot that
       ``line_ready`` grants.
     - pipeline model (``COUNT_IN_FLIGHT``), ``tb case outbound_burst``,
       ``tb case victim_in_outbound``
   * - R19
     - With a single ``ready``, both outbound queues of a pair filled with
       interventions for each other's inbound register, and the ``FILL`` ops
       that would free those registers waited behind the full queues.
     - serious
     - A second output ``line_ready``. ``ready`` alone admits a ``FILL`` or
       ``SNOOP_INVAL``, and an op that can make a line needs both.
     - ``tb case cross_intervention_full``. Neither model contains this wait
   * - R20
     - After four writes fill set 40 of pair 0, a write hit on way 0 at cycle
       t and a write miss of the set at t + 1 (W = 128) wrote back the line
       just written. The ordering point releases a set in the cycle after it
       sends the set's ``FILL``, so the miss read the pseudo-LRU bits while the
       ``FILL``'s update was still in stage 3, or in stage 2 behind a
       tag-write hold, and took way 0 where the tree gave way 2.
     - serious
     - The read of the pseudo-LRU bits takes the update of its set from the
       stage-3 registers and that of a ``FILL`` of its set in stage 2.
     - ``tb case plru_write_behind_fill``, ``plru_read_behind_fill`` and
       ``plru_held_fill``, each failing on the bank without the forwarding

.. list-table:: Minor findings
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - M1
     - Seven macros in one column over 40 um corridors need 1,003 um in a
       960 um bank.
     - minor
     - Six macros in the column (844 um), the 256x32 in the northwest corner.
     - the floorplan check in CI, runs ``bank-p5-facing-tags`` and
       ``bank-p19-anchors``. The tag macros now face each other across one
       80 um corridor, and the column is still 844 um
   * - M2
     - At 1300 x 960 um a bank reaches 62% only at 19.5 um2 a cell, against
       an estimate of about 48%.
     - minor
     - Bank outline 1300 x 870 um (62% at 16.4 um2 a cell), confirmed from
       trial synthesis.
     - runs ``bank-p2-depth8`` and ``top-p16-views``. The bank has 9,733
       cells and is placed at 60.0%. The top's own logic has 61,710 cells
       and fills 67.6% of the band and spine, so the top fails its 62%
   * - M3
     - W = 64 gives 12 cycles of read latency against 11.
     - minor
     - W stays at 128 or more. If synthesis calls for less, the size estimate
       is revisited instead.
     - ``tb case read_hit_latency`` (10 cycles) and ``tb case
       intervention_latency`` (11 cycles) at W = 128
   * - M4
     - A hold that delays the own bank's hit behind the peer's answer lets the
       issue gate send an unneeded fetch.
     - minor
     - None. The fetch's data is accepted and dropped, so only memory
       bandwidth is lost.
     - ``tb case hold_unneeded_fetch``

Reset tests
-----------

The requirements ask for tests of each reset alone, of the first access after
each reset, of the minimum lengths alone and together, of a random start and of
every cycle of a transfer between the clocks, and for ports that take nothing
while the logic behind them is in reset. The table names the case that covers
each of them. Every case of ``reset_random`` applies its resets at exactly the
minimum of 100 ns and fails if one was longer. In every run the testbench
measures each reset, and a reset shorter than 100 ns fails the run.

.. list-table:: Reset requirements and their cases
   :header-rows: 1
   :widths: 22 24 54

   * - requirement
     - run and case
     - what it checks
   * - each reset alone in mid-traffic
     - ``reset_core``: ``core_reset_mid_traffic``, ``core_reset_axi``.
       ``reset_apb``: ``apb_reset_mid_traffic``. ``reset_random``:
       ``first_cycle_access``
     - ``rst_core_n`` falls during random traffic of both clusters with
       fetches and write-backs open at memory. Each cluster then sends in the
       cycle after its first credit, a miss reads memory once, and every read
       returns the last write before it or memory's content. ``rst_apb_n``
       (150 ns, and 100 ns in ``first_cycle_access``) cuts an APB write during
       cluster traffic. The traffic goes on with every read checked, and the
       registers keep their values.
   * - an access in the first cycle after each reset ends
     - ``reset_random``: ``first_cycle_access``, ``random_start``.
       ``reset_core``: ``reset_lengths``
     - For ``rst_core_n`` alone, ``rst_apb_n`` alone and both together, an APB
       read is queued as the reset ends, so its setup phase is in the first
       ``pclk`` cycle after it. It fails with PSLVERR and reads 0 while the
       banks sweep after a core reset, and returns the register's value after
       an APB reset alone. A request of each cluster is sent in the cycle after
       its first credit, or in the first ``clk_core`` cycle after an APB reset
       alone. The registers then hold their reset values, or keep theirs
       after an APB reset alone.
   * - each reset at its minimum length, alone
     - ``reset_core``: ``reset_lengths``. ``reset_apb``:
       ``apb_reset_phase``. ``reset_random``: ``first_cycle_access``,
       ``ports_closed_in_reset``
     - Each reset is applied alone for 100 ns over a logged ECC event, in
       every cycle of an APB access and before a first access. The initial
       credits, the register values and the first accesses are checked after
       it.
   * - both resets at their minimum length, together
     - ``reset_core``: ``reset_lengths``. ``reset_random``:
       ``random_start``, ``first_cycle_access``, ``both_reset_phase``
     - Both resets fall and rise together at 100 ns. The first APB access
       fails while the banks sweep, the initial credits come as specified,
       and the registers hold their reset values. Every other run starts
       with ``rst_apb_n`` at 100 ns and ``rst_core_n`` 0.41 of a ``clk_core``
       cycle longer.
   * - from a random start state
     - ``reset_random``: ``random_start``
     - Every flop starts at a random value. The case fails unless the wide
       outputs show known, non-zero values before the reset reaches them.
       Both resets then run at 100 ns. The outputs are checked during the
       reset, an APB read in the first ``pclk`` cycle after it fails with
       PSLVERR, each cluster sends in the cycle after its first credit, the
       five registers read their reset values, and 3,000 cycles of random
       traffic on few lines follow, with every read checked.
   * - in each cycle of a transfer between the clocks
     - ``reset_apb``: ``apb_reset_phase``. ``reset_random``:
       ``both_reset_phase``
     - ``rst_core_n`` alone, ``rst_apb_n`` alone and both together, each at
       100 ns, fall in each ``clk_core`` cycle of an APB write and of an APB
       read, from the setup phase to the end of the four-phase handshake. A
       write happens completely or not at all, and an interrupted write is
       never replayed into the registers after a core reset. A read returns
       PSLVERR and 0 or the value read before the reset, and the next access
       fails only while the banks sweep.
   * - no port takes a transfer while the logic behind it is in reset
     - every run. ``reset_random``: ``ports_closed_in_reset``. ``regs``:
       ``pslverr_in_reset``
     - From the moment ``rst_core_n`` falls, the credits, ``cC_rd_valid``,
       the AXI4 valids, ``axi_rready`` and ``axi_bready`` are low, and no
       read data comes before the initial credits.
       From the moment ``rst_apb_n`` falls, ``apb_pready``, ``apb_pslverr``
       and ``apb_prdata`` are 0, and ``apb_pready`` stays low for two
       ``pclk`` edges after the reset. In ``ports_closed_in_reset`` both
       cluster links carry a request and memory offers an R and a B beat
       throughout ``rst_core_n``. No credit, read data or error count may come
       of them, and the line still reads memory's content. An APB write and
       an APB read held open across ``rst_apb_n`` complete once, after the
       reset, without PSLVERR. Accesses during a core reset fail with
       PSLVERR and change nothing.

At power-up the outputs are judged from the first clock edge in reset instead
of from the fall of the reset. A reset synchronizer that starts low sees no
falling edge in simulation, so its flops are cleared at that edge.

The random start is tested with both resets together, as at power-up. A start
in which one clock domain stays random while the other is reset is not run.
The core-ready flag crosses to ``pclk`` through a synchronizer of its own, and
it is met only by accesses at the end of a sweep, not in each of its cycles. In
a trial run with both minimums cut to 7 ns every reset case still passed, so a
reset that is too short does not show at the ports, and only the testbench's
own measurement catches one.

Change after release 1.1
------------------------

The change first put forward for release 1.2 was a register bit that turns the
speculative memory fetch off. It was dropped (E1): an owner's answer already
kills the fetch in almost every case, so the bit saved almost nothing, and a
mutant that ignored it would have survived. The ECC log rule replaced it, and a
second reading of that change gave E3 to E8. E2 was about a new register and
does not apply to the log change, which adds none.

.. list-table::
   :header-rows: 1
   :widths: 6 36 10 26 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E3
     - The top's design description already has the twelve runs that the
       design check allows, so new bench runs cannot be added.
     - medium
     - The new cases join the case list of the ``ecc`` run, and every FIGURE
       line keeps its meaning.
     - the ECO's design and bench checks
   * - E4
     - Copying the changed registers' whole fan-in cones would duplicate the
       log's multiplexers and move cells, while the frozen placement allows
       none to move.
     - medium
     - The patch is cut at the select nets of the multiplexers and fed by nets
       of both netlists, the cells-added bound comes from its count, and no
       cell moves.
     - ``[frozen]`` and the goals of ``l2c_top_eco``
   * - E5
     - An uncorrectable error on line A is logged, a corrected error on B is
       not, and software clears bit 1 only: the log shows bit 0 with A, and B
       is never reported.
     - medium
     - The specification says that the log keeps a cleared event until the
       next one, that the rule holds release 1.1's behaviour only until the
       first serious event, and that software clears bits 0 to 2 together.
     - ``tb ecc_keep_uncorrectable``, ``tb ecc_clear_stepped``,
       ``tb ecc_clear_stepped_tag``
   * - E6
     - With both serious flags set, the address could be a tag parity event's
       op line or an uncorrectable data line, depending on the order.
     - medium
     - Three classes, uncorrectable over tag parity over corrected, so bit 1
       set always means the first uncorrectable line. No flop is added.
     - ``tb ecc_keep_tag_parity``, ``tb ecc_two_banks_classes``
   * - E7
     - The filled release database has no free site beside the register
       block, so removing fill breaks the placement rule, and refill breaks a
       bound taken from the patch alone.
     - medium
     - One named window's fill is removed, fill is counted apart from the
       patch, and the bound is the patch's cells plus antenna diodes.
     - ``[frozen]`` and the goals of ``l2c_top_eco``, run record *top-eco*
   * - E8
     - A tag parity error found in the same op as a corrected data error is
       not reported, because a bank reports one event for each op.
     - low
     - Stated in the specification. The next op that reads the entry logs
       it, and the bank is unchanged.
     - ``tb ecc_parity_same_op``

Release 1.2 missed setup at the slow corner, and a reading of its run record
gave E9 to E13, which release 1.3's revision of the ECO answers.

.. list-table::
   :header-rows: 1
   :widths: 6 36 10 26 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E9
     - One window in the spine sends bank 1's class 1.2 mm east and its select
       0.9 mm back west to the west multiplexers, before the old 2.6 ns tail.
       Setup misses by 0.535 ns at sign-off on 18 ``ECC_ADDR`` registers and
       by 0.498 ns in flat timing.
     - high
     - Each side's selects come from its own two banks beside its
       multiplexers. The side choice and the load enable come from the spine,
       and each group has its own window.
     - the ECO's sign-off and flat timing (run record *top-eco-sides*)
   * - E10
     - A wider join does not fit in place. The neighbours are locked cells or
       fill outside the windows, so widening one moves a neighbour and fails
       the ``[frozen]`` placement.
     - high
     - No locked gate is widened. Joins get gated inputs from new cells, and
       the 30 east cells that must change are removed, listed under
       ``except`` and rebuilt in the east window.
     - the ``[frozen]`` figures of the ECO's sign-off (cells_moved 0)
   * - E11
     - If the log's hold is merged into the last sum of products, a cycle with
       no event after a logged line A would log A ORed with bank 0's line. If
       the west stage were a priority against the east's result, bank 1
       corrected against bank 2 uncorrectable would log bank 1.
     - medium
     - The stages were mapped from the routed netlist first. The hold is
       merged into each join of the west data, and no west stage reads east
       data. Every west input of a join is gated by the side choice.
     - the ``ecc`` run and eco-compare at the RTL, the ECO netlist at gate
       level in sign-off, and the routed equivalence proof
   * - E12
     - The side choice and the load enable still need all four banks' kinds
       over about 1.2 mm, and a best-of-side compare adds depth.
     - medium
     - Release 1.2's worst paths were split into stages and the revision was
       budgeted against them. The side choice and the load enable are flat
       sums of products with the kinds last.
     - the budget table in the plan, then the ECO's sign-off
   * - E13
     - Release 1.2 read -0.472 ns at global route and -0.535 ns at sign-off,
       because the detailed router reworked 563 nets besides the 115 whose
       pins changed, and the changed-net check timed only those 115.
     - medium
     - The stage routes in detail only at +0.1 ns or better through the
       changed nets at global route, with the check's capacitance factor.
       After routing, every net whose wires changed is timed in both modes
       at both corners, and flat timing runs before sign-off.
     - ``make eco-touched`` on every rewired net, and ``make
       flat-timing-eco``

Power revision (release 1.4)
----------------------------

One reading worked the power revision through the plan, release 1.3's run
records, the bench and the sign-off configurations, and gave P1 to P5.

.. list-table::
   :header-rows: 1
   :widths: 6 36 10 26 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - A clock gate's enable tied to 1 gives the same port logs in every run,
       so no bench run can catch that mutant, and the bench is locked. The
       top's own mutant check already fails its bar with its proofs cut at
       20 s of CPU.
     - high
     - The top's mutant item stays on its ``tool:`` row. Each RTL lever gets
       mutants of its own on the lines that it changed, and each one that no
       run catches is proved equal at the ports of its module by the
       project's sequential comparison, or listed as a survivor with its
       cause. The bank's mutant bar stays a release bar.
     - ``make lever-mutants``, and the bank's sign-off
   * - P2
     - At release 1.3's commit, ``rtl/`` is release 1.1's RTL, so taken alone
       it runs the old ECC log rule under the locked bench, and the ``ecc``
       run parts at cycle 3052. The bench's log holds no APB3 answer, so a
       register read one ``pclk`` cycle late passes.
     - high
     - The reference is the commit's ``rtl/`` with its ``eco/rtl.patch``. All
       twelve runs are compared whole, with an APB3 answer log of the
       comparison's own, and ``scan_out`` between netlists only.
     - ``make compare-release`` and ``make compare-release-netlist``
   * - P3
     - Sign-off adds the bank's own run, at ``u_bank0``, for each instance.
       Stream reads go to banks 0 and 3 and stream writes to banks 1 and 2,
       so a saving on reads counts four times and one on writes in none.
     - medium
     - The bank's power is run at each instance, and the total with each bank
       at its own activity is a target beside sign-off's figure.
     - ``make power-instances`` (run record *power-breakdown-1.3*)
   * - P4
     - The clock tree is built after placement, so a clock lever has nothing
       to measure there, and a power estimate of the top alone holds no bank
       power.
     - medium
     - Clock levers are judged after the tree or at global route with
       propagated clocks, flat timing and the clock limits. Top changes that
       affect the banks' inputs are judged with bank power runs.
     - the candidates' rows in ``runs/runs.csv`` and their run records
   * - P5
     - CI's bench fails only below 750 transfers per kcycle or above 11
       cycles, so a lever that costs a read-hit cycle, or drops the
       throughput to 900, lands and reads as a saving.
     - medium
     - Throughput 1000 and latencies 10 and 11 are goals of the top's
       sign-off, and every candidate's port logs are compared with release
       1.3's before its power is read or recorded.
     - the goals in ``signoff/l2c_top.toml``, and ``make compare-release``

Verification closure (release 1.5)
----------------------------------

One reading worked the verification closure through the requirements,
sign-off's function and lock rules, release 1.4's run records, the bench and
the RTL of the survivors, and gave V1 to V4. The closure was first planned to
reach SIGNOFF PASS at the top with tests, and V4 shows that it cannot.

.. list-table::
   :header-rows: 1
   :widths: 6 36 10 26 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - New stimulus in new runs makes a thirteenth run, which fails the
       design check at both levels, because both use the twelve runs that
       sign-off allows.
     - high
     - New directed cases are appended to the case lists of existing runs.
       ``sustained`` stays as it is, for the power, throughput and latency
       figures, and every changed run is compared with release 1.3's
       function.
     - the design check, and ``make compare-release`` and
       ``compare-release-netlist`` on the changed runs
   * - V2
     - A bench assertion on an internal invariant (a valid that guards its
       data, the crossbar centre's readers) reaches inside the design, which
       sign-off's bench may not, and the routed netlists keep only flop
       names.
     - high
     - Tests check the top's ports only. Internal invariants are settled by
       the project's proofs at a cut.
     - the proofs' run record *mutant-proofs*
   * - V3
     - A proof at the top's ports does not finish (release 1.1's miter of
       the top did not pass reset and the tag sweep in 1,500 s), and a proof
       at the mutated module's own ports fails for the 8 open lever mutants.
     - high
     - A proof counts at any cut that contains the mutated module and every
       reader of its outputs, with the cut's inputs free or held only by
       rules proved at their source. The whole top is used for traces only.
     - ``make lever-mutants``, ``make mutant-proofs`` and the run record
       *mutant-proofs*
   * - V4
     - Survivors 3, 5, 7, 8 and 32 change nothing at the top's ports by a
       reading of the RTL, so tests can add survivor 30 at most, which
       gives 25 of 30 (83%) against the bar of 85%.
     - high
     - The top's mutant item stays on its ``tool:`` row, which names each
       survivor's trace, test or proof at a cut.
     - the row ``l2c_top:mutants`` in ``signoff/pending``, and the run
       records *mutant-traces* and *mutant-proofs*

Two smaller points were taken into the plan. Index 7 of the register
block's read gate is any address outside the register map, so only a read
there after a read of another register shows the fault of the bad-input
trial. ``cC_rd_data`` and ``axi_wdata`` have no reset, so a reset test
follows the specification's statement of each output.

Spare cell base (release 1.6)
-----------------------------

One reading worked the spare cell plan through the requirements, the locked
limits, both levels' flow scripts and floorplan checks, release 1.5's run
records, sign-off's rules and the kit's Liberty and LEF, and gave S1 to S5.

.. list-table::
   :header-rows: 1
   :widths: 6 36 10 26 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The spares were inserted after detailed placement, but both levels
       stitch their chains in the hook after global placement, two steps
       earlier. A bank's 48 spare flops would sit on no chain with floating
       scan inputs, and the layout check, the top's chain check and the scan
       shift target would all fail.
     - high
     - The groups are created in the hook after the first global placement,
       ahead of the stitch, and fixed. Spare logic and ties carry dont_touch,
       and the flops and clock gates do not, because the tree builder stops
       on a dont_touch sink. No chain ends on a spare flop.
     - ``make scan-shift-bank`` and ``scan-shift-top`` with the spare flops
       counted, and the chain items of ``make check-floorplan``, runs
       bank-s6 (record *spares-layout*) and release-1.6 and top-s14 (record *spares-layout*) and release-1.6
   * - S2
     - Groups were kept out of the macro corridors, so only the bank's west
       strip was covered. The tag corridor holds the way compare and
       next-state logic along the 784 um column, and the data macros' capture
       registers stand in front of their pins up to about 1,230 um east, 790
       to 850 um from the nearest group against a bound of 150 um.
     - high
     - Five full groups stand along the middle of the tag corridor, and each
       data corridor takes four reduced sets (two flops, their clock gate, a
       mux, two NAND2, a diode and two ties), as many as the bound needs.
     - the largest distance from a logic cell to a complete group, measured
       on the routed bank, run bank-s6 (record *spares-layout*) and release-1.6
   * - S3
     - On a square grid of pitch 150 um the centre of a square is exactly
       150 um from four points, so a group legalized off its point, or moved
       off a congested bin, breaks the bound.
     - medium
     - A staggered grid of covering radius 130 um, with the distance measured
       to the groups' placed cells, which leaves 20 um.
     - the largest distance on both routed levels, runs
       bank-s6 (record *spares-layout*) and release-1.6 and top-s14 (record *spares-layout*) and release-1.6,
       and the distance measurement failing on a layout with groups removed,
       run spare-report-trial
   * - S4
     - The floorplan check holds the placed bank to 61 to 63% and counts
       every cell but fill. About 6,700 um2 of spares would raise the bank
       from 62.05% to about 63.3%, and CI would fail.
     - medium
     - The check counts the spare cells apart, holds the design's cells to
       the range and prints the total with spares.
     - ``make check-floorplan`` in CI, seen failing once on a bad input after
       the change, run spare-report-trial
   * - S5
     - The extra group beside the APB3 register block was on ``clk_core``.
       Moving its gate to the ``pclk`` tree on metal puts ``pclk`` flops in a
       ``clk_core`` stretch of a chain with no lockup latch, where shift hold
       missed by 2.9 ns at an earlier top layout.
     - medium
     - A group takes the clock of the domain that holds most flops within
       60 um of its point, so the groups in the ``pclk`` logic are clocked
       from ``pclk`` and stitched in the ``pclk`` stretch behind its lockup.
     - ``make scan-shift-top``, and shift-mode hold at both corners in the
       top's sign-off, run top-s14 (record *spares-layout*) and release-1.6

Smaller points were also taken into the plan. A full group is 301 um2 by the
Liberty's areas, and its four tie cells drive at most 8 pins each, which keeps
the constant nets within the fanout limit that sign-off's electrical check
holds. The staggered grid needs fewer points than a square one of the same
bound. The ordering point's extra group keeps clear of the clock root at the
die centre. Sign-off needs no listing for spare cells, and a listing that
matches nothing fails. One diode in each group lets a rerouted net be repaired
on metal alone.

Open items and weaknesses
-------------------------

The items below stand at release 1.8. Open items are listed with their
figures in ``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - item
     - kind
     - state
   * - flat clock skew
     - closed (release 1.8)
     - 0.529 ns at the slow corner and 0.265 ns at the fast corner against
       0.8 ns (run top-b5). Each tap's chain and each gate's feed are set
       from the timed clock after the tree and again on the routed layout,
       against the banks' mean register arrival (run record
       *clock-balance-layout*). The balance sets each group's mean arrival
       only, and the spread of the tree below a tap or a gate stays as the
       tree builder leaves it.
   * - top setup margin
     - weakness
     - The top's setup is +0.029 ns in sign-off and +0.078 ns in flat timing
       (run top-b5), against +0.204 ns at release 1.7, since the balanced
       taps no longer capture late. The worst path runs from a crossbar
       output register to bank 2's input through size-1 gates on wires of
       about 1,300 um. The repair on the routed layout works to 0.1 ns and
       stopped at +0.078 ns by its own timing, and sign-off's extraction
       reads those nets 2 to 5% heavier than the router's.
   * - spare gate enable tied high
     - weakness (release 1.6)
     - The plan tied the spare gates' functional enable low. Sign-off's timer
       then leaves the spare flops unclocked in both modes, even where the
       test enable is high, and the scan inputs behind them unconstrained. The
       enable is tied high, so the spare flops clock in every cycle and hold
       their tied-low data, which costs about 1.06 mW a bank at the
       sustained workload and makes them clock sinks in the functional mode.
   * - spare budget and reach
     - weakness (release 1.6)
     - The edges of the band, the spine and the bank's strip need 64 groups
       more than the area alone, so the spares take 3.4% of the top's placed
       cell area and 3.8% of the bank's, against the plan's 2%. The top's
       worst logic cell, a hold buffer at the east die edge, is 149.0 um from
       its nearest complete group at release 1.8 (148.5 um at release 1.7).
   * - top mutant bar
     - open
     - 25 of 30 caught at release 1.5, 26 needed, with 2 proved equivalent.
       The check's own proofs stop at a 20 s CPU limit. Survivor 32 is caught
       by ``peer_e_fill_entries``. No trace of the other five reaches a port
       of the top in 16 runs. Survivor 5 is proved equal at its bank's
       outbound queue, survivor 30 there too after release 1.5 under the rule
       that a bank never pushes into a full queue, proved at the bank, and
       survivor 7 at its cluster port under a rule on the error flag of a
       line's beats that is not proved at its sources. Survivors 3 and 8
       differ at every cut tried (run records *mutant-traces* and
       *mutant-proofs*).
   * - lever proofs at cuts
     - open
     - ``make lever-mutants`` judges at cuts of the top whatever differs at
       its own module's ports. Its base takes the pseudo-LRU forwarding, which
       is a change of function after the levers. At release 1.8 (run
       release-1.8), as at release 1.6 and after release 1.7, 32 of 60
       mutants are caught by a bench run and 24 proved equal. The crossbar centre's release 1.3
       difference is proved harmless at its cut, and the banks are proved to
       answer nothing in reset. The ordering point against its release 1.3
       form under that rule is undecided at the cut that compares
       ``op_state`` only for a ``FILL``, and so are m118 and m119. m50 and m54
       need a rule of the ordering point that no job states (run record
       *mutant-proofs*).
   * - SRAM power in sign-off
     - weakness
     - Sign-off prices each SRAM from its enables' duties, weighed as if
       independent, which counts about half of the reads that a simulation of
       the window counts. Priced at the simulated enable states, the bank's
       SRAMs draw 2.5 times sign-off's figure, in release 1.3 as in release
       1.4 (run record *power-levers*). The saving of the snoop read lever is
       5.9 mW a bank by sign-off and 7.5 mW by that estimate.
   * - gate-level bench timescale
     - closed after release 1.4
     - The kit's cell models set a time scale of 1 ns / 10 ps, which every file
       read after them takes in the four-state simulator, so the gate-level
       bench ran ``clk_core`` at 6.66 ns and rounded the flops' 1 ps output
       delay to 0. The ECO top's gate-level bench of release 1.3 ran with the
       rounded values. Every gate-level script now writes its copies of the
       models at 1 ns / 1 ps, and fails a run whose measured clock period or
       1 ps delay shows another scale (run record *gate-timescale*).
   * - ECO judged on estimates
     - weakness (release 1.3)
     - The stage judges each attempt on its global routes with the extraction
       rules' estimate, which read 0.22 ns worse than the routed and
       extracted result for the shipped ECO (+0.184 against +0.406 ns). The
       repair on the global routes works to a margin of 0.35 ns in place of
       the capacitance factor, which the estimate does not take.
   * - hold margins
     - weakness
     - At release 1.8 the bank's hold is +0.053 ns and the top's +0.074 ns in
       sign-off, and the flat fast hold +0.049 ns in both modes (run top-b5).
       The top's repair on the routed layout pads every narrowly met hold
       endpoint once any endpoint fails, which added 1,042 hold buffers for
       172 endpoints up to 0.030 ns short.
   * - bank reset minimum
     - weakness
     - The RTL does not need the stated 100 ns. A shorter reset is caught
       only by the testbench's own measurement.
   * - top views through the banks
     - weakness
     - The top's views time the banks through the bank's flow views, as
       sign-off does. Built with the bank's hand-off views they differ by
       0.028 ns at most, and the functional resets by 1.865 ns, where
       sign-off is the more pessimistic (run record *views-modes*).
   * - pseudo-LRU hold case
     - weakness (release 1.7)
     - ``plru_held_fill`` sweeps a snoop's tag-write hold across the
       ``FILL`` in 15 rounds, and with the present timing only round 7 puts
       the hold on the ``FILL`` with the miss one cycle behind it. The bench
       checks the victim at the ports only, so a change of timing that moved
       the hold off every round would leave the case passing without that
       coverage.
   * - gated pseudo-LRU flops at a random start
     - weakness (release 1.7)
     - The pseudo-LRU bits are clocked by gated clocks, and in simulation
       their asynchronous reset acts only on a falling edge of the reset. In
       the random-start run the reset starts low, so sets not yet updated keep
       their random start bits, which no port log showed. The layout resets
       them on the level.
   * - survivor 26 in the bank
     - weakness
     - That the bank never pushes into a full outbound queue rests on the
       ready reservation and the bank port rules, which no proof covers.
   * - flat clock at the fast corner
     - measured after release 1.4
     - On release 1.4's layouts the flat insertion is 1.686 ns and the skew
       0.301 ns at the fast corner, against 3.947 and 0.710 ns at the slow
       one (run record *gate-timescale*).
