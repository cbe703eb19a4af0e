Bali-WCB interface specification
================================

Bali-WCB gathers posted writes into 64-byte lines and releases them in each
source's program order. It sits at an I/O ring stop. Uncached core stores
arrive as 256-bit ring flits with byte strobes, DMA writes arrive on an AXI4
slave port, core lines leave as MMIO writes on an AXI4 master port, and DMA
lines leave as full-line writes on the ring. This document gives what is seen
at the ports and registers, fully enough to build a testbench from it. The
plan (Bali-WCB plan) gives the pipeline, the floorplan and the budgets.

All ports except the APB port and ``presetn`` belong to ``clk``. Every
transfer on a valid/ready pair happens in a cycle in which both are high
at the rising edge of the port's clock. Addresses are byte addresses of
44 bits. A line address is ``addr[43:6]``, and a half is ``addr[5]``.

Sources and lines
-----------------

There are 24 sources. Cores 0 to 15 are sources 0 to 15 and are named by
``ring_in_core``. DMA IDs 0 to 7 are sources 16 to 23 and are named by
``s_axi_awid``. Every store belongs to exactly one source.

Each source has at most one open line. A store whose line address equals
the open line's merges into it: its strobed bytes overwrite the line's
bytes and set their valid bits. A store to any other line address closes
the open line and opens a new one that holds only that store. A store with
no strobe set neither opens nor closes a line and changes no byte. When it
is the last beat of a DMA burst, the burst's response follows the ID's open
line. With no open line it follows the ID's last closed line while that line
is buffered, and is sent at once when no line of the ID is buffered. In both
cases it follows the ID's next line instead if that line opens first, as it
always does when the next line's first W beat is accepted in the next cycle,
or in the cycle after that with no beat accepted between them that waits in
the port.

A line closes when any of these happens:

- its source stores to another line address;
- its core presents a fence;
- a snoop hits it;
- it is full, which means that each half has been written by one store with
  all 32 strobes set;
- no store has merged into it for ``IDLE_TIME`` cycles (a value of 0 turns
  the idle close off for core lines, and a DMA line then closes after 64
  idle cycles, because it owes an AXI write response). A store that merges
  in the last idle cycle keeps the line open. A store that merges in either
  of the next two cycles, or later while the close waits behind other
  closes, joins the line, which still closes. Closes by idle time, snoops
  and flushes that are due together are taken in turn over the lines, so
  such a close waits behind at most one close of each other line, each of
  which takes one or two cycles: it comes at most 94 cycles later than it
  would with no other close due. A new ``IDLE_TIME`` applies to a line from
  its next merge;
- a DMA line carries the responses of 8 bursts, counting those of bursts
  whose last beat has no strobe and whose response follows the line;
- software starts a flush.

A closed line is released whole. A core line leaves on the AXI master as
one burst. A DMA line leaves on the ring egress as two beats. The bytes
released are the last value stored to each byte of the line, and the
strobes are the line's valid mask, so a partial line leaves with its
strobes and no read-modify-write takes place.

Order
-----

Core lines and DMA lines are kept in two pools of ``LINE_SLOTS/2`` slots
each. A store whose pool has no free slot waits in its ingress port and
never holds the merge stage, so stores for the other pool keep their full
rate. Within a pool, lines are released in the order in which they closed.
This keeps each source's program order. The order between the two pools is
free.

The following table gives the outcome where two requests meet on one
address or resource.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - two sources store to one line address
     - Each source has its own line. Both are released, each in its pool's
       close order. Between a core line and a DMA line the order is free.
   * - a store and a snoop on one line in one cycle
     - The snoop takes the lines that are valid when its address is matched.
       A store that reaches the merge stage before the hit line's close may
       merge into it or open a new line (free). A line opened after the
       match is never part of the hit.
   * - a close and a free in one cycle
     - Both take effect. A slot freed in a cycle can be allocated again from
       the next cycle on.
   * - a snoop matched in the cycle in which a hit slot is freed
     - That slot is not part of the hit. If it was the only hit, the snoop
       is a miss.
   * - a fence and a snoop hit on one line
     - The line closes once and is released once. The fence completes after
       its release as usual, and the snoop is answered after the last beat.
   * - an APB flush during traffic
     - Every line open when the flush reaches the ``clk`` domain is closed.
       Stores after that open new lines as usual.
   * - two snoop responses due in one cycle
     - They leave one per cycle, the older snoop first.
   * - ring ingress and AXI slave stores in one cycle
     - The merge arbiter takes one store a cycle. The order between sources
       is free.

Latency and throughput
----------------------

The block merges one 32-byte store and releases one 32-byte beat per
``clk`` cycle, which is 34.1 GB/s each way at 937.5 ps. At the ports this
means that, with both ingress ports and both egress ports kept busy by full
lines, stores are accepted and beats leave in every cycle. The same holds
with either ingress port alone. A close that takes a merge cycle of its own
costs the ring ingress up to two flits, so the rate holds for full lines
that do not close by idle time. Merge throughput
counts stores accepted on ``ring_in`` and W beats accepted on ``s_axi``,
release throughput counts beats accepted on ``ring_out`` and ``m_axi_w``.

The latency bounds hold without contention and are measured at the ports:

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - bound
     - from, to
     - cycles
   * - line close to first beat
     - A line closed by a store (a full line, or a store of its source to
       another line) closes in its merge cycle, two cycles after that store
       is accepted on ``ring_in`` or ``s_axi_w``. The first beat is the first
       cycle with ``ring_out_valid`` (DMA line) or ``m_axi_awvalid`` (core
       line) high for it.
     - 4, at most 5
   * - snoop miss
     - acceptance to ``ring_snp_rsp_valid``
     - 3, at most 4
   * - snoop hit
     - acceptance of the last beat of the last hit line to
       ``ring_snp_rsp_valid``
     - at most 4

Ring ingress
------------

.. list-table::
   :header-rows: 1
   :widths: 25 10 65

   * - signal
     - dir
     - meaning
   * - ``ring_in_valid``
     - in
     - a flit is presented
   * - ``ring_in_core[3:0]``
     - in
     - source core
   * - ``ring_in_fence``
     - in
     - the flit is a fence, and the address, strobes and data are ignored
   * - ``ring_in_addr[43:5]``
     - in
     - 32-byte aligned address of a store
   * - ``ring_in_strb[31:0]``
     - in
     - byte strobes, bit ``i`` for byte ``addr + i``
   * - ``ring_in_data[255:0]``
     - in
     - store data, byte ``i`` in bits ``8i+7`` to ``8i``
   * - ``ring_in_ready[15:0]``
     - out
     - bit ``N`` high: a flit of core ``N`` is accepted

A flit is accepted in a cycle in which ``ring_in_valid`` and
``ring_in_ready[ring_in_core]`` are high. The ring stop presents a flit for
core N only while ``ring_in_ready[N]`` is high. ``ring_in_ready`` is driven
from flip-flops. The next value is decoded from ``ring_in_valid``,
``ring_in_fence`` and ``ring_in_core`` at the pins, so a fence accepted for
core N in cycle c clears ``ring_in_ready[N]`` from cycle c+1 on. The other
cores keep their ready bits, and one flit per cycle is accepted while the
merge stage has room. A flit accepted in cycle a is merged in cycle a+2 when
nothing else contends.

Fences
------

A fence of core N is armed in the cycle in which it is accepted. From the
next cycle on, ``ring_in_ready[N]`` stays low until the fence completes. The
fence closes N's open line when it reaches the merge stage. It completes when
all four of these hold:

1. the fence flit itself has passed the merge stage, so every earlier store
   of N is a closed line or an outstanding write;
2. N has no line that is not yet released (a core line is released when its
   AW and its last W beat have both been accepted on the AXI master);
3. N has no AXI master write without its B response;
4. the ring's fence acknowledge for N has arrived.

``ring_ack_valid`` with ``ring_ack_core`` delivers one acknowledge per
fence, in the cycle after the fence is accepted or any later cycle, even
before the fence reaches the merge stage. An acknowledge for a core with
no armed fence, or a second acknowledge for one armed fence, is ignored and
counted in ``STRAY_ACK``. When the fence completes in cycle f,
``ring_in_ready[N]`` is high again from cycle f+1, unless the ingress buffer
is full or the block is quiesced. The fence completes two cycles after the
last of these is seen at the pins (the acknowledge, the AXI master's
acceptance of the AW and last W beat of the core's last line, and the B of
its last write), and no earlier than one cycle after the fence's merge.

Ring snoop
----------

.. list-table::
   :header-rows: 1
   :widths: 25 10 65

   * - signal
     - dir
     - meaning
   * - ``ring_snp_valid``
     - in
     - a snoop is presented
   * - ``ring_snp_tag[7:0]``
     - in
     - tag returned with the response
   * - ``ring_snp_addr[43:6]``
     - in
     - line address
   * - ``ring_snp_ready``
     - out
     - a snoop is accepted (driven from a flip-flop)
   * - ``ring_snp_rsp_valid``
     - out
     - one-cycle response
   * - ``ring_snp_rsp_tag[7:0]``
     - out
     - the snoop's tag
   * - ``ring_snp_rsp_hit``
     - out
     - a buffered line matched

A snoop is accepted in cycle s when ``ring_snp_valid`` and ``ring_snp_ready``
are high. Its address is compared in cycle s+1 with every valid line in both
pools, open or closed, that is not freed in that cycle. A line is freed in
the cycle after its last beat is accepted (for a core line, after both its
AW and its last W beat), so a snoop matched in that cycle or later does not
hit it. On a miss the
response leaves in cycle s+3, and at most in s+4. On a hit, every hit line
that is still open is closed, and the response (``hit`` high) leaves at most
4 cycles after the last hit line is accepted: for a DMA line, the cycle in
which the ring accepts its last beat, and for a core line, the later of the
cycles in which the AXI master accepts its AW and its last W beat. Hit lines are given priority over other lines at
the release read port, but they still leave in their pool's close order.

Snoop responses are never back-pressured. Each accepted snoop gets exactly
one response, and responses can leave in another order than the snoops
came, so the tag must be used. At most four hit snoops are pending.
``ring_snp_ready`` is low during reset and while the snoops pending and the
snoops still in the match pipeline could exceed four, so it can fall before
four are pending.

Ring egress
-----------

.. list-table::
   :header-rows: 1
   :widths: 25 10 65

   * - signal
     - dir
     - meaning
   * - ``ring_out_valid``
     - out
     - a beat of a DMA line is presented
   * - ``ring_out_addr[43:6]``
     - out
     - line address
   * - ``ring_out_dma_id[2:0]``
     - out
     - DMA ID that wrote the line
   * - ``ring_out_beat``
     - out
     - 0 for bytes 0 to 31 of the line, 1 for bytes 32 to 63
   * - ``ring_out_strb[31:0]``
     - out
     - valid bytes of this half, all zero for a half that was not written
   * - ``ring_out_data[255:0]``
     - out
     - data of this half, unspecified where the strobe is low
   * - ``ring_out_ready``
     - in
     - the ring accepts the beat

Every DMA line leaves as beat 0 followed by beat 1 as the next transfer on
the port. Once ``ring_out_valid`` is high, it and the beat stay unchanged
until accepted. One beat per cycle is sustained while ``ring_out_ready`` is
high, and a low ``m_axi_wready`` never stops the ring egress.

AXI4 slave (DMA writes)
-----------------------

Only ``s_axi_aw*``, ``s_axi_w*`` and ``s_axi_b*`` exist. ``s_axi_awready``,
``s_axi_wready`` and ``s_axi_bvalid`` are driven from flip-flops.

A burst is supported when ``AWBURST`` is INCR (1), ``AWSIZE`` is 5 (32 bytes),
``AWADDR[4:0]`` is zero, ``AWLEN`` is 15 or less, and the burst does not cross
a 4 KB boundary. Each of its beats is one 32-byte store of source
16 + ``AWID`` at ``AWADDR + 32 * beat``. ``WLAST`` is not checked. The beat
count comes from ``AWLEN``.

A burst that is not supported is answered with SLVERR (2). Its
``AWLEN + 1`` W beats are accepted and dropped, it stores nothing, and it is
counted in ``S_AXI_ERR``.

W beats are accepted in AW order, and only for an AW that was accepted
before or in the same cycle. A supported burst gets its B response (OKAY)
only after the ring has accepted the last beat of the line that holds the
burst's last beat, so a device that has seen the response can rely on any
later write, on any ID, reaching memory after it. Responses of one ID
leave in AW order, SLVERR ones included. Responses of different IDs can
leave in any order. ``s_axi_awready`` is low from the second cycle after
the AW that brings an ID to 7 bursts without a response (an AW in the cycle
between is an eighth), and rises no earlier than the third cycle after the
B handshake that leaves every ID below 7. W beats are accepted from the second
cycle after their AW on.

AXI4 master (MMIO writes)
-------------------------

Each core line leaves as one write burst:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - field
     - value
   * - ``m_axi_awid[3:0]``
     - the core
   * - ``m_axi_awaddr[43:0]``
     - line address with ``[5]`` set to the first half that holds a valid
       byte, ``[4:0]`` zero
   * - ``m_axi_awlen``
     - 1 when both halves hold valid bytes, else 0
   * - ``m_axi_awsize``
     - 5
   * - ``m_axi_awburst``
     - INCR (1)
   * - ``m_axi_awcache``
     - 0 (device, non-bufferable), so that the B response means the device
       has the write
   * - ``m_axi_awprot``
     - 0
   * - ``m_axi_wdata``, ``m_axi_wstrb``
     - the half's data and valid mask
   * - ``m_axi_wlast``
     - high on the burst's last beat

AW transfers are in the pool's close order, and W beats follow in the same
order. A W beat is never presented before the cycle in which its AW is
first presented, but it can be accepted before the AW is. ``m_axi_bready``
is high except during reset. Each core may have at most 15 writes without a
B response, and the release holds the MMIO queue while the core at its head
is at that limit. A B response for a core with no write outstanding is
ignored and counted in ``STRAY_B``. A response other than OKAY that is not
stray is counted in ``M_AXI_ERR`` and otherwise treated as OKAY.

APB registers
-------------

The APB3 port has no wait states, so ``apb_pready`` is high in every access
phase, except while ``presetn`` or its synchronized copy holds the APB logic
in reset, when it is low. Addresses are byte addresses, and ``apb_paddr[1:0]``
is ignored. An access to an address that is not listed gets
``apb_pslverr`` high, reads 0 and writes nothing. A write to a listed
read-only register is ignored without an error. Bits that no field names
read 0, and writes to them are ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 15 10 10 55

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``QUIESCE``. Bit 1 ``FLUSH``: writing 1 starts a flush, and it
       reads 1 until every line open at the flush has closed. Writing 1
       while it reads 1 starts one more flush after the running one.
   * - 0x004
     - ``IDLE_TIME``
     - RW
     - 64
     - bits 15:0, idle cycles before an open line closes, 0 for no idle
       close of core lines
   * - 0x008
     - ``STATUS``
     - RO
     - 0, with ``CLK_RUN`` following the ``clk`` domain
     - bit 0 ``IDLE``: quiesce set and drained, shown from a snapshot
       requested after the last configuration word was acknowledged (it
       falls as soon as ``QUIESCE`` is written). Bit 1 ``CFG_PENDING``: a
       configuration transfer to the ``clk`` domain is waiting or in
       flight, from the first read of ``CLK_RUN`` as 1 after a reset until
       the word has arrived and its acknowledge has returned. Bit 2
       ``CLK_RUN``: the ``clk`` domain is out of reset.
   * - 0x010
     - ``STRAY_ACK``
     - RO
     - 0
     - bits 15:0, stray fence acknowledges, saturating
   * - 0x014
     - ``STRAY_B``
     - RO
     - 0
     - bits 15:0, stray AXI master B responses, saturating
   * - 0x018
     - ``S_AXI_ERR``
     - RO
     - 0
     - bits 15:0, unsupported DMA bursts, saturating
   * - 0x01C
     - ``M_AXI_ERR``
     - RO
     - 0
     - bits 15:0, AXI master responses other than OKAY, saturating
   * - 0x020
     - ``SNOOP_HITS``
     - RO
     - 0
     - bits 15:0, snoops answered with hit, saturating
   * - 0x030
     - ``ID``
     - RO
     - 0x57434231
     - block identifier

The counters live in the ``clk`` domain and are cleared by ``rst_n`` only.
``STATUS.IDLE``, the flush completion and the counters reach the APB side
through a snapshot handshake that repeats on its own, so a read returns a
value at most 16 ``pclk`` cycles old. ``STATUS.CLK_RUN`` has a synchronizer
of its own, because it must also be seen while the ``clk`` domain is in
reset. ``CTRL.QUIESCE``, ``CTRL.FLUSH`` and ``IDLE_TIME``
reach the ``clk`` domain through a toggle handshake. Every write to
``CTRL`` or ``IDLE_TIME`` starts a transfer, also one that changes no
value. A write while a transfer is in flight is sent in the next transfer,
and
``CFG_PENDING`` stays high until the last value has arrived and its
acknowledge has returned. ``IDLE`` reads 0 while ``CFG_PENDING`` is high
and for the next two snapshots, so a drain seen before the last write to
``CTRL`` is never shown. The ``clk``
domain loads the transferred word one cycle after the synchronized toggle
first allows, so that every data bit has settled through its synchronizer.

Quiesce
-------

Software drains the block before a reset of ``rst_n`` alone:

1. set ``CTRL.QUIESCE``;
2. wait until ``STATUS.IDLE`` reads 1;
3. reset ``rst_n``;
4. clear ``CTRL.QUIESCE`` once traffic may resume.

The ports stay closed from step 3 until the clearing of step 4 has arrived
(section Resets).

While ``QUIESCE`` is set, ``ring_in_ready`` is low for every core, no new
AW is accepted on the AXI slave, and snoops are still accepted and answered.
W beats are still accepted until every accepted AW has all its data. Every
open line is closed and released. ``IDLE`` is set when no line is buffered,
every accepted burst on the AXI slave has had its B response accepted, every AXI master
write has its B response, no fence is armed, and no snoop is pending.
Clearing ``QUIESCE`` clears ``IDLE`` and reopens the ports.

Resets
------

Both resets are active low and asynchronous at the pins. Each passes a
two-flop reset synchronizer, and every flip-flop behind it is reset
synchronously. The synchronized reset also opens every clock gate, so a
gated register bank is cleared whatever its start state.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - reset
     - minimum length
     - outcome
   * - ``rst_n`` alone
     - 64 ``clk`` cycles
     - Every buffered line, pending snoop, armed fence and outstanding
       write count is dropped, and the counters are cleared. The ring stop
       and the fabric bridge are reset with ``rst_n``, so a burst cut on
       the AXI master or a snoop without a response is the expected
       outcome. The APB registers keep their values and are sent to the
       ``clk`` domain again once ``STATUS.CLK_RUN`` rises. The ring
       ingress and the AXI slave stay closed until they have arrived. A stray B
       response or acknowledge after the reset is ignored and counted.
   * - ``presetn`` alone
     - 4 ``pclk`` cycles
     - The APB registers return to their reset values (quiesce off, idle
       time 64), and these values are sent to the ``clk`` domain. Traffic
       in the ``clk`` domain goes on throughout. The counters read 0 until
       the first snapshot after the reset has loaded, and that snapshot
       can be as old as the reset itself. Values at most 16 ``pclk``
       cycles old are read from the second snapshot on, about 10 ``pclk``
       cycles after the reset ends.
   * - both
     - the longer of the two
     - the block starts empty with reset values

Lengths and ports in reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

The minimum length of ``rst_n`` covers the two synchronizer stages, one
cycle for the synchronous reset of every pipeline and gated bank, and the
time that the APB side needs to see ``STATUS.CLK_RUN`` fall (three ``pclk``
cycles), with margin. The minimum length of ``presetn`` covers its two
synchronizer stages and the configuration handshake, which restarts.

While a domain is in reset, and until the first cycle after its
synchronized reset ends, none of its ports accepts a transfer (the ring
ingress and the AXI slave stay closed longer, as below):
``ring_in_ready``, ``ring_snp_ready``, ``s_axi_awready`` and ``s_axi_wready``
are low, ``m_axi_bready`` is low, and ``ring_out_valid``, ``m_axi_awvalid``,
``m_axi_wvalid``, ``s_axi_bvalid`` and ``ring_snp_rsp_valid`` are low. A
fence acknowledge or a B response presented during reset is lost. For the
APB port, ``apb_pready`` is low. The first transfer can be presented in the
first cycle after a reset ends, and it is accepted once the ready rises.

Ports after a reset
~~~~~~~~~~~~~~~~~~~

After ``rst_n`` alone, and after both resets, the ring ingress and the AXI
slave stay closed until the ``clk`` domain has loaded a configuration word
after the reset: ``ring_in_ready`` is low for every core and
``s_axi_awready`` is low. From then on both ports follow that word, and are
closed while its ``QUIESCE`` is set, as in section Quiesce. A ``QUIESCE``
that software left set before a drained reset therefore keeps both ports
closed after it, until software clears it. Snoops, ``m_axi_bready``, fence
acknowledges and B responses are handled from the first cycle after the
reset, as above, because snoops must be answered within their bound while
the block is quiesced. ``s_axi_wready`` stays low, since no AW has been
accepted.

The APB side sends the word once it sees ``STATUS.CLK_RUN`` rise after
``rst_n``, and at once after ``presetn``. ``pclk`` must therefore run from
the start of ``rst_n`` until the word has arrived. With ``QUIESCE`` clear
and no APB write in between, ``ring_in_ready`` and ``s_axi_awready`` rise at
most 4 ``pclk`` cycles plus 8 ``clk`` cycles after the later of the two
resets ends (its pin rises). Each of the four crossings on the way costs up
to one period of the clock that captures it. A write to ``CTRL`` or ``IDLE_TIME`` in that
time can add one more transfer (3 ``pclk`` plus 5 ``clk`` cycles), and the
ports then follow each word as it arrives.

The status bits read as follows from the start of ``rst_n`` until the word
has arrived.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bit
     - value
   * - ``CLK_RUN``
     - 0 from at most 3 ``pclk`` cycles after ``rst_n`` falls, 1 from at
       most 3 ``pclk`` cycles after the ``clk`` domain leaves reset
   * - ``CFG_PENDING``
     - 1 from the first read of ``CLK_RUN`` as 1 until the word has arrived
       and its acknowledge has returned, then 0, at most 3 ``pclk`` cycles
       after the ports follow the word
   * - ``IDLE``
     - may still show the drained state from before the reset until the
       next snapshot (at most 16 ``pclk`` cycles), then 0, since the ``clk``
       domain reports nothing drained until ``QUIESCE`` has arrived. With
       ``QUIESCE`` set it reads 1 again at most 16 ``pclk`` cycles after
       the word has arrived, because the block is empty.

A ``presetn`` that lands in this time returns the APB registers to their
reset values, with ``QUIESCE`` clear, and the word then sent carries them,
so the ports open at most 4 ``pclk`` plus 8 ``clk`` cycles after
``presetn`` ends. The restart of the handshake can deliver the last word
sent before ``presetn`` first, with its ``QUIESCE`` and ``IDLE_TIME`` but
never a flush, and the ports follow it until the new word arrives. This
replay can happen after any ``presetn``, also when ``presetn`` ends after
``rst_n``, so that the ports can open on the replayed word before
``presetn`` has ended. After ``presetn`` alone the ports follow the reset
values at most 4 ``pclk`` plus 8 ``clk`` cycles after ``presetn`` ends,
plus one more transfer (3 ``pclk`` plus 5 ``clk`` cycles) while the replay
is in flight.

A ``rst_n`` too short for the APB side to see ``CLK_RUN`` fall sends no
word, and the ports then stay closed until the next write to ``CTRL`` or
``IDLE_TIME``, with nothing in ``STATUS`` to show it. Software that cannot
guarantee the minimum length of ``rst_n`` should write ``CTRL`` once after
it.

Release 1.0 opened both ports in the first cycle after ``rst_n`` ended,
with the ``clk`` domain's reset value of ``QUIESCE`` (clear), until the
word arrived.

Scan
----

``scan_en`` high selects shift. ``scan_in[15:0]`` and ``scan_out[15:0]``
are the chains. Chains 0 to 14 hold ``clk`` flip-flops and chain 15 holds
``pclk`` flip-flops. In functional use ``scan_en`` is held low, and
``scan_out`` carries no function. The tester changes ``scan_en`` only while
``clk`` is stopped or at least ten ``clk`` cycles ahead of the next edge that
must see the new value, so its buffer tree has ten cycles to settle (the
implementation flow times it so).

Pin order
---------

Ring ports lie on the north edge, from west to east: ring ingress, ring
snoop, fence acknowledge, ring egress. Within each group the pins follow
the port table above, and bits of a bus run from its lowest bit in the west. AXI
ports lie on the east edge, the slave south of the master. APB, scan and
``rst_n`` lie on the west edge, and ``clk`` enters at the southwest corner.
