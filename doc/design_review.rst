Bali-WCB design review
======================

The plan was reviewed twice on paper before design work, and its power
grid once more after the first routed block. Later reviews read the
release 1.1 reset change and the release 1.2 spare cells. The first review read the requirements
and the first plan and worked concrete cases through ordinary operation,
limits and mode changes, and the budgets. The second review read the plan
after those fixes. Nothing was simulated, synthesized or placed in either
review, so every failing case below is a worked example, not a result.

Each fix is now in the Bali-WCB plan or the Bali-WCB interface
specification. The last column names the test or run that must show the
case fixed.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 27 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A fence of core 3 is accepted in cycle c. With the ready bits
       registered from the skid state, stores of core 3 presented in the
       next two cycles enter the shared skid and either pass the fence or
       stall all 16 cores until it completes.
     - high
     - ``ring_in_ready`` flops are loaded from a decode of the port fields,
       so ``ring_in_ready[3]`` is low from c+1.
     - bench: fence followed by a store of the same core in every cycle,
       the ring model presenting whenever ready is high. No such store is
       accepted before the fence completes, and the other cores keep full
       rate.
   * - DR-2
     - The acknowledge arrives in the cycle after the fence, while the fence
       is still in the skid. A tracker that arms at the merge stage misses
       it, and the core stops for good.
     - high
     - The fence is armed at pin acceptance, each core has an acknowledge
       flag, and an acknowledge with no armed fence is dropped and counted.
     - bench: acknowledge in the first legal cycle and hundreds of cycles
       late. Protocol model with acknowledges in every order.
   * - DR-3
     - ``rst_n`` alone in mid-traffic cuts an AXI master burst and loses an
       accepted snoop and a DMA B. A stale B and acknowledge afterwards
       corrupt the outstanding count and complete the next fence early.
     - high
     - ``rst_n`` is shared with the ring stop and the fabric bridge, APB
       quiesce drains the block first, stray B responses and acknowledges
       are dropped and counted, and each reset alone has a stated outcome.
     - bench: each reset alone in mid-traffic, with and without quiesce,
       a stray B and acknowledge after the reset, and an access in the
       first cycle after each reset.
   * - DR-4
     - From a random start, slot 9 reads closed with line 0x1234 in its CAM
       entry. Its clock gate stays shut during reset, the bank keeps its
       value, and a later snoop hit waits for a line that no queue holds.
     - high
     - The synchronized reset is ORed into every clock-gate enable, and the
       minimum reset length counts the gate.
     - bench: reset at minimum length from a random state, then a snoop to
       every stale address. Gate-level simulation from random starts.
   * - DR-5
     - A core issues 64 half-line writes to a device that answers late. A
       6-bit outstanding count wraps to 0 and the fence completes ahead of
       64 writes without a response.
     - high
     - At most 15 writes without B per core, and the MMIO queue head is
       held at that limit.
     - bench: B responses delayed by hundreds of cycles under 20 or more
       writes from one core, then a fence.
   * - DR-6
     - Full-line DMA stream with ``ring_out_ready`` high. A two-entry egress
       skid holds each beat for three cycles, so two beats leave in three
       cycles (22.8 GB/s), and a full skid stops the shared read path.
     - high
     - Four entries per egress port, issued against credits and bypassed
       when empty.
     - bench: sustained workload, release throughput of at least 34.1 GB/s
       with both egress ports busy, and with ``m_axi_wready`` stalled while
       DMA lines keep leaving.
   * - DR-7
     - ``m_axi_awready`` low for 200 cycles fills the MMIO pool. A core
       store waiting for a slot holds the only merge stage, and DMA writes
       and snoop closes stop although the DMA pool has room.
     - medium
     - Pool space is checked in the lookup stage against a count that
       includes the allocation in flight, the arbiter passes over a store
       with no slot, and closes never wait.
     - bench: stalled AXI master with full-rate DMA writes and snoop hits on
       DMA lines. DMA merge rate and snoop latency unchanged.
   * - DR-8
     - A snoop is matched in the cycle its hit slot is freed. The slot is
       given to a new line, and the response waits for that unrelated
       line's idle close, or for ever.
     - medium
     - Slots freed in the match cycle are removed from the hit vector, and
       the CAM and the tracker see each free in the same cycle.
     - bench: snoop accepted so that its match falls on the cycle of the
       hit line's last beat, on both egress ports.
   * - DR-9
     - Configuration crosses by a toggle. After ``rst_n`` or ``presetn``
       alone, the two sides disagree depending on whether an even or odd
       number of writes came before.
     - medium
     - The ``pclk`` side sends the whole configuration again when either
       side leaves reset, and ``STATUS.CFG_PENDING`` shows the transfer.
     - bench: each reset alone after one and after two configuration
       writes, then a read-back and a check of the behaviour.
   * - DR-10
     - 128 gated banks, about 3,400 of 9,500 flops, behind ICGx1 cells
       with a hand-placed trunk. The gate adds 127 to 162 ps and gives
       165 ps of slew on a 38-flop bank, so the skew misses 80 ps and the
       slew misses 60 ps.
     - medium
     - Gates at the leaf level, fed from the same tree level as the
       ungated leaf buffers and sized for their bank, with LVT first.
     - own clock script: insertion and skew at every corner on the routed
       design. ``signoff`` timing: clock-pin slew.
   * - DR-11
     - The outline was sized from plain flops. The scan swap adds about
       690 um2, so a 153 x 102 um core starts at 58%, not 54%.
     - medium
     - Starting utilization is defined after the scan swap and before
       repair, which gives a core near 16,700 um2 (158 x 106 um).
     - floorplan check in CI: utilization of the placed design, aspect
       ratio, pin sides.
   * - DR-12
     - Closing a line when all 64 bytes are valid needs the open line's
       mask on every store, and the mask macro's read port belongs to the
       release.
     - medium
     - A line is full when each half was written by one store with all 32
       strobes set, tracked by two bits.
     - bench: a full-line DMA stream closes each line on its second beat,
       and partial lines close by the other rules.
   * - DR-13
     - With ``scan_en`` held high in the flow, the shift paths through the
       3,400 gated flops get no hold repair, although sign-off times them
       at FF.
     - medium
     - The flow's SDC leaves ``scan_en`` free, and only the sign-off
       ``shift`` mode holds it high.
     - ``signoff`` timing: hold in ``shift`` at FF. Scan shift simulation
       through every chain.

The first review also checked these and found them sound: memory port use
per cycle (one merge write and one release read on separate ports), line
close to first beat in 4 cycles and a snoop miss in 3, pin counts against
the edge tracks, the macro row width, the named setup paths at SS, and the
IR drop near the macro row.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 27 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - A store of core 5 waits in the ingress skid behind a busy merge
       stage, and core 5's fence is accepted behind it. The acknowledge
       arrives, and core 5 has no line and no write outstanding, so the
       fence completes while the earlier store is not yet a line.
     - high
     - A fourth completion condition: the fence flit itself has passed the
       merge stage.
     - bench: fence behind a store held in the ingress buffer, with the
       acknowledge in the first legal cycle. Protocol model.
   * - R2-2
     - DMA ID 0 writes line X and gets its B once the beat has merged. The
       device then writes X on ID 1. ID 1's line closes and leaves while ID
       0's line is still open, so the older data reaches memory last.
     - high
     - The B response is returned only after the ring has accepted the last
       beat of the line that holds the burst's last beat. DMA lines, which
       may owe a response, close after 64 idle cycles even when
       ``IDLE_TIME`` is 0.
     - bench: a write on one ID, its B, then a write to the same line on
       another ID, checked in the memory model. ``IDLE_TIME`` 0 with a
       partial DMA burst. Protocol model.
   * - R2-3
     - The toggle and one data bit of a configuration word are caught in
       different ``clk`` cycles. A word loaded on the synchronized toggle
       takes the old value of that bit.
     - medium
     - The word is loaded one cycle after the synchronized toggle first
       allows, and every crossing path is bounded below one destination
       period (700 ps into ``clk``, 3 ns into ``pclk``).
     - ``signoff`` crossings and timing (the max-delay bounds). bench:
       configuration writes in every phase of ``pclk`` against ``clk``.
   * - R2-4
     - Quiesce is set after an AW is accepted and before its W beats.
       ``s_axi_wready`` falls with ``s_axi_awready``, the burst never
       completes, its B never leaves, and ``STATUS.IDLE`` never sets.
     - high
     - W beats keep flowing for every accepted AW while quiesced.
     - bench: quiesce set in each cycle between an AW and its last W beat.
       ``STATUS.IDLE`` sets and the B response leaves.

Power-grid review
-----------------

The power grid was redesigned after the first routed block missed the
static drop limit. A third review read only the requirements, the plan's
power-grid section and the drop split by layer, with the kit's technology
LEF and rule deck for the rules, and worked the cases below. It ran no
flow. Its drop figures came from its own resistor model of the M8 and M9
mesh, which read 1.3 times high against the routed block.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 27 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - PG-1
     - The plan put the ``VSS`` sites half a pitch (21.6 um) east of the
       ``VDD`` sites. That is three rail pitches of 7.2 um, so each ``VSS``
       site would land on a ``VDD`` strap.
     - high
     - The statement was wrong, not the sites: they lie 18 um east (2.5
       rail pitches) and 27 um north, and the plan and the integration
       notes now say so and list them.
     - sign-off's ir check, which fails a feed point that lies on no wire of
       its net (seen with one ``VSS`` point moved onto a ``VDD`` strap of
       ``full-r2``)
   * - PG-2
     - With site rows placed anywhere the plan's wording allowed, the mesh
       alone reached about 9 mV on ``VSS`` at the south-east end of the
       macro row and 8 mV on ``VDD`` at the north corners, over its 7 mV
       budget, leaving 5 to 8 mV of margin.
     - medium
     - None to the grid. With the listed sites the analysis on the
       placement of run ``full-r2`` reads 6.2 mV (``VSS``) at the
       south-west corner, 4.6 mV at the north-east, 7.5 mV (``VDD``) at the
       north-east, and the worst of 10.0 mV in the south-east channel
       (trial c6; 9.4 and 10.9 mV with the flow's pitches).
       Every site lies inside the core, so the straps need not reach the
       die edge.
     - sign-off ir on the routed block
   * - PG-3
     - 3% of the SS corner's 0.63 V is 18.9 mV, not 21 mV, and the current
       there is 11% higher.
     - medium
     - The plan states the basis, which is sign-off's: the typical supply
       and the workload's power at the typical corner. At 0.63 V the
       estimate (10.9 mV, 12.1 mV scaled) would still be within 18.9 mV.
     - sign-off ir on the routed block
   * - PG-4
     - The plan put M5's loss at 15% of its tracks (7.6% before). A strap
       pair blocks 9 to 10 of 56.25 tracks, 16 to 18% (8 to 9% before), and
       the pitches of 2.7 and 10.8 um are not whole numbers of tracks. The
       M2 to M5 via stacks, not counted, break 8 to 11% of the M3 tracks and
       one or two M4 tracks at every row edge.
     - low
     - M5 at 2.688 um and M7 at 10.752 um (56 and 168 tracks). The plan
       gives the capacity that global routing measures on each layer.
     - global routing with the new grid: capacity down 4.5% on M3, 2.3% on
       M4, 5.7% on M5 and 5.3% on M7, no overflow
   * - PG-5
     - The kit's own via rules meet the deck's V6 and V8 spacing, so the
       cut pitches of 0.08 and 0.114 um have no stated cause.
     - low
     - None. The spacing comes from the arrays that pdngen generates, not
       from the kit's via rules: its V6 cuts stand 34 nm apart without the
       setting, and its V8 arrays at the default pitch are rejected by the
       stream-out check. Both settings are kept as the tool's documented
       workaround. No run here was made without them.
     - sign-off DRC on the routed block

The review also found these sound: the sheet resistance of the old and new
meshes, the sum of the drop budget, the rail resistance of 28 ohm/um, the
2 um straps on M8 and M9 against the maximum width and the 1 um spacing of
wide metal, the minimum-cut rule of wide M8, the V6, V7 and V8 spacing and
enclosure, the strap widths against the width tables, the straps in each
macro channel, routing through a 10 um channel at about 75% of its
vertical tracks, and the north edge's M5 pins between the straps.

Reset-window review
-------------------

Release 1.1 changes the reset outcome of the ring ingress and the AXI
slave. A fourth review read only the requirements, the interface
specification's sections APB registers, Quiesce and Resets, and the
proposed change with its RTL. It worked each case by hand and then in a
small standalone simulation of the register module with a model of the
ports, without metastability. It did not read the ingress, merge, snoop or
AXI units, the scan stitching or the crossing constraints.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 27 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - RW-0
     - Release 1.0: after a drained reset of ``rst_n`` alone the ``clk``
       domain runs with the reset value of ``QUIESCE`` (clear) until the
       configuration arrives, so ``ring_in_ready`` and ``s_axi_awready``
       rise for a few cycles while software still holds ``QUIESCE`` set.
     - high
     - ``cfg_ports_closed``, reset closed and loaded with each word's
       ``QUIESCE``, gates the two readies in place of ``cfg_quiesce``.
     - ``+test=resets`` (window after ``rst_n`` with and without quiesce,
       after both resets, ``presetn`` in each cycle of the transfer); fails
       on release 1.0's RTL and netlist
   * - RW-1
     - ``QUIESCE`` is cleared and set again within one snapshot period, or
       set right after ``presetn`` alone. ``STATUS.IDLE`` is
       ``snap_idle && QUIESCE`` and the snapshot still shows the first
       drain, so it reads 1 with 25 to 30 stores buffered.
     - high
     - ``IDLE`` reads 0 while ``CFG_PENDING`` is high and until the second
       snapshot after the last word was acknowledged (``idle_armed``,
       ``idle_fresh``).
     - ``+test=resets`` (``QUIESCE`` cleared and set again 0 to 3 ``pclk``
       cycles apart, and set right after ``presetn`` alone, with lines held
       at both egress ports and ``STATUS`` read at every APB access)
   * - RW-2
     - After ``presetn`` alone the first read of a counter returns 0 and
       the next ones a value as old as the reset pulse, against "at most
       16 ``pclk`` cycles old".
     - high
     - Not changed in the RTL: holding ``apb_pready`` low until a fresh
       snapshot would hang the APB port while ``clk`` is stopped, and
       ``CLK_RUN`` must be readable then. The specification now states
       what the reads return after ``presetn``.
     - specification, section Resets; no test
   * - RW-3
     - ``presetn`` alone restarts the request toggle, the ``clk`` domain
       loads the held word again, and a ``FLUSH`` in it starts a second
       flush that software never asked for.
     - medium
     - The held word's ``FLUSH`` bit is cleared while ``presetn`` holds the
       APB side in reset, on the edge on which the toggle restarts.
     - ``+test=resets`` (``FLUSH`` written while four cores merge, then
       ``presetn`` alone 0 to 3.5 ``pclk`` cycles later: no line leaves
       twice)
   * - RW-4
     - ``presetn`` clears ``clk_run_seen``, so a running ``clk`` domain
       looks like a new ``CLK_RUN`` rise and a second, identical word keeps
       ``CFG_PENDING`` high about 3 ``pclk`` cycles after the first word
       was acknowledged.
     - medium
     - ``clk_run_seen`` follows ``CLK_RUN`` during ``presetn``.
     - ``+test=resets`` (``CFG_PENDING`` after both resets falls once, at
       most 3 ``pclk`` cycles after the ports follow the word)
   * - RW-5
     - A ``rst_n`` shorter than a ``pclk`` period sets
       ``cfg_ports_closed``, but the APB side never sees ``CLK_RUN`` fall
       and sends no word. The ports stay closed and ``STATUS`` reads like
       an idle block.
     - low
     - None in the RTL: the pulse is below the specified minimum length.
       The specification states the outcome and tells software to write
       ``CTRL`` once after a ``rst_n`` whose length it cannot guarantee.
     - specification, section Resets; no test

The review also found these sound: the bound of 4 ``pclk`` plus 8 ``clk``
cycles from the later reset to the first ready (3 ``pclk`` plus 5 ``clk``
with ``presetn`` last), the ports never open before a word has loaded in
240 resets around a transfer, ``presetn`` swept over the window in 0.5 ns
steps, and power-up with unknown values in four-state simulation. It did
not check the snoop, fence acknowledge and B response logic, which the
change does not touch; the testbench presents each in the first cycle
after the reset.

Spare-cell review
-----------------

Release 1.2 adds spare cells to release 1.1's final database. A fifth
review read the spare-cell plan against the requirements, the floorplan and
the project's own checks. It ran no flow and worked each case from the
floorplan's figures and the scripts.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 27 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S-1
     - Spare scan flops with ``CLK``, ``D``, ``SI`` and ``SE`` tied and on
       no chain make the scan chain trace fail ("flops on no chain") and
       the clock check fail its count of reached register clock pins in all
       six sessions, so ``make signoff`` fails while sign-off passes.
     - high
     - Both checks count an unused spare flop (every input on a tie net,
       output unloaded) apart and report the count, and hold a spare with
       any pin off a tie net to every rule of a flop.
     - both checks on a copy with one spare's ``SI`` moved to a functional
       net (must fail), and on releases 1.0 and 1.1 (unchanged)
   * - S-2
     - A goal of nets rerouted near the count of tie nets cannot be met,
       since release 1.1's ECO rerouted 1,056 nets (349 scan enable nets
       whose wires were removed on purpose for DRT-1231, about 500 moved
       aside by the router).
     - medium
     - The goal comes from release 1.1's measured breakdown, at most 2% of
       the nets, and the run record counts each class.
     - sign-off goals; the ECO's summary counts the classes
   * - S-3
     - A 25 um grid cannot give a 25 um reach. A cell at a square's centre
       is 25 um from four grid points, and 26 to 28 um from a real group
       spread over filler sites. The bank-mux cells at the south end of a
       macro channel are about 30 um from any group north of the 28 um tall
       macros.
     - medium
     - A grid of about 20 um, a group at the south end of each gap between
       macro pairs and of the west clock strip, groups in the channels, and
       the reach measured for each kind.
     - the spare check's reach for each kind
   * - S-4
     - An SLVT spare saves about 3.6 ps at SS, less than the 9 to 29 ps of
       the detour to reach it.
     - low
     - No SLVT spares.
     - the spare check (LVT only)

Where the built plan departs from the one reviewed above, a sixth review
read the departures against the requirements and the floorplan, and
measured the reach of every kind on the ECO's first placed database, with
the strip and back-gap groups at their south end. It did not read the
routed database.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 27 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SD-1
     - Full 13-cell groups in the five channels at half the macro height,
       not small groups. Without them a channel site is up to 30.5 um from
       any group. The channels are 23% to 78% full, with at least 37.7 um2
       free for a 1.92 um2 group.
     - sound
     - None. The tie nets are routed among the macro pins, so the routed
       record counts the rerouted nets and the macro paths' slack.
     - the spare check's reach, the ECO's summary and sign-off slack
   * - SD-2
     - 13 cells a group, 780 in all, so the cells-added goal is 858. The
       first configuration had no goal on the size of the change.
     - sound
     - Goals on cells added (858), removed (0), moved (0) and nets
       rerouted (1,262, 2% of 63,118).
     - sign-off goals
   * - SD-3
     - A 10 by 5 grid at 17.80 by 17.87 um, not about 20 um. A 9 by 5 grid
       would save 65 cells and leave no margin in the west strip.
     - sound
     - None.
     - the spare check's reach
   * - SD-4
     - The first placement tied only pins of signal type SIGNAL, so the 180
       ``CLK`` pins of the spare flops and clock gates (type CLOCK) floated,
       and the configuration allowed them as undriven.
     - high
     - Every input other than a supply pin goes to its group's tie net,
       and the allowance is removed.
     - sign-off structure with no allowance; the spare check's ties
   * - SD-5
     - The strip and back-gap groups at their south end are up to 24.3 um
       from a row site before legalization, and the measured worst cell
       was 24.92 um from a NOR2. A group spread like the widest one
       (4.84 um) would put cells beyond 25 um.
     - medium
     - These groups sit at half the macro height, like the channel groups
       (at most 18.3 um from a row site).
     - the spare check's reach

Coverage status
---------------

Where each case stands now. Bench runs are named by their plusargs, and
the Bali-WCB verification plan says what each checks. "Passes" means the
run passed on the current RTL in the sign-off's bench check (run
``bench-2`` and later in ``runs/``, last in ``release-2.0``). Since release
2.0 the sources hold release 1.1's reset outcome and the reset-window
cases, and ``+test=resets`` passes on the RTL now in ``rtl/``. The failing
copies named below were made from release 1.1's RTL.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - id
     - covered by
     - status
   * - DR-1
     - ``+test=fences``
     - passes
   * - DR-2
     - ``+test=fences``, ``+test=order``, protocol model
     - passes; the models pass with acknowledges in every order
   * - DR-3
     - ``+test=resets``
     - passes
   * - DR-4
     - ``+test=resets``, gate-level simulation
     - the bench part passes; the gate-level simulation from random starts
       is open, since no netlist has been simulated yet
   * - DR-5
     - ``+test=fences``
     - passes
   * - DR-6
     - ``+test=workload``
     - passes, 34.13 GB/s released, and the ring egress keeps one beat per
       cycle with ``m_axi_wready`` low
   * - DR-7
     - ``+test=snoops``
     - passes since the close lane (run ``bench-2``); it failed before
   * - DR-8
     - ``+test=snoops``, pipeline model
     - passes
   * - DR-9
     - ``+test=crossings``
     - passes
   * - DR-10
     - own clock script
     - passes on the routed design (run ``full-r2``): insertion 274.7 ps,
       skew 52.9 ps at SS. The gates stay on the tree builder's own gated
       branches (``cts-trial2``), and the tree is SLVT, not LVT, because no
       LVT tree came under 350 ps (``cts-trial3``)
   * - DR-11
     - floorplan check in CI
     - passes at global placement: starting utilization 53.87% (run
       ``place-r6``)
   * - DR-12
     - ``+test=latency``, ``+test=workload``
     - passes
   * - DR-13
     - sign-off timing in shift mode, scan shift simulation
     - passes (run ``full-r2``): sign-off hold in ``shift`` at FF +2.5 ps,
       scan shift through all 16 chains of the final netlist
   * - R2-1
     - ``+test=fences``, both protocol models
     - passes; a broken model without the fourth condition fails
   * - R2-2
     - ``+test=axi``, protocol model
     - passes; a broken model that answers at merge fails
   * - R2-3
     - ``+test=crossings``, flow SDC bounds
     - the bench part passes; the bounds (700 ps into ``clk``) are in the
       constraints, and the sign-off timing of them is open
   * - R2-4
     - ``+test=apb``
     - passes
   * - PG-1
     - sign-off ir
     - passes (run ``full-r3``); a ``VSS`` feed point moved onto a ``VDD``
       strap fails it ("lies on no wire of VSS")
   * - PG-2
     - sign-off ir
     - passes (run ``full-r3``): 9.48 mV on ``VSS`` and 9.89 mV on ``VDD``
       at their worst points, in the macro row
   * - PG-3
     - sign-off ir
     - passes at 0.7 V with 11 mV to spare. The drop was not computed at
       0.63 V; the 9.9 mV read at 0.7 V is also under that corner's 18.9 mV
   * - PG-4
     - global routing
     - no overflow; capacity down 4.5% on M3 and 5.7% on M5 (run
       ``full-r3``)
   * - PG-5
     - sign-off DRC
     - passes (run ``full-r3``, 50 of 247 windows)
   * - RW-0
     - ``+test=resets``
     - passes on the ECO's RTL in the sign-off's bench check (run
       ``release-1.1``) and on the ECO's final netlist; fails on release
       1.0's RTL and final netlist with 268 mismatches (run ``eco1``)
   * - RW-1
     - ``+test=resets``
     - passes on the ECO's RTL; with the fix taken out of a copy of the RTL
       it fails (``IDLE`` read 1 with 31 stores buffered). The subcase that
       sets ``QUIESCE`` right after ``rst_n`` did not catch that copy, the
       clear-and-set and ``presetn`` subcases did
   * - RW-2
     - ``+test=resets``
     - passes on release 1.1's RTL; a copy whose counter snapshots survive
       ``presetn`` fails (the first read returned 17, expected 0)
   * - RW-3
     - ``+test=resets``
     - passes on release 1.1's RTL; a copy without the fix fails (16 lines
       left twice). The case for a flush lost to ``presetn``
       fails on that copy too (four lines closed by the lost flush). It
       stops ``clk`` to lose the word, and a ``presetn`` inside the
       ``FLUSH`` write's own access is not tested
   * - RW-4
     - ``+test=resets``
     - passes on release 1.1's RTL; a copy without the fix fails in 4 of
       the 6 phases with ``STATUS`` read every 3 ``pclk`` cycles, and in all
       6 phases from both starts with the back-to-back reads
   * - RW-5
     - ``+test=resets``
     - passes on release 1.1's RTL; a copy in which a short ``rst_n``
       opens the ports without a ``CTRL`` write fails (5 mismatches), and
       so does a copy in which that write sends no word (3 mismatches)
   * - S-1
     - scan chain trace, clock check
     - pass on release 1.2's development database with 120 unused spare
       flops and 60 spare clock gates counted apart (run ``eco2``); a copy
       with one spare's ``SI`` on a functional net fails both, and the
       figures of releases 1.0 and 1.1 are unchanged
   * - S-2
     - sign-off goals, the ECO's summary
     - 1,034 nets rerouted by the stage's count (120 tie, 278 scan enable,
       2 after DRT-1231, 634 moved aside), against 1,262
   * - S-3
     - spare check
     - every cell within 19.93 um of every kind on the routed database
   * - S-4
     - spare check
     - every spare is LVT
   * - SD-1 to SD-5
     - spare check, sign-off structure and goals
     - SD-4 and SD-5 fixed in the stage; the spare check and sign-off's
       structure check pass with no allowance (run ``eco2``)
