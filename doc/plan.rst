Bali-WCB plan
=============

Bali-WCB is the posted-write ordering and merge buffer at one I/O ring stop
of the 32-core network processor. It gathers uncached core stores and DMA
writes into 64-byte lines, one open line per source, and releases each
source's lines in program order. Core lines leave as MMIO writes on an AXI4
master, and DMA lines leave as full-line writes on the coherent ring. We
build it as one flat ASAP7 block, top module ``wcb``, with
OpenROAD-flow-scripts and our own floorplan, power grid, clock and repair
hooks, at a ring clock of 937.5 ps.

Port behaviour, registers, reset outcomes and the latency bounds are given
in the Bali-WCB interface specification and are not repeated here.

Design
------

Sources and pools
~~~~~~~~~~~~~~~~~

There are 24 sources. Core ``c`` is source ``c`` (0 to 15) and DMA ID ``d``
is source ``16 + d``. Each source has at most one open line, and a store
merges only into its own source's open line.

The ``LINE_SLOTS`` line slots are split into two pools. Slot numbers are
always 6 bits wide.

.. list-table::
   :header-rows: 1
   :widths: 15 25 30 30

   * - pool
     - slots
     - holds
     - drains into
   * - MMIO
     - 0 to ``LINE_SLOTS/2 - 1``
     - core lines
     - the AXI master only
   * - DMA
     - ``LINE_SLOTS/2`` to ``LINE_SLOTS - 1``
     - DMA lines
     - the ring egress only

Neither pool waits on the other's egress. A stalled I/O device holds up on
the ring only the snoops that hit its lines, and the snoop port once four of
them are pending. An MMIO write never waits behind DMA
traffic that the same device may itself be waiting for.

Line life
~~~~~~~~~

A slot is free, open, or closed and queued for release. The merge stage
opens a line in a free slot of its source's pool and closes it for any of
the reasons listed in the interface specification, section Sources and
lines. A closed line is pushed onto its pool's queue in the close-order
list, released whole, and its slot is freed when the egress port has
accepted its last beat (for a core line, when the AXI master has accepted
both the AW and the last W beat).

A line is full when each half has been written by one store with all 32
strobes set. Two half-full bits in the line state track this, so the store
path never reads the valid-mask macro, whose read port belongs to the
release.

The merge stage takes one store per cycle from either ingress port. A
close from a snoop hit, an idle timeout or a flush takes a merge cycle of
its own, or shares one with a store whose source has no open line, since
such a store writes nothing to the close-order list. Pool space is
checked in the lookup stage against a free count that already includes the
allocation in the merge stage. The arbiter passes over a store whose pool
has no free slot, and a close never waits for a slot, so a full MMIO pool
never takes merge cycles from DMA writes or snoop closes.

DMA responses
~~~~~~~~~~~~~

Each DMA line carries an owed count: the number of bursts whose last beat it
holds (at most 8, after which the line closes). When the ring accepts the
line's last beat, the release hands that count to the AXI ingress as a
credit of OKAY responses for the line's ID. An OKAY B response waits for its
credit, and an SLVERR response does not, both in AW order per ID. A DMA line
closes after 64 idle cycles even when ``IDLE_TIME`` is 0, because it may owe
a response, and a response must never wait on a line that no store will
close.

A burst whose last beat has no strobe and finds no open line of its ID
leaves its response as a deferred credit, kept per ID in the merge stage.
The credit goes to the AXI ingress in a cycle in which the ID has no line
buffered, no store in the merge stage and no beat at the merge input, one
ID at a time with the lowest first, and only in cycles in which no released
line's credit is handed over. A beat of the ID that opens a line before then
takes the credit into its line's owed count.

Pipeline
--------

Store path
~~~~~~~~~~

A store accepted in cycle ``a`` merges in ``a + 2`` when nothing contends.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - work
   * - ``a``
     - The flit (``ring_in``) or W beat (``s_axi_w``) is accepted into the
       port register. On the ring, ``ring_in_ready`` for ``a + 1`` is
       decoded from the pins in this cycle.
   * - ``a + 1``
     - The ingress presents the store on ``ri_*`` or ``ai_*`` when its skid
       buffer is empty. The arbiter picks one action, and the lookup reads
       the source's open-line entry, including the merge stage's own update
       of this cycle, so back-to-back stores of one source merge correctly.
       The pool's free count is checked here.
   * - ``a + 2``
     - Merge. The strobed bytes are written into the four lane macros of
       one bank through the bit mask, and the strobed bits of the line's
       mask word are set through the mask macro's bit mask (a new line
       writes its whole mask word). A new line also writes its CAM entry
       and line state. A closing store pushes the closed line onto its
       pool's queue.

Release path
~~~~~~~~~~~~

A line that closes in the merge stage in cycle ``t`` has its first beat on
the pins in ``t + 4``, against the bound of 5.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - work
   * - ``t``
     - The close pushes the line onto its queue in the close-order list. A
       push to a queue with nothing listed or in flight is also written
       straight into that queue's prefetch flops.
   * - ``t + 1``
     - The release chooses a beat from the heads of the two prefetch
       buffers (three entries each, filled from the close-order list ahead
       of time), against a credit of the target port.
   * - ``t + 2``
     - The data and mask read address for one bank is presented from
       flops.
   * - ``t + 3``
     - The macros' read data passes the bank mux and reaches the egress
       unit on ``rb_*`` or ``mb_*``, combinationally.
   * - ``t + 4``
     - The beat is in the egress output register and on the pins
       (``ring_out_valid``, or ``m_axi_awvalid`` with the first W beat).

Each egress port has four entries in all: its output register and three
queue entries, bypassed when empty. A credit is out for the three cycles
from read address to pins, and returns in the cycle that the port accepts
the beat. With the read address and the beat fields taken from flops, the loop
from spending a credit to using it again is four cycles, so four credits
sustain one beat per cycle with none to spare. The bench measures that rate,
and it holds and a stalled ``m_axi_wready`` never stops the ring
egress.

The release reads one beat per cycle for both ports together. It gives a
snoop-hit line's queue priority at the read port, while each pool still
leaves in its close order. It holds the MMIO queue head while that line's
core has 15 AXI writes without a B response. A core line leaves as one AXI
burst (AWLEN 1, or AWLEN 0 when one half holds no valid byte) with AWID equal
to the core. A DMA line always leaves as two ring beats, with zero strobes
on an empty half.

Snoop path
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - work
   * - ``s``
     - The snoop is accepted into the port register.
   * - ``s + 1``
     - Its line address is compared with every valid CAM entry. Slots freed
       in this cycle are removed, and the hit vector is registered.
   * - ``s + 2``
     - On a miss, the response register is loaded. On a hit, the open hit
       lines are closed through the merge stage, and the snoop takes one of
       four pending entries with its hit vector.
   * - ``s + 3``
     - A miss response is on the pins.

The CAM and the tracker see each slot free in the same cycle. A pending
entry drops each hit slot as it is freed, and its response register is
loaded in the cycle after its hit set becomes empty. Responses due in the
same cycle leave one per cycle, the older snoop first.

Fences
~~~~~~

A fence from core N is armed in the tracker in the cycle ``c`` in which it
is accepted at the pins (``fence_arm_valid``). The ready decode drops
``ring_in_ready[N]`` from ``c + 1``, and ``fence_block[N]`` keeps it low
until the fence completes. The earliest acknowledge (``c + 1``) therefore
always finds the fence armed, and sets the core's acknowledge flag. The
fence flit closes N's open line when it reaches the merge stage, which then
reports that the fence has passed.

The fence completes in the cycle in which the four conditions of the
interface specification, section Fences, all hold. ``fence_block[N]`` is
low in that cycle, so ``ring_in_ready[N]`` rises in the next one. The
outstanding B count of a core is raised when the release issues a line of
that core and lowered on each accepted B response. It cannot pass 15,
because the release holds the MMIO queue at that limit. An acknowledge for
a core with no armed fence, and a B response for a core with none
outstanding, are dropped and counted.

Quiesce and flush
~~~~~~~~~~~~~~~~~

Quiesce lowers every ``ring_in_ready`` bit and ``s_axi_awready``. W beats
keep flowing for every accepted AW, open lines close, and the status bit
``IDLE`` is set when the conditions of the interface specification, section
Quiesce, hold (the top-level ``status_idle``). A flush closes every line
that is open when ``flush_start`` reaches the ``clk`` domain, and the merge
stage pulses ``flush_done`` when the last of them has closed.

Units
-----

Every unit except the ``pclk`` half of ``wcb_apb_regs`` runs on ``clk``, and
``rst`` is the synchronous reset from ``u_rst_sync``. Every flip-flop has a
synchronous reset or none (data registers may have none).

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - instance
     - module
     - job
   * - ``u_ring_ingress``
     - ``wcb_ring_ingress``
     - Port register, three-entry skid buffer, per-core ready decoded from
       the pins, fence decode.
   * - ``u_axi_ingress``
     - ``wcb_axi_ingress``
     - AW queue, W skid, split of a burst into 32-byte stores, per-ID ordered
       B queue with credits, at most 8 bursts per ID without B.
   * - ``u_merge``
     - ``wcb_merge``
     - Arbiter over both ingress streams and the close actions, lookup and
       merge stages, open-line table per source, line-state table per slot
       (one clock gate per slot), free-slot allocation per pool, pushes to
       the close-order list, fence-passed events, flush.
   * - ``u_cam``
     - ``wcb_cam``
     - ``LINE_SLOTS`` line addresses of 38 bits in flip-flops, one clock
       gate per entry, one-cycle snoop search, hit vector without the slots
       freed in the match cycle.
   * - ``u_line_buffer``
     - ``wcb_line_buffer``
     - The eight data macros, the valid-mask macro and the bank mux.
   * - ``u_release``
     - ``wcb_release``
     - Close-order list, two release queues, one beat read per cycle
       against the target port's credits, snoop-hit priority, MMIO head
       held at 15 outstanding writes, slot free, B credits.
   * - ``u_axi_master``
     - ``wcb_axi_master``
     - AW queue of four, W output queue of four entries against credits,
       B responses.
   * - ``u_ring_egress``
     - ``wcb_ring_egress``
     - Output register and three queue entries against credits.
   * - ``u_snoop_tracker``
     - ``wcb_snoop_tracker``
     - Snoop port and pipeline, four pending hit snoops, responses, fence
       state per core, outstanding B count per core, ``fence_block``,
       stray and error events.
   * - ``u_apb_regs``
     - ``wcb_apb_regs``
     - APB registers in the ``pclk`` domain, counters in the ``clk``
       domain, handshakes between the two.
   * - ``u_rst_sync``, ``u_prst_sync``
     - ``wcb_reset_sync``
     - Reset synchronizers of ``clk`` and ``pclk``.

The wrappers ``wcb_sram_64x64``, ``wcb_clock_gate`` (one
``ICGx2_ASAP7_75t_L``), ``wcb_sync`` (two flops per bit, no reset) and
``wcb_reset_sync`` hold every macro, clock gate and synchronizer. Callers
of ``wcb_clock_gate`` pass their enable ORed with ``rst`` and tie the test
enable to ``scan_en``. The top level holds the quiesce and idle logic and
the scan ports, whose ``scan_out`` is tied to 0 in RTL until the flow
stitches the chains.

Unit interfaces
~~~~~~~~~~~~~~~

Between the edge units and the core units, a valid/ready pair transfers in a
cycle in which both are high. ``rb_*`` and ``mb_*`` are combinational: the
data and strobes are the bank mux output of ``u_line_buffer``, and the other
fields come from flops in ``u_release``. The egress units capture them with
no logic beyond a 2:1 select between the bypass and the queue head.

.. list-table::
   :header-rows: 1
   :widths: 32 18 18 32

   * - signals
     - from
     - to
     - meaning
   * - ``ri_valid``, ``ri_ready``, ``ri_core[3:0]``, ``ri_fence``,
       ``ri_addr[43:5]``, ``ri_strb[31:0]``, ``ri_data[255:0]``
     - ring ingress
     - merge
     - store or fence stream into the lookup stage
   * - ``fence_arm_valid``, ``fence_arm_core[3:0]``
     - ring ingress
     - tracker
     - pulse when a fence is accepted at the pins
   * - ``fence_block[15:0]``
     - tracker
     - ring ingress
     - core N has an armed fence that has not completed
   * - ``ai_valid``, ``ai_ready``, ``ai_id[2:0]``, ``ai_addr[43:5]``,
       ``ai_strb[31:0]``, ``ai_data[255:0]``, ``ai_last``
     - AXI ingress
     - merge
     - DMA store stream, ``ai_last`` on a supported burst's last beat
   * - ``b_credit_valid``, ``b_credit_id[2:0]``, ``b_credit_count[3:0]``
     - release
     - AXI ingress
     - OKAY responses owed by a DMA line whose last beat the ring accepted
   * - ``axi_in_idle``
     - AXI ingress
     - top
     - no accepted AW without its B response, nothing buffered
   * - ``rb_valid``, ``rb_addr[43:6]``, ``rb_dma_id[2:0]``, ``rb_beat``,
       ``rb_strb[31:0]``, ``rb_data[255:0]``, ``rb_last``, ``rb_slot[5:0]``,
       ``rb_owed[3:0]``
     - release and line buffer
     - ring egress
     - one beat, issued against a credit
   * - ``rb_credit``
     - ring egress
     - release
     - pulse when the port accepts a beat, which frees a queue entry
   * - ``line_done_valid``, ``line_done_slot[5:0]``, ``line_done_id[2:0]``,
       ``line_done_owed[3:0]``
     - ring egress
     - release
     - pulse when the port accepts a line's last beat
   * - ``mb_valid``, ``mb_first``, ``mb_last``, ``mb_core[3:0]``,
       ``mb_addr[43:5]``, ``mb_len``, ``mb_strb[31:0]``, ``mb_data[255:0]``,
       ``mb_slot[5:0]``
     - release and line buffer
     - AXI master
     - one beat against a credit, ``mb_first`` carrying the AW
   * - ``mb_credit``
     - AXI master
     - release
     - pulse when a W queue entry is freed
   * - ``line_done_valid``, ``line_done_slot[5:0]``, ``line_done_core[3:0]``
     - AXI master
     - release
     - pulse when both the line's AW and its last W beat have been accepted
   * - ``b_valid``, ``b_core[3:0]``, ``b_resp[1:0]``
     - AXI master
     - tracker
     - every accepted B response
   * - ``cfg_quiesce``, ``cfg_idle_time[15:0]``, ``flush_start``
     - APB registers
     - ingress units, merge
     - configuration in the ``clk`` domain
   * - ``flush_done``, ``status_idle``
     - merge, top
     - APB registers
     - flush finished, quiesce drained
   * - ``event_stray_ack``, ``event_stray_b``, ``event_m_axi_err``,
       ``event_snoop_hit``, ``event_s_axi_err``
     - tracker, AXI ingress
     - APB registers
     - one pulse per counted event

Memories
--------

The block has exactly ten macros, all ``fakeregfile_64x64`` (two clocks,
1R1W, bit write mask), each behind ``wcb_sram_64x64`` with both clocks on
``clk``.

.. list-table::
   :header-rows: 1
   :widths: 30 10 20 40

   * - macro
     - count
     - row
     - word
   * - ``u_line_buffer.u_data_b<B>_l<K>.u_macro``, bank ``B`` = line half,
       lane ``K`` = 64-bit lane
     - 8
     - line slot
     - bytes ``32B + 8K`` to ``32B + 8K + 7`` of the line
   * - ``u_line_buffer.u_mask.u_macro``
     - 1
     - line slot
     - one valid bit per byte, written through the bit mask
   * - ``u_release.u_order.u_macro``
     - 1
     - rows 0 to 31 MMIO queue, 32 to 63 DMA queue, each a circular FIFO
     - slot, source, line address, half mask and owed count (54 of the 64
       bits)

The eight data macros are written as eight explicit instances, so the
floorplan finds each by name. Rows at and above ``LINE_SLOTS`` are unused
when ``LINE_SLOTS`` is below 64.

In one cycle the merge stage uses the write ports (one bank of data, the
mask, a close-order push) and the release uses the read ports (one bank of
data, the mask, one close-order row), so no port is shared. A read is
synchronous, and its data is held until the next read. A read and a write
of one row in the same cycle return the old word. We rely on that only to
make such a collision harmless. The release reads a close-order row from
the cycle after its push, and it reads a slot's data and mask only after
the line has closed, when the merge stage no longer writes that row.

The kit's Verilog model of ``fakeregfile_64x64`` has other ports than its
LEF and Liberty, so our own model in ``rtl/models/fakeregfile_64x64.sv``
serves simulation. It is not synthesized.

Withdrawn shape and derate
~~~~~~~~~~~~~~~~~~~~~~~~~~

The memory release withdrew the two-clock 1R1W 128x64 (``fakeregfile_128x64``),
on which the first plan had four line-data macros. The technology set-up
script (``flow/setup_platform.sh``) copies the installed platform under
``build/``, deletes every view of the withdrawn shape, removes every line
that names it from the copy's lists, and fails if any file still names it.
The flow runs only on that copy, so a netlist that instantiates the shape
cannot be elaborated, and synthesis also stops on a black box of that name.

The macro's Liberty has a typical view only, so its arcs carry a 10%
derate, early and late, at every corner, in place of the 5% of the other
cells. The set-up script installs the derate as the platform's own derate
file, so that every flow stage applies it after reading the SDC, and the
SDC sets it as well. Figures that rest on the macro's timing are estimates.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - clock
     - period
     - use
   * - ``clk``
     - 937.5 ps
     - Ring clock (1066.7 MHz), every unit except the APB half. In
       ``shift`` 10 ns.
   * - ``pclk``
     - 10 ns
     - APB clock, asynchronous to ``clk``. In ``shift`` 10 ns.

The two modes are ``func`` (``scan_en`` held low) and ``shift`` (``scan_en``
held high, both clocks at 10 ns). The flow's SDC leaves ``scan_en`` free, so
that the shift paths through the gated banks get hold repair. Only the
sign-off ``shift`` mode holds it high by case analysis.

Crossings
~~~~~~~~~

Every bit that crosses between ``clk`` and ``pclk`` enters a ``wcb_sync``.

.. list-table::
   :header-rows: 1
   :widths: 28 14 38 20

   * - signals
     - direction
     - scheme
     - bound
   * - ``CTRL.QUIESCE``, ``CTRL.FLUSH``, ``IDLE_TIME``, request toggle
     - pclk to clk
     - toggle handshake with held data, every data bit synchronized, word
       loaded one ``clk`` cycle after the synchronized toggle first allows
     - 700 ps
   * - status and counter snapshot, request toggle
     - clk to pclk
     - snapshot handshake that repeats on its own, loaded one ``pclk``
       cycle after the synchronized toggle
     - 3 ns
   * - acknowledge toggles
     - both
     - returned through ``wcb_sync``
     - as the direction
   * - ``CLK_RUN``
     - clk to pclk
     - its own ``wcb_sync``
     - 3 ns
   * - ``rst_n``, ``presetn``
     - pin to own clock
     - ``u_rst_sync``, ``u_prst_sync``
     - 700 ps, 3 ns

Each bound is a ``set_max_delay -ignore_clock_latency`` with the hold check
removed. Every crossing path stays below one destination period, so a data
bit is caught at most one cycle after its toggle, and the one-cycle-later
load takes the whole word. The 700 ps bound leaves 237.5 ps of the ``clk``
period for the clock arrivals at both ends and the first stage's setup.

The ``pclk`` side sends the whole configuration again when ``presetn`` is
released and when the synchronized ``CLK_RUN`` rises, so after a reset of
either domain both sides hold the APB values.

Resets
~~~~~~

Each reset pin passes a two-flop synchronizer of its level. The kit's scan
flops have no asynchronous reset, so the reset asserts and releases on the
clock, two edges after the pin. ``rst`` is ORed into every clock-gate
enable, so a gated bank is cleared whatever its start state. The minimum
lengths in the interface specification, section Resets, count the
synchronizer, the gate and the cycle of synchronous reset.

Clock gates
~~~~~~~~~~~

Each slot's line state and each CAM entry is one register bank behind its
own ``wcb_clock_gate``, which gives ``2 x LINE_SLOTS`` gates, 96 at the
default size. Of the 12,556 flops of the synthesized netlist, 2,928 are
behind a gate.

Scan
~~~~

Every flop is swapped for its scan twin (``SDFHx<n>`` for ``DFFHQNx<n>``)
before the floorplan, with ``SE`` on ``scan_en``. The chains are stitched
right after global placement (``flow/scan_stitch.tcl``), so that resizing,
the clock tree and hold repair see them. The ``clk`` flops are cut into 15
horizontal bands of equal count, and each chain runs east along the lower
half of its band and back west along the upper half, so that it starts and
ends near the scan ports on the west edge. Each synchronizer's first stage
is followed on its chain by its own second stage, so no chain ends on a
first stage. Each scan port has a buffer beside it.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - chains
     - clock
     - contents
   * - 0 to 14
     - ``clk``
     - the 12,239 ``clk`` flops split evenly, 814 to 831 each
   * - 15
     - ``pclk``
     - the 317 ``pclk`` flops

No chain mixes the two clocks. In shift every clock gate is open through its
test enable. The macros are not scanned. The SDC gives each scan port 30% of
its chain clock's period each way for the tester.

Floorplan
---------

Outline
~~~~~~~

The die is a rectangle of 1.5:1 with its long edges north and south. The
starting utilization is the standard-cell area after the scan-flop swap and
before the clock tree and repair, plus the macro area, over the core area.
Well taps and endcaps are left out of it. We start at 54%, and the estimate
below gives the core.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - item
     - count
     - um2 each
     - um2
   * - scan flops (``SDFHx1``)
     - about 9,500
     - 0.3645
     - 3,463
   * - other logic cells
     - about 30,000
     - 0.108 on average
     - 3,237
   * - standard cells
     - about 39,500
     -
     - about 6,700
   * - macros (8.36 x 28 um)
     - 10
     - 234.08
     - 2,341
   * - cells and macros
     -
     -
     - 9,041
   * - core at 54%
     -
     -
     - 16,742
   * - first full synthesis, 64 slots (run ``synth-s64``)
     - 63,705
     -
     - 11,100
   * - synthesis at 48 slots, after the scan swap (run ``place-r6``)
     - 58,611 (12,556 scan flops)
     -
     - 9,102

At 1.5:1 that core is about 158 by 106 um (158.5 by 105.6). On the site and
row grid it
becomes 2,926 sites by 392 rows, 158.004 by 105.840 um (16,723 um2, 54.1%
with the estimate). The core is inset from the die by 3.726 um (69 sites)
east and west and by 2.160 um (8 rows) north and south, so the die is
165.456 by 110.160 um. The 2.160 um inset is also a whole number of M4
tracks, so macros on the south core edge have their M4 pins on tracks.

The estimate fell short. Synthesis counts 12,556 flops where the estimate
had 9,500, mostly in the egress queues, the skid buffers and the release's
prefetch buffers, which it left out. The outline is therefore sized by the
same rule from the synthesized design (run ``place-r6``): 9,102 um2 of
standard cells after the scan swap and 2,341 um2 of macros over a core of
177.984 by 119.340 um (21,241 um2) give 53.87%, and the die is 185.436 by
123.660 um (1.4996:1).

RTL freeze
~~~~~~~~~~

The outline was fixed at the RTL freeze, commit 1861ebd, the RTL of every
flow run from ``place-r6`` to release 1.0. The synthesis of that RTL at 48
slots is the first full synthesis of the frozen design. The RTL of release
2.0 adds the reset outcome of release 1.1 and the round robin over close
requests, and keeps the outline: its synthesis gives 58,676 cells and
9,129 um2 of standard cells after the scan swap, 54.00% of the core (run
``release-2.0``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - size (um)
     - area (um2)
   * - die
     - 185.436 by 123.660
     - 22,931.0
   * - core
     - 177.984 by 119.340
     - 21,240.6
   * - starting utilization
     - 53.87%
     -
   * - aspect ratio
     - 1.4996:1
     -

The specification's limits hold the die area as a goal (``die_area_um2`` at
most 22,931.1). After the freeze, an RTL change needs a reason from a report, a
review finding or a failing test, and the change and its reason are listed
here.

Macro row
~~~~~~~~~

The ten macros stand in one row flush with the south core edge, in five
face-to-face pairs. A macro's 208 signal pins are all on its west edge in
R0, so the west macro of each pair is mirrored (MY) and the two pin edges
face a shared 10 um channel.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - pair
     - west macro (MY)
     - east macro (R0)
   * - 1
     - ``u_line_buffer.u_mask.u_macro``
     - ``u_release.u_order.u_macro``
   * - 2 to 5
     - ``u_line_buffer.u_data_b0_l<K>.u_macro``, lane ``K`` = 0 to 3
     - ``u_line_buffer.u_data_b1_l<K>.u_macro``

Each data pair is one lane, so that lane's bank mux and write fan-out sit
in its channel. The mask and close-order pair is the west pair, nearest the
release scheduler.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - um
   * - one pair, 2 x 8.36 + 10 channel
     - 26.72
   * - five pairs
     - 133.60
   * - four gaps between the backs of pairs, two 2 um halos each
     - 16.00
   * - row
     - 149.60
   * - core width (run ``place-r6``)
     - 177.984
   * - left over
     - 28.384

The floorplan spreads what is left over evenly between the pairs, about
8.6 um between pair backs, with 8 um at the west end for the clock entry
and 2 um (one halo) at the east end. Rows stop 2 um from every macro edge,
which leaves 6 um of rows in each channel. Macro x positions are snapped to
the site grid, and the floorplan script finds every macro by query and
stops unless it finds exactly these ten.

Placement regions
~~~~~~~~~~~~~~~~~

- The CAM and the snoop logic sit at the north centre, under the snoop pins.
- The ring ingress registers sit along the north edge to the west, the ring
  egress registers along the north edge to the east.
- The AXI registers sit along the east edge, the APB registers and the
  synchronizers along the west edge.
- The merge-stage write registers sit between the ingress registers and
  the macro row, not in the channels, because a register right next to a
  macro input needs hold buffers on every bit (see Timing budgets).

Pins
~~~~

Pins are counted from the port list of ``rtl/wcb.sv``. North pins are on
M5, and east and west pins alternate between M4 and M6, all on tracks and
spread evenly between 5 um corner keep-outs. Tracks are counted per layer
over the edge between the keep-outs, at the technology LEF's pitches (48 nm
on M4 and M5, 64 nm on M6).

.. list-table::
   :header-rows: 1
   :widths: 12 40 10 20 18

   * - edge
     - groups
     - pins
     - tracks
     - share
   * - north
     - ring ingress 349, ring snoop 58, fence acknowledge 5, ring egress 332
     - 744
     - 3,238 on M5
     - 23%
   * - east
     - AXI slave 360, AXI master 369
     - 729
     - 2,086 on M4, 1,565 on M6
     - 35% of M4 alone
   * - west
     - APB 81 with ``pclk`` and ``presetn``, scan 33, ``rst_n``
     - 117
     - about 2,090 on M4
     - 6%
   * - southwest corner
     - ``clk``
     - 1
     - on M6, at the south end of the west edge
     -

That is 1,591 pins in all. The north edge gives 0.209 um per pin, more
than four M5 tracks, and the east edge 0.137 um per pin, so each of its two
layers has a pin every 0.275 um.

The north edge follows the ring stop's order, west to east: ring ingress,
ring snoop, fence acknowledge, ring egress. Within each group the pins
follow the port tables of the interface specification, and bits of a bus
run from the lowest bit in the west. On the east edge the AXI slave lies south of the
master, as the interface specification, section Pin order, fixes.

Clock tree
----------

The clock enters at the southwest corner, opposite the ring ports and most
of the loads. The tree builder (TritonCTS) builds an H-tree of SLVT BUFx12
from the pin, with clock wires estimated on M5 and sinks clustered in
twenties within 50 um. Its first levels are the trunk from the corner to
the middle of the register mass, and routing gives them double spacing.
With LVT buffers no tree trial came under the 350 ps insertion limit (402
ps in the flow, 371 ps at best, run ``cts-trial3``), so the tree buffers are
SLVT. They add about 1,000 SLVT cells.

- The 96 clock gates stay on the tree builder's own tree for gated sinks,
  which balances each gated branch against the free registers and puts two
  buffer levels under each gate. Each gate gets the smallest ICG whose
  output slew at the slow corner stays within 40 ps (ICGx2 for every gate
  so far). Gates driving their banks directly at the leaf level were tried
  and left out (run ``cts-trial2``), because a bank of 23 to 38 flops spread
  over the unit needs more drive than any ICG has.
- The macros' clock pins are taken off the clock net before the tree is
  built, since the builder would give them a tree of their own with the
  gates. Afterwards each ``rclk`` and ``wclk`` pin (25 fF, about fifty flop
  clock pins) gets its own leaf buffer beside the macro, fed from the net
  into the nearest leaf buffer's driver, at most two added loads a net.
- The tree builder leaves buffers whose only load is another buffer a few
  um away, such as the register tree's own root beside the H-tree root.
  Each buffer that drives only one buffer within 5 um is removed after the
  tree is built.
- The flops, the clock gates and the macros' leaf buffers are LVT, the
  first threshold voltage of the flow.
- After the tree the flow SDC is read again with the tree built, so that
  port delays count from the mean clock arrival, and setup and hold are
  repaired at the slow and fast corners with a 10 ps hold margin.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - limit
     - measured
   * - insertion delay
     - at most 350 ps
     - 274.7 ps at SS, late-derated, routed (``full-r2``)
   * - skew
     - at most 80 ps
     - 52.9 ps at SS (``full-r2``)
   * - port registers from the mean arrival
     - within 47 ps (5% of the period)
     - 13.7 ps (``full-r2``)
   * - slew at register clock pins, typical corner
     - at most 60 ps
     - 41.0 ps (45.6 ps at SS) (``full-r2``)

Our clock script measures insertion and skew at every corner on the routed
design, because the specification's limits on them are not checks of
``signoff``. The clock-pin slew and the port registers' offset are checked
by ``signoff`` itself.

Power grid
----------

The chip feeds each rail at a site every 43.2 um east to west and every
54 um south to north. The ``VSS`` array lies 18 um east and 27 um north
of the ``VDD`` array, which is 2.5 rail pitches of the M9 straps, so each
site falls on a strap of its own rail. Each site contacts one M9 strap at three 1.6 um squares over about
14 um of its length. The sites are listed in the integration notes
(section Supply interface) and in ``signoff/wcb.toml`` as
``power.sources``. They are fixed, so the drop is met by the grid alone.

The requirements judge the drop at SS (0.63 V, 100 C), and sign-off takes
the workload's power at that corner. There the block draws 42.7 mW (run
``release-2.0``), so each rail carries 67.7 mA. The 15 mW of the ten macros
(23.9 mA) is drawn along the south edge, in about a quarter of the core,
under the southern row of ``VSS`` sites and on top of the southern row of
``VDD`` sites. The specification's 3% is 18.9 mV of 0.63 V on each rail,
and we share it out as follows.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - part of the path
     - budget
     - what sets it
   * - M9 and M8 mesh between the feed points
     - 7 mV
     - a site's current spreads over the mesh, whose sheet resistance is
       the layer's 0.401 ohm a square times pitch over width
   * - vias V5 to V8 and the M7 straps
     - 2 mV
     - number of cuts at each crossing, M7 pitch
   * - M5 and M6 straps
     - 3 mV
     - distance from a cell to the nearest M6 to M7 via
   * - rails on M1 and M2
     - 4 mV
     - distance from a cell to the nearest M5 strap, 28 ohm/um of rail
   * - margin
     - 2.9 mV
     - placement and power of a later run

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - layers
     - use
   * - M1, M2
     - rails on every row, 0.018 um
   * - M5
     - straps of 0.12 um, each rail every 2.688 um (56 tracks)
   * - M6
     - straps of 0.288 um, each rail every 5.4 um
   * - macros
     - M5 straps at a 2.16 um pitch over each macro pick up its M4 supply
       bars and meet the M6 straps
   * - M7
     - straps of 0.544 um, each rail every 10.752 um (168 tracks)
   * - M8, M9
     - straps of 2 um (the layers' maximum width), each rail every 7.2 um,
       the two rails 3.6 um apart. The M9 straps are the block's supply
       pins, and every sixth strap of a rail holds feed points.

Signals route on M1 to M7, and M8 and M9 carry only power. V6 arrays are
given a cut pitch of 0.08 um and V8 arrays one of 0.114 um, to keep the
deck's via spacing.

The first grid had the M8 and M9 straps at 1.6 um every 21.6 um (5.4 ohm a
square for each rail's mesh), M5 every 5.4 um and M7 every 21.6 um. Sign-off
read 5.43% of drop on ``VSS`` and 3.73% on ``VDD`` on the routed block
(run ``full-r2``). We split the worst drop by layer with
``scripts/ir_estimate.py``, which runs OpenROAD's grid analyzer with
sign-off's feed points, its instance powers and the kit's resistances, and
repeats the analysis with groups of layers made ideal from the top down.
That split is an estimate for designing the grid, and sign-off's figures
judge it. The mesh carried three quarters of the ``VSS`` drop. With
2 um straps every 7.2 um its sheet resistance is 1.44 ohm a square, 3.75
times lower. The rest of the worst drop was in the macro channels, whose
rails are cut by the macro halos and reached a single M5 strap, and whose
M6 straps met M7 up to 10 um away. M5 at 2.7 um and M7 at 10.8 um shorten
both (trial c6 below). The flow takes 2.688 and 10.752 um, the nearest
whole numbers of tracks, so that every strap blocks the same tracks.

.. list-table:: Worst static drop in mV, split by layer (estimate on the placement of run ``full-r2``, the grid of the flow after)
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - part
     - VSS before
     - VSS after
     - VDD before
     - VDD after
     - budget
   * - M9 and M8
     - 28.10
     - 5.35
     - 15.00
     - 5.94
     - 7
   * - vias V5 to V8, M7
     - 2.17
     - 0.45
     - 2.27
     - 0.26
     - 2
   * - M5 and M6
     - 2.86
     - 1.27
     - 2.89
     - 0.98
     - 3
   * - rails
     - 4.87
     - 2.28
     - 5.94
     - 3.72
     - 4
   * - total
     - 38.00
     - 9.35
     - 26.10
     - 10.90
     - 16

The grid takes more of the signal tracks than before. By the layer rules a
pair of M5 straps blocks 9 to 10 of every 56 tracks (16 to 18%, 8 to 9%
before), M7 about 17% (8% before) and M6 is unchanged. The M2 to M5 via
stacks at every rail crossing double with the M5 straps and break some M3
and M4 tracks under each strap. Global routing measures the capacity that
is left, outside the macros as well as over them:

.. list-table:: Global routing capacity (run ``full-r2`` and the grid of ``flow/pdn.tcl``, same netlist)
   :header-rows: 1
   :widths: 16 28 28 28

   * - layer
     - capacity before
     - capacity after
     - use after
   * - M3
     - 708,380
     - 676,770 (-4.5%)
     - 39.4%
   * - M4
     - 545,779
     - 533,055 (-2.3%)
     - 29.9%
   * - M5
     - 545,836
     - 514,591 (-5.7%)
     - 14.0%
   * - M6
     - 375,116
     - 374,548 (-0.2%)
     - 12.6%
   * - M7
     - 396,620
     - 375,482 (-5.3%)
     - 0.7%

Global routing had no overflow with either grid.

On the first routed block with this grid (run ``full-r3``) sign-off read
9.48 mV on ``VSS`` and 9.89 mV on ``VDD`` at the typical corner. At SS
sign-off reads 1.24% (7.83 mV) on ``VSS`` and 1.71% (10.80 mV) on ``VDD``
(run ``release-2.0``), so 8.1 mV of the 18.9 mV is left on ``VDD``, the
worse rail, whose peak lies beside the macro row's clock buffer
(``clkbuf_macro_7``). The estimate on that block splits the worst ``VDD``
drop into 4.8 mV in M9 and M8, 0.3 mV in the vias and M7, 1.0 mV in M5 and
M6 and 4.0 mV in the rails, each within its budget.

Timing ECO
----------

After detailed routing, ``flow/eco_extract.tcl`` extracts the routed
wires in a session of its own, and ``flow/eco.tcl`` reads the result into
both corners and repairs the last misses by threshold-voltage swaps only:
a data-path cell goes to a faster flavour for setup and a slower one for
hold, each undone if the other check falls below its margin (5 ps). A swap
keeps the cell's footprint, so no wire changes. We write no database after
an extraction in the same session, because extraction drops the router's
patches. Buffer insertion with an incremental detailed route was tried and
left out (run ``full-r2``), since the router broke nets.

Spare cells
-----------

Spare gates, flops and clock gates over the whole core let a fix found
after tape-out be made in the metal layers alone. This section plans them
for release 1.1's layout, and the stage that adds them runs at commit
a922462. Release 2.0's layout carries none. They are added to release 1.1's
final database as a placement ECO
(``flow/eco2_layout.tcl``), into filler sites only, with every cell of
release 1.1 held in place. Every cell that the ECO adds has a name that
starts with ``spare_``. A group is ``spare_g<NN>``, its cells are
``spare_g<NN>_<kind>``, and the fill pieces cut to refill the rows around
the spares are ``spare_fill_<n>``. Release 1.2's base layers are the base of
every later metal-only release.

Group
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 30 12 40

   * - kind
     - cell
     - per group
     - inputs tied to
   * - flop
     - ``SDFHx1_ASAP7_75t_L``
     - 2
     - low (``CLK``, ``D``, ``SI``, ``SE``)
   * - clock gate
     - ``ICGx1_ASAP7_75t_L``
     - 1
     - low (``CLK``, ``ENA``, ``SE``)
   * - NAND2, AOI22
     - ``NAND2x1``, ``AOI22x1`` (LVT)
     - 1 each
     - low
   * - NOR2, OAI22, XOR2
     - ``NOR2x1``, ``OAI22x1``, ``XOR2x1`` (LVT)
     - 1 each
     - high
   * - inverter
     - ``INVx1_ASAP7_75t_L``
     - 2
     - high
   * - buffer
     - ``BUFx4f_ASAP7_75t_L``
     - 1
     - high
   * - ties
     - ``TIEHIx1``, ``TIELOx1`` (LVT)
     - 1 each
     - drive the group's nets ``spare_g<NN>_hi`` and ``spare_g<NN>_lo``

A group is 13 cells and 1.92 um2. The mix is drawn from release 1.1's final
netlist and from the change that release 1.1 made:

- The flops are the block's own scan flop, so a spare can join a chain.
  Release 1.1's change added three registers.
- NAND2 is the most common gate of the netlist (7,763 cells). NOR2 gives
  the OR forms (1,040 NOR2, 1,372 OR3, 494 OR2).
- AOI22 and OAI22, with an inverter, give the two-level AND-OR and OR-AND
  forms that make up most of the logic (5,092 OA21, 3,750 OA211, 3,072
  AO21) and most of release 1.1's change (20 AND2, 9 OR3, 6 OA22, 4 AO21).
- XOR2 covers compares and parity (2,062 XNOR2 and 1,192 XOR2), and gives
  XNOR2 with an inverter.
- The buffer may drive 184 fF at SS, far more than a 50 um net, and the
  two inverters also serve as a delay pair for a hold fix.

Every spare is LVT, the block's primary flavour. An SLVT spare saves about
3.6 ps at SS, less than the 9 to 29 ps of the detour to reach it.

Count and spacing
~~~~~~~~~~~~~~~~~

A spare helps only if it is close to the logic that a fix touches. We aim
for every standard cell of the block to lie within 25 um (Manhattan,
centre to centre) of a spare of every kind, and place the groups from the
floorplan:

- The rows north of the macro row, 177.98 by 89.34 um from y = 32.16 um,
  get a grid of 10 by 5 groups at 17.80 by 17.87 um. A cell there is at
  most 17.8 um from a grid point.
- In the macro row, each of the five channels between a pair's pin edges
  (6 um of rows), the four gaps between pair backs (4.6 um) and the west
  clock strip (6 um) gets a group at half the macro height. A cell at the
  south end of a channel is about 45 um from the nearest grid group. The
  east end, 2 um wide, has no rows.

That makes 60 groups and 780 cells (1.26% of release 1.1's 61,861), 50 in
the grid and 10 in the macro row. A cell north of the macro row is at most
17.83 um from a grid point, and a cell in the macro row at most 18.3 um
from its gap's group point. The legalizer moves each group's cells into the
nearest free sites, about 5 um from the group's point at most, so every
cell should lie within about 23 um of each kind. Each macro-row group is a
full group. A smaller one would leave the gap's cells beyond 25 um of the
kinds that it lacks, and even the fullest channel has about 38 um2 free.
Groups at the south end of the strip and the back gaps, as first planned,
left 0.08 um of the reach on a trial placement, so they sit at half the
macro height like the channel groups. The spare check measures the reach of
every kind on the ECO's database.

Ties and clock
~~~~~~~~~~~~~~

Every input of a spare is on its group's tie nets, none floating and none
on a supply rail, and every output is left open. A spare flop's clock pin
rests low, so the clock tree keeps its sinks and draws no more power, and
the spare flops are on no scan chain. The scan chain trace and the clock
check count such an unused spare flop apart, and report the count. A spare
with any pin off a tie net is held to every rule of a flop.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A metal-only change reconnects spares and keeps the base layers, so every
pin of every spare, outputs included, must have access points in the
router's pin access on release 1.2's database.

- Gate. Its inputs are taken off the tie net onto the functional nets, and
  its output drives the new load. An input that the function does not use
  goes to the tie net that makes it neutral, which is high for a NAND2 input
  or the second input of an AND term and low for a NOR2 input or the second
  input of an OR term. A whole unused term goes low on an AOI22 and high on
  an OAI22. Both tie nets are in the group.
- Flop. ``D`` goes to the new logic and ``CLK`` moves to the nearest clock
  leaf net of the right clock, whose insertion, skew and hold are then
  timed again. To keep the design scan-testable the flop is stitched into
  the chain of its band. ``SI`` goes to the previous flop's ``QN`` and the
  next flop's ``SI`` to this one's ``QN`` (the chains invert), and ``SE``
  goes to the scan enable net. The scan chain trace must then find the flop
  on its chain.
- Clock gate. ``CLK`` goes to a leaf net, ``ENA`` to the enable and ``SE``
  to the scan enable net, so the gate is open in shift, and ``GCLK`` drives
  the new flops. At ``ICGx1`` it can drive a few flops, not a bank of 23 to
  38 like the block's ``ICGx2`` gates.
- Buffer and inverters. They repair a slew or a hold miss, or drive a net
  that a change lengthens.

The spares and the fill pieces around them take the place of filler and
decap cells. Decaps are not put back, so about 1.7% of the decap area goes
(run ``eco2``: 506 decap cells, 117 um2).

The ECO's own limits are at most 858 cells added (the planned count plus
10%), none removed or moved, and at most 2% of the nets rerouted. Release
1.1's ECO rerouted 1,056 nets, of which 349 were scan enable nets whose
wires were removed on purpose and about 500 were moved aside by the router,
so a count near the number of tie nets cannot be met.

Timing budgets
--------------

All figures are at SS, 0.63 V, 100 C, with 28 ps of setup uncertainty and
5% derates early and late on cells and nets (10% on the macros). A
register-to-register path has 937.5 - 28 = 909.5 ps, of which the clock
skew between its two ends can take up to 80 ps.

Ports
~~~~~

Port delays count from the mean clock arrival at the registers. A port
register may sit up to 47 ps from the mean, which comes out of the
internal side.

.. list-table::
   :header-rows: 1
   :widths: 25 35 20 20

   * - ports
     - internal side
     - less 47 ps offset
     - path
   * - ``ring_*``
     - 937.5 - 375 - 28 = 534.5 ps
     - 487.5 ps
     - pin to port register, port register to pin
   * - ``s_axi_*``, ``m_axi_*``
     - 937.5 - 470 - 28 = 439.5 ps
     - 392.5 ps
     - pin to port register, port register to pin
   * - ``apb_*``
     - 10,000 - 4,000 - 28 = 5,972 ps
     -
     - on ``pclk``

The only port logic before a register is the ``ring_in_ready`` decode (a
4-to-16 decode of ``ring_in_core``, qualified by ``ring_in_valid`` and
``ring_in_fence`` and by flops), which has the ring's 487.5 ps.

Internal paths
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - path
     - estimate
     - margin against 909.5 ps, and notes
   * - macro read to egress register
     - about 530 ps
     - 379.5 ps, 299.5 ps after the full skew. The macro's clock to output
       is 218 ps in its Liberty, 240 ps with the 10% derate. The rest is
       the bank mux, about 170 um of buffered wire from the lane 0 channel
       to the farthest egress register, the egress unit's 2:1 select and
       setup. Estimate, typical-only macro view.
   * - snoop match and reduction
     - about 650 ps
     - 259.5 ps, 179.5 ps after the full skew. The snoop address fans out
       to ``38 x LINE_SLOTS`` compare inputs (2,432 at 64 slots), then the
       38-bit compare per entry, the removal of freed slots and the 64-bit
       any-hit reduction.
   * - 256-bit bank mux
     - inside the first row
     - The bank select comes from a flop in ``u_release`` and fans out to
       288 mux inputs (256 data, 32 strobes). Its buffer tree must settle
       within the macro's 240 ps clock to output, so that the path stays
       limited by the macro. The mux output drives both egress units,
       four entries each.
   * - synchronized reset
     - not estimated
     - ``rst`` reaches every flop that has a reset and every clock-gate
       enable, up to about 9,600 loads across the die, in one cycle. Repair
       builds its buffer tree.

Hold needs care at the macros. Their inputs need 50 ps of hold in the
Liberty, while an LVT scan flop's clock to output at FF is about 29 ps, so
a register close to a macro input gets a hold buffer on every bit. This is
why the write registers stay out of the channels.

Latency and throughput
----------------------

The bounds are those of the interface specification, section Latency and
throughput, without contention.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - bound
     - planned cycles
     - stages
   * - line close to first beat
     - 4 of 5
     - close, order-list read, data read address, bank mux, pins
   * - snoop miss
     - 3 of 4
     - port register, match, response register, pins
   * - snoop hit, after the last beat of the last hit line
     - at most 4
     - slot free seen, hit set empty, response register, pins

We keep the spare cycle of each bound and add no pipeline stage to these
paths. Two responses due in one cycle count as contention, and the younger
one leaves a cycle later.

The block merges one 32-byte store and releases one 32-byte beat per cycle,
32 bytes per 0.9375 ns, which is 34.133 GB/s each way. The specification's
34.1 GB/s is 1,023 transfers in 1,024 cycles (99.9%), so a sustained run
may lose at most one cycle in 1,024. A measurement must therefore count
from the first to the last transfer, or run long enough that the pipeline
fill stays inside that allowance.

Threshold voltages
------------------

The flow's threshold-voltage list is LVT, RVT, SLVT, with LVT first. LVT is
the primary flavour, which gives the flops, the clock tree, the ties and the
taps.

- RVT stays in the list because the ports' driving cell,
  ``BUFx4_ASAP7_75t_R``, is an RVT buffer, and because repair can use it to
  recover leakage off the critical paths.
- SLVT is at most 28% of cells, the specification's leakage budget. The
  flow lists it third, after LVT and RVT, and the placed design of run
  ``place-r6`` has 6.3% SLVT cells. The share on the final netlist is still
  to be counted by a script of our own, which must fail above 28%.

Line slots
----------

``LINE_SLOTS`` is even, from 48 to 64, and defaults to 48. It sets the
CAM entries, the line-state banks, the clock gates (``2 x LINE_SLOTS``) and
the snoop fan-out, but not the macros or the throughput. We set it once,
at the first full synthesis, to the value whose cell count comes nearest
48,000 cells, and the outline is then fixed from that synthesis.

The first full synthesis counted 63,705 cells at 64 slots, well above
48,000, so ``LINE_SLOTS`` is 48, the accepted value nearest to it. At 48
slots synthesis counts 58,611 cells, still 22% over the plan's figure and
under the limits' ceiling of 96,000.

Protocol model
--------------

The ordering rules of the block (fences and acknowledges, B responses,
snoop hits, the two pools and the close order) are model-checked in Murphi.
The model is ``model/murphi/wcb_protocol.m`` and ``make model`` runs it
outside CI with rumur. What it found, what it leaves out, and what was
decided from it are recorded in Bali-WCB protocol model findings, and each
counterexample is a testbench case.
