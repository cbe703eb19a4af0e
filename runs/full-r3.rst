full-r3
=======

The first build from a clean checkout: a fresh clone of commit d59c3af with
``build/`` linked to an empty folder, and one ``make signoff NUM_CORES=12``.
It is the first routed block with the power grid of ``grid-trial1`` (c8)
and with the flow's earlier tester edge on the scan inputs. It ran from
23:32 to 01:32, 7,189 s in all, and ended with SIGNOFF FAIL on one check.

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
     - 2.5 min
     - grid connected on both nets
   * - global placement with chains
     - 12.3 min
     - 16 chains
   * - resizing and detailed placement
     - 4.6 min
     -
   * - clock tree
     - 4.7 min
     - 3,313 hold buffers
   * - global route
     - 7.1 min
     - no overflow, 25.14% of M2 to M7 used; 232 hold buffers
   * - detailed route
     - 58.9 min
     - 0 violations after the 6th stubborn-tiles pass, 26.7 GB peak
   * - timing ECO
     - 1.6 min
     - 6 cells to a faster flavour, setup -12.0 to +6.2 ps (flow's figure)
   * - fill, final report, GDS
     - 5 min
     -
   * - sign-off
     - 12.3 min
     - SIGNOFF FAIL: 27 passed, electrical failed
   * - own checks
     - 8.5 min
     - all pass

The global route and its timing were the same, to the buffer, as a build
of the same commit in the working folder, so the flow repeats exactly at a
pinned thread count.

Sign-off
--------

Static IR drop now passes on both rails:

.. list-table::
   :header-rows: 1
   :widths: 20 25 25 30

   * - rail
     - ``full-r2``
     - ``full-r3``
     - worst point
   * - ``VSS``
     - 5.43%, 38.0 mV
     - 1.35%, 9.48 mV
     - ``clkbuf_macro_3`` (93.26, 28.08)
   * - ``VDD``
     - 3.73%, 26.1 mV
     - 1.41%, 9.89 mV
     - ``hold13987`` (163.86, 27.27)

with 47.44 mW at the workload. Split by layer with ``scripts/ir_estimate.py
--split`` on this build's final database and sign-off's instance powers
(the estimate read 10.30 mV on ``VSS`` and 9.97 mV on ``VDD`` there):

.. list-table:: Worst drop by layer in mV
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - part
     - ``VSS`` full-r2
     - ``VSS`` full-r3
     - ``VDD`` full-r2
     - ``VDD`` full-r3
   * - M9 and M8
     - 28.10
     - 4.13
     - 15.00
     - 4.76
   * - vias V5 to V8, M7
     - 2.17
     - 0.44
     - 2.27
     - 0.30
   * - M5 and M6
     - 2.86
     - 1.42
     - 2.89
     - 0.96
   * - rails
     - 4.87
     - 4.31
     - 5.94
     - 3.95

The estimate of ``grid-trial1`` on the old
placement (9.35 and 10.90 mV) came within about 1 mV of sign-off. On this
build's global-route database, with ``full-r2``'s instance powers, the same
estimate read only 6.09 and 6.87 mV, so a grid judged there reads low. The two pending
rows of the drop failed as stale ("nothing fails under the pending row"),
and were removed. ``full-r3_vss_drop.png`` and ``full-r3_vdd_drop.png`` are
sign-off's drop maps (``scripts/ir_map.py``, red at 21 mV).

Timing passed in both modes at SS, TT and FF: setup +6.2 ps at SS
(``_102069_/QN`` to ``cam_write_line[8]_reg/D``), hold +3.6 ps at FF on a
shift path (``u_apb_regs.snap_word_held[57]_reg`` to
``u_merge.g_slot[42].deadline_q[4]_reg/SI``). The scan inputs are no longer
the worst hold paths.

The electrical check failed on slew, in both modes and at every corner::

    fail slew/func/SS: 111 pins over; worst place8159/A 0.4404 ns (at most 0.32), _085420_/C 0.4403 ns (at most 0.32)
    fail slew/func/FF: 90 pins over; worst place8159/A 0.422 ns (at most 0.32), _085420_/C 0.4219 ns (at most 0.32)

All 111 pins hang on one net, ``net8156``, a ``BUFx5`` that drives 141
``AND3x1`` inputs. Its slew is nearly the same at FF as at SS, so the wire
dominates. With the global router's parasitics the net already read 385 ps
in a one-corner session, yet the flow's repair after global routing found
only one slew violation and fixed it with one buffer, and the following
timing repair removed one buffer. The fix ends the global-route stage with
another ``repair_design`` at a 20% slew margin, for the growth from global
to detailed routing (385 to 440 ps here), and routes the touched nets again
(``flow/route_post_grt.tcl``). On this build's global route it put 21
buffers on 16 nets and left no slew or capacitance over the limit.

Everything else passed: lock, design, bench 14 of 14, coverage, mutants
(90% and 95%), gatesim, equiv, rtl, crossings, structure, placement,
macros, grid, routing (0 violations, 0 opens, 0 shorts), DRC (0 beyond the
stock rules, on 50 of 247 windows), LVS, power, clocks, sdc, constrained,
exceptions and goals. Own checks: clock insertion 279.3 ps and skew 56.1
ps at SS (late-derated), SLVT 7.82%, outline, pin sides and ring order,
scan shift through all 16 chains of the final netlist, and the four-state
simulation.
