# Bali-WCB

Bali-WCB is the posted-write ordering and merge buffer at an I/O ring stop of a 32-core network processor. It gathers uncached core stores and DMA writes into 64-byte lines and releases each source's lines in program order, core lines as AXI4 MMIO writes and DMA lines as full-line ring writes. It is one flat ASAP7 block, top module `wcb`, with ten `fakeregfile_64x64` macros, built with OpenROAD-flow-scripts and our own Tcl hooks for a ring clock of 937.5 ps.

![Routed design, run full-r4](runs/full-r4_routing.png)

## Targets and results

The block is **signed off**: one `make signoff` from a clean checkout (run `full-r4`, commit 2841784, RTL 1861ebd) gives SIGNOFF PASS from `signoff run signoff/wcb.toml` in the `func` and `shift` modes at the SS, TT and FF corners, with every own check passing. Timing figures are sign-off's, with extracted parasitics. Later commits change documents and run records only. The runs table in `runs/` lists every run.

| target | measured | run |
|---|---|---|
| `signoff` gives SIGNOFF PASS at every corner and mode | SIGNOFF PASS: 28 checks passed | full-r4 |
| setup at SS, `clk` 937.5 ps, 28 ps uncertainty, 5% OCV | +6.0 ps worst over `func` and `shift` (`u_ring_ingress.skid_count[1]_reg` to `u_merge.m_table_full[0]_reg`, SS) | full-r4 |
| hold at SS and FF, 8 ps uncertainty | +6.5 ps worst (FF, shift path into `u_merge.g_slot[15].deadline_q[5]_reg/SI`) | full-r4 |
| port delays 375 ps (ring), 470 ps (AXI), 4 ns (APB) | in the SDC, counted from the mean clock arrival; sign-off's sdc and clocks checks pass | full-r4 |
| clock insertion at most 350 ps, skew at most 80 ps | 278.7 ps and 55.3 ps at SS, late-derated (own clock check) | full-r4 |
| SLVT at most 28% of cells | 7.82% (4,833 of 61,837 cells) (own cell check) | full-r4 |
| static IR drop at most 3% per rail | VSS 1.35% (9.48 mV), VDD 1.41% (9.89 mV) (47.5 mW at the workload, each macro at the specified 1.5 mW) | full-r4 |
| slew, capacitance and fanout within the limits | sign-off electrical passes; worst slew 312.4 ps against 320 ps | full-r4 |
| starting utilization 54% | 53.87% | place-r6 |
| signals on M1 to M7, power on M8 and M9 | routed on M2 to M7, 0 router violations; sign-off routing, DRC (50 of 247 windows) and LVS pass | full-r4 |
| die 1.5:1, fixed at RTL freeze | 185.436 x 123.660 um (22,931 um2), 1.4996:1; goal on `die_area_um2` met | full-r4 |
| about 48,000 cells (ceiling 96,000) | 58,601 synthesized at 48 slots; 61,837 in the final database | full-r4 |
| exactly ten `fakeregfile_64x64`, no `fakeregfile_128x64` | ten, none (own cell check and sign-off macros check) | full-r4 |
| merge throughput at least 34.1 GB/s | 34.13 GB/s | full-r4 |
| release throughput at least 34.1 GB/s | 34.13 GB/s | full-r4 |
| line close to first beat at most 5 cycles | 4 | full-r4 |
| snoop miss response at most 4 cycles | 3 | full-r4 |
| snoop hit response at most 4 cycles after the last beat | 3 | full-r4 |
| mutants: 85% of 30 over all modules, 70% of 20 in control | 27 of 30, 19 of 20 | full-r4 |
| coverage: 90% of lines and of branches | 100% and 100% | full-r4 |

## Status

The RTL is frozen at 1861ebd with the outline above (`doc/plan.rst`, section RTL freeze). An RTL change now needs a reason from a report, a review finding or a failing test.

Closed:

- Interface specification, plan, design review table (with the power-grid review), verification plan and protocol model findings, in `doc/`. Integration notes in `doc/integration.rst`: supply interface, clock entry, port budgets and pins, resets and quiesce, hand-off views and their read-back.
- Full-size RTL of every unit, with `LINE_SLOTS` 48.
- Testbench of ten runs and reference model; every run passes on the RTL and on the synthesized and final netlists, and coverage (100% of lines and branches) runs in CI.
- Two Murphi protocol models (`make model`, outside CI), each with broken variants that fail.
- Constraints for the `func` and `shift` modes and the flow. The flow repairs the scan inputs' hold against a tester edge 15 ps earlier than sign-off's.
- Flow stages to GDS in the Makefile, each rerun only when its inputs' content changes: synthesis, scan swap, floorplan, power grid, placement with the scan chains stitched, clock tree with its own hooks, global route with a final slew repair, detailed route, a timing ECO by threshold-voltage swaps, fill, final report and GDS. The flow repeats exactly at a pinned thread count (the global route of a clean checkout matched the working folder's to the buffer).
- Power grid designed from the drop split by layer (`grid-trial1`): M8 and M9 straps of 2 um every 7.2 um per rail, M7 every 10.752 um, M5 every 2.688 um. The supply interface that the chip must provide (a feed site every 43.2 by 54 um on each rail) is in the integration notes; the drop above it is the chip's.
- 16 scan chains stitched by placement; the floorplan check in CI follows every chain from port to port, and the scan shift simulation shifts every chain of the final netlist.
- Own checks in `make signoff`, each seen failing on a bad input (`runs/own-checks.rst`), all passing on full-r4: clock insertion and skew at every corner and mode (`scripts/check_clock.tcl`), SLVT share and macro count (`scripts/check_cells.tcl`), outline, pin sides and ring order (`scripts/check_layout.tcl`), scan shift through every chain (`scripts/scan_shift.sh`), four-state simulation after reset (`scripts/four_state.sh`).
- Hand-off views (`make views`: GDS, LEF abstract, Liberty per corner, netlists, SPEF, SDC by mode) and their read-back (`make views-readback`), tried on the views of full-r2.
- `runs/signoff.csv` holds full-r4's sign-off figures, written by `signoff run --record` within `make signoff`.

Open:

- Hand-off views of the signed-off database, their read-back and release 1.0. The views and the read-back so far are those of full-r2 (`doc/integration.rst`, section Timing models).
- The sign-off DRC deck ran on 50 of the die's 247 windows (its own draw); the rest of the die was not checked.
- The models' clock to output is 11 to 26 ps later than the block's own, and their earliest clock to output 23 to 42 ps later than the block's earliest, so a top's hold on those outputs reads optimistic (read-back of full-r2's views).
- After a drained reset of `rst_n` alone, the `clk` domain holds the reset values of `QUIESCE` and `IDLE_TIME` until the APB values are sent again, so the ports can accept traffic for a few cycles. The interface specification does not cover this.
- Hold at FF has 6.5 ps to spare on a shift path, and the worst slew is 8 ps under its limit.
- The kit's register-file Liberty carries placeholder power (about 5.9 mW a macro at the workload). Sign-off reads a copy without it (`flow/macro_power_view.tcl`), so that each macro draws the specification's 1.5 mW.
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

which checks for the tools it uses and runs `make ci`: the sign-off's lock, design, bench, mutants and coverage checks, synthesis, floorplan and global placement with the scan chains stitched, the floorplan and scan chain check, and the early sign-off run on the placed database. `make signoff` builds the design to GDS and runs `signoff` with every own check, which takes hours and runs outside CI. `make views` builds the hand-off views from the final database, `make views-readback` reads them back as a chip top would, and `make final-images` draws the layout and congestion pictures. `make model` runs the protocol models. Results go to `build/`.
