Bali-WCB integration notes
==========================

Bali-WCB is placed at its ring stop as one hardened ASAP7 block, cell
``wcb``, 185.436 by 123.660 um. It has two clocks, ``clk`` at 937.5 ps and
``pclk`` at 10 ns, and 1,591 signal pins on the die edge (M5 on the north
edge, M4 and M6 alternating on the east and west edges, ``clk`` on M6 at the
southwest corner). Its supplies ``VDD`` and ``VSS`` are the M9 straps of its
power mesh. Signals inside the block route on M2 to M7, with M1 for pin
access, and M8 and M9 carry only power.

Placement at the ring stops
---------------------------

The chip carries two instances of ``wcb``, one at each I/O ring stop, both
from the same views. Each is placed unmirrored (R0), with its north edge
facing its ring stop, the AXI ports on the east edge toward the fabric
bridge, and the APB and scan ports on the west edge. The ring stop's pin
order on the north edge (section Ports) holds only for R0. A mirrored
instance (MY) would reverse that order from west to east and put the AXI
pins on the west edge, and no view was built or read for it.

The pins lie on the kit's routing tracks of the block: M5 pins every
0.048 um in x from 0.012 um, M4 pins every 0.048 um in y from 0.012 um and
M6 pins every 0.064 um in y from 0.016 um, all from the block's lower left
corner (every one of the 1,591 pin shapes of the abstract, read from the
file). An instance whose origin lies on a multiple of 0.048 um in x and of
0.192 um in y therefore keeps every pin on a top that uses the kit's track
set. The feed sites of each instance (section Supply interface) move with
its origin, so the chip's bump array must meet those of both instances.
With one regular bump array, the two origins therefore differ by a multiple
of 43.2 um in x, which is also a whole number of 0.048 um tracks, and by a
multiple of 216 um in y, the smallest multiple of the 54 um site pitch that
is also one of 0.192 um.

Supply interface
----------------

The block has one supply pair, ``VDD`` at 0.7 V nominal and ``VSS``. Its
pins are the M9 straps of its power mesh, 2 um wide and running north to
south over the whole core. Each rail has a strap every 7.2 um, and the two
rails alternate 3.6 um apart. The chip must feed each rail at the sites below,
which the block's static drop was designed and signed off against. Each
site is a pad about 14 um long and at least as wide as the strap, which
contacts the strap at three 1.6 um squares 6 um apart (the top ``VDD`` row
is shorter, see below). Coordinates are in um from the block's lower left
corner.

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
``VDD`` array. The ``VDD`` straps end at 121.509 um and the ``VSS``
straps at 122.36 um, so the top ``VDD`` row has its third contact at
121.4 um, 3.4 um above the second, and its pad must end at the strap's
end. A chip grid with bumps at this pitch and these offsets meets the sites
directly, with one exception: continued east, the ``VDD`` array puts a
column at 182.126 um, past the last ``VDD`` strap (centre 174.926 um), where
the abstract blocks M9 and there is nothing to contact. The chip leaves out
those three ``VDD`` bumps over each instance. A finer chip grid may feed
more straps, which only lowers the block's drop.

Sign-off judges power and static drop at the SS corner (0.63 V, 100 C).
At the sustained workload the block draws 42.7 mW there, or 67.7 mA on
each rail (run ``release-2.0``, static analysis as sign-off runs it, each
register-file macro taken as the specification's 1.5 mW). That is 5.6 mA a
``VDD`` site and 8.5 mA a ``VSS`` site on average. The macro row along the
south edge draws 15.05 mW of it, so the sites nearest that row carry more
than the average. Leakage is 0.98 mW of the total and the clock network
8.80 mW.

The specification's 3% of static drop is 18.9 mV of 0.63 V on each rail.
It is the block's own budget, from these feed points to the cell pins.
Sign-off reads 7.83 mV (1.24%) on ``VSS`` and 10.8 mV (1.71%) on ``VDD``
with these feed points (run ``release-2.0``). The worst drop is at
(163.89, 11.88) um on ``VSS`` (``clkbuf_leaf_395_clk_regs``) and at
(163.89, 27.81) um on ``VDD`` (``clkbuf_macro_7``). The drop in the bumps, the package and the chip's
grid above the feed points is the chip's, and comes on top.

Clock entry
-----------

Both clocks enter on the west edge. ``clk`` enters alone at the southwest
corner on M6. It is the lowest pin of the west edge, and its centre lies
2.64 um above the south edge in the abstract, inside the 5 um corner that
the layout check allows. ``pclk`` enters on M4 between the scan ports and
``presetn``, with its centre about 38.3 um above the south edge. From south to north the west
edge carries ``clk``, ``rst_n``, the scan ports, ``pclk``, ``presetn`` and
the APB port.

The block's port delays count from the mean clock arrival at its registers,
as the constraints do. The chip's clock spine must therefore balance that
mean arrival, and not the ``clk`` pin, against the registers of the ring
stop and the fabric bridge that face the block. The spine reaches the
``clk`` pin of each instance earlier than those registers by the block's
insertion delay to the mean arrival. The same holds for ``pclk`` against
the registers of the APB requester. ``pclk`` is asynchronous to ``clk``,
and every crossing between them is synchronized inside the block, so the
two clocks need no balance against each other. The timing models carry the
block's clock tree path in every arc (see Timing models).

The figures below are those of run ``release-2.0`` in ``func`` mode,
read by the block's own clock check with the routed parasitics and the
late derate. Insertion is the latest arrival at a register or macro clock
pin, and the mean arrival is the one that the port delays count from. Skew
is the latest minus the earliest arrival, and the port register offset is
the largest distance between a port register's arrival and the mean. The
plan limits insertion to 350 ps and skew to 80 ps, and keeps every port
register within 47 ps (5% of the period) of the mean.

.. list-table::
   :header-rows: 1
   :widths: 10 22 17 17 17 17

   * - clock
     - corner
     - insertion (ps)
     - mean arrival (ps)
     - skew (ps)
     - port register offset (ps)
   * - ``clk``
     - SS, 0.63 V, 100 C
     - 277.6
     - 250.4
     - 53.0
     - 18.9
   * - ``clk``
     - TT, 0.70 V, 25 C
     - 213.3
     - 194.6
     - 39.6
     - 15.2
   * - ``clk``
     - FF, 0.77 V, 0 C
     - 179.1
     - 164.7
     - 32.8
     - 14.3
   * - ``pclk``
     - SS, 0.63 V, 100 C
     - 104.6
     - 102.3
     - 3.8
     - 2.3
   * - ``pclk``
     - TT, 0.70 V, 25 C
     - 79.2
     - 76.8
     - 3.9
     - 2.4
   * - ``pclk``
     - FF, 0.77 V, 0 C
     - 65.8
     - 63.3
     - 4.2
     - 2.5

The constraints take the port delays from the clock pin of the register
nearest the mean arrival that the sign-off tool's clock-arrival helper
measures, without derates. Sign-off reads that mean as 234.0 ps at SS,
182.0 ps at TT and 154.3 ps at FF for ``clk``, and 95.3, 71.7 and 59.2 ps
for ``pclk`` (run ``release-2.0``). These are the arrivals that the chip's
spine balances against its own registers. The table's means are the
block's own check's, late-derated and taken over the registers' clock pins,
and read 10 to 16 ps higher for ``clk``.

``clk`` reaches 12,260 sinks (12,240 registers and the 20 clock pins of the
ten macros) and ``pclk`` 319 registers. The earliest ``clk`` arrival is at
a macro's read clock (``u_line_buffer.u_data_b0_l2.u_macro/rclk``), 224.7 ps
at SS. The figures are the same in ``shift`` mode.

Ports
-----

Each budget is the chip's share of the cycle, counted from the clock edge
at the block's mean register arrival. An input budget is the latest time
after that edge at which the chip's signal may settle at the pin. An output
budget is the time that the chip's path from the pin to its register may
take, its setup included. The minimum delay is 0 ps at every timed port,
both ways.

.. list-table::
   :header-rows: 1
   :widths: 22 30 12 18 18

   * - interface
     - ports
     - clock
     - input budget
     - output budget
   * - ring ingress, snoop, fence acknowledge and egress
     - ``ring_*``
     - ``clk``
     - 375 ps
     - 375 ps
   * - AXI slave
     - ``s_axi_*``
     - ``clk``
     - 470 ps
     - 470 ps
   * - AXI master
     - ``m_axi_*``
     - ``clk``
     - 470 ps
     - 470 ps
   * - APB
     - ``apb_*``
     - ``pclk``
     - 4 ns
     - 4 ns
   * - scan, chains 0 to 14
     - ``scan_in[14:0]``, ``scan_out[14:0]``, ``scan_en``
     - ``clk``
     - 281.25 ps, 3 ns in shift
     - 281.25 ps, 3 ns in shift
   * - scan, chain 15
     - ``scan_in[15]``, ``scan_out[15]``
     - ``pclk``
     - 3 ns
     - 3 ns
   * - reset of the ring stop
     - ``rst_n``
     - none
     - at most 700 ps from the pin to its synchronizer
     -
   * - APB reset
     - ``presetn``
     - none
     - at most 3 ns from the pin to its synchronizer
     -

The scan ports leave the tester 30% of their chain clock's period. In
shift mode both clocks run at 10 ns, the other ports keep the delays of the
table, and every scan port gets 3 ns. The tester changes ``scan_en`` only
while ``clk`` is stopped or at least ten ``clk`` cycles ahead of the next
edge that must see the new value (the Bali-WCB interface specification,
section Scan).

The resets are asynchronous and feed only their two-flop synchronizers, so
they have no input delay. Their bound keeps each wire within one period of
its own clock, and their hold is not checked. The block was timed with a
``BUFx4_ASAP7_75t_R`` driving every input and 10 fF on every output, and
with 28 ps of setup and 8 ps of hold uncertainty on both clocks.

Pins sit on routing tracks and are spread evenly along each edge between
5 um corner keep-outs.

.. list-table::
   :header-rows: 1
   :widths: 16 20 50 14

   * - edge
     - layer
     - ports
     - pins
   * - north
     - M5
     - the ring groups, in the ring stop's order below
     - 744
   * - east
     - M4 and M6, alternating
     - AXI slave (360) in the south, AXI master (369) north of it
     - 729
   * - west
     - M4 and M6, alternating
     - from the south ``rst_n``, scan (33), ``pclk``, ``presetn``, APB (81)
     - 117
   * - southwest corner
     - M6
     - ``clk``
     - 1

The north edge follows the ring stop's order. The four groups run from west
to east as in the table below, and bits of every bus run from its lowest bit in the
west. Within the ingress, snoop and egress groups the signals follow the
port tables of the Bali-WCB interface specification. The specification
has no port table for the acknowledge pair, so its order comes from the
port list of the RTL.

.. list-table::
   :header-rows: 1
   :widths: 8 22 56 14

   * - order
     - group
     - signals, west to east
     - pins
   * - 1
     - ring ingress
     - ``ring_in_valid``, ``ring_in_core``, ``ring_in_fence``,
       ``ring_in_addr``, ``ring_in_strb``, ``ring_in_data``,
       ``ring_in_ready``
     - 349
   * - 2
     - ring snoop
     - ``ring_snp_valid``, ``ring_snp_tag``, ``ring_snp_addr``,
       ``ring_snp_ready``, ``ring_snp_rsp_valid``, ``ring_snp_rsp_tag``,
       ``ring_snp_rsp_hit``
     - 58
   * - 3
     - fence acknowledge
     - ``ring_ack_valid``, ``ring_ack_core``
     - 5
   * - 4
     - ring egress
     - ``ring_out_valid``, ``ring_out_addr``, ``ring_out_dma_id``,
       ``ring_out_beat``, ``ring_out_strb``, ``ring_out_data``,
       ``ring_out_ready``
     - 332

Resets and quiesce
------------------

Both resets are active low and asynchronous at the pins. Each passes a
two-flop synchronizer in the block, and every flip-flop behind it is reset
synchronously. The minimum lengths are counted in cycles of the reset's
own clock, which must therefore run while the reset is held. The 64 cycles
of ``rst_n`` also cover the three ``pclk`` cycles in which the APB side sees
``STATUS.CLK_RUN`` fall, so ``pclk`` must run at its 10 ns period while
``rst_n`` is held, or ``rst_n`` must be held longer by as much as a slower
``pclk`` needs.

.. list-table::
   :header-rows: 1
   :widths: 12 14 40 34

   * - reset
     - minimum length
     - what it does alone
     - first access after it
   * - ``rst_n``
     - 64 ``clk`` cycles
     - Every buffered line, pending snoop, armed fence and outstanding
       write count is dropped, and the counters are cleared. The APB
       registers keep their values and are sent to the ``clk`` domain
       again once ``STATUS.CLK_RUN`` rises. The ring ingress and the AXI
       slave stay closed until they have arrived.
     - A transfer on a ``clk`` port can be presented in the first cycle
       after the reset ends, and it is accepted once its ready rises. APB
       accesses go on throughout.
   * - ``presetn``
     - 4 ``pclk`` cycles
     - The APB registers return to their reset values (``QUIESCE`` off,
       ``IDLE_TIME`` 64), and these values are sent to the ``clk`` domain.
       Traffic in the ``clk`` domain goes on throughout. The counters read
       0, and then a value as old as the reset, until the second snapshot
       after it (about 10 ``pclk`` cycles).
     - An APB access can be presented in the first cycle after the reset
       ends, and it completes once ``apb_pready`` rises.
   * - both
     - the longer of the two
     - The block starts empty with reset values.
     - as for each reset alone

The specification sets no order between the two resets. While a domain is
in reset, and until the first cycle after its synchronized reset ends, its
ports accept no transfer. In the ``clk`` domain the ready outputs,
``m_axi_bready`` and the valid outputs are low, and a fence acknowledge or
B response presented then is lost. In the ``pclk`` domain ``apb_pready``
is low. The ring ingress and the AXI slave stay closed longer, until the
configuration has been carried across again: with ``QUIESCE`` clear,
``ring_in_ready`` and ``s_axi_awready`` rise at most 4 ``pclk`` plus 8
``clk`` cycles after the later reset ends. The full rules are in the
Bali-WCB interface specification, section Resets.

The specification takes the ring stop and the fabric bridge to be reset
with ``rst_n``. A burst cut on the AXI master or a snoop left without a
response is then the expected outcome. A stray B response or fence
acknowledge after the reset is ignored and counted in ``STRAY_B`` or
``STRAY_ACK``.

Software drains the block before a reset of ``rst_n`` alone:

1. Set ``CTRL.QUIESCE``.
2. Wait until ``STATUS.IDLE`` reads 1.
3. Hold ``rst_n`` low for at least 64 ``clk`` cycles, with ``pclk``
   running.
4. Clear ``CTRL.QUIESCE`` once traffic may resume.

The ring ingress and the AXI slave stay closed after step 3 until the
``clk`` domain has loaded the configuration again, and the still-set
``QUIESCE`` then keeps them closed until the clearing of step 4 arrives.
The ring stop and the fabric bridge may present stores and AXI writes at
any time after the reset. Snoops, fence acknowledges and B responses are
handled from the first cycle after it. ``pclk`` must run from the start of
``rst_n`` until the configuration has arrived, because the APB side sends
it once it sees ``STATUS.CLK_RUN`` rise. Release 1.0 opened both ports for
a few cycles after the reset, and this block does not.

While ``QUIESCE`` is set, ``ring_in_ready`` is low for every core and no
new AW is accepted on the AXI slave. Snoops are still accepted and
answered, W beats are taken until every accepted AW has its data, and every
open line is closed and released. ``IDLE`` rises when no line is buffered,
every accepted AXI slave burst has had its B response accepted, every AXI master write
has its B response, no fence is armed and no snoop is pending. The ring
egress, the B channel of the AXI master and the fence acknowledges must
therefore keep running until then. ``STATUS.IDLE`` reaches the APB side
through a snapshot, and a read returns a value at most 16 ``pclk`` cycles
old. The procedure is given in the Bali-WCB interface specification,
section Quiesce.

The writable registers are ``CTRL`` and ``IDLE_TIME``. After each reset
software writes them again as follows.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - reset
     - registers after it
     - writes needed
   * - ``rst_n`` alone
     - Every APB register keeps its value and is sent again to the ``clk``
       domain. ``STATUS.CFG_PENDING`` reads 0 once the values have arrived.
       The counters are cleared.
     - Clear ``CTRL.QUIESCE``, which is still set from the drain, when
       traffic may resume (step 4 above).
   * - ``presetn`` alone
     - ``CTRL`` reads 0 and ``IDLE_TIME`` 64. The counters keep counting,
       because only ``rst_n`` clears them.
     - Write ``IDLE_TIME`` if the chip uses another value. A set
       ``QUIESCE`` is lost and the ports reopen, so set it again if the
       block must stay drained.
   * - both
     - Every register holds its reset value.
     - Write ``IDLE_TIME`` if the chip uses another value.

Register-file model
-------------------

The ten ``fakeregfile_64x64`` macros have a Liberty view at the typical
corner only, and the kit gives them no layout beyond their LEF abstract.
The block's sign-off times their arcs with a 10% derate, early and late, at
every corner in place of the 5% of the other cells, as the Bali-WCB plan,
section Withdrawn shape and derate, sets it. Every figure that involves the
macros, such as the path from a macro read to the egress registers, is
therefore an estimate, and so is the power of the macro row, which takes
each macro at the specification's 1.5 mW.

Spare cells
-----------

Release 2.0 carries no spare cells. The spare-cell plan (Bali-WCB plan,
section Spare cells) was made for release 1.1's layout, so a metal-only
change of release 2.0 would need spares placed in its own layout first.

Hand-off views
--------------

``make views`` writes the views into ``build/views`` from the routed
database of the flow, ``build/flow/results/asap7/wcb/base/6_final.odb``,
and from the GDS and SPEF that the final stage writes beside it. A missing
database sends make to that stage first, and every view is made again when
the database's content changes. The figures in this section are those of
release 2.0's views (run ``release-2.0``). Release 2.0 keeps the outline,
the pins and their order, the power grid and the feed sites of the earlier
releases, so the abstract, the pin tables and the supply sites above hold
unchanged. Release 1.0 is built at commit 00d759c and release 1.1 by
``make eco1`` at commit a922462, each with the views of its own commit.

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
   * - ``technology/setup_platform.sh``
     - technology set-up
     - all
     - copy of the project's ``flow/setup_platform.sh``
   * - ``technology/macro_derate.tcl``
     - register-file derate, sourced after every SDC read
     - all
     - copy of the project's ``flow/macro_derate.tcl``

The corner figures are the nominal conditions of the kit's Liberty, as the
models state them. Each model names its own library (``wcb_slow``,
``wcb_typical``, ``wcb_fast``) and the cell ``wcb``.

Technology set-up
~~~~~~~~~~~~~~~~~

Every view was made against a run-time copy of the installed ASAP7 kit of
OpenROAD-flow-scripts, and the chip team makes the same copy with the
shipped script::

    FLOW_HOME=<OpenROAD-flow-scripts>/flow bash technology/setup_platform.sh <destination>

The script copies ``$FLOW_HOME/platforms/asap7`` to the destination, deletes
every view of the withdrawn ``fakeregfile_128x64`` and every line of a list
or configuration that names it, and stops with an error if the name is left
anywhere in the copy. It then puts ``macro_derate.tcl`` into the copy as the
platform's ``derate.tcl``, which OpenROAD-flow-scripts sources after every
SDC read, so that the typical-only ``fakeregfile_64x64`` keeps its 10%
derate in every stage. It must be kept beside ``setup_platform.sh``. The
read-back below uses a copy made so.

Abstract
~~~~~~~~

The abstract blocks every layer from M1 to M9 over the extent that the
block occupies on it, from 0.679 um above the south edge to the north edge,
so the top routes nothing across the block and reaches the pins from the
edge. The strip below 0.679 um holds no shape of the block. The pin shapes
lie inside the M4 to M6 blockage at the edge, as OpenROAD writes them. The
build compares the layers of every pin in the abstract with the database,
and stops on a difference, on a signal pin off M4 to M6, or on a supply pin
off M9.

Timing models
~~~~~~~~~~~~~

Each model is written in an openroad session of its own, with only that
corner's Liberty loaded (LVT, RVT and SLVT, and the macro's typical view)
and the SPEF read. With several corners in one session the fast model would
take the slow corner's clock to output and hide hold misses at the top.

The constraints are those of ``func`` mode without ``set_driving_cell``
and ``set_load``, because ``write_timing_model`` starts every arc from the
arrivals of the session that writes it. A driving cell on the ports counts
into every arc, the clock port's included, and the output load counts into
every clock to output table, which the top then adds again as its own load.
On the database of run ``full-r4``, the SDC's 10 fF raised the clock to output
tables of the SS model by 14.9 to 33.6 ps, and on an earlier trial database
the driving cell added 24 ps to the clock tree path of ``clk``. The build
writes the constraints to ``build/views/work/wcb_views.sdc`` with
``scripts/views/views_sdc.tcl``, which copies ``constraints/wcb_func.sdc``
and the shared constraints into one file and drops those two commands.

A model holds, for each input, setup and hold against ``clk`` or ``pclk``
as single values, for each output a clock to output table over the output
load, and the minimum and maximum clock tree path of both clocks. The
block's insertion delay is therefore in every arc, which is why hold on
inputs such as ``ring_in_valid`` is large and positive. The top's tree must
allow for the latency that the models give, which is not derated and reads
as follows (rise / fall, ps), with the clock pins' capacitance.

.. list-table::
   :header-rows: 1
   :widths: 12 16 24 24 24

   * - clock
     - model
     - minimum clock tree path
     - maximum clock tree path
     - pin capacitance (fF)
   * - ``clk``
     - ``wcb_slow``
     - 187.3 / 202.1
     - 243.1 / 262.3
     - 9.15
   * - ``clk``
     - ``wcb_typical``
     - 149.1 / 157.3
     - 191.2 / 201.0
     - 9.34
   * - ``clk``
     - ``wcb_fast``
     - 128.0 / 133.0
     - 162.9 / 170.3
     - 9.64
   * - ``pclk``
     - ``wcb_slow``
     - 73.9 / 81.0
     - 81.2 / 88.3
     - 5.93
   * - ``pclk``
     - ``wcb_typical``
     - 58.4 / 61.0
     - 64.6 / 67.5
     - 6.03
   * - ``pclk``
     - ``wcb_fast``
     - 49.7 / 50.5
     - 55.4 / 56.6
     - 6.18

The port budgets count from the sign-off mean arrival under Clock entry
(234.0 ps for ``clk`` at SS), which lies between the minimum and maximum
paths. A chip tree that balances the block to the maximum path clocks the
block's port registers 16 to 28 ps early against the chip's registers (SS
28.3, TT 19.0, FF 16.0 ps for ``clk``). The chip's timing with the models
shows that at the ports, but the spine should balance to the mean arrival.

The models also carry a setup arc of ``rst_n`` against ``clk`` and of
``presetn`` against ``pclk`` (-161.8 and -15.7 ps at SS, rising), from the
paths to the first synchronizer stages, and no hold arc. They are not real
constraints. Each reset is asynchronous, and the top bounds it as the
block's constraints do (at most 700 ps from the ``rst_n`` pin and 3 ns from
``presetn`` to the synchronizers, hold cut) or cuts it. ``scan_en`` has no
arc. ``VDD`` and ``VSS`` appear in the models as plain inputs without arcs,
and the models' area (11,933.0 um2) is not the block's outline, which the
abstract gives.

The models contain neither the block's uncertainty nor its derates. On the
trial database, removing the uncertainty, the 5% derates or the macro's 10%
derate from the SDC left the model file unchanged, so the top applies its
own.

Read-back
~~~~~~~~~

``make views-readback`` reads the views as a chip top would, with the kit
copy that the shipped set-up script makes. The abstract is read in a plain
OpenROAD session: 185.436 by 123.660 um, 1,591 signal pins, ``VDD`` and
``VSS``. Each corner's model is linked under a generated top, with
propagated clocks, zero port delays against both clocks and 10 fF on each
output. The same figures are then taken from the block's own netlist
(``wcb.v``) and SPEF with the corner's cell libraries, in the same kind of
session and without derates or uncertainty. Both sides are read at every
port but ``clk``, ``pclk``, ``rst_n``, ``presetn`` and ``scan_en``, 1,586 in
all. ``scripts/views/readback_compare.py`` then compares each corner's
model with the block: it fails if a port is timed on one side only, or if
setup or hold differ by more than 0.5 ps, and it reports the differences of
clock to output. The figures below are from the views of run
``release-2.0``.

.. list-table:: Inputs: setup and hold against the clock at the block's ``clk`` or ``pclk`` pin, equal in model and block (ps)
   :header-rows: 1
   :widths: 24 10 17 17 16 16

   * - port
     - clock
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - ``ring_in_valid``
     - ``clk``
     - 77.9
     - 126.3
     - 9.8
     - 98.9
   * - ``ring_in_data[0]``
     - ``clk``
     - -87.9
     - 120.5
     - -85.0
     - 107.1
   * - ``ring_snp_valid``
     - ``clk``
     - 194.6
     - 110.0
     - 60.0
     - 96.3
   * - ``ring_out_ready``
     - ``clk``
     - 176.5
     - 83.9
     - 85.7
     - 75.8
   * - ``s_axi_awvalid``
     - ``clk``
     - -82.7
     - 121.0
     - -82.2
     - 106.6
   * - ``s_axi_wdata[0]``
     - ``clk``
     - -78.6
     - 112.8
     - -83.3
     - 106.3
   * - ``m_axi_wready``
     - ``clk``
     - 140.1
     - 85.0
     - 85.3
     - 78.1
   * - ``m_axi_bvalid``
     - ``clk``
     - -119.5
     - 154.7
     - -92.8
     - 115.9
   * - ``apb_psel``
     - ``pclk``
     - 258.9
     - -42.2
     - 128.9
     - -4.9
   * - ``scan_in[0]``
     - ``clk``
     - -54.2
     - 93.5
     - -71.2
     - 95.3
   * - ``scan_in[15]``
     - ``pclk``
     - 68.8
     - -37.6
     - 21.7
     - -0.6

.. list-table:: Outputs: clock to output at 10 fF, latest / earliest (ps)
   :header-rows: 1
   :widths: 22 8 18 18 17 17

   * - port
     - clock
     - model SS
     - block SS
     - model FF
     - block FF
   * - ``ring_in_ready[0]``
     - ``clk``
     - 379.1 / 368.0
     - 382.7 / 356.7
     - 228.9 / 228.3
     - 231.7 / 223.7
   * - ``ring_snp_ready``
     - ``clk``
     - 412.6 / 403.7
     - 413.1 / 382.5
     - 251.8 / 250.6
     - 252.3 / 238.3
   * - ``ring_out_valid``
     - ``clk``
     - 404.8 / 400.4
     - 407.5 / 381.4
     - 243.8 / 242.6
     - 246.0 / 233.9
   * - ``s_axi_awready``
     - ``clk``
     - 489.9 / 485.1
     - 491.4 / 468.7
     - 283.0 / 281.9
     - 284.3 / 273.9
   * - ``s_axi_bvalid``
     - ``clk``
     - 440.6 / 425.3
     - 444.1 / 408.6
     - 257.7 / 256.0
     - 260.6 / 249.1
   * - ``m_axi_awvalid``
     - ``clk``
     - 369.3 / 361.9
     - 371.8 / 347.0
     - 224.7 / 223.8
     - 226.8 / 216.7
   * - ``m_axi_wvalid``
     - ``clk``
     - 398.1 / 383.5
     - 405.2 / 371.9
     - 243.2 / 241.4
     - 252.3 / 240.6
   * - ``apb_pready``
     - ``pclk``
     - 258.7 / 252.3
     - 259.3 / 241.6
     - 141.2 / 141.2
     - 141.9 / 136.1
   * - ``apb_prdata[0]``
     - ``pclk``
     - 231.0 / 227.9
     - 231.8 / 218.8
     - 130.1 / 129.5
     - 130.9 / 125.3
   * - ``scan_out[0]``
     - ``clk``
     - 353.8 / 351.9
     - 354.5 / 340.3
     - 223.3 / 222.9
     - 224.1 / 216.4
   * - ``scan_out[15]``
     - ``pclk``
     - 273.8 / 268.5
     - 274.6 / 260.1
     - 154.3 / 153.7
     - 155.0 / 149.4

Over all ports the comparison gives:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - corner
     - setup and hold, 791 inputs
     - latest clock to output, model minus block, 743 outputs
     - earliest clock to output, model minus block
   * - SS
     - equal to 0.0 ps
     - -7.9 (``s_axi_bid[0]``) to -0.4 ps
     - +5.7 to +21.2 ps (``ring_snp_ready``)
   * - TT
     - equal to 0.0 ps
     - -8.5 (``s_axi_bid[0]``) to -0.4 ps
     - +0.8 to +15.5 ps (``ring_snp_ready``)
   * - FF
     - equal to 0.0 ps
     - -9.6 (``s_axi_bid[0]``) to -0.4 ps
     - -2.9 to +12.3 ps (``ring_snp_ready``)

52 ports have no arc on either side: the 33 constant outputs and 19 unread
inputs that the sign-off configuration allows, each with its reason (fixed
fields of the AXI master's AW channel, ``s_axi_bresp[0]``, ``apb_prdata``
bits with no register field, ``apb_paddr[1:0]``, ``apb_pwdata[31:16]`` and
``s_axi_wlast``). The differences of clock to output have
these reasons:

- Latest clock to output: the model is up to 9.6 ps earlier than the
  block. With no load at the pin the two agree exactly (on release 1.0's
  views ``m_axi_wvalid`` read 374.1 ps on both sides at SS, and four other
  outputs read so). The model adds the top's load at the output of the
  port buffer as a lumped capacitance and leaves out the resistance of the
  wire between that buffer and the pin. Where the buffer stands far from
  its pin, the block's delay grows more with the load. The SPEF gives the
  net from the port buffer of ``s_axi_bid[0]`` 11.4 fF, and that output is
  7.9 ps later in the block than in the model at SS and 9.6 ps at FF. On
  release 1.0's views the wire delay of ``m_axi_wvalid`` from its buffer to
  the pin read 13.4 ps, with 11.2 fF on the net. A top's setup on paths
  from these outputs is therefore optimistic by up to 10 ps at 10 fF, and
  by more at larger loads, so the top keeps that margin on them or times
  them flat.
- Earliest clock to output: the model is up to 21.2 ps later than the
  block at SS and 12.3 ps at FF. A model has one table for each output
  edge, filled from the latest arrival of that edge. The block's early
  analysis takes the smaller slews at every pin: the clock reaches
  ``ring_out_valid_reg`` about 8 ps earlier (203.5 against 211.5 ps at SS
  on release 1.0's views), and the opposite output edge is faster, so the
  earliest arrival of ``ring_out_valid`` is 381.4 ps against the model's
  400.4 ps at SS. A top's hold check on paths from these outputs is
  therefore optimistic by up to 12.3 ps at FF and 21.2 ps at SS, and the
  top must keep that margin on them or time them flat.
- With ideal clocks at the top, OpenSTA takes the model's clock tree path
  off every arc. The top must propagate its clocks to read the figures
  above.

Parasitics
~~~~~~~~~~

The kit has one extraction rule set (``rcx_patterns.rules``, a single
process corner), so one extraction of the routed block serves every timing
corner. The flow's final stage writes it with that rule set, and the views
take it unchanged. The per-corner names are links to the same file, so the
wire resistance and capacitance do not follow the corner.

Read with ``wcb.v``, the SPEF leaves 330 drivers unannotated, and none of
them has a load: the outputs of 301 dummy load cells of the clock tree, the
19 unread inputs, and ten read-data bits of one register file
(``u_release.u_order.u_macro``) that the design does not use.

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
- The models' latest clock to output is up to 9.6 ps early and their
  earliest up to 21.2 ps late against the block's own timing, as given
  under Read-back, so a top's setup and hold on paths from the outputs
  need that margin.
- Hold inside the block has only 2.9 ps to spare at FF, on the path from
  ``read_slot[3]_reg`` to the read address ``raddr_in[3]`` of the register
  file ``u_line_buffer.u_data_b1_l1``. That macro has a typical view only
  and is timed with a 10% derate, and the flow's timing ECO found no slower
  flavour left on the path. A top that times the block flat, with its own
  parasitics and derates, may read this hold a few ps worse than the block
  alone did. The top must therefore time the block flat and close the path
  there, or keep that margin for it.
- The worst slew is 5.9 ps under the limit (314.1 against 320 ps at FF, at
  ``_088358_/B``). A flat top may read it a few ps worse as well.
- There is a model of ``func`` mode only. The top times scan shift flat,
  with ``wcb_shift.sdc``, or not at all.
- The models have no arc for ``scan_en``, and their setup arcs for
  ``rst_n`` and ``presetn`` are not the resets' real constraint (see Timing
  models). The models are written in ``func`` mode with ``scan_en`` held
  low, and the resets are bounded only by ``set_max_delay`` to their
  synchronizers.
- The models carry no input slew, output load or transition limit. The
  block was closed with ``BUFx4_ASAP7_75t_R`` driving every input and 10 fF
  on every output, and the read-back compared the models at 10 fF only. A
  top that drives the ports harder or loads them more was not checked. The
  notes give no placement halo.
- ``wcb.gds`` places ``fakeregfile_64x64`` ten times and holds no structure
  of that name, because the kit has no layout of the register file. The
  chip's stream merge, DRC and LVS see ten empty cells there, as the
  block's sign-off did (it takes them as black boxes with their LEF pins).
- Sign-off's DRC deck checks its own draw of windows of about 10 um. For
  release 2.0 the deck ran on 50 of the die's 247 windows, with 0
  violations (run ``release-2.0``). Thirteen more draws of the same check
  (``--seed``) passed with 0 violations and took 207 windows together.
  The other 40 were not checked by the deck.
- Only the read-back sessions above have read these views. No chip top
  has, the GDS has not been placed in a chip layout, and the abstract's
  blockages and pins were compared with the block's database only by the
  build's own pin-layer check. No router has reached the pins, which lie
  inside the abstract's blockage of their own layer, as OpenROAD writes
  them.

Trial builds
~~~~~~~~~~~~

A database that is not routed can be given by name, with placement
parasitics in place of the SPEF, for example::

    make build/views/wcb_slow.lib VIEWS_DB=<database> VIEWS_PARASITICS=placement

Every view but the GDS and the SPEF can be built so. A later build from the
routed database replaces them, because the change of database makes every
view again.
