lever-mutants: mutants of the power levers and proofs at their modules' ports
=============================================================================

``make lever-mutants`` finds every line of ``rtl/`` that changed since the
revision's starting RTL (``c9cf43a``), draws mutants on them (a gate's enable
tied to 1 or 0 or inverted, a gated block back on the free clock, an operator
swapped or a term dropped), and takes a seeded sample of 60 of the 140. Each
mutant runs through the bench in the four-state simulator until a run fails or
its port logs differ from the unmutated RTL's. Each mutant that no run catches
is proved against the unmutated RTL at the ports of the module that it
changed, and each changed module against its release 1.3 form, by a sequential
comparison from reset (``scripts/prove_mutants.py``'s copies: both clock edges,
the clock gate as its latch, SRAM outputs free), 600 s a proof.

Release 1.4 (run release-1.4, 794 s)::

    FAIL 32 caught, 20 proved equal, 8 open, of 60 mutants drawn from 140
    lever l2c_crossbar_centre against c9cf43a: differs at step 1 (cycle 0): victim_data
    lever l2c_order_point against c9cf43a: differs at step 5 (cycle 2): op_state
    FAIL m109: differs at step 1 (cycle 0): head_id
    FAIL m118: differs at step 9 (cycle 4): op_state

Ten of the twelve changed modules prove equal to release 1.3's. The crossbar
differs because its gates now open in reset, so that a reset that starts low
reaches their flops in simulation, and its data registers without a reset
then load during reset, at every reset of the top. Their readers use them only
with their valids, which nothing has proved. The ordering point's copies part
after the harness drives bank answers during reset, which the banks' reset
answer registers do not give, but no proof rules it out. The 8 mutants that
differ (m50 and m54 at ``out_ready``, m79 at ``rx_data``, m106 and m107 at
``head_local``, m109 at ``head_id``, m118 and m119 at ``op_state``) change
their module's outputs in ways that no bench run shows at the top's ports, and
none of them was traced further.

The 16 gated array declarations that ``98c3554`` makes packed are matched to their
unpacked form in the base by word, so that the rename gives no difference at
cycle 0. The check was seen to fail on bad inputs. With the ordering point's
line gate narrowed to ``free_low[e]``, all twelve runs fail and the lever's
proof differs at cycle 0. With the register block's read gate narrowed to
leave out index 7, all twelve runs pass with equal port logs, and the lever's
proof differs at cycle 5, where a read of index 7 returns a stale value. With a
packed array widened in a scratch tree, nothing is matched by word and the
proof differs at cycle 0.
