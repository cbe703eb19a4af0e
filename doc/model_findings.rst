Protocol model findings
=======================

The merge and release protocol of Bali-WCB was checked with two Murphi
models before its RTL was written. Both are run by rumur, whose C output is
compiled with ``-O2 -mcx16`` and run on 4 threads. The message model
(``model/murphi/wcb_protocol.m``) treats each unit as an actor that
exchanges messages: cores, DMA IDs, the merge stage, both pools, the release
queues, the AXI master and its device, the ring egress, the snoop and
acknowledge tracker and APB quiesce. The pipeline model
(``model/murphi/wcb_pipeline.m``) advances the merge and release pipeline one
clock cycle per rule, with every table and register named in the Bali-WCB
architecture, sections Sources, lines and pools, and Units and pipeline.
Idle fields (free slots, empty queue entries, a fence flag with no fence
armed) are undefined so that equal states compare equal.

Running
-------

``model/murphi/run.sh`` (called by ``make model``) builds every run in
``build/model/``, then builds the broken variants, each of which must fail
with its expected message. It exits non-zero when a model finds an error,
fails to translate or compile, or goes past 300 s for all runs of one model
together, and when a broken variant does not fail as expected. It needs the
Debian packages ``rumur`` and ``gcc``. The last full run took 8 minutes of wall
time, compiles and broken variants included.

What the models check
---------------------

- Ownership: each slot is free or owned by exactly one source, the open-line
  table agrees with the slot table, each source has at most one open line,
  every closed line is queued exactly once, and the free, unreleased and
  outstanding counts match the slots.
- Data: when the block is idle (message model) or drained (pipeline model),
  memory holds for every byte group the last write in the required order. A
  write is ordered after another when it comes later from the same source,
  or when its source had seen the other write complete (fence done for a
  core store, B for a DMA write) before the write was accepted. This
  includes the cross-ID case: ID 0 writes, gets its B, then ID 1 writes the
  same bytes, and ID 1's data must remain.
- Order: every line that leaves holds only writes newer than the source's
  previous line. A fence completes only when every earlier store of its core
  has reached the device and returned B. A DMA B is returned only after its
  write has been accepted by the ring egress. A snoop is answered only after
  every write that was in a hit line at match time has left (pipeline model).
- Messages: a message that a state does not expect stops the run, for
  example an acknowledge with no fence waiting, a fence flit with no armed
  fence, a B with nothing outstanding, a close of a line that is not open, a
  free of a slot that is not being released, or an allocation from an empty
  pool.
- Progress: every rule except the end rule spends an environment budget or
  moves an item forward, so the state graph has no cycle other than
  self-loops and the end toggle. Every path therefore ends in a state that no
  rule changes, and the stuttering check rejects each such state that is not
  an end state (every fence done, every snoop answered, every B returned,
  every accepted store merged and every closed line gone, or idle after
  quiesce). Under a fair environment this is "every fence completes, every
  snoop is answered, every B is returned". A rumur liveness property (from
  every state the block can drain) is checked as well, but only in the runs
  marked "live", because the verifier's liveness pass is single-threaded.

Sizes and results
-----------------

The message model has 2 cores, 2 DMA IDs, 2 line addresses of two halves, 3
slots per pool, a limit of 1 AXI write without B per core, one line per
egress queue and one pending hit snoop. Each run starts from four states:
idle timeout on or off, quiesce allowed or not.

The pipeline model has core 0 and DMA ID 0, 2 line addresses, 2 slots per
pool, a B limit of 1, four-entry output queues on both egress ports, a port
register and three-entry skid on the ring, a two-entry AXI skid and one
pending hit snoop.

=================== ========================================================== ========== ======
run                 traffic                                                    states     time
=================== ========================================================== ========== ======
protocol_cores      4 stores or fences (at most 3 per core), 1 snoop           2,687,821  79 s
protocol_dma        2 bursts of 1 or 2 beats (at most 2 per ID), 1 snoop, live   114,458  26 s
protocol_mixed      2 core operations, 1 burst, 2 snoops                       2,055,820  54 s
protocol_cores_live 3 stores or fences, 1 snoop, live                            182,654  22 s
pipeline_core       4 core stores or fences, 1 snoop                             851,802  30 s
pipeline_dma        4 single-beat DMA writes, 1 snoop                            698,847  24 s
pipeline_mixed1     2 core operations, 1 DMA write, 1 snoop                      692,229  24 s
pipeline_mixed2     1 core operation, 2 DMA writes, 1 snoop                      698,471  24 s
pipeline_live       2 core operations, 1 DMA write, live                         122,977  26 s
=================== ========================================================== ========== ======

The message model used 181 s and the pipeline model 128 s of their 300 s,
with 4 threads on the shared machine, so times vary by some seconds.
Every run passed. Two line slots per pool for two sources is below the
legal size and deadlocks, as the broken variants below show.

Decisions the specification must state
--------------------------------------

- Pool size. A store that misses waits for a free slot with its source's
  open line still open, because that close is part of the store's own merge
  action. Each pool must therefore hold more slots than the sources that
  share it. At ``LINE_SLOTS`` 48 to 64 a pool holds 24 to 32 slots against
  16 cores or 8 DMA IDs.
- Close requests. A snoop, timeout or flush close for a line that is no
  longer open is dropped, so each line is queued once. When a fence and a
  snoop hit meet on one line, whichever reaches the merge stage first closes
  it. The snoop response then waits for the line's last beat, and the fence
  for that beat and its B.
- Merge arbiter. Closes go first, then ring and AXI stores in round robin.
  Close requests are picked round robin over the slots of both pools (the
  lowest requesting slot above the last one picked, else the lowest), so a
  close by idle time, a snoop or a flush waits behind at most one close of
  each other line, whatever its pool.
- Release. One beat read per cycle serves both pools. A pool with a pending
  snoop hit goes first, otherwise round robin. One close-order read per
  cycle, MMIO queue first. A core's write counts as outstanding from the
  MMIO head read until its B, and the head is held while the core is at the
  limit.
- Line shape. A core line leaves as one burst of its written halves. A DMA
  line leaves as two beats with zero strobes on an unwritten half. Neither
  writes an unwritten half.
- Snoop match. A line allocated in the match cycle is not in the hit vector,
  and its write is ordered after the snoop. A line whose last beat is
  accepted in the match cycle is freed in the next cycle, so it is still in
  the hit vector and the snoop is answered as a hit, at most 4 cycles after
  that beat.
- Snoop responses leave when their hit set is empty, and a miss leaves at
  fixed latency, so responses can leave out of tag order. The models hold one
  pending hit snoop and do not check this order.
- Acknowledge. An acknowledge is taken from the cycle after the fence is
  accepted. One for a core with no armed fence, or for a fence whose flag is
  already set, is ignored and counted.
- Stray B. A B for a core with nothing outstanding is ignored and counted. A
  stray B while the core has writes outstanding cannot be told apart and
  would be taken as real, so the count is only safe because ``rst_n`` resets
  the fabric bridge too.
- DMA B. Responses of one ID leave in AW order, which the per-ID release
  order gives. A DMA line that owes a B closes after a nonzero idle time with
  the APB timeout at 0, and the specification must give that time.
- Ready decode. ``ring_in_ready[N]`` is high in the next cycle only when no
  fence of N was accepted in this cycle, no fence of N stays armed, and the
  port register and skid have room for one more flit.
- Quiesce. Snoops are still served during quiesce and after idle. The flush
  also closes lines opened by W beats that arrive during quiesce. Idle needs
  an empty ingress, every accepted AW complete with its B, every slot free,
  every AXI master B returned, no armed fence and no snoop pending.

Counterexamples and bench cases
-------------------------------

Each broken variant in ``run.sh`` breaks one rule, and its trace is written
to ``build/model/``. Cycle numbers below come from the pipeline traces,
where a flit at the pins in cycle 0 is in the port register in cycle 1, is
looked up in cycle 2 and merges in cycle 3. A close in cycle t gives the
first beat at the port in cycle t+4. Each case is a testbench case.

======================================= ===================================== ================================================ =====
variant                                 broken rule                           failure                                          steps
======================================= ===================================== ================================================ =====
broken_fence_before_merge               fence done without condition (d)      fence done before an earlier store left          5
broken_fence_before_merge_cycle         same, pipeline model                  fence done before an earlier store left          5
broken_dma_b_at_merge                   DMA B when the last beat merges       B before the write reached the ring              5
broken_dma_b_at_merge_memory            same, without the B-time check        memory does not hold the required last write     17
broken_dma_line_waits_for_timeout       no forced close with timeout 0        deadlock                                         4
broken_pool_of_two                      2 slots per pool for 2 cores          deadlock                                         7
broken_hit_vector_keeps_free            no removal of match-cycle frees       hit vector holds a free slot                     10
broken_free_count_without_merge         lookup ignores the merge allocation   allocation from an empty pool                    7
======================================= ===================================== ================================================ =====

1. Fence passes its own store. Core 3 stores 32 bytes to line A in cycle 0
   and sends a fence in cycle 1. The acknowledge arrives in cycle 2, the
   first legal cycle, and the device returns B 20 cycles after the write.
   Without condition (d) the fence completes in cycle 3, in which the store
   merges and is not yet counted as a line. Check that ``ring_in_ready[3]``
   is low from cycle 2 until after that B. A second form holds the store in
   the skid with the MMIO pool full (``m_axi_awready`` low) and sends the
   acknowledge at once.
2. DMA B before the line leaves. ID 1 writes 32 bytes to line A with AWLEN
   0 while ``ring_out_ready`` is low for 50 cycles. Check that
   ``s_axi_bvalid`` stays low until the ring egress has accepted both beats
   of line A. The memory form: ID 0 writes bytes X of line A and gets its
   B, then ID 1 writes the same bytes, and the lines are closed by quiesce.
   The ring memory model must end with ID 1's data. With the B given at
   merge, ID 0's older line can leave last and win.
3. DMA line with the timeout off. APB idle timeout 0, then one 32-byte
   write from ID 2 and no other traffic. Check that ``s_axi_b`` arrives
   within the forced idle time plus the release path. Without the forced
   close it never does.
4. Pool smaller than its sources. In the model, core 1 stores to line B,
   core 0 stores to line B and then to line A, and a snoop of line A misses.
   Core 0's store to A waits for a slot, and with the idle timeout at 0 no
   open line ever closes, so the block stops. At full size the bench sets the
   idle timeout to 0, gives all 16 cores an open line, fills the rest of the
   MMIO pool with closed lines while ``m_axi_awready`` is low, sends one more
   store to a new line from each core, and then raises ``m_axi_awready``.
   Everything must drain.
5. Snoop matched in the last-beat cycle. Core 0 stores to line A in cycle 0
   and to line B in cycle 1, which closes A in cycle 4. A's single beat is
   on ``m_axi_w`` from cycle 8 with ``m_axi_wready`` low. A snoop of line A
   is accepted in cycle 8, and ``m_axi_wready`` is high in cycle 9, its match
   cycle. Line A is still in the hit vector in that cycle, so the snoop is
   answered as a hit at most 4 cycles after the last beat, and a later line
   in that slot must not hold it. The same case runs on the ring egress
   with a DMA line, with ``ring_out_ready`` high only in the match cycle of
   the second beat.
6. Free count without the allocation in flight. In the model, core 0 stores
   to lines A, B and A in cycles 0, 1 and 2 into a pool of 2 slots. The
   third lookup, in cycle 4, must see no free slot once the merge stage's
   allocation of cycle 4 is counted. At full size the bench holds
   ``m_axi_awready`` low until the MMIO pool has one free slot, then core 5
   stores to three new lines in consecutive cycles while DMA writes stream.
   The third store must wait, the scoreboard must see each line with its own
   data, and the DMA merge rate must not drop.

What the models leave out
-------------------------

- Both: partial strobes (each store writes a whole half with every strobe
  set), bursts longer than two beats, a B limit of 15 (the models use 1),
  more than one pending hit snoop, resets of either domain, the APB flush bit
  and the end of quiesce.
- Message model: cycle timing. Core and DMA traffic at full budget are run
  apart, and the mixed run has only 2 core operations and 1 burst. A stray B
  is only sent with nothing outstanding.
- Pipeline model: one core and one DMA ID, so no two sources share a pool,
  and single-beat DMA bursts. The AXI master takes AW with the first W beat.
  The idle timeout is a free input (any idle time), so the disabled timeout
  is covered only by the message model. Snoops come one at a time, so
  neither a response-port collision nor ``ring_snp_ready`` back-pressure
  occurs. The lookup bypass has no broken variant and is covered only by the
  ownership checks.
