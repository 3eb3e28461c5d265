bank-p8-fences: fences for the pin registers (rejected)
========================================================

To keep each macro's pin registers in its own corridor, this trial put every
register whose D pin is on a macro output, or whose Q pin is on a macro input,
into a region over that macro's corridor (INCLUSIVE, 57 to 137 registers a
macro). The placer kept every other cell out of the regions, as if they were
exclusive, and packed the rest into the west strip::

    [WARNING GPL-0302] Target density 0.7000 is too low for the available free area.
    [INFO GRT-9011] Tightest area (518.4, 259.2) (547.2, 288.0) um: 376% of what detailed routing can fill; 37.3% of the die is above 100%.
    [ERROR GRT-0116] Global routing finished with congestion.

The tag corridors ended at 13% density and the data corridors at 33%. The
fences were dropped, and run ``bank-p10-pin-registers`` moves the registers
after global placement instead.
