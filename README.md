# Bali-WCB

Bali-WCB is the posted-write ordering and merge buffer at an I/O ring stop of a 32-core network processor. It gathers uncached core stores and DMA writes into 64-byte lines and releases each source's lines in program order, core lines as AXI4 MMIO writes and DMA lines as full-line ring writes. It is one flat ASAP7 block, top module `wcb`, with ten `fakeregfile_64x64` macros, built with OpenROAD-flow-scripts and our own Tcl hooks for a ring clock of 937.5 ps.

![Routed design, run full-r2](runs/full-r2_routing.png)

## Targets and results

The block is **not signed off**. The first full pass reached GDS, and `signoff run signoff/wcb.toml` gives SIGNOFF OPEN: 27 checks pass and static IR drop is open (listed in `signoff/pending`). Figures come from run `full-r2`: RTL 1861ebd, bench 4381ff8, flow and own checks of commit 379cfe4, and the sign-off configuration of commit 5ebd2ad, whose macro view changes only the power and IR figures, which were read again with it (later commits change documents only). Timing figures are sign-off's, with extracted parasitics, over both modes and the SS, TT and FF corners. The runs table in `runs/` lists every run.

| target | measured | run |
|---|---|---|
| `signoff` gives SIGNOFF PASS at every corner and mode | SIGNOFF OPEN: 27 passed, IR drop open | full-r2 |
| setup at SS, `clk` 937.5 ps, 28 ps uncertainty, 5% OCV | +5.8 ps worst over `func` and `shift` | full-r2 |
| hold at SS and FF, 8 ps uncertainty | +2.5 ps worst (FF, `scan_in[14]`) | full-r2 |
| port delays 375 ps (ring), 470 ps (AXI), 4 ns (APB) | in the SDC, counted from the mean clock arrival; sign-off's sdc and clocks checks pass | full-r2 |
| clock insertion at most 350 ps, skew at most 80 ps | 274.7 ps and 52.9 ps at SS, late-derated (own clock check) | full-r2 |
| SLVT at most 28% of cells | 7.70% (4,753 of 61,715 cells, own cell check) | full-r2 |
| static IR drop at most 3% per rail | **VSS 5.43%, VDD 3.73%, not met** (47.3 mW at the workload, each macro at the specified 1.5 mW) | full-r2 |
| starting utilization 54% | 53.87% | place-r6 |
| signals on M1 to M7, power on M8 and M9 | routed on M2 to M7, 0 router violations; sign-off routing, DRC (50 of 247 windows) and LVS pass | full-r2 |
| die 1.5:1, fixed at RTL freeze | 185.436 x 123.660 um (22,931 um2), 1.4996:1; goal on `die_area_um2` met | full-r2 |
| about 48,000 cells (ceiling 96,000) | 58,601 synthesized at 48 slots; 61,715 in the final database | full-r2 |
| exactly ten `fakeregfile_64x64`, no `fakeregfile_128x64` | ten, none (own cell check and sign-off macros check) | full-r2 |
| merge throughput at least 34.1 GB/s | 34.13 GB/s | full-r2 |
| release throughput at least 34.1 GB/s | 34.13 GB/s | full-r2 |
| line close to first beat at most 5 cycles | 4 | full-r2 |
| snoop miss response at most 4 cycles | 3 | full-r2 |
| snoop hit response at most 4 cycles after the last beat | 3 | full-r2 |
| mutants: 85% of 30 over all modules, 70% of 20 in control | 27 of 30, 19 of 20 | full-r2 |
| coverage: 90% of lines and of branches | 100% and 100% | bench-3 |

## Status

The RTL is frozen at 1861ebd with the outline above (`doc/plan.rst`, section RTL freeze). An RTL change now needs a reason from a report, a review finding or a failing test.

Closed:

- Interface specification, plan, design review table, verification plan and protocol model findings, in `doc/`. Integration notes on the hand-off views in `doc/integration.rst`.
- Full-size RTL of every unit, with `LINE_SLOTS` 48.
- Testbench of ten runs and reference model; every run passes on the RTL and on the synthesized and final netlists, and coverage (100% of lines and branches) runs in CI.
- Two Murphi protocol models (`make model`, outside CI), each with broken variants that fail.
- Constraints for the `func` and `shift` modes and the flow.
- Flow stages to GDS in the Makefile, each rerun only when its inputs' content changes: synthesis, scan swap, floorplan, placement with the scan chains stitched, clock tree with its own hooks, global and detailed route, a timing ECO by threshold-voltage swaps, fill, final report and GDS.
- 16 scan chains stitched by placement; the floorplan check in CI follows every chain from port to port, and the scan shift simulation shifts every chain of the final netlist.
- Clock tree within the insertion and skew limits on the routed design (SLVT buffers, run `cts-trial3`).
- Own checks in `make signoff`, each seen failing on a bad input (`runs/own-checks.rst`), all passing on full-r2: clock insertion and skew at every corner and mode (`scripts/check_clock.tcl`), SLVT share and macro count (`scripts/check_cells.tcl`), outline, pin sides and ring order (`scripts/check_layout.tcl`), scan shift through every chain (`scripts/scan_shift.sh`), four-state simulation after reset (`scripts/four_state.sh`).
- Hand-off views (`make views`: GDS, LEF abstract, Liberty per corner, netlists, SPEF, SDC by mode), built from the final database of full-r2.
- `runs/signoff.csv` holds full-r2's sign-off figures, written by `signoff run --record`.

Open:

- Static IR drop: 5.43% on VSS and 3.73% on VDD against 3%, worst along the macro row, 15 to 30 um from the nearest VSS bumps. The grid over the macro row and the bump plan must be redone, which starts again from the floorplan (`signoff/pending`).
- The kit's register-file Liberty carries placeholder power (about 5.9 mW a macro at the workload, which gave 106 mW and 16% of drop). Sign-off reads a copy without it (`flow/macro_power_view.tcl`), so that each macro draws the specification's 1.5 mW.
- The sign-off DRC deck ran on 50 of the die's 247 windows (its own draw); the rest of the die was not checked in full-r2.
- `make signoff` has not been run as one command from a clean checkout; full-r2 was built stage by stage by the Makefile from committed files.
- Hold at FF has 2.5 ps to spare on the scan input `scan_in[14]`, whose port buffer is already RVT; the ECO has no further swap there.
- Mutant survivors 0, 10, 22 and 106, with reasons in the verification plan (two with no port-visible effect, two affecting performance only).
- The flow SDC's multicycle on `scan_en` rests on the tester rule in the interface specification (section Scan); the scan shift testbench asserts that its own stimulus keeps that rule, which is not a proof for the tester.
- The register-file macros have a typical-only timing view and no layout, so their timing, power and IR figures are estimates.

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
bash .ci/run
```

which checks for the tools it uses and runs `make ci`: the sign-off's lock, design, bench, mutants and coverage checks, synthesis, floorplan and global placement with the scan chains stitched, the floorplan and scan chain check, and the early sign-off run on the placed database. `make signoff` builds the design to GDS and runs `signoff` with every own check, which takes hours and runs outside CI. `make views` builds the hand-off views from the final database, and `make final-images` its layout and congestion pictures. `make model` runs the protocol models. Results go to `build/`.
