bank-p12-halo4: macro halos
============================

Runs ``bank-p1`` to ``bank-p6`` set ``MACRO_PLACE_HALO = 4 4``, and later
runs left it at the platform's 40 um. With 40 um the macro step puts soft
blockages around the macros, which the placer shrinks until the cells fit::

    [INFO MPL-0076] Created 7 soft blockages around macros.
    [WARNING MPL-0106] Wires would crowd the die, so cells keep off the fixed macros by their halos, up to 14.2 um, and fill 84.6 % of the free rows instead of 66.0 %.

This run repeated ``bank-p10-pin-registers`` with ``4 4`` to see what the
blockages were worth. Without them the placer filled the corridors with logic
up to the macro edges, and the routes to the SRAM pins lost their tracks::

    Total   547178   217186   39.69%   11 / 12 / 3235
    fail setup/func/slow_1p08V_125C: -4.9868 ns (at least 0), u_tag_pipe.tag_word_q[32]$_DFF_PP0_/Q to u_data_path.stage3_meta_q[9]$_DFF_PP0_/D; 382 of 8243 endpoints miss
    fail slew/func/slow_1p08V_125C: 25 pins over; worst u_tag1.u_macro/A_DIN[29] 1.657 ns (at most 0.5952)

=============================  =======================  ==============
Figure                         bank-p10-pin-registers   bank-p12-halo4
=============================  =======================  ==============
MACRO_PLACE_HALO               40 40                    4 4
global route overflow          1,294                    3,235
die above 100%                 1.5%                     2.3%
setup at sign-off              -0.295 ns                -4.987 ns
hold at sign-off               +0.023 ns                -0.085 ns
electrical                     pass                     12 fails
=============================  =======================  ==============

The halo of 40 um now stands in the bank's flow settings with its reason, and
run ``bank-p13`` gave the same layout as ``bank-p10-pin-registers``.
