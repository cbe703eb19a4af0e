full-r4
=======

The sign-off build: a fresh clone of commit 2841784 with ``build/`` linked
to an empty folder, and one ``make signoff NUM_CORES=12
SIGNOFF_ARGS=--record``, started at 01:44 and ended with exit 0 after 7,377 s. It differs from ``full-r3`` only
by the slew repair at the end of global routing. ``signoff run`` gave
SIGNOFF PASS at 03:37:59: 28 checks passed, in ``func`` and ``shift`` at
SS, TT and FF, and ``--record`` wrote ``runs/signoff.csv``.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - stage
     - wall time
     - result
   * - technology set-up, synthesis and scan swap
     - 2 min
     - 58,601 cells, 12,556 scan flops
   * - floorplan with the power grid
     - 2.7 min
     -
   * - global placement with chains
     - 12.7 min
     - 16 chains
   * - resizing and detailed placement
     - 4.5 min
     -
   * - clock tree
     - 4.5 min
     - 3,313 hold buffers
   * - global route
     - 7.3 min
     - no overflow, 25.14% of M2 to M7; 232 hold buffers; the final slew
       repair put 21 buffers on 16 nets
   * - detailed route
     - 60.1 min
     - 0 violations, 27.0 GB peak
   * - timing ECO
     - 1.6 min
     - 6 cells to a faster flavour and 2 scan input buffers to a slower
       one, setup -12.8 to +6.0 ps (flow's figure); this row first read
       "2 cells to a faster flavour", which the stage's log does not say
   * - fill, final report, GDS
     - 5.1 min
     -
   * - sign-off
     - 13.3 min
     - SIGNOFF PASS
   * - own checks
     - 9.1 min
     - all pass: clock insertion 278.7 ps and skew 55.3 ps at SS, SLVT 7.82%, outline and pins, scan shift through 16 chains, four-state

Sign-off figures
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - figure
     - value
   * - setup, worst over modes and corners
     - +6.0 ps at SS in ``func``
   * - hold, worst over modes and corners
     - +6.5 ps at FF
   * - static IR drop
     - ``VSS`` 1.35% (9.48 mV at ``clkbuf_macro_3``), ``VDD`` 1.41%
       (9.89 mV at ``hold13987``)
   * - power at the workload
     - 47.46 mW, each macro at 1.5 mW
   * - slew
     - worst 312.4 ps at SS against 320 ps (``_063094_/A``); at FF the
       same run read 314.4 ps (``_090364_/B``), which this row first left
       out
   * - routing
     - 0 violations, 0 opens, 0 shorts, 436,638 um
   * - DRC
     - 0 beyond the stock rules on 50 of 247 windows
   * - cells
     - 61,837 placed, 9,585 um2

The worst setup path at SS::

    Startpoint: u_ring_ingress.skid_count[1]_reg
    Endpoint: u_merge.m_table_full[0]_reg
                                            1.1020   data arrival time
                                 -0.0280    1.1173   clock uncertainty
                                 -0.0240    1.1080   library setup time
                                            0.0060   slack (MET)

The worst hold path at FF, a shift path into a scan input::

    Startpoint: cfg_idle_time[5]_reg
    Endpoint: u_merge.g_slot[15].deadline_q[5]_reg
        0.1378 ^ cfg_idle_time[5]_reg/CLK (SDFHx1_ASAP7_75t_L)
        0.1742 v cfg_idle_time[5]_reg/QN (SDFHx1_ASAP7_75t_L)
        0.1923 v hold12229/Y (BUFx2_ASAP7_75t_R)
        0.1924   data arrival time
        0.1859   data required time
        0.0064   slack (MET)

The hold of the scan input ports, which had 2.5 ps in ``full-r2``, is no
longer among the worst paths. In a session of our own on ``full-r3``'s
database at FF in ``shift`` (sign-off's parasitics, without its derates)
the worst scan input path had 19.5 ps (``u_ring_ingress.port_addr_q[33]_reg/SI``).

Slew was 440 ps on one net in ``full-r3`` and is 314.4 ps at worst here
(FF), 5.6 ps under the limit. ``full-r4_routing.png`` is the routed layout,
``full-r4_congestion.png`` the global router's congestion map, and
``full-r4_vss_drop.png`` and ``full-r4_vdd_drop.png`` sign-off's drop maps.

Not checked
-----------

The DRC deck ran on 50 of the die's 247 windows, its own draw. The
register-file macros are black boxes with a typical-only view, so their
timing, power and drop are estimates. The hand-off views of this database
were not built in this run.
