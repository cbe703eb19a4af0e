Runs
====

Every run of the flow and of the sign-off that decided something, newest
last. Setup figures are at the slow corner (SS, 0.63 V, 100 C) with 5%
derates, the 10% macro derate and 28 ps uncertainty. Up to ``full-r1`` they
are the flow's, with placement parasitics; ``full-r2``'s are sign-off's,
with extracted parasitics, over both modes and all corners.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 10 12 12 12 8 10

   * - run
     - RTL
     - stage
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - cells
   * - ``synth-s64``
     - 208a21e, 64 slots
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 63,705
   * - ``place-r2``
     - 208a21e, 64 slots
     - 3_3 global placement
     - -435.2
     - -1,804.7
     - not read
     - not read
     - n/a
     - 61,798 placed
   * - ``place-r4``
     - partly restructured, 48 slots
     - 3_3 global placement
     - -298.3
     - -336.6
     - not read
     - not read
     - n/a
     - 54,150 placed
   * - ``place-r6``
     - 1861ebd, 48 slots
     - 3_3 global placement
     - +3.8
     - 0
     - +10.8 (ideal clocks)
     - 0.7 to 0.8% of tiles (placer's estimate)
     - n/a
     - 58,611 synthesized, 56,771 placed

   * - ``cts-trial1``
     - 1861ebd, 48 slots
     - 4_1 clock tree, stopped
     - -57.7
     - -89.3
     - -383 (SDC not read again)
     - not reached
     - n/a
     - stopped at 12,576 hold buffers
   * - ``cts-trial2``
     - 1861ebd, 48 slots
     - 4_1 tree only, five trials
     - n/a
     - n/a
     - n/a
     - not reached
     - n/a
     - insertion 358 ps, skew 59 ps (trial g)
   * - ``full-r1``
     - 1861ebd, 48 slots
     - 5_1 global route
     - -7.1 (one corner a session, after the tree)
     - -0.02
     - -10.8 at FF (62 scan input paths)
     - 0
     - not reached
     - 63,610 after the tree
   * - ``cts-trial3``
     - 1861ebd, 48 slots
     - 4_1 tree only, six trials on ``full-r1``'s placement
     - n/a
     - n/a
     - n/a
     - not reached
     - n/a
     - insertion 402 ps (flow) to 324 ps (trial m), skew 81 to 46 ps
   * - ``full-r2``
     - 1861ebd, 48 slots
     - GDS and sign-off, SIGNOFF OPEN (IR drop)
     - +5.8
     - 0
     - +2.5 at FF
     - 0
     - 0 in the router; deck passes on 50 of 247 windows
     - 61,715 counted, 9,571 um2
   * - ``full-r3``
     - 1861ebd, 48 slots
     - clean checkout to sign-off, SIGNOFF FAIL (slew on one net); IR drop
       1.35% and 1.41%
     - +6.2
     - 0
     - +3.6 at FF
     - 0
     - 0 in the router; deck passes on 50 of 247 windows
     - 61,816 counted, 9,580 um2
   * - ``full-r4``
     - 1861ebd, 48 slots
     - clean checkout to sign-off, SIGNOFF PASS, every own check passes
     - +6.0
     - 0
     - +6.5 at FF
     - 0
     - 0 in the router; deck passes on 50 of 247 windows
     - 61,837 counted, 9,585 um2
   * - ``release-1.0``
     - 1861ebd, 48 slots
     - clean checkout of 00d759c: ``make signoff``, views, read-back and
       ``signoff run --release``, SIGNOFF PASS; the same build as
       ``full-r4``
     - +6.0
     - 0
     - +6.5 at FF
     - 0
     - 0 in the router; deck passes on 50 of 247 windows (200 together with
       fourteen more draws, all 0)
     - 61,837 counted, 9,585 um2
   * - ``eco1``
     - release 1.0 with ``eco/eco1/rtl.patch``
     - functional ECO on release 1.0's final database, GDS; sign-off fails
       port_buffers only (six ``apb_paddr`` ports without their buffer)
     - +5.0
     - 0
     - +7.0 at FF
     - 0
     - 0 in the router; deck passes on its draw
     - 61,861 counted, 9,589 um2; 74 added, 50 removed, 1,067 nets rerouted
   * - ``eco1``, second database
     - the same, edit with ports from their input buffers
     - the same stage in the development build, GDS; ``signoff run``
       SIGNOFF PASS, own checks pass; no views, no release bars
     - +5.2
     - 0
     - +6.9 at FF
     - 0
     - 0 in the router; deck passes on its draw
     - 61,861 counted, 9,589 um2; 74 added, 50 removed, 1,056 nets rerouted
   * - ``release-1.1``
     - release 1.0 with ``eco/eco1/rtl.patch``
     - clean checkout of 82cc6a2: ``make signoff`` (release 1.0 and the
       ECO), views from the ECO, read-back and ``signoff run --release``,
       SIGNOFF PASS on both configurations; the same ECO database as
       ``eco1``'s second
     - +5.2
     - 0
     - +6.9 at FF
     - 0
     - 0 in the router; deck passes on 50 of 247 windows (213 together
       with thirteen more draws, all 0)
     - 61,861 counted, 9,589 um2; 74 added, 50 removed, 1,056 nets rerouted
   * - ``eco2``
     - release 1.1's, bench with ``eco/eco2/bench.patch``
     - spare-cell ECO on release 1.1's final database in the development
       build, GDS; ``signoff run`` SIGNOFF PASS, own checks pass; no clean
       checkout, views or release bars
     - +5.5
     - 0
     - +6.7 at FF
     - 0
     - 0 in the router; deck passes on its draw
     - 61,861 counted and 780 spares, 9,704 um2; 780 added, 1,133 nets
       rerouted
   * - ``release-2.0``
     - 2555a83, round-robin close pick and release 1.1's reset outcome
     - whole flow from RTL in the development checkout, ``make signoff``
       with ``--record``, views, read-back and ``signoff run --release``;
       SIGNOFF PASS, power and drop at SS
     - +5.1
     - 0
     - +2.9 at FF
     - 0
     - 0 in the router; deck passes on 50 of 247 windows
     - 62,246 counted, 9,641 um2
   * - ``rebuild-1362f44``
     - 1362f44, release 2.0's design files and the testbench with the
       axi run's owed-response reset case
     - whole flow from a fresh clone, ``make signoff``; SIGNOFF PASS,
       recorded and quoted figures equal to release-2.0's
     - +5.1
     - 0
     - +2.9 at FF
     - 0
     - 0 in the router; deck passes on 50 of 247 windows
     - 62,246 counted, 9,641 um2

Power-grid trials, drop estimates on ``full-r2``'s placement and power
(sign-off read 38.0 mV on ``VSS`` and 26.1 mV on ``VDD`` for that run):

.. list-table::
   :header-rows: 1
   :widths: 16 54 15 15

   * - run
     - grid
     - VSS (mV)
     - VDD (mV)
   * - ``grid-trial1`` c1
     - M8, M9 straps of 2 um every 7.2 um per rail
     - 14.50
     - 15.50
   * - ``grid-trial1`` c6
     - c1, M7 every 10.8 um, M5 every 2.7 um
     - 9.98
     - 9.87
   * - ``grid-trial1`` c8
     - c6 on whole tracks (M5 2.688 um, M7 10.752 um), ``flow/pdn.tcl``
     - 9.35
     - 10.90

Sign-off runs with ``--only`` on the RTL:

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - run
     - RTL
     - result
   * - ``bench-1``
     - ae4a485
     - 12 of 14 bench items. Workload ring egress 34.04 GB/s with
       ``m_axi_wready`` low, DR-7 merge rate 246 of 260 cycles.
   * - ``bench-2``
     - 1861ebd
     - 14 of 14. Merge and release 34.13 GB/s, close to first beat 4
       cycles, snoop miss 3, snoop hit 3.
   * - ``mutants-1``
     - 1861ebd, bench 2031bd4
     - 23 of 30 over all modules (bar 26), control logic passed.
   * - ``mutants-2``
     - 1861ebd, bench d423669
     - 26 of 30 over all modules, 18 of 20 in control logic.
   * - ``bench-3``
     - 1861ebd, bench 67d8ea6
     - lock N/A outside the workspace, design, bench 14 of 14, coverage
       100% of lines and branches, mutants 26 of 30 and 18 of 20.
   * - ``mutants-3``
     - 1861ebd, bench 4381ff8
     - bench 14 of 14, coverage passed, mutants 27 of 30 over all modules
       and 19 of 20 in control logic (survivors 0, 10, 22, 106).

Each run that decided something has a record of its own under its name
(synth-s64, place-r2, place-r6, cts-trial1, cts-trial2, full-r1,
cts-trial3, full-r2, bench-mutants, grid-trial1, full-r3, full-r4,
release-1.0, eco1, release-1.1, eco2, release-2.0, rebuild-1362f44), and own-checks lists the
bad inputs on which each own check was seen to fail. ``layout.png`` and
``place_congestion.png`` are from place-r6; ``full-r2_*.png`` are the final
report's pictures of full-r2, scaled down with ImageMagick. The ``wcb``
rows of ``signoff.csv`` held release 1.0's figures (``--record`` of
full-r4, written again unchanged by release-1.0) until release-2.0 wrote
its own.
``full-r4_routing.png``, ``full-r4_congestion.png``,
``release-1.0_routing.png`` and ``release-1.0_congestion.png`` are the final
databases' pictures (``flow/save_layout.tcl``), scaled down with
ImageMagick.
``full-r3_*_drop.png`` and ``full-r4_*_drop.png`` are sign-off's drop
maps of those runs and
``grid-trial1_*.png`` those of the grid trials, drawn by
``scripts/ir_map.py``. ``eco1_cells.png`` and ``eco1_cells_west.png`` show
the ECO's first database with its 74 new cells in green, the whole block
and the group at the west edge (``make eco1-images``, ``flow/eco1_image.tcl``).
The ``wcb_eco1`` rows of ``signoff.csv`` are the figures that ``--record``
wrote for the ECO's database within ``make signoff`` of run
``release-1.1``.
``eco2_spares.png`` shows release 1.2's development database with its 780
spare cells in green (``make eco2-images``, ``flow/eco1_image.tcl``), scaled
down with ImageMagick. The ``wcb_eco2`` rows of ``signoff.csv`` are the
figures that ``--record`` wrote for that database in run ``eco2``.
``release-2.0_routing.png`` and ``release-2.0_congestion.png`` are
release 2.0's final database (``make final-images``), scaled down with
ImageMagick. The ``wcb`` rows of ``signoff.csv`` are the figures that
``--record`` wrote for release 2.0 in run ``release-2.0``.
