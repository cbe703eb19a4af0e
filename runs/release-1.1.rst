release-1.1
===========

The release run of release 1.1: a fresh clone of commit 82cc6a2 with
``build/`` linked to an empty folder, started at 20:09 UTC on 2026-12-25,
and in that clone, one after the other:

1. ``make signoff NUM_CORES=12 SIGNOFF_RECORD=wcb_eco1``: exit 0 after
   11,117 s. It built release 1.0 to GDS, then the ECO on release 1.0's
   final database, and ran ``signoff run`` on both configurations side by
   side, then every own check on both. Both gave SIGNOFF PASS, each with
   29 checks passed. ``--record`` wrote the ``wcb_eco1`` rows of
   ``runs/signoff.csv``.
2. ``make views NUM_CORES=12``, from the ECO's database: exit 0 after
   238 s.
3. ``make views-readback NUM_CORES=12``: exit 0 after 328 s.
4. ``signoff run signoff/wcb_eco1.toml --release -j 10``: SIGNOFF PASS after
   822 s, 30 checks passed, the record check among them (20 of 20 figures
   against the rows that step 1 wrote; not applicable: antenna, rebuilt,
   levels, faults), with nothing pending. Every figure of its
   ``report.json`` but the simulation time equals that of step 1.

No file of the clone was edited and nothing was copied into its build
folder. Other jobs shared the machine during the run (DRC draws and view
builds of the development build, up to 13 more threads for about half an
hour of the release 1.0 detailed route), so the wall times below are not a
measure of the flow alone.

Release 1.0 came out as in run ``release-1.0``: its final netlist is byte
for byte that of the development build, and sign-off's record check passed
all 20 of release 1.0's figures in ``runs/signoff.csv``, setup +6.029 ps
and hold +6.450 ps among them. The ECO's database equals the second ECO
database of run ``eco1``, which the development build had made with 8
threads: the netlist edit, the final netlist and the DEF are byte for byte
equal, the SPEF differs only in its date line, a KLayout comparison of the
two GDS files found no difference, and every sign-off figure of
``report.json`` but the simulation time is equal.

Stages
------

Wall times from the flow's logs and the files' time stamps.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - stage
     - wall time
     - result
   * - release 1.0: technology set-up, synthesis and scan swap
     - 1.7 min
     - 58,601 cells, 12,556 scan flops
   * - floorplan with the power grid
     - 2.2 min
     -
   * - global placement with chains
     - 12.7 min
     - 16 chains
   * - resizing and detailed placement
     - 4.7 min
     -
   * - clock tree
     - 4.8 min
     -
   * - global route
     - 8.3 min
     - no overflow
   * - detailed route
     - 71.2 min
     - 0 violations, 27.1 GB peak
   * - timing ECO, fill, final report, GDS
     - 6.5 min
     -
   * - ECO: patched copy and its synthesis
     - 1.1 min
     - 58,481 cells
   * - ECO: netlist edit
     - 0.4 min
     - 21 changed register inputs, 3 new registers; 74 cells added,
       50 removed; random check 14,835 of 14,835 sinks
   * - ECO: layout
     - 40.0 min
     - 349 scan enable nets and 196 changed nets routed again, detailed
       route 37.3 min with violations 8,191, 1,295, 1,018, 36, 2, 2, 0;
       29.6 GB peak
   * - ECO: final report and GDS
     - 4.2 min
     -
   * - sign-off of both configurations side by side, 6 threads each
     - 21.9 min
     - SIGNOFF PASS on both
   * - own checks of both, four at a time
     - 5.7 min
     - all pass
   * - views
     - 4.0 min
     - every view
   * - read-back
     - 5.5 min
     - abstract and three models read; setup and hold equal the block's
   * - sign-off with the release bars
     - 13.7 min
     - SIGNOFF PASS, 30 checks

Sign-off figures
----------------

The ECO's (``signoff/wcb_eco1.toml``), with release 1.0's from the same run
beside them.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - figure
     - release 1.1
     - release 1.0
   * - setup, worst over modes and corners
     - +5.173 ps at SS in ``func``, ``u_ring_ingress.skid_count[1]_reg``
       to ``u_merge.m_table_full[0]_reg``
     - +6.029 ps, the same path
   * - hold, worst over modes and corners
     - +6.911 ps at FF, ``ring_in_data[230]`` to
       ``u_ring_ingress.port_data_q[230]_reg``, both modes
     - +6.450 ps at FF, ``cfg_idle_time[5]_reg`` to the scan input of
       ``u_merge.g_slot[15].deadline_q[5]_reg``
   * - output ports
     - setup at least 197.1 ps (SS), hold at least 48.7 ps (FF)
     - 197 ps, 49 ps
   * - static IR drop
     - ``VSS`` 1.3537% (9.48 mV), ``VDD`` 1.4111% (9.88 mV)
     - 1.3537%, 1.4127% (9.89 mV)
   * - power at the workload
     - 47.50 mW, 15.05 mW of it in the ten macros and 10.04 mW in the
       clock network
     - 47.46 mW, 15.05 mW, 10.03 mW
   * - slew
     - worst 314.6 ps at FF (``_090364_/B``) and 312.0 ps at SS
       (``_063094_/A``), against 320 ps
     - 314.4 ps, 312.4 ps
   * - routing
     - 0 violations, 437,236 um, 698,012 vias, nothing above M7
     - 0 violations, 436,638 um, 698,024 vias
   * - DRC
     - 0 violations on 50 of 247 windows (sign-off's draw)
     - the same draw, 0 violations
   * - the change (frozen check and goals)
     - 74 cells added, 50 removed, 0 resized, 0 start cells moved,
       1,056 nets rerouted; ports, pins, pin order, outline, placement and
       clock tree of release 1.0 unchanged but for the listed exceptions
     -
   * - equivalence
     - 760 outputs, 12,559 registers and 1,440 macro inputs proved equal to
       the synthesized patched RTL
     - 12,556 registers, against release 1.0's synthesis
   * - cells
     - 61,861 placed, 9,588.7 um2, 10 macros
     - 61,837, 9,585.4 um2
   * - bench
     - merge and release 34.13 GB/s, close to first beat 4 cycles, snoop
       miss 3 and hit 3 cycles, all ten runs pass on the patched RTL
     - the same on release 1.0's RTL
   * - mutants and coverage
     - 27 of 30 and 19 of 20; 100% of lines and branches (patched RTL)
     - 27 of 30 and 19 of 20; 100% and 100%

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - check
     - release 1.1
     - release 1.0
   * - clock (``scripts/check_clock.tcl``)
     - ``clk`` insertion 279.1, 215.1 and 180.6 ps at SS, TT and FF, skew
       55.4, 42.8 and 35.9 ps; ``pclk`` 107.9, 82.1 and 68.5 ps, skew at
       most 9.7 ps
     - 278.7, 214.6, 180.1 ps, skew 55.3, 42.5, 35.7 ps; ``pclk`` 108.0,
       82.2, 68.6 ps, skew at most 10.2 ps
   * - cells (``scripts/check_cells.tcl``)
     - SLVT 4,838 of 61,861 cells (7.82%); ten ``fakeregfile_64x64`` and
       no ``fakeregfile_128x64`` in the database and the netlist
     - SLVT 4,833 of 61,837 (7.82%); the same macros
   * - layout (``scripts/check_layout.tcl``)
     - 1.4996:1, pin sides, ring order of 744 pins
     - the same
   * - scan shift (``scripts/scan_shift.sh``)
     - 16 chains, 12,559 flops of the ECO's final netlist
     - 16 chains, 12,556 flops
   * - four-state (``scripts/four_state.sh``)
     - no unknown control output after reset, patched RTL and ECO netlist
     - the same, release 1.0's RTL and netlist

The extended ``+test=resets`` run (``scripts/eco/bench_run.sh``, the
patched testbench and model) passed on the development build's ECO final
netlist, which is byte for byte this run's::

    BENCH PASS
    BENCH RUN PASS: +test=resets on build/eco1/flow/results/asap7/wcb/base/6_final.v

It fails on release 1.0's RTL and final netlist with 268 mismatches (run
``eco1``).

Views and read-back
-------------------

``make views`` wrote into ``build/views`` from the ECO's database:
``wcb.gds`` (92.5 MB), ``wcb.lef`` (263 kB), ``wcb.v`` and ``wcb_pg.v``,
``wcb_slow.lib``, ``wcb_typical.lib`` and ``wcb_fast.lib`` (1.27 MB each,
one session a corner), ``wcb.spef`` (111.5 MB) with a link for each
corner, ``wcb_func.sdc`` and ``wcb_shift.sdc``, and
``technology/setup_platform.sh`` with ``technology/macro_derate.tcl``.
Every file but the GDS and SPEF copies is byte for byte equal to the view
that the same scripts made from the development build's second ECO
database. The GDS has no difference in a KLayout comparison, and the SPEF
differs in its date line only.

``make views-readback`` made a kit copy with the shipped set-up script
("platform copy ready ... without fakeregfile_128x64"), read the abstract
("macro wcb 185.436 x 123.660 um, 1591 signal pins, 2 supply pins (VDD
VSS)"), and read each model under a generated top and the block's own
netlist and SPEF at every port. ``build/views/readback/compare.txt``::

    slow:
    ports compared: 1586, with setup and hold: 791, with clock to output: 743, without any arc on both sides: 52
    setup and hold: largest difference 0.0 ps (tolerance 0.5 ps)
    latest clock to output, model minus block: from -8.1 ps (s_axi_bvalid) to -0.4 ps (ring_out_data[61])
    earliest clock to output, model minus block: from +7.9 ps (apb_prdata[5]) to +21.3 ps (ring_snp_ready)
    fast:
    ports compared: 1586, with setup and hold: 791, with clock to output: 743, without any arc on both sides: 52
    setup and hold: largest difference 0.0 ps (tolerance 0.5 ps)
    latest clock to output, model minus block: from -10.7 ps (m_axi_wvalid) to -0.4 ps (ring_out_data[76])
    earliest clock to output, model minus block: from -2.1 ps (ring_out_dma_id[1]) to +12.2 ps (ring_snp_ready)
    typical:
    ports compared: 1586, with setup and hold: 791, with clock to output: 743, without any arc on both sides: 52
    setup and hold: largest difference 0.0 ps (tolerance 0.5 ps)
    latest clock to output, model minus block: from -9.0 ps (m_axi_wvalid) to -0.4 ps (ring_snp_rsp_hit)
    earliest clock to output, model minus block: from +1.9 ps (ring_out_dma_id[1]) to +15.6 ps (ring_snp_ready)

The abstract's outline, pins and pin order are release 1.0's (frozen
check). Against release 1.0's views the largest changes are at the APB
ports: setup of ``apb_psel`` is 6.5 ps higher at SS and its hold 4.0 ps
lower, and the clock to output of ``apb_prdata[0]`` is up to 5.2 ps later.
The other figures of the integration notes' read-back tables moved by at
most 2.3 ps. The integration notes (section Hand-off views) give release
1.1's figures.

DRC windows beyond sign-off's draw
----------------------------------

Sign-off's own draw of 50 windows holds 3 of the 15 windows (on the die's
19 by 13 grid) that hold an ECO cell. To choose further draws, ``signoff
run signoff/wcb_eco1.toml --only drc --seed N`` was started for N from 1 to
44 and stopped as soon as the check had cut its 50 windows, which
``scripts/drc_windows.py`` then placed on the grid. These stopped runs gave
no DRC result. Seeds 18, 21 and 9 hold the other 12 ECO windows, and ten
more seeds add the most windows that are still missing.

Each of those 13 draws then ran in full, ``-j 1``, with an ``--out`` of
its own, 26 to 35 minutes each, three of them (6, 33 and 13) on the
development build's ECO GDS, which has no difference from this run's in a
KLayout comparison, and the other ten on this run's GDS. Every draw passed
with 0 violations. Each also noted 51,152 to 54,202 markers in 15 to 17
rules that stock blocks break too, which the check does not judge.
``scripts/drc_windows.py`` counts them together (each folder's name shortened
to its seed)::

    release run, sign-off draw: 50 files, 50 windows, 50 new, 50 of 247 so far
    --seed 18: 50 files, 50 windows, 43 new, 93 of 247 so far
    --seed 21: 50 files, 50 windows, 30 new, 123 of 247 so far
    --seed 9: 50 files, 50 windows, 24 new, 147 of 247 so far
    --seed 6: 50 files, 50 windows, 14 new, 161 of 247 so far
    --seed 33: 50 files, 50 windows, 16 new, 177 of 247 so far
    --seed 13: 50 files, 50 windows, 9 new, 186 of 247 so far
    --seed 22: 50 files, 50 windows, 8 new, 194 of 247 so far
    --seed 32: 50 files, 50 windows, 6 new, 200 of 247 so far
    --seed 3: 50 files, 50 windows, 4 new, 204 of 247 so far
    --seed 20: 50 files, 50 windows, 3 new, 207 of 247 so far
    --seed 7: 50 files, 50 windows, 2 new, 209 of 247 so far
    --seed 11: 50 files, 50 windows, 2 new, 211 of 247 so far
    --seed 26: 50 files, 50 windows, 2 new, 213 of 247 so far
    union: 213 of 247 windows

The deck thus ran on every window with an ECO cell and on 213 of the 247
windows of release 1.1's layout. Of the 34 windows that no draw took, 26
lie in the three southern rows, which hold the macro row, and 8 elsewhere,
five of them at the west edge. None of the 44 seeds that were
cut drew 24 of them, so further draws would add little. These runs are a
review of more windows, not sign-off.

Not checked
-----------

- Sign-off's DRC deck judged 50 of the die's 247 windows in this run. The
  further draws above are a review of more windows, not sign-off, and the
  windows that none of them drew were not checked by the deck.
- The ECO's netlist was simulated with unit-delay cell models, not with
  delays.
- The register-file macros are black boxes with a typical-only view, so
  their timing, power and drop are estimates. No chip top has read the
  views.
