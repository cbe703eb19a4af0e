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

Not yet seen failing: the bench's checks of bursts whose last beat has no
strobe, including the one after a reset.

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
   * - ``scripts/views/load.tcl``
     - a SPEF path that does not exist, an empty Liberty list
     - exit 1, "no parasitics file /nonexistent.spef", "VIEWS_LIBS names
       no Liberty file"
   * - ``flow/views.mk``
     - ``VIEWS_PARASITICS=estimate``, and the trial database without
       ``VIEWS_PARASITICS=placement``
     - make stopped, "VIEWS_PARASITICS is spef or placement, not
       'estimate'", and "No rule to make target ... 4_1_cts.spef"
