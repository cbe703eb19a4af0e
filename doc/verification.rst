Bali-WCB verification plan
==========================

The top-level testbench ``wcb_tb`` drives every port of ``wcb`` from the
Bali-WCB interface specification alone and checks what comes out against a
reference model. It is written for Verilator (``--binary --timing``), uses
no DPI, writes no files, overrides no parameter of ``wcb`` and reads only
its ports. Each run is chosen with ``+test=NAME`` (and ``+seed=N``), takes
the ``clk`` period from ``+period_ns`` (0.9375 ns when absent) and runs
``pclk`` at 10 ns with a phase offset of 0.3719 ns, so the two clocks never
share an edge. Every run has a watchdog, prints one line per mismatch,
and ends with ``BENCH PASS`` or with ``BENCH FAIL`` and a single
``$error``.

Structure
---------

Every agent drives its inputs on the falling edge of its clock, and every
check samples on the rising edge, so a transfer is seen exactly as the
block sees it. Tests act a quarter period after the rising edge. The
sources are:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``tb/wcb_tb.sv``
     - clocks, resets, the ``wcb`` instance, common steps (drain, counter
       read-back, reset tasks), watchdog and run selection
   * - ``tb/wcb_ring_agent.sv``
     - ring stop: per-core flit queues presented only while the core's
       ready bit is high, fence acknowledges, snoops with unique tags,
       ``ring_out_ready``
   * - ``tb/wcb_axi_slave_agent.sv``
     - DMA master on ``s_axi``: AW, W in AW order, ``bready``
   * - ``tb/wcb_axi_device.sv``
     - MMIO device on ``m_axi``: ready patterns, B responses delayed and
       reordered across IDs (in order within an ID), error responses,
       stray B responses
   * - ``tb/wcb_apb_agent.sv``
     - APB3 master and the ``pready`` checks around ``presetn``
   * - ``tb/wcb_scoreboard.sv``
     - port monitor that feeds the model in a fixed order each cycle,
       memory images of both egress ports, throughput counters
   * - ``tb/wcb_tests_*.sv``
     - the tests, one module per run group
   * - ``model/wcb_ref_pkg.sv``
     - reference model (``wcb_ref_model``)

The model keeps, for each of the 24 sources, its accepted stores and fences
in program order. A released line must equal the merge of the oldest
unreleased stores of its source up to a point where a close is allowed,
byte for byte and strobe for strobe, and a line ends at the latest where a
close is mandatory (another line address, a fence, a full line, eight burst
ends). Each store carries data that differs in every byte from the other
stores of its source, so the match is unique. A close that comes earlier
than required (idle time, snoop, flush) is accepted, because its cycle is
not fixed at the ports.

Checks in every run
-------------------

- Program order and content of every line released on ``ring_out`` and
  ``m_axi``, with AW fields, beat order, ``WLAST``, strobes of unwritten
  halves, and stability of every held valid.
- A W beat on ``m_axi`` is never presented before its AW.
- ``ring_in_ready[N]`` is low from the cycle after a fence until the fence
  has an acknowledge, every earlier store of N is released, and N has no
  write without B. An acknowledge with no armed fence, or a second one, is
  counted as stray.
- At most 15 ``m_axi`` writes per core without B, and at most 8 ``s_axi``
  bursts per ID, with ``s_axi_awready`` low for every ID at that limit.
- Every ``s_axi`` B is OKAY for a supported burst and SLVERR for an
  unsupported one, in AW order per ID, and an OKAY leaves only after the ring
  has accepted the line with the burst's last beat.
- Every accepted snoop gets one response. A hit needs a line of that
  address buffered at the match and released before the response, a miss
  needs none. A miss leaves by s+4, a hit by 4 cycles after the last beat
  of its last hit line. A later response is accepted only when each cycle
  from the bound on carried the response of an older snoop (the
  specification's rule for two responses due in one cycle). At most four
  hit snoops are pending.
- While a domain is in reset, and for two edges after its pin rises, no
  ready or valid of that domain is high, and ``apb_pready`` is low.
  ``m_axi_bready`` is high outside reset.
- At the end of each case the block drains: no store, fence, snoop or
  response is left, and the five counters read over APB equal the model's.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - what it does
   * - ``+test=workload``
     - Full lines from all 16 cores and full-line DMA bursts of one, two and
       four lines, both egress ports ready, B after 2 to 6 cycles. Merge and
       release throughput over cycles 500 to 2600. Then 500 cycles with
       ``m_axi_wready`` low, in which the ring egress must still give one
       beat per cycle, and 1,500 cycles of mixed partial traffic with
       fences, snoops and light back-pressure (the power activity).
   * - ``+test=latency``
     - From an empty block: lines closed by being full and by a store to
       another line, on both pools; snoop misses; snoop hits on open core
       and DMA lines. Prints the worst case of each bound.
   * - ``+test=closes``
     - Closes due together. ``IDLE_TIME`` 2, both egress ports ready, B
       after 1 to 6 cycles. For 2,400 cycles every core keeps two partial
       stores queued, each to one of three lines of its own, so that a core
       line closes by idle time in nearly every cycle. Every 35 to 45
       cycles a DMA burst of 1 to 4 beats (IDs in turn, random half and
       strobes), and 30 to 40 cycles later one beat of that ID to the line
       of its last beat. Every DMA line's first beat on ``ring_out`` must
       come within 94 + 5 cycles of its due close (assumptions below).
       Every second burst, a snoop of the line of its last beat accepted two
       cycles after that beat; a hit line's first beat must come within
       94 + 5 cycles of the match (s+1), and the response within 4 of its
       last beat. Then 32 rounds that put DMA lines in the upper half of
       the DMA pool while the cores keep closing lines. With
       ``IDLE_TIME`` 4000 and ``ring_out_ready`` held low, one single-beat
       burst of each ID and then one to a second line of each ID (IDs in
       a rotating order), so the second lines open in the 8 slots above
       the first. Once the first lines have left and ``IDLE_TIME`` is 2
       again, one more beat to the same half of each second line, 20 to
       70 cycles apart, gives it the idle close of 2. These lines are
       timed by the same rule. Prints the worst waits.
   * - ``+test=order +seed=1``, ``+seed=2``
     - 16 phases of 700 cycles of random traffic from all 24 sources over
       shared and private lines, with fences (acknowledges up to 300 cycles
       late), snoops, APB flushes, unsupported bursts, error responses, and
       back-pressure on every port (``ring_out_ready``, ``m_axi`` ready
       signals, B delayed up to 200 cycles and reordered across IDs,
       ``s_axi_bready``). Seed 2 runs with ``IDLE_TIME`` 0.
   * - ``+test=fences``
     - A fence followed by a store of the same core in every cycle, with
       acknowledges after 1, 2 and 300 cycles and B after 3 to 150 cycles,
       while the other cores must keep one flit per cycle. 24 writes of
       one core against B delayed by 300 cycles, then a fence. The MMIO pool
       full with ``m_axi`` stalled, a store of core 3 waiting in the ingress
       and its fence acknowledged a cycle later. Stray acknowledges.
   * - ``+test=snoops``
     - A snoop accepted 0 to 3 cycles before the last beat of the line it
       hits, on both egress ports, with new lines opened at once so that a
       reused slot would hold the response back. ``m_axi_awready`` falls
       while DMA writes run at full rate and the cores fill the MMIO pool:
       ring stores and DMA beats together must keep 99% of the cycles. Then
       ``m_axi_awready`` low for over 200 cycles with the MMIO pool full,
       where the DMA rate must equal the rate with the master free, and
       snoop hits on DMA lines keep their bound. The four-hit limit. A fence and a
       snoop on one line. Mixed traffic with a high snoop rate. Both pools
       filled with closed lines at stalled ports, a snoop of an unused line
       (miss), then every held line snooped four at a time in close order
       and let out one by one, each snoop answered hit. This runs three
       times: from empty, with half of each pool refilled, and with an open
       line of each of the 24 sources behind the closed ones. Hit priority:
       both pools full, both ports freed, then a hit on the 17th line of one
       pool. From 6 cycles after the snoop until that line has left, the
       other port must take no beat.
   * - ``+test=axi``
     - Unsupported bursts (AWSIZE 4 and 6, FIXED, WRAP, reserved type,
       unaligned, AWLEN 16 and 31, a 4 KB crossing) between supported ones on
       every ID, and a burst that ends on a 4 KB boundary. Wrong ``WLAST``.
       ``m_axi`` error responses and stray B responses. A partial line of ID
       0, its B, then the whole line from ID 1, with ``IDLE_TIME`` 64 and 0:
       the ring memory must end with ID 1's data. The 8-burst limit. Random
       ``s_axi_bready``. Bursts whose last beat has no strobe set, on every
       ID: with nothing of the ID buffered (B within 8 cycles of the
       beat), behind an open line and behind a closed line held at the
       stalled ring egress (no B while it is held). Then such a response
       owed to an open line when ``rst_n`` alone falls, and the ID's next
       line held at the ring egress after the reset with no B until it
       leaves. The same with the response owed behind the ID's closed line
       held at the ring egress when ``rst_n`` alone falls.
   * - ``+test=apb``
     - Reset values, read and write, ``paddr[1:0]`` ignored, ``pslverr`` on
       unmapped addresses, ID, ``IDLE_TIME`` 20 and 200, ``IDLE_TIME`` 0
       (three partial stores of a core stay one open line for 600 cycles
       and leave as one line at a flush, a DMA line still closes), FLUSH alone and during traffic, QUIESCE under traffic
       (``STATUS.IDLE`` only when drained, no store or AW accepted, snoops
       answered), and quiesce set after an AW and 0 to 3 of its 4 W beats.
       The idle close in every slot of both pools: 0 to N-1 closed lines
       are held at the stalled egress port so that the next line lands in
       that slot, the port is freed, and its source stores into the line
       every 20 cycles with ``IDLE_TIME`` 40, five times. The line must leave
       as one line, 40 to 56 cycles after the last merge.
   * - ``+test=resets``
     - 400 cycles of random inputs on every port with both resets high,
       then both resets together at minimum length, then snoops to every
       line the random phase and the traffic used. Both resets again in
       traffic. ``rst_n`` alone in traffic (``IDLE_TIME`` kept and resent,
       counters cleared, ``STATUS.CLK_RUN`` low, a burst, a snoop and a
       stray B presented in the first cycle after the reset, a stray
       acknowledge later). ``rst_n`` alone after quiesce. ``presetn`` alone
       in traffic, with an APB access in the first cycle after it.
   * - ``+test=crossings``
     - Each reset alone after one and after two writes of ``IDLE_TIME``,
       then read-back and the idle close of a lone store. ``rst_n`` in each
       of 40 ``clk`` cycles after a write of ``IDLE_TIME`` 64 to 128, and
       ``presetn`` in each of 8 ``pclk`` cycles after it. ``IDLE_TIME`` 64
       to 128 written in 12 phases of ``pclk`` against ``clk``, each
       followed by a lone MMIO store that must leave 128 to 138 cycles
       after acceptance.

Reset-window cases
~~~~~~~~~~~~~~~~~~

The reset-window cases of ``+test=resets`` check the reset outcome of the
interface specification, section Resets. Each case is named by its row in
the design review, section Reset-window review, and the release column
gives the release that added it.

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - case
     - release
     - what the bench does and checks
   * - RW-0
     - 1.1
     - ``rst_n`` alone with and without ``QUIESCE``, both resets, and
       ``presetn`` in each cycle of a transfer. ``ring_in_ready`` and
       ``s_axi_awready`` stay low until the configuration word has loaded,
       and rise within 4 ``pclk`` plus 8 ``clk`` cycles of the later reset
       with ``QUIESCE`` clear.
   * - RW-1
     - 1.1
     - ``QUIESCE`` cleared and set again 0 to 3 ``pclk`` cycles apart, and
       set right after ``presetn`` alone, with lines held at both egress
       ports. ``STATUS.IDLE`` never reads 1 while stores are buffered.
   * - RW-2
     - 1.2
     - ``presetn`` alone at minimum length in four phases, with a stray
       acknowledge and a stray B every 11 cycles. ``STRAY_ACK`` or
       ``STRAY_B`` is read 14 times back to back from the first cycle after
       the reset. The first read returns 0, no 0 follows a nonzero read, a
       value never exceeds the model's count, and reads from 12 ``pclk``
       cycles after the reset are at most 16 ``pclk`` cycles old.
   * - RW-3
     - 1.1, 1.2
     - ``FLUSH`` written while four cores merge, then ``presetn`` alone 0
       to 3.5 ``pclk`` cycles later, and no line leaves twice (1.1). With
       ``clk`` stopped, ``FLUSH`` written and then lost to ``presetn``
       alone: ``CTRL`` reads 0 and ``STATUS`` 0x6, no line leaves in the
       300 cycles after ``clk`` restarts, and ``FLUSH`` written again closes
       each line once. The case runs with the request toggle in both
       states (1.2).
   * - RW-4
     - 1.1, 1.2
     - Both resets with ``presetn`` last in six phases. ``CFG_PENDING``
       falls once, at most 3 ``pclk`` cycles after the ports follow the
       word. In 1.2 the six phases run twice more with ``STATUS`` read back
       to back, starting 3 and 4 ``pclk`` cycles after ``presetn``.
   * - RW-5
     - 1.2
     - ``rst_n`` of 3 ``clk`` cycles between two ``pclk`` edges, with every
       port kept busy. The ports stay closed and ``STATUS`` reads 0x4 for
       12 reads, and a write of ``CTRL`` then opens both ports within 3
       ``pclk`` plus 5 ``clk`` cycles of its access.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 28 46 12 14

   * - figure
     - definition
     - bound
     - run
   * - ``merge_gbps``
     - 32 bytes per store accepted on ``ring_in`` or W beat accepted on
       ``s_axi``, per ns of the window
     - at least 34.1
     - workload
   * - ``release_gbps``
     - 32 bytes per beat accepted on ``ring_out`` or ``m_axi_w``, per ns
     - at least 34.1
     - workload
   * - ``close_to_beat_cycles``
     - worst first presentation of a line minus its close (two cycles after
       the closing store's acceptance)
     - 5
     - latency
   * - ``snoop_miss_cycles``
     - worst acceptance to response of a miss
     - 4
     - latency
   * - ``snoop_hit_cycles``
     - worst last beat of the last hit line to response
     - 4
     - latency

Review cases
------------

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - case
     - run
     - how
   * - DR-1
     - fences
     - a store of core 3 presented whenever its ready is high after its
       fence, other cores at full rate
   * - DR-2
     - fences, order
     - acknowledge in the first legal cycle and 300 cycles late
   * - DR-3
     - resets
     - each reset alone in traffic, with and without quiesce, stray B and
       acknowledge after the reset, first-cycle accesses
   * - DR-4
     - resets
     - random inputs before a minimum-length reset, then a snoop to every
       stale line. The random flip-flop start itself is left to gate-level
       simulation, because Verilator starts the RTL from zeros.
   * - DR-5
     - fences
     - 24 writes of one core against B delayed by 300 cycles, then a fence
   * - DR-6
     - workload
     - ``release_gbps`` with both ports busy, and ring throughput with
       ``m_axi_wready`` low
   * - DR-7
     - snoops
     - ``m_axi_awready`` low while the MMIO pool fills and once it is full,
       merge rate and DMA rate checked, snoop hits on DMA lines within their
       bound
   * - DR-8
     - snoops
     - snoop 0 to 3 cycles before the hit line's last beat on ``ring_out``
       and on ``m_axi``
   * - DR-9
     - crossings
     - each reset alone after one and two writes, read-back and idle close
   * - DR-10
     - not covered
     - clock tree; the clock script and sign-off timing
   * - DR-11
     - not covered
     - floorplan utilization; the floorplan check
   * - DR-12
     - latency, workload
     - DMA lines closed at their second beat, partial lines closed by
       another line and by idle time
   * - DR-13
     - not covered
     - shift-mode hold; sign-off timing and the scan shift simulation
   * - R2-1
     - fences
     - MMIO pool full, ``m_axi`` stalled, core 3's store waiting in the
       ingress and its fence acknowledged one cycle later
   * - R2-2
     - axi
     - ID 0 partial line, its B, then ID 1's full line, checked in the
       ring memory, with ``IDLE_TIME`` 64 and 0
   * - R2-3
     - crossings
     - ``IDLE_TIME`` 64 to 128 in 12 phases, and a reset in each cycle of
       the transfer. The max-delay bounds are left to sign-off.
   * - R2-4
     - apb
     - quiesce after the AW and 0, 1, 2 and 3 of 4 W beats

Results
-------

The last local run used Verilator 5.046 on the RTL now in ``rtl/``, with a
behavioural model of the kit's clock-gate cell, and ``+period_ns=0.9375``.
All eleven runs passed. The closes run takes about 2.3 s.

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - run
     - result
     - figures
   * - workload
     - pass
     - ``merge_gbps`` 34.13, ``release_gbps`` 34.13
   * - latency
     - pass
     - ``close_to_beat_cycles`` 4, ``snoop_miss_cycles`` 3,
       ``snoop_hit_cycles`` 3
   * - closes
     - pass
     - worst due close to first beat of a DMA line 26 cycles (allowed 99),
       22 in the high-slot rounds (256 lines timed), worst snoop match to
       first beat of a hit line 18, worst last beat to hit response 3
   * - order, fences, snoops, axi, apb, resets, crossings
     - pass
     -

The sign-off mutation check (``signoff run signoff/wcb.toml --only
mutants``, default draw) catches 26 of 30 mutants over all modules (one
more proved equivalent) and 19 of 20 in control logic. The closes run
catches the mutant that turns slot 39's round-robin compare into
``7 > cand_slot_q``. Before the high-slot rounds were added its DMA lines
used only the lowest DMA slots and the mutant survived. Now 4 to 8 of the
32 second lines are late with seeds 1 to 5. A late one leaves up to 2,045
cycles after its due close, once the next round has written ``IDLE_TIME``
4000. The owed response count of a burst with an empty
last beat is kept per DMA ID, and two of the mutants sat in IDs that the axi
run did not use for such bursts (the lost reset of ID 7's count, and ID 4's
count kept after its grant). The axi run now sends these bursts on all
eight IDs. ID 7 then loses the response behind a closed line and the run
does not drain, and ID 4 hands out a credit in every cycle, so B responses
leave before the ring has taken their lines.

A lost reset of the owed count of every DMA ID at once (the reset
assignment of the count removed from ``wcb_merge``) passed every run while
the only case over ``rst_n`` owed its response to an open line, which keeps
the response with the line and leaves the count at zero. The axi run now
also lets ``rst_n`` fall while a response is owed behind a closed line held
at the ring egress. With that reset assignment removed by hand, the axi run
fails at this case: the count outlives the reset, and the ID's next burst
gets its B before the ring has taken its line. This mutant is not one of the
default draw's 30 and 20, so the figures above do not count it.

The five survivors have no consequence at the ports that the specification
bounds, or none that the runs reach:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - mutant
     - why no test catches it
   * - ``fetch_queue`` choice on equal occupancy inverted
       (``wcb_release``)
     - Performance only. With equal occupancy and no hit the MMIO queue
       always gets the close-order read, and with a hit the two queues
       alternate. The beat choice still puts the hit pool first whenever its
       head is valid, and a queue that loses a read usually wins the next
       one. No check fails. The runs that mix snoops into traffic change
       length by a few cycles (workload +11, snoops +64, resets +68), and
       the other runs end in the same cycle as on the design (order with
       seed 2 was not compared). The specification gives no cycle bound
       for a hit line after its snoop. A hit priority
       case with one-beat core lines, and one with the AXI master freed
       after the snoop, saw the same cycles as the design and were not
       kept.
   * - clock of the slot-10 line state bank inverted
     - Equivalent at the ports, from reading the RTL. The bank's inputs
       all come from flops on
       the rising edge, so the falling edge stores the same values half a
       cycle early. A reader sees the difference only in the cycle in which
       the slot is written, and there an idle timeout is masked by the
       refresh and a close clears its own request. The one case left is a
       flush or quiesce that reaches the ``clk`` domain in the cycle in
       which slot 10 opens a line, which the mutant then closes at once.
       That cycle is not visible at the ports, and an early close is
       allowed.
   * - ``m_valid`` stuck at 1 in the refresh of slot 44
     - Equivalent. Slot 44 is in the DMA pool. The merge fields name a DMA
       slot only after a DMA grant, where a store with strobes also sets
       ``m_valid``, or after a close, which clears ``m_write``. Without a
       grant they come from the ring ingress and name a core slot, or set
       ``m_open`` for a core with no valid line. The term therefore never
       differs from the design. The check's proof stops at its frame limit
       with no difference found.
   * - ``above_last[1]`` stuck at 1 (``wcb_merge``)
     - Not caught. Slot 1 wins every pick it requests and sends the round
       robin back to slot 2, so a waiting close can be passed again by
       lines it has already waited for. Each of these closes belongs to a
       different line, because a line closes once, so the only effect at
       the ports is the total wait of 94 cycles. Going past it needs more
       than 94 cycles of closes ahead of one line, with slot 1 closing
       again in every sweep. The closes run, with every core keeping two
       stores queued, measured at most 42 cycles (seeds 1 to 5) against 26
       on the design. We have no traffic that gets near 94, and the ports
       give no control over which line takes slot 1.
   * - ``fetch_turn_q`` alternation stuck
     - Performance only. On equal occupancy without a hit the DMA queue
       always gets the close-order read. Every run compared (all but order
       with seed 2) ends in the same cycle as on the design, and
       ``release_gbps`` stays at 34.13. One read per cycle is more than the two ports use together, since a line is at
       least one beat and one beat leaves per cycle, so a lost read never
       leaves both heads empty. The specification bounds the release rate
       of both ports together, not a share between the pools.

Coverage
--------

The sign-off coverage check (``signoff run signoff/wcb.toml --only
coverage``) builds the bench with Verilator line and branch coverage and
runs the eleven runs above. It counts 1,031 lines and 460 branches of the RTL,
each module once however many instances it has, and needs 90% of each.

Before the case below was added, the runs reached every line and 452 of the
454 branches (99.6%). Both missing arms belong to one case: a DMA line that
opens and closes in the same merge cycle, because the store that opens it
brings the responses owed by its ID to eight. The axi run now reaches it on
DMA ID 4. With the ring egress held, one burst fills a line with two full
beats and ends in an empty third beat, and five single-beat bursts with no
strobe follow. Two more bursts are then accepted in consecutive cycles, an
empty one that brings the ID to the response limit and one that writes a
single store to a fresh line. No B may leave while the ring egress is held,
and all eight must be OKAY, in AW order and after the ring has taken both
lines, once it is freed.

With this case the runs reach 1,015 of 1,015 lines and 454 of 454 branches,
so the sign-off configuration needs no ``[[coverage.exclude]]`` entry. The
coverage check took 80 s on four cores, about 60 s of it for the
instrumented build, and the case adds 139 cycles to the axi run.

While the only buffered lines of its ID are closed, the response of an
empty last beat follows the latest of those lines, or the ID's next line if
that line opens first (interface specification, section Sources and lines).
The axi run checks the first for a single empty burst behind a closed line.
A response handed to the ID's next line counts toward that line's eight
bursts, so the line closes in its merge cycle when it reaches eight. The
model accepts the close, because it accepts every early close.

Open points
-----------

- The specification does not say in which cycle a released line's slot is
  freed. The model takes a line whose last beat is accepted in the match
  cycle as free to be part of the hit or not, and a line whose last beat
  comes later as part of it.
- A miss can leave after s+4 when older hit responses take the cycles from
  s+3 on. The specification states both the s+4 bound and the older-first
  rule, and the model applies the rule as written above.
- After ``rst_n`` alone with ``QUIESCE`` set, the ``clk`` domain runs with
  its reset values until the configuration arrives again. The specification
  does not say whether the ports may accept in that window, so the resets
  run checks the ports only once ``CFG_PENDING`` has cleared.
- The pool size is not fixed by the specification (``LINE_SLOTS`` from 48
  to 64), so the fences run first measures how many one-store lines are
  accepted with the AXI master stalled, and fills the pool with two fewer.
  The snoops and apb runs measure full core lines the same way and use the
  count as it is. It reads 25 with ``LINE_SLOTS`` 48, one more than the
  pool, because the ingress buffer holds one more line's stores.
- The specification gives no cycle for an idle close. We take the close as
  ``IDLE_TIME`` cycles after the last merge, with the close-to-first-beat
  bound of 5 after it, and allow 16 in the idle close of every slot.
- The closes run takes a DMA line's merges as two cycles after each W
  beat's acceptance (latency table). Its close is due ``IDLE_TIME`` cycles
  after the first merge that no merge follows within ``IDLE_TIME`` cycles
  (a later store joins the line or opens a new one, and the due close
  stays), or at the merge of a store to another line if earlier, and a
  snoop hit's close is due in the match cycle. The first beat may come 94
  cycles (the stated wait behind other closes) plus 5 (close to first beat)
  after the due close. With every egress port ready a DMA line is behind
  another one only while that one leaves, so a ring beat accepted at or
  before that bound gives 5 more cycles from that beat. Under the sustained
  ring traffic a W beat can merge later than two cycles after acceptance,
  so a snoop accepted two cycles after it may miss; a line opened after the
  match is never part of the hit, the run then times the line by its idle
  close, and it requires at least one hit.
- In the high-slot rounds of the closes run, a merge takes the
  ``IDLE_TIME`` written last before it. A merge between the start of the
  write of 4000 and the completion of the write of 2 is taken as under
  4000, and no DMA beat is sent while either write is in flight. The bound
  assumes every egress port ready, so a DMA line whose close is due while
  ``ring_out_ready`` is held, or within 94 + 5 cycles before the hold,
  is counted but not timed. These are the first lines of each round, which
  close when their ID opens its second line.
- "Sent at once" for the B of a burst whose last beat has no strobe has no
  number in the specification. The axi run allows 8 cycles from the beat.
- No run checks that such a B follows the ID's next line when that line
  opens first. In the axi run, the bursts sent with nothing of the ID
  buffered have no further beat of the ID before the B is due. The case at
  the 8-burst limit opens the ID's next line in the cycle after such a beat
  while the ID's closed line is held at the ring egress, but it checks only
  that no B comes while the egress is held and that all eight come after,
  not which line each B followed. The model requires only that the B comes
  after the line that held the ID's last store has left, so in random
  traffic it checks neither that the B is sent at once nor that it waits
  for the next line.
- The hit priority allowance of 5 cycles after the snoop follows from the
  match in s+1 and at most 4 cycles from a choice at the release read
  port to the port (a line closed in t is chosen no earlier than t+1 and
  presented by t+5). The runs measured 4 (ring egress) and 5 (AXI
  master).
- The specification gives the release throughput of both ports together,
  not a share between the pools, so the alternation of the release read
  port between the pools has no check.
- The model does not require an idle, snoop or flush close in an exact
  cycle, so a line that closes early is not caught by the model itself.
  The apb run checks that three partial stores to one line with
  ``IDLE_TIME`` 0 leave as one line, and the idle close is timed for lone
  stores in the apb, resets and crossings runs. Random traffic has no such
  check.
