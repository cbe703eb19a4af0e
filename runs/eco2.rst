eco2
====

The spare-cell ECO of release 1.2 on release 1.1's final database
(Bali-WCB plan, section Spare cells), and the reset-window cases that
release 1.2's testbench adds (``eco/eco2/bench.patch``). The runs were made
in the development build on 2026-12-26 with ``make eco2`` (the layout stage
three times, the last at 12 threads), from the inputs of the commit that
adds this record. No clean-checkout release run has been made of release
1.2.

Spares as placed
----------------

``flow/eco2_layout.tcl`` lifts the 80,146 filler and decap cells of release
1.1, creates the 60 groups, places each group's 13 cells at its point and
legalizes them with every other cell locked::

    eco2: grid of 10 by 5 groups, 17.80 by 17.87 um
    eco2: 60 groups, 780 cells
    Diamond Move Success:            780 (100.00%)
    max displacement            4.8 u

The farthest cell of a group lies 0.93 to 4.84 um from its point (the
widest is ``spare_g59`` in the east channel). All 1,680 spare inputs are on
their group's tie nets and the 660 spare outputs are open.

The first placement tied only pins of signal type SIGNAL, so the 180 clock
pins of the spare flops and clock gates floated. Sign-off's structure check
on that placement failed ("180 undriven nets and pins ...
spare_g00_flop0.CLK ..."), while its equivalence, rtl, crossings and frozen
checks passed. The review of the departures from the plan found the same
pins, and found the strip and back-gap groups at the south end within
0.08 um of the reach. The stage now ties every input other than a supply
pin, and every macro-row group sits at half the macro height.

The spare check on the second placement (before routing) found every
standard cell within reach of every kind:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - kind
     - worst reach (um)
     - cells beyond 25 um
   * - flop
     - 18.90
     - 0
   * - clock gate
     - 19.68
     - 0
   * - NAND2
     - 18.50
     - 0
   * - NOR2
     - 19.47
     - 0
   * - AOI22
     - 18.60
     - 0
   * - OAI22
     - 19.04
     - 0
   * - XOR2
     - 19.93
     - 0
   * - inverter
     - 17.98
     - 0
   * - buffer
     - 18.77
     - 0

Its pin access (the router's ``pin_access`` with each open pin on a scratch
net) gave an access point to all 2,460 spare pins.

Routing
-------

Global routing of the 120 tie nets reported no overflow. As in release
1.1's ECO, the stage removes the wires of the 351 scan enable nets before
the detailed route, since an incremental route over release wires stopped
on SE pins there (DRT-1231).

The first detailed route stopped in its third iteration with DRT-1231 on
the SI pin of an unchanged CAM flop::

    [INFO DRT-0199]   Number of violations = 8282.
    [INFO DRT-0199]   Number of violations = 1749.
    [ERROR DRT-1231] Pin u_cam.g_entry\[23\].line_q\[14\]_reg/SI does not have access point

The router's ``pin_access`` gives that pin one access point on release
1.1's database and one on the placed spare database, so the stop is not in
pin access. The flop lies within 2 um of cells of group ``spare_g34``. A second
detailed route in the same session, after the net's wires were removed,
started from 26,383 violations and stalled at 1,335 for 61 iterations,
most of them spacing and shorts against ``VDD``, ``VSS`` and clock nets
with their non-default rule. The stage therefore stops on DRT-1231, adds
the net to an access list, and the Makefile runs it again from the start
database with those nets' wires removed (``flow/eco2_access_nets.txt``
holds the nets found so far). The next run stopped the same way on
``u_cam.g_entry[3].line_q[26]_reg/SI`` (net ``_009511_``), a flop in the
row above ``spare_g44_flop0``. A route that removed the wires of every SI
net within 0.5 um of a spare would have taken 738 nets, more than the
change's goal leaves, so the stage keeps to the nets that stopped a run.

The third run, with both nets' wires removed, routed clean in 39 minutes at
12 threads (26 GB at its peak)::

    eco2: 351 scan enable nets lose their wires
    eco2: 2 nets from earlier DRT-1231 stops lose their wires: _009511_ _010349_
    [INFO DRT-0199]   Number of violations = 8281.
    [INFO DRT-0199]   Number of violations = 1746.
    [INFO DRT-0199]   Number of violations = 1418.
    [INFO DRT-0199]   Number of violations = 197.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    eco2: detailed_route done in 2332 s
    eco2: 0 routing violations, 0 antenna nets, 0 unrouted nets

The stage's own count of nets whose wires changed:

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - class
     - nets
   * - new tie nets
     - 120
   * - scan enable nets, wires removed on purpose (of 351)
     - 278
   * - nets that stopped a run with DRT-1231
     - 2
   * - nets the router moved aside
     - 634
   * - all
     - 1,034

The other 73 scan enable nets came back with the same wire length and
shape count as before. The fill went back to its sites except the 1,187
filler and decap cells under spares, and 806 fill pieces
(``spare_fill_<n>``) closed the gaps around them. The fill list holds no
decap, so the block now has 40,735 decap cells (6,847.8 um2) against release
1.1's 41,241 (6,965.0 um2), 1.7% less decap area. The flow's own timing
after extraction read setup 5.50 ps at SS (5.17 ps at the start) and hold
5.95 ps at FF (unchanged).

Sign-off
--------

``signoff run signoff/wcb_eco2.toml -j 6 --record`` on the routed database
gave SIGNOFF PASS with 29 checks (antenna, rebuilt, levels, faults and record
not applicable), and wrote the ``wcb_eco2`` rows of ``signoff.csv``. Every
own check of ``make signoff`` passed on it (``make eco2-check-*``)::

    PASS: 60 groups, 780 spare cells, 0 cell and kind pairs beyond 25.0 um, 0 tie and 0 output errors, 2460 of 2460 spare pins with access points, every rule met
    SCAN SHIFT PASS: 16 of 16 chains shift at their traced length, 12679 flops in the netlist, 12559 on traced chains, 120 unused spare flops counted apart, 143 s
    NOTE 120 unused spare flops and 60 unused spare clock gates counted apart
    PASS: insertion at most 350.0 ps and skew at most 80.0 ps for every clock, corner and mode
    PASS: SLVT 4838 of 61861 counted cells, 7.82% (limit 28.0%)
    FOUR STATE PASS: no unknown control output after reset, RTL and build/eco2/flow/results/asap7/wcb/base/6_final.v, 28 s

The spare check on the routed database measured the same reach as on the
placement (worst 19.93 um, to an XOR2), and found 1,800 of the 2,460 spare
pins with access points stored by the route. The 660 open pins got theirs
from the router's ``pin_access`` on scratch nets.

Size of the change
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - figure (sign-off's frozen check)
     - value
     - goal
   * - cells added
     - 780
     - at most 858
   * - cells removed
     - 0
     - 0
   * - start cells moved
     - 0
     - 0
   * - nets rerouted
     - 1,133
     - at most 1,262 (2% of 63,118)

Sign-off counts 99 more rerouted nets than the stage, which compares only
wire length and shape count. Ports, pins, pin order, outline, placement,
clock tree and logic have no change outside ``spare_*``.

Before and after
~~~~~~~~~~~~~~~~

Release 1.1 from run ``release-1.1``, release 1.2 from this run. Leakage
is the sum over the power check's instances at TT.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 1.1
     - release 1.2
     - change
   * - setup at SS, worst
     - +5.173 ps
     - +5.503 ps
     - +0.33 ps
   * - hold at FF, worst (``ring_in_data[230]``)
     - +6.911 ps
     - +6.689 ps
     - -0.22 ps
   * - worst slew, FF and SS
     - 314.6 and 312.0 ps
     - 314.1 and 312.0 ps
     - -0.5 ps
   * - IR drop, ``VSS`` and ``VDD``
     - 1.3537% and 1.4111%
     - 1.3537% and 1.4111%
     - none
   * - power at the workload
     - 47.503 mW
     - 47.505 mW
     - +0.002 mW
   * - leakage of the cells, TT
     - 0.1361 mW
     - 0.1371 mW
     - +0.7%
   * - ``clk`` insertion and skew at SS
     - 279.1 and 55.4 ps
     - 278.9 and 55.1 ps
     - -0.2 and -0.3 ps
   * - SLVT share (spares counted apart)
     - 7.82%, 4,838 of 61,861
     - 7.82%, 4,838 of 61,861
     - none
   * - cell area
     - 9,588.7 um2
     - 9,704.1 um2
     - +115.5 um2 (+1.2%)
   * - wire length
     - 437,236 um
     - 437,903 um
     - +667 um (+0.15%)

No figure lost more than 1 ps. The setup path is release 1.1's
(``u_ring_ingress.skid_count[1]_reg`` to ``u_merge.m_table_full[0]_reg``),
and so is the hold path.

DRC windows beyond sign-off's draw
----------------------------------

The spares lie in 98 of the die's 247 windows (19 by 13), and sign-off's own
draw of 50 took 26 of them. From the windows that seeds 1 to 44 draw (read
for release 1.1's record), seeds 33, 18, 13, 3, 20, 39 and 1 add the most
spare windows. Each ran in full, ``signoff run signoff/wcb_eco2.toml --only
drc --seed N -j 1`` with an ``--out`` of its own, side by side, 27 to 31
minutes each, and each passed with 0 violations (52,722 to 54,031 markers in
16 rules that stock blocks break too, which the check does not judge).
``scripts/drc_windows.py`` counts them together::

    build/signoff/wcb_eco2/drc: 50 files, 50 windows, 50 new, 50 of 247 so far
    seed 33: 50 files, 50 windows, 40 new, 90 of 247 so far
    seed 18: 50 files, 50 windows, 31 new, 121 of 247 so far
    seed 13: 50 files, 50 windows, 26 new, 147 of 247 so far
    seed 3: 50 files, 50 windows, 12 new, 159 of 247 so far
    seed 20: 50 files, 50 windows, 12 new, 171 of 247 so far
    seed 39: 50 files, 50 windows, 7 new, 178 of 247 so far
    seed 1: 50 files, 50 windows, 6 new, 184 of 247 so far
    union: 184 of 247 windows

The deck thus ran on 93 of the 98 windows that hold a spare. The other five
(columns and rows 2,1, 4,1, 7,1, 8,1 and 17,7, four of them in the macro
row) and 58 further windows were not checked. These draws are a review of
more windows, not sign-off.

Reset-window cases
------------------

Each new case of ``+test=resets`` was run on release 1.1's RTL and on a
copy of it, not committed, with one change in ``wcb_apb_regs.sv`` that
breaks the outcome it checks:

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - case
     - broken copy
     - result
   * - RW-2
     - counter snapshots kept over ``presetn``
     - 4 mismatches, all in the new case
   * - RW-3
     - the word kept over ``presetn`` still carries ``FLUSH``
     - 20 mismatches, 4 of them in the new case
   * - RW-4
     - ``clk_run_seen`` cleared by ``presetn`` (fix taken out)
     - the back-to-back reads fail in all 6 phases from both starts, the
       reads every 3 ``pclk`` cycles in 4 of 6
   * - RW-5
     - a short ``rst_n`` lets ``CLK_RUN`` fall, so the ports open without a
       ``CTRL`` write
     - 5 mismatches, all in the new case
   * - RW-5
     - a ``CTRL`` write that changes nothing sends no word
     - 3 mismatches, all in the new case

Lines from the failing runs::

    ERROR cycle 62419: STRAY_ACK after presetn alone falling 0.70 ns after a pclk edge: the first read returned 17, expected 0 until the first snapshot after the reset
    ERROR cycle 61191: FLUSH lost to presetn with clk stopped, 2 words before: core 0 line 0d0000006d left 1 times before FLUSH was written again, though the lost FLUSH must not close it
    ERROR cycle 20117: both resets, presetn rising 95.37 ns after rst_n, STATUS read back to back from pclk cycle 3: STATUS.CFG_PENDING read 1 in pclk cycle 1851, sampled 45.53 ns after the ports opened on the word (bound 30.00 ns)
    ERROR cycle 61361: rst_n of 3 clk cycles between two pclk edges: ring_in_ready ffff high in cycle 61360, launched 50.03 ns after rst_n rose, with no write to CTRL since a rst_n too short for CLK_RUN to fall
    ERROR cycle 61746: rst_n of 3 clk cycles between two pclk edges: ring_in_ready of cores ffff still low in cycle 61745, 34.78 ns after the CTRL write (bound 34.69 ns)

On release 1.1's RTL the run passes::

    rst_n of 3 clk cycles between two pclk edges: ring_in_ready of every core up at 14.16 ns and s_axi_awready at 14.16 ns after the CTRL write (bound 34.69 ns)
    STRAY_ACK after presetn alone falling 0.70 ns after a pclk edge: 21 counted at the fall, reads 0 21 21 29 29 33 33 36 36 40 40 44 44 48
    resets: 64913 cycles of clk, 6122 of pclk, 0 mismatches
    BENCH PASS

``signoff run signoff/wcb_eco2.toml --only lock,design,bench,mutants,coverage``
passed lock, design (14 of 14), bench (14 of 14), coverage (100% of 1,027
lines and 458 branches) and mutants (27 of 30 over all modules, one of them
proved equivalent, and 19 of 20 in control logic). The survivors are 0, 10,
22 and 106, as in release 1.1. The new cases add about 15,000 ``clk``
cycles and 0.13 s to the run.

Not checked
-----------

- No clean-checkout run has built release 1.2, and no views, read-back or
  release bars were made from it.
- The sign-off DRC deck ran on its own 50 of 247 windows of the new GDS,
  and seven more draws took 184 windows together. Five windows that hold a
  spare and 58 others were not checked by the deck.
- The netlist simulations (sign-off's gatesim) use unit-delay cells.
- The spare check does not route to the spare pins and does not check the
  planned tie level of each gate.

- The RW-3 case loses the flush with ``clk`` stopped. A ``presetn`` that
  falls inside the ``FLUSH`` write's own access is not tested, and the
  specification does not say how software recovers a lost flush
  (``CTRL.FLUSH`` reads 0 after ``presetn`` either way).
- The RW-2 case takes a read presented in the first cycle after
  ``presetn`` as earlier than any snapshot, which the specification implies
  but does not state.
