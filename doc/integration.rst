Bali-WCB integration notes
==========================

Bali-WCB is placed at its ring stop as one hardened ASAP7 block, cell
``wcb``, 185.436 by 123.660 um. It has two clocks, ``clk`` at 937.5 ps and
``pclk`` at 10 ns, and 1,591 signal pins on the die edge (M5 on the north
edge, M4 and M6 alternating on the east and west edges, ``clk`` on M6 at the
southwest corner). Its supplies ``VDD`` and ``VSS`` are the M9 straps of its
power mesh. Signals inside the block route on M2 to M7, with M1 for pin
access, and M8 and M9 carry only power.

Supply interface
----------------

The block has one supply pair, ``VDD`` at 0.7 V and ``VSS``. Its pins are
the M9 straps of its power mesh, 2 um wide and running north to south over
the whole core. Each rail has a strap every 7.2 um, and the two rails
alternate 3.6 um apart. The chip must feed each rail at the sites below,
which the block's static drop was designed and signed off against. Each
site is a pad about 14 um long and at least as wide as the strap, which
contacts the strap at three 1.6 um squares 6 um apart. Coordinates are in
um from the block's lower left corner.

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - rail
     - strap centre x
     - contact centres y
   * - ``VDD``
     - 9.326, 52.526, 95.726, 138.926
     - 4, 10, 16; 58, 64, 70; 112, 118, 121.4
   * - ``VSS``
     - 27.326, 70.526, 113.726, 156.926
     - 31, 37, 43; 85, 91, 97

So each rail has a site every 43.2 um east to west and every 54 um south
to north, and the ``VSS`` array lies 18 um east and 27 um north of the
``VDD`` array. The top row of ``VDD`` is cut at 121.4 um, where the core
ends. A chip grid with bumps at this pitch and these offsets meets it
directly. A finer chip grid may feed more straps, which only lowers the
block's drop.

At the sustained workload the block draws 47.3 mW, or 67.6 mA on each rail
(run ``full-r2``, each register-file macro taken as the specification's
1.5 mW). That is 5.6 mA a ``VDD`` site and 8.4 mA a ``VSS`` site on
average. The macro row along the south edge draws 15 mW of it, so the
sites nearest that row carry more than the average. The specification's 3% of static
drop (21 mV on each rail) is the block's own, from these feed points to the
cell pins. The drop in the bumps, the package and the chip's grid above
the feed points is the chip's, and comes on top.

Hand-off views
--------------

``make views`` writes the views into ``build/views`` from the routed
database of the flow's final stage (``6_final.odb``) and from the GDS and
SPEF that the same stage writes beside it. A missing database sends make to
that stage first. Every view is made again when the database's content
changes.

.. list-table::
   :header-rows: 1
   :widths: 24 22 16 38

   * - file
     - view
     - corner
     - made from
   * - ``wcb.gds``
     - layout
     - all
     - copy of the flow's ``6_final.gds``
   * - ``wcb.lef``
     - abstract
     - all
     - ``write_abstract_lef -bloat_occupied_layers``
   * - ``wcb.v``
     - netlist without supply pins, no tap, fill or decap cells
     - all
     - ``write_verilog``
   * - ``wcb_pg.v``
     - netlist with ``VDD`` and ``VSS``, every cell
     - all
     - ``write_verilog -include_pwr_gnd``
   * - ``wcb_slow.lib``
     - timing model
     - SS, 0.63 V, 100 C
     - ``write_timing_model``, ``func`` mode
   * - ``wcb_typical.lib``
     - timing model
     - TT, 0.70 V, 25 C
     - ``write_timing_model``, ``func`` mode
   * - ``wcb_fast.lib``
     - timing model
     - FF, 0.77 V, 0 C
     - ``write_timing_model``, ``func`` mode
   * - ``wcb.spef``, with the links ``wcb_slow.spef``, ``wcb_typical.spef``
       and ``wcb_fast.spef``
     - parasitics
     - all
     - copy of the flow's ``6_final.spef``
   * - ``wcb_func.sdc``, ``wcb_shift.sdc``
     - constraints by mode
     - all
     - ``write_sdc``, one session a mode

The corner figures are the nominal conditions of the kit's Liberty, as the
models state them. Each model names its own library (``wcb_slow``,
``wcb_typical``, ``wcb_fast``) and the cell ``wcb``.

Abstract
~~~~~~~~

The abstract blocks every layer from M1 to M9 over the extent that the
block occupies on it, so the top routes nothing across the block and
reaches the pins from the edge. The pin shapes lie inside the M4 to M6
blockage at the edge, as OpenROAD writes them. The build compares the
layers of every pin in the abstract with the database, and stops on a
difference, on a signal pin off M4 to M6, or on a supply pin off M9.

Timing models
~~~~~~~~~~~~~

Each model is written in an openroad session of its own, with only that
corner's Liberty loaded (LVT, RVT and SLVT, and the macro's typical view)
and the SPEF read. With several corners in one session the fast model would
take the slow corner's clock to output and hide hold misses at the top.

The constraints are those of ``func`` mode without ``set_driving_cell``,
because ``write_timing_model`` counts the ports' driving cell into every
arc, the clock port's included. The build writes them to
``build/views/work/wcb_views.sdc`` with ``scripts/views/views_sdc.tcl``,
which copies ``constraints/wcb_func.sdc`` and the shared constraints into
one file and drops that command. On the trial database the driving cell
added 24 ps to the clock tree path of ``clk`` and to every clock to output
at SS.

A model holds, for each input, setup and hold against ``clk`` or ``pclk``
as single values, for each output a clock to output table over the output
load, and the minimum and maximum clock tree path of both clocks. The
block's insertion delay is therefore in every arc, which is why hold on
inputs such as ``ring_in_valid`` is large and positive. The top's tree must
allow for the latency that the models give.

The models contain neither the block's uncertainty nor its derates. On the
trial database, removing the uncertainty, the 5% derates or the macro's 10%
derate from the SDC left the model file unchanged, so the top applies its
own.

Figures from the trial database (after the clock tree, with placement
parasitics, first load point, rising edges):

.. list-table::
   :header-rows: 1
   :widths: 34 22 15 15 14

   * - arc
     - pin
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - clock to output
     - ``ring_out_valid``
     - 477.5
     - 360.2
     - 293.9
   * - clock to output
     - ``m_axi_awvalid``
     - 429.7
     - 324.9
     - 266.0
   * - setup
     - ``ring_in_valid``
     - 16.7
     - -10.6
     - -26.0
   * - hold
     - ``ring_in_valid``
     - 201.4
     - 154.0
     - 130.7
   * - clock tree path, maximum
     - ``clk``
     - 373.8
     - 307.0
     - 272.7
   * - clock tree path, minimum
     - ``clk``
     - 274.3
     - 216.6
     - 183.3

Parasitics
~~~~~~~~~~

The kit has one extraction rule set (``rcx_patterns.rules``, a single
process corner), so one extraction of the routed block serves every timing
corner. The flow's final stage writes it with that rule set, and the views
take it unchanged. The per-corner names are links to the same file, so the
wire resistance and capacitance do not follow the corner.

Constraints by mode
~~~~~~~~~~~~~~~~~~~

The mode files of the repository source ``constraints/wcb_common.sdc``,
which in turn sources the sign-off tool's clock-arrival helper and measures
the mean clock arrival on the design. The views therefore do not ship those
files. Each mode's SDC is written by ``write_sdc`` from a session at the SS
corner with the routed database, its SPEF and the built tree, so the file
stands alone. The port delays in it name the clock pin of the register that
lay nearest the mean arrival at SS in that session. The files keep the
block's driving cell and output load, its uncertainty and its derates.

Known limits
------------

- The register-file macro has a typical view only, so every model times the
  ten macros with their typical arcs, and without the 10% derate that the
  block's own sign-off gives them. Timing figures that involve the macros
  are an estimate at every corner.
- Setup and hold in the models are single values, so the top's input slew
  does not change them.
- The per-corner SPEF names carry one extraction, as described under
  Parasitics.
- Until the routed database exists, the views were made only from the
  database after clock tree synthesis of a clock-stage trial, with
  placement parasitics. That database has no GDS and no SPEF, so those two
  views were not made from it. The figures above are the trial's, not those
  of the final block.
- No top has read these views yet.

Trial builds
~~~~~~~~~~~~

A database that is not routed can be given by name, with placement
parasitics in place of the SPEF, for example::

    make build/views/wcb_slow.lib VIEWS_DB=<database> VIEWS_PARASITICS=placement

Every view but the GDS and the SPEF can be built so. A later build from the
routed database replaces them, because the change of database makes every
view again.
