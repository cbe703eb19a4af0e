release-2.0
===========

Release 2.0 is the first run of the whole flow since release 1.0 on a
changed RTL. Close requests were picked lowest slot first, so while core
lines kept timing out, a DMA line (whose slots lie in the upper half) could
wait for its idle, snoop or flush close for as long as the core traffic
lasted. In a testbench case with ``IDLE_TIME`` 2 and core lines closing by
idle time in nearly every cycle, a DMA line's close waited up to 90 cycles,
and one DMA burst's line took a second burst 33 cycles after its last merge
and left with it. The pick is now round robin over the slots (the lowest
requesting slot above the last one picked, else the lowest), and the
interface specification bounds the wait: at most one close of each other
line, 94 cycles. The RTL also takes in release 1.1's reset outcome, which
release 1.1 carried as a patch and a functional ECO, so the sources in
``rtl/``, ``tb/`` and ``model/`` are now the design. Sign-off judges power
and static drop at SS (0.63 V, 100 C), as the locked limits now set.

The run was made in the development checkout with ``build/`` linked to an
empty folder and 12 threads. Synthesis to detailed route ran at commit
482301e, whose stage inputs equal those of commit 2555a83 but for
``flow/eco.tcl``. The timing ECO and every later stage, sign-off with
``--record``, the own checks, the views and the read-back ran on the tree of
2555a83, which holds the testbench that sign-off ran. No file of the build
folder was edited by hand.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - stage
     - wall time
     - result
   * - synthesis and scan swap
     - 2.2 min
     - 58,676 cells (Yosys's count), 12,559 scan flops, 54.00% starting
       utilization of the fixed core
   * - floorplan with the power grid
     - 3.1 min
     -
   * - global placement with chains
     - 13.9 min
     - 16 chains
   * - resizing and detailed placement
     - 5.5 min
     - worst setup +3.9 ps (flow, placement parasitics)
   * - clock tree with setup and hold repair
     - 5.2 min
     - 3,490 hold buffers, setup +1.5 ps (flow)
   * - global route with repair
     - 9.4 min
     - no overflow, setup +0.4 ps (flow), 163 hold buffers, 21 slew
       buffers
   * - detailed route
     - 69.0 min
     - 24,783, 3,214, 2,230, 77, 6, 6 and 0 violations, 27.3 GB peak; a bench run
       and testbench builds shared the machine
   * - timing ECO, fill, final report, GDS
     - 8.6 min
     - 21 swaps to a faster flavour and 3 to a slower one (second ECO,
       below)
   * - sign-off with ``--record``
     - 17.5 min
     - SIGNOFF PASS, 28 checks
   * - own checks, four at a time
     - 7.5 min
     - all pass
   * - views and read-back
     - 5.8 and 8.1 min
     - every view; setup and hold equal at all 791 timed inputs
   * - ``signoff run signoff/wcb.toml --release -j 12``
     - 17.8 min
     - SIGNOFF PASS, 29 checks, the record check 20 of 20 against the
       rows that ``--record`` wrote; every figure of its ``report.json``
       but the simulation time equals that of the ``--record`` run

The first timing ECO stopped at the first path that had no slower flavour
left, the scan enable's tree to ``u_merge.core_line_q[10][11]_reg/SE`` at
-8.2 ps (FF, the flow SDC's own check, which sign-off does not make since
it holds ``scan_en`` constant in both modes). With that path's -8.2 ps as
the floor, the setup swaps were free to take other hold paths down to it,
and sign-off read hold at FF as +2.6 ps on a register to register-file path.
``flow/eco.tcl`` now reports the scan enable's hold on its own
(``5_4_eco_scan_en_hold.rpt``) and leaves it out, and sets a stuck path
aside instead of ending the repair. The second ECO made the same 21 setup
swaps and three hold swaps, and four paths had nothing left to swap: three
scan inputs against the flow's earlier tester edge and
``u_line_buffer.u_data_b1_l1.u_macro/raddr_in[3]``. Sign-off then read hold
at FF as +2.85 ps, on that last path. Only cells of the same footprint were
swapped, so no wire changed.

::

    5_4_eco_before slow setup worst -25.4 ps, total -857.4 ps
    5_4_eco_before fast hold worst -1.2 ps, total -1.2 ps
    5_4_eco_after slow setup worst 5.1 ps, total 0.0 ps
    5_4_eco_after fast hold worst 2.3 ps, total 0.0 ps

Sign-off figures
----------------

Release 1.1's from run ``release-1.1`` beside them. Release 1.1's power and
drop were taken at the typical corner.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - figure
     - release 2.0
     - release 1.1
   * - verdict
     - SIGNOFF PASS, 28 checks, and 29 with the release bars
     - SIGNOFF PASS, 29 checks, and 30 with the release bars
   * - setup, worst over modes and corners
     - +5.143 ps at SS in ``func``, ``_102195_/QN`` to
       ``u_merge.m_table_valid_reg/D``
     - +5.173 ps at SS
   * - hold, worst over modes and corners
     - +2.853 ps at FF, ``read_slot[3]_reg/QN`` to
       ``u_line_buffer.u_data_b1_l1.u_macro/raddr_in[3]``, both modes
     - +6.911 ps at FF, ``ring_in_data[230]`` to its port register
   * - output ports
     - setup at least 151.5 ps (SS), hold at least 50.2 ps (FF)
     - 197.1 ps, 48.7 ps
   * - static IR drop
     - at SS: ``VSS`` 1.2425% (7.83 mV), ``VDD`` 1.7135% (10.80 mV, at
       ``clkbuf_macro_7``)
     - at TT: 1.3537% (9.48 mV), 1.4111% (9.88 mV)
   * - power at the workload
     - 42.66 mW at SS, 0.98 mW of it leakage, 15.05 mW in the macros and
       8.80 mW in the clock network
     - 47.50 mW at TT
   * - slew
     - worst 314.1 ps at FF and 302.6 ps at SS (``_088358_/B``), against
       320 ps
     - 314.6 ps, 312.0 ps
   * - routing
     - 0 violations, 439,541 um, 701,402 vias, nothing above M7
     - 0 violations, 437,236 um
   * - DRC
     - 0 violations on 50 of 247 windows (sign-off's draw)
     - the same draw, 0 violations
   * - equivalence
     - 760 outputs, 12,559 registers and 1,440 macro inputs proved equal
       to the synthesized netlist
     - the same counts, against the patched RTL's synthesis
   * - cells
     - 58,666 synthesized, 52,282 without buffers and ties; 62,246
       placed, 9,641.4 um2
     - 58,481, 52,110; 61,861, 9,588.7 um2
   * - bench
     - eleven runs pass; merge and release 34.13 GB/s, close to first beat
       4 cycles, snoop miss and hit 3 cycles
     - ten runs, the same figures
   * - mutants and coverage
     - 26 of 30 and 19 of 20; 100% of 1,031 lines and 460 branches
     - 27 of 30 and 19 of 20; 100% of lines and branches

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - release 2.0
   * - clock (``scripts/check_clock.tcl``)
     - ``clk`` insertion 277.6, 213.3 and 179.1 ps at SS, TT and FF, skew
       53.0, 39.6 and 32.8 ps; ``pclk`` 104.6, 79.2 and 65.8 ps, skew at
       most 4.2 ps; port registers within 18.9 ps of the mean
   * - cells (``scripts/check_cells.tcl``)
     - SLVT 4,165 of 62,246 cells (6.69%); ten ``fakeregfile_64x64`` and
       no ``fakeregfile_128x64`` in the database and the netlist
   * - layout (``scripts/check_layout.tcl``)
     - 1.4996:1, pin sides, ring order of 744 pins
   * - scan shift (``scripts/scan_shift.sh``)
     - 16 chains, 12,559 flops of the final netlist
   * - four-state (``scripts/four_state.sh``)
     - no unknown control output after reset, RTL and final netlist

The close bound
---------------

The testbench run ``+test=closes`` keeps core lines closing by idle time
in nearly every cycle for 2,400 cycles and times every DMA line's first
beat from its due close, then puts DMA lines in the upper half of the DMA
pool in 32 more rounds. It passes on release 2.0's RTL (worst 26 cycles
against the allowed 94 + 5). On a copy of the RTL with the lowest-slot-first
pick it fails::

    ERROR cycle 1646: closes: DMA ID 3 line 0513000010 merged last in cycle 1544, close due in cycle 1546 (IDLE_TIME 2), no first beat on ring_out by cycle 1645 (due close + 94 + 5)

with 10 late lines, the worst 315 cycles after its due close (seeds 1 to 5
all fail). The rounds in the upper half were added for the mutant that
turns slot 39's compare into ``7 > cand_slot_q``, which the first version
of the run did not catch. On a copy with that change 4 to 8 of the 32
lines are late (seeds 1 to 5). The mutant ``above_last[1]`` stuck at 1
survives, with its reason in the verification plan.

Views and read-back
-------------------

``make views`` wrote every view from the final database, and ``make
views-readback`` read them back. ``build/views/readback/compare.txt``::

    slow:
    ports compared: 1586, with setup and hold: 791, with clock to output: 743, without any arc on both sides: 52
    setup and hold: largest difference 0.0 ps (tolerance 0.5 ps)
    latest clock to output, model minus block: from -7.9 ps (s_axi_bid[0]) to -0.4 ps (ring_snp_rsp_valid)
    earliest clock to output, model minus block: from +5.7 ps (s_axi_bid[0]) to +21.2 ps (ring_snp_ready)
    fast:
    ports compared: 1586, with setup and hold: 791, with clock to output: 743, without any arc on both sides: 52
    setup and hold: largest difference 0.0 ps (tolerance 0.5 ps)
    latest clock to output, model minus block: from -9.6 ps (s_axi_bid[0]) to -0.4 ps (ring_out_data[213])
    earliest clock to output, model minus block: from -2.9 ps (s_axi_bid[0]) to +12.3 ps (ring_snp_ready)
    typical:
    ports compared: 1586, with setup and hold: 791, with clock to output: 743, without any arc on both sides: 52
    setup and hold: largest difference 0.0 ps (tolerance 0.5 ps)
    latest clock to output, model minus block: from -8.5 ps (s_axi_bid[0]) to -0.4 ps (ring_out_data[225])
    earliest clock to output, model minus block: from +0.8 ps (s_axi_bid[0]) to +15.5 ps (ring_snp_ready)

DRC windows beyond sign-off's draw
----------------------------------

The thirteen seeds that covered the most windows of release 1.1's layout
were drawn again on release 2.0's GDS: ``signoff run signoff/wcb.toml
--only drc --seed N -j 1`` with an ``--out`` of its own, eight side by
side and then five, 31 to 36 minutes each. Every draw passed with 0
violations, and each noted 50,867 to 53,604 markers in 15 to 17 rules that
stock blocks break too, which the check does not judge. The draws fall on
other windows than on release 1.1's layout. ``scripts/drc_windows.py``
placed two windows (one in the draws of seed 18 and one of seed 21) by
their most populous via layer, since their via layers had no common extent, and
counts them together::

    build/signoff/wcb_release/drc: 50 files, 50 windows, 50 new, 50 of 247 so far
    build/signoff/drc_seed18/drc: 50 files, 50 windows, 41 new, 91 of 247 so far
    build/signoff/drc_seed21/drc: 50 files, 50 windows, 31 new, 122 of 247 so far
    build/signoff/drc_seed9/drc: 50 files, 50 windows, 23 new, 145 of 247 so far
    build/signoff/drc_seed6/drc: 50 files, 50 windows, 13 new, 158 of 247 so far
    build/signoff/drc_seed33/drc: 50 files, 50 windows, 15 new, 173 of 247 so far
    build/signoff/drc_seed13/drc: 50 files, 50 windows, 7 new, 180 of 247 so far
    build/signoff/drc_seed22/drc: 50 files, 50 windows, 11 new, 191 of 247 so far
    build/signoff/drc_seed32/drc: 50 files, 50 windows, 5 new, 196 of 247 so far
    build/signoff/drc_seed3/drc: 50 files, 50 windows, 3 new, 199 of 247 so far
    build/signoff/drc_seed20/drc: 50 files, 50 windows, 2 new, 201 of 247 so far
    build/signoff/drc_seed7/drc: 50 files, 50 windows, 2 new, 203 of 247 so far
    build/signoff/drc_seed11/drc: 50 files, 50 windows, 2 new, 205 of 247 so far
    build/signoff/drc_seed26/drc: 50 files, 50 windows, 2 new, 207 of 247 so far
    union: 207 of 247 windows

Not checked
-----------

- Hold at FF has 2.85 ps to spare on the register-file address path above,
  which no threshold-voltage swap can lengthen. A hold buffer needs an
  incremental route, which broke nets on this design before (plan, section
  Timing ECO), so none was tried. A top that times the block flat may read
  it a few ps worse.
- The flow's own hold figure on the scan enable's tree reads -8.2 ps at FF
  against a change of ``scan_en`` at the clock edge. The interface
  specification (section Scan) lets the tester change ``scan_en`` only
  with ``clk`` stopped or ten cycles ahead of the edge that must see it,
  and sign-off holds it constant in each mode, so neither times it.
- Sign-off's DRC deck ran on its own draw of 50 of the die's 247 windows.
  The further draws below are a review of more windows, not sign-off, and
  40 windows were drawn by none of them.
- The run was not repeated from a fresh clone. Every stage's inputs are
  committed, and the flow repeats exactly at a pinned thread count
  (runs ``release-1.0`` and ``release-1.1``).
