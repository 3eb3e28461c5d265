top-mutants: idle noise and held outputs
========================================

The top's mutant check caught 25 of 30 mutants against a bar of 26, and 16 of
20 control mutants. The bench held the data and address fields of every
interface still while their valid was low, and it judged data outputs only
together with their valid. Sign-off counts an output in every cycle, so a
mutant that changes a held output went unseen.

Cause and fix
-------------

The cluster, memory and APB models now drive seeded noise on every field that
the design must ignore: ``cC_req`` and ``cC_req_wdata`` outside a request (and
``cC_req_wdata`` with a read, the id field with a write), ``axi_rid``,
``axi_rdata``, ``axi_rresp``, ``axi_bid`` and ``axi_bresp`` while their valid is
low, and ``apb_paddr``, ``apb_pwrite`` and ``apb_pwdata`` outside an access
(``apb_pwdata`` also in a read). Error responses come as SLVERR or DECERR at
random. Each model has a generator of its own, seeded from ``+seed``, so the
traffic and every ``FIGURE`` line are the same as before. The bench now checks
in every cycle that ``cC_rd_id``, ``cC_rd_data`` and ``cC_rd_err`` keep the last
line, that the AR, AW and W fields keep the last values sent, that
``apb_pready`` is high only in a completing cycle and ``apb_pslverr`` only with
it, and that ``apb_prdata`` keeps the last completed access. The interface
document gives these rules (sections Request format, Read data, Memory port
and APB3 slave and registers).

The new case ``fetch_kill_reuse`` (run ``latency``) puts a read's own hit one
or more cycles behind the peer's miss while misses whose data memory holds back
fill the lower fetch entries, so that over 21 rounds the kill meets a waiting
fetch in each of the 8 entries. Eight misses then reuse the read's txn. Control
mutant 93, which ignores that kill in one entry, sends the AR and leaves its
line in a fill buffer, and the reused txn then returns it::

    ERROR cycle 6384: cluster 0 read id 0b1 line 0005ab2 (issued 6370) returned unknown data c3c8652fe145c16b..., expected memory content

Results
-------

============================ ============== ==========================
Figure                        before         after
============================ ============== ==========================
top, all mutants              25 of 30       25 of 30
top, control mutants          16 of 20       17 of 20
bank, all mutants             26 of 30       26 of 30
bank, control mutants         17 of 20       17 of 20
bench runs, both simulators   22 pass        22 pass
kit port logs                 241,041 lines  242,922 lines, all agree
============================ ============== ==========================

The top stays open on its bar (``fail all: 83.333 % (at least 85), 25 of 30
caught``). No input sequence shows any of the five remaining survivors at a port
of the RTL. Survivor 3 toggles ``u_port0.u_queue.input_write_q`` in idle cycles,
but the queue reads it only with ``input_valid_q``, and the ordering point and
the banks use the head's write bit only with its valid. Survivor 6 leaves an
outbound entry's error flag out of reset, and the entry is written before it is
read again. Survivor 8 drops the error flag that ``u_port0`` collects over the
beats of a line from the crossbar centre, but both beats of a line carry the
same flag, so the last beat alone gives ``cC_rd_err``. Survivor 12 leaves bank
0's ``ecc_kind`` out of reset, and the register block reads the kind only with
``ecc_valid``. Survivor 26 inverts the clock of one outbound entry's gate, so
the entry takes the same stage 4 data at the falling edge, half a cycle before
the edge that would have taken it, and nothing reads the entry in between. The
proofs of 3, 6, 8 and 12 ran out of time, and the one of 26 reports a
difference at frame 0 of a model without latches, so all five count as
survivors.

Not checked
-----------

``axi_rready`` and ``axi_bready`` are judged only by the rules that were there
(low in reset, changing only at memory edges), since the interface does not
fix when they are high. Control survivor 94, which keeps ``axi_rready`` low while
one fill buffer is free, shows only there. ``scan_out`` is not judged, because
the stitched netlists drive it in the functional mode. Gate-level simulation
and coverage were not run, and no netlist was built for this record.

Gate-level runs
---------------

The first whole run with these checks (commit a9e531a) failed gate-level
simulation at both levels from a random start::

    ERROR cycle 0: cluster 1 rd_data changed with rd_valid low
    ERROR cycle 0: while rst_core_n is asserted: scan_out is bc00000000 in the functional mode

The read data and AXI4 write data registers have no reset and can still load
while the reset flushes the pipeline, and in the routed netlists ``scan_out``
is the last flop of its chain in every mode. The bench now takes those data
fields as they are on every edge in reset and judges them from the release
on, and it no longer requires ``scan_out`` to be low. The interface document
says both. Gate-level simulation then passed 24 of 24 runs at each level.
