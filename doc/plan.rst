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
APB3 registers. It is planned at about 23,000 cells for each bank and 31,000 for
the top, 123,000 in all, with 28 SRAM macros. The ports, registers and reset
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
     - ``TRANSFER_WIDTH`` (W) in ``l2c_pkg``, 64 to 256, planned 256, and the
       RTL works at 128 and 256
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
a time on each set of a pair. A transaction holds its set from issue until the event in the list below:

* both answers are in, for a read that hits in the own bank
* its ``FILL`` has written the tag, for a read miss and for every write, hit
  or miss
* also the victim line has been accepted by a victim buffer, for a lookup
  with ``ans_victim``

A victim buffer compares its line with every request, so a request to a line
that waits in a victim buffer waits for the write response. The victim, the
fill and every tag write of a set therefore happen with no other op of that set
in either bank of the pair, and the banks need no tag bypass. Each cluster
keeps one queue head for each pair and issues in order within a pair, so a
wait on one pair never blocks the other. Order between the pairs is free.

Speculative fetch
~~~~~~~~~~~~~~~~~

Every read queues a fetch of its line when the fetch queue has a free entry.
The fetch becomes eligible in the cycle in which the first answer of its read
arrives, which is cycle 6 of the latency table when no hold delays it. In that
cycle the kill compare takes the registered answers of both banks, and an
eligible fetch goes out on AR at the next ``axi_phase`` edge unless a kill has
matched it. A fetch is needed whenever there is no own hit and no M or O
answer, so a read that found the queue full queues its fetch when its answers
are in. Such a needed fetch takes the next free entry ahead of any new
speculative fetch, so it cannot starve. A fetch that was issued before its kill has its data accepted and
dropped.

Top units
---------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - unit
     - contents
   * - cluster port (two)
     - request queue of 8 entries with credit return and one head for each
       pair, 4 write-line buffers with their own credit return, read data
       output register, and the local half of the crossbar
   * - ordering point
     - in-flight table of 16 transactions with line and set compare, issue to
       the banks with one op for each bank in a cycle, bank ready and outbound
       queue tracking, response collection
   * - crossbar
     - a local half at each cluster port between the cluster and its two
       banks, and one line bus each way between each half and the centre for
       interventions, fills and victims. Each destination takes one source a
       cycle and assembles a line from 256/W beats
   * - memory interface
     - fetch queue of 8 entries (27-bit line, ARID 0 to 7) with the kill
       compare and issue gate, 4 fill buffers and 4 victim buffers in flops,
       AXI4 AR, R, AW, W and B with one 256-bit beat a line
   * - registers
     - APB3 slave in the ``pclk`` domain, handshake into ``clk_core``, way
       enables, ECC log and status
   * - reset and test
     - reset synchronizers with a ``scan_mode`` bypass, clock gates behind a
       wrapper

A request issues in a cycle when its line is not in flight, its set is free in
the pair, its line is in no victim buffer, an in-flight entry is free and both
banks of the pair allow an op (``ready`` two cycles earlier). When the heads of
both clusters can issue on one pair, the ordering point alternates between
them. A pending ``FILL`` goes ahead of a new request in its bank, because it
ends a transaction and frees its set. The credit of a request is returned two
cycles after its issue.

A hit's in-flight entry is released when both answers are in. The line's
requester and id travel in the ordering point's copy of the bank's outbound
queue, which it keeps from ``ans_data`` and ``ans_victim``, so the entry is not
held while the line drains.

An intervention line leaves the peer bank once and is taken in the same beat
by the requester's cluster port and by the own bank's inbound link, where the
own bank's ``FILL`` writes it as S. A write's data moves from its write-line
buffer into the own bank's inbound register after the lookup answers, and
then its ``FILL`` writes it with state M. The write-line credit returns when
the data has left the buffer.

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
op sits in the input register.

.. list-table:: Bank pipeline
   :header-rows: 1
   :widths: 12 88

   * - bank cycle
     - work
   * - 0
     - op in the input register, tag address and enable to both 64x64 macros
   * - 1
     - tag read, both words registered at the macro pins
   * - 2
     - compare four ways, parity, state and next state, victim choice, data
       address to the four 256x64 and the 256x32
   * - 3
     - answer registered and sent to the top, data read or write, tag write
       data registered
   * - 4
     - tag write where the state changes, SEC-DED decode and correction into
       the outbound register
   * - 5
     - the outbound register drives the first beat on the link

A ``FILL`` writes its tag in its own cycle-1 slot and its data in its own
cycle-3 slot, so it needs no extra port cycle. A miss reads its victim in its
own cycle-3 slot, and its ``FILL`` writes the new line later. Tags are written
one way at a time through the macro's bit mask, so a write never carries the
other way of its word.

Stalls
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - stall
     - cause
     - effect
   * - tag-write hold
     - A state change takes the tag port at the edge that starts its bank
       cycle 4, which is the port slot of the op three behind it.
     - That op stays in bank cycle 0 for one more cycle. ``ready`` falls early
       enough that the skid buffer never holds more than two ops.
   * - outbound space
     - The free entries of the outbound queue could not take a line from
       every accepted op that might still produce one.
     - ``ready`` goes low until entries drain.
   * - sweep
     - After reset the bank writes I into all sets.
     - ``ready`` stays low for the sweep.

Because the top sees ``ready`` two cycles late, up to two ops arrive after
``ready`` first goes low, and the skid buffer takes them. These are the only
stalls in the bank, and there is no bypass. A lookup or snoop counts as a
possible line until its compare in bank cycle 2, so the outbound rule counts
every op in the skid buffer and in bank cycles 0 to 2, the resolved ops that
will produce a line, and two ops that ``ready`` may still let in. At the
sustained rate each bank takes about 0.85 ops a cycle, of which about 0.4
produce a line, and the count is about 6 entries. ``OUT_DEPTH`` starts at 4,
which will drop ``ready`` often, and it is set from the sustained workload's
figure.

The SRAMs' slow-corner clock-to-output is 5.15 to 5.3 ns of the 6.666 ns
period, so every read port is captured by a register beside the macro's pins
with no logic in between.

Latency and throughput
----------------------

.. list-table:: Latency at W = 256, without contention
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
     - wire into the bank's input register
     - wire into both banks
   * - 3 to 7
     - bank cycles 0 to 4
     - peer bank cycles 0 to 4
   * - 8
     - link and crossbar into the cluster output register
     - link across the die and crossbar
   * - 9
     - first data at the cluster port
     - the same, or up to 11 (see below)

The registered hit and owner answers leave the banks in cycle 6, and the kill
compare and issue gate of the fetch queue use them in that cycle. A read hit
takes 9 cycles. An intervention takes 9 cycles if its line crosses from the
peer's end of the band to the requester's output register in one cycle, which
is about 3 mm of wire and two crossbar stages. Each register stage added on
the line buses adds one cycle, and the limit of 11 allows two.

With W below 256 a line needs 256/W link beats before the 256-bit port can
present it, which adds 256/W - 1 cycles to both paths. W = 128 gives 10 cycles
for a read hit, and it leaves room for only one added stage on the line buses.
W = 64 would give 12, which breaks the limit. If trial synthesis calls for
W below 128, the latency target stands and the size estimate is revisited.

Kill path
~~~~~~~~~

A bank's registered owner hit must stop a pending fetch in one cycle. The path
runs from the answer flops at the bank's pins, across about 1.5 mm of band to
the fetch queue at the centre, through an 8-entry compare of 27 bits and into
the issue gate. The estimate below has no extracted wire and is only a
budget.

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
   * - kill merge, entry select and AR register input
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
transfers a cycle, 2 at W = 256. The target of 3W/512 (1.5 at W = 256) is 75%
of the peak. It leaves a quarter for fills, tag-write holds, set waits and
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
     - 4
   * - request credits of a cluster (0.8 requests a cycle, 5-cycle loop)
     - about 4
     - 8

Set waits are rare because the walks never meet on a set within a hold, and
the estimate leaves them out. The fetch queue is often full of entries that
will be killed, so about half the misses queue their fetch when their answers
are in. That costs those misses about 5 cycles and no throughput.

At W = 128 each cluster's output register takes half a line a cycle. Reads are
38 of 40 requests, so the port limit is 2 x 0.5 x 40/38, or about 1,050 lines a
kilocycle, against a goal of 750.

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

The die is 3000 x 2280 um. Banks are 1300 x 870 um in the four quadrants with
a 30 um margin at the die edges. Between them the top has a horizontal band
across the middle and a vertical spine, so no two partitions touch and no
plain channel is needed.

.. list-table:: Sizes and margins
   :header-rows: 1
   :widths: 36 64

   * - quantity
     - derivation
   * - die width
     - 30 + 1300 + 340 + 1300 + 30 = 3000 um
   * - die height
     - 30 + 870 + 480 + 870 + 30 = 2280 um
   * - die area and aspect
     - 6.84 mm2 of the 7 mm2 allowed, 3000/2280 = 1.32
   * - macro column
     - 2 x 64.36 + 4 x 118.78 = 603.8 um of macros, plus 6 corridors of
       40 um, is 844 um of the bank's 870
   * - logic strip beside the column
     - 1300 - 784.48 = 515.5 um wide
   * - macro area in a bank
     - 784.48 x 603.84 + 416.64 x 118.78 = 0.523 mm2
   * - standard-cell area in a bank
     - 1.131 - 0.523 = 0.608 mm2
   * - bank utilization
     - 23,000 cells at 16.4 um2 on average is 0.377 mm2, or 62% of 0.608
   * - top area
     - band 3000 x 480 plus spine 340 x 1740 is 2.03 mm2, and 31,000 cells
       at 16.4 um2 fill about 25% of it. The band's height is set by routing,
       not by cells
   * - cut between a band end and the spine
     - 2W + 349 nets, 861 at W = 256 (see below)
   * - horizontal tracks in the band
     - 480 / 0.42 = 1,142 on each of Metal3 and Metal5, 2,285 in all, so the
       cut uses 38% (26% at W = 128)
   * - cluster pins on a band end
     - 569 pins in 480 um. Metal3 and Metal5 at every second track give
       1,142 places, 50% used
   * - AXI4 pins on the north end of the spine
     - 601 pins in 340 um. Metal2 and Metal4 (0.48 um pitch) give 1,416
       places at every track and 708 at every second track (85%). Pins that
       do not fit spread into the 30 um north margins
   * - bank pins
     - 168 + 2W pins, 680 at W = 256, need 163 um of the bank's south edge
       at every track of Metal2 and Metal4, or 326 um at every second track,
       within the 515 um strip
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
   * - two queue heads to the ordering point (valid, write, line) and their
       issue strobes
     - 60
   * - ops to two banks
     - 2 x 39 = 78
   * - answers from two banks
     - 2 x 60 = 120
   * - ``ready``, ``init_done`` and ``in_free`` of two banks
     - 6
   * - ECC events of two banks
     - 2 x 29 = 58
   * - way enables and injection
     - 11
   * - total
     - 2W + 349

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
     - (30, 1380)
   * - ``u_bank1``
     - southwest
     - MX
     - (30, 30)
   * - ``u_bank2``
     - northeast
     - MY
     - (1670, 1380)
   * - ``u_bank3``
     - southeast
     - R180
     - (1670, 30)

Inside a bank in R0, six macros (the two 64x64 and the four 256x64) stand in a
column along the inner (east) edge, in R0 with their pins facing south, each
over a 40 um corridor of logic that holds its pin registers. The tag macros
sit at the column's south end, and the 256x32 sits in the northwest corner
over its own corridor. The logic fills the west strip. The bank's pins, the
W-bit links and ``clk_core`` among them, sit on the south edge at its west end,
where the band meets the cluster's edge. The mirrored copies all face the band
at the outer ends of the die.

The cluster 0 pins are on the west edge of the band and the cluster 1 pins on
the east edge. Each cluster port and its crossbar half sit at the outer end of
the band, between the cluster's pins and its two banks' pins, so a cluster's
own reads and writes never cross to the centre. Only the line buses, the
requests and the banks' ops and answers cross the cut. The ordering point and
the fetch queue sit at the centre, so the kill path from each bank is about
1.5 mm of wire. The AXI4 pins are on the north end of the spine, with the AR
register, the fill and victim buffers and the rest of the memory interface
below them. The APB3 pins and the registers are on its south end.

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
acknowledge through two-flop synchronizers, the synchronized ``rst_core_n`` seen
by the APB half, and the holding flops of address, write data, read data and
the error flag. The core half answers an access during the sweep with the
error flag, and the APB half answers one during the core reset from the
synchronized ``rst_core_n``. The holding flops are stable for at least two synchronizer cycles before they
are used, so their paths carry a data-path-only maximum delay of one
``clk_core`` period instead of a false path.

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
   * - inside a bank
     - 1.8
   * - insertion, against at most 5.1
     - 3.6
   * - skew, at most
     - 0.8

The flat budget is measured over both levels by the project's own flat timing
script.

Modes and scan
--------------

In ``func``, ``scan_en`` and ``scan_mode`` are 0. In ``shift`` both are 1 and both
clock ports carry the 25 MHz shift clock. Scan flops are mux-D
(``sg13g2_sdfrbp_1``), with eight chains in each bank and eight in the top, 40
in all. The top's ``scan_in[39:0]`` and ``scan_out[39:0]`` carry chains 8\ *p* to
8\ *p* + 7 through bank *p* and chains 32 to 39 through the top. A chain that
joins the ``pclk`` and ``clk_core`` domains has a lockup latch. Clock gates are
``sg13g2_slgcp_1`` with the test enable driven by ``scan_en``. The SRAMs are not
in any chain, and their pin registers are. The chains are stitched by location
after the first global placement, so the RTL ties ``scan_out`` to 0.

Resets
------

Each level synchronizes ``rst_core_n`` itself, so a bank is a complete block at
its own level. The APB slave synchronizes ``rst_apb_n`` and sees ``rst_core_n``
through a further synchronizer. The reset synchronizers are bypassed by
``scan_mode``.

After ``rst_core_n`` ends, each bank sweeps its 64 sets to I, one set a cycle
with both tag macros written whole, and raises ``init_done``. The top returns
no credit, starts no AXI4 transfer and fails every APB access until all four
banks are done, which is about 70 cycles after the release. The APB handshake
is a four-phase request and acknowledge, both low in reset. A reset of
``pclk`` alone resets the APB slave and its half of the handshake, and leaves
the cache and its registers intact.

The minimum lengths in the interface document follow from the slowest clock
that each reset must clear. ``rst_core_n`` must be seen by the APB half through
its synchronizer, which takes up to 3 ``pclk`` cycles (60 ns), and by the
memory controller's port at 75 MHz. ``rst_apb_n`` must outlast the core half's
view of the falling request, up to 4 ``clk_core`` cycles (27 ns), plus the
2-cycle release of its own synchronizer. Both minimums are 100 ns, which
covers each with margin.

Outline
-------

The outline is fixed at RTL freeze and is the floorplan above: a die of
3000 x 2280 um with banks of 1300 x 870 um, a band of 480 um and a spine of
340 um. It is confirmed from trial synthesis of both levels, which must show
the bank's cells at 62% of its free area and the top's cells within the band
and spine. The trial figures are entered here from the trial synthesis
record.

.. list-table:: Outline check
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - plan
     - trial synthesis
   * - bank cells
     - 23,000
     - not yet run
   * - bank cell area
     - 0.377 mm2 (62%)
     - not yet run
   * - top cells
     - 31,000
     - not yet run
   * - SRAM macros
     - 28
     - not yet run

Model check
-----------

Coherence and the ordering rules are the block's main job, so the protocol is
model-checked in Murphi before the RTL is written. Two models run with
``make model``, outside CI, each within five minutes.

The message model covers the protocol of this document at the smallest size
at which requests collide. It has two clusters, one snoop pair with one set of
one way in each bank, three line addresses in that set, four requests in all,
a queue of two requests for each cluster, two transactions in flight, a fetch
queue of one entry, one fill buffer, one victim buffer, three ops in flight in
each bank, an outbound queue of two lines, and memory on AXI4 with its write
response. A message that a state does not expect is an error. It checks that
at most one bank owns a line, that every read returns the last write in issue
order, that each cluster's order within a pair holds, and that no state is
dead.

The pipeline model covers one bank and the ordering point's issue to it,
cycle by cycle at W = 256, with every table of the Bank units and pipeline
section, six sets, the two-entry skid buffer, the tag-write hold, the
two-cycle ``ready`` loop, an outbound queue of three lines and the ordering
point's set rules, and no other stall or bypass. Tag contents are not kept,
so each op's compare result is chosen freely in bank cycle 2. It checks that no op is lost or
duplicated, that answers come in op order, that the tag port and the
outbound queue never overflow, that no op reads a set whose tag write is
pending, and that the pipeline never stops for good.

The message model leaves out the other pair, ECC, memory error responses,
way enables, the APB registers, resets, credits and the link beats (a line
moves in one step). The pipeline model leaves out the peer bank (its answer is
taken to come no later than this bank's), the inbound link, pseudo-LRU, ECC,
way enables and W below 256.

Findings and decisions
~~~~~~~~~~~~~~~~~~~~~~

This list is filled from the model runs before this specification lands.
Each counterexample becomes a testbench case.

* No model run has been recorded yet.
