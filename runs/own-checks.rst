own-checks: each own check seen failing on a bad input
=======================================================

Each check that the project writes was run once on a deliberately bad
input, in a scratch folder under ``build/``, and failed as below. None of
these inputs is committed.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - check
     - bad input
     - what it printed or did
   * - ``scripts/check_macros.tcl``
     - the synthesized netlist with ``u_release.u_order.u_macro`` changed to
       ``fakeregfile_128x64``
     - exit 1, "u_release.u_order.u_macro is a fakeregfile_128x64 ... 9
       fakeregfile_64x64, expected 10"
   * - technology set-up and synthesis
     - an RTL copy that instantiates ``fakeregfile_128x64``
     - ``make synth`` stopped at elaboration: "unknown module
       'fakeregfile_128x64'"
   * - ``scripts/check_floorplan.tcl``
     - the placed database with ``u_data_b1_l2`` mirrored to MY
     - exit 1, "u_data_b0_l2 pins east, u_data_b1_l2 pins east: not face
       to face"
   * - ``scripts/check_floorplan.tcl``, macro inside the core
     - the placed database with ``u_data_b1_l3`` moved 4 um from the east
       core edge
     - exit 1, "u_line_buffer.u_data_b1_l3.u_macro lies outside the core"
   * - ``model/murphi/run.sh``
     - eight broken model variants, a planted error, a time-out, rumur
       missing from PATH
     - each broken variant failed with its expected message; the planted
       error and the time-out gave exit 1, the missing tool exit 2
   * - the testbench
     - six broken RTL copies (fence ready not dropped, freed slot kept in
       the hit vector, DMA B before ring acceptance, no 15-write limit, a
       DMA line that never idle-closes, a line full on any strobe), and the
       sign-off's drawn mutants
     - every copy failed at least one run; the mutation check catches 26 of
       30 and 18 of 20 (run ``mutants-2``)

The bench's checks of bursts whose last beat has no strobe were seen failing
in run ``mutants-3``, on the drawn mutant that keeps DMA ID 7's owed count
through reset and on the one that keeps ID 4's owed count after its grant
(``ERROR cycle 8075: empty last beat behind a closed line: 1 B responses,
expected 2`` and ``ERROR cycle 2821: s_axi: B for ID 4 ... before the ring
accepted the line holding its last beat``).

Scan shift and four-state simulation
------------------------------------

Both checks were developed on the placed design after scan stitching
(``build/exp/stitch/wcb_stitched.v``, 12,556 scan flops), because the final
netlist did not exist yet. On that netlist ``scripts/scan_shift.sh`` passes
in 101 s and ``scripts/four_state.sh`` in 33 s. The bad inputs were made in
``build/`` and are not committed.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - check
     - bad input
     - what it printed or did
   * - ``scripts/scan_shift.sh``
     - the stitched netlist rewritten by ``scripts/scan_shift_break.py``:
       in chain 3 the SI of ``u_merge.core_line_q[10][15]_reg`` moved to
       the QN of the flop two places before it, and in chain 7 the SE of
       ``u_ring_ingress.port_data_q[80]_reg`` tied low
     - exit 1, "chain 3 forks after u_merge.core_line_q[3][15]_reg to
       u_merge.core_line_q[10][15]_reg, u_merge.core_line_q[12][15]_reg",
       "716 of 12556 flops on no chain", "chain 7: 38 of 64 bits wrong
       after 815 flops, first at bit 0 (the pattern never arrives)",
       "SCAN SHIFT FAIL: 14 of 16 chains shift, 4 faults"
   * - ``scripts/scan_shift.sh``, wrong clock
     - the stitched netlist with the CLK of ``apb_pready_reg`` (chain 15)
       moved to ``clk``, traced only
     - exit 1, "chain 15 holds 1 flops clocked from clk, expected pclk
       (first apb_pready_reg)"
   * - scan testbench, ``scan_en`` settling
     - the built testbench run with ``+scan_en_wait=9``, so that the first
       shift edge comes 95 ns after the ``scan_en`` edge
     - "clock edge at 115.0 ns, 95.0 ns after the scan_en edge", "2 clock
       edges within 10 cycles of a scan_en edge", "SCAN SHIFT TESTBENCH
       FAIL"
   * - ``scripts/four_state.sh``, RTL
     - an RTL copy (``--rtl``) without the reset of ``bvalid_q`` in
       ``wcb_axi_ingress``
     - exit 1, "s_axi_bvalid is x in clk cycle 1 after reset", then
       ``s_axi_awready`` unknown from cycle 5 on, no DMA response and no
       ring beat, "RTL FAIL, netlist PASS"
   * - ``scripts/four_state.sh``, netlist
     - the stitched netlist with the D of ``s_axi_bvalid_reg`` tied to its
       own QN, a flop with no reset
     - exit 1, "netlist: s_axi_bvalid is x in clk cycle 1 after reset",
       1,685 unknown outputs, "RTL PASS, netlist FAIL"
   * - both scripts
     - the default final netlist before it existed, and yosys missing from
       ``PATH``
     - exit 1, "cannot read build/flow/results/asap7/wcb/base/6_final.v"
       and "yosys not found"

The cell models come from the kit's typical-corner Liberty through Yosys
(``read_liberty``), since the kit's Verilog covers only the RVT flavour and
needs its specify blocks. Liberty gives the clock gates as a state table,
which Yosys skips, so ``tb/gate/asap7_icg.v`` holds our own latch model of
every ICG size. The Verilator shift run is two-state and starts every flop
from random values, so it cannot show unknowns. The Icarus runs start every
flop and macro word at X. The RTL run is optimistic (an unknown ``if``
takes its else branch) and the netlist run is pessimistic, so the netlist
run is the stronger check of the two.

In the four-state run ``ring_out_beat``, ``s_axi_bresp`` and ``m_axi_wlast``
are unknown while their valid is low, because they are held in registers
without a reset. They are checked only while the valid is high. Every valid,
ready, ``ring_snp_rsp_hit``, ``apb_pready`` and ``apb_pslverr`` is checked in
every cycle.

Clock, cell and layout checks
-----------------------------

``scripts/check_clock.tcl``, ``scripts/check_cells.tcl`` and
``scripts/check_layout.tcl`` are meant for the final routed database. They
were developed on the database after clock tree synthesis of a clock-stage
trial (``4_1_cts.odb``, placed, with a tree), because no routed design
exists yet. Without SPEF the clock check estimates parasitics from
placement with the platform's ``setRC.tcl``. It runs one openroad session
for each corner (SS, FF, TT, each with the macro's typical Liberty) and each
mode. On the trial the six sessions take 2 min 20 s to 2 min 50 s in all
(21 to 32 s each, two threads). The cell check takes 2 s and the layout
check 1 s.

The clock check takes the late arrival of the rising edge at every
register and macro clock pin, with the SDC's 5% derate, as the setup check
sees it. Insertion is the latest arrival of a clock and skew is its latest
minus its earliest. The same figures with the derates set to 1 are
printed beside them and are not judged. On the trial, the insertion at TT
in ``func`` (336.9 ps at ``u_merge.g_slot[43].deadline_q[6]_reg``) equals
the maximum latency that ``report_clock_latency`` gives.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - check
     - bad input
     - what it printed or did
   * - ``scripts/check_clock.tcl``
     - the trial database as it is
     - exit 1, "slow func clk insertion 417.9 ps over 350.0 ps at
       u_merge.g_slot[7].source_q[1]_reg/CLK", "typical func clk skew
       86.7 ps over 80.0 ps", and in each ``shift`` session "2928 of 12259
       clock pins have no rising clock arrival"
   * - ``scripts/check_clock.tcl``
     - a SPEF written by ``estimate_parasitics -spef_file``, which holds no
       clock nets
     - exit 1, "1671 clock tree drivers have no parasitics in
       build/owncheck/estimated.spef (clk, clkbuf_leaf_0_clk/Y, ...)" in
       every session. Without that test the insertion would have read
       204.9 ps at SS, well inside the limit.
   * - ``scripts/check_clock.tcl``
     - on the routed design of ``full-r2``, after the check learned to pass
       over the tree builder's dummy loads (whose output nets have no load
       and no wire): its SPEF with the loaded leaf net
       ``clknet_leaf_9_clk`` removed
     - exit 1, "1 clock tree drivers have no parasitics in
       build/owncheck/clock_nospef/missing_leaf.spef (clkbuf_leaf_9_clk/Y
       ...)" in every session
   * - ``scripts/check_clock.tcl``
     - a missing SPEF, the SS list given as the FF list, no database
     - exit 1 before any session, "cannot read SPEF ... for the fast
       corner", "CLOCK_CHECK_LIBS_FAST: ..._SS_... is not a FF library",
       "CLOCK_CHECK_DB is not set or not readable"
   * - ``scripts/check_cells.tcl``
     - a copy of the trial database with 15,000 RVT logic cells swapped
       for their SLVT twins and ``u_line_buffer.u_data_b1_l3.u_macro``
       removed, and the synthesized netlist with ``u_release.u_order.u_macro``
       changed to ``fakeregfile_128x64``
     - exit 1, "SLVT 18891 of 58563 counted cells, 32.26% (limit 28.0%)",
       "database: 9 fakeregfile_64x64, ... (expected 10, 0, 0)",
       "netlist: 9 fakeregfile_64x64, 1 fakeregfile_128x64 (expected 10, 0)"
   * - ``scripts/check_layout.tcl``
     - the same copy, with ``ring_in_valid`` moved just east of
       ``ring_in_core[0]`` and ``clk`` moved 20 um up the west edge
     - exit 1, "ring_in_core[0] is not east of ring_in_valid", "clk is not
       the lowest pin of the west edge; clk is 22.64 um from the south
       edge, outside the 5.0 um corner"

Figures on the trial database, with parasitics estimated from placement
(late arrivals, ps):

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 15 15 15 15

   * - corner
     - mode
     - clock
     - insertion
     - skew
     - port registers from the mean
     - worst register clock-pin slew
   * - SS
     - func
     - ``clk``
     - 417.9
     - 92.0
     - -26.6
     - 85.1
   * - FF
     - func
     - ``clk``
     - 296.1
     - 87.2
     - 23.7
     - 76.0
   * - TT
     - func
     - ``clk``
     - 336.9
     - 86.7
     - 23.9
     - 77.0
   * - SS
     - func
     - ``pclk``
     - 142.9
     - 8.4
     - 5.1
     - 20.0

The cell check counts logic cells and ties (LEF classes CORE, CORE TIEHIGH
and CORE TIELOW) and leaves out fill, decap, taps, endcaps and macros. On
the trial it finds 3,891 SLVT of 58,563 counted cells (6.64%), ten
``fakeregfile_64x64`` and no ``fakeregfile_128x64``, in the database and in
the synthesized netlist. The layout check finds 55.07% utilization (cells,
ties and macros over the core, against the starting 54%, with no final
limit in the plan), a 1.4996:1 die, every pin on its side, ``clk`` 2.64 um
from the south edge, and the 744 ring pins in order.

In ``shift`` the case analysis on ``scan_en`` reaches the SE pin of every
clock gate. That makes the fall arc's condition of the ICG true, and
OpenSTA then disables the gate's unconditional rise arc from CLK to GCLK,
so the 2,928 flops behind the 96 gates get no rising clock at all. With the
case set on the flops' SE pins only, in a copy of the ``shift`` SDC, every
clock pin had its arrival and the figures equalled those of ``func``. The
committed SDC is unchanged, and the clock check fails in ``shift`` until it
is.

Not judged by these checks, because ``signoff`` judges them: the port
registers' offset from the mean (sign-off clocks check, 5% of the period),
clock-pin slew against any SDC limit (electrical check) and against 60 ps
at TT (clocks check), and signal routing above M7 (routing check). The
clock check prints the first two as information and reports whether the SDC
sets a clock-path transition limit. A copy of the ``func`` SDC with
``set_max_transition -clock_path 60`` was reported as such. The trial's
figures are not those of the final design, whose tree and routing are not
built yet.

Hand-off views
--------------

The views build stops on the inputs below. The abstract's pin check was
also seen failing on the routed ``gcd`` example of OpenROAD-flow-scripts for
ASAP7, whose supply pins stand on M6. The other bad inputs were copies of
the clock-stage trial database and of the constraints.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - check
     - bad input
     - what it printed or did
   * - ``scripts/views/abstract.tcl``, pin layers
     - the routed ``gcd`` example, supply pins on M6
     - exit 1, "VSS (GROUND) stands on M6 in the database"
   * - ``scripts/views/abstract.tcl``, abstract against database
     - the trial's abstract with ``apb_paddr[0]`` moved from M4 to M3, put
       in place of the written file
     - exit 1, "abstract: pin apb_paddr[0] on M3, database M4",
       "abstract: 1 pin mismatches"
   * - ``scripts/views/views_sdc.tcl``
     - a copy of ``wcb_common.sdc`` without ``set_driving_cell``, and a
       copy of ``wcb_func.sdc`` without its ``source`` line
     - exit 1, "has no set_driving_cell line to leave out", and "sources
       wcb_common.sdc 0 times, expected once"
   * - ``scripts/views/views_sdc.tcl``, output load
     - a copy of ``wcb_common.sdc`` without ``set_load``, and a copy of
       ``wcb_func.sdc`` with a ``set_load`` line of its own
     - exit 1, "has no set_load line to leave out", and "has a set_load
       line of its own"
   * - ``scripts/views/load.tcl``
     - a SPEF path that does not exist, an empty Liberty list
     - exit 1, "no parasitics file /nonexistent.spef", "VIEWS_LIBS names
       no Liberty file"
   * - ``flow/views.mk``
     - ``VIEWS_PARASITICS=estimate``, and the trial database without
       ``VIEWS_PARASITICS=placement``
     - make stopped, "VIEWS_PARASITICS is spef or placement, not
       'estimate'", and "No rule to make target ... 4_1_cts.spef"

Empty last beats at the response limit
--------------------------------------

The axi run's case of eight DMA ID 4 bursts, seven of them ending in an
empty beat behind a closed line held at the ring egress, was run on two
broken RTL copies in ``build/cov_scratch``. Both failed the axi run.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - bad input
     - what it printed
   * - ``wcb_merge`` with ``m_push_new`` held at 0, so a line that opens
       with eight owed responses is pushed with a stale slot
     - "ring_out: DMA ID 4 released line 0b14000040 strobes
       ffffffffffffffff in cycle 2576 that matches no run of its program
       order", 1 mismatch, ``BENCH FAIL``
   * - ``wcb_merge`` with ``!last_live_q[d]`` left out of the owed
       response choice, so a held closed line no longer holds back the
       responses of empty last beats
     - "empty bursts at the limit: 6 B responses for DMA ID 4 while its
       line was held", and before it the older checks of empty last beats:
       "s_axi: B for ID 0 burst at 2c400001100 in cycle 1697 before the ring
       accepted the line holding its last beat", "empty last beat behind a
       closed line: 1 B responses for DMA ID 0 while its line was held", 13
       mismatches, ``BENCH FAIL``

The first copy changes a branch that only this case reaches in the coverage
run.

Scan chains in the floorplan check
----------------------------------

``scripts/check_floorplan.tcl`` follows each of the 16 chains from
``scan_in[i]`` through port buffers to ``scan_out[i]`` on the placed
database. On the stitched ``3_3_place_gp.odb`` it passes with chains of 814
to 831 flops (clk) and 317 (pclk). On a copy in which the first flop of
chain 3 had its SI put back on its own D and one pclk flop was moved to the
clk net, it failed::

    FAIL scan_chains: chain 3 forks or stops after scan_in; chain 15 holds apb_prdata\[4\]_reg on clk; 815 of 12556 scan flops on no chain
    9 passed, 1 failed

View read-back
--------------

``scripts/views/readback.tcl`` (``make views-readback``) reads the abstract
and one corner's model as a chip top would and takes setup, hold and clock
to output at a few ports of each interface. It was run on the views of
``full-r2`` in a scratch folder and failed on two bad copies:

- the slow model with the ``setup_rising`` group of ``ring_in_valid``
  removed: "ERROR: ring_in_valid has no setup check against clk", then
  "ERROR: 1 figure(s) could not be read", exit 1;
- the abstract with the macro renamed: "ERROR: .../wcb.lef has no macro
  wcb", exit 1.

The read-back now takes every port (``READBACK_PORTS=all``), and
``scripts/views/readback_compare.py`` compares each corner's model report
with the block's. On the slow reports of the views of ``full-r4``, in a
scratch folder, it failed on three bad copies:

- the block report with the setup of ``ring_in_valid`` raised by 1 ps:
  "ERROR: ring_in_valid: setup 71.6 ps in the model, 72.6 ps in the block",
  exit 1;
- the block report without its ``s_axi_bvalid`` line: "ERROR: s_axi_bvalid
  against clk is only in the model report", exit 1;
- the same with a line that is not a report row appended: "ERROR:
  .../b2.rpt:1536: cannot read 'garbage line'", exit 1.

DRC window count
----------------

``scripts/drc_windows.py`` places each window GDS of sign-off's drc check on
the die's 19 by 13 grid by the extent of its via layers, and counts the
windows that several draws cover together. It is a review aid, not a check
of the layout. On the windows of the sign-off draw of ``full-r4`` and of
``--seed 1``, in a scratch folder, it failed on three bad inputs:

- an empty folder: "ERROR: /tmp/drcbad has no window*.gds", exit 1;
- a window GDS with the via layers V1 to V4 cleared: "ERROR:
  /tmp/drcbad/window0.gds: no via shape to place the window by", exit 1;
- a grid of 10 by 13 in place of 19 by 13: "ERROR: .../drc: 50 window files
  fall in 47 windows, so the grid does not match the draw", exit 1.

ECO cone copy
-------------

``scripts/eco/cone_patch.py`` replays the Tcl edit it writes on a copy of
the database's netlist and compares every register input and output port
with the resynthesized netlist on random vectors. A copy of the script whose
first rewired pin is connected to ``rst_n`` in place of its cone, run on
release 1.0's final netlist and the ECO's synthesis, failed::

    random check: 14834 of 14835 sinks agree on 32768 vectors
    MISMATCH: apb_prdata[0]_reg/D
    ECO PATCH FAIL: 1 sinks differ after the patch

with exit 1. The check does not look at port buffers: the first ECO
database wired six input ports to new cells ahead of their buffers, which
sign-off's electrical check found (run ``eco1``).

Spare cells
-----------

Release 1.2 adds 60 groups of tied-off spare cells. The scan chain trace,
the clock check and the cell check count an unused spare flop (every input
on a net that a TIEHI or TIELO drives, output open) apart and report the
count, and hold a spare with any pin off a tie net to every rule of a flop.
``scripts/check_spares.tcl`` checks the spares themselves. The bad inputs
were copies of release 1.1's final database and netlist with 61 spare
groups (785 cells) added by a scratch script, each broken as listed, in a
scratch folder outside the repository.

With the spares and the scripts as they were before, the clock check failed
in all six sessions and the trace failed::

    12579 register and macro clock pins reached by a clock, the design has 12679 register and 20 macro clock pins
    FAIL: 120 of 12679 flops on no chain (first spare_g00_flop0, ...)

With the changed scripts every check passed on that copy, with ``NOTE 120
unused spare flops and 60 unused spare clock gates counted apart`` and
``12559 on traced chains, 120 unused spare flops counted apart``. The bad
inputs:

- ``SI`` of ``spare_g05_flop0`` moved to a functional net. The clock check
  failed in all six sessions ("12579 ... reached by a clock, the design has
  12560 register and 20 macro clock pins") and the trace failed ("FAIL: 1 of
  12679 flops on no chain (first spare_g05_flop0)").
- A spare clock gate's ``CLK`` moved to a functional net. The clock check
  failed its new clock-gate rule in all six sessions ("96 clock gate clock
  pins reached by a clock, the design has 97 clock gates").
- A spare flop's ``CLK`` moved onto a clock leaf net. The clock check
  counted it as a sink and failed for the missing parasitics of the changed
  leaf, and the trace failed on the flop.
- One spare input left floating. The spare check failed: "FAIL ties:
  spare_g07_nand0/B is floating".
- The channel group ``spare_g51`` removed. The spare check failed its count
  and its reach, with 465 cell and kind pairs beyond 25 um ("50 cells beyond
  25.0 um from every flop spare, worst 30.38 um at _068960_"). With an
  interior group removed only the count failed, since the neighbouring
  groups still reached every cell within 19.93 um.
- A used SLVT spare with the SLVT limit set just under the share. The cell
  check failed ("SLVT 4839 of 61863 counted cells, 7.82% (limit 7.8%)"); the
  script as it was passed that copy at 7.72%, since it counted the unused
  spares into the total.

On releases 1.0 and 1.1 the changed checks print the same figures as before
and a count of 0 spares. The spare check judges pin access with the
router's ``pin_access`` on the whole block, with each open spare pin on a
scratch net in memory, because the router gives unconnected pins no access
point. It shows that each pin has an access point with the cells as placed,
not that a route to it fits among the existing wires. It checks the low tie
of the flops and clock gates, not the planned tie level of each gate.
