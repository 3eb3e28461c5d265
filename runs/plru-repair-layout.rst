plru-repair-layout: both levels laid out again after the pseudo-LRU repair
==========================================================================

The pseudo-LRU repair (design review R20) changes two files of the bank's RTL,
so the bank master was laid out again from release 1.6's floorplan, outline,
macro places, pins and settings, and the top again with the new bank's views.
Every run below was made in the working tree on 8 threads; the bank's flow took
100 s and the top's 4 to 5 minutes. Each layout was judged by sign-off (the
whole run, or ``--only slack,electrical`` between layouts) and by ``make
flat-timing``.

Before and after
----------------

========  ==================================================  ==============================================
run       change                                              result
========  ==================================================  ==============================================
bank-r1   repaired RTL, release 1.6's settings                sign-off: setup +0.656 ns, hold +0.028 ns,
                                                              19.76 mW; every check but ``mutants`` (25 of
                                                              30, bar 85%) and ``record`` passes; chains of
                                                              466 to 469 flops fail the floorplan check
top-r1    release 1.6's settings, bank-r1's views             sign-off setup -0.080 ns (2 endpoints); flat
                                                              setup -0.142 ns, fast hold +0.029 ns, skew
                                                              0.829 ns slow
top-r2    scan inputs 0.4 ns tighter in the flow's            flat setup +0.245 ns, but hold -0.053 ns slow
          constraints, every stage                            and -0.073 ns fast, skew 0.989 ns; not kept
top-r3    top-r1's stages, then a repair on the extracted     sign-off slack passes; flat setup +0.098 ns,
          routed layout with the scan input margin there      fast hold +0.029 ns, skew 0.829 ns slow
          only (``flow/common/route_repair.tcl``)
bank-r2   chains cut ahead of a linked unit that would        chains of 467 and 468 flops; flow setup
          overshoot their share                               +0.525 ns, hold +0.073 ns; sign-off below
top-r4    top-r3's settings, bank-r2's views                  flat setup +0.206 ns, fast hold +0.038 ns
                                                              (shift +0.010 ns), skew 0.893 ns slow;
                                                              sign-off below
========  ==================================================  ==============================================

bank-r2 and top-r4 are the layouts of release 1.7.

Bank
----

The bank's flow is unchanged, and the repair adds two set compares and the
point-away steps on the read of the bits, all fed from flops. The new layout
(bank-r1, DEF md5 ``fbf98a70...``) reads setup +0.656 ns in sign-off against
+0.153 ns at release 1.6, since placement changed as a whole. Global route
ended with 43 tracks of overflow (105 at release 1.6), and the router with no
violation.

Sign-off's mutant draw follows the RTL's lines, so it changed with the two
files. It caught 25 of 30 (83%). Two survivors sat in the tree update itself:
bit 2 written inverted (21), and bit 1 also written by an update of way 2 or
3 (94, a control mutant). Each is in one set only, and the existing pseudo-LRU
cases leave them unseen, because an odd number of left-half updates turns
survivor 21's bit back, and survivor 94 leaves the tree right after the four
fills. ``plru_every_set`` now ends with eight passes of one set a range, which
read ways 3, 0 and 1 and then evict ways 2 and 0. A copy with either mutant in
any one of the 64 sets fails them, in both simulators.

::

    bank-r1  FAIL  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught
             note: survivor 21 (all): rtl/bank/l2c_bank_plru.sv:61: bit 2 of the value after
                   'end else if (update_valid && update_set == 6'(set)) begin' inverted
             note: survivor 94 (control): rtl/bank/l2c_bank_plru.sv:64: update_way[1] stuck at 0 as the
                   condition of 'bits_q[set][2] <= ~update_way[0];'

Top
---

The top's flow is deterministic, but the bank's new views changed its timing
from the first placement on, and top-r1 came out with a different layout. Its
sign-off missed setup on two endpoints:

::

    top-r1   FAIL  slack   setup/func/slow_1p08V_125C: -0.080064 ns, u_port0.g_copy[1].u_copy.read_pointer_q[0]
                           to u_port0.rd_data_q[169]; 2 of 22019 endpoints miss
    flat     func slow setup: u_bank1/u_outbound.g_entry[2].data_q[241]/SCD -0.142 ns (from scan_in[15])
             func slow setup: u_port0.rd_data_q[169]/D -0.128 ns

The flow's own timing of the routed top read +0.259 ns on the first path. Its
last gates are an a22oi_1 and two inverters of size 1 on long wires (0.70,
1.36 and 0.82 ns), and sign-off extracts the routed layout and scales its
capacitance by 1.12 at the slow corner, where the flow's last repair worked on
estimates. The second path runs from the south pin scan_in[15] over about
1,950 um to bank1's chain head. The bank's view gives the chain head's setup
arc 0.3 ns more kindly than flat timing, as it did for the chain ends that the
flow's constraints already time 0.4 ns tighter at the scan outputs.

top-r2 gave the scan inputs the same 0.4 ns in the flow's constraints. Setup
passed flat, but every stage changed: the clock tree came out with 0.989 ns of
flat skew, and hold missed by up to 0.073 ns. It was not kept.

top-r3 keeps top-r1's stages (its global route database has top-r1's MD5) and
adds a repair after detailed routing. The hook extracts the routed layout with
the kit's rules, scales each corner's capacitance as the views do, reads the
constraints again with the scan input margin, and repairs. Its log:

::

    route repair: before
    worst slack max -0.493
    worst slack min 0.047
    Resized 10 instances: 10 up
    route repair: 20 nets changed, 20 of them lose their wires
    route repair: after
    worst slack max 0.097
    worst slack min 0.048

Without the scan input margin the same hook on top-r1's routed database read
-0.129 ns, equal to flat timing's -0.128 ns on that path, which shows that the
scaled extraction is the one that sign-off and flat timing see. A hold repair
with hold already met padded 740 narrow endpoints with 461 buffers there, so
the hook repairs hold only where it fails.

========================  ==========  ==========  ==========
figure                    top-r1      top-r2      top-r3
========================  ==========  ==========  ==========
sign-off setup, slow      -0.080 ns               passes
flat setup, slow          -0.142 ns   +0.245 ns   +0.098 ns
flat hold, fast           +0.029 ns   -0.073 ns   +0.029 ns
flat skew, slow           0.829 ns    0.989 ns    0.829 ns
flat insertion, slow      4.139 ns    4.287 ns    4.139 ns
========================  ==========  ==========  ==========

Scan chains
-----------

bank-r1's chains held 469, 466, 468, 467, 468, 467, 468 and 467 flops, and the
floorplan check, which allows a spread of 2, failed::

    FAIL chain lengths 469 466 468 467 468 467 468 467

The stitch keeps a flop ahead of the flop that it alone feeds, and cuts the
chains only between such linked units. It started a new chain once a chain
had reached its share, so a unit of three flops at a boundary took chain 0 to
469. The cut now also comes ahead of a linked unit that would take the chain
further past its share than it falls short without it. Single flops are cut as
before. bank-r2 has chains of 467 and 468, and the top's stay at 1,334 and
1,335. The new stitch changed the bank's netlist after the first placement, so
bank-r2 is a new layout, and top-r4 a new layout of the top.

Flat skew
---------

The slow corner's skew is 0.893 ns in top-r4 against 0.8 (0.803 ns at release
1.6, 0.829 ns in top-r1 and top-r3), and stays open under ``flat_timing``. By
unit, the sinks' mean arrivals are 3.68 ns in the banks, 3.82 ns in the
memory interface and cluster ports, and 3.95 ns in the ordering point, whose
gated registers come last (4.314 ns). The earliest are the register block's read
data flops at 3.420 ns. The ordering point hangs on the centre tap, whose delay chain
has 11 stages sized at the flow's estimate of 0.12 ns a stage. Its routed
stages take 0.094 to 0.199 ns at the slow corner, 1.546 ns in all against
1.32, and the stages whose nets also drive the gate feeds' branch buffers (7 to
11) take 0.124 to 0.199 ns. In top-r3 the ends were spare flops
(3.310 and 4.139 ns), and the design's own sinks spanned 0.672 ns. The three
attempts of release 1.6 on the skew are in the run record *spares-layout*;
none was repeated here.

Sign-off of the release layouts
-------------------------------

bank-r2 gives SIGNOFF PASS in a whole run, with the mutant bar met by the new
checks of ``plru_every_set`` (survivors 0, 4, 24 and 26 remain, 26 of 30 and
18 of 20 in the control draw). top-r4 was judged with that bank run in place
by the checks that give figures, and by clocks, IR drop, LVS and levels;
``make signoff`` in the release runs judges the rest.

::

    bank-r2  SIGNOFF PASS l2c_bank: 28 passed
             setup_slack_ns=0.515964 hold_slack_ns=0.053208 power_mw=20.095
    top-r4   PASS  slack 48 of 48, clocks 16 of 16, ir 2 of 2, lvs 10 of 10, levels 1 of 1
             setup_slack_ns=0.20384 hold_slack_ns=0.043456 power_mw=141.97
             note: each l2c_bank counts with the 20.1 mW of its own run

=========================  ===============  ===============  ===============
figure                     release 1.6      bank-r2          top-r4
=========================  ===============  ===============  ===============
setup, slow corner         +0.153 / +0.113  +0.516 ns        +0.204 ns
hold, every corner         +0.033 / +0.077  +0.053 ns        +0.043 ns
power, sign-off's figure   19.43 / 137.86   20.10 mW         141.97 mW
cell area                  0.356 / 1.348    0.361 mm2        1.366 mm2
=========================  ===============  ===============  ===============

The top's 24,000 um2 more cell area against top-r3, and its 4.1 mW more power
than release 1.6, come from the new layout as a whole. It has 81,214 cells
against 77,780 in top-r3, 873 of them hold buffers that the routed repair added
where the extraction at sign-off's scale read hold 4 ps short on 13 endpoints.
At a hold margin of 0 or more the router's repair also pads every endpoint that
meets hold narrowly, and a margin under 0 leaves that out but lets hold fail by
that much.

Not checked
-----------

* top-r2 was judged by flat timing only.
* top-r3's DRC and LVS: its whole run used bank-r1's failing run, so the top
  checked the bank's SRAMs flat and LVS found no judged bank.
* top-r4's DRC, design, bench function, mutants and gate-level checks in the
  working tree; the release runs judge them (run record *release-1.7*).
