eco1
====

The functional ECO of release 1.1 on release 1.0's final database: after
``rst_n`` the ring ingress and the AXI slave stay closed until the
configuration word has arrived (Bali-WCB interface specification, section
Resets). The RTL and test changes are ``eco/eco1/rtl.patch`` and
``eco/eco1/bench.patch``.

The first database came from the development build on 2026-12-25, from
the inputs of commit c891e8d: ``make eco1-edit`` and ``make eco1
NUM_CORES=8``, the layout stage from 16:30 to 17:50 UTC. A fresh clone of
commit 8d857b3, with ``build/`` linked to an empty folder, had built release
1.0 (``make final NUM_CORES=12``, 14:17 to 16:15). It was then brought to
c891e8d by ``git pull``, which changed no input of a release 1.0 stage,
and given a copy of the development build's ECO stages, whose inputs had
the same content. In that clone ``make signoff NUM_CORES=12
SIGNOFF_RECORD=wcb_eco1`` found every stage current and ran both sign-off
configurations and every own check (2,085 s, exit 2). Release 1.0 gave
SIGNOFF PASS again with the figures of its release. The ECO's database
failed one item of sign-off (section Sign-off of the first database), so
no views were built from it and the release bars were not run.

Test before and after
---------------------

The extended ``+test=resets`` run, built by ``scripts/eco/bench_run.sh``
with the patched testbench and model, on each design:

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - design
     - result
     - lines
   * - release 1.0's RTL
     - fails
     - 268 mismatches
   * - release 1.0's final netlist
     - fails
     - 268 mismatches
   * - the ECO's RTL (sign-off's bench check)
     - passes
     - 14 of 14 bench items, with the other nine runs
   * - the ECO's first final netlist
     - passes
     - ``BENCH RUN PASS: +test=resets on build/eco1/flow/results/asap7/wcb/base/6_final.v``

The first lines of the run on release 1.0's final netlist::

    ERROR cycle 9065: rst_n alone, pin falling 0.41 ns after a step: ring_in_ready ffff high in cycle 9064, launched 2.12 ns after rst_n rose, before a configuration word can have loaded (11.40 ns)
    ERROR cycle 9065: rst_n alone, pin falling 0.41 ns after a step: s_axi_awready high in cycle 9064, launched 2.12 ns after rst_n rose, before a configuration word can have loaded (11.40 ns)
    ERROR cycle 9067: rst_n alone, pin falling 0.41 ns after a step: 3 ring stores and 1 AW accepted while the ports had to be closed
    [45170000] %Error: wcb_tb.sv:268: Assertion failed in wcb_tb.finish_run: resets: 268 mismatches
    BENCH RUN FAIL: +test=resets on build/flow/results/asap7/wcb/base/6_final.v (exit 1)

On release 1.0's RTL the same run printed the same first lines, except that
the first case's earliest load time read 7.65 ns, and ended with
``resets: 268 mismatches``. The bench prints its first 40 error lines. A
build with that limit raised, not committed, showed every window case of
every phase failing on release 1.0's RTL, seven reads of ``STATUS.IDLE`` as
1 with 31 stores buffered and 20 lines that left twice for one
``FLUSH``.

The latest first ready on the ECO's RTL was 46.42 ns after ``rst_n`` alone
(13 phases) and 34.01 ns after a ``presetn`` in the transfer, against the
bound of 47.50 ns (4 ``pclk`` plus 8 ``clk`` cycles). Copies of the ECO's
RTL with one of the fixes for RW-1, RW-3 and RW-4 taken out (not committed)
each failed the run.

Netlist edit
------------

``scripts/eco/cone_patch.py`` compares the final netlist of release 1.0
with the patched RTL's synthesis register by register::

    sinks compared: 14835, changed: 21, new registers: 3
    new register: cfg_ports_closed_reg (DFFHQNx1_ASAP7_75t_L)
    new register: u_apb_regs.idle_armed_reg (DFFHQNx1_ASAP7_75t_L)
    new register: u_apb_regs.idle_fresh_reg (DFFHQNx1_ASAP7_75t_L)
    scan: cfg_ports_closed_reg (SDFHx1_ASAP7_75t_L) ahead of cfg_quiesce_reg, leaf overlap 1.00
    scan: u_apb_regs.idle_armed_reg (SDFHx1_ASAP7_75t_L) ahead of u_apb_regs.flush_state[1]_reg, leaf overlap 0.62
    scan: u_apb_regs.idle_fresh_reg (SDFHx1_ASAP7_75t_L) ahead of u_apb_regs.flush_state[1]_reg, leaf overlap 0.56
    cells added: 74, cells removed: 50, database nets reused: 55, new nets: 74
    random check: 14835 of 14835 sinks agree on 32768 vectors

The changed inputs are the D pins of the 16 ``ring_in_ready`` registers,
``s_axi_awready_reg``, ``apb_prdata[0]_reg`` and ``apb_prdata[1]_reg``,
``u_apb_regs.cfg_word_held[17]_reg`` and ``u_apb_regs.clk_run_seen_reg``.
The check replays the emitted Tcl on a copy of the netlist. A copy of the
script that connects the first rewired pin to ``rst_n`` fails it::

    random check: 14834 of 14835 sinks agree on 32768 vectors
    MISMATCH: apb_prdata[0]_reg/D
    ECO PATCH FAIL: 1 sinks differ after the patch

Layout
------

``flow/eco1_layout.tcl`` lifts the 80,066 filler and decap cells, sources
the edit inside an incremental global route, places each new cell at the
centre of its nets and legalizes with every other cell locked. The 74 new
cells went into four groups, the largest at the west edge by the APB
registers (``runs/eco1_cells.png``, new cells in green, and
``runs/eco1_cells_west.png``).

.. image:: eco1_cells.png

Before routing, the flow timed the paths through the new cells and every
pin of the 198 changed nets, with placement estimates on those nets and the
release parasitics elsewhere:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - flow figure
     - start
     - placed
     - routed
     - through the change, routed
   * - setup at SS, worst
     - 6.03 ps
     - 4.70 ps
     - 5.03 ps
     - 5.03 ps
   * - hold at FF, worst
     - 5.99 ps
     - 5.99 ps
     - 5.99 ps
     - 12.58 ps

The worst setup path is release 1.0's (``u_ring_ingress.skid_count[1]_reg``
to ``u_merge.m_table_full[0]_reg``). The register's output net
(``_000050_``) feeds the replaced ``ring_in_ready`` cone, so it lost pins
and was routed again, and 138 clock nets were among the nets that the
router moved aside. Against the start the launch clock arrives 0.40 ps
later and the register's clock to output takes 1.11 ps more, while the
capture clock and its pessimism removal give back 0.27 ps. The new cells
themselves have 135 ps of setup and 14.4 ps of hold to spare, so no cell
was changed for timing. The sign-off figures are under Before and after.

Routing
-------

In the first tries of this ECO (earlier, on the same database) every
detailed route stopped about ten minutes in with DRT-1231, each time on the
SE pin of a different unchanged scan flop (``m_axi_wstrb[17]_reg``,
``u_merge.g_slot[33].deadline_q[12]_reg``, ``wq_entry[0][847]_reg`` and
one more). Removing the named net's wires and routing again found the next
one. A run of the router's pin access on the edited database reported no
standard-cell pin without access points, so the stop is not in pin access.
The router raises DRT-1231 where an unchanged net's old wire meets a pin
and none of that pin's access points lies in the worker's box. The stage
therefore removes the wires of all 349 scan enable nets before the route,
gives them new guides in a second incremental global route, and routes them
with the changed nets::

    eco1: 349 scan enable nets lose their wires
    [INFO DRT-0199]   Number of violations = 8196.
    [INFO DRT-0199]   Number of violations = 1305.
    [INFO DRT-0199]   Number of violations = 1011.
    [INFO DRT-0199]   Number of violations = 36.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.
    eco1: detailed_route done in 4463 s
    eco1: 0 routing violations, 0 antenna nets, 0 unrouted nets

The detailed route took 74 minutes at 8 threads, 26.6 GB at its peak. The
fill cells went back to their sites, except the 94 under new cells, and 179
fill cells closed the gaps left by removed cells. Sign-off's frozen check
counts 1,067 nets with changed wires: the 198 changed nets, the 349 scan
enable nets and the nets that the router moved aside.

Size of the change
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - figure (sign-off's frozen check)
     - value
     - goal
   * - cells added
     - 74
     - at most 80
   * - cells removed
     - 50
     - at most 60
   * - start cells moved
     - 0
     - 0
   * - nets rerouted
     - 1,067
     - at most 1,260 (2% of 62,998)

Before and after
----------------

Sign-off's figures from the clone's ``make signoff``, over both modes and
all corners.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 1.0
     - ECO, first database
     - change
   * - setup, worst (SS, ``func``)
     - +6.029 ps
     - +5.035 ps
     - -0.99 ps
   * - hold, worst (FF, both modes)
     - +6.450 ps
     - +6.965 ps
     - +0.52 ps
   * - hold at SS
     - +23.87 ps
     - +23.58 ps
     - -0.29 ps
   * - worst slew (FF, ``_090364_/B``)
     - 314.4 ps
     - 314.3 ps
     - -0.1 ps
   * - worst slew (SS, ``_063094_/A``)
     - 312.4 ps
     - 311.9 ps
     - -0.5 ps
   * - IR drop ``VSS``
     - 1.3537% (9.48 mV)
     - 1.3537% (9.48 mV)
     - none
   * - IR drop ``VDD``
     - 1.4127% (9.89 mV)
     - 1.4111% (9.88 mV)
     - -0.01 mV
   * - power at the workload
     - 47.458 mW
     - 47.503 mW
     - +0.045 mW
   * - clock power
     - 10.034 mW
     - 10.035 mW
     -
   * - ``clk`` insertion and skew at SS (own clock check)
     - 278.7 ps, 55.3 ps
     - 279.1 ps, 55.4 ps
     - +0.4 ps, +0.1 ps
   * - wire length
     - 436,638 um
     - 437,279 um
     - +641 um
   * - placed cells, cell area
     - 61,837, 9,585.39 um2
     - 61,861, 9,588.67 um2
     - +24, +3.28 um2
   * - SLVT share (own cell check)
     - 7.82%
     - 7.82% (4,838 of 61,861)
     -

Setup lost 0.99 ps, within the 1 ps that needs a fix, on release 1.0's own
worst path (section Layout gives its cause). Hold at FF rose by 0.52 ps; its cause was not traced. Every own check passed on both databases: clock insertion and
skew at every corner and mode, SLVT share and macro count, outline, pin
sides and ring order, scan shift through all 16 chains (12,559 flops in the
ECO's netlist, ``cfg_ports_closed_reg`` and the two ``u_apb_regs``
registers among them) and the four-state simulation of the ECO's RTL and
netlist.

Sign-off of the first database
------------------------------

``signoff run signoff/wcb_eco1.toml`` (within ``make signoff``)::

    FAIL  electrical   12 of 13 items passed, 394 s
            fail port_buffers: 6 ports meet logic with no buffer or pad between: apb_paddr[10], apb_paddr[11], apb_paddr[2], apb_paddr[3], apb_paddr[4] and 1 more
    PASS  frozen       7 of 7 items passed, 281 s
    SIGNOFF FAIL wcb_eco1 (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record

Equivalence with the resynthesized patched RTL, crossings, slack in both
modes at every corner, DRC, LVS, the grid, IR drop, power, the bench,
mutants, coverage, the frozen table and the goals passed. The cone copy had
taken each input port that a new cell reads (the ``apb_paddr`` bits of the
new read data) from the port's own net, ahead of the input buffer that
release 1.0 puts on every port. ``scripts/eco/cone_patch.py`` now takes a
port from its input buffer's output, and leaves port nets out of the nets
that it reuses. The edit it then writes has the same size (74 cells added,
50 removed, 55 nets reused) and passes its random check on all 14,835
sinks.

Second database
---------------

``make eco1-edit`` and ``make eco1 NUM_CORES=8`` ran again in the
development build with the corrected edit, from the inputs of commit
c8cc8e0, 18:20 to 19:26 UTC. The route ran as before::

    eco1: 349 scan enable nets lose their wires
    [INFO DRT-0199]   Number of violations = 8191.
    [INFO DRT-0199]   Number of violations = 1295.
    [INFO DRT-0199]   Number of violations = 1018.
    [INFO DRT-0199]   Number of violations = 36.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.
    eco1: nets changed           196
    eco1: start cells moved      0
    eco1: worst setup            start 6.03 ps, placed 4.70 ps, routed 5.17 ps
    eco1: worst hold             start 5.99 ps, placed 5.99 ps, routed 5.95 ps

``signoff run signoff/wcb_eco1.toml --only electrical,frozen,goals,slack,equiv``
on it::

    PASS  equiv        6 of 6 items passed, 78 s
    PASS  frozen       7 of 7 items passed, 102 s
    PASS  electrical   13 of 13 items passed, 156 s
    PASS  slack        36 of 36 items passed, 157 s
    ERROR goals        4 of 10 items passed, 0 s
    figures: period_ns=0.9375 setup_slack_ns=0.005173 hold_slack_ns=0.006911

The goals of the bench figures and the die area have no figure in a run
that leaves those checks out; the four goals on the size passed (74 cells
added, 50 removed, none moved, 1,056 nets rerouted). Setup is +5.17 ps
(0.86 ps below release 1.0) and hold +6.91 ps at FF. Worst slew is 314.6 ps
at FF and 312.0 ps at SS. Then the full ``signoff run signoff/wcb_eco1.toml -j 11`` in the
development build (791 s)::

    SIGNOFF PASS wcb_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

with IR drop 1.3537% on ``VSS`` and 1.4111% on ``VDD`` and 47.50 mW, as on
the first database. The own checks (``make eco1-check-clock
eco1-check-cells eco1-check-layout eco1-check-scan eco1-check-four-state``)
all passed: ``clk`` insertion 279.1 ps and skew 55.4 ps at SS, SLVT 4,838 of
61,861 cells, 16 chains with 12,559 flops shifted, no unknown control
output. This was not the release run. Run ``release-1.1`` built the same
database again from a clean checkout of commit 82cc6a2, at 12 threads.
Its netlist, DEF, SPEF and GDS came out equal in content, and that run made the views and the
release bars from it (run record release-1.1). The extended
``+test=resets`` run passed on this database's final netlist as on the
first one's::

    BENCH RUN PASS: +test=resets on build/eco1/flow/results/asap7/wcb/base/6_final.v

Not checked
-----------

- The edited database was not simulated with the extended ``+test=resets``
  at gate level with delays; the netlist runs use unit-delay cell models.
- The sign-off DRC deck reads its own draw of windows, which holds 3 of the
  15 windows with ECO cells. Further draws on the release layout took in
  the other 12 (run record release-1.1, section DRC windows beyond
  sign-off's draw).
