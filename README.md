# Bali-WCB

Bali-WCB is the posted-write ordering and merge buffer at an I/O ring stop of a 32-core network processor. It gathers uncached core stores and DMA writes into 64-byte lines and releases each source's lines in program order, core lines as AXI4 MMIO writes and DMA lines as full-line ring writes. It is one flat ASAP7 block, top module `wcb`, with ten `fakeregfile_64x64` macros, built with OpenROAD-flow-scripts and our own Tcl hooks for a ring clock of 937.5 ps.

![Global placement, run place-r6](runs/layout.png)

## Targets and results

The block is **not signed off**. It has been taken through the clock tree and global routing; detailed routing, the GDS and the full sign-off run have not been reached yet. Figures come from commit 1861ebd's RTL (unchanged since) with the flow of commit 9ab8fb1, in the runs named, which the runs table in `runs/` lists. Flow figures are the flow's own or `flow/report_stage.tcl`'s, with placement or global-route parasitics, not sign-off's.

| target | measured | run |
|---|---|---|
| `signoff` gives SIGNOFF PASS at every corner and mode | not run (no routed design) | |
| setup at SS, `clk` 937.5 ps, 28 ps uncertainty, 5% OCV | after the tree, one corner a session: WNS -7.1 ps, TNS -22.5 ps (six `s_axi_bready` input paths); flow after global route +0.19 ps | full-r1 |
| hold at SS and FF, 8 ps uncertainty | after the tree, one corner a session: FF -10.8 ps on 62 scan input paths; flow after global route met its 10 ps margin | full-r1 |
| port delays 375 ps (ring), 470 ps (AXI), 4 ns (APB) | in the SDC, counted from the mean clock arrival after the tree | full-r1 |
| clock insertion at most 350 ps, skew at most 80 ps | 358 ps late-derated at a macro, 59 ps over every clk sink (tree trial, placement parasitics); over the limit | cts-trial2 |
| SLVT at most 28% of cells | 6.4% of standard cells after the tree (stage report, not the final netlist) | full-r1 |
| static IR drop at most 3% per rail | not run | |
| starting utilization 54% | 53.87% | place-r6 |
| global routing without overflow on M1 to M7 | no overflow, 24.6% of M2 to M7 resources used | full-r1 |
| about 48,000 cells (ceiling 96,000) | 58,611 synthesized at 48 slots; 63,610 after the tree and hold repair | full-r1 |
| exactly ten `fakeregfile_64x64`, no `fakeregfile_128x64` | ten, none (own macro check) | full-r1 |
| merge throughput at least 34.1 GB/s | 34.13 GB/s | bench-3 |
| release throughput at least 34.1 GB/s | 34.13 GB/s | bench-3 |
| line close to first beat at most 5 cycles | 4 | bench-3 |
| snoop miss response at most 4 cycles | 3 | bench-3 |
| snoop hit response at most 4 cycles after the last beat | 3 | bench-3 |
| mutants: 26 of 30 over all modules, 14 of 20 in control | 26 of 30, 18 of 20 | bench-3 |
| coverage: 90% of lines and of branches | 100% and 100% | bench-3 |

## Status

Closed:

- Interface specification, plan (with the outline, the line-slot count, the clock tree and the scan chains as built), design review table, verification plan and protocol model findings, in `doc/`. Integration notes on the hand-off views in `doc/integration.rst`.
- Full-size RTL of every unit, with `LINE_SLOTS` 48.
- Testbench of ten runs and reference model; every run passes, the mutation check passes its bars, and coverage (100% of lines and branches) runs in CI.
- Two Murphi protocol models (`make model`, outside CI), each with broken variants that fail.
- Constraints for the `func` and `shift` modes and the flow.
- Flow stages to GDS in the Makefile, each rerun only when its inputs' content changes: synthesis, scan swap, floorplan, placement with the scan chains stitched, clock tree with its own hooks, global and detailed route, fill, final report and GDS.
- 16 scan chains stitched by placement; the floorplan check in CI follows every chain from port to port.
- Own checks for `make signoff`, each seen failing on a bad input (`runs/own-checks.rst`): clock insertion and skew at every corner and mode (`scripts/check_clock.tcl`), SLVT share and macro count (`scripts/check_cells.tcl`), outline, pin sides and ring order (`scripts/check_layout.tcl`), scan shift through every chain (`scripts/scan_shift.sh`), four-state simulation after reset (`scripts/four_state.sh`).
- Hand-off views (`make views`: GDS, LEF abstract, Liberty per corner, netlists, SPEF, SDC by mode), tried on a clock-tree database only.

Open:

- Detailed routing, fill, GDS and the whole sign-off run in both modes; `make signoff` has not yet been run to the end, so no failure list (signoff/pending) exists yet.
- Clock insertion delay is over the specification's 350 ps in the tree trials (358 ps late-derated, 341 ps without the derate), and two clock-tree ideas were tried and left out (runs `cts-trial1`, `cts-trial2`).
- After the tree, 62 scan input paths miss hold at FF by up to 10.8 ps and six `s_axi_bready` input paths miss setup by up to 7.1 ps when read one corner a session, although the flow's two-corner repair reports them met. They are for an ECO stage on the routed database, which does not exist yet.
- RTL freeze, with the outline held in the limits as a goal on die area.
- Mutant survivors 0, 10, 22, 26, 91 and 106, listed in the verification plan.
- The flow SDC's multicycle on `scan_en` rests on the tester rule in the interface specification (section Scan); the scan shift testbench asserts that its own stimulus keeps that rule, which is not a proof for the tester.
- The hand-off views and the own checks have run on trial databases only.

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

which checks for the tools it uses and runs `make ci`: the sign-off's lock, design, bench, mutants and coverage checks, synthesis, floorplan and global placement with the scan chains stitched, the floorplan and scan chain check, and the early sign-off run on the placed database. `make signoff` builds the design to GDS and runs `signoff` with every own check, which takes hours and runs outside CI. `make model` runs the protocol models. Results go to `build/`.
