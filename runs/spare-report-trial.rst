spare-report-trial: the spare cell report and the floorplan checks with spares
==============================================================================

Release 1.6 places spare cell groups in both levels. ``scripts/spare_report.py``
reads a level's placed or routed DEF and lists its groups by kind and its spare
cells by cell with their Liberty area. It gives the utilization with and without
the spares, and the largest distance from a logic cell to a complete group. The
floorplan checks of both levels now count the spare cells apart from the
design's own. ``make spare-report`` reports both routed levels, and
``make spare-inventory`` also writes ``build/views/spares/l2c_bank_spares.csv``
and ``l2c_top_spares.csv``, which list every spare cell with its place, group,
tied pins and clock.

These runs were made from the working tree on top of ``5a21b93``. They read
release 1.5's routed DEFs, copies of release 1.5 with hand-made spare groups,
and the newest layouts of the flow with spare groups, copied into
``build/spares-flow``. The hand-made groups were added by a router script kept
in the build folder (``build/spares-trial``) and are not part of the project.
Every router session was held to four threads.

Checks of the report
--------------------

A group is complete when it holds every role of its kind. Groups of kinds ``g``,
``c`` and ``e`` serve every logic cell. A reduced set (kind ``r``) serves only
the cells in its own data corridor, which is the gap under a data macro of the
column, found from the macros' places in the DEF. The distance from a cell to a
group is the Manhattan distance from the cell's centre to the centre of the
group's farthest cell.

=======================  ===============================================================
Check                    Fails when
=======================  ===============================================================
spares found             no instance name starts with ``spare_``
spare names              a spare is not named ``spare_<kind><3 digits>_<role>``, or its
                         role is not one of its kind's
Liberty views            a standard cell of the layout is missing from the Liberty file
spares placed            a spare is unplaced (a spare that is not FIXED is only counted)
groups complete          a role is missing or has another cell
tie nets                 a tie net has more than 8 loads, reaches a pin of logic or of
                         another group, or is not named after its tie cell
spare inputs tied        an input other than SCE, SCD and CLK of a flop, SCE and CLK of
                         the clock gate and the diode's A is not on a tie net of its
                         own group
spare clocks             a clock gate's CLK does not trace back to a port through
                         buffers, inverters and clock gates, or a flop's CLK is not on
                         its own gate's output
logic cells placed       a logic cell is unplaced, or there is none
distance                 a logic cell is farther than 150 um (``SPARE_BOUND``) from
                         every complete group
=======================  ===============================================================

Logic cells are the standard cells other than spares, fill and decap cells,
taps, antenna diodes and the clock tree's own buffers and inverters. The free
area is that of each level's own floorplan check: the core outside the macros
for the bank, and the band and spine for the top.

The flow's layouts
------------------

================================  ===========  ===========  ===========  ===========
Figure                            bank placed  bank routed  top placed   top routed
================================  ===========  ===========  ===========  ===========
groups g / c / e / r              24/5/1/16    24/5/1/16    130/0/2/0    130/0/2/0
spare cells                       714          714          2,508        2,508
spare area, Liberty (um2)         12,403       12,403       39,757       39,757
design utilization                62.0%        65.6%        52.3%        58.5%
spare utilization                 2.4%         2.4%         1.8%         1.8%
total utilization                 64.4%        67.9%        54.1%        60.3%
logic cells measured              13,732       14,188       67,508       72,269
clock tree cells left out         0            611          0            2,643
largest distance (um)             145.6        145.6        147.8        148.5
clocked spares, clk_core / pclk   138 / 0      138 / 0      390 / 6      390 / 6
report                            FAIL         FAIL         FAIL         FAIL
================================  ===========  ===========  ===========  ===========

The worst routed cells are ``rebuffer4772`` at the bank (145.6 um to
``spare_g002``) and ``hold42739`` on the top's east edge (148.5 um to
``spare_g033``). The top's previous routing, with the same groups, came to
149.7 um there, so the east end of the band keeps little of the bound. The six
pclk spares are those of ``spare_g000`` and ``spare_g067`` in the south spine.
The group beside ``u_regs`` (``spare_e000``) is clocked from ``clk_core``, as
114 of that unit's 180 flops are.

Names, roles, placement, clocks and distance passed at both levels. Two checks
failed on every group, so no inventory was written from these layouts::

    FAIL tie nets: 152 tie nets, each to have at most 8 pins (its tie cell's output included)
      within its group, 106 faults
        spare_c000_hi0 has 9 pins (8 loads)
    FAIL spare inputs tied: 1002 inputs on their group's tie nets, 46 faults
        spare_c000_diode/A on no net

The flow puts 8 loads on each of the ``hi0``, ``lo0`` and ``lo1`` nets, within
IHP's fanout limit, and leaves every antenna diode's input open, as the plan
has it. The rule was then changed to count loads and to leave the diode open,
and the tie nets were renamed ``<tie cell>_net``, because a net named as its
cell stopped sign-off's netlist reader. The report passes on the final layouts
of both levels (run release-1.6).

Floorplan checks
----------------

On the flow's placed bank (``3_place.odb``) the check without this change
counted the spares as design cells and failed. It now holds the design's cells
to 61 to 63% and prints the spares apart::

    before:  FAIL utilization outside macros 64.4% (from 61 to 63%)
    after:   utilization outside macros: design 62.0%, spares 2.4% (714 cells, 12403 um2), total 64.4%
             PASS design utilization outside macros 62.0% without the spares (from 61 to 63%)
             PASS 3740 of 3740 scan flops on the chains
             PASS 92 of 92 spare flops among them

The top's check on the flow's placed top passed before and after, with 54.1%
before and 52.3% without the spares after. Its chain item now names the spare
flops (``10674 flops on the top's chains, 264 of 264 spare flops among them``).
``--max-utilization`` sets another limit for a trial.

Checks seen to fail
-------------------

The report on release 1.5's routed DEFs (``/var/cache/rel15-build``), bank and
top alike::

    FAIL spares found: 0 spare cells in 0 groups
    FAIL distance to a complete group: no complete group to measure from
    spare_report: FAIL, 2 checks failed: spares found, distance to a complete group

The report on a copy of the flow's routed bank without groups ``g005``,
``g006`` and ``g009`` and without ``spare_c002_xor``::

    FAIL groups complete: 42 of 43 groups hold every role, 1 fault
        spare_c002 (no xor)
    FAIL distance to a complete group: worst _09786_ (sg13g2_a22oi_1) at (229.44, 546.21) um,
      205.4 um to spare_g018, bound 150 um, 856 cells beyond it

A copy of a hand-made layout with one fault of each other kind failed each
check, exit 1::

    FAIL spare names: 901 of 902 spare cells named by group and role, 1 fault
        spare_g002_buffer
    FAIL spares placed: 901 of 902 placed, 0 not FIXED, 1 fault
    FAIL tie nets: ... 4 faults
        spare_g003_lo0 reaches spare_g004
        spare_g007_lo1 reaches _06873_/B1
    FAIL spare inputs tied: 1322 inputs on their group's tie nets, 1 fault
    FAIL spare clocks: 173 on clk_core, 1 fault
        spare_g008_flop1/CLK is not on spare_g008_gate/GCLK

The top without the bank's LEF failed ``views`` (``no LEF view of l2c_bank``),
the bank with an SRAM's Liberty in place of the cells' failed ``Liberty views``
and ``spare clocks``, and the flow's bank with ``rebuffer4772`` unplaced failed
``logic cells placed``. ``make spare-report`` without routed layouts in
``build`` failed on both levels::

    spare-report: FAIL l2c_bank, missing .../build/l2c_bank/final/l2c_bank.def
    spare-report: FAIL l2c_top, missing .../build/l2c_top/final/l2c_top.def

The bank's floorplan check failed on the flow's placed bank with
``UTILIZATION_RANGE="63 65"``, which the total meets and the design does not,
and on a hand-made copy with one group's flops taken off their chain::

    FAIL design utilization outside macros 62.0% without the spares (from 63 to 65%)
    FAIL 3762 of 3764 scan flops on the chains
    FAIL 114 of 116 spare flops among them
    FAIL chain lengths 472 472 470 470 470 468 470 470

The top's check failed on the flow's placed top with ``--max-utilization 52``,
and on a hand-made copy with one group's flops taken off their chain::

    FAIL utilization: 52.3 % of the band and spine without the spares (1169312 of 2235098 um2), limit 52 %
    FAIL flops on chains: 10822 flops on the top's chains, 412 of 414 spare flops among them,
      2 left off, such as spare_g100_flop0

Not checked
-----------

The flow's targets ``l2c_bank-check`` and ``l2c_top-check`` and
``make spare-report`` ran on copies outside ``build/l2c_bank`` and
``build/l2c_top`` (``FLOW_BUILD`` and the ``SPARE_*`` variables), because this
tree holds no layout of its own. ``make check-floorplan`` itself was not run. The
inventory's clock column was compared with the domain of ``u_regs``'s flops only.
The routed DEFs of the hand-made copies keep their old wires after the
legalizer moved cells, so they served the report alone.
