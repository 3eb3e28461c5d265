views-modes: timing views by mode
=================================

Release 1.0 wrote one Liberty view a corner for each level, from the
functional constraints with ``scan_en`` and ``scan_mode`` left free. Its
reset ports disagreed with sign-off (run record *views-correlation: timing
views against sign-off*). This run writes a view for each mode and corner,
and repeats the correlation on the release layouts of runs bank-p24 and
top-p41 (routed DEF checksums ``a154831d…`` and ``a1b69506…``, as at release
1.0).

Cause and fix
-------------

Each Liberty view is now written in a session of its own for one mode and
one corner, from that mode's constraints with their case analysis and
without ``set_driving_cell``. The functional view (``LEVEL_func_CORNER.lib``)
holds ``scan_en`` and ``scan_mode`` low, so ``rst_core_n`` reaches only the
reset synchronizer, and the two test inputs carry no arc. The shift view
(``LEVEL_shift_CORNER.lib``) holds them high, and every input, the resets
included, gets setup and hold arcs against the 40 ns shift clock.

The functional constraints bound ``rst_core_n`` and ``rst_apb_n`` with
``set_max_delay -ignore_clock_latency``. A model with propagated clocks
subtracts the clock insertion at the reset's endpoints from the setup arc,
and the same bound at the chip then loses that insertion. The view session
therefore writes a second model with ideal clocks and takes the reset pins'
arcs, with their table templates, from it. The chip keeps the bound of the
level's constraints on those pins and reads the same slack as sign-off.

``make views`` checks that every shift view has a hold arc on every timed
input. On the bank's slow view of release 1.0 the check fails::

    check_views: FAIL  l2c_bank_slow.lib: every timed input has a hold arc, not ['rst_core_n']

Results
-------

Sign-off's slack check ran on the release layouts, and ``make views`` and
``make views-correlation`` on the views of this commit::

    signoff run signoff/l2c_bank.toml --only slack --out build/so-slack-bank -j 4
    PASS  slack        42 of 42 items passed, 32 s
    figures: period_ns=6.666 setup_slack_ns=0.22416 hold_slack_ns=0.016267
    signoff run signoff/l2c_top.toml --only slack --out build/so-slack-top -j 4
    figures: period_ns=6.666 setup_slack_ns=0.22358 hold_slack_ns=0.023136

    check_views: every check passed
    correlate_views: 177 of 177 group slacks within 5% of the time inside the level
    correlate_views: 129 of 129 group slacks within 5% of the time inside the level

The correlation of this commit, run on the views of release 1.0 (built from
commit ``9cb568c`` on the same layouts, ``--lib-name '{level}_{corner}.lib'``),
exits 1::

    correlate_views: DIFFERS: func slow rst_* input setup: view 4.429, sign-off 6.271, limit 0.333
    correlate_views: unmatched: shift slow rst_* input hold: view None, sign-off 0.229, limit 0.065
    correlate_views: 171 of 177 group slacks within 5% of the time inside the level
    correlate_views: DIFFERS: func slow rst_* input setup: view 4.062, sign-off 2.377, limit 0.333
    correlate_views: unmatched: shift slow rst_* input hold: view None, sign-off 0.174, limit 0.174
    correlate_views: 123 of 129 group slacks within 5% of the time inside the level

Reset ports against sign-off, in ns, at the slow corner unless named. The
limit is the 5% share of the run record *views-correlation*.

=================================  =========  ===========  ===========  =========
Figure                             Sign-off   Release 1.0  This run     Limit
=================================  =========  ===========  ===========  =========
bank ``rst_core_n`` setup, func    6.271      4.429        6.257        0.333
bank ``rst_core_n`` hold, shift    0.229      none         0.215        0.065
bank ``rst_core_n`` hold, shift,   0.051      none         0.040        0.026
fast
top resets setup, func             2.377      4.062        2.338        0.333
top resets hold, shift             0.174      none         0.155        0.174
top resets hold, shift, fast       0.023      none         0.008        0.075
groups within the limit, bank      177        171          177
groups within the limit, top       129        123          129
=================================  =========  ===========  ===========  =========

Over both modes and all three corners, the other groups differ from sign-off
by at most 0.018 ns (bank) and 0.027 ns (top) in setup and 0.013 and 0.019 ns
in hold, as at release 1.0. The functional views no longer carry the
``scan_en`` and ``scan_mode`` arcs that missed the functional period by
12.07 ns at release 1.0.

Bank views inside the top's views
---------------------------------

The top's views time the banks through the bank's flow views, which the top's
sign-off reads too. They were also built with the bank's hand-off views of
the same mode (``HANDOFF_BANK_LIBS=handoff``, into a folder of its own). Both
builds agree
with each other within 0.028 ns in every group but the functional reset
ports, where the hand-off build reads 4.241 ns against sign-off's 2.377 ns at
the slow corner (1.157 and 0.787 ns over at the typical and fast corners).
The bank's flow view was written with the test inputs free, so its
``rst_core_n`` arc (2.284 ns at the slow corner) is the shift-mode path to
every flop, and sign-off, which takes one bank view a corner for both modes,
applies it in the functional mode too. The functional hand-off view gives
the synchronizer's 0.383 ns. The hand-off build is closer to the layout, but
it is 1.865 ns more optimistic than sign-off, so the release builds the top's
views with the flow's bank views. Paths through the banks then differ from
the hand-off build by 0.028 ns at most (``scan_out`` setup). The 0.106 ns by
which the bank's flow views differed from sign-off at the bank's own ports
(run record *views-correlation*) thus shrinks to that at the top's ports.

Flat timing with the bank's hand-off parasitics
-----------------------------------------------

``make flat-timing`` was run once with the bank's hand-off SPEF files, which
come from the same extraction as sign-off's, in place of the flow's, and once
as it stands, on the release layouts.

===================================  ===============  ==================
Figure (ns)                          Flow's views     Hand-off views
===================================  ===============  ==================
clk_core insertion, slow             3.655            3.655
clk_core skew, slow                  0.524            0.524
setup, func, slow                    0.232            0.224
hold, func, slow                     0.171            0.173
setup, func, fast                    2.010            2.016
hold, func, fast                     0.015            0.016
setup, shift, slow                   15.773           15.773
hold, shift, slow                    0.164            0.150
hold, shift, fast                    0.015            0.016
verdict                              PASS             PASS
===================================  ===============  ==================

The worst functional setup endpoint is the same in both runs, a scan input of
an outbound entry in ``u_bank2``. With the hand-off parasitics the worst shift
hold at the slow corner moves to the top's reset synchronizer (0.150 ns).

Not checked
-----------

- The views in a chip's own timing tool, and the abstracts against the GDS
  by DRC or LVS at a chip level.
- Input ports whose worst path is not the worst at its endpoint, which
  sign-off's report does not list.
- Noise and crosstalk, which neither the views nor sign-off's slack check
  include.
