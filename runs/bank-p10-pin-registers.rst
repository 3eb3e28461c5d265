bank-p10-pin-registers: registers in front of the SRAM pins
============================================================

Runs ``bank-p7-ports`` and ``bank-p9-facing`` failed sign-off's electrical
check on SRAM pins whose registers the placer had pulled towards their logic,
across another macro: ``u_tag1`` A_DOUT[45] drove 91 fF, and, with the tag
macros facing each other, ``u_data0`` A_DOUT[27] drove 105 fF to its register
``u_data_path.read_word_q[27]`` at y = 132 um, under ``u_tag1``. The limit is
64 fF, and the plan asks for every read port to be captured beside the pins.

A step after global placement (``flow/common/pin_registers.tcl``) now moves
each register that meets the pins of one macro with no logic between to the row
in front of those pins, at the mean of their x, and the legalizer gives it a
site. It moved 363 registers on the plan's floorplan and 309 with the tag macros
facing. Registers on the tag write data, which goes to both tag macros, stay
where the placer puts them.

Both floorplans were run to GDS with the new step and checked by sign-off's
slack, electrical and clocks groups:

==============================  ============  ==============  ======================  ====================
Figure                          bank-p7-ports bank-p9-facing  bank-p10-pin-registers  bank-p11-facing-pins
==============================  ============  ==============  ======================  ====================
tag macros                      plan          facing          plan                    facing
pin registers moved             no            no              yes                     yes
setup WNS at placement          -             -               +0.075 ns               +0.145 ns
global route overflow           1,536         1,094           1,294                   283
router markers                  0             0               0                       1
electrical                      10 fails      6 fails         pass                    pass
setup at sign-off               +0.127 ns     +0.011 ns       -0.295 ns               -0.088 ns
hold at sign-off                +0.031 ns     +0.002 ns       +0.023 ns               +0.031 ns
==============================  ============  ==============  ======================  ====================

The electrical faults are gone on both floorplans. Setup now misses on the
tag path: in ``bank-p10-pin-registers`` by 0.295 ns, 13 endpoints, from
``u_tag_pipe.tag_word_q[102]`` through the compare to ``u_ready.ready_q``; in
``bank-p11-facing-pins`` by 0.088 ns, 2 endpoints, from
``u_tag_pipe.tag_word_q[111]`` to ``u_tag_pipe.tag_addr_q[7]``. Facing tag
macros also cut the overflow to a fifth. The repair after routing and a setup
margin at global routing were not tried, and the single router marker of
``bank-p11-facing-pins`` was not looked at.
