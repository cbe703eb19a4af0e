# Bali-WCB

Bali-WCB is the posted-write ordering and merge buffer at an I/O ring stop of a 32-core coherent network processor. It gathers uncached core stores and DMA writes into 64-byte lines, merges writes to the same line, answers the ring's snoops against what it holds, and releases each source's lines in program order, with fences and flushes: core lines as AXI4 MMIO writes, DMA lines as full-line ring writes. It is one flat ASAP7 block, top module `wcb`, 185.436 x 123.660 um, with ten `fakeregfile_64x64` register-file macros, built with OpenROAD-flow-scripts and our own Tcl hooks for a ring clock of 937.5 ps. The chip places two instances, one at each I/O ring stop.

![Routed design, run release-1.0](runs/release-1.0_routing.png)

The picture is release 1.0's layout. Release 1.1 adds 74 cells to it (`runs/eco1_cells.png`), and release 1.2 adds 60 groups of spare cells (`runs/eco2_spares.png`).

## Release 1.2, in progress

Release 1.2 adds spare cells for metal-only changes to release 1.1's final database and closes the reset-window tests that release 1.1 left open. The function does not change: release 1.2 ships release 1.1's RTL. It is not signed off.  In the development build (run `eco2`, `runs/eco2.rst`) the spare-cell database gives **SIGNOFF PASS** with `signoff/wcb_eco2.toml` and passes every own check, but no clean-checkout run has built it, and no views, read-back or release bars have been made from it. Until that release run, release 1.1 stays the release to use.

- `make eco2` places 60 groups of 13 tied-off spare cells (780 cells, all LVT: two scan flops, a clock gate, NAND2, NOR2, AOI22, OAI22, XOR2, two inverters, a buffer, a TIEHI and a TIELO) into filler sites of release 1.1's final database with every start cell held, routes the 120 tie nets incrementally, puts the fill back around the spares, extracts and writes the GDS (`flow/eco2_layout.tcl`). The plan (section Spare cells) derives the groups from the floorplan, and the design review (section Spare-cell review) lists the findings on it.
- `signoff/wcb_eco2.toml` judges it with the locked limits, equivalence against release 1.1's resynthesized patched RTL, a `[frozen]` table against release 1.1's database that keeps ports, pins, pin order, outline, placement, clock tree and logic with `spare_*` excepted, and goals on the size of the change (at most 858 cells added, none removed or moved, at most 1,262 nets rerouted).
- `scripts/check_spares.tcl` checks the count and kinds, the reach of every kind (each standard cell within 25 um of a spare of each kind), the ties, the open outputs and the router's pin access of every spare pin. The scan chain trace, the clock check and the cell check count unused spare flops apart and hold a used one to every rule of a flop (`runs/own-checks.rst`).
- The detailed route stopped twice on DRT-1231 at SI pins of unchanged CAM flops next to spare groups. The stage stops on that error, and the Makefile runs it again with the named nets' wires removed (`flow/eco2_access_nets.txt` holds the two found so far), since a second route in the same session stalled at 1,335 violations.
- `eco/eco2/bench.patch` adds the RW-2, RW-3, RW-4 and RW-5 cases to `+test=resets` on top of release 1.1's patches. Each was seen failing on a copy of the RTL that breaks its outcome, and the bench, 27 of 30 and 19 of 20 mutants and 100% line and branch coverage pass on release 1.2's testbench (run `eco2`).

| figure (run `eco2`, development build) | release 1.2 | release 1.1 (run `release-1.1`) |
|---|---|---|
| sign-off | SIGNOFF PASS, 29 checks, every own check passes | SIGNOFF PASS, with and without the release bars |
| spares | 60 groups, 780 cells; every standard cell within 19.93 um of a spare of every kind; 2,460 of 2,460 spare pins with access points | none |
| size of the change | 780 cells added (at most 858), none removed or moved, 1,133 nets rerouted (at most 1,262) | 74 added, 50 removed, 1,056 nets rerouted |
| setup at SS | +5.5 ps | +5.2 ps |
| hold at FF | +6.7 ps | +6.9 ps |
| worst slew (FF) | 314.1 ps | 314.6 ps |
| IR drop VSS, VDD | 1.35%, 1.41% | 1.35%, 1.41% |
| power at the workload | 47.51 mW | 47.50 mW |
| `clk` insertion and skew at SS | 278.9 and 55.1 ps | 279.1 and 55.4 ps |
| cell area | 9,704.1 um2 | 9,588.7 um2 |

## Release 1.1

Release 1.1 is commit 82cc6a2. Its figures come from run `release-1.1` (`runs/release-1.1.rst`): a fresh clone of that commit with `build/` linked to an empty folder, then `make signoff NUM_CORES=12 SIGNOFF_RECORD=wcb_eco1` (11,117 s), `make views`, `make views-readback` and `signoff run signoff/wcb_eco1.toml --release`. `make signoff` built release 1.0 and then the ECO from nothing and gave **SIGNOFF PASS** on both configurations, `signoff/wcb.toml` and `signoff/wcb_eco1.toml`, with every own check passing on both. The release bars then gave SIGNOFF PASS for the ECO with 30 checks and nothing pending. The commits after 82cc6a2 add this run's records and documents, and change no input of a stage, a view or a check.

Release 1.1 changes one reset outcome as a functional ECO on release 1.0's routed database: after a reset of `rst_n`, alone or with `presetn`, the ring ingress (`ring_in_ready`) and the AXI slave (`s_axi_awready`) stay closed until the configuration word sent after that reset has arrived, and then follow its `QUIESCE`. With `QUIESCE` clear they open at most 4 `pclk` plus 8 `clk` cycles after the later reset ends. Release 1.0 opened them for a few cycles with the `clk` domain's reset value of `QUIESCE`. `STATUS.IDLE` no longer reads 1 from a snapshot older than the last configuration word, a replayed word after `presetn` carries no `FLUSH`, and `presetn` alone sends one word, not two. The interface specification (section Resets), the design review (section Reset-window review) and the integration notes (section Resets and quiesce) give the new outcome and the drain procedure.

- `eco/eco1/rtl.patch` and `eco/eco1/bench.patch` change a copy of the RTL, testbench and model in `build/eco1/src`. Release 1.0's files stay as they are, and `make` still rebuilds its database with the same figures.
- `make eco1` synthesizes the patched copy, carries the 21 changed register inputs' cones and three new registers into release 1.0's final database (`scripts/eco/cone_patch.py`: 74 cells added, 50 removed), places the new cells with every other cell held, routes incrementally (`flow/eco1_layout.tcl`), fills, extracts and writes the GDS. `signoff/wcb_eco1.toml` judges it with the same locked limits, a `[frozen]` table against release 1.0's database and goals on the size of the change. Equivalence is proved against the resynthesized patched RTL.
- The hand-off views of `make views` are release 1.1's. Ports, pin shapes, pin order and the outline are release 1.0's (sign-off's frozen check).

| exit criterion | result | run |
|---|---|---|
| one clean-checkout run gives SIGNOFF PASS on both configurations with every own check passing | SIGNOFF PASS for `wcb` and `wcb_eco1`, and for `wcb_eco1` with the release bars; every own check passes on both | release-1.1 |
| the new test fails on release 1.0 and passes on release 1.1 | the extended `+test=resets` fails on release 1.0's RTL and final netlist (268 mismatches) and passes on the ECO's RTL and final netlist | eco1, release-1.1 |
| the change stays small and leaves release 1.0's cells in place | 74 cells added (at most 80), 50 removed (at most 60), none moved, 1,056 nets rerouted (at most 1,260); ports, pins, pin order, outline and clock tree unchanged | release-1.1 |
| release 1.0's margins kept, a loss over 1 ps explained | setup +5.2 ps (release 1.0: +6.0), hold +6.9 ps (+6.5), worst slew 314.6 ps (314.4), IR drop and power within 0.1% | release-1.1 |

## Targets and results

Release 1.1's figures, from run `release-1.1`, with release 1.0's from run `release-1.0` beside them. Timing figures are sign-off's, with extracted parasitics, over both modes and all three corners.

| target | release 1.1 | release 1.0 |
|---|---|---|
| `signoff` gives SIGNOFF PASS at every corner and mode | SIGNOFF PASS, with and without the release bars | SIGNOFF PASS, with and without the release bars |
| setup at SS, `clk` 937.5 ps, 28 ps uncertainty, 5% OCV | +5.2 ps worst over `func` and `shift` (`u_ring_ingress.skid_count[1]_reg` to `u_merge.m_table_full[0]_reg`, SS) | +6.0 ps, same path |
| hold at SS and FF, 8 ps uncertainty | +6.9 ps worst (FF, `ring_in_data[230]` to `u_ring_ingress.port_data_q[230]_reg`, both modes) | +6.5 ps (FF, `cfg_idle_time[5]_reg` to the scan input of `u_merge.g_slot[15].deadline_q[5]_reg`) |
| port delays 375 ps (ring), 470 ps (AXI), 4 ns (APB) | in the SDC, counted from the mean clock arrival; sign-off's sdc and clocks checks pass | the same |
| clock insertion at most 350 ps, skew at most 80 ps | 279.1 ps and 55.4 ps at SS, late-derated (own clock check) | 278.7 ps and 55.3 ps |
| SLVT at most 28% of cells | 7.82% (4,838 of 61,861 cells) (own cell check) | 7.82% (4,833 of 61,837) |
| static IR drop at most 3% per rail | VSS 1.35% (9.48 mV), VDD 1.41% (9.88 mV) (47.50 mW at the workload, each macro at the specified 1.5 mW) | 1.35% and 1.41% (47.46 mW) |
| slew, capacitance and fanout within the limits | sign-off electrical passes; worst slew 314.6 ps against 320 ps (FF; 312.0 ps at SS) | 314.4 ps (FF; 312.4 ps at SS) |
| starting utilization 54% | release 1.0's placement | 53.87% (place-r6) |
| signals on M1 to M7, power on M8 and M9 | routed on M2 to M7, 0 router violations; sign-off routing, DRC (50 of 247 windows; 13 more draws took in every window that holds an ECO cell, 213 together, all with 0 violations) and LVS pass | the same, DRC on 200 windows with fourteen more draws |
| die 1.5:1, fixed at RTL freeze | 185.436 x 123.660 um (22,931 um2), 1.4996:1, unchanged (frozen check) | the same |
| about 48,000 cells (ceiling 96,000) | 58,481 synthesized from the patched RTL, 52,110 without buffers and ties (sign-off's size count); 61,861 in the final database | 58,601, 52,144; 61,837 |
| exactly ten `fakeregfile_64x64`, no `fakeregfile_128x64` | ten, none | ten, none |
| merge and release throughput at least 34.1 GB/s | 34.13 and 34.13 GB/s | the same |
| line close to first beat at most 5 cycles | 4 | 4 |
| snoop miss response at most 4 cycles, hit at most 4 after the last beat | 3 and 3 | 3 and 3 |
| mutants: 85% of 30 over all modules, 70% of 20 in control | 27 of 30, 19 of 20 (on the patched RTL) | 27 of 30, 19 of 20 |
| coverage: 90% of lines and of branches | 100% and 100% | 100% and 100% |
| timing models agree with the block | setup and hold equal at all 791 timed inputs at every corner; clock to output differs as listed under Open | the same |

## Release 1.0

Release 1.0 is commit 00d759c, and it stays buildable: `make signoff` builds it first, and `signoff/wcb.toml` judges it. Its figures come from run `release-1.0` (`runs/release-1.0.rst`): a fresh clone of that commit with `build/` linked to an empty folder, then `make signoff NUM_CORES=12 SIGNOFF_ARGS=--record` (6,773 s), `make views`, `make views-readback` and `signoff run signoff/wcb.toml --release`. The release run gave **SIGNOFF PASS**: 29 checks passed with the release bars and nothing is pending. The release 1.1 commits add the ECO beside release 1.0 and change no input of its stages. Run `release-1.1` built release 1.0 again from an empty folder with the same figures.

| exit criterion | result | run |
|---|---|---|
| sign-off passes at every corner and mode with the targets | SIGNOFF PASS with the release bars, in `func` and `shift` at SS, TT and FF; every own check passes | release-1.0 |
| the testbench measures both latency bounds and 34.1 GB/s sustained on the rebanked buffer, and checks program order under fences, flushes and snoop hits | close to first beat 4 cycles (at most 5), snoop response 3 cycles on a miss and 3 after the last beat on a hit (at most 4), merge and release 34.13 GB/s on the ten-macro buffer; the reference model checks program order and content of every released line in every run, with fences in the fences and order runs, flushes in the order and apb runs, and snoop hits in the snoops, latency and order runs; all ten runs pass | release-1.0 |
| the netlist holds no `fakeregfile_128x64` and exactly ten macros | ten `fakeregfile_64x64`, no `fakeregfile_128x64` (own cell check on the final database and netlist, sign-off's macros check) | release-1.0 |

Release 1.0's hand-off views come from `make views VIEWS_DB=build/flow/results/asap7/wcb/base/6_final.odb`. How a chip team places the block, feeds it, clocks it, resets it and reads the views is in the integration notes (`doc/integration.rst`).

## Status

The RTL of release 1.0 is frozen at 1861ebd with the outline above (`doc/plan.rst`, section RTL freeze). Release 1.1 changes it only through `eco/eco1/rtl.patch`. A further RTL change needs a reason from a report, a review finding or a failing test, and goes in as an ECO of its own.

Closed:

- Interface specification, plan, design review table (with the power-grid, reset-window and spare-cell reviews), verification plan and protocol model findings, in `doc/`. Integration notes in `doc/integration.rst`: supply interface and power, clock entry and insertion per corner, port budgets and pins, resets and quiesce, the register-file model, hand-off views, their read-back and what was not checked.
- Full-size RTL of every unit, with `LINE_SLOTS` 48.
- Testbench of ten runs and reference model; every run passes on the RTL and on the synthesized and final netlists, and coverage (100% of lines and branches) runs in CI.
- Two Murphi protocol models (`make model`, outside CI), each with broken variants that fail.
- Constraints for the `func` and `shift` modes and the flow. The flow repairs the scan inputs' hold against a tester edge 15 ps earlier than sign-off's.
- Flow stages to GDS in the Makefile, each rerun only when its inputs' content changes: synthesis, scan swap, floorplan, power grid, placement with the scan chains stitched, clock tree with its own hooks, global route with a final slew repair, detailed route, a timing ECO by threshold-voltage swaps, fill, final report and GDS. The flow repeats exactly at a pinned thread count.
- Power grid designed from the drop split by layer (`grid-trial1`): M8 and M9 straps of 2 um every 7.2 um per rail, M7 every 10.752 um, M5 every 2.688 um. The supply interface that the chip must provide (a feed site every 43.2 by 54 um on each rail) is in the integration notes; the drop above it is the chip's.
- 16 scan chains stitched by placement; the floorplan check in CI follows every chain from port to port, and the scan shift simulation shifts every chain of the final netlist of both releases.
- Own checks in `make signoff`, on every release, each seen failing on a bad input (`runs/own-checks.rst`): clock insertion and skew at every corner and mode (`scripts/check_clock.tcl`), SLVT share and macro count (`scripts/check_cells.tcl`), outline, pin sides and ring order (`scripts/check_layout.tcl`), scan shift through every chain (`scripts/scan_shift.sh`), four-state simulation after reset (`scripts/four_state.sh`), for release 1.1 the cone copy's random check (`scripts/eco/cone_patch.py`), and for release 1.2 the spare check (`scripts/check_spares.tcl`).
- The functional ECO of release 1.1 (`make eco1`, run `eco1` and `release-1.1`).
- Hand-off views of both releases (`make views`) and their read-back at every port with a comparison of model and block (`make views-readback`, `scripts/views/readback_compare.py`), runs `release-1.0` and `release-1.1`.
- `runs/signoff.csv` holds the sign-off figures of release 1.0 (run `release-1.0`) and of release 1.1 (run `release-1.1`), written by `signoff run --record` within `make signoff`, and those of release 1.2's development database (run `eco2`).

Open:

- The sign-off DRC deck ran on 50 of the die's 247 windows in each release run (its own draw). On release 1.1's layout, thirteen more draws of the same check (`--seed`) passed and covered 213 windows together, every window that holds an ECO cell among them; 34 windows, 26 of them in the three southern rows around the macro row, were not checked by the deck on release 1.1 (`runs/release-1.1.rst`). On release 1.0's layout fourteen more draws covered 200 windows.
- The timing models' latest clock to output is up to 10.7 ps earlier than the block's own at 10 fF (the model leaves out the resistance of the wire from a port buffer to its pin), and their earliest clock to output up to 21.3 ps later at SS and 12.2 ps at FF (one table per edge, from the latest arrival). A top's setup and hold on paths from the outputs need that margin (integration notes, section Read-back).
- Release 1.0 opens the ring ingress and the AXI slave for a few cycles after a drained reset of `rst_n` alone. Release 1.1 closes that gap, so a chip should take release 1.1.
- In the release 1.1 ECO, the 349 scan enable nets are routed again, because an incremental route over release 1.0's wires stopped on SE pins without an access point (DRT-1231). The detailed route took 37 minutes at 12 threads in the release run (58 to 74 minutes at 8 threads before), and clock nets were among the nets that the router moved aside (138 in the first ECO database; clock insertion and skew at SS rose by 0.4 and 0.1 ps).
- Hold at FF has 6.9 ps to spare on an input path, and the worst slew is 5.4 ps under its limit (FF). A top that times the block flat may read hold inside the block a few ps worse than the block alone.
- The kit's register-file Liberty carries placeholder power (about 5.9 mW a macro at the workload). Sign-off reads a copy without it (`flow/macro_power_view.tcl`), so that each macro draws the specification's 1.5 mW.
- Mutant survivors 0, 10, 22 and 106, with reasons in the verification plan (two with no port-visible effect, two affecting performance only).
- Release 1.1's testbench has the known reset-window gaps (design review, section Coverage status): its RW-4 case catches the fault in 4 of 6 phases, its RW-3 case does not check a flush lost to `presetn`, and RW-2 and RW-5 have no case. Release 1.2's testbench closes them, each new case seen failing on a broken copy of the RTL (`runs/eco2.rst`). Its RW-3 case loses the flush with `clk` stopped, so a `presetn` inside the `FLUSH` write's own access is not tested, and the specification does not say how software recovers a lost flush.
- Release 1.2 is not signed off (section Release 1.2, in progress). Its incremental detailed route stops with DRT-1231 on the SI pins of unchanged CAM flops next to spare groups (two so far, each in a run of about 45 minutes), although the router's pin access gives those pins an access point. Each such net's wires are removed in the next run. The sign-off DRC deck ran on its own 50 of 247 windows of release 1.2's GDS. Seven more draws passed with 0 violations and took 184 windows together, 93 of the 98 that hold a spare (`runs/eco2.rst`).
- The spare check judges pin access by the router's `pin_access`, not by a route to each spare pin, and checks the low tie of the spare flops and clock gates but not the planned tie level of each gate.
- The ECO's netlist was simulated with unit-delay cell models, not with delays.
- The flow SDC's multicycle on `scan_en` rests on the tester rule in the interface specification (section Scan); the scan shift testbench asserts that its own stimulus keeps that rule, which is not a proof for the tester.
- The register-file macros have a typical-only timing view and no layout, so their timing, power and IR figures are estimates.
- No chip top has read the views; only the read-back sessions have.

## Tools

| tool | version installed here |
|---|---|
| OpenROAD-flow-scripts (at `FLOW_HOME`, default `/opt/orfs/flow`) | OpenROAD 26Q2 |
| Yosys, with `read_slang` built in | 0.69 |
| Verilator | 5.046 |
| Icarus Verilog | 13.0 |
| rumur (protocol models, outside CI; `make model` installs it) | Debian package |
| `signoff`, the project's sign-off command | 1.6d |

`signoff` is required: it is the project's sign-off, and only its SIGNOFF PASS is signed off.

## Running

The test command is

```
make ci
```

which `.ci/run` calls after it has installed or found the tools. It runs the sign-off's lock, design and bench checks on releases 1.0 and 1.1 and, on release 1.2's patched copy, also mutants and coverage, side by side, then synthesis, floorplan and global placement with the scan chains stitched, the floorplan and scan chain check, and the early sign-off run on the placed database, in about 20 minutes.

Outside CI:

- `make signoff` builds release 1.0 to GDS, then release 1.1's ECO and release 1.2's spare cells, and runs `signoff` on the three configurations side by side with every own check on each. Release 1.1's part took about three hours at 12 threads (run `release-1.1`); release 1.2's has not been timed in one run. `SIGNOFF_RECORD=wcb_eco2` writes release 1.2's figures to `runs/signoff.csv`.
- `make eco1` and `make eco2` build only the ECOs' databases, `make eco1-images` and `make eco2-images` draw them with the new cells marked, and `make eco2-grt` stops release 1.2's stage after global routing.
- `make views` builds the hand-off views from release 1.2's final database, and `make views-readback` reads them back as a chip top would and compares each model with the block. `VIEWS_DB=build/eco1/flow/results/asap7/wcb/base/6_final.odb` gives release 1.1's views and `VIEWS_DB=build/flow/results/asap7/wcb/base/6_final.odb` release 1.0's.
- `signoff run signoff/NAME.toml --release`, with `wcb`, `wcb_eco1` or `wcb_eco2`, judges the release bars on a built design.
- `make final-images` draws the layout and congestion pictures, and `make model` runs the protocol models.

Results go to `build/`.
