Tapaculo-L2C integration
========================

You place Tapaculo-L2C in the chip as one hard block, ``l2c_top``, with its four
banks and 28 SRAM macros inside. The block sits between two processor
clusters, which meet it on its west and east edges, and has the memory
controller to its north and the system bus to its south. The ports and
registers are given in the Tapaculo-L2C interface document.

The block is not signed off. In the release runs of release 1.8 the bank's
layout (run bank-r2) gives SIGNOFF PASS, and the top's (run top-b5) passes
every sign-off check but its mutant bar. One of the project's own checks is
open too, the mutants of the power levers. They are listed under What was not
checked. Unless a figure names another run, it comes from sign-off of bank-r2
and top-b5, or from the flat timing of top-b5 with bank-r2, which the release
runs rebuilt bit for bit (run record *release-1.8*). A figure marked open has
not been recorded.

Outline and pins
----------------

The die is 2922.72 x 2300 um (6.722 mm2), and its rows fill 2.88 to
2919.84 um in x and 3.78 to 2294.46 um in y. The banks, each 1241.44 x 870 um,
stand in the four quadrants about 20 um from the die edges. Between them run a
horizontal band of 521.64 um (y = 888.3 to 1409.94 um) and a vertical spine of
399.52 um (x = 1261.6 to 1661.12 um), which hold the top's own logic.

Every signal pin lies on the die edge at the end of the band or the spine
that faces its partner. Pins keep 6 um from the ends of their segment. The
west and east edges carry pins on Metal3 and Metal5, and the north and south
edges on Metal2 and Metal4.

.. list-table:: Pin groups
   :header-rows: 1
   :widths: 22 28 10 24 16

   * - interface
     - ports
     - edge
     - span (um)
     - pins
   * - cluster 0
     - ``c0_*``
     - west
     - y = 894.3 to 1403.94
     - 570
   * - cluster 1
     - ``c1_*``
     - east
     - y = 894.3 to 1403.94
     - 570
   * - AXI4 memory port
     - ``axi_*``, ``axi_phase`` among them
     - north
     - x = 1267.6 to 1655.12
     - 601
   * - APB3, test and resets
     - ``apb_*``, ``pclk``, ``rst_core_n``, ``rst_apb_n``, ``scan_*``
     - south
     - x = 1267.6 to 1655.12
     - 164
   * - core clock
     - ``clk_core``
     - south
     - x = 9.6, on Metal4, 0 to 1 um above the edge
     - 1

``clk_core`` sits at the southwest corner, beside the chip's clock pad. The
pin placer chooses the order of the pins within each span, and you take their
exact positions from the LEF view of the release run.

Supply
------

The block has one supply domain, ``VDD`` and ``VSS`` at a nominal 1.2 V, and
you connect it on TopMetal2. The top's TopMetal2 straps run horizontally from
the west die edge to the east one, over the banks, and end in the block's
supply pins at both edges. Each strap is 10 um wide, with one ``VDD`` and one
``VSS`` strap every 40 um. Below them the top's Metal1 rails join TopMetal1
straps of 2.2 um, a pair every 75.6 um. Each bank's supply pins are its own
TopMetal1 straps, which the TopMetal2 straps join from above. Signals route on
Metal1 to TopMetal1 and TopMetal2 carries the straps, so no layer over the
block is free for your own wiring.

The static IR drop is shared between the levels. Each bank may lose 1.5% of
the supply and the top 1.5% (18 mV each at 1.2 V), which keeps their sum
within 3% on each rail. Each level is analysed with its own supply pins taken
as ideal. The drop of your grid up to the TopMetal2 pins therefore comes on
top of these shares.

.. list-table:: Static IR drop, worst rail
   :header-rows: 1
   :widths: 30 20 25 25

   * - level
     - share
     - measured
     - run
   * - ``l2c_bank``
     - 1.5%
     - 0.108% (1.3 mV)
     - bank-r2
   * - ``l2c_top``
     - 1.5%
     - 0.267% (3.2 mV)
     - top-b5
   * - your grid to the TopMetal2 pins
     - open
     - 
     - 

Clocks
------

``clk_core`` runs at 150 MHz and ``pclk`` at 50 MHz, and the two are
asynchronous. ``clk_core`` enters at the southwest corner and runs in a trunk
up the west margin and along the band to an H-tree at the die centre, which
feeds the four banks and the top's own registers. ``pclk`` enters on the south
edge of the spine and clocks the APB3 slave only.

The port budgets below count from the register whose clock arrival is nearest
the mean arrival of the top's own registers on the same clock. You should
therefore balance the cluster links' registers and the memory controller's
AXI4 registers to that mean arrival, not to the insertion delay. The registers
behind the ports are held close to the mean, as the table shows.

.. list-table:: clk_core tree, slow corner, functional mode
   :header-rows: 1
   :widths: 44 18 14 24

   * - figure
     - measured
     - limit
     - run
   * - insertion delay over both levels (latest sink)
     - 3.902 ns
     - 5.1 ns
     - top-b5, flat timing
   * - skew over both levels
     - 0.529 ns
     - 0.8 ns
     - top-b5, flat timing
   * - mean arrival over both levels
     - 3.603 ns
     -
     - top-b5, flat timing
   * - mean arrival of the top's registers
     - 3.563 ns
     -
     - top-b5, sign-off
   * - registers behind the ports, from the mean arrival
     - 0.163 ns (shift mode 0.220 ns)
     - 0.5 ns (1.2 ns)
     - top-b5, sign-off
   * - mean arrival at the fast and typical corners
     - 1.526 and 2.257 ns
     -
     - top-b5, sign-off
   * - ``pclk`` mean arrival, slow, typical and fast
     - 0.438, 0.276 and 0.187 ns
     -
     - top-b5, sign-off
   * - insertion delay and skew over both levels at the fast corner
     - 1.700 and 0.265 ns
     - 5.1 and 0.8 ns
     - top-b5, flat timing

The flat figures take each sink midway between its early and late arrival
with the 5% derates, which spread the sinks from 3.204 ns early to 4.097 ns
late. The earliest sinks are the cluster port's line assembly registers
(3.372 ns) and the latest spare flops on the taps (3.902 ns). The top's flow
brings each of its taps and gated groups to the banks' mean register arrival,
so no group of the top's registers stands apart from the banks.

Memory clock phase
~~~~~~~~~~~~~~~~~~

The AXI4 port belongs to a 75 MHz memory clock, but the block times it on
``clk_core``. The memory clock must be ``clk_core`` divided by two, with its
rising edges on rising edges of ``clk_core``. You tell the block the phase on
the input ``axi_phase``, which must be high in every ``clk_core`` cycle that
ends on a rising edge of the memory clock, so in every second cycle. The block
changes its AXI4 outputs and samples its AXI4 inputs only at those edges, and
the memory controller must change its outputs only at the same edges.

``axi_phase`` is timed as an AXI4 input with the same budget. The AXI4 paths
have no multicycle exception, so the controller's side of every AXI4 path,
``axi_phase`` included, must meet its 3.3 ns within one ``clk_core`` period.

Resets
------

Both resets are active low, asserted asynchronously and released through
synchronizers inside the block. Neither needs the other, so you can assert
them in either order or together. ``rst_core_n`` must also reset the far ends
of both cluster links and the memory controller's AXI4 port, because no
credit, id or write burst may stay open across it.

.. list-table:: Resets
   :header-rows: 1
   :widths: 14 12 40 34

   * - reset
     - minimum
     - clears
     - after the release
   * - ``rst_core_n``
     - 100 ns
     - Everything in ``clk_core``: requests, lines (dirty lines included),
       credits, AXI4 transfers and every register. APB accesses meanwhile
       complete with ``apb_pslverr``.
     - Each bank sweeps its 64 sets to I, about 70 cycles. The initial
       credits start at most 100 ``clk_core`` cycles after the release.
   * - ``rst_apb_n``
     - 100 ns
     - The APB3 slave and its half of the register handshake. The cache,
       its traffic and the registers are untouched.
     - ``apb_pready`` stays low for two more ``pclk`` cycles, and the first
       access then completes normally.

The 100 ns of ``rst_core_n`` cover 15 ``clk_core`` cycles, 7 memory clock
cycles and 5 ``pclk`` cycles. The 100 ns of ``rst_apb_n`` cover 5 ``pclk``
cycles. When both end together, APB accesses complete with ``apb_pslverr``
until the sweep is done. The reset rules in full are in the Tapaculo-L2C
interface document, section Resets.

Scan
----

The block has 40 mux-D scan chains. Chains 8\ *p* to 8\ *p* + 7 run through
bank ``u_bankp`` (*p* = 0 to 3) and chains 32 to 39 through the top's own
logic, on ``scan_in[39:0]`` and ``scan_out[39:0]``. The SRAMs are in no chain,
and their pin registers are.

.. list-table:: Test inputs
   :header-rows: 1
   :widths: 16 14 14 56

   * - input
     - functional
     - shift
     - effect
   * - ``scan_en``
     - 0
     - 1
     - Selects the scan input of every scan flop and drives the test enable
       of every clock gate.
   * - ``scan_mode``
     - 0
     - 1
     - Static. Bypasses every reset synchronizer.

In the shift mode both clock ports carry the same 25 MHz shift clock, and you
must hold both resets high. Both resets are then timed as synchronous inputs
on the shift clock.

Each bank chain holds ``clk_core`` flops only. A top chain that passes between
``clk_core`` and ``pclk`` flops does so through a lockup latch
(``scan_lockup_*``, ``sg13g2_dllrq_1``), which is open while the clock of the
flop before it is low. The next flop takes the bit half a shift period later,
whatever the skew between the two trees, and the latch adds no shift cycle.
Every top chain starts and ends on a ``clk_core`` flop.

.. list-table:: Chain lengths
   :header-rows: 1
   :widths: 30 30 40

   * - chains
     - flops in each
     - source
   * - 0 to 31, banks
     - 467 or 468
     - floorplan check, bank-r2
   * - 32 to 39, top
     - 1,334 or 1,335
     - floorplan check, top-b5

Each bank's chains hold 3,740 flops, 92 of them spare flops, and the top's
chains 10,674, of which 264 are spare flops.

The RTL ties ``scan_out`` to 0, but in the netlist each ``scan_out`` is
driven by the last flop of its chain in every mode, so it changes in the
functional mode too and carries no function there.

Port budgets
------------

The block assumes the budgets below for the time outside it, counted on its
own clock from the reference register described under Clocks. The maximum is
the most that your side may take, and the minimum is the least, which the
block's hold checks assume. In the block's timing every input is driven by
``sg13g2_buf_4``, every output drives 10 fF (20 fF on the AXI4 outputs), and
no net has a fanout over 8.

.. list-table:: Functional mode
   :header-rows: 1
   :widths: 34 14 18 18 16

   * - ports
     - clock
     - input max / min
     - output max / min
     - period
   * - ``c0_*``, ``c1_*``
     - ``clk_core``
     - 2.7 / 0 ns
     - 2.7 / 0 ns
     - 6.666 ns
   * - ``axi_*``, ``axi_phase``
     - ``clk_core``
     - 3.3 / 0 ns
     - 3.3 / 0 ns
     - 6.666 ns
   * - ``apb_*``
     - ``pclk``
     - 10.0 / 0 ns
     - 10.0 / 0 ns
     - 20 ns
   * - ``scan_in``, ``scan_out``
     - ``clk_core``
     - 2.666 / 0 ns
     - 2.666 / 0 ns
     - 6.666 ns
   * - ``scan_en``, ``scan_mode``
     - 
     - held at 0
     - 
     - 
   * - ``rst_core_n``, ``rst_apb_n``
     - 
     - 6.666 ns at most from the pin to the synchronizers, no hold check
     - 
     - 

In the shift mode every port, the resets included, has 16 ns in and out on
a 40 ns period. The clocks carry 0.2 ns of setup and 0.05 ns of hold
uncertainty, and cells and nets are derated by 5% each way. Setup is timed at
the slow corner (1.08 V, 125 C), and hold at the fast corner too.

Views
-----

``make views`` writes the views of each level into ``build/views/<level>/``,
for ``l2c_top`` and ``l2c_bank``. You need the bank's views only to time or
check through the banks flat.

.. list-table::
   :header-rows: 1
   :widths: 26 24 50

   * - view (file)
     - corners or modes
     - step
   * - GDS (``LEVEL.gds``)
     -
     - GDS merge of the chip, chip DRC
   * - LEF abstract (``LEVEL.lef``, pins in ``LEVEL_pins.csv``)
     -
     - floorplan, placement and routing of the chip
   * - Liberty, functional (``LEVEL_func_slow.lib`` and so on)
     - slow (1.08 V, 125 C), typical (1.20 V, 25 C), fast (1.32 V, -40 C,
       the SRAMs at -55 C)
     - timing of the chip's functional mode with the block as one cell
   * - Liberty, shift (``LEVEL_shift_slow.lib`` and so on)
     - slow, typical, fast
     - timing of the chip's scan shift mode with the block as one cell
   * - netlist without physical cells (``LEVEL.v``)
     -
     - gate-level simulation
   * - netlist with physical cells (``LEVEL_physical.v``)
     -
     - chip LVS, and timing with the SPEF files
   * - SPEF (``LEVEL_slow.spef`` and so on)
     - slow, typical, fast (capacitance scaled by 1.12, 1.0 and 0.88)
     - flat timing of the chip with the netlist
   * - SDC (``LEVEL_func.sdc``, ``LEVEL_shift.sdc``)
     - ``func``, ``shift``
     - the block's own clocks, exceptions and port budgets in your timing
   * - kit maps (``build/views/kit_maps``)
     - IHP SG13G2, sky130
     - RTL simulation of the block with either kit's SRAM and clock-gate
       wrappers
   * - sky130 reference netlist (``LEVEL/sky130``)
     - ``sky130_fd_sc_hd`` slow (1.60 V, 100 C), 100 MHz
     - reference for the sky130 part, synthesized only, with estimated
       timing

``build/views/manifest.txt`` lists every file with its checksum and the
commit that built it.

Time the SPEF files with the netlist that keeps the physical cells. The
extracted wires of some nets run through an antenna diode's pin on their way
to a load, and with the netlist that leaves the diodes out those loads lose
their parasitics (three nets into ``u_bank3`` in run top-p36). The SDC files
take the reference register from the port budget procedures of the sign-off
command (``at_mean_arrival``). Your timing tool needs those procedures, or the
port delays must be given against a reference pin of your own.

Timing views
~~~~~~~~~~~~

Each Liberty view holds one mode and one corner, written from that mode's
constraints with its case analysis. Use the functional views for placement,
clock tree, optimization and functional sign-off of the chip, with
``scan_en`` and ``scan_mode`` held at 0. They have no arcs on those two
inputs, and ``rst_core_n`` reaches only the reset synchronizers. Use the
shift views for the chip's scan shift mode, with both test inputs held at 1.
There every input, the resets included, has setup and hold arcs on the shift
clock, so that your hold repair covers the chains and resets across the
block's edge.

In the functional mode, bound each reset from its source to the block's pin
as the block's own constraints do::

    set_max_delay 6.666 -ignore_clock_latency -from RESET_SOURCE -to [get_pins u_l2c/rst_core_n]
    set_false_path -hold -to [get_pins {u_l2c/rst_core_n u_l2c/rst_apb_n}]

The reset pins' functional arcs are taken from a model with ideal clocks, so
with this bound your timing gives the block's own reset slack. A bound that
counts clock latency would need the view's clock insertion added to it.

The top's views time the banks through the bank views that the top's
sign-off reads. Built with the bank's own hand-off views instead, they agree
within 0.028 ns but for the functional resets, which then read 1.865 ns more
slack than sign-off, because sign-off takes the bank's shift-mode reset path
in both modes (run record *views-modes: timing views by mode*).

Every port group of both levels' views agrees with sign-off's port slacks in
both modes, at all three corners, in setup and hold, within 5% of the time
that the budget leaves inside the level (``make views-correlation`` on
bank-r2 and top-b5, run record *release-1.8*).

.. list-table:: Views against sign-off, largest difference in ns
   :header-rows: 1
   :widths: 30 17 17 17 19

   * - level
     - setup, resets
     - setup, other
     - hold, resets (shift)
     - hold, other
   * - ``l2c_bank``, 177 groups
     - 0.014
     - 0.014
     - 0.010
     - 0.011
   * - ``l2c_top``, 129 groups
     - 0.034
     - 0.021
     - 0.005
     - 0.017

Spare cells and metal-only changes
----------------------------------

From release 1.6 both levels carry groups of spare cells, so that you can make a
functional fix after tape-out on the metal masks alone. A group
``spare_<id>`` holds two inverters, two NAND2, two NOR2, an ``a21oi``, an
``o21ai``, a mux, an XOR, a ``buf_4``, two scan flops with reset behind a clock
gate of their own, an antenna diode and its own tie cells. The bank's data
corridors hold reduced sets (``spare_r*``) of the two flops, the gate, the mux,
two NAND2, the diode and two ties. Every logic cell of either level has a
complete group within 150 um (at most 145.6 um in bank-r2 and 149.0 um in
top-b5, by ``make spare-report``). The groups, their cells and their placement are
described in the Tapaculo-L2C specification, section Spare cells (release 1.6).

Every spare input sits on a tie net of its own group (``spare_<id>_lo0_net``
to ``lo2_net`` and ``hi0_net``, each driving at most 8 pins), except the scan
enables, the gate's clock and the flops' scan inputs. The gate's enable
``GATE`` is tied high, so the two flops clock in every cycle and hold their
tied-low ``D`` in the functional mode, and shift on their domain's chain in the
shift mode. Their ``RESET_B`` is tied high. Spare outputs are unconnected, and
the diode's pin is on no net. The spare inventory (``make spare-inventory``,
``build/views/spares``) lists every spare cell with its place, tie nets and
clock domain.

To make a change, you rewire one group near the logic that it touches, of the
same clock domain:

#. Cut each spare input that the change uses from its tie net and connect it to
   its new net. Keep every net within 8 loads, the fanout limit that sign-off
   holds, or take it through the group's buffer.
#. Move each flop's ``D`` to the next-state net, give its ``Q`` the register's
   loads besides the chain, and move its ``RESET_B`` from ``hi0`` to a leaf of
   the domain's synchronized reset tree that drives fewer than 8 pins.
#. Leave the gate's ``GATE`` on ``hi0`` for a register loaded in every cycle.
   For a register with a load enable, cut ``GATE`` from ``hi0`` and drive it
   with the enable, which must meet the gate's setup.
#. Route only the changed nets, with every other wire and the base layers
   held. Apply the connection changes to a copy of release 1.8's routed and
   filled DEF. In a scratch session of the router started from that DEF, make
   every other net special, with its wiring as special wires, route the changed
   nets, and splice their wiring back into the patched DEF. Then stream the GDS
   from the patched DEF in the release's folder layout, so that the layer map
   finds its LEFs.
#. Time the changed nets in both modes at both corners, prove the routed
   netlist equal to the changed RTL, and run sign-off with a ``[frozen]`` table
   whose ``start`` is release 1.8's routed and filled DEF and whose ``keep`` is
   ``["base_layers", "pins", "outline"]``. Any cell added, moved, resized or
   removed then fails, and so does any change of a pin shape or of the outline.

A new wire must stay within the kit's antenna rule, a cumulative area ratio of
200 on every routing layer, so the lengths of a net's layers, each over its
limit below, add up to at most 1. The table assumes a wire of its layer's
minimum width, joined to one gate input and to no driver's diffusion below that
layer. The smallest spare input is the clock gate's ``GATE``, the largest the
inverter's ``A``, and the others lie between. A longer net takes the group's
diode near the gate, or jumps to a higher layer close to the gate.

.. Generated by scripts/antenna_lengths.py. Do not edit by hand.

.. list-table:: Longest new wire on one spare input, um
   :header-rows: 1
   :widths: 16 12 14 20 20 18

   * - layer
     - width, um
     - rule
     - ``slgcp_1`` GATE, 0.1807 um2
     - ``inv_2`` A, 0.4836 um2
     - ``slgcp_1`` GATE, 0.1807 um2, with the diode
   * - Metal1
     - 0.16
     - cumulative, 200
     - 226
     - 604
     - 45,523
   * - Metal2
     - 0.2
     - cumulative, 200
     - 181
     - 484
     - 36,418
   * - Metal3
     - 0.2
     - cumulative, 200
     - 181
     - 484
     - 36,418
   * - Metal4
     - 0.2
     - cumulative, 200
     - 181
     - 484
     - 36,418
   * - Metal5
     - 0.2
     - cumulative, 200
     - 181
     - 484
     - 36,418
   * - TopMetal1
     - 1.64
     - cumulative, 200
     - 22
     - 59
     - 4,441

These need new masks below the metal:

* a cell kind that no group has, other than as built from the group's cells
* a larger drive than a spare's, of which ``sg13g2_buf_4`` is the strongest
* a second diode in one group
* a register where no group within reach has a flop left
* a register of the other clock domain, or a chain order changed across the
  two domains, because there is no spare lockup latch
* a cell moved, resized or removed

What was not checked
--------------------

* The top misses its mutant bar: sign-off's bench catches 25 of 30 mutants
  against the 26 needed, and proves 2 more equivalent (release 1.8). The
  check's own proofs run under a 20 s CPU limit and leave the survivors' logs
  empty. No trace of the five survivors reaches a top port. Survivors 5 and 30
  are proved equal at their bank's outbound queue and 7 at its cluster port,
  under a rule that is not proved at its sources, while 3 and 8 differ at
  every cut tried (run records *mutant-traces* and *mutant-proofs*).
* The mutants of the power levers' lines (``make lever-mutants``) leave 4 of
  60 open at release 1.8 (run release-1.8: m50, m54, m118 and m119), and
  the ordering point's difference from release 1.3 is undecided. None of them reaches a top port.
* The top's setup slack is +0.029 ns in sign-off and +0.078 ns in flat
  timing. The worst path runs from a crossbar output register to bank 2's
  input through size-1 gates on wires of about 1,300 um.
* The flat timing covers the slow and fast corners only.
* The flat timing was run with the bank's hand-off parasitics once (run
  record *views-modes*), and passes with the same clock figures.
* No sky130 layout was made, the sky130 reference netlists were not timed for
  hold, and the sky130 SRAM timing is typical only.
* The port logs of the two kits were compared in the four-state simulator
  only, and the APB3 port is not logged.
* No chip-level use of the views has been checked.

The open items of sign-off, with their figures, are kept in
``signoff/pending``.
