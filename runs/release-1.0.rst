release-1.0
===========

The release run: a fresh clone of commit 00d759c with ``build/`` linked to
an empty folder, started at 04:57 on 2026-12-25, and in that clone, one
after the other:

1. ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record``: exit 0 after
   6,773 s. ``signoff run`` gave SIGNOFF PASS at 06:42:38, 28 checks
   passed in ``func`` and ``shift`` at SS, TT and FF, and every own check
   passed. ``--record`` wrote ``runs/signoff.csv``, which came out equal to
   the committed file.
2. ``make views NUM_CORES=12``: exit 0 after 186 s.
3. ``make views-readback NUM_CORES=12``: exit 0 after 269 s.
4. ``signoff run signoff/wcb.toml --release -j 10``: SIGNOFF PASS after 753 s, 29 checks passed, the
   record check among them (not applicable: frozen, antenna, rebuilt,
   levels, faults), with nothing pending.

Commit 00d759c differs from the commit of ``full-r4`` (2841784) in the
hand-off view scripts, the read-back and documents, and not in any input of
a flow stage. The build came out the same as ``full-r4``'s: the final
netlist is byte for byte equal, the GDS differs only in 220 date records
(10,310,947 records compared), every sign-off figure of ``report.json`` is
equal, and every view file but the GDS and SPEF copies is byte for byte
equal to the one built from ``full-r4``'s database with the same scripts.

Stages
------

Wall times from the flow's logs and the run's time stamps.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - stage
     - wall time
     - result
   * - technology set-up, synthesis and scan swap
     - 1.8 min
     - 58,601 cells, 12,556 scan flops
   * - floorplan with the power grid
     - 2.5 min
     -
   * - global placement with chains
     - 11.5 min
     - 16 chains
   * - resizing and detailed placement
     - 4.8 min
     -
   * - clock tree
     - 4.4 min
     -
   * - global route
     - 7.3 min
     - no overflow
   * - detailed route
     - 55.6 min
     - 0 violations, 27.4 GB peak
   * - timing ECO
     - 1.5 min
     - 6 cells to a faster flavour and 2 scan input buffers to a slower
       one; setup -12.8 to +6.0 ps, hold at FF 4.1 to 6.4 ps (flow's
       figures)
   * - fill, final report, GDS
     - 4.5 min
     -
   * - sign-off
     - 11.5 min
     - SIGNOFF PASS
   * - own checks
     - 7.3 min
     - all pass
   * - views
     - 3.1 min
     - every view
   * - read-back
     - 4.5 min
     - abstract and three models read; setup and hold equal the block's
   * - sign-off with the release bars
     - 12.6 min
     - SIGNOFF PASS, 29 checks

Sign-off figures
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - figure
     - value
   * - setup, worst over modes and corners
     - +6.0 ps at SS in ``func``, ``u_ring_ingress.skid_count[1]_reg`` to
       ``u_merge.m_table_full[0]_reg``
   * - hold, worst over modes and corners
     - +6.5 ps at FF, ``cfg_idle_time[5]_reg`` to the scan input of
       ``u_merge.g_slot[15].deadline_q[5]_reg``, in both modes
   * - output ports
     - setup at least 197 ps (SS), hold at least 49 ps (FF)
   * - static IR drop
     - ``VSS`` 1.35% (9.48 mV), ``VDD`` 1.41% (9.89 mV)
   * - power at the workload
     - 47.46 mW, of it 15.05 mW for the ten macros at 1.5 mW each and
       10.03 mW in the clock network
   * - slew
     - worst 314.4 ps at FF (``_090364_/B``) and 312.4 ps at SS
       (``_063094_/A``), against 320 ps
   * - routing
     - 0 violations, 436,638 um, 698,024 vias, nothing above M7
   * - DRC
     - 0 violations on 50 of 247 windows (sign-off's draw)
   * - cells
     - 61,837 placed, 9,585 um2, 10 macros
   * - bench
     - merge and release 34.13 GB/s, close to first beat 4 cycles, snoop
       miss 3 and hit 3 cycles, all ten runs pass
   * - mutants and coverage
     - 27 of 30 and 19 of 20; 100% of lines and branches

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - clock (``scripts/check_clock.tcl``)
     - ``clk`` insertion 278.7, 214.6 and 180.1 ps at SS, TT and FF,
       skew 55.3, 42.5 and 35.7 ps, port registers within 13.8 ps of the
       mean; ``pclk`` 108.0, 82.2 and 68.6 ps, skew at most 10.2 ps
   * - cells (``scripts/check_cells.tcl``)
     - SLVT 4,833 of 61,837 cells (7.82%); ten ``fakeregfile_64x64`` and
       no ``fakeregfile_128x64`` in the database and the netlist
   * - layout (``scripts/check_layout.tcl``)
     - 1.4996:1, pin sides, ring order of 744 pins
   * - scan shift (``scripts/scan_shift.sh``)
     - 16 chains of the final netlist shifted
   * - four-state (``scripts/four_state.sh``)
     - no unknown control output after reset, RTL and final netlist

Views and read-back
-------------------

``make views`` wrote into ``build/views``: ``wcb.gds`` (92.5 MB),
``wcb.lef`` (263 kB), ``wcb.v`` and ``wcb_pg.v``, ``wcb_slow.lib``,
``wcb_typical.lib`` and ``wcb_fast.lib`` (1.27 MB each, one session a
corner), ``wcb.spef`` (111.5 MB) with a link for each corner,
``wcb_func.sdc`` and ``wcb_shift.sdc``, and ``technology/setup_platform.sh``
with ``technology/macro_derate.tcl``.

``make views-readback`` made a kit copy with the shipped set-up script
("platform copy ready ... without fakeregfile_128x64"), read the abstract
("macro wcb 185.436 x 123.660 um, 1591 signal pins, 2 supply pins (VDD
VSS)"), and read each model under a generated top and the block's own
netlist and SPEF at every port. ``build/views/readback/compare.txt``::

    slow:
    ports compared: 1586, with setup and hold: 791, with clock to output: 743, without any arc on both sides: 52
    setup and hold: largest difference 0.0 ps (tolerance 0.5 ps)
    latest clock to output, model minus block: from -8.1 ps (s_axi_bvalid) to -0.4 ps (ring_out_strb[20])
    earliest clock to output, model minus block: from +7.3 ps (apb_prdata[1]) to +21.3 ps (ring_snp_ready)
    fast:
    ports compared: 1586, with setup and hold: 791, with clock to output: 743, without any arc on both sides: 52
    setup and hold: largest difference 0.0 ps (tolerance 0.5 ps)
    latest clock to output, model minus block: from -10.7 ps (m_axi_wvalid) to -0.4 ps (ring_out_data[250])
    earliest clock to output, model minus block: from -2.1 ps (ring_out_dma_id[1]) to +12.2 ps (ring_snp_ready)
    typical:
    ports compared: 1586, with setup and hold: 791, with clock to output: 743, without any arc on both sides: 52
    setup and hold: largest difference 0.0 ps (tolerance 0.5 ps)
    latest clock to output, model minus block: from -9.3 ps (m_axi_wvalid) to -0.4 ps (ring_out_data[250])
    earliest clock to output, model minus block: from +2.0 ps (ring_out_dma_id[1]) to +15.6 ps (ring_snp_ready)

The reasons for the differences of clock to output, and the tables of a
few ports of each interface, are in the integration notes (section
Read-back). The timing models were first written with the SDC's 10 fF
output load in place, which ``write_timing_model`` counted into every clock
to output table; on ``full-r4``'s database that raised the SS model's
tables by 14.9 to 33.6 ps against a model written without it. The views of
this run are written without it.

DRC windows beyond sign-off's draw
----------------------------------

Sign-off's drc check ran again on this run's GDS as ``signoff run
signoff/wcb.toml --only drc --seed N -j 2`` for N from 1 to 14, each with an
``--out`` of its own, seven side by side, 13.5 to 14.6 minutes each. Every
draw passed with 0 violations; each also noted 51,743 to 54,170 markers in
15 to 17 rules that stock blocks break too, which the check does not judge.
``scripts/drc_windows.py`` places each draw's windows on the die's 19 by 13
grid and counts them together::

    release run, sign-off draw: 50 files, 50 windows, 50 new, 50 of 247 so far
    --seed 1: 50 files, 50 windows, 35 new, 85 of 247 so far
    --seed 2: 50 files, 50 windows, 28 new, 113 of 247 so far
    --seed 3: 50 files, 50 windows, 23 new, 136 of 247 so far
    --seed 4: 50 files, 50 windows, 17 new, 153 of 247 so far
    --seed 5: 50 files, 50 windows, 10 new, 163 of 247 so far
    --seed 6: 50 files, 50 windows, 10 new, 173 of 247 so far
    --seed 7: 50 files, 50 windows, 5 new, 178 of 247 so far
    --seed 8: 50 files, 50 windows, 3 new, 181 of 247 so far
    --seed 9: 50 files, 50 windows, 6 new, 187 of 247 so far
    --seed 10: 50 files, 50 windows, 2 new, 189 of 247 so far
    --seed 11: 50 files, 50 windows, 4 new, 193 of 247 so far
    --seed 12: 50 files, 50 windows, 2 new, 195 of 247 so far
    --seed 13: 50 files, 50 windows, 3 new, 198 of 247 so far
    --seed 14: 50 files, 50 windows, 2 new, 200 of 247 so far
    union: 200 of 247 windows

Sign-off's own draw and the fourteen more covered 200 of the 247 windows.
The draws repeat windows often, and the last seven added 22. Of the 47
windows that no draw took, 36 lie in the four southern rows, which hold the
macro row and its channels, and 11 elsewhere, most of them next to the
west, east or north edge.
These runs are a review of more windows, not sign-off, and the deck was not
run on those 47.

Review of the integration notes
-------------------------------

A review session read the integration notes against the views, the
sign-off report and the clock check of this run, and the interface
specification, without editing anything. It confirmed the die, the pins by
edge, layer and track, the north order, the 60 feed points, power and
drop, the 24 clock figures and every cell of the read-back tables. Its
findings and what followed:

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - severity
     - finding
     - now
   * - high
     - The drain procedure reopened the ports by clearing ``QUIESCE``,
       while the notes' own known limit has them accept traffic for a few
       cycles after ``rst_n`` rises.
     - Steps 4 and 5 wait for ``STATUS.CFG_PENDING`` and say when the ring
       stop and the bridge may present traffic. The specification gap
       stays open.
   * - medium
     - The models do carry setup arcs for ``rst_n`` and ``presetn``.
     - Described, with how a top bounds the resets.
   * - medium
     - The top ``VDD`` feed row does not fit three squares 6 um apart, and
       a regular bump array adds a ``VDD`` column with no strap under it.
     - Both stated in the supply interface.
   * - medium
     - The placement rules for two instances were not combined.
     - Origins differ by multiples of 43.2 um and 216 um.
   * - medium
     - The models' clock tree paths and clock pin loads were not given.
     - Table under Timing models, with the offset against the mean
       arrival.
   * - medium
     - The GDS holds ten empty register-file cells; ``pclk`` must run
       during ``rst_n``; no slew, load or halo limits.
     - Stated under Known limits and Resets.
   * - low
     - 347 unannotated drivers in the read-back logs; the power corner;
       wording of the pin order and of the abstract's blockage; a stale
       power comment in the sign-off configuration.
     - The drivers were listed (all without a load) and the rest
       corrected.

Pictures
--------

``release-1.0_routing.png`` and ``release-1.0_congestion.png`` are the
final database's pictures (``make final-images``, ``flow/save_layout.tcl``),
scaled down with ImageMagick. The drop maps that ``scripts/ir_map.py`` draws
from this run's voltage files are byte for byte equal to
``full-r4_vss_drop.png`` and ``full-r4_vdd_drop.png``, so they were not
committed again.

Not checked
-----------

Sign-off's DRC deck judged 50 of the die's 247 windows; the other draws
above cover 200 together, and 47 windows were not checked by the deck. The
register-file macros are black boxes with a typical-only view, so their
timing, power and drop are estimates. No chip top has read the views.
