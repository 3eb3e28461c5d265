sky130 reference synthesis
==========================

The sky130 reference netlist is synthesized at two levels. The bank
``l2c_bank`` is built alone, and the top ``l2c_top`` is built flat with its
four banks inside. Both use ``sky130_fd_sc_hd`` at its slow corner
(ss, 100 C, 1.60 V) and the typical Liberty of
``sky130_sram_1kbyte_1rw1r_32x256_8``, under ``constraints/l2c_sky130.sdc``
(``clk_core`` at 10 ns, ``pclk`` at 20 ns and asynchronous). Each netlist is
checked by ``scripts/check_synth.py`` and proved equivalent to its RTL.

You repeat the run from the repository with ``make sky130-synth sky130-equiv``.
Everything is built under ``build/sky130/``, from a copy of the sources that
the make include takes first, so that the netlist and the reference of the
equivalence check read the same text. The whole run takes about 35 s on
4 threads.

The run was made on commit 919cebf with the bank and top RTL of the working
tree, which was still changing. The SHA-1 of the concatenated sources
(``build/sky130/LEVEL/sources.sha1``) was 0e1edff9bb for the bank and
8ff5a86e4d for the top. The figures must be taken again at the frozen commit.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - figure
     - ``l2c_bank``
     - ``l2c_top`` (flat)
   * - cells
     - 9,183
     - 81,236
   * - registers
     - 3,872
     - 25,356
   * - SRAM macros
     - 13
     - 52
   * - clock gates (``sdlclkp_1``)
     - 12
     - 69
   * - area, um2
     - 2,599,242
     - 10,861,180
   * - of which SRAM, um2
     - 2,479,263
     - 9,917,052
   * - unmapped cells
     - 0
     - 0
   * - unresolved modules
     - 0
     - 0
   * - setup slack by the layout estimate, ns
     - +0.14
     - +0.03
   * - setup slack of the bare netlist, ns
     - -2.48
     - -7.77
   * - equivalence
     - proved, both jobs
     - proved

The cell check prints, for the two levels::

    check_synth: sky130_sram_1kbyte_1rw1r_32x256_8 x 13 as expected
    check_synth: 9183 leaf cells, 81 kinds, 0 unmapped, 0 unresolved
    check_synth: PASS
    check_synth: sky130_sram_1kbyte_1rw1r_32x256_8 x 52 as expected
    check_synth: 81236 leaf cells, 171 kinds, 0 unmapped, 0 unresolved
    check_synth: PASS

No memory of the RTL was left to synthesis beyond small register files (the
largest is 16 x 12 bits), and every SRAM wrapper resolved to the macro.

Timing
------

The layout estimate of synthesis counts wires, a clock tree and the buffers
that layout will add, and it meets 10 ns at both levels. The bank's latest
path by that estimate runs from ``u_tag_pipe.tag_word_q`` to
``u_data_path.port_cs_q``, and the top's from ``u_memory.u_fetch.buffer_state_q``
to ``u_order.got_inbound_q``. The top's margin of 0.03 ns is thin.

The bare netlist, timed with ideal clocks and wires by fan-out alone, misses
by 2.48 ns in the bank and 7.77 ns in the top. The bank's worst path runs from
``u_data_path.read_word_q`` through the SEC-DED decode to
``u_outbound.out_err_q``. The top's ends at the enable of
``u_order.victim_tag_q``, where two gates drive 37 and 23 pins with no buffer,
because synthesis leaves those buffers to layout. Both slacks rest on a
typical-only SRAM model and on no layout, so they are estimates.

Equivalence
-----------

.. list-table::
   :header-rows: 1
   :widths: 14 12 50 12 12

   * - level
     - job
     - assumptions
     - result
     - time
   * - ``l2c_bank``
     - func
     - ``scan_en`` and ``scan_mode`` held at 0, pulse rule on
     - proved
     - 1 s
   * - ``l2c_bank``
     - any
     - all inputs free, pulse rule off
     - proved
     - 2 s
   * - ``l2c_top``
     - any
     - all inputs free, pulse rule off, both clocks named
     - proved
     - 15 s

Every job compares registers freely from any power-up, with the SRAMs
compared at their pins and no reset assumed. The progress lines were::

    sky130: sources of l2c_bank copied, sha1 0e1edff9bb
    sky130: sources of l2c_top copied, sha1 8ff5a86e4d
    sky130: l2c_bank job func exit 0 after 1 s
    sky130: l2c_bank job any exit 0 after 2 s
    sky130: l2c_top job any exit 0 after 15 s

A netlist of the bank with one ``and2_1`` changed to ``or2_1`` was refused
(exit 1) in 7 s, with the first difference at ``out_data[121]``.

Bank pulse rule
~~~~~~~~~~~~~~~

The first bank job left the scan inputs free with the pulse rule on, and it
ended without an answer (exit 2). The check could not rule out a pulse on the
asynchronous clear of ``u_skid.count_q``. That clear comes from the test-mode
multiplexer of ``l2c_reset_sync``, a ``mux2_1`` whose select and data inputs
can change together when ``scan_mode`` moves. The functional mode holds
``scan_mode`` at 0, so the job was split in two. The func job holds both scan
inputs at 0 and keeps the rule. The any job leaves them free and drops the
rule, so that the test-mode logic is proved too.

Sources edited during a run
~~~~~~~~~~~~~~~~~~~~~~~~~~~

One run refused the bank (exit 1 in 9 s, first difference at ``out_err``).
``rtl/bank/l2c_ecc_decode.sv`` had been edited between the synthesis and the
writing of the reference, so the two were built from different text. The make
include now copies the sources into the build folder first and builds both
from the copy. The same RTL then passed.

Top on an earlier draft
~~~~~~~~~~~~~~~~~~~~~~~

On an earlier draft of the top RTL, ``l2c_line_copy`` had six entries behind
3-bit pointers, and reads at the pointer values 6 and 7 gave x in the
reference. Two line selects in ``l2c_cluster_port`` and ``l2c_crossbar_centre``
could also read past bit 255. The check then gave no answer.

.. list-table::
   :header-rows: 1
   :widths: 46 30 24

   * - top job
     - result
     - time
   * - draft RTL, no reset
     - no answer (exit 2)
     - 249 s
   * - draft RTL, reset held 2 cycles
     - no answer, budget used up
     - 2,340 s
   * - draft RTL, reset, x as don't care
     - proved
     - 13 s
   * - current RTL, no reset, x free
     - proved
     - 15 s

The current RTL rounds the copy depth up to a power of two, and the reads past
the end are gone. The plain job therefore passes with no reset and no
don't-care.

Check of a bad netlist
----------------------

To show that the cell check fails, one ``and2_1`` of an earlier bank netlist
(9,219 cells) was replaced by a generic ``$_AND_`` gate in
``build/sky130/bad/l2c_bank.v``::

    check_synth: 9219 leaf cells, 87 kinds, 1 unmapped, 0 unresolved
    check_synth: FAIL: unmapped cell $_AND_ x 1

It exited with 1. A second bank netlist in ``build/sky130/bad/blackbox/``,
synthesized with ``l2c_sram_256x32`` and ``l2c_bank_plru`` left as black boxes,
also failed with 1::

    check_synth: FAIL: unresolved module l2c_bank_plru x 1
    check_synth: FAIL: unresolved module l2c_sram_256x32 x 1
    check_synth: FAIL: sky130_sram_1kbyte_1rw1r_32x256_8: 12 instances, expected 13

Not checked
-----------

- Hold, which synthesis does not time. No layout was made for sky130.
- SRAM timing beyond the typical corner, because the kit has no other view.
- Pulses on clocks and clears in the any jobs and at the top, and the
  crossings between ``pclk`` and ``clk_core``.
- Scan. The chains are not stitched, so ``scan_out`` is compared as the
  constant 0 of the RTL.
- The frozen commit, which did not exist yet.

Note that the bank alone is built with its default ``OUT_DEPTH`` of 8, while
the top sets 4 for its four banks. The bank netlist here is therefore not the
bank inside the top netlist.
