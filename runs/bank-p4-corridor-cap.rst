bank-p4-corridor-cap: corridor density cap (rejected)
======================================================

To keep the tag logic out of the corridors of run ``bank-p3``, this trial put
a placement blockage with a density cap of 45% over each of the six corridors,
which is about what their pin registers need, and left all else as in
``bank-p3``.

The logic that left the corridors crowded the west strip's east edge, and
global routing became far worse::

    Total   549939   313817   57.06%   33 / 11 / 17666
    [INFO GRT-9011] Tightest area (633.6, 748.8) (662.4, 777.6) um: 136% of what detailed routing can fill; 10.1% of the die is above 100%.

=========================  ==========  ====================
Figure                     bank-p3     bank-p4-corridor-cap
=========================  ==========  ====================
setup WNS at placement     -0.003 ns   -0.606 ns
global route overflow      2,251       17,666
die above 100%             1.3%        10.1%
=========================  ==========  ====================

The cap was dropped. Detailed routing was not run.
