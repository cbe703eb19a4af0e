full-r2: first full pass to GDS and sign-off
============================================

RTL 1861ebd (48 slots), bench 4381ff8, flow of commit 0b97fbb, clock
check of 379cfe4, macro power view of 5ebd2ad. ``make final`` at ``NUM_CORES=12`` rebuilt the flow from the
clock tree on (synthesis, floorplan and placement were unchanged from
``full-r1`` by their content stamps), then ``signoff run signoff/wcb.toml
--record`` and the own checks of ``make signoff`` ran on the result. The
verdict is SIGNOFF OPEN: 27 checks pass, and static IR drop is open.

.. image:: full-r2_routing.png

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - stage
     - result
   * - clock tree
     - trial m of ``cts-trial3``: SLVT BUFx12, clusters of 20, single-load
       stages removed (``clkbuf_regs_0_clk``, ``delaybuf_3_clk``), 770 leaf
       buffers, 20 macro leaf buffers, 96 ICGx2; repair added 3,278 hold
       buffers at a 10 ps margin
   * - global route
     - no overflow, 24.37% of M2 to M7 used, 550,479 um; repair added 192
       hold buffers and left setup at +0.05 ps (placement estimates)
   * - detailed route
     - 49 minutes, 25.3 GB, violations 23,302 after the first pass, 2,568
       after the second, 0 at the end; 0 antenna violations
   * - timing ECO
     - two cells to a faster flavour for setup (+4.3 to +5.8 ps at SS) and
       the scan port buffer ``scan_in_buffer_14`` to RVT for hold (-1.3 to
       +2.7 ps at FF), by the flow's extraction
   * - final
     - 57% utilization, 12,030 um2 of cells and macros; GDS with the
       register files as empty cells

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - figure
     - value
   * - setup slack, worst of both modes and three corners
     - +5.8 ps (``u_ring_ingress.u_skid.head[0]_reg`` to
       ``lb_write_data[13]_reg``, func, SS)
   * - hold slack
     - +2.5 ps (``scan_in[14]`` to ``u_ring_ingress.port_data_q[20]_reg/SI``,
       func, FF)
   * - power at the workload, TT
     - 47.3 mW with each macro at 1.5 mW (106.1 mW with the kit's macro
       power, see below)
   * - static IR drop
     - VSS 5.43%, VDD 3.73% along the macro row (limit 3%), open
   * - DRC
     - pass on 50 of the die's 247 windows (the deck's own draw); 22,760
       markers in 17 rules that stock blocks also break, not judged
   * - LVS
     - pass (metal traced to the cells' pins; the kit has no LVS deck)
   * - cell area
     - 9,571 um2 of standard cells; SLVT 7.70% of cells (own check)

The worst setup path, from sign-off's report at SS::

    0.2351 ^ u_ring_ingress.u_skid.head[0]_reg/CLK (SDFHx4_ASAP7_75t_L)
    0.8792 v place7943/Y (BUFx10_ASAP7_75t_L)      74 loads
    1.0575 v _061315_/Y (OA211x2_ASAP7_75t_R)
    1.1063 v lb_write_data[13]_reg/D (SDFHx1_ASAP7_75t_L)
    1.1121   data required time
    0.0058   slack (MET)

The worst hold path, at FF: a scan input port through its port buffer
straight into the first flop of chain 14, against that flop's clock
arrival of 159 ps::

    0.1420 v scan_in[14] (in)
    0.1631 v scan_in_buffer_14/Y (BUFx4_ASAP7_75t_R)
    0.1741 v u_ring_ingress.port_data_q[20]_reg/SI (SDFHx1_ASAP7_75t_L)
    0.1717   data required time
    0.0025   slack (MET)

.. image:: full-r2_congestion.png

The congestion map is the global router's at the end of the final report.
It is highest in the middle of the register mass and in the channels
between the macro pairs, and nowhere overflows.

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - clock (``make check-clock``)
     - pass: insertion 274.7 ps, skew 52.9 ps at SS late-derated
       (177.7 ps and 33.9 ps at FF), port registers within 13.7 ps of the
       mean, worst register clock-pin slew 45.6 ps at SS
   * - cells
     - pass: SLVT 4,753 of 61,715 cells (7.70%), ten
       ``fakeregfile_64x64``, no ``fakeregfile_128x64``
   * - layout
     - pass: 1.4996:1, pin sides, ring order of 744 pins
   * - scan shift
     - pass: 16 chains shift at their traced length, 12,556 flops
   * - four-state
     - pass on the RTL and on ``6_final.v``

.. image:: full-r2_clocks.png

The picture shows the clock nets with the clock buffers, registers and
macros; ``clk`` enters at the southwest corner.

The clock check first failed on the routed design because the tree
builder's 319 dummy loads (``clkload*``) drive nets without a load, which
the SPEF does not carry. The check now passes over such nets, and was seen
failing again on a SPEF without the loaded net ``clknet_leaf_9_clk`` (run
record own-checks).

What failed on the way
----------------------

The first ECO inserted five hold buffers and routed their nets again with
an incremental detailed route. The router reported 2,154,760 violations
after its first pass and stopped with ``checkConnectivity break, net
s_axi_wdata[228]``. The second ECO swapped flavours with the global router's
incremental mode open (its database callback crashes on ``swapMaster``
otherwise), and the mode's end removed the detailed wires of every swapped
cell's nets: sign-off found 12 open nets, 11 wires missing from the GDS and
a hold miss of -14.5 ps on the opened ``scan_in[14]`` net. That ECO also
extracted in the session that wrote the database, and extraction drops the
router's patches, so sign-off read 15,192 M2 minimum-area markers and
thousands of corner-spacing markers. The ECO that stands extracts in a
session of its own and swaps in a plain session without the router.

Macro power
-----------

The whole run read 106.1 mW and 15.98% of drop on VSS (9.94% on VDD) at a
macro. Of the power, 58.8 mW came from the register files' own Liberty,
nearly all of it as 1.345 pJ on each edge of ``rclk`` and ``wclk``, and
sign-off adds the limits' 1.5 mW a macro on top. The specification takes
each macro as 1.5 mW at full rate, so sign-off now reads a copy of the view
without its internal and leakage power (``flow/macro_power_view.tcl``). The
power and IR checks, with the timing checks, were run again with it
(``--only macros,power,ir,slack,corners,clocks,electrical,sdc,constrained,exceptions
--record``): 47.3 mW, VSS 5.43% and VDD 3.73%, both worst at
``clkbuf_macro_6`` on the macro row's north edge.

What is open
------------

- Static IR drop is over 3% on both rails, worst along the macro row, 15 to
  30 um from the nearest VSS bumps (a bump every 43.2 by 54 um on 1.6 um M9
  straps). The grid over the macro row and the bumps must be redone, which
  starts again from the floorplan.
- The DRC deck ran on 50 of 247 windows, the sign-off's own draw; the rest
  of the die was not checked in this run.
- The clean-checkout build was not run as one command; each stage was
  built by the Makefile from committed files with content stamps.
