Tapaculo-L2C specification
==========================

Tapaculo-L2C is the shared second-level cache of a dual-cluster motion
controller. It is the IHP SG13G2 second source of a sky130 part that stays in
production, and it runs at 150 MHz. Each cluster owns two 8 KB banks, and the
banks of the two clusters are kept coherent with MOESI, with owner
intervention and a speculative memory fetch.

The design is built in two levels. The bank partition ``l2c_bank`` is hardened
once and placed four times as ``u_bank0`` to ``u_bank3``. The top ``l2c_top``
holds the ordering point, the data crossbar, the memory interface and the
APB3 registers. There are 28 SRAM macros. The plan set about 23,000 cells for
each bank and 31,000 for the top. Synthesis gives about 9,700 for a bank and
61,700 for the top's own logic (see Outline). The ports, registers and reset
rules are given in the Tapaculo-L2C interface document, and this document
refers to them without repeating them.

.. list-table:: Main parameters
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - banks
     - 4, each 8 KB, 4 ways, 64 sets of 32-byte lines
   * - bank of a line
     - bank *b* serves cluster *b*/2 for ``line[0]`` = *b* % 2
   * - snoop pairs
     - pair 0 is banks 0 and 2, pair 1 is banks 1 and 3
   * - internal transfer width
     - ``TRANSFER_WIDTH`` (W) in ``l2c_pkg``, 64 to 256. It is set to 128,
       because the top did not route at the planned 256 (see Floorplan). The
       RTL also works at 256
   * - outbound queue of a bank
     - ``OUT_DEPTH`` in ``l2c_pkg``, 8 lines (see Stalls)
   * - beats for a line on a bank link
     - 256/W
   * - clocks
     - ``clk_core`` 150 MHz, ``pclk`` 50 MHz, asynchronous
   * - modes
     - ``func`` and ``shift``

Protocol
--------

Each line in a bank is in M, O, E, S or I. Across the two banks of a pair, at
most one holds a line in M, O or E. A line in M or E has no other copy, and a
line in O can have one copy in S. The clusters keep their inner caches
coherent with their own banks, and the request link has no snoop channel
toward a cluster, so the banks hold every copy that this protocol tracks.

A read from cluster *c* sends a lookup to *c*'s bank and a snoop to the peer
bank of the same pair in the same cycle, and queues a speculative memory
fetch. A write sends a lookup and an invalidating snoop, and needs no memory
read. Every miss, read or write, ends with a ``FILL`` op that writes the line
and its final state into the own bank.

.. list-table:: Transactions (own bank state, peer bank state, outcome)
   :header-rows: 1
   :widths: 10 12 12 22 22 22

   * - request
     - own
     - peer
     - data from
     - final own / peer
     - other effects
   * - read
     - M, O, E, S
     - any
     - own bank
     - unchanged / unchanged
     - fetch killed. A peer in O also sends its line, which is dropped
   * - read
     - I
     - M
     - peer bank
     - S / O
     - fetch killed, the line fills the own bank as S
   * - read
     - I
     - O
     - peer bank
     - S / O
     - fetch killed, the line fills the own bank as S
   * - read
     - I
     - E
     - memory
     - S / S
     - 
   * - read
     - I
     - S
     - memory
     - S / S
     - 
   * - read
     - I
     - I
     - memory
     - E / I
     - 
   * - read
     - I
     - any
     - memory, error
     - I / as above
     - ``cC_rd_err``, no copy kept
   * - write
     - any
     - any
     - cluster
     - M / I
     - no memory read, the peer's data is discarded

A read whose line comes from the peer with an uncorrectable error is also
delivered with ``cC_rd_err``, and its fill writes I. The peer keeps its copy.

A lookup miss picks a victim in the own bank. A victim in M or O leaves on the
bank's outbound link and is written back through a victim buffer. A victim in
E or S is dropped.

Bank operations
~~~~~~~~~~~~~~~

The table is the complete behaviour of a bank op. The state columns use the
way that matches the op's tag, or the victim way for a lookup miss. The
answer of every op carries ``ans_line``, ``ans_state`` (the state found) and
``ans_way``. A held tag write is marked "hold" (see Stalls).

.. list-table:: Bank op and state found
   :header-rows: 1
   :widths: 16 10 12 24 14 24

   * - op
     - found
     - hit, kill
     - answer flags
     - next state
     - line out
   * - ``LOOKUP_READ``
     - I
     - 0, 0
     - ``ans_victim`` if the victim is M or O
     - unchanged
     - victim, if M or O
   * - ``LOOKUP_READ``
     - M, O, E, S
     - 1, 1
     - ``ans_data``
     - unchanged
     - the line
   * - ``LOOKUP_WRITE``
     - I
     - 0, 0
     - ``ans_victim`` if the victim is M or O
     - unchanged
     - victim, if M or O
   * - ``LOOKUP_WRITE``
     - M, O, E, S
     - 1, 1
     - none
     - unchanged
     - none
   * - ``SNOOP_READ``
     - I
     - 0, 0
     - none
     - I
     - none
   * - ``SNOOP_READ``
     - S
     - 1, 0
     - none
     - S
     - none
   * - ``SNOOP_READ``
     - E
     - 1, 0
     - none
     - S, hold
     - none
   * - ``SNOOP_READ``
     - O
     - 1, 1
     - ``ans_data``
     - O
     - the line
   * - ``SNOOP_READ``
     - M
     - 1, 1
     - ``ans_data``
     - O, hold
     - the line
   * - ``SNOOP_INVAL``
     - I
     - 0, 0
     - none
     - I
     - none
   * - ``SNOOP_INVAL``
     - M, O, E, S
     - 1, 0
     - none
     - I, hold
     - none
   * - ``FILL``
     - 
     - 0, 0
     - none
     - ``op_state`` in ``op_way``
     - none, and ``in_free`` pulses

A lookup never changes a tag. The write's data and its state M arrive with its
``FILL``, which goes to the hit way or to the victim way.

Serialization
~~~~~~~~~~~~~

The ordering point serializes each line, and it also keeps one transaction at
a time on each set of a pair. A transaction holds its set from issue until the
event in the list below:

* both answers are in, for a read that hits in the own bank
* its ``FILL`` has been sent to the own bank, for a read miss and for every
  write, hit or miss
* also the victim line has been accepted by a victim buffer, for a lookup
  with ``ans_victim``

A bank runs its ops in order, so a ``FILL`` sent before a later op of the same
set has written its tag before that op reads the tags. A write hit holds its
set like a miss, because a later miss in the same set could otherwise choose
the written way as a clean victim before the write's ``FILL`` arrives (see
Model check). A request to a line that has a transaction in flight waits until
that transaction has sent its ``FILL``, or, for a read hit, until its entry is
released.

A victim buffer compares its line with every request, so a request to a line
that waits in a victim buffer waits for the write response. The victim, the
fill and every tag write of a set therefore happen with no other op of that set
in either bank of the pair, and the banks need no tag bypass. Each cluster
keeps one queue head for each pair and issues in order within a pair, so a
wait on one pair never blocks the other. Order between the pairs is free, and
the pair bit of each returned credit tells the cluster which of its requests
was issued.

Speculative fetch
~~~~~~~~~~~~~~~~~

Every read queues a fetch of its line in its issue cycle when the fetch queue
has a free entry. The fetch becomes eligible in the cycle in which the first
answer of its read arrives, which is cycle 6 of the latency table when no hold
delays it. In that cycle the kill compare takes the registered answers of all
four banks, and an answer that kills frees the entry. An eligible fetch is
handed to the AXI4 slice at the pins in the next cycle at the earliest. The
slice holds two read addresses and drives AR at a following ``axi_phase``
edge. A kill that arrives before the fetch has been handed over still frees
it, so the compare of each cycle gates only the hand-over. Once the fetch is
in the slice it counts as issued, and a later kill only marks it, so its data
is accepted and dropped.

A fetch is needed whenever there is no own hit and no M or O answer, so a read
that found the queue full queues its fetch when its answers are in. Such a
needed fetch is eligible at once and takes a free entry ahead of any new
speculative fetch, so it cannot starve.

Top units
---------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - unit
     - contents
   * - cluster port (two)
     - request input register and queue of 8 entries, which shows the two
       oldest requests of each pair to the ordering point, request credits on
       one bit for each pair, 2 write-line buffers with their own credit
       return, read data output register, and the local half of the crossbar
       with a copy of each own bank's outbound queue
   * - ordering point
     - in-flight table of 16 transactions with line and set compare, issue to
       the banks with one op for each bank in a cycle, registered ``ready`` and
       ``line_ready`` of every bank, ownership of each bank's inbound register,
       fetch allocation, response collection
   * - crossbar
     - a local half at each cluster port between the cluster and its two
       banks, and one line bus each way between each half and the centre for
       interventions, fills and victims. The centre registers every beat
       toward a cluster port and every victim beat toward the victim buffers.
       Each destination takes one source a cycle and assembles a line from
       256/W beats
   * - memory interface
     - fetch queue of 8 entries (27-bit line, ARID 0 to 7) with the kill
       compare and issue gate, 4 fill buffers and 4 victim buffers in flops,
       and the AXI4 slice beside the pins, which holds a queue of two read
       addresses and the AR, R, AW, W and B registers with one 256-bit beat a
       line
   * - registers
     - APB3 slave in the ``pclk`` domain, handshake into ``clk_core``, way
       enables, ECC log and status
   * - reset and test
     - reset synchronizers with a ``scan_mode`` bypass, clock gates behind a
       wrapper

Every interface between the units is registered at the sending side, because
the units lie up to 1.5 mm apart in the band and the spine.

A request issues in a cycle when its line has no transaction that is still to
send its ``FILL``, its set is free in the pair, its line is in no victim
buffer and an in-flight entry is free. Both banks of the pair must allow the
op, as seen in their registered ``ready`` and ``line_ready`` two cycles
earlier. A ``LOOKUP_READ``, ``LOOKUP_WRITE`` or ``SNOOP_READ`` needs both, and a
``SNOOP_INVAL`` or ``FILL`` needs ``ready`` alone. For W below 256, a bank is
sent no other op that can make a line in the 256/W - 1 cycles after such an
op, so that its outbound link keeps up. A pending ``FILL`` goes ahead of a new
request in its bank, because it ends a transaction and frees its set.

When the heads of both clusters can issue on one pair, the ordering point
alternates between them. The cluster of each pair is picked from the previous
cycle's compare results, and the compares of the current cycle gate only the
op's valid, so a head that was blocked in the last cycle gives way to the
other cluster's head. When
a single in-flight entry is free, the two pairs take turns at it. Issue starts
6 cycles after every bank has swept its tags, after the initial credits. The
credit of a request is returned on its pair's bit two cycles after its issue.

A hit's in-flight entry is released when both answers are in and a line from
the peer, if any, has been dropped. The line's requester and id travel in the
cluster port's copy of the bank's outbound queue, which it keeps from
``ans_data`` and ``ans_victim``, so the entry is not held while the line drains.

An intervention line leaves the peer bank once and is taken in the same beat
by the requester's cluster port and by the own bank's inbound link, where the
own bank's ``FILL`` writes it as S. Interventions into one bank take its
inbound register in the order of their lines in the peer bank's outbound
queue, because a later line could otherwise wait for ever behind an earlier
one. A write's data moves from its write-line buffer into the own bank's
inbound register after both answers are in, and then its ``FILL`` writes it
with state M. The write-line credit returns when the data has left the
buffer. A line from the centre takes the cluster's read data register ahead
of a line from an own bank, because the centre cannot hold it.

The ``FILL`` of a miss writes state M for a write, I after a memory or ECC
error, S when the peer answered in any valid state, and E when the peer
missed.

Bank units and pipeline
-----------------------

A bank contains the op input register behind a two-entry skid buffer, the tag
pipeline with compare, parity check and victim choice, pseudo-LRU state in
flops (3 bits for each set), the way enables, the data path with SEC-DED
encode and decode (four (72,64) codes for a line), an outbound queue of
``OUT_DEPTH`` lines, an inbound line register, the W-bit link logic, the tag
sweep after reset and the ECC error report.

Every SRAM access belongs to an op in the pipeline, so the single ports
collide only where the stalls below say. Bank cycle 0 is the cycle in which an
op sits in the input register. With no wait in the skid buffer, that is the
cycle after the top drives ``op_valid``. A macro performs an access at the
rising edge that ends the cycle in which its address and enable are at its
pins.

.. list-table:: Bank pipeline
   :header-rows: 1
   :widths: 12 88

   * - bank cycle
     - work
   * - 0
     - op in the input register, tag address and enable at both 64x64 macros
       from the port registers (a ``FILL`` writes its tag here)
   * - 1
     - both tag words registered at the macro pins, pseudo-LRU bits read
   * - 2
     - compare four ways, parity, state and next state, victim choice. The
       data and check macros are addressed from the compare (a ``FILL`` writes
       its line here)
   * - 3
     - answer registered and sent to the top, read words registered at the
       macro pins, state change and pseudo-LRU update registered, the
       pseudo-LRU bits written
   * - 4
     - tag write of a state change at the tag macros, SEC-DED decode and
       correction, the line pushed into the outbound queue, ``in_free`` after
       a ``FILL``
   * - 5
     - the outbound beat register drives the first beat on the link
   * - 6
     - ECC event on ``ecc_valid``, for a data error in a line that left or a
       tag parity error seen in bank cycle 2

The data macros take their address straight from the stage-2 compare. The
address arrives about 3.2 ns into the cycle against a setup of about -0.2 ns
at the slow corner, and the chip selects and write enables come from flops
decoded from the op kind one stage earlier. Every lookup and ``SNOOP_READ``
reads its way whether or not a line leaves, so the enables do not wait for the
compare. A miss reads the pseudo-LRU way, because a dirty victim exists only
when no enabled way is free, and this keeps the free-way search off the path
to the address pins.

A ``FILL`` writes its tag and its data in its own port slots, so it needs no
extra port cycle. A miss reads its victim in its own data slot, and its
``FILL`` writes the new line later. Tags are written one way at a time through
the macro's bit mask, so a write never carries the other way of its word.

The state change of a snoop and the pseudo-LRU update are applied from
stage-3 registers, one cycle later than in the first plan, so that no compare
result reaches the tag port registers, the skid buffer or ``ready`` in the
cycle of the compare. The pseudo-LRU state changes on a ``LOOKUP_READ`` hit and
on every ``FILL``. The ordering point releases a set in the cycle after it
sends the set's ``FILL``, so the next op of the set can read the bits while the
``FILL`` is in stage 3, or in stage 2 when a tag-write hold kept the ``FILL`` a
cycle in the skid buffer. The read of the pseudo-LRU bits therefore takes the
update of its set from the stage-3 registers and that of a ``FILL`` of its set
in stage 2. Both come from flops, so the path from the victim choice to the
data macros' address does not grow.

Stalls
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - stall
     - cause
     - effect
   * - tag-write hold
     - A state change takes the tag port in its bank cycle 4, which is the
       port slot of the op four places behind it.
     - That op waits one more cycle in the skid buffer. ``ready`` falls early
       enough that the skid buffer never holds more than two ops.
   * - outbound room
     - Every outbound entry is reserved, for a line in the queue or for an
       op slot that ``line_ready`` has already granted.
     - ``line_ready`` goes low until an entry is released.
   * - link rate
     - For W below 256, a line takes 256/W cycles on the link.
     - The top starts at most one op that can make a line every 256/W
       cycles in a bank.
   * - sweep
     - After reset the bank writes I into all sets.
     - ``ready`` and ``line_ready`` stay low for the sweep.

These are the only stalls in the bank. The pseudo-LRU read above is its only
bypass.

The bank has two registered flow-control outputs, and the top registers both,
so an op can arrive two cycles after either falls. ``ready`` is high only while
the skid buffer could take every op that ``ready`` may still admit, even if
every snoop now in bank cycles 0 to 2 turns out to change a state. It admits a
``FILL`` or ``SNOOP_INVAL`` on its own. ``line_ready`` gives the room in the
outbound queue, and an op that can make a line (``LOOKUP_READ``,
``LOOKUP_WRITE``, ``SNOOP_READ``) needs both. A full outbound queue therefore
never blocks the ``FILL`` that frees an inbound register, which is the
deadlock across a pair that a single ``ready`` allowed (see Model check).

The bank reserves an outbound entry for every cycle in which ``line_ready`` is
high, three cycles before the op can arrive. It releases the entry when the
slot passes with no line op, when the compare finds no line, or when the
line's last beat has been loaded into the beat register. Every release comes
from a register, so neither the compare nor ``out_ready`` lies on the path to
``line_ready``, and an entry is held for about ten cycles from grant to
release. With ``OUT_DEPTH`` = 8, a bank can start about 0.8 line ops a cycle,
against the 0.75 that the sustained workload needs. The depth was set from
four findings: the second reading's estimate of about eight lines for the
issue-to-drain loop at 0.75 ops a cycle, the model check's finding that the
ops already admitted need three entries beyond those of the workload, the
0.80 ops a cycle that read hits reach at full rate in one bank, and the bank
outline, which the eight-line queue fills to the planned utilization (run
``bank-p2-depth8``). The depth is a package parameter, so the banks and the
top's copies of their queues always agree.

The SRAMs' slow-corner clock-to-output is 5.15 to 5.3 ns of the 6.666 ns
period, so every read port is captured by a register beside the macro's pins
with no logic in between.

Latency and throughput
----------------------

.. list-table:: Latency at W = 128, without contention
   :header-rows: 1
   :widths: 10 45 45

   * - cycle
     - read hit in the own bank
     - owner intervention from the peer bank
   * - 0
     - request on the cluster link, registered in the request queue
     - the same
   * - 1
     - ordering point, issue register
     - the same, with the snoop to the peer
   * - 2
     - wire into the bank's skid buffer
     - wire into both banks
   * - 3 to 7
     - bank cycles 0 to 4
     - peer bank cycles 0 to 4
   * - 8
     - first beat on the link, taken by the cluster port
     - first beat across the band into the crossbar centre's register
   * - 9
     - second beat, the line into the cluster output register
     - first beat from the centre to the requester's port
   * - 10
     - first data at the cluster port
     - second beat, the line into the cluster output register
   * - 11
     - 
     - first data at the cluster port

The registered hit and owner answers leave the banks in cycle 6, and the kill
compare and issue gate of the fetch queue use them in that cycle. A line needs
256/W link beats before the 256-bit port can present it, which adds
256/W - 1 cycles to both paths. The intervention path has one register stage
on the line buses, in the crossbar centre. At W = 256 a read hit would take 9
cycles and an intervention 10. W = 64 would give 12 for a read hit, which
breaks the limit, so W stays at 128 or more.

.. list-table:: Latency measured by the testbench at W = 128
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - measured
     - limit
   * - ``read_hit_latency_cycles`` (all four banks)
     - 10
     - 11
   * - ``intervention_latency_cycles`` (all four banks)
     - 11
     - 11

Kill path
~~~~~~~~~

A bank's registered owner hit must stop a pending fetch in one cycle. The path
runs from the answer flops at the bank's pins, across about 1.5 mm of band to
the fetch queue at the centre, through an 8-entry compare of 27 bits and into
the issue gate, which loads the register that hands a fetch to the AXI4 slice.
The estimate below has no extracted wire and is only a budget. The placed top
(run ``top-p16``, placement wires, with the bank's timing views) has no
negative endpoint at the slow corner, and its least slack is 0.238 ns, on the
``out_ready`` paths from the cluster ports into the banks.

.. list-table:: Kill path budget (estimate, slow corner)
   :header-rows: 1
   :widths: 60 40

   * - step
     - ns
   * - answer flop clock to output and pin
     - 0.6
   * - 1.5 mm of buffered wire on Metal3 or Metal5
     - 0.9
   * - 27-bit compare of 8 entries
     - 0.8
   * - kill merge, entry select and the slice's input register
     - 1.0
   * - setup, uncertainty (0.2) and 5% OCV of the clock tree
     - 0.6
   * - total, against a period of 6.666
     - 3.9

Peak and target
~~~~~~~~~~~~~~~

Each request takes one tag slot in both banks of its pair, so the block can
start at most two requests a cycle, one for each pair. Each cluster's output
register takes one source a cycle and needs 256/W beats for a line, so each
cluster receives at most W/256 lines a cycle. The peak is therefore 2W/256 line
transfers a cycle, 1 at the built W = 128. The target of 3W/512 (0.75 at
W = 128) is 75% of the peak. It leaves a quarter for fills, tag-write holds, set waits and
misses. With a single in-order head for each cluster, pair conflicts alone
would cost that quarter (1.5 of 2 requests a cycle with address bit 5 random),
which is why each cluster has one head for each pair.

Sustained workload
~~~~~~~~~~~~~~~~~~

The sustained workload is a fixed mix over a working set that fits the cache.
Its throughput is counted at the cluster ports, and it is also the activity
run for power. A line transfer is one read line returned (a cycle with
``cC_rd_valid``) or one write line accepted (a cycle with ``cC_req_valid`` and
``write``), on either link.

Both clusters send the same pattern of 40 requests, each in its own regions.
Each sends a request in every cycle in which it holds the credits it
needs and never waits otherwise. The *n*-th request of cluster *c* uses slot
*k* = *n* mod 40 of round *r* = *n* / 40.

.. list-table:: Pattern of one round
   :header-rows: 1
   :widths: 14 22 12 52

   * - slots
     - kind
     - share
     - line
   * - 9
     - shared write
     - 2.5%
     - *m*-th shared write of the cluster: index *i* = (*m* + *c*) mod 32 of
       its own region X\ :sub:`c`
   * - 19
     - intervention read
     - 2.5%
     - *m*-th shared read: index *i* = (*m* + 8 + *c*) mod 32 of the other
       cluster's region X\ :sub:`1-c`
   * - 29
     - read miss
     - 2.5%
     - stream op *t* = 2\ *r* of region Z\ :sub:`c`
   * - 39
     - write miss
     - 2.5%
     - stream op *t* = 2\ *r* + 1 of region Z\ :sub:`c`
   * - all others
     - own read hit
     - 90%
     - *h*-th private read: region P\ :sub:`c`

The regions split the sets of each pair so that they never evict each other.
A line address is ``{tag, set, pair}``.

.. list-table:: Regions of cluster c
   :header-rows: 1
   :widths: 14 18 24 44

   * - region
     - pair
     - set
     - tag
   * - P\ :sub:`c`
     - *h* mod 2
     - (*h*/2 + 24\ *c*) mod 48
     - 0x00100 + 0x10\ *c* + (*h*/96) mod 4
   * - X\ :sub:`c`
     - *i* mod 2
     - 48 + (*i*/2) mod 8
     - 0x00200 + 0x10\ *c* + *i*/16
   * - Z\ :sub:`c`
     - (*t* + *c*) mod 2
     - 56 + (*t*/2 + 4\ *c*) mod 8
     - 0x10000 + 0x8000\ *c* + *t*/16

These choices keep every bank at four lines or fewer in each private and
shared set, so no resident line is evicted. The two clusters' private walks
stay 24 sets apart, and within a round the two clusters' shared and stream ops
fall on different pairs or sets four apart. A shared line is read once by the
other cluster between two of its writes, 7 to 9 rounds before the next write,
so every shared read is an intervention from M and every shared write hits
in O and invalidates an S copy. Stream lines are new, so stream reads fill E
from memory and stream writes fill M, and each write-miss set writes back a
dirty victim once it is full.

The run has three phases:

1. Preload. Each cluster writes its 384 private lines in the order of *h* and
   its 32 shared lines in the order of *i*, and waits until it holds all its
   credits.
2. Warm-up. Both clusters run the pattern from *n* = 0 for 4,000 cycles.
3. Measurement. The next 10,000 cycles are counted, and they are the power
   activity window. The bench then stops sending, drains and checks every
   read against the reference model.

The memory model holds ``axi_arready``, ``axi_awready`` and ``axi_wready`` high,
returns each R beat 8 memory cycles after its AR handshake and each B beat 4
memory cycles after its W handshake. The bench prints
``FIGURE transfer_width`` (W) and ``FIGURE line_transfers_per_kcycle``, the count
of the window divided by 10. The goal is a count of at least 3000 W / 512
each kilocycle, 1500 at W = 256 and 750 at W = 128.

Estimate
~~~~~~~~

In one round of both clusters, 80 requests move 80 lines. They use 80 pair
slots for lookups, 8 for fills (intervention, shared write and both stream
ops of each cluster) and 4 holds (the M to O snoop of each intervention and the
S to I snoop of each shared write), counted at one or two slots each. That is
92 to 96 pair slots, spread over two pairs, so a round takes 46 to 48 cycles.

.. list-table:: Sustained estimate and resources at W = 256
   :header-rows: 1
   :widths: 46 27 27

   * - item
     - estimate
     - limit or size
   * - line transfers a kilocycle
     - 1,670 to 1,740
     - at least 1,500
   * - in-flight entries (hits held 6 cycles, misses about 30)
     - about 12
     - 16
   * - fetch queue entries (every read for 5 cycles, misses for 25)
     - about 8, often full
     - 8
   * - victim buffers (one write-back each 24 cycles, 14 cycles each)
     - under 1
     - 4
   * - write-line buffers of a cluster (0.04 writes a cycle, 10 cycles)
     - under 1
     - 2
   * - request credits of a cluster (0.8 requests a cycle, 5-cycle loop)
     - about 4
     - 8

Set waits are rare because the walks never meet on a set within a hold, and
the estimate leaves them out. The fetch queue is often full of entries that
will be killed, so about half the misses queue their fetch when their answers
are in. That costs those misses about 5 cycles and no throughput.

The estimate above was made at the planned W = 256. At the built W = 128 each
cluster's output register takes half a line a cycle. Reads are 38 of 40
requests, so the port limit is 2 x 0.5 x 40/38, or about 1,050 lines a
kilocycle, against a goal of 750.

.. list-table:: Sustained workload measured by the testbench at W = 128
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - measured
     - goal
   * - ``line_transfers_per_kcycle``
     - 1,000 (950 reads, 50 writes)
     - at least 750

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 26 32 10 32

   * - use
     - IHP macro
     - each bank
     - sky130 map
   * - tags, two ways a word, 64 sets
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 2
     - two 256x32 for each, 64 of 256 words used
   * - data, one 64-bit word of a line in each
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 4
     - two 256x32 for each
   * - check bits, 8 for each data word
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 1
     - one 256x32

That is 7 macros a bank and 28 in all on IHP, and 13 a bank (52 in all) of
``sky130_sram_1kbyte_1rw1r_32x256_8`` on sky130, used through the read-write
port only with port 1 tied off. A tag entry holds the 20-bit tag, a 3-bit
state and a parity bit in one 32-bit half of a word. Data macro *k* holds word
*k* of the line at address ``{set, way}``, and the 256x32 at the same address
holds the four 8-bit check fields, word *k* in bits [8\ *k* + 7 : 8\ *k*].

The wrappers ``l2c_sram_64x64``, ``l2c_sram_256x64`` and ``l2c_sram_256x32`` and
the clock-gate wrapper ``l2c_clock_gate`` hold every kit-specific line. BIST
inputs are tied off, BIST is disabled and A_DLY is tied to 1. The clock gate is
``sg13g2_slgcp_1`` on IHP and ``sky130_fd_sc_hd__sdlclkp_1`` on sky130. The
script ``scripts/gen_kit_maps.py`` generates the wrappers of both kits from the
installed kits, so no map is written by hand. Read data appears after the
rising edge that samples ``cs`` with ``we`` low and is captured at the next
rising edge.

The sky130 netlist is synthesized only, at its 100 MHz constraint, as the
reference. Its SRAM models are typical-only, so any timing figure of the sky130
netlist is an estimate.

Floorplan
---------

The die is 2922.72 x 2300 um. Banks are 1241.44 x 870 um in the four quadrants
with a 20 um margin at the die edges. Between them the top has a horizontal band
across the middle and a vertical spine, so no two partitions touch and no
plain channel is needed.

.. list-table:: Sizes and margins
   :header-rows: 1
   :widths: 36 64

   * - quantity
     - derivation
   * - die width
     - 20 + 1241.44 + 399.52 + 1241.44 + 20 = 2922.4 um, rounded up to the
       site grid, 2922.72 um
   * - die height
     - 20 + 870 + 520 + 870 + 20 = 2300 um. The band is 138 rows of
       3.78 um, 521.6 um, and the southern margin 18.3 um
   * - die area and aspect
     - 6.722 mm2 of the 6.8 mm2 goal, 2922.72/2300 = 1.27
   * - bank core
     - 1229.76 x 854.28 um (2,562 sites) inside the 1241.44 x 870 outline,
       1.051 mm2
   * - macro column
     - 2 x 64.36 + 4 x 118.78 = 603.8 um of macros, plus one 80 um corridor
       shared by the tag macros and four of 40 um, is 844 um of the core's
       854
   * - logic strip beside the column
     - 1235.52 - 784.48 = 451.0 um, of which 445.0 um on the site grid. The
       256x32 (416.64 um) leaves a channel of 28.3 um beside the column, which
       ends at the north edge
   * - macro area in a bank
     - 784.48 x 603.84 + 416.64 x 118.78 = 0.523 mm2
   * - standard-cell area in a bank
     - 1.051 - 0.523 = 0.527 mm2
   * - bank utilization
     - planned: 23,000 cells at 16.4 um2 on average, 0.377 mm2, 62% of
       0.608 mm2 (die less macros). Built: 9,746 cells at synthesis, placed at
       62.1% of 0.527 mm2 and at 65.4% (0.345 mm2) after the tree, hold repair
       and routing (run ``bank-p24``)
   * - top area
     - band and spine inside the core rows, 2.235 mm2. Planned: 31,000 cells
       at 16.4 um2, about 25%. Built: 55,324 cells at synthesis, 1.16 mm2
       placed, 51.9%, and 55.9% routed (run ``top-p39``)
   * - cut between a band end and the spine
     - 2W + 403 nets by the count below, 659 at W = 128. The placed top
       carries 1,600 to 3,100 routed nets across the band's cuts (run
       ``top-p16``)
   * - horizontal tracks in the band
     - 521.6 / 0.42 = 1,241 on each of Metal3 and Metal5, 2,483 in all. With
       the router's layer adjustments 2,170 are usable
   * - cluster pins on a band end
     - 570 pins in 521.6 um. Metal3 and Metal5 at every second track give
       1,241 places, 46% used
   * - AXI4 pins on the north end of the spine
     - 601 pins in 400 um. Metal2 and Metal4 (0.48 um pitch) give 1,666
       places at every track and 833 at every second track (72%)
   * - bank pins
     - 169 + 2W pins, 425 at W = 128, need 102 um of the bank's south edge
       at every track of Metal2 and Metal4, or 204 um at every second track,
       within the 445 um strip. They are spread over x = 10 to 441 um
   * - static IR drop
     - 1.5% of the supply in each bank and 1.5% in the top, so their sum
       stays within 3% on each rail (18 mV each at 1.2 V)

.. list-table:: Nets across the cut at one band end
   :header-rows: 1
   :widths: 60 40

   * - group
     - nets
   * - two line buses, data and control (valid, last, txn, victim, err)
     - 2W + 16
   * - the two oldest requests of each pair to the ordering point (valid,
       write, line)
     - 2 x 2 x 28 = 112
   * - ops to two banks
     - 2 x 39 = 78
   * - answers from two banks
     - 2 x 60 = 120
   * - ``ready``, ``line_ready``, ``init_done`` and ``in_free`` of two banks
     - 8
   * - ECC events of two banks
     - 2 x 29 = 58
   * - way enables and injection
     - 11
   * - total
     - 2W + 403

.. list-table:: Bank placement
   :header-rows: 1
   :widths: 20 20 20 40

   * - bank
     - quadrant
     - orientation
     - lower-left corner (um)
   * - ``u_bank0``
     - northwest
     - R0
     - (20.16, 1409.94)
   * - ``u_bank1``
     - southwest
     - MX
     - (20.16, 18.3)
   * - ``u_bank2``
     - northeast
     - MY
     - (1661.12, 1409.94)
   * - ``u_bank3``
     - southeast
     - R180
     - (1661.12, 18.3)

Inside a bank in R0, six macros (the two 64x64 and the four 256x64) stand in a
column along the inner (east) edge. The two tag macros sit at the column's
south end and face each other across one 80 um corridor: ``u_tag0`` is placed
in MX at the core's south edge with its pins north, and ``u_tag1`` above the
corridor in R0 with its pins south. The four data macros stand above them in
R0 with their pins south, each over a 40 um corridor of logic that holds its
pin registers, and the 256x32 sits in the northwest corner over its own
corridor. The logic fills the west strip. The bank's pins, the W-bit links and
``clk_core`` among them, sit on the south edge at its west end, where the band
meets the cluster's edge. The mirrored copies all face the band at the outer
ends of the die.

The first plan had every column macro in R0 over its own corridor. That left
the compare logic of the four ways split between two corridors, with 141 nets
across ``u_tag0`` on TopMetal1, and global routing overflowed by 1,294 tracks
over and between the tag macros. With the tag macros facing, the overflow was
283 tracks (runs ``bank-p10-pin-registers`` and ``bank-p11-facing-pins``), and
the wire and the placed timing improved as well (``bank-p5-facing-tags``).
The registers at the SRAM pins are fixed in front of their macros before
global placement, and the inbound line registers, which also feed the
check-bit encoders, sit beside their corridor's mouth in the west strip (run
``bank-p19-anchors``).

The bank of run ``bank-p24`` is placed at 62.1% of the area outside the macros
and routed with no router marker. Its sign-off figures are in the README.

The cluster 0 pins are on the west edge of the band and the cluster 1 pins on
the east edge. Each cluster port and its crossbar half sit at the outer end of
the band, between the cluster's pins and its two banks' pins, so a cluster's
own reads and writes never cross to the centre. Only the line buses, the
requests and the banks' ops and answers cross the cut. The ordering point and
the fetch queue sit at the centre, so the kill path from each bank is about
1.5 mm of wire. The AXI4 pins are on the north end of the spine, with the
AXI4 slice, the fill and victim buffers and the rest of the memory interface
below them. The APB3 pins and the registers are on its south end.

At the planned W = 256, global routing of the first placement asked for 104%
of the band's and spine's capacity, with about 2,100 nets leaving each band
end. W was halved to 128, which the sizing range and the latency limit both
allow. The widened outline, the smaller scan flop, thinner TopMetal1 straps
and a smaller ordering point then took the overflow from 238,405 tracks (run
``top-p16``) to 93,878 (run ``top-p23``). Two changes closed the rest. Each
cluster keeps 2 write-line buffers in place of 4, which the sizing above
allows, and the port buffers join the region of the logic that they serve and
stand next to their pins. Placed outside every region, they had made each
cluster link bit cross its port twice. The overflow is now under 10,000
tracks, which the detailed router clears with no violation (runs ``top-p26``
to ``top-p41``).

Banks route on Metal1 to TopMetal1, with their grid on Metal5 and TopMetal1 and
their supply pins on TopMetal1. Metal5 straps cross the SRAM supply pins, which
run on Metal4. The top routes signals on Metal1 to TopMetal1 and uses
TopMetal2 for horizontal power straps only. These straps cross the banks, join
their TopMetal1 pins and are fed at the west and east die edges.

Clocks
------

.. list-table:: Timing constraints
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - ``clk_core``
     - 6.666 ns, slow corner (1.08 V, 125 C) with 5% OCV, hold also at the
       fast corner
   * - ``pclk``
     - 20 ns, asynchronous to ``clk_core``
   * - uncertainty
     - 200 ps for setup, 50 ps for hold
   * - shift clock
     - 40 ns on both clock ports
   * - cluster links
     - 2.7 ns input and output delay
   * - AXI4
     - 3.3 ns input and output delay, on ``clk_core`` with no multicycle path
   * - APB3
     - 10 ns input and output delay, on ``pclk``

The only crossings between ``clk_core`` and ``pclk`` are the APB request and
acknowledge through two-flop synchronizers, the core-ready flag seen by the
APB half through a third, and the holding flops of the write flag, register
index, write data and read data. The core-ready flag is low while the core
domain is in reset or sweeping its tags, and the APB half answers an access
with the error flag from its synchronized copy. The core half ignores a
request while it is not ready. The holding flops are stable for at least two
synchronizer cycles before they are used, so the paths between the clocks
carry a maximum delay of one ``clk_core`` period, measured without clock
latency, instead of a false path.

The clock pin is on the south edge at the southwest corner, beside the chip's
clock pad. A trunk runs north in the west margin to the band and east along
the band to the die centre, where an H-tree feeds the four bank clock pins at
the outer ends of the band at equal distance, and the top's own sinks. Each
bank balances its registers with its seven SRAM clock pins. The top's sinks
are delayed to the banks' internal latency, taken from their timing views.

.. list-table:: Clock budget (estimate)
   :header-rows: 1
   :widths: 60 40

   * - part
     - ns
   * - trunk, 1,140 um north and 1,500 um east
     - 1.1
   * - H-tree, 1,500 um to each band end
     - 0.7
   * - inside a bank (run ``bank-p21``: 0.89 to 1.18 ns at the slow corner,
       0.11 ns of skew)
     - 1.8
   * - insertion, against at most 5.1
     - 3.6
   * - skew, at most
     - 0.8

The flat budget is measured over both levels by the project's own flat timing
script. The top's sinks fall into five taps (the band's two ends, the centre
and the spine's two ends), each fed from a node of the trunk or the H-tree
through a chain of delay stages, and each of the top's 191 clock gates is fed
through a buffer of its own from a branch buffer beside its tap, eight feeds
at most on a branch. The chains are first sized at 0.12 ns a stage, but a
routed stage's delay follows the branches and wires that it drives. A balance
step (``flow/l2c_top/clock_balance.tcl``) therefore times the clock twice, once
the tree is built (placement estimate) and again on the routed layout
(extraction scaled as at sign-off), and brings each tap's registers and each
gated group to the banks' mean register arrival. A tap's chain gains or loses
whole stages, and each feed moves to the chain net that comes closest. The
banks' mean register latency is written by the bank's view step, and only the
clock nets that change are routed again, ahead of the last timing repair.

The top's flow repairs timing once more after detailed routing, on its
extracted parasitics scaled by corner as sign-off scales them, with the scan
inputs 0.4 ns tighter, as the flow's constraints already hold the scan outputs.
Only the nets whose pins or cells change are routed again.

Modes and scan
--------------

In ``func``, ``scan_en`` and ``scan_mode`` are 0. In ``shift`` both are 1 and both
clock ports carry the 25 MHz shift clock. Scan flops are mux-D:
``sg13g2_sdfrbpq_1`` where ``Q_N`` is unused, which is 5.4 um2 smaller, and
``sg13g2_sdfrbp_1`` elsewhere. There are eight chains in each bank and eight in the top, 40
in all. The top's ``scan_in[39:0]`` and ``scan_out[39:0]`` carry chains 8\ *p* to
8\ *p* + 7 through bank *p* and chains 32 to 39 through the top. A chain that
joins the ``pclk`` and ``clk_core`` domains has a lockup latch. Clock gates are
``sg13g2_slgcp_1`` with the test enable driven by ``scan_en``. The SRAMs are not
in any chain, and their pin registers are. The chains are stitched by location
after the first global placement, so the RTL ties ``scan_out`` to 0. A flop
that alone feeds the next flop stays ahead of it, and the chains are cut
between such units into lengths within 2 flops of each other.

Resets
------

Each level synchronizes ``rst_core_n`` itself, so a bank is a complete block at
its own level. The APB slave synchronizes ``rst_apb_n`` and sees the core-ready
flag, which ``rst_core_n`` clears, through a further synchronizer. The reset
synchronizers are bypassed by ``scan_mode``.

After ``rst_core_n`` ends, each bank sweeps its 64 sets to I, one set a cycle
with both tag macros written whole, and raises ``init_done``. The top returns
no credit, starts no AXI4 transfer and fails every APB access until all four
banks are done, which is about 70 cycles after the release. The APB handshake
is a four-phase request and acknowledge, both low in reset. A reset of
``pclk`` alone resets the APB slave and its half of the handshake, and leaves
the cache and its registers intact.

The minimum lengths in the interface document follow from the slowest clock
that each reset must clear. The core-ready flag that ``rst_core_n`` clears
must be seen by the APB half through its synchronizer, which takes up to 3 ``pclk`` cycles (60 ns), and by the
memory controller's port at 75 MHz. ``rst_apb_n`` must outlast the core half's
view of the falling request, up to 4 ``clk_core`` cycles (27 ns), plus the
2-cycle release of its own synchronizer. Both minimums are 100 ns, which
covers each with margin.

Outline
-------

The outline follows from the banks at the requirements' start utilization of
62% and from what the top's own logic and wiring need. It is fixed at a die of
2922.72 x 2300 um (6.722 mm2, 1.27:1):

.. list-table:: Outline derivation
   :header-rows: 1
   :widths: 34 66

   * - step
     - figure
   * - bank height
     - set by the macro column: six macros and their corridors take 843.84 um
       of rows, so the core is 854.28 um tall and the bank 870 um
   * - bank width
     - the placed cells with their scan flops take 0.327 mm2 (run
       ``bank-p23``, 2,570 sites). At 62% they need 0.528 mm2 beside the
       0.523 mm2 of macros, so the core is 1.051 / 0.854 = 1,230 um wide,
       2,562 sites of 0.48 um, and the bank 1241.44 um with its margins. The
       bank then starts at 62.1% (run ``bank-p24``)
   * - four banks
     - 4 x 1241.44 x 870 um = 4.320 mm2
   * - the band
     - 138 rows, 521.64 um. Its height is set by wiring, not by cell area:
       each band end carries 2W + 403 nets across its cuts, and with the
       cluster ports' two write-line buffers the band routes with no router
       violation (runs ``top-p26`` to ``top-p39``)
   * - the spine
     - 399.52 um, for the 601 AXI4 pins on Metal2 and Metal4 at every second
       track (833 places) and the memory interface below them
   * - die
     - 2 x (20 + 1241.44) + 399.52 = 2922.4 um wide, rounded up to the site
       grid so that the east banks' edges stay on tracks, and
       2 x (20 + 870) + 520 = 2300 um tall
   * - the top's start utilization
     - 1.16 mm2 of placed cells, 51.9% of the 2.235 mm2 of band and spine
       (run ``top-p39``)

The bank's settings hold its outline, and the top's floorplan script takes the
bank's size from them, so a change of the bank's width moves the die with it.
The floorplan check holds the placed bank to 61 to 63% and the top to this die,
this bank size and the area goal of 6.8 mm2.

Both levels came out far from the plan's cell counts, in opposite directions.
The bank has fewer but larger cells, because more than a third of them are
flops. The top's own logic is about twice the plan:

.. list-table:: Outline check
   :header-rows: 1
   :widths: 34 22 44

   * - item
     - plan
     - built (run)
   * - bank cells at synthesis
     - 23,000
     - 9,746, 3,648 of them flops, W = 128 (``bank-p24``)
   * - top cells at synthesis, banks excluded
     - 31,000
     - 55,324, 10,409 of them flops (commit ac40db4)
   * - top cell area in the band and spine
     - about 25%
     - 51.9% placed, 55.9% routed (``top-p39``)
   * - SRAM macros
     - 28
     - 28

RTL freeze
----------

The bank's RTL is frozen at commit 4a20b63 (``rtl/l2c_bank.sv``, ``rtl/bank``,
``rtl/common``, ``rtl/kit`` and ``rtl/l2c_pkg.sv``). It is signed off (SIGNOFF PASS,
``make signoff`` at commit 22ba205, run ``bank-p24``). A later change to these files
needs a reason from a report, a review or a failing test.

The top's RTL (``rtl/l2c_top.sv`` and ``rtl/top``) is frozen at commit ac40db4,
whose last change halved the cluster ports' write-line buffers for the top's
routing. The routed top of that RTL passes timing, clocks, DRC and LVS at
sign-off (run ``top-p41``). Later changes need a reason from a report, a
review or a failing test, as for the bank.

The power revision's RTL of both levels (``rtl/``) is frozen at commit
``98c3554``, which holds the ECC log rule and the three levers of the section
Power revision. Release 1.4 is laid out from it. The freeze was first declared
at ``80ab2d6``, and moved to ``98c3554`` when sign-off's RTL check could not map
the top's gated register arrays, which are now declared packed.

The bank's pseudo-LRU repair (design review R20) changes
``rtl/bank/l2c_bank_plru.sv`` and ``rtl/bank/l2c_bank_tag_pipe.sv`` after
release 1.6, for a failing test. Release 1.7 lays out the bank from it, and the
top again with the new bank's views.

Power revision (release 1.4)
----------------------------

Release 1.4 lowers the power at the sustained workload by 10% with the
function, the workload and every other target of release 1.3 kept. It is a
new layout of both levels on release 1.3's floorplan: the outline of
2922.72 x 2300 um, the bank's outline, its macro placement and the pin order
stay. The starting RTL is release 1.3's function, with the ECC log rule in
``rtl/``. The two targets are sign-off's power figure of the top, at most
161.6 mW against release 1.3's 179.6 mW, and the total with each bank at its
own activity, at most 90% of the same total for release 1.3.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Sign-off's figure of the top adds each bank instance at the bank's own run,
whose activity is taken at ``u_bank0``. In release 1.3 (run release-1.3, typical
corner, sustained window of 66.66 us) it splits as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - class
     - bank, mW
     - top's own cells, mW
   * - SRAM macros
     - 12.40
     - (the four banks, 106.07)
   * - sequential
     - 9.05
     - 39.82
   * - clock network
     - 3.18
     - 14.82
   * - combinational
     - 1.89
     - 18.89
   * - leakage
     - 0.005
     - 0.016
   * - total
     - 26.52
     - 73.54

In the top, 4,261 of the 10,410 flops have an enable that synthesis built as a
feedback multiplexer, and they run on the free clock. They draw 25.5 mW, about
6.0 uW each, although their outputs change in about 2% of cycles: the clock pin
of ``sg13g2_sdfrbpq_1`` takes about 21 fJ a cycle at the typical corner, which
is 3.2 uW at 150 MHz before any data moves. The flops already behind clock gates
(the line buffers and data registers, 5,448 of them) draw 0.1 to 0.3 uW each
where their enables are rare. The ordering point's entry fields (8.6 mW), the
line copies and request queues of the two cluster ports (9.4 mW), the ports'
ID tables (2.9 mW), the fetch queue (2.1 mW) and the AXI4 slice, victim buffers
and registers (2.2 mW) hold most of it. The clock tree's inverters and buffers
draw 12.7 mW for 10,400 sinks.

In the bank, the data and check macros are read in 48% of cycles at
``u_bank0`` and written in 2.5%, and the tag macros are read in 50%. Only 2,312
of the 4,813 data reads in the window deliver a line. A ``SNOOP_READ`` reads its
way in stage 2 before the compare, and 2,251 of them miss or hit a line that
needs no data. The data and check macros draw 8.8 mW of the bank's 12.4 mW of
macro power. The free-running flops with an enable (the PLRU bits, the skid
buffer, the ECC report) draw 1.8 mW, and the pipeline registers without an
enable 3.3 mW.

The bank draws 26.52, 27.29, 27.31 and 26.54 mW at ``u_bank0`` to ``u_bank3``,
because stream writes go to banks 1 and 2. With each bank at its own activity
the block draws 181.2 mW, so the second target is at most 163.1 mW. The run
record *power-breakdown-1.3* gives the tables by unit and for each SRAM.

Levers
~~~~~~

Each lever was chosen from the breakdown and estimated before it was built.
The estimates use release 1.3's activity.

.. list-table::
   :header-rows: 1
   :widths: 25 35 15 25

   * - lever
     - change
     - saving, mW
     - risk to timing
   * - top clock gates
     - a clock gate for each group of enabled top registers whose load is
       rare, with the register's own load condition as its enable; where that
       condition comes from a late input (a bank's answer, a port), a wider
       enable from registers, with the exact condition kept as a multiplexer
     - 14 to 18 in sequential, 2 to 4 in the clock tree, less about 15 uW for
       each new gate and its feed buffer
     - the enable now meets the gate's setup, earlier than the register's by
       the gate and the tree behind it; the new gates join the top's scheme of
       gates fed from the tap's delay chain, so insertion and skew move
   * - bank clock gates
     - clock gates on the PLRU bits, the skid buffer's entries and the ECC
       report's fields
     - 1 to 1.5 a bank, 4 to 6 in the top's figure
     - low: enables from the bank's own pipeline registers
   * - snoop reads of the data macros
     - a ``SNOOP_READ`` selects the data and check macros only when it hits an
       owner's line, which is the only case in which its data leaves
     - 0.23 reads a cycle of 0.48 at every bank: about 6 a bank in
       sign-off's figure, which prices a macro from the product of its
       enables' duties, and about 8 from the Liberty's read energy at the
       simulated count
     - the chip selects now wait for the compare and the hit's state, as the
       way on the address pins already does (1.2 ns of slack at release 1.3)
   * - clock tree
     - no change of its own: the gates take about 5,000 sinks off the free tree
     - counted in the first lever
     - hold, which the plan keeps at release 1.3's margins

The snoop read lever was added after the first three, from a count of the
reads that deliver a line, and before any layout of it. Levers that were looked
at and not taken: the lookups' reads of a clean victim or a free way (0.02 a
cycle) would put the free-way search on the chip selects, and repair buffers
and leakage are under 5 mW in all. The pipeline registers without an enable would need new enables whose
values reach the ports, so they are left as they are.

Each RTL lever keeps every port cycle for cycle, which ``make compare-release``
checks against release 1.3 on all twelve runs of the bench, and its own mutants
are run by a project script and, where no run catches one, proved equal at the
ports. The owner hit still kills a pending fetch in one cycle, and the tag
lookup stays one per cycle.

Result
~~~~~~

Release 1.4 (run release-1.4) draws 129.28 mW in sign-off's figure, 72% of
release 1.3's, and 130.0 mW with each bank at its own activity, 71.7%. The bank
falls from 26.52 to 18.37 mW, 5.9 mW of it in the data macros, and the top's
own cells from 73.54 to 55.81 mW, 17.5 mW of it in the flops. The clock tree
gains back most of what the gates take off it, because each new gate has a
feed buffer of its own. Timing, hold, flat timing and the clock limits are met
(run record *release-1.4*).

Spare cells (release 1.6)
-------------------------

Release 1.6 lays out both levels again with groups of spare cells, so that a
functional fix found after tape-out can be made on the metal masks alone. The
RTL, the bench, the floorplan, the outline and every pin are release 1.5's, and
no function changes. Every figure of release 1.5 must be kept, and the spare
cells are counted and reported apart from the design's cells. A later metal-only
change is checked against release 1.6's routed layout by sign-off's
``[frozen]`` table with ``keep = ["base_layers", "pins", "outline"]`` (see
Metal-only changes on the spare cells below).

Spare groups
~~~~~~~~~~~~

Spares are placed as groups. Each group is complete on its own, so that a small
change of a few gates and one or two registers can be built from one group with
short wires. A group is named ``spare_<id>``, where the id is a kind letter and
three digits (``spare_g007``, ``spare_r012``), and its cells are
``spare_<id>_<role>``. Any instance whose name starts with ``spare_`` is a spare
cell.

.. list-table:: Kinds of group
   :header-rows: 1
   :widths: 14 8 54 24

   * - kind
     - letter
     - where
     - cells
   * - grid
     - ``g``
     - on the staggered grid of each level
     - full group
   * - corridor
     - ``c``
     - along the middle of the bank's tag corridor
     - full group
   * - extra
     - ``e``
     - beside the top's APB3 register block ``u_regs`` and ordering point
       ``u_order``, and beside the bank's tag pipeline ``u_tag_pipe``
     - full group
   * - reduced
     - ``r``
     - along each data corridor of the bank
     - reduced set

.. list-table:: Cells of a full group
   :header-rows: 1
   :widths: 46 12 42

   * - cell (roles)
     - count
     - for
   * - ``sg13g2_inv_2`` (inv0, inv1)
     - 2
     - inversion, a small drive
   * - ``sg13g2_nand2_1`` (nand0, nand1), ``sg13g2_nor2_1`` (nor0, nor1)
     - 2 each
     - any function, with the inverters
   * - ``sg13g2_a21oi_1`` (a21oi), ``sg13g2_o21ai_1`` (o21ai)
     - 1 each
     - an enable or a clear folded into one stage
   * - ``sg13g2_mux2_1`` (mux)
     - 1
     - a select or a hold
   * - ``sg13g2_xor2_1`` (xor)
     - 1
     - a parity or compare bit
   * - ``sg13g2_buf_4`` (buf)
     - 1
     - a long wire or a fanout
   * - ``sg13g2_sdfrbpq_1`` (flop0, flop1), the design's scan flop with reset
     - 2
     - a new register bit
   * - ``sg13g2_slgcp_1`` (gate)
     - 1
     - the two flops' clock
   * - ``sg13g2_antennanp`` (diode)
     - 1
     - a diode for one rerouted net
   * - ``sg13g2_tielo`` (lo0, lo1, lo2), ``sg13g2_tiehi`` (hi0)
     - 3 and 1
     - the group's own ties

A full group is 22 cells and 301.19 um2 by the Liberty's areas, of which the
logic takes 108.86 um2 and the flops 127.01 um2. A reduced set holds flop0,
flop1, gate, mux, nand0, nand1, diode, lo0 and hi0, which is 9 cells and
210.47 um2. The flow places a full group in three rows about 27 um wide and a
reduced set in two rows about 28 um wide.

Cell mix
~~~~~~~~

The mix follows the cells that the routed netlists use where register and
control fixes are likeliest: the top's ``u_regs`` and ``u_order``, and the
bank's ``u_tag_pipe``. The table below is written by
``scripts/cell_functions.py`` from release 1.5's routed netlists::

    python3 scripts/cell_functions.py \
      --liberty $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
      --level build/l2c_bank/final/l2c_bank.v u_tag_pipe \
      --level build/l2c_top/final/l2c_top.v u_regs u_order

Synthesis flattens the logic, so in the netlists only registers, clock gates
and ties keep their unit's prefix (``u_tag_pipe.write_state_q[2]$_DFF_PP0_``),
while logic cells are numbered (``_06520_``). The script therefore gives a unit
the cells named with its prefix, and the logic in the fan-in cones of its
registers' D pins and its clock gates' enables, back to the nearest register,
tie, macro or port. A cell in the cones of two units counts in both. Cells that
the layout added carry the name of their step, and the script leaves out the
clock tree (``clkbuf*``, ``clock_*``) and the repair buffers (``rebuffer*``,
``hold*``, ``fanout*``, ``input*``, ``output*``, ``load_slew*``,
``max_cap*``). It would leave out fill, tap and antenna cells too, but the
routed netlists hold none. Logic that the layout restructured (``remap*``)
stays in. Macros and the banks are not counted.

.. Generated by scripts/cell_functions.py. Do not edit by hand.

.. list-table:: Cells by function in release 1.5's routed netlists
   :header-rows: 1
   :widths: 30 12 12 12 12 12

   * - function
     - ``l2c_bank``
     - ``u_tag_pipe``
     - ``l2c_top``
     - ``u_regs``
     - ``u_order``
   * - inverter
     - 493
     - 306
     - 7,330
     - 112
     - 2,067
   * - NAND/AND
     - 983
     - 262
     - 7,991
     - 157
     - 2,983
   * - NOR/OR
     - 581
     - 241
     - 2,996
     - 50
     - 1,659
   * - AOI/OAI
     - 1,891
     - 483
     - 20,383
     - 247
     - 7,669
   * - mux
     - 1
     - 0
     - 3
     - 1
     - 0
   * - XOR/XNOR
     - 1,674
     - 222
     - 1,277
     - 12
     - 657
   * - buffer
     - 0
     - 0
     - 0
     - 0
     - 0
   * - flop
     - 3,648
     - 534
     - 10,410
     - 180
     - 1,505
   * - clock gate
     - 23
     - 9
     - 191
     - 1
     - 32
   * - tie
     - 1,609
     - 5
     - 1,280
     - 10
     - 153
   * - other
     - 0
     - 0
     - 2
     - 0
     - 0
   * - all counted
     - 10,903
     - 2,062
     - 51,863
     - 770
     - 16,725
   * - also in another unit's cones
     -
     - 397
     -
     - 1
     - 165
   * - clock tree (left out)
     - 709
     -
     - 2,565
     -
     -
   * - repair buffers (left out)
     - 3,395
     -
     - 21,063
     -
     -
   * - fill, tap and antenna (left out)
     - 0
     -
     - 0
     -
     -

AOI/OAI is the largest class of logic in every column, and
``sg13g2_a22oi_1`` alone makes 1,457 of the bank's 1,891 and 14,023 of the
top's 20,383. Synthesis builds its selects from ``a22oi`` and NAND gates and
almost never uses a mux cell (1 in the bank, 3 in the top). NAND/AND and
inverters come next. XOR/XNOR is 30% of the bank's logic, for the
ECC and the tag compare, but 15% of ``u_tag_pipe``'s and under 5% of the top
units'. The three units have one flop to about 3 logic cells (``u_tag_pipe``,
``u_regs``) or 10 (``u_order``), and all their buffers come from the repair.

The group therefore keeps two inverters, two NAND and two NOR gates as the
general material, one ``a21oi`` and one ``o21ai`` for the AOI/OAI functions, and
one mux for a select or a hold, which does in one cell what an ``a22oi`` does
with an inverted select. One XOR covers a parity or compare bit. The buffer is
there for drive, not for function. Two flops to ten logic cells lies between
the units' own ratios.

Ties, clock and scan
~~~~~~~~~~~~~~~~~~~~

Every spare input is tied by one of its own group's tie cells, never by a net
that logic or another group shares, so that a change cuts one branch and
routes the freed pin. The exceptions are the flops' and the gate's ``SCE`` on
``scan_en``, the gate's ``CLK`` on its domain's clock, the flops' ``SCD`` on
the scan chain and the diode. A tie net is named after its tie cell
(``spare_g007_lo0_net``) and drives at most 8 pins, so that sign-off's
electrical check, which holds IHP's fanout limit of 8, needs no exception for
constant nets. A full group ties 27 pins, which takes four ties. ``hi0`` holds
both flops' ``RESET_B``, the gate's ``GATE`` and five logic inputs, and ``lo0``
to ``lo2`` hold the flops' ``D`` and the other logic inputs. A reduced set ties
12 pins on ``lo0`` and ``hi0``. The netlist shows which logic input sits on
which tie.

The two flops are clocked through the group's clock gate. Its test enable
``SCE`` is the level's ``scan_en``, and its output net ``spare_<id>_gclk``
drives both flops' ``CLK``. Its functional enable ``GATE`` is tied high, not
low as first planned. Sign-off's timer stops the clock at a gate whose enable
is held low even where the test enable is high, which left every spare flop
unclocked in both modes and the scan inputs behind them unconstrained (run
bank-s4). With the enable high, the flops clock in every cycle and hold their
tied-low ``D``, and they shift on the chains of their domain like any other
register. This costs the clock pins of the spare gates and flops, which the
power figures include. The clock tree balances the spare gates as sinks of its
leaves, so a change rewires only the gate's enable and the flops' pins.

A group takes the clock of the domain that holds most flops within 60 um of
its point, or ``clk_core`` where there are none. Groups in the ``pclk`` logic
of the APB3 register block therefore take ``pclk``, and scan stitching puts
their flops in the ``pclk`` stretch of a top chain, behind its lockup latch,
with the design's ``pclk`` flops. A register fix in that domain then needs no
clock rewiring. Every other group is on ``clk_core``.

Each spare flop's ``RESET_B`` is tied inactive on ``hi0`` by a branch of its
own, so that a change can move it to its domain's synchronized reset on metal.
Until then a spare flop is never reset, and its output is unknown until its
first clock edge loads the tied-low ``D``. No chain ends on a spare flop, so
that ``scan_out`` is known from reset. The stitch moves any spare flops at a chain's end
ahead of the chain's last design flop.

Each group carries one antenna diode with its pin on no net, because a diode
cannot be added on metal alone. A rerouted net that is longer than the antenna
rule allows takes it (see Metal-only changes on the spare cells). Spare
outputs are left unconnected, except the flops' ``Q``, which carries the chain.

The spare logic cells, the tie cells and the tie nets carry dont_touch, so that
buffer removal and repair leave them. The flops and the clock gates do not,
because the clock tree builder stops on a dont_touch sink.

Placement
~~~~~~~~~

Every placed logic cell has a complete group within 150 um (Manhattan distance),
measured to the group's placed cells and not to its grid point. In a data
corridor the reduced set counts as the complete group. On a square
grid of pitch 150 um the centre of a square is 150 um from four points, so any
group moved off its point breaks the bound. The groups therefore stand on a
staggered grid:

.. list-table:: Grid and corridor sizes
   :header-rows: 1
   :widths: 30 70

   * - quantity
     - derivation
   * - covering radius
     - 130 um. Rows stand 130 um apart and points 260 um apart along a row,
       with alternate rows offset by 130 um. Turned by 45 degrees the points
       form a square lattice, and the diamonds of radius 130 um around them
       tile the plane
   * - margin on the bound
     - 150 - 130 = 20 um, for legalization, for the group's own size and for a
       group moved off a congested bin
   * - area of one point
     - 2 x 130 x 130 = 33,800 um2
   * - grid groups in a bank, at least
     - the logic outside macros and corridors, 0.527 mm2 less 240 x 784.48 um
       of corridors, is 0.339 mm2 and needs 11 points
   * - grid groups at the top, at least
     - the band and the spine, 2.235 mm2, need 67 points
   * - tag corridor groups
     - the corridor is 80 um tall and 784.48 um long. A group on its middle
       reaches 130 - 40 = 90 um either way along it, so 784.48 / 180 gives 5
       full groups
   * - data corridor sets
     - each corridor is 40 um tall. A set reaches 130 - 20 = 110 um either way,
       so 784.48 / 220 gives 4 reduced sets in each corridor, 16 in a bank,
       each with its own diode

A grid point that falls in a keep-out is dropped, and each remaining point
takes its group at once, so that coverage counts from where the group landed
(a group that moved m um from its point covers 130 - m um). The spots of the
rows where logic can stand are then sampled every 15 um, and those that no
group covers, mostly along the edges of the band, the spine and the strip, get
further groups, each at the free point that covers most of them. Such a group
counts a spot within 115 um only, one sample pitch less than the radius, so
that the logic between the spots is covered too. A group that finds no free
sites within 20 um of its point, such as one among the pin registers at a data
corridor's mouth, tries points up to 43 um away. The built counts are
therefore above the lower bounds in the table. The keep-outs are:

* 25 um around every macro and, at the top, every bank, which holds the macro
  halos and the channel beside the 256x32
* 25 um inside the core's edge, which holds the narrow margins between the
  banks and the die edges, where the top has no logic but the clock trunk
* the corridors and 25 um around them, for all but their own groups
* 50 um in x and in y around the die centre, where the clock tree's root
  buffer and first branch stand. A group keeps at least 20 um from them

The extra groups stand at the mean place of their unit's named cells (its
registers, clock gates and ties) after global placement, moved out of the
root's keep-out where needed, because register and control fixes are the
commonest ECOs.

The plan's budget was about 2% of a level's placed cell area. The edges of the
band and the spine took 64 more groups than the area alone needs, so the top
comes to 3.4% (39,757 um2 of 1.17 mm2) and the bank to 3.8% (12,403 um2 of
0.327 mm2). The bank's floorplan check allows this, because it holds the
design's cells to 61 to 63% and counts the spare cells apart.

.. list-table:: Spare budget at the lower bounds
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``l2c_bank``
     - ``l2c_top``
   * - full groups besides the grid
     - 5 corridor, 1 extra
     - 2 extra
   * - grid groups, at least
     - 11
     - 67
   * - reduced sets
     - 16
     - 0
   * - spare cells
     - 518
     - 1,518
   * - spare area
     - 8,488 um2, 2.6% of 0.327 mm2 placed
     - 20,782 um2, 1.8% of 1.16 mm2 placed
   * - utilization at the start, design cells
     - 62.1% of 0.527 mm2
     - 51.9% of 2.235 mm2
   * - utilization at the start, with spares
     - 63.7%
     - 52.8%

Release 1.6 places 24 grid groups in the bank and 130 at the top, 2 of them on
``pclk`` (``spare_g000`` and ``spare_g067`` in the south spine). The bank holds
714 spare cells in 12,403 um2, and the top 2,508 in 39,757 um2. The placed bank
starts at 62.1% for the design's cells and 64.4% with spares, and the placed
top at 52.2% and 54.0% of the band and spine. On the routed layouts the largest
distance from a logic cell to a complete group is 145.5 um in the bank and
149.7 um at the top (``input9274``, an input buffer at the east die edge),
against 150 um (runs bank-s6 and top-s14, run record *spares-layout*).

The stage in the flow
~~~~~~~~~~~~~~~~~~~~~

The groups are created in the hook after the first global placement
(``flow/common/spares_and_scan.tcl``), which runs ``flow/common/spares.tcl``
and then stitches the scan chains, so that every spare flop is on a chain. The
stage places each group on the free sites nearest its point and sets its cells
FIXED, so that detailed placement, the clock tree and repair leave them where
they are. Only the spare logic and the ties carry dont_touch. The clock tree
then balances the spare gates as sinks of its leaves. At the top the design's
gates are fed from the taps' delay chains through buffers of their own, but the
spare gates are not. Hung on the chains, the 132 spare feeds loaded them and
put the crossbar's registers 0.77 ns after the mean arrival (flat skew 1.099 ns
against 0.8, run top-s2). Fill is placed after routing, as before. The
stage's log gives the groups of each kind, the groups clocked from each domain
and the largest move of a group from its point.

.. list-table:: Settings of the stage (``config.mk`` of each level)
   :header-rows: 1
   :widths: 30 14 14 42

   * - variable
     - bank
     - top
     - meaning
   * - ``SPARE_RADIUS``
     - 130
     - 130
     - covering radius of the grid, um
   * - ``SPARE_MACRO_CLEARANCE``
     - 25
     - 25
     - keep-out around macros, banks, corridors and inside the core's edge, um
   * - ``SPARE_CORRIDOR_MAX``
     - 100
     - 100
     - the largest gap between stacked macros that counts as a corridor, um
   * - ``SPARE_FULL_CORRIDOR``
     - 60
     - 60
     - a corridor this tall or taller takes full groups, a lower one reduced
       sets, um
   * - ``SPARE_MAX_MOVE``
     - 20
     - 20
     - the farthest a group may be placed from its point before it tries
       other points, um
   * - ``SPARE_ROOT_CLEARANCE``
     -
     - 20
     - clearance between a group and the clock root, um
   * - ``SPARE_EXTRA_UNITS``
     - ``u_tag_pipe``
     - ``u_regs u_order``
     - units that get an extra group

The spare gates add clock sinks and toggle on every cycle, so release 1.6
measures the flat insertion, the skew and the power again. The chains grow by
the spare flops, so shift timing and the chain lengths are checked again.

Metal-only changes on the spare cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A metal-only change rewires spare cells of release 1.6 and leaves every cell
where it is. You build it from one group where you can:

#. Choose the nearest group of the change's clock domain that still has the
   cells you need. A spare flop is free while its ``D`` is on a tie net, and
   the gate's clock, traced back to its port, tells the domain.
#. Cut each spare input that the change uses from its tie net and connect it to
   its new net. The tie cell and its other pins stay. A net that gains a pin
   must stay within IHP's fanout limit of 8, so tap a net that has a free place
   or take it through the group's buffer.
#. Give the clock gate its enable. A register loaded in every cycle keeps
   ``GATE`` on ``hi0``. A register with a load enable takes the enable's
   function on ``GATE``,
   which must meet the gate's setup, earlier than a register's by the gate and
   the branch behind it. ``SCE`` stays on ``scan_en`` and ``CLK`` on the tree.
#. Move the flops' pins. ``D`` leaves its ``lo`` tie for the next-state net.
   ``Q`` keeps driving the next ``SCD`` of its chain and gains the register's
   loads. ``RESET_B`` leaves ``hi0`` for the domain's synchronized reset, on a
   leaf of that reset's buffer tree that drives fewer than 8 pins. A design
   flop of the same domain nearby shows a leaf.
#. Keep every new wire within the antenna lengths below. A longer net takes the
   group's diode, joined near the gate input on a low layer, or jumps to a
   higher layer close to the gate.
#. Route the changed nets with every other wire held. Apply the connection
   changes to a copy of release 1.6's routed and filled DEF, with no component
   added, moved or removed. In a scratch session of the router, read that DEF,
   because a session from the database crashes here. Make every net that the
   change does not touch special, with its wiring as special wires, and route
   only the changed nets, globally and then in detail. Splice their new wiring
   back into the patched DEF, so that every other wire is release 1.6's. The
   plain incremental route does not serve, because the detailed router also
   reworks neighbouring nets and the clock trunks, whatever their wire type or
   dont_touch.
#. Stream the GDS from the patched DEF in the release's folder layout. The
   flow's layer map finds the LEFs relative to the DEF, and a DEF streamed from
   elsewhere loses its signal vias with warnings only.
#. Time every changed net in both modes at both corners and run flat timing,
   prove the routed netlist equal to the changed RTL, and run the bench on the
   changed RTL and on the routed netlist. Then run sign-off with a
   configuration of the change's own, which includes the level's limits
   unchanged and adds the table below.

::

    # release 1.6 as routed and filled
    [frozen]
    start = "build/l2c_top/final/l2c_top.def"
    keep = ["base_layers", "pins", "outline"]

``base_layers`` holds the same cells in the same places, fill included, so a
cell added, moved, resized or removed fails. ``pins`` holds the pin shapes and
``outline`` the die and the core. The netlist and the wires may differ, and the
check reports the nets rerouted. Sign-off needs no listing for the spare cells.

The antenna rule sets how long a new wire may be. Every routing layer of the
kit's technology LEF states a cumulative area ratio of 200
(``ANTENNACUMAREARATIO``), and a table against the diffusion on the net
(``ANTENNACUMDIFFAREARATIO``), which gives 40,308 with the group's diode of
2.0154 um2. Because the rule is cumulative, a net on two layers must keep the
sum of each layer's length over that layer's limit below 1. The table below,
written by ``scripts/antenna_lengths.py`` from the technology and cell LEFs,
assumes a wire of its layer's minimum width on one layer, joined to one gate
input and to no driver's diffusion, as when the driver's end joins only on a
higher layer::

    python3 scripts/antenna_lengths.py \
      --tech-lef $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef \
      --cell-lef $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef

The smallest gate among the spare inputs is the clock gate's ``GATE`` (and
``SCE``), and the largest the inverter's ``A``, so every other spare input lies
between the two columns. The flop's ``RESET_B`` brings 0.905 um2 of Metal1 of
its own, which the script takes off its budget. With the diode, only a wire on
TopMetal1 longer than about 4.4 mm reaches the limit.

.. Generated by scripts/antenna_lengths.py. Do not edit by hand.

.. list-table:: Longest new wire on one spare input, um
   :header-rows: 1
   :widths: 16 12 14 20 20 18

   * - layer
     - width, um
     - rule
     - ``slgcp_1`` GATE, 0.1807 um2
     - ``inv_2`` A, 0.4836 um2
     - ``slgcp_1`` GATE, 0.1807 um2, with the diode
   * - Metal1
     - 0.16
     - cumulative, 200
     - 226
     - 604
     - 45,523
   * - Metal2
     - 0.2
     - cumulative, 200
     - 181
     - 484
     - 36,418
   * - Metal3
     - 0.2
     - cumulative, 200
     - 181
     - 484
     - 36,418
   * - Metal4
     - 0.2
     - cumulative, 200
     - 181
     - 484
     - 36,418
   * - Metal5
     - 0.2
     - cumulative, 200
     - 181
     - 484
     - 36,418
   * - TopMetal1
     - 1.64
     - cumulative, 200
     - 22
     - 59
     - 4,441

A metal-only change cannot give you:

* a cell kind that the groups lack (an ``a22oi``, a full adder, a latch), other
  than as built from the group's cells
* a larger drive than a spare's, of which ``sg13g2_buf_4`` is the strongest
* a second diode in one group. A second long net jumps to a higher layer or
  takes another group's diode
* a register where no group within reach has a flop left
* a register of the other clock domain, or a chain order changed across the
  domains, because no spare lockup latch exists. A gate's clock can be moved
  on metal, but its flops then sit in a chain stretch of the other clock,
  where shift hold missed by 2.9 ns at an earlier top layout
* a cell moved, resized or removed

History of the ECC log change (releases 1.2 and 1.3)
----------------------------------------------------

Releases 1.2 and 1.3 changed the rule that loads ``ECC_ADDR`` and
``ECC_STATUS[5:4]``: the log keeps the first event of the most serious class
since the flags were last cleared, instead of the last event (Tapaculo-L2C
interface, section ECC log). Nothing else changed at the ports or in the
register map, and no flop was added. Release 1.4 carries the rule in ``rtl/``,
``tb/`` and ``model/``, so the top is laid out from that RTL by the normal flow
and the ECO stage described below is no longer part of ``make``. This section
records how the change was built for releases 1.2 and 1.3.

To rebuild release 1.3, check out its commit (7dcf91c) in a folder of its own
and run ``make flow eco-top`` there. The ECO top's routed DEF is then
``build/l2c_top_eco/final/l2c_top.def``, with MD5 26baa554 at the start of its
checksum.

The change was made as a functional ECO on release 1.1's routed and filled top,
so that the banks, the clock tree and every other cell stayed as they were
signed off. The frozen ``rtl/``, ``tb/``, ``model/`` and flow scripts stayed as
they were, and ``make`` built release 1.1's databases bit for bit. The change
lived in ``eco/``:

* ``eco/rtl.patch`` changed ``l2c_regs_core.sv`` (the load enable and the bank
  selection of the log), and ``eco/tb.patch`` gave the reference model the
  rule and added seven cases to the ``ecc`` run.
* ``make eco-sources`` applied both with ``patch -p1`` to copies under
  ``build/eco/src``, which ``designs/l2c_top_eco.json`` read.
* ``make eco-synth`` synthesized the patched RTL with the frozen synthesis
  command, for the equivalence check of the ECO top.
* ``make eco-top`` ran the ECO stage on the routed top.

The ECO stage
~~~~~~~~~~~~~

The log's 29 registers (``ECC_ADDR`` and the bank field) are loaded through
four groups of gates that release 1.1 built from the banks' valids alone. The
stage (``scripts/eco_cut.py``) maps them from the routed netlist, walking the
fan-in of the 29 registers. The table gives the map. Select nets are the 25
nets that depend on the valids alone and reach the log's gates, and a 26th
select pin that sits on a valid net which the flags also read.

.. list-table:: Stages of the log in release 1.1's routed top
   :header-rows: 1
   :widths: 12 8 16 16 22 26

   * - stage
     - gates
     - data chosen
     - selects
     - passed on by
     - where
   * - west
     - 26
     - banks 0 and 1
     - two west nets each
     - the hold join (22), another join (4)
     - x = 728 to 753 um, beside banks 0 and 1's reports
   * - hold join
     - 29
     - west stage and the log's own value (22), the log alone (7)
     - one spine net each (26)
     - east stage (21), another join (5), the register (3)
     - spine, x = 1596 to 1630 um (23), x = 1943 to 1992 um (6)
   * - east
     - 27
     - banks 2 and 3 and the hold join (22), banks 2 and 3 (5)
     - two east nets each (25)
     - an inverter to the register (22), another join (5)
     - x = 2088 to 2226 um
   * - join
     - 5
     - the outputs above
     - none
     - the register (4), an east stage (1)
     - x = 1598 to 2120 um

The hold is merged into the join of the west data (E11): each hold join is an
``o21ai`` whose output is the west stage's line ORed with the log's own value
when no select is set, so the west stage must pass nothing when the east side
or the hold wins. No west stage reads the east's data, so no stage is a
priority against another side's result.

The revised patch follows the plan's selects by side:

* The west selects choose bank 0 when its class is at least bank 1's, from the
  two banks' valids and kinds, in a window beside the west stages. The east
  selects do the same for banks 2 and 3, gated by the side choice, in a
  window between the spine and the east stages.
* The side choice (the west pair wins when its best class is at least the
  east pair's) and the load enable are sums of products of the four banks'
  kinds and the class held after this cycle's clear, in a window beside the
  register block. They drive the spine's select nets.
* The west data reaches each join through a small buffer and a strong
  inverter in the west window and a NAND with the side choice beside the
  join, in place of release 1.1's weak buffer, so that a join sees its west
  input idle when the west side does not win.
* Where a hold join and its register both stand in the spine, release 1.1
  sent the join's value 1.1 mm east to the east stage and its result back
  through a weak inverter. Those east stages and their inverters (15 of each)
  are removed and rebuilt in the east window, the inverters at drive 4.
* Each select net of a side is driven by a copy of the gate that makes its
  select, or of that gate's complement, at drive 2. The spine's select nets,
  which are long, get a buffer or an inverter of drive 4 or 8.
* A net of the top that the patch reads stays within the library's fanout of
  8. Where the patch's pins would take it over, each window reads the net
  through a buffer of its own.

Each window's logic is written by the cut (``patch.west.sv``,
``patch.spine.sv``, ``patch.east.sv``) and synthesized alone for speed, with
the kinds arriving 0.9 ns after the valids. The stage
(``flow/l2c_top_eco/eco.tcl``) then works on the routed and filled database:

#. It removes the fill of the three windows, locks every other cell and cuts
   the select nets and the rebuilt cells' output nets from their old drivers.
#. It adds the new cells in a fence over each window, places them, and sweeps
   the old gates that drive nothing.
#. It destroys the wires of every net whose pins changed and routes them
   globally. The patch's own cells are sized and buffered on the global routes
   to a setup margin of 0.35 ns, every other cell and net untouchable.
#. It writes the global routes' parasitics and times every changed net in a
   session of its own, func mode at the slow corner with the capacitance
   scaled by 1.12, as ``make eco-touched`` does after routing. It stops unless
   the worst setup through a changed net is +0.1 ns or better (E13).
#. It routes in detail on a fixed thread count, stops on any router violation,
   repairs antennas, and fills the windows and the swept gates' sites again.
   The stock flow's final step writes the ODB, DEF, netlist, parasitics and
   GDS.

Budget
~~~~~~

Each path of release 1.2 that misses or nearly misses is split into stages at
the slow corner, with the capacitance scaled by 1.12 (``make eco-touched``'s
factor). The start is the bank's report pin, or the register's output for a
path from the register block. The revision is budgeted against the same
stages, with 0.1 ns of slack to spare at each group's worst path. Times are in
ns, and the required time at the log's registers is about 9.36 ns after the
clock edge.

.. list-table:: Release 1.2's worst paths and the revision's budget
   :header-rows: 1
   :widths: 10 18 10 12 10 10 10 10

   * - group
     - path
     - start
     - select logic and wire
     - multiplexer
     - tail
     - slack
     - revision's budget
   * - west
     - bank 0 kind to ``ECC_ADDR[20]``
     - 5.23
     - 2.00
     - 0.24
     - 2.39
     - -0.506
     - select 1.35, tail 2.40 with the gate
   * - spine
     - request seen flag to ``ECC_ADDR[5]``
     - 4.70
     - 3.13
     - 0.15
     - 1.50
     - -0.013
     - load enable 2.90, tail 1.50
   * - east
     - bank 0 kind to ``ECC_ADDR[3]``
     - 5.23
     - 2.56
     - 1.11
     - 0.40
     - +0.159
     - east select 2.50, multiplexer 1.11, tail 0.40

The west select in release 1.2 took 2.00 ns, of which 1.2 mm east and 0.9 mm
back west took about half. Two banks' classes, compared beside the
multiplexers after the kinds' own buffers (0.45 ns), leave the budget of
1.35 ns. The side's gate on the west data costs the tail about 0.3 ns, which
the new strong cells on the west data's 0.9 mm and the rebuilt east stages
must win back. The spine's and the east's paths need the side choice or the
load enable from all four banks over about 1.2 mm, so those are flat sums of
products with the kinds last. The run record *top-eco-sides* gives the
attempts and the figures reached.

Windows
~~~~~~~

Each window is the largest run of fill beside its group in release 1.1's
filled top, and is named as a region in the stage.

.. list-table:: ECO windows
   :header-rows: 1
   :widths: 26 34 12 28

   * - window
     - x and y (um)
     - fill removed
     - beside
   * - ``ecc_log_west_window``
     - 769.44 to 800.64, 963.90 to 1016.82
     - 128
     - the west stages, just north-east of them
   * - ``ecc_log_spine_window``
     - 1605.12 to 1653.12, 812.70 to 839.16
     - 95
     - the log's registers and hold joins
   * - ``ecc_log_east_window``
     - 1988.16 to 2050.56, 895.86 to 914.76
     - 85
     - between the spine's joins and the east stages, in their rows

Cells added
~~~~~~~~~~~

The ECO's sign-off bounds the cells that it adds by the patch's count and the
antenna diodes. Fill is counted apart, because the sign-off check counts no
fill cell. The patch has these cells:

.. list-table:: Cells of the revised patch
   :header-rows: 1
   :widths: 40 12 12 12

   * - cells
     - west
     - spine
     - east
   * - select and load logic from synthesis
     - 8
     - 46
     - 8
   * - drivers of select nets (copies of gates, or buffers)
     - 9
     - 8
     - 9
   * - west data, buffer and inverter for each join
     - 52
     -
     -
   * - NANDs of the west data with the side choice
     -
     - 21
     - 5
   * - east stages and inverters rebuilt
     -
     -
     - 30
   * - buffers that keep the top's nets within a fanout of 8
     - 1
     - 3
     -
   * - buffers from the repair on the global routes
     - 11
     - 23
     - 3

That is 200 cells from the edits and 37 from the repair, so ``cells_added`` is
at most 237, and no diode was needed. The stage removes 88 cells of release
1.1, all listed under ``except`` in ``signoff/l2c_top_eco.toml``: 32 gates of
the old select trees, 26 weak buffers of the west data, and the 30 rebuilt
east cells. No cell of release 1.1 moves.

Checks of the ECO
~~~~~~~~~~~~~~~~~

* ``make eco-compare`` runs every bench run on both RTLs and compares their
  port logs cycle for cycle up to the first serious ECC event.
* ``make eco-mutants`` runs nine mutants of the lines that ``eco/rtl.patch``
  wrote through the ``ecc`` run, and fails if one survives.
* ``make eco-touched`` times every net whose wires or pins differ between the
  release's DEF and the ECO's (``scripts/eco_wire_diff.py``), in both modes at
  both corners on the release's top and on the ECO's, and fails on a hold
  slack below 0 (``ECO_CHECK_MARGIN``). ``make flat-timing-eco`` then times
  the ECO top with the routed banks.
* ``make equivalence-routed`` proves the ECO's routed netlist equal to the
  patched RTL.
* ``signoff/l2c_top_eco.toml`` includes the top's limits unchanged and adds a
  ``[frozen]`` table against release 1.1's routed top: ports, pins, pin order,
  outline, placement and clock tree are kept, and the removed cells are listed
  as exceptions.

Model check
-----------

Coherence and the ordering rules are the block's main job, so the protocol was
model-checked in Murphi before the RTL was written. Two models run with
``make model``, outside CI. They are generated with rumur, compiled with
``-O2 -mcx16`` and run on 4 threads, and each finishes within a minute. Both
pass with the fixes below. Each fix is a constant at the top of its model, so
setting it to false shows its counterexample again.

Message model
~~~~~~~~~~~~~

``model/l2c_protocol.m`` has the two banks of snoop pair 0 (bank 0 for cluster
0, bank 2 for cluster 1), one set with one way in each bank and three lines of
that set. The clusters send five reads and full-line writes in all, through a
queue of two requests each. The ordering point has two in-flight entries with
the line and set compare and the victim-buffer line compare. The model also
has a fetch queue of one entry with its kill, one fill buffer, one victim
buffer, an op queue of three, an outbound queue of two lines and an inbound
register in each bank, and memory with separate AR, R, AW, W and B steps.

A message that a state does not expect is an error: an answer for a free
transaction, a second answer from one bank, a line that nobody waits for, a
fill op without its line, or read data for a transaction without a fetch. The
invariants are:

* at most one bank holds a line in M or O
* a line in M or E has no other valid copy
* a line sits in at most one way of a bank
* every copy of a line with no transaction in flight holds the last write
* memory holds the last write of a line that has no owner and no victim in
  flight

Every read is checked on delivery against the last write issued before it.

The model leaves out the second pair and the order between pairs (which is
free), ECC, memory error responses, way enables, the APB registers, resets,
credits and the link beats (a line moves in one step). Victim choice takes an
I way first and otherwise any way, which covers every pseudo-LRU order.

Pipeline model
~~~~~~~~~~~~~~

``model/l2c_pipeline.m`` has one bank and the ordering point's issue to it,
clock edge by clock edge at W = 256. It has the issue register, the registered
``ready`` and the top's registered copy of it, the two-entry skid buffer, the
input register, bank cycles 1 to 4, the tag port, an outbound queue of three
lines that drains whenever ``out_ready`` allows, and the in-flight table for six
sets. Tag contents are not kept, so each op's compare result is chosen freely
in bank cycle 2. A state change writes its tag at the edge that starts its
bank cycle 4 and holds the op then in the input register.

It checks that no op is lost or overwritten in the skid buffer, that the tag
port is never taken twice at one edge, that no op reads the tags of a set
while a tag write of that set is in the pipeline, that the outbound queue never
overflows, that answers arrive only for sets with a transaction, and that the
bank can always drain. The data port cannot collide, because holds happen only
before bank cycle 0 and each later stage holds one op.

The model leaves out the peer bank (its answer is taken to come no later than
this bank's), the inbound link, pseudo-LRU, ECC, way enables and the issue
spacing for W below 256. It has the first plan's timing, in which a state
change writes its tag one cycle earlier than the built bank and the held op
waits in the input register. The model has not been run again for the built
timing. It checks the ``ready`` rules in the form given below, which the RTL
implements with a wider margin (see Bank units and pipeline).

Both models check deadlock, and a liveness property that from every state the
block can reach an idle state with every request done. Their covers are all
hit: interventions, a peer line dropped after an own hit, a fetch queued late
with the queue full, a killed fetch waiting for its data, a request waiting
for a write response, two transactions in flight, a held input register with
the skid buffer in use, a full outbound queue and back-to-back state changes.

.. list-table:: Model runs
   :header-rows: 1
   :widths: 16 36 16 12 10 10

   * - model
     - configuration
     - result
     - states
     - rules fired
     - time
   * - message
     - as committed
     - pass
     - 935,674
     - 3,289,100
     - 39 s
   * - message
     - two ways a set
     - pass
     - 788,302
     - 2,579,948
     - 32 s
   * - message
     - four requests, two fetch entries, two victim buffers
     - pass
     - 110,630
     - 370,631
     - 4 s
   * - message
     - ``VICTIM_HOLD`` false
     - data error
     - 85,841
     - 266,757
     - 1 s
   * - message
     - ``WRITE_HIT_HOLD`` false
     - lost write
     - 29,213
     - 91,277
     - 0.3 s
   * - pipeline
     - as committed
     - pass
     - 180,594
     - 1,113,463
     - 28 s
   * - pipeline
     - ``EARLY_READY`` false (``ready`` falls with the hold)
     - skid overflow
     - 129,559
     - 467,618
     - 2 s
   * - pipeline
     - ``ready`` held low while the skid buffer holds an op, not early
     - skid overflow
     - 130,910
     - 526,138
     - 2 s
   * - pipeline
     - ``COUNT_IN_FLIGHT`` false (accepted ops only)
     - outbound overflow
     - 1,405,848
     - 6,041,871
     - 22 s

Findings and decisions
~~~~~~~~~~~~~~~~~~~~~~

The testbench cases that cover the findings below are named in the
Tapaculo-L2C design review. The write hit released early has no directed
case yet.

Dirty victim in the outbound queue (``VICTIM_HOLD``). With the first plan's set
rule alone, lines A, X and Y of one set show it. Cluster 0 reads A, which
fills bank 0 as E. Cluster 0 writes X, which drops A as a clean victim and
fills X as M. Cluster 0 writes Y, whose lookup reads X as a dirty victim into
the outbound queue, where no victim buffer has taken it yet. The ``FILL`` of Y
writes the tag and releases the set. Cluster 1 then reads X, which no victim
buffer holds, so the read issues, both banks miss, and memory returns the old
X. The check fails with a read of other data than the last write. At the
ports the case needs every victim buffer waiting for its write response. The
set is now held until the victim line is in a victim buffer, whose line
compare then holds the line until its write response (Serialization).

Write hit released early (``WRITE_HIT_HOLD``). The first plan released the set
of every own hit when both answers were in, but a write hit still has a
``FILL`` to come. Cluster 0 reads A, which fills bank 0 as E. Cluster 0 writes
A, which hits, and the set is released. Cluster 0 writes B, whose lookup runs
before the ``FILL`` of A, still sees A in E and chooses its way as a clean
victim. The ``FILL`` of B writes B in M into that way, and then the ``FILL`` of
A writes A over it. B's data is lost, and memory holds its old value. A write
hit now holds its set, as a miss does, until its ``FILL``.

Skid overflow with ``ready`` falling with the hold (``EARLY_READY``). Three
``SNOOP_INVAL`` ops that find valid lines reach bank 0 in consecutive cycles,
then a fourth that finds I and three lookups. The three tag writes hold the
fourth op for three cycles, and the three lookups all arrive before the top
sees ``ready`` low, so the third finds both skid entries full. Keeping
``ready`` low while the skid buffer holds an op gives the same trace. The
model's fix drops ``ready`` also in the cycle after bank cycle 2 sees a state
change, one cycle ahead of the hold, and keeps it low while the skid buffer
holds an op. With that, two entries are enough. The RTL goes further and
assumes a hold for every snoop in bank cycles 0 to 2.

Outbound overflow counting accepted ops only (``COUNT_IN_FLIGHT``). A rule that
drops ``ready`` only when the free outbound entries could not take a line from
every accepted op lets the ops already admitted behind a falling ``ready``
overflow the queue. With three entries and ``out_ready`` low, four lookups on
consecutive cycles that each make a line (three read hits and a write miss
with a dirty victim) overflow it, and with four entries one more op is
needed. The model's fix keeps room for the op on the port, the two that the
last two ``ready`` cycles admitted and the one that the next would admit. The
RTL reserves an entry for every granted ``line_ready`` cycle, and
``OUT_DEPTH`` allows for it.

Deadlock across a pair with a single ``ready``. Neither model contains it,
because the pipeline model has no peer bank and no inbound link, and the
message model never holds a ``FILL`` behind the outbound queue. Its writer
found the wait at the models' boundary. Bank 0's outbound queue is full of
interventions for bank 2's inbound register, and bank 2's of interventions for
bank 0's. An inbound register is freed only by a ``FILL``, and each ``FILL``
waits for its bank's ``ready``, which the full outbound queue holds low. The
bank now has ``line_ready`` beside
``ready``, and a ``FILL`` or ``SNOOP_INVAL`` needs only ``ready``, so a full
outbound queue never blocks the op that frees an inbound register.

The models' writer also settled these points, which the first plan left open:

* An own hit in S can meet a peer in O, and both banks send a line. The
  ordering point routes a peer's line only when both answers are in. It drops
  the line after an own hit, and after an own miss sends it to the cluster
  port and the own inbound register.
* A transaction keeps its in-flight entry, and so its line compare, until its
  read data is delivered, its ``FILL`` is done, every line it caused has left
  the outbound queues and its victim line is in a victim buffer. No
  transaction index is reused while a line tagged with it is queued.
* A killed fetch whose AR has gone keeps its entry and ARID until its R beat
  arrives, and its data is dropped. A killed entry matches no later
  transaction.
* Fill buffer data goes to the cluster and the own bank only when both
  answers show no own hit and no M or O answer. A kill frees the fill buffer.
* Write data can move into the own bank's inbound register any time after
  issue, and the ``FILL`` is sent after both answers.
* The top registers each answer, and the in-flight table changes at the edge
  after bank cycle 3, which is the earliest release the boundary allows.
* An op may make a line while it is a lookup or ``SNOOP_READ`` whose compare
  result is not yet known. After bank cycle 2 its result counts.
