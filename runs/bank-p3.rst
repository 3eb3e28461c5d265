bank-p3: committed RTL on the plan's floorplan
===============================================

The committed RTL (6a11c97, with an outbound queue of eight lines) was
synthesized and taken through the whole flow on the plan's floorplan, with
every macro in R0 and the two tag macros stacked at the south end of the column,
each over its own corridor.

Synthesis gave 9,924 cells (9,538 without buffers) and 3,811 flops. Placement
reached the targets::

    cells 14647, cell area 364899 um2, macro area 523189 um2, core 1100586 um2
    utilization outside macros 63.2%
    worst slack max -0.003

The early sign-off on the placed DEF passed lock, constrained, exceptions and
the functional half of sdc. The shift half failed only because the sign-off
configuration has no ``[[timing.port]]`` entry for the shift mode::

    fail input_delay/shift: ecc_inject[0], ecc_inject[1], ecc_inject[2] and 310 more:
      no [[timing.port]] gives input_ns (the SDC has [0, 16] ns as written at slow_1p08V_125C)

An entry ``name = "*"``, ``modes = ["shift"]``, ``input_ns`` and ``output_ns``
of ``[0.0, 16.0]``, driver ``sg13g2_buf_4`` and ``load_ff = 10`` passed in a
trial configuration.

Congestion
----------

Global routing left an overflow of 2,251 tracks, 1.3% of the die above 100%::

    [INFO GRT-9011] Tightest area (1080.0, 57.6) (1108.8, 86.4) um: 131% of what detailed routing can fill

Most of it lies in the three corridors around the tag macros and over
``u_tag0`` itself, on TopMetal1, the only vertical layer above a macro. Of the
nets with all pins east of the west strip, 141 cross ``u_tag0``: the compare,
state and victim logic of the four ways is spread over both tag corridors,
which ``u_tag0`` separates, and most of these nets start at
``u_tag_pipe.tag_word_q`` and ``u_tag_pipe.stage2_op_q``. The tag corridors hold
cells at 60 and 62% density, the data corridors at 44 to 49%. Detailed routing
ended with one marker, a TopMetal1 spacing fault over ``u_tag0`` at
(1039.7, 80.2) um.

The fix was sought in two trials: ``bank-p4-corridor-cap`` and
``bank-p5-facing-tags``.
