Tapaculo-L2C interface
======================

Tapaculo-L2C is the shared second-level cache of two processor clusters. You
connect each cluster through a credit-based request link with whole-line read
and write data, the memory controller through a single-beat AXI4 manager port,
and the system bus through an APB3 slave. This document gives every port of the
top ``l2c_top`` and of the bank partition ``l2c_bank``, every register, the
reset behaviour and the outcome wherever two requests meet on one address or
resource. The design itself, its protocol tables and the pipeline are in the
Tapaculo-L2C specification.

All addresses are byte addresses of 32 bits. A line is 32 bytes, and a line
address ``line[26:0]`` is ``addr[31:5]``. Within a line address, ``line[0]``
selects the snoop pair, ``line[6:1]`` is the set and ``line[26:7]`` is the tag.
Bank *b* serves cluster *b*/2 for the lines whose ``line[0]`` equals *b* % 2, so
cluster *c* has bank 2\ *c* + *p* as its own bank in pair *p*, and bank
2(1 - *c*) + *p* is the peer. Line data is little-endian on every port. Byte *k*
of a line is at bits [8\ *k* + 7 : 8\ *k*], and 64-bit word *k* is at bits
[64\ *k* + 63 : 64\ *k*].

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - clock
     - frequency
     - use
   * - ``clk_core``
     - 150 MHz
     - Cache, both cluster links, the AXI4 port and every register. The AXI4
       port is timed on ``clk_core`` and qualified by ``axi_phase``.
   * - ``pclk``
     - 50 MHz
     - APB3 slave only. It is asynchronous to ``clk_core``. It can stop
       between APB accesses, because the cache does not use it.

In the scan shift mode both clock ports carry the same 25 MHz shift clock.

Top ports
---------

The clock column names the clock on whose rising edge a port is driven or
sampled. Every output is driven from a flop.

.. list-table:: Ports of l2c_top
   :header-rows: 1
   :widths: 22 6 8 14 50

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk_core``
     - in
     - 1
     - 
     - Core clock, 150 MHz.
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Core reset, active low, asserted asynchronously and released through
       a synchronizer.
   * - ``pclk``
     - in
     - 1
     - 
     - APB clock, 50 MHz.
   * - ``rst_apb_n``
     - in
     - 1
     - async
     - APB reset, active low, asserted asynchronously and released through
       a synchronizer.
   * - ``scan_en``
     - in
     - 1
     - shift
     - Scan shift enable. Low in the functional mode.
   * - ``scan_mode``
     - in
     - 1
     - static
     - Test mode. High bypasses the reset synchronizers. Low in the
       functional mode.
   * - ``scan_in``
     - in
     - 40
     - shift
     - Scan chain inputs (see Scan).
   * - ``scan_out``
     - out
     - 40
     - shift
     - Scan chain outputs (see Scan).
   * - ``cC_req_valid``
     - in
     - 1
     - clk_core
     - A request is on link C (C = 0 or 1) in this cycle.
   * - ``cC_req``
     - in
     - 40
     - clk_core
     - Request word (see Request format).
   * - ``cC_req_wdata``
     - in
     - 256
     - clk_core
     - Line data of a write, sampled with the write request.
   * - ``cC_req_credit``
     - out
     - 2
     - clk_core
     - Bit *p* is a one-cycle pulse that returns the request credit of this
       cluster's oldest uncredited request to pair *p*.
   * - ``cC_wr_credit``
     - out
     - 1
     - clk_core
     - One-cycle pulse that returns one write-line credit.
   * - ``cC_rd_valid``
     - out
     - 1
     - clk_core
     - Read data is valid in this cycle. There is no back-pressure.
   * - ``cC_rd_id``
     - out
     - 12
     - clk_core
     - Id of the read whose data is returned.
   * - ``cC_rd_data``
     - out
     - 256
     - clk_core
     - The whole line.
   * - ``cC_rd_err``
     - out
     - 1
     - clk_core
     - The line had an uncorrectable ECC error or came with a memory error
       response.
   * - ``axi_phase``
     - in
     - 1
     - clk_core
     - High in each ``clk_core`` cycle that ends on a rising edge of the
       75 MHz memory clock.
   * - ``axi_arvalid``, ``axi_arready``
     - out, in
     - 1
     - axi
     - Read address handshake.
   * - ``axi_araddr``
     - out
     - 32
     - axi
     - ``{line, 5'b0}``.
   * - ``axi_arid``
     - out
     - 3
     - axi
     - Fetch queue entry, 0 to 7.
   * - ``axi_rvalid``, ``axi_rready``
     - in, out
     - 1
     - axi
     - Read data handshake.
   * - ``axi_rid``
     - in
     - 3
     - axi
     - Id of the returned line.
   * - ``axi_rdata``
     - in
     - 256
     - axi
     - The whole line in one beat.
   * - ``axi_rresp``
     - in
     - 2
     - axi
     - Bit 1 set marks an error.
   * - ``axi_awvalid``, ``axi_awready``
     - out, in
     - 1
     - axi
     - Write address handshake.
   * - ``axi_awaddr``
     - out
     - 32
     - axi
     - ``{line, 5'b0}``.
   * - ``axi_awid``
     - out
     - 2
     - axi
     - Victim buffer, 0 to 3.
   * - ``axi_wvalid``, ``axi_wready``
     - out, in
     - 1
     - axi
     - Write data handshake. Every beat is the last.
   * - ``axi_wdata``
     - out
     - 256
     - axi
     - The whole line in one beat.
   * - ``axi_bvalid``, ``axi_bready``
     - in, out
     - 1
     - axi
     - Write response handshake.
   * - ``axi_bid``
     - in
     - 2
     - axi
     - Id of the completed write.
   * - ``axi_bresp``
     - in
     - 2
     - axi
     - Bit 1 set marks an error, which is counted in ``STATUS``.
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - pclk
     - APB3 control.
   * - ``apb_paddr``
     - in
     - [11:2]
     - pclk
     - Word address.
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - Write data.
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - Read data.
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - Access completes.
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - Error, valid in the completing cycle.

Cluster link
------------

Request format
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - bits of ``cC_req``
     - field
     - meaning
   * - [39]
     - write
     - 1 for a full-line write, 0 for a read.
   * - [38:27]
     - id
     - Returned with the read data. It is ignored for a write.
   * - [26:0]
     - line
     - Line address.

A read needs one request credit. A write needs one request credit and one
write-line credit, and its 256-bit data is on ``cC_req_wdata`` in the same
cycle as the request. A write has no response. You must not reuse the id of a
read whose data has not returned, because the block does not check ids.

The block samples ``cC_req`` and ``cC_req_wdata`` only in a cycle with
``cC_req_valid`` high, and ``cC_req_wdata`` only with a write, so both can
carry any value in other cycles.

Credits
~~~~~~~

Each cluster owns 8 request credits, one pool for both pairs, and 2 write-line
credits, and it starts with none after reset. When ``rst_core_n`` has ended
and every bank has swept its tags, the top returns the initial credits from
the next cycle on:
``cC_req_credit`` is 2'b11 for exactly 4 consecutive cycles and ``cC_wr_credit``
is high in the first 2 of them. The initial credits start at most 100
``clk_core`` cycles after ``rst_core_n`` rises at the port.

A request credit returns on bit *p* of ``cC_req_credit`` exactly 2 cycles after
the ordering point issues a request of pair *p* from your cluster, so it
returns 3 cycles after the request at the earliest. Both bits can pulse in one
cycle. Your cluster's requests to one pair issue in the order in which you
sent them, so each pulse on bit *p* belongs to your oldest request to pair *p*
whose credit has not returned, and the issue cycle of every request is known
at the port. A write-line credit returns when the write's data has left its
write-line buffer. A credit pulse seen in cycle *t* can be used by a request
in cycle *t* + 1 or later. Sending a request without the credits it needs is
a protocol error with no defined outcome.

Order
~~~~~

Issue is the serialization point, and the issue cycle of a request is the
cycle of its credit pulse less 2. The ordering point issues at most one
request of each pair in a cycle, so the requests of one pair, from both
clusters, are issued in one total order. Between the two pairs the order is
free. A read returns the data of the last write to its line issued before it,
or memory's content when there is none.

If you need a write to be seen before a later request of either cluster, wait
for that write's credit before you send the later request. A read or write
that follows your own request to the same pair needs no wait, because the two
issue in order.

Read data
~~~~~~~~~

Read data returns in any order, at most one line a cycle on each link, tagged
with ``cC_rd_id``. The cluster must take it in the cycle of ``cC_rd_valid``.
When ``cC_rd_err`` is high the data is returned as read, without correction.
A line that came from memory or from the peer with an error is not kept in the
requester's bank, and a line that hit in the own bank stays there unchanged.

While ``cC_rd_valid`` is low, ``cC_rd_id``, ``cC_rd_data`` and ``cC_rd_err`` keep
the values of the last line returned. ``rst_core_n`` sets ``cC_rd_id`` and
``cC_rd_err`` to 0. ``cC_rd_data`` has no reset and can change while
``rst_core_n`` is asserted, and from its release it keeps its value until the
next line. Note that ``cC_rd_data`` is therefore unknown from power-up until
the first line returns, and after a reset it can hold any line.

With no other traffic, the first cycle of ``cC_rd_valid`` comes 10 cycles after
the cycle of ``cC_req_valid`` for a read that hits in the own bank, and 11
cycles after it for a read that an owner in the peer bank supplies, at the
built W = 128. The testbench prints these as
``FIGURE read_hit_latency_cycles`` and ``FIGURE intervention_latency_cycles``.
The limit is 11 cycles for both.

Write data
~~~~~~~~~~

The top takes the write data into one of the cluster's 2 write-line buffers in
the cycle of the request. The data is written into the cluster's own bank with
the line in state M, and every copy in the peer bank is invalidated. No memory
read is made for a write, because it replaces the whole line.

Memory port
-----------

The port is a subset of AXI4 with one 256-bit beat for each transfer. The
interconnect ties AxLEN to 0, AxSIZE to 5 (32 bytes), AxBURST to INCR, WSTRB to
all ones and WLAST to 1, and RLAST is not used. No other AXI4 signal exists on
the port.

``axi_phase`` is high in every second ``clk_core`` cycle, in the cycle that ends
on a memory clock edge. The top changes its AXI4 outputs only at the end of a
cycle with ``axi_phase`` high, and it samples the AXI4 inputs only at those
edges. A handshake completes at such an edge when valid and ready are both
high. The memory controller must change its outputs only at the same edges.

The rules that you can observe at the port are these:

* Every read that neither hits in its own bank nor finds an owner (M or O) in
  the peer bank causes exactly one read of its line on AR, and the line
  returned on R is the one delivered to the cluster and filled.
* A read that hits or finds an owner can also cause one read on AR, whose data
  is accepted and dropped. The design sends one only when a tag-write hold
  delays the killing answer behind the other answer of the read (see Where
  requests meet), but a testbench must accept it for any read.
* ``axi_arid`` names the fetch queue entry. An id is not used again before its
  R beat has been accepted. ``axi_awid`` names the victim buffer, and it is
  not used again before its B beat has been accepted.
* A victim in M or O is written back with one AW and one W beat. A victim in E
  or S is dropped.
* Once ``axi_arvalid``, ``axi_awvalid`` or ``axi_wvalid`` is high it stays
  high, with its address or data unchanged, until its handshake completes.
* ``axi_rready`` and ``axi_bready`` can be low. ``axi_rready`` is low whenever a
  beat taken at the coming edge would leave no fill buffer free.
* R beats and B beats can return in any order of their ids.
* A read error (``axi_rresp[1]``) on a needed line delivers the line with
  ``cC_rd_err`` high and leaves no copy in the cache. A read error on a
  dropped line is ignored. A write error (``axi_bresp[1]``) increments the
  memory write error count in ``STATUS``.
* The top samples ``axi_rid``, ``axi_rdata`` and ``axi_rresp`` only with
  ``axi_rvalid``, and ``axi_bid`` and ``axi_bresp`` only with ``axi_bvalid``,
  so these inputs can carry any value in other cycles.
* While ``axi_arvalid`` is low, ``axi_araddr`` and ``axi_arid`` keep the values
  of the last read address. In the same way ``axi_awaddr`` and ``axi_awid``
  follow ``axi_awvalid``, and ``axi_wdata`` follows ``axi_wvalid``.
  ``rst_core_n`` sets the addresses and ids to 0. ``axi_wdata`` has no reset
  and can change while ``rst_core_n`` is asserted, and from its release it keeps
  its value until the next write beat.

APB3 slave and registers
------------------------

The slave follows APB3 with wait states. An access starts with a setup phase
(``apb_psel`` high, ``apb_penable`` low) and completes in the first access phase
cycle with ``apb_pready`` high. Writes are whole 32-bit words. The slave
samples ``apb_paddr``, ``apb_pwrite`` and ``apb_pwdata`` only while ``apb_psel``
is high, and ``apb_pwdata`` only in a write.

``apb_pready`` is high only in the completing cycle of an access, and
``apb_pslverr`` only together with it. In that cycle ``apb_prdata`` carries the
data of a read, or 0 for a write and for an access with ``apb_pslverr``. At all
other times ``apb_prdata`` keeps its value from the last completed access, and
``rst_apb_n`` sets it to 0.

The registers live in the ``clk_core`` domain. The slave carries each access
across with a four-phase request and acknowledge, so an access needs several
``pclk`` cycles. While both resets are high, every access completes within 16
``pclk`` cycles of its setup phase. A register write takes effect in
``clk_core`` before its access completes.

``apb_pslverr`` is high for an access while the core domain is in reset or
sweeping its tags. Such an access changes nothing and reads 0.

The map holds the five registers of the table below, and every other word
address from 0x014 to 0xFFC is outside it. While the core is ready, a read
outside the map completes like a register read, with ``apb_prdata`` 0 and
``apb_pslverr`` low, whatever was read before. A write outside the map, to
``ECC_ADDR`` or ``STATUS``, or to a read-only field is ignored and completes
with ``apb_pslverr`` low. No read changes a register, inside the map or
outside it.

.. list-table:: Register map
   :header-rows: 1
   :widths: 10 16 10 14 50

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ``WAY_ENABLE``
     - RW
     - 0x0000FFFF
     - Allocation enables, four for each bank.
   * - 0x004
     - ``ECC_STATUS``
     - RW1C, RO
     - 0x00000000
     - Sticky error flags, the bank of the logged event and the corrected count.
   * - 0x008
     - ``ECC_ADDR``
     - RO
     - 0x00000000
     - Line address of the logged event.
   * - 0x00C
     - ``ECC_INJECT``
     - RW
     - 0x00000000
     - Error injection on writes into the cache.
   * - 0x010
     - ``STATUS``
     - RO
     - 0x00000000
     - Core ready and the memory write error count.

.. list-table:: Register fields
   :header-rows: 1
   :widths: 16 10 10 64

   * - register
     - bits
     - access
     - meaning
   * - ``WAY_ENABLE``
     - [4b+3:4b]
     - RW
     - Way enables of bank *b*, bit 4\ *b* + *w* for way *w*. A disabled way is
       still looked up and can hit, and it is never chosen as a victim. With
       all four disabled, way 0 is treated as enabled.
   * - 
     - [31:16]
     - RO
     - Read 0.
   * - ``ECC_STATUS``
     - [0]
     - RW1C
     - A corrected data error was seen. Writing 1 also clears the count
       [31:16].
   * - 
     - [1]
     - RW1C
     - An uncorrectable data error was seen.
   * - 
     - [2]
     - RW1C
     - A tag parity error was seen.
   * - 
     - [5:4]
     - RO
     - Bank of the logged event (see ECC log).
   * - 
     - [31:16]
     - RO
     - Number of corrected errors, saturating at 0xFFFF.
   * - 
     - [3], [15:6]
     - RO
     - Read 0.
   * - ``ECC_ADDR``
     - [26:0]
     - RO
     - Line address of the logged event (see ECC log). For a data error it is
       the line that left the bank. For a tag parity error it is the line of
       the op that read the faulty entry, so the set is that of the entry and
       the tag is the op's. Bits [31:27] read 0.
   * - ``ECC_INJECT``
     - [0]
     - RW
     - Flip data bit 0 of word 0 in every line written into a bank.
   * - 
     - [1]
     - RW
     - Flip data bits 0 and 1 of word 0 in every line written into a bank,
       whatever bit 0 holds, to make a double error.
   * - 
     - [2]
     - RW
     - Invert the parity of every tag written by a fill. A ``FILL`` takes
       bit 2 when it writes its tag, in bank cycle 0, and bits [1:0] when it
       writes its line, in bank cycle 2, so a fill during a write of
       ``ECC_INJECT`` can take the old value for one and the new value for
       the other.
   * - 
     - [31:3]
     - RO
     - Read 0.
   * - ``STATUS``
     - [0]
     - RO
     - Core ready: every bank has swept its tags.
   * - 
     - [15:8]
     - RO
     - Number of write responses with an error, saturating at 255. Only
       ``rst_core_n`` clears it.
   * - 
     - [7:1], [31:16]
     - RO
     - Read 0.

Because an access fails while the core is not ready, a successful read of
``STATUS`` always shows bit 0 set. You learn that the core is not yet ready from
``apb_pslverr``.

ECC log
~~~~~~~

Data errors are decoded and reported only for lines that leave a bank (a read
hit, an owner's line or a victim). A single error is corrected in the line
delivered. A victim with an uncorrectable error is written to memory as it was
read, and the event logs its line. A tag parity error makes its way count as
I, so a dirty line in that way is lost and the next read of it is served from
memory. The faulty entry is reported each time an op reads it, until a fill
overwrites it.

A bank reports one event for each op, and a data error wins over a tag parity
error in the same op. When the op that delivers a line with a data error also
reads a faulty tag entry, only the data error is reported, and the tag parity
error is logged by the next op that reads the entry.

Every event sets the flag of its class in ``ECC_STATUS``. A corrected data
error sets bit 0 and adds one to the count, an uncorrectable data error sets
bit 1, and a tag parity error sets bit 2. The flags and the count follow every
event, whatever the log holds.

``ECC_ADDR`` and ``ECC_STATUS[5:4]`` form the log, which keeps the first
uncorrectable or tag parity event, by the table below, and otherwise the last
corrected event. The classes, most serious first, are the uncorrectable data
error, the tag parity error and the corrected data error. The class held is
read from the flags as they stand after any clear in the same cycle. It is
uncorrectable while bit 1 is set, otherwise tag parity while bit 2 is set, and
otherwise none.

.. list-table:: Loading of ECC_ADDR and ECC_STATUS[5:4]
   :header-rows: 1
   :widths: 24 36 40

   * - class held
     - event
     - log
   * - none
     - any
     - loaded from the event
   * - tag parity
     - uncorrectable
     - loaded from the event
   * - tag parity
     - tag parity or corrected
     - kept
   * - uncorrectable
     - any
     - kept

When several banks report in one cycle, every flag is set and the count grows
by the number of corrected errors. The event of the most serious class is the
one that meets the table, and among events of one class the lowest-numbered
bank's.

A write-1-to-clear of ``ECC_STATUS`` in the same cycle as an event takes effect
first, and the event then meets the flags as the clear left them. The event
still sets its own flag and counts.

With bit 1 set, ``ECC_ADDR`` holds the first uncorrectable line since bit 1 was
last cleared, and it cannot change until you clear bit 1. With bit 2 set and
bit 1 clear, it holds the first tag parity event if you cleared bits 1 and 2
together. A clear does not empty the log. ``ECC_ADDR`` and ``ECC_STATUS[5:4]``
keep the cleared event until the next event loads them, and the flags that
remain set are paired with that older event. For example, after an
uncorrectable error on line A and a corrected error on line B, a write of 2
leaves bit 0 set with line A logged. Read ``ECC_STATUS`` and then ``ECC_ADDR``,
and clear bits 0, 1 and 2 in one write after reading both. Unless bit 1 is
set, an event between the two reads can pair the flags with a newer address.
``rst_core_n`` clears the flags, the count and the log.

Release 1.1 loads ``ECC_ADDR`` and ``ECC_STATUS[5:4]`` on every event, so it logs
the last event, and among several banks in one cycle the lowest-numbered
bank's. Release 1.2 and later releases keep the first serious event as described here. The flags
and the count are the same in both, and until the first uncorrectable or tag
parity event both releases behave alike at every port.

Resets
------

Both resets are active low and asserted asynchronously. Each level releases
``rst_core_n`` through its own synchronizer, and the APB slave releases
``rst_apb_n`` through one. In the shift mode ``scan_mode`` bypasses every reset
synchronizer, and you must hold both resets high while you shift.

``rst_core_n`` is also the reset of the far ends of both cluster links and of
the memory controller's AXI4 port, so no credit, id or write burst stays open
across it. The testbench resets its cluster and memory models with it.

.. list-table:: Each reset alone
   :header-rows: 1
   :widths: 14 43 43

   * - reset
     - during the reset
     - after it ends
   * - ``rst_core_n``
     - Every request, line and register in ``clk_core`` is lost, dirty lines
       included. ``cC_req_credit``, ``cC_wr_credit``, ``cC_rd_valid``, the AXI4
       valids and ``axi_rready``, ``axi_bready`` are low. APB accesses complete
       with ``apb_pslverr``. A write-back open at the reset leaves its line in
       memory with either the old or the new data.
     - Each bank sweeps its 64 sets to I. Until every bank is done, the top
       returns no credit, starts no AXI4 transfer and completes every APB
       access with ``apb_pslverr``. Then the initial credits return and the
       registers hold their reset values.
   * - ``rst_apb_n``
     - The APB slave and its half of the handshake are reset. ``apb_pready``
       and ``apb_pslverr`` are low and ``apb_prdata`` is 0. The cache, its
       traffic and every register are untouched.
     - ``apb_pready`` stays low for two more ``pclk`` cycles while the reset
       synchronizer releases. The first access then waits until the core half
       of the handshake is idle, and completes normally.

An APB write that either reset interrupts happens completely or not at all,
and no register takes any other value. The holding flops of address, write
data and read data are in neither reset and change only while the handshake
is idle on both sides. The core half acts only on a request that rises after
its own reset has ended. A read that ``rst_core_n`` interrupts completes with
``apb_pslverr`` high and data 0, or with the data read before the reset.

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 16 14 70

   * - reset
     - minimum
     - what it must cover
   * - ``rst_core_n``
     - 100 ns
     - 15 ``clk_core`` cycles, 7 memory clock cycles for the controller's
       port, and 5 ``pclk`` cycles, so that the APB half sees the core reset
       through its synchronizer (at most 3 ``pclk`` cycles) and aborts any
       open handshake.
   * - ``rst_apb_n``
     - 100 ns
     - 5 ``pclk`` cycles. The core half sees the request fall within 3
       ``clk_core`` cycles and drops its acknowledge in the next cycle (27 ns),
       and the acknowledge synchronizer, held in reset meanwhile, then
       samples a settled low level.

Both resets can be asserted together. The rules of each apply, and the first
APB access after both end completes with ``apb_pslverr`` until the sweep is
done.

Where requests meet
-------------------

The table gives the outcome, or states that the order is free, for every case
in which two requests or events meet on one line, set or resource.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - case
     - outcome
   * - Both clusters on one line
     - The line's requests are issued one at a time in the pair's total order.
       A later request waits until the earlier transaction has sent its
       ``FILL`` to the bank, or, for a read hit, until the earlier entry is
       released. Which cluster goes first when both arrive together is free,
       and the credits show the order. Reads return the last write before
       them in that order.
   * - One cluster, two requests on one line
     - Issued in arrival order. A read after your own write returns that
       write's data.
   * - Both clusters on one set, different lines
     - One transaction at a time on each set of a pair, so the second waits.
       The order between the clusters is free. After a read hit, the next
       request on the set issues 7 cycles after the hit's issue at the
       earliest.
   * - Both clusters on one pair in one cycle, with neither blocked
     - They issue in turn, one a cycle for two writes and 256/W cycles apart
       when either is a read. Which goes first is free.
   * - One cluster, requests to both pairs
     - The order is free, and the credit bits show it. A wait on one pair
       never holds the other pair's head.
   * - A request to a line that is being evicted
     - The request waits until the victim has been accepted by a victim
       buffer and its B beat has arrived. It then finds the line in memory
       with the written-back data.
   * - A request to a line whose fill is pending
     - The request waits until the ``FILL`` has been sent, and then sees the
       filled line and state.
   * - A request to a set whose miss has a victim in the outbound queue
     - The set stays held until the victim is in a victim buffer, so a read
       of the victim's line never reaches memory before the write-back.
   * - A write hit, then a miss in the same set
     - The write hit holds its set until its ``FILL`` has been sent, so the
       miss cannot evict the written line as a clean victim.
   * - A kill against an AR issue
     - A kill that arrives before the fetch has been handed to the AXI4
       slice wins, and no AR is made. The hand-over comes in the cycle after
       the read's first answer at the earliest. Once the fetch is in the
       slice it counts as issued, the AR is made at a later ``axi_phase``
       edge, and its data is accepted and dropped.
   * - Own hit delayed behind the peer's answer by a tag-write hold
     - The fetch can be sent before the kill arrives. Its data is dropped and
       the read returns the own bank's line. Only memory bandwidth is lost.
   * - Own hit in S while the peer holds the line in O
     - Both banks send the line. The read returns the own bank's line and the
       peer's identical line is dropped at the peer's cluster port.
   * - Fetch queue full
     - A read goes on without a speculative fetch. If it then needs memory,
       its fetch takes a free entry ahead of any new speculative fetch.
   * - Fill or victim buffers full
     - The transaction waits. ``axi_rready`` can go low, and a victim waits in
       its bank's outbound queue. Each cluster port is kept one free victim
       buffer while it has a victim waiting, and the ports take turns for
       the last one.
   * - Two lines for one cluster in one cycle
     - The cluster port takes one source a cycle, a line from the crossbar
       centre first. The other line waits in its bank's outbound queue, and
       it returns in a later cycle.
   * - Interventions in both directions with both outbound queues full
     - Every request completes. A ``FILL`` needs only the bank's ``ready``,
       so a full outbound queue never blocks the op that frees an inbound
       register.
   * - Write-line buffers full
     - Covered by the write-line credits. No write data arrives without a free
       buffer.
   * - APB write-1-to-clear against an ECC event in the same cycle
     - The event wins for the flag it sets, and the count restarts from the
       events of that cycle. The clear of the other flags takes effect. The
       event meets the log as if the clear had come in an earlier cycle.
   * - APB write of ``WAY_ENABLE`` during traffic
     - Every lookup issued after the access completes uses the new enables.
       A lookup in flight during the access uses the old or the new value.
       Lines in a newly disabled way stay valid and can still hit.
   * - ``rst_core_n`` in mid-transfer
     - See Resets. Requests, lines, credits and AXI4 transfers in flight are
       dropped on both sides of every port.
   * - ``rst_apb_n`` in mid-transfer
     - See Resets. A write happens completely or not at all.

Scan
----

In the functional mode ``scan_en`` and ``scan_mode`` are 0. In the shift mode
both are 1 and both clock ports carry the 25 MHz shift clock. ``scan_in[8p+k]``
and ``scan_out[8p+k]`` are chain *k* of ``u_bankp`` for *p* from 0 to 3, and
``scan_in[32+k]`` and ``scan_out[32+k]`` are chain *k* of the top's own logic.
The chains are stitched in layout, so the RTL ties ``scan_out`` to 0. In the
netlist each ``scan_out`` is driven by the last flop of its chain in every
mode, so it changes in the functional mode too and carries no function there.

Bank partition ports
--------------------

``l2c_bank`` is hardened once and placed four times. Every output is driven
straight from a flop. The top registers the outputs that it uses for control
on its own side where the wire is long. All ports are in the ``clk_core``
domain. Bank cycle 0 of an op is the cycle in which it sits in the bank's
input register. That is the cycle after the one in which the top drives
``op_valid``, unless the op waited in the skid buffer.

.. list-table:: Ports of l2c_bank
   :header-rows: 1
   :widths: 18 6 7 69

   * - port
     - dir
     - width
     - meaning
   * - ``clk_core``, ``rst_core_n``
     - in
     - 1
     - The bank synchronizes ``rst_core_n`` itself.
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - As at the top.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - Eight chains. ``scan_out`` is tied 0 in the RTL.
   * - ``op_valid``
     - in
     - 1
     - An op in this cycle.
   * - ``op_kind``
     - in
     - 3
     - 0 ``LOOKUP_READ``, 1 ``LOOKUP_WRITE``, 2 ``SNOOP_READ``, 3 ``SNOOP_INVAL``,
       4 ``FILL``.
   * - ``op_txn``
     - in
     - 4
     - In-flight table index, returned on the answer and on the line.
   * - ``op_set``
     - in
     - 6
     - Set.
   * - ``op_tag``
     - in
     - 20
     - Tag.
   * - ``op_way``
     - in
     - 2
     - Way to write, for ``FILL`` only.
   * - ``op_state``
     - in
     - 3
     - State to write, for ``FILL`` only.
   * - ``ready``
     - out
     - 1
     - Room in the skid buffer. The top may drive ``op_valid`` in cycle *t* only
       if ``ready`` was high in cycle *t* - 2. It alone admits a ``FILL`` or a
       ``SNOOP_INVAL``.
   * - ``line_ready``
     - out
     - 1
     - Room in the outbound queue. A ``LOOKUP_READ``, ``LOOKUP_WRITE`` or
       ``SNOOP_READ`` in cycle *t* needs both ``ready`` and ``line_ready`` high
       in cycle *t* - 2.
   * - ``init_done``
     - out
     - 1
     - High from the end of the tag sweep until the next reset.
   * - ``ans_valid``
     - out
     - 1
     - Answer of one op, in its bank cycle 3.
   * - ``ans_txn``
     - out
     - 4
     - ``op_txn`` of the op.
   * - ``ans_line``
     - out
     - 26
     - ``{tag, set}`` of the op. The bank bit is implied by the bank.
   * - ``ans_kill``
     - out
     - 1
     - A lookup that hit, or a ``SNOOP_READ`` that found M or O. It kills a
       speculative fetch of the line.
   * - ``ans_hit``
     - out
     - 1
     - Tag match in a valid way.
   * - ``ans_state``
     - out
     - 3
     - State found, I on a miss.
   * - ``ans_way``
     - out
     - 2
     - Hit way, or the victim way of a lookup miss.
   * - ``ans_victim``
     - out
     - 1
     - Lookup miss whose victim is in M or O. The victim line will leave on
       the outbound link.
   * - ``ans_victim_tag``
     - out
     - 20
     - Tag of the victim. Its set is ``op_set``.
   * - ``ans_data``
     - out
     - 1
     - A line for this transaction will leave on the outbound link
       (``LOOKUP_READ`` hit, ``SNOOP_READ`` in M or O).
   * - ``out_valid``
     - out
     - 1
     - An outbound beat is available.
   * - ``out_data``
     - out
     - W
     - Beat data. Beat *k* carries line bits [W(*k* + 1) - 1 : W\ *k*].
   * - ``out_txn``
     - out
     - 4
     - Transaction of the line. For a victim, the lookup that evicted it.
   * - ``out_victim``
     - out
     - 1
     - The line is a victim for memory. Otherwise it is data for ``out_txn``.
   * - ``out_err``
     - out
     - 1
     - Uncorrectable ECC error in this line.
   * - ``out_last``
     - out
     - 1
     - Last beat of the line. Always high at W = 256.
   * - ``out_ready``
     - in
     - 1
     - The beat is taken in this cycle when ``out_valid`` and ``out_ready`` are
       both high. The top drives it from its own state and the bank's flop
       outputs.
   * - ``in_valid``
     - in
     - 1
     - An inbound beat.
   * - ``in_data``
     - in
     - W
     - Beat data, beat 0 first, into the inbound line register.
   * - ``in_free``
     - out
     - 1
     - Registered pulse in the ``FILL``'s bank cycle 4: the ``FILL`` has
       consumed the inbound line register.
   * - ``way_enable``
     - in
     - 4
     - Allocation enable of each way.
   * - ``ecc_inject``
     - in
     - 3
     - ``ECC_INJECT[2:0]``.
   * - ``ecc_valid``
     - out
     - 1
     - One error event in this cycle, in the bank cycle 6 of the op that saw
       it.
   * - ``ecc_kind``
     - out
     - 2
     - 0 corrected data, 1 uncorrectable data, 2 tag parity.
   * - ``ecc_line``
     - out
     - 26
     - ``{tag, set}`` of the line that left the bank, or of the op that found
       a tag parity error.

Bank rules
~~~~~~~~~~

The state found, the answer, the next state and the line that leaves for each
op are given in the bank operations table of the specification (section
Protocol). The bank also keeps these rules:

* The MOESI encoding on every port and in the tags is I = 0, S = 1, E = 2,
  O = 3 and M = 4. Other codes are never written.
* Every op gets exactly one answer, in op order, in the op's bank cycle 3.
  Its first outbound beat, if it makes a line, can leave in its bank cycle 5
  at the earliest.
* A lookup miss picks its victim from the enabled ways, the lowest-numbered
  I way first and otherwise the pseudo-LRU choice. The lookup does not change
  the victim's tag. A hit of ``LOOKUP_READ`` and every ``FILL`` update the
  pseudo-LRU state. Snoops and ``LOOKUP_WRITE`` do not. The pseudo-LRU state
  of a set is a 3-bit tree: one bit chooses ways 0 and 1 or ways 2 and 3, and
  one bit in each half chooses its way. An update points both bits on its
  way's path away from that way, and reset points the tree at way 0. When
  the tree points at a disabled way, the other way of its half is taken, or,
  with both ways of the half disabled, the tree's way in the other half, or
  that half's other way if the tree's way is disabled too.
* The answer of a ``FILL`` has ``ans_hit``, ``ans_kill``, ``ans_data`` and
  ``ans_victim`` low, ``ans_state`` equal to ``op_state`` and ``ans_way`` equal
  to ``op_way``.
* Lines leave the outbound queue in the order of their ops. The queue holds
  ``OUT_DEPTH`` lines (8). The bank reserves an entry for every cycle in which
  ``line_ready`` is high and lowers ``line_ready`` while every entry is
  reserved. An entry is released when its slot passes with no line op, when
  the op's compare finds no line, or when the line's last beat has been loaded
  into the beat register.
* ``ready`` is high only while the skid buffer could take every op that
  ``ready`` may still admit, even if every snoop then in bank cycles 0 to 2
  changes a state and holds the op behind it. A state change writes its tag in
  its bank cycle 4, and the op four places behind it waits one cycle in the
  skid buffer.
* ``ready`` and ``line_ready`` are low during the sweep.
* The top starts at most one op that can make a line every 256/W cycles in a
  bank, because a line takes 256/W cycles on the outbound link.
* The top sends a ``FILL`` only after every beat of its line is in the inbound
  register. It may start the next inbound line in the cycle after
  ``in_free``.
* A ``FILL`` writes the line from the inbound register, with injected errors
  when ``ecc_inject`` asks for them, and the tag, state and parity into
  ``op_way``.
* The bank reports at most one event a cycle on ``ecc_valid``. A data error
  is reported for a line that leaves the bank, and a tag parity error for
  every lookup or snoop that reads the faulty entry. When one op has both,
  the data event is reported and the tag parity event is dropped, because the
  faulty entry is reported again at its next read.
* After reset the bank writes I into all four ways of its 64 sets, holds
  ``ready`` low meanwhile and then raises ``init_done``.
* The ordering point never sends an op on a set that has a ``FILL`` still to
  be sent, or another op in flight other than a ``FILL`` already sent, in
  either bank of its pair, so the bank has no tag bypass. The next op of the
  set can follow that ``FILL`` two cycles behind it, and sees the ``FILL``'s
  tag, line and pseudo-LRU update.
