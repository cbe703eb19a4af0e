# Bali-WCB

Bali-WCB is the posted-write ordering and merge buffer at an I/O ring stop of a 32-core coherent network processor. It gathers uncached core stores and DMA writes into 64-byte lines, merges writes to the same line, answers the ring's snoops against what it holds, and releases each source's lines in program order, with fences and flushes: core lines as AXI4 MMIO writes, DMA lines as full-line ring writes. It is one flat ASAP7 block, top module `wcb`, 185.436 x 123.660 um, with ten `fakeregfile_64x64` register-file macros, built with OpenROAD-flow-scripts and our own Tcl hooks for a ring clock of 937.5 ps. The chip places two instances, one at each I/O ring stop.

![Routed design, run release-2.0](runs/release-2.0_routing.png)

## Release 2.0

Release 2.0 is built from RTL by the whole flow. Its design files are those of commit 2555a83, and its figures come from run `release-2.0` (`runs/release-2.0.rst`): `make signoff NUM_CORES=12 SIGNOFF_ARGS=--record` in the development checkout with `build/` linked to an empty folder, then `make views`, `make views-readback` and `signoff run signoff/wcb.toml --release`. `make signoff` gave **SIGNOFF PASS** (28 checks) with every own check passing. `signoff run signoff/wcb.toml --release` then gave **SIGNOFF PASS** with 29 checks, the record check 20 of 20 against the rows that `--record` wrote, and nothing pending; every figure of its report but the simulation time equals that of `make signoff`. The commits after 2555a83 add records and documents and change no input of a stage or a view; one of them rewords comments of the testbench and the reference model, and a later one adds a case to the testbench's axi run (`rst_n` falling while a DMA response is owed behind a closed line; verification plan, section Results). The sign-off bench, mutants and coverage checks passed with that case on the RTL (run record `bench-mutants`, section mutants-4); `make signoff NUM_CORES=12` from a fresh clone of commit 1362f44, with `build/` linked to an empty folder, rebuilt the whole flow and gave **SIGNOFF PASS** (28 checks, gate-level runs with that case included) with every figure of the `wcb` rows of `runs/signoff.csv` and every release 2.0 figure quoted here unchanged (run `rebuild-1362f44`); views, read-back and `--release` were not run on that build.

What changed since release 1.1:

- Close requests (by idle time, a snoop or a flush) are picked round robin over the slots of both pools. Lowest slot first let core-line closes hold a DMA line's close for as long as core lines kept timing out. The interface specification (section Sources and lines) now bounds the wait at one close of each other line, at most 94 cycles, and says that a store which merges while the close waits joins the line, which still closes. The testbench run `+test=closes` checks the bound and fails on the old pick.
- Release 1.1's reset outcome, which release 1.1 carried as `eco/eco1/rtl.patch` and a functional ECO, is now in `rtl/`, with release 1.1's testbench and the reset-window cases RW-2 to RW-5 in `tb/` and `model/`. After a reset of `rst_n` the ring ingress and the AXI slave stay closed until the configuration word sent after that reset has arrived.
- Sign-off judges power and static IR drop at SS (0.63 V, 100 C), as the locked limits now set (`[power] corner = "SS"`). The drop is 1.24% on `VSS` and 1.71% on `VDD`.
- The timing ECO no longer stops at the first path that has nothing left to swap, and leaves the scan enable's flow-only hold check out of its floor.
- The documents were corrected in fourteen places where they said something that the design does not do (commit 9e33ed5).

The outline, pins, pin order, power grid and feed sites are those of releases 1.0 and 1.1. Release 2.0 carries no spare cells.

## Targets and results

Release 2.0's figures, from run `release-2.0`, with release 1.1's from run `release-1.1` beside them. Timing figures are sign-off's, with extracted parasitics, over both modes and all three corners.

| target | release 2.0 | release 1.1 |
|---|---|---|
| `signoff` gives SIGNOFF PASS at every corner and mode | SIGNOFF PASS, 28 checks; SIGNOFF PASS with the release bars, 29 checks | SIGNOFF PASS, with and without the release bars |
| setup at SS, `clk` 937.5 ps, 28 ps uncertainty, 5% OCV | +5.1 ps worst over `func` and `shift` (`_102195_` to `u_merge.m_table_valid_reg`, SS) | +5.2 ps |
| hold at SS and FF, 8 ps uncertainty | +2.9 ps worst (FF, `read_slot[3]_reg` to the address of register file `u_line_buffer.u_data_b1_l1`, both modes) | +6.9 ps (FF, an input path) |
| port delays 375 ps (ring), 470 ps (AXI), 4 ns (APB) | in the SDC, counted from the mean clock arrival; sign-off's sdc and clocks checks pass | the same |
| clock insertion at most 350 ps, skew at most 80 ps | 277.6 ps and 53.0 ps at SS, late-derated (own clock check) | 279.1 ps and 55.4 ps |
| SLVT at most 28% of cells | 6.69% (4,165 of 62,246 cells) (own cell check) | 7.82% (4,838 of 61,861) |
| static IR drop at most 3% per rail at SS, 0.63 V, 100 C | VSS 1.24% (7.83 mV), VDD 1.71% (10.80 mV), at SS with 42.66 mW at the workload, each macro at the specified 1.5 mW | not judged at SS; at TT 1.35% and 1.41% (47.50 mW) |
| slew, capacitance and fanout within the limits | sign-off electrical passes; worst slew 314.1 ps against 320 ps (FF; 302.6 ps at SS) | 314.6 ps (FF; 312.0 ps at SS) |
| starting utilization 54% | 54.00% of the fixed core | release 1.0's placement (53.87%) |
| signals on M1 to M7, power on M8 and M9 | routed on M2 to M7, 0 router violations; sign-off routing, DRC (its own draw of 50 of 247 windows; 13 more draws took in 207 together, all with 0 violations) and LVS pass | the same, and 13 more DRC draws took in 213 windows |
| die 1.5:1, fixed at RTL freeze | 185.436 x 123.660 um (22,931 um2), 1.4996:1 (own layout check) | the same |
| about 48,000 cells (ceiling 96,000) | 58,666 synthesized, 52,282 without buffers and ties (sign-off's size count); 62,246 in the final database | 58,481, 52,110; 61,861 |
| exactly ten `fakeregfile_64x64`, no `fakeregfile_128x64` | ten, none | ten, none |
| merge and release throughput at least 34.1 GB/s | 34.13 and 34.13 GB/s | the same |
| line close to first beat at most 5 cycles | 4 | 4 |
| snoop miss response at most 4 cycles, hit at most 4 after the last beat | 3 and 3 | 3 and 3 |
| a close waits behind other closes at most 94 cycles | worst 26 cycles from a DMA line's due close to its first beat, against 94 + 5 (run `+test=closes`) | not bounded (lowest slot first) |
| mutants: 85% of 30 over all modules, 70% of 20 in control | 26 of 30, 19 of 20 | 27 of 30, 19 of 20 |
| coverage: 90% of lines and of branches | 100% of 1,031 lines and 460 branches | 100% and 100% |
| timing models agree with the block | setup and hold equal at all 791 timed inputs at every corner; clock to output differs as listed under Open | the same |

## Earlier releases

Releases 1.0 and 1.1 were signed off by clean-checkout runs and are named by their commits. The scripts and patches that built them stay in the tree but are outside the build and CI of release 2.0, and run at the commits named here.

- Release 1.0 is commit 00d759c (run `release-1.0`, `runs/release-1.0.rst`). It opens the ring ingress and the AXI slave for a few cycles after a drained reset of `rst_n` alone.
- Release 1.1 is commit 82cc6a2 (run `release-1.1`, `runs/release-1.1.rst`): release 1.0's database with a functional ECO for the reset outcome. At commit a922462, `make eco1` builds it from release 1.0 (`eco/eco1/`, `scripts/eco/cone_patch.py`, `flow/eco1_layout.tcl`, `signoff/wcb_eco1.toml`).
- Spare cells on release 1.1's database were built in development (run `eco2`, `runs/eco2.rst`) and never released. At commit a922462, `make eco2` builds them (`eco/eco2/`, `flow/eco2_layout.tcl`, `flow/eco2_access_nets.txt`, `scripts/check_spares.tcl`, `signoff/wcb_eco2.toml`). The plan (section Spare cells) describes them for release 1.1's layout.

`runs/signoff.csv` holds release 2.0's figures under `wcb` (run `release-2.0`), and those of release 1.1 (`wcb_eco1`) and of the spare-cell database (`wcb_eco2`).

## Status

Closed:

- Interface specification, plan, design review table (with the power-grid, reset-window and spare-cell reviews), verification plan and protocol model findings, in `doc/`. Integration notes in `doc/integration.rst`: supply interface and power, clock entry and insertion per corner, port budgets and pins, resets and quiesce, the register-file model, hand-off views, their read-back and what was not checked.
- Full-size RTL of every unit, with `LINE_SLOTS` 48.
- Testbench of eleven runs and reference model; every run passes on the RTL and on the synthesized and final netlists, and mutants and coverage run in CI.
- Two Murphi protocol models (`make model`, outside CI), each with broken variants that fail.
- Constraints for the `func` and `shift` modes and the flow. The flow repairs the scan inputs' hold against a tester edge 15 ps earlier than sign-off's.
- Flow stages to GDS in the Makefile, each rerun only when its inputs' content changes: synthesis, scan swap, floorplan, power grid, placement with the scan chains stitched, clock tree with its own hooks, global route with a final slew repair, detailed route, a timing ECO by threshold-voltage swaps, fill, final report and GDS. The flow repeats exactly at a pinned thread count.
- Power grid designed from the drop split by layer (`grid-trial1`): M8 and M9 straps of 2 um every 7.2 um per rail, M7 every 10.752 um, M5 every 2.688 um. The supply interface that the chip must provide (a feed site every 43.2 by 54 um on each rail) is in the integration notes; the drop above it is the chip's. The plan (section Power grid) shares the 18.9 mV of 3% at SS out by layer.
- 16 scan chains stitched by placement; the floorplan check in CI follows every chain from port to port, and the scan shift simulation shifts every chain of the final netlist.
- Own checks in `make signoff`, each seen failing on a bad input (`runs/own-checks.rst`): clock insertion and skew at every corner and mode (`scripts/check_clock.tcl`), SLVT share and macro count (`scripts/check_cells.tcl`), outline, pin sides and ring order (`scripts/check_layout.tcl`), scan shift through every chain (`scripts/scan_shift.sh`) and four-state simulation after reset (`scripts/four_state.sh`).
- Hand-off views (`make views`) and their read-back at every port with a comparison of model and block (`make views-readback`, `scripts/views/readback_compare.py`), run `release-2.0`.

Open:

- Hold at FF has 2.9 ps to spare, on the path from `read_slot[3]_reg` to the read address of register file `u_line_buffer.u_data_b1_l1`, whose timing view is typical only. No threshold-voltage swap lengthens it, and a hold buffer needs an incremental route, which broke nets on this design before (plan, section Timing ECO). A top that times the block flat may read hold inside the block a few ps worse than the block alone. The worst slew is 5.9 ps under its limit (FF).
- The sign-off DRC deck ran on its own draw of 50 of the die's 247 windows of release 2.0's layout. Thirteen more draws of the same check (`--seed`) passed with 0 violations and took 207 windows together; 40 windows were not checked by the deck (`runs/release-2.0.rst`).
- The flow's hold figure on the scan enable's tree reads -8.2 ps at FF against a change of `scan_en` at the clock edge. The interface specification (section Scan) lets the tester change `scan_en` only with `clk` stopped or ten cycles ahead of the edge that must see it, sign-off holds it constant in each mode, and the scan shift testbench asserts that its own stimulus keeps that rule, which is not a proof for the tester.
- The timing models' latest clock to output is up to 9.6 ps earlier than the block's own at 10 fF (the model leaves out the resistance of the wire from a port buffer to its pin), and their earliest clock to output up to 21.2 ps later at SS and 12.3 ps at FF (one table per edge, from the latest arrival). A top's setup and hold on paths from the outputs need that margin (integration notes, section Read-back).
- Mutant survivors 0, 10, 20, 24 and 106, with reasons in the verification plan: two affect performance only, two have no port-visible effect, and one (`above_last[1]` stuck at 1) lets slot 1 pass other closes, which no traffic found reaches the 94-cycle bound with.
- No run checks that the response of a DMA burst whose last beat has no strobe follows the ID's next line when that line opens first (interface specification, section Sources and lines); the verification plan, section Open points, says what the runs check of it.
- The reset-window tests: the RW-3 case loses the flush with `clk` stopped, so a `presetn` inside the `FLUSH` write's own access is not tested, and the specification does not say how software recovers a lost flush.
- The kit's register-file Liberty carries placeholder power (about 5.9 mW a macro at the workload). Sign-off reads a copy without it (`flow/macro_power_view.tcl`), so that each macro draws the specification's 1.5 mW. The register-file macros have a typical-only timing view and no layout, so their timing, power and IR figures are estimates.
- Netlist simulations use unit-delay cell models, not delays.
- No chip top has read the views; only the read-back sessions have.
- The hand-off views, their read-back and the `--release` run come from release 2.0's build in the development checkout; the fresh-clone rebuild (run `rebuild-1362f44`) ran `make signoff` only.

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

which `.ci/run` calls after it has installed or found the tools. It runs the sign-off's lock, design, bench, mutants and coverage checks, then synthesis, floorplan and global placement with the scan chains stitched, the floorplan and scan chain check, and the early sign-off run on the placed database, in about half an hour.

Outside CI:

- `make signoff` builds the block to GDS (about two hours at 12 threads, run `release-2.0`) and runs `signoff` with every own check. `SIGNOFF_ARGS=--record` writes the figures to `runs/signoff.csv`.
- `make views` builds the hand-off views from the final database, and `make views-readback` reads them back as a chip top would and compares each model with the block.
- `signoff run signoff/wcb.toml --release` judges the release bars on a built design.
- `make final-images` draws the layout and congestion pictures, and `make model` runs the protocol models.

Results go to `build/`.
