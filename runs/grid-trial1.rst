grid-trial1
===========

Power-grid trials on the placement and power of run ``full-r2``, with the
grid of each trial built again on that run's clock-tree database by
``scripts/ir_estimate.py --grid``. The drop figures are OpenROAD's grid
analyzer with sign-off's feed points, the instance powers of sign-off's
power run on ``full-r2`` (47.29 mW, each macro at 1.5 mW) and the kit's
resistances. On the ``full-r2`` database it gave the same 38.00 mV on
``VSS`` as sign-off. They are estimates for choosing the grid, and
sign-off judges the routed result.

Cause
-----

Sign-off read 5.43% on ``VSS`` (38.0 mV) and 3.73% on ``VDD`` (26.1 mV),
worst at ``clkbuf_macro_6`` in the channel between the macros at x 152.982
and 171.342. The split by layer (layers made ideal from the top down)::

    VSS split of the worst drop:          VDD split of the worst drop:
      M9 and M8                28.10 mV     M9 and M8                15.00 mV
      vias V5 to V8 and M7      2.17 mV     vias V5 to V8 and M7      2.27 mV
      M5 and M6 straps          2.86 mV     M5 and M6 straps          2.89 mV
      rails M1 and M2 with V1   4.87 mV     rails M1 and M2 with V1   5.94 mV

The M8 and M9 mesh carried three quarters of the ``VSS`` drop. Each rail
had one 1.6 um strap every 21.6 um on each layer, so the mesh was 5.4 ohm
a square, and a ``VSS`` site carries 8.4 mA on average. Even the cells
right under the southern ``VSS`` sites read 18.6 mV. The rest lay in the
macro channels: their rails are cut 2 um from each macro and reached one
M5 strap, and the nearest M7 strap was up to 10 um away.

Trials
------

.. list-table:: Worst drop in mV (estimate)
   :header-rows: 1
   :widths: 10 60 15 15

   * - trial
     - grid (changes from ``full-r2``)
     - VSS
     - VDD
   * - r2
     - M8, M9 1.6 um every 21.6 um; M7 every 21.6 um; M5 every 5.4 um
     - 38.00
     - 26.10
   * - c1
     - M8, M9 2.0 um every 7.2 um
     - 14.50
     - 15.50
   * - c2
     - c1, and M7 straps over each macro in the macro grid
     - 14.60
     - 15.30
   * - c4
     - c1, M7 every 10.8 um
     - 12.20
     - 13.40
   * - c3
     - c2 and c4
     - 12.80
     - 13.40
   * - c7
     - c1, M5 every 2.7 um
     - 12.10
     - 11.70
   * - c6
     - c1, M7 every 10.8 um, M5 every 2.7 um
     - 9.98
     - 9.87
   * - c5
     - c1, M7 every 5.4 um, M5 every 2.7 um
     - 9.12
     - 8.85
   * - c8
     - c6 with M5 every 2.688 um and M7 every 10.752 um, whole numbers of
       tracks (``flow/pdn.tcl``)
     - 9.35
     - 10.90

In c1 the split was 5.54, 0.74, 2.87 and 5.35 mV on ``VSS`` (the same
order as above), so the rails of the channels became the largest part. M7
straps over the macros (c2) did not help, since the drop is in the
channels and not over the macros. A denser M5 (c7) shortens the channel
rails, and a denser M7 (c4) brings the M6 straps' way up nearer. Both
together (c6) gave::

    VSS split: M9 and M8 5.86, vias and M7 0.51, M5 and M6 1.13, rails 2.48 mV
    VDD split: M9 and M8 5.23, vias and M7 0.27, M5 and M6 0.98, rails 3.39 mV

Halving the M7 pitch again (c5) gained under 1 mV for twice the M7 straps,
so we took c6. The design review then asked for pitches that are whole
numbers of routing tracks, which gave c8, the grid of ``flow/pdn.tcl``::

    VSS split: M9 and M8 5.35, vias and M7 0.45, M5 and M6 1.27, rails 2.28 mV
    VDD split: M9 and M8 5.94, vias and M7 0.26, M5 and M6 0.98, rails 3.72 mV

Its estimate leaves 10.1 mV of the 21 mV on the worse rail (``VDD``) as
margin.

Sign-off's power and ir checks extract the routed wires, and on a
global-route database they stop with "extraction found no routed net". So
before detailed routing the grid is judged by this estimate, and sign-off
reads it first on the detailed-routed database.

Pictures
--------

``grid-trial1_vss_before.png`` and ``grid-trial1_vdd_before.png`` are
sign-off's drop maps of ``full-r2``, and ``grid-trial1_*_after.png`` the
estimate of c8, drawn by ``scripts/ir_map.py`` (0.5 um pixels, blue no drop,
red 21 mV and above). The after maps come from the clock-tree database,
which has no filler cells, so they show more white.

Not checked here
----------------

The trials kept ``full-r2``'s placement and power. The new grid takes M5
and M7 tracks and changes placement and routing, so the figures of record
are sign-off's on the run that routes with it.
