bank-p23 to top-p39: the outline from 62% and the flat clock
=============================================================

The bank of run bank-p22 started at 57.0% of its core outside the macros, and
the die of 3040 x 2300 um (6.99 mm2) was the largest that 7 mm2 allows. The
outline is now derived from the start utilization of 62%, and the top's clock
gates were moved so that the flat clock meets its skew. Runs bank-p23 and
bank-p24 and top-p38 and top-p39 were made from the working tree on commit
950929c. The changes that they tried are in commits b90be02, 78b67a6 and
e5d855d, whose layouts repeat bank-p24 and top-p39 bit for bit (same DEF
checksums from ``make flow``).

Bank outline
------------

The placed cells with their scan flops take 0.329 mm2 in bank-p22 and
0.327 mm2 in bank-p23. At 62% that asks for a core about 1,233 um wide. A core
of 2,570 sites (bank-p23) started at 61.6%, so the core came down to 2,562
sites (1229.76 um) and the bank outline to 1241.44 x 870 um:

=============================  ==========  ==========  ==========
Figure                         bank-p22    bank-p23    bank-p24
=============================  ==========  ==========  ==========
bank width (um)                1300.00     1245.28     1241.44
start utilization              57.0%       61.6%       62.1%
routed utilization             60.3%       65.2%       65.4%
router violations              0           0           0
flow's setup / hold (ns)       0.356 /     --          0.376 /
                               0.042                   0.035
=============================  ==========  ==========  ==========

The check-bit macro (416.64 um) no longer leaves a 40 um corridor beside the
column, so its channel is 28.3 um. It ends at the north edge and carries only
the wires of the cells placed in it. The floorplan check now holds the bank to
61 to 63%. On the layout of bank-p22 it fails as it should::

    FAIL utilization outside macros 57.0% (from 61 to 63%)

Top outline
-----------

The top keeps the band (521.64 um) and spine (399.52 um) of top-p36 and takes
the bank's width from the bank's settings. The die is 2922.72 x 2300 um,
6.722 mm2, 1.27:1. The top starts at 51.9% of its band and spine and routes
with no router violation. The top's floorplan check on the layout of top-p36
fails on the die and the bank size::

    FAIL die: 3040.00 x 2300.00 um, 6.992 of 6.800 mm2, aspect 1.32
    FAIL partition size: l2c_bank is 1300.0 x 870.0 um

A reused build folder kept the floorplan of the old outline, because the
stock flow follows file dates and the netlist is named as old. The flow now
starts a level again from an empty folder whenever the content of its inputs
changes.

Flat timing fault
-----------------

The flat timing of top-p36 ended in FAULT on three nets into ``u_bank3``
(``_027156_``, ``net17801``, ``net17812``). The routed netlists leave out the
antenna diodes, and on these nets the extracted network runs from the driver
through a diode's pin to the bank pin. The timer dropped the resistors that
touch the missing node, and the bank pin lost its connection::

    [WARNING STA-3192] ...l2c_bank_slow.spef: 3 loads of 3 nets are not joined
    to their drivers by resistors.

Both netlists are now written from the databases that the parasitics come
from, with the diodes and without fill cells. top-p36 then timed every net,
with the skew as its only miss (0.982 ns).

Flat clock skew
---------------

In top-p36 the earliest sinks were the banks' SRAM clock pins (3.43 ns) and
the latest the registers behind the memory interface's and the crossbar's
clock gates (4.41 ns). The 30 gates each clock 128 to 257 data registers. A
gate is fed from its tap through a buffer of its own, and its tree is built
apart from the tap's tree, so its registers came 0.3 to 0.8 ns after the
tap's free registers.

Each gate's feed now takes the tap's delay chain at the net that arrives
earlier by the gate's measured lateness. In top-p38 the feeds hung on the
chain directly, and their long wires slowed the chain's small buffers by up to
0.6 ns a stage (``clock_delay_centre_9`` to ``_11`` at 0.58, 0.52 and 0.63 ns).
Every tap came later, and the correction for early registers then delayed
1,562 of them. top-p39 puts one branch buffer beside the tap for each chain net
in use, and the feeds hang on the branches:

=============================  ==========  ==========  ==========
Flat figure (slow corner)      top-p36     top-p38     top-p39
=============================  ==========  ==========  ==========
insertion (ns)                 4.412       5.087       3.641
skew (ns)                      0.983       1.804       0.547
earliest sink                  SRAM        SRAM        top register
func setup / hold (ns)         0.312 /     -0.007 /    0.078 /
                               0.167       0.135       0.089
fast hold (ns)                 0.005       0.015       0.007
registers delayed as early     11          1,562       776
result                         FAULT       FAIL        PASS
=============================  ==========  ==========  ==========

The flat fast-corner hold slack stays thin at +0.007 ns, on the output port
``axi_wdata[178]``. The correction for early registers still delays 776
registers, and the earliest sinks are now registers of ``u_memory.u_slice``
(3.09 ns). Which of the delayed registers that correction needs was not
examined.
