bench-mutants: bench misses and mutant survivors
================================================

bench-1
-------

On commit ae4a485, 12 of the 14 bench items passed. The two misses::

    ERROR cycle 3301: ring egress gave 34.04 GB/s with m_axi_wready low (limit 34.1)
    ERROR cycle 1985: 246 stores and DMA beats merged in the 260 cycles after the AXI master stalled with the MMIO pool filling

Both had one cause in the merge stage. Every idle-timeout close took a
whole merge cycle. When the MMIO pool filled, the open core lines behind
the blocked ring store all reached their idle time within a few cycles,
and each close took a cycle from the DMA stream. In the workload run that
emptied the DMA W skid once, which cost one ring beat in the measured
window. The fix lets a close share the merge cycle of a store whose source
has no open line, since such a store writes nothing to the close-order
list (commit 1861ebd). bench-2 then passed 14 of 14, with merge and release
at 34.13 GB/s.

Mutants
-------

mutants-1 caught 23 of 30 drawn mutants over all modules (bar 26). The
survivors sat in single line slots (a CAM entry never written, slot 0 of the
hit union, slot 10's line-state bank), in the idle deadline of one slot, in
the per-ID owed credit, and in the release's fetch choice. New checks fill
both pools and snoop every line, test the hit priority at the read port,
place an idle-closing slow writer in every slot of both pools, and cover
bursts whose last beat has no strobe. mutants-2 caught 26 of 30 and 18 of
20 in control logic.

Still surviving, with the reason from the verification plan: the fetch
choice when both queues are equally full (0), slot 10's clock inverted
(10), slot 44's deadline refreshed every cycle (22), the owed credit's reset
and grant (26, 91), and the fetch alternation (106). The checks for bursts
whose last beat has no strobe have not yet been seen to fail on a bad
input.


mutants-3
---------

The six survivors of mutants-2 were read against the RTL and the
interface specification. Two of them change the owed response count of a
DMA ID whose burst ends in a beat with no strobe. The mutated bits belong to
one ID each (the lost reset to ID 7, the kept count after the grant to ID
4), and the axi run sent such bursts only on IDs 0, 3 and 6. The run now
sends them on all eight IDs (commit 4381ff8). Both mutants then fail in the
axi run::

    survivor 26: ERROR cycle 8075: empty last beat behind a closed line: 1 B responses, expected 2
    survivor 91: ERROR cycle 2821: s_axi: B for ID 4 burst at 2c500000b00 in cycle 2820 before the ring accepted the line holding its last beat

These are also the first failures seen from the checks of bursts whose last
beat has no strobe.

The other four have no consequence that the specification bounds. Slot 44's
refresh without ``m_valid`` and slot 10's bank clocked on the falling edge
are equivalent at the ports, and the two fetch choices of the release
change only the cycle of a few beats. The verification plan gives the
reason for each. Two hit priority cases were tried against mutant 0 on a
scratch mutant bench (one-beat core lines with both ports freed, and the
AXI master freed after a snoop while the ring egress ran alone). Both gave
the same cycles as the design and were not kept.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - draw
     - mutants-2
     - mutants-3 (``build/tb_mut/all_ids``)
   * - all modules
     - 26 of 30 (survivors 0, 10, 22, 26)
     - 27 of 30 (survivors 0, 10, 22)
   * - control logic
     - 18 of 20 (survivors 91, 106)
     - 19 of 20 (survivor 106)

The bench passed 14 of 14 items with ``merge_gbps`` and ``release_gbps`` at
34.13, ``close_to_beat_cycles`` 4 and both snoop figures at 3, and coverage
passed 3 of 3. The mutation check ran on four cores in 425 s. Order with
seed 2 was not compared cycle by cycle on the surviving mutants.


mutants-4
---------

A one-line fault outside the default draw passed every run: the reset
assignment of the owed response count removed from ``wcb_merge``, for all
eight DMA IDs at once. Verilator starts the count at zero, and the only case
over ``rst_n`` owed its response to an open line, which keeps the response
with the line and leaves the count at zero, so no run reset a nonzero count.
The axi run now also lets ``rst_n`` fall while ID 6 owes a response behind
its closed line held at the ring egress, then holds the ID's next line and
expects no B until the ring has taken it, and one B after.

The bench was built by the Verilator command of the sign-off bench check
(its ``build.log.cmd``) on a scratch copy of the RTL with that assignment
removed, and the axi run was started as the check starts it. With the
testbench before the new case the run passed; with the new case it
failed::

    ERROR cycle 5863: s_axi: B for ID 6 burst at 2c580000e00 in cycle 5862 before the ring accepted the line holding its last beat
    ERROR cycle 5960: after rst_n with a response owed behind a closed line: 1 B responses for DMA ID 6 while its line was held
    axi: 6549 cycles of clk, 614 of pclk, 2 mismatches
    BENCH FAIL

On the RTL as committed, ``make bench NUM_CORES=8`` (sign-off lock, design,
bench, mutants and coverage) passed 5 of 5 checks in 302 s: bench 15 of 15
items (``merge_gbps`` and ``release_gbps`` 34.13, ``close_to_beat_cycles``
4, both snoop figures 3), coverage 3 of 3 (100% of lines and
branches), and the default draw 26 of 30 and 19 of 20 (survivors 0, 10, 20,
24 and 106). The axi run took 6,549 cycles of ``clk``. This check runs the
bench on the RTL only; the gate-level runs are not part of it.

