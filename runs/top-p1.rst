top-p1: first placement of the top with fenced units
=====================================================

The first RTL of ``l2c_top`` was synthesized at the slow corner with the
functional constraints and taken through floorplan, scan swap, power grid,
global placement, chain stitching and detailed placement on the planned die of
3000 x 2280 um. The top RTL was not yet committed; the netlist is that of the
working tree at 08:47, and the sources changed again afterwards. The banks'
own views did not exist yet, so the banks stood as a stand-in abstract made in
the build folder: the plan's outline of 1300 x 870 um, 680 signal pins on the
south edge at the west end (Metal2 and Metal4), supply stripes on TopMetal1,
and timing arcs with an assumed internal clock latency of 1.8 ns (the plan's
estimate) and 0.45 ns of clock to output. Every figure that involves a bank is
an estimate.

Synthesis
---------

Synthesis gave 56,680 cells, where the plan expects about 31,000, and 909,335
um2. The scan swap takes the 9,709 flops from 49 to 64 um2 each.

=========== ======= ============
Group        Cells   Area (um2)
=========== ======= ============
flops         9,709      475,681
clock gates      21          648
logic        44,134      407,929
buffers       2,797       24,939
ties             19          138
=========== ======= ============

Placement
---------

The four banks stand at their sites in the plan's orientations, the pins on the
planned edges, and the eight top chains hold 1,213 or 1,214 flops each. Only the
flops keep their unit's name after synthesis, so the region script seeds each
unit with its flops and then gives it every cell whose named neighbours belong
to it by a three-quarter majority: 60,129 of 62,103 cells. Each unit was fenced
at 60% density, the centre units (ordering point, crossbar centre and fetch
queue) in a cross of five boxes over the crossing, the spine and the band.

Slow-corner timing with placement wires::

    cells 76805, cell area 1263236 um2, macro area 4524000 um2, core 6790936 um2
    worst slack max -7.958
    tns max -10575.742

=========================== ============ ========== ============
From, to                     Endpoints    Worst ns   TNS ns
=========================== ============ ========== ============
u_bank1 to u_memory.u_victim       703      -7.958      -2000.3
u_bank2 to u_memory.u_victim       447      -6.841      -1213.3
u_order to u_order               1,363      -5.335      -5065.8
u_bank1 to u_crossbar              277      -5.120       -750.5
u_bank0 to u_regs.u_core            48      -4.265       -137.6
=========================== ============ ========== ============

Diagnosis
---------

The worst path runs from ``u_bank1/out_victim`` to
``u_memory.u_victim.offer_ok_q[1]`` through 23 gates and crosses between the
west port's box, the centre's boxes and the spine north four times, so it
carries about 5 mm of wire. The logic that the RTL puts between the ordering
point, a cluster port and the victim buffers is combinational in one cycle, and
each fence moved one of its parts to a distant site. The second group is logic
depth inside the ordering point (30 levels from ``issued_last_q`` to
``op_tag_q``), spread over 600 um of spine by the centre's cross of boxes.

Two faults of the flow added to this. Ideal clocks charge every path out of a
bank with the bank's internal latency, which the clock tree will give the top's
own registers as well, so each such path read 1.8 ns late. Buffers added by the
repairs join no region, and the legalizer put them outside every fenced box,
far from their nets.

Fixes in the next runs
----------------------

- The floorplan step clocks the banks' clock pins early by the latency that the
  bank's view gives (the plan's 1.8 ns while the view has none) until the tree
  is built.
- Logic joins a unit only when all its named neighbours belong to it.
- The regions hold only through global placement and are released before the
  repairs.
- The centre units get no fence (run top-p2-regions).

The band's cut at the west port's box edge (x = 900 um) carried 1,645 nets.
Hold, global routing and the clock tree were not run.
