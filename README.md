# Bali-WCB

Bali-WCB is the posted-write ordering and merge buffer at an I/O ring stop of a 32-core coherent network processor. It gathers uncached core stores and DMA writes into 64-byte lines, merges writes to the same line, answers the ring's snoops against what it holds, and releases each source's lines in program order, with fences and flushes: core lines as AXI4 MMIO writes, DMA lines as full-line ring writes. It is one flat ASAP7 block, top module `wcb`, 185.436 x 123.660 um, with ten `fakeregfile_64x64` register-file macros, built with OpenROAD-flow-scripts and our own Tcl hooks for a ring clock of 937.5 ps. The chip places two instances, one at each I/O ring stop.

![Routed design, run release-1.0](runs/release-1.0_routing.png)

## Release 1.1, not signed off yet

Release 1.1 changes one reset outcome as a functional ECO on release 1.0's routed database: after a reset of `rst_n`, alone or with `presetn`, the ring ingress (`ring_in_ready`) and the AXI slave (`s_axi_awready`) stay closed until the configuration word sent after that reset has arrived, and then follow its `QUIESCE`. With `QUIESCE` clear they open at most 4 `pclk` plus 8 `clk` cycles after the later reset ends. Release 1.0 opened them for a few cycles with the `clk` domain's reset value of `QUIESCE`. `STATUS.IDLE` no longer reads 1 from a snapshot older than the last configuration word, a replayed word after `presetn` carries no `FLUSH`, and `presetn` alone sends one word, not two. The interface specification (section Resets), the design review (section Reset-window review) and the integration notes (section Resets and quiesce) give the new outcome and the drain procedure.

- `eco/eco1/rtl.patch` and `eco/eco1/bench.patch` change a copy of the RTL, testbench and model in `build/eco1/src`; release 1.0's files stay as they are, and `make` still rebuilds its database with the same figures.
- The extended `+test=resets` fails on release 1.0's RTL and final netlist (268 mismatches) and passes on the ECO's RTL and netlist (`runs/eco1.rst`).
- `make eco1` synthesizes the patched copy, carries the 21 changed register inputs' cones and three new registers into release 1.0's final database (`scripts/eco/cone_patch.py`: 74 cells added, 50 removed), places the new cells with every other cell held, routes incrementally (`flow/eco1_layout.tcl`), fills, extracts and writes the GDS. `signoff/wcb_eco1.toml` judges it with the same locked limits, a `[frozen]` table against release 1.0's database and goals on the size of the change.

Release 1.1 has no release commit yet. The first ECO database (run `eco1`, built from commit c891e8d) passed every sign-off check but one: the cone copy had wired six `apb_paddr` port nets to new cells ahead of their input buffers (electrical, port_buffers). Its figures, against release 1.0's: setup +5.04 ps (+6.03), hold +6.97 ps (+6.45), worst slew 314.3 ps (314.4), IR drop 1.35% and 1.41%, 47.50 mW (47.46), 1,067 nets rerouted, no start cell moved; every own check passed. The cone copy now takes a port from its input buffer. A second database with that edit, built in the development build from commit c8cc8e0, gave SIGNOFF PASS with every own check passing: setup +5.17 ps, hold +6.91 ps, 1,056 nets rerouted (`runs/eco1.rst`, section Second database). Release 1.1 is signed off only by one clean-checkout run of `make signoff`, `make views`, `make views-readback` and `signoff run signoff/wcb_eco1.toml --release` that gives SIGNOFF PASS on both configurations; that run has not been made.

## Release 1.0

Release 1.0 is commit 00d759c. Its figures come from run `release-1.0` (`runs/release-1.0.rst`): a fresh clone of that commit with `build/` linked to an empty folder, then `make signoff NUM_CORES=12 SIGNOFF_ARGS=--record` (6,773 s), `make views`, `make views-readback` and `signoff run signoff/wcb.toml --release`. The release run gave **SIGNOFF PASS**: 29 checks passed with the release bars and nothing is pending. The build is the same as that of `full-r4` (equal netlist, equal sign-off figures, a GDS that differs only in its date records). Later commits change documents, run records, a review script for DRC windows (`scripts/drc_windows.py`) and a comment of the sign-off configuration, not the design, the flow, the views or any limit. The release 1.1 commits add the ECO beside release 1.0 and change no input of its stages; at commit c891e8d, `make signoff` gave SIGNOFF PASS for `signoff/wcb.toml` again with release 1.0's figures (run `eco1`).

| exit criterion | result | run |
|---|---|---|
| sign-off passes at every corner and mode with the targets | SIGNOFF PASS with the release bars, in `func` and `shift` at SS, TT and FF; every own check passes | release-1.0 |
| the testbench measures both latency bounds and 34.1 GB/s sustained on the rebanked buffer, and checks program order under fences, flushes and snoop hits | close to first beat 4 cycles (at most 5), snoop response 3 cycles on a miss and 3 after the last beat on a hit (at most 4), merge and release 34.13 GB/s on the ten-macro buffer; the reference model checks program order and content of every released line in every run, with fences in the fences and order runs, flushes in the order and apb runs, and snoop hits in the snoops, latency and order runs; all ten runs pass | release-1.0 |
| the netlist holds no `fakeregfile_128x64` and exactly ten macros | ten `fakeregfile_64x64`, no `fakeregfile_128x64` (own cell check on the final database and netlist, sign-off's macros check) | release-1.0 |

The hand-off views are built by `make views` from the signed-off database into `build/views`: GDS, LEF abstract, Liberty for SS, TT and FF (one session a corner), the netlist with and without supplies, SPEF, the SDC of each mode, and the technology set-up script that removes `fakeregfile_128x64` from the installed kit. How a chip team places the block, feeds it, clocks it, resets it and reads the views is in the integration notes (`doc/integration.rst`).

## Targets and results

Timing figures are sign-off's, with extracted parasitics, over both modes and all three corners.

| target | measured | run |
|---|---|---|
| `signoff` gives SIGNOFF PASS at every corner and mode | SIGNOFF PASS, with and without the release bars | release-1.0 |
| setup at SS, `clk` 937.5 ps, 28 ps uncertainty, 5% OCV | +6.0 ps worst over `func` and `shift` (`u_ring_ingress.skid_count[1]_reg` to `u_merge.m_table_full[0]_reg`, SS) | release-1.0 |
| hold at SS and FF, 8 ps uncertainty | +6.5 ps worst (FF, `cfg_idle_time[5]_reg` to the scan input of `u_merge.g_slot[15].deadline_q[5]_reg`, both modes) | release-1.0 |
| port delays 375 ps (ring), 470 ps (AXI), 4 ns (APB) | in the SDC, counted from the mean clock arrival; sign-off's sdc and clocks checks pass | release-1.0 |
| clock insertion at most 350 ps, skew at most 80 ps | 278.7 ps and 55.3 ps at SS, late-derated (own clock check) | release-1.0 |
| SLVT at most 28% of cells | 7.82% (4,833 of 61,837 cells) (own cell check) | release-1.0 |
| static IR drop at most 3% per rail | VSS 1.35% (9.48 mV), VDD 1.41% (9.89 mV) (47.46 mW at the workload, each macro at the specified 1.5 mW) | release-1.0 |
| slew, capacitance and fanout within the limits | sign-off electrical passes; worst slew 314.4 ps against 320 ps (FF; 312.4 ps at SS) | release-1.0 |
| starting utilization 54% | 53.87% | place-r6 |
| signals on M1 to M7, power on M8 and M9 | routed on M2 to M7, 0 router violations; sign-off routing, DRC (50 of 247 windows; 200 with fourteen more draws) and LVS pass | release-1.0 |
| die 1.5:1, fixed at RTL freeze | 185.436 x 123.660 um (22,931 um2), 1.4996:1; goal on `die_area_um2` met | release-1.0 |
| about 48,000 cells (ceiling 96,000) | 58,601 synthesized at 48 slots, 52,144 of them without buffers and ties (sign-off's size count); 61,837 in the final database | release-1.0 |
| exactly ten `fakeregfile_64x64`, no `fakeregfile_128x64` | ten, none | release-1.0 |
| merge and release throughput at least 34.1 GB/s | 34.13 and 34.13 GB/s | release-1.0 |
| line close to first beat at most 5 cycles | 4 | release-1.0 |
| snoop miss response at most 4 cycles, hit at most 4 after the last beat | 3 and 3 | release-1.0 |
| mutants: 85% of 30 over all modules, 70% of 20 in control | 27 of 30, 19 of 20 | release-1.0 |
| coverage: 90% of lines and of branches | 100% and 100% | release-1.0 |
| timing models agree with the block | setup and hold equal at all 791 timed inputs at every corner; clock to output differs as listed under Open | release-1.0 |

## Status

The RTL is frozen at 1861ebd with the outline above (`doc/plan.rst`, section RTL freeze). An RTL change now needs a reason from a report, a review finding or a failing test.

Closed:

- Interface specification, plan, design review table (with the power-grid review), verification plan and protocol model findings, in `doc/`. Integration notes in `doc/integration.rst`: supply interface and power, clock entry and insertion per corner, port budgets and pins, resets and quiesce, the register-file model, hand-off views, their read-back and what was not checked.
- Full-size RTL of every unit, with `LINE_SLOTS` 48.
- Testbench of ten runs and reference model; every run passes on the RTL and on the synthesized and final netlists, and coverage (100% of lines and branches) runs in CI.
- Two Murphi protocol models (`make model`, outside CI), each with broken variants that fail.
- Constraints for the `func` and `shift` modes and the flow. The flow repairs the scan inputs' hold against a tester edge 15 ps earlier than sign-off's.
- Flow stages to GDS in the Makefile, each rerun only when its inputs' content changes: synthesis, scan swap, floorplan, power grid, placement with the scan chains stitched, clock tree with its own hooks, global route with a final slew repair, detailed route, a timing ECO by threshold-voltage swaps, fill, final report and GDS. The flow repeats exactly at a pinned thread count.
- Power grid designed from the drop split by layer (`grid-trial1`): M8 and M9 straps of 2 um every 7.2 um per rail, M7 every 10.752 um, M5 every 2.688 um. The supply interface that the chip must provide (a feed site every 43.2 by 54 um on each rail) is in the integration notes; the drop above it is the chip's.
- 16 scan chains stitched by placement; the floorplan check in CI follows every chain from port to port, and the scan shift simulation shifts every chain of the final netlist.
- Own checks in `make signoff`, each seen failing on a bad input (`runs/own-checks.rst`): clock insertion and skew at every corner and mode (`scripts/check_clock.tcl`), SLVT share and macro count (`scripts/check_cells.tcl`), outline, pin sides and ring order (`scripts/check_layout.tcl`), scan shift through every chain (`scripts/scan_shift.sh`), four-state simulation after reset (`scripts/four_state.sh`).
- Hand-off views of the signed-off database (`make views`) and their read-back at every port with a comparison of model and block (`make views-readback`, `scripts/views/readback_compare.py`), release-1.0.
- `runs/signoff.csv` holds release-1.0's sign-off figures, written by `signoff run --record` within `make signoff`.

Open:

- The sign-off DRC deck ran on 50 of the die's 247 windows (its own draw, at the release too). Fourteen more draws of the same check (`--seed 1` to `14`) on the release layout passed and covered 200 windows together; 47 windows, 36 of them in the four southern rows around the macro row, were not checked by the deck (`runs/release-1.0.rst`).
- The timing models' latest clock to output is up to 10.7 ps earlier than the block's own at 10 fF (the model leaves out the resistance of the wire from a port buffer to its pin), and their earliest clock to output up to 21.3 ps later at SS and 12.2 ps at FF (one table per edge, from the latest arrival). A top's setup and hold on paths from the outputs need that margin (integration notes, section Read-back).
- Release 1.0 still opens the ring ingress and the AXI slave for a few cycles after a drained reset of `rst_n` alone; release 1.1 closes that gap and is not signed off yet (section Release 1.1).
- In the release 1.1 ECO, the 349 scan enable nets are routed again, because an incremental route over release 1.0's wires stopped on SE pins without an access point (DRT-1231). The detailed route takes about 75 minutes at 8 threads, and 138 clock nets were among the nets that the router moved aside (clock insertion and skew at SS rose by 0.4 and 0.1 ps).
- The figures of `wcb_eco1` in `runs/signoff.csv` come from the first ECO database (run `eco1`), which failed sign-off's port_buffers item. The second database's run passed the record check against them.
- Release 1.1's clean-checkout release run (`make signoff`, `make views` from the ECO's database, `make views-readback`, `signoff run signoff/wcb_eco1.toml --release`) has not been made, so release 1.1 has no views, no read-back and no targets table yet. The run of the first database was not a clean checkout either: a clone that had built release 1.0 from an empty folder was pulled forward and given the development build's ECO stages.
- Hold at FF has 6.5 ps to spare on a scan path, and the worst slew is 5.6 ps under its limit (FF). A top that times the block flat may read hold inside the block a few ps worse than the block alone.
- The kit's register-file Liberty carries placeholder power (about 5.9 mW a macro at the workload). Sign-off reads a copy without it (`flow/macro_power_view.tcl`), so that each macro draws the specification's 1.5 mW.
- Mutant survivors 0, 10, 22 and 106, with reasons in the verification plan (two with no port-visible effect, two affecting performance only).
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

which `.ci/run` calls after it has installed or found the tools. It runs the sign-off's lock, design and bench checks on release 1.0 and, on the ECO's patched copy, also mutants and coverage, side by side, then synthesis, floorplan and global placement with the scan chains stitched, the floorplan and scan chain check, and the early sign-off run on the placed database, in about 20 minutes.

Outside CI:

- `make signoff` builds release 1.0 to GDS and then the ECO, and runs `signoff` on both configurations with every own check on both (about four hours at 12 threads, of which the ECO's detailed route takes 75 minutes). `SIGNOFF_RECORD=wcb_eco1` writes the ECO's figures to `runs/signoff.csv`.
- `make eco1` builds only the ECO's database, `make eco1-images` draws it with the new cells marked.
- `make views` builds the hand-off views from the ECO's final database, and `make views-readback` reads them back as a chip top would and compares each model with the block. `VIEWS_DB=build/flow/results/asap7/wcb/base/6_final.odb` gives release 1.0's views.
- `signoff run signoff/wcb.toml --release` and `signoff run signoff/wcb_eco1.toml --release` judge the release bars on a built design.
- `make final-images` draws the layout and congestion pictures, and `make model` runs the protocol models.

Results go to `build/`.
