bank-p2-depth8: outline with an outbound queue of eight lines
===============================================================

Run ``bank-p1`` left the planned outline at 47.7% utilization outside the
macros. The outbound queue of the first RTL holds four lines, while the
sustained workload calls for about eight a bank. This run synthesized the same
RTL with the top parameter ``OUT_DEPTH = 8`` and placed it on the same outline
with the same settings, to see whether the outline fits the bank once the queue
has its size.

Synthesis gave 9,924 cells (9,538 without buffers), 3,811 of them flops. After
placement::

    cells 14647, cell area 364899 um2, macro area 523189 um2, core 1100586 um2
    utilization outside macros 63.2%
    worst slack max -0.003
    tns max -0.003

The one failing endpoint is ``u_ready.ready_q``, reached in 29 cells from
``u_tag_pipe.tag_word_q[14]`` through the tag compare and the queue's free-entry
count.

=================================  ==========  ==============
Figure                             bank-p1     bank-p2-depth8
=================================  ==========  ==============
OUT_DEPTH                          4           8
cells at synthesis                 8,098       9,924
utilization outside macros         47.7%       63.2%
setup WNS at placement             -0.272 ns   -0.003 ns
=================================  ==========  ==============

With eight lines in the queue, the plan's outline of 1300 x 870 um holds the
bank at the planned utilization. With four, it holds it at 48%, and no narrower
outline fits the plan's macro column and corner. The committed RTL (6a11c97)
then set ``OUT_DEPTH = 8``, and run ``bank-p3`` placed it at 63.2%, so the
outline stays.
