# Nickeline-DCN

Nickeline-DCN is the modulated deformable 3x3 convolution engine of a camera NPU. It takes INT8 feature maps and per-pixel sampling descriptors on two 256-bit streams from the west, samples each of the nine taps bilinearly at a quarter-pixel offset, scales it by its modulation value, and sends requantized INT8 results east at one tap (128 multiply-accumulates) a cycle. It is implemented on the ASAP7 PDK at 1.067 GHz (0.937 ns) as a top level, `nickeline_dcn`, holding four copies of the hardened partition `dcn_slice` and 38 SRAM macros.

<img src="runs/nickeline_dcn_layout.png" alt="routed top level, M2 to M4, M6 and M7, top-route-5" width="640">

## Targets and results

The slice is **signed off** on the installed kit (slice-signoff-3, SIGNOFF PASS). The top is **not signed off**: every check passes but one short on M6 between two nets in the west column, which its router left and which fails sign-off's routing and LVS checks (top-route-5, top-signoff-5). Neither level is signed off on the updated kit, and the kit-update ECO has not closed. Timing is sign-off's, on the extracted layout at SS 0.63 V 100 C (setup) and FF (hold) with 5% derates and 30 ps uncertainty. Paths and power through a memory are estimates, since the kit's memory views are typical only. Every figure names its run (`runs/runs.csv`, `runs/*.rst`); the slice's come from the flow of commit `9e1ba27` (slice-route-2) and the top's from that of commit `f93731e` (top-route-5), each run by make from synthesis.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 0.937 ns | slice +5.5 ps; top +5.1 ps; flat across both levels +5.1 ps | slice-signoff-3, top-signoff-5 |
| Hold at FF | no miss | slice +5.5 ps; top +3.4 ps; flat +2.4 ps, in both modes | slice-signoff-3, top-signoff-5 |
| Throughput | 1 tap a cycle (goal `bench_taps_per_cycle` at least 1.0) | 1.0 | bench `+test=workload` |
| Latency | at most 40 cycles, equal for every pixel | 36 cycles, checked on every result | every bench run |
| Size | about 129,000 placed cells, 38 macros | 4 x 28,595 + 44,775 = 159,155 placed cells, 38 macros | slice-signoff-3, top-signoff-5 |
| Slice utilization | 52% at first placement | 53.8% placed; 66.4% of the core with macros after routing | `make partition-utilization`, slice-signoff-3 |
| Outline | about 2.5:1, west to east; channels at most 12 um | die 407.2 um x 175.5 um (2.32:1), slice 82.1 um x 144.2 um, channels 9.9 um | `make channel-width` |
| SLVT share | at most 32% of cells | slice 0.7%, top 8.1%, whole design 2.8% | `make slvt-share` on top-signoff-5 |
| Clock skew across the hierarchy | at most 100 ps | 52.3 ps at SS, 48.7 ps at FF | `make hierarchy-skew` on top-signoff-5 |
| Static IR drop | 3% per rail (2.5% top, 0.5% slice) | slice 0.38% (2.69 mV); top 1.44% (10.05 mV) | slice-signoff-3, top-signoff-5 |
| DRC, LVS | no class of error beyond a stock block's | slice clean; top DRC clean, one short on M6 (open) | slice-signoff-3, top-signoff-5 |
| Slew | 0.32 ns | slice met; top met | slice-signoff-3, top-signoff-5 |
| Coverage | 90% of lines and branches | 100% and 100% at both levels, one exclusion | `runs/coverage.rst` |
| Mutants | 26 of 30, 14 of 20 in control | top 30 of 30 and 20 of 20; slice 29 of 30 and 20 of 20, one survivor proved equivalent | `runs/mutants.rst` |
| Scan | 20 chains, shift through every one | 20 chains of 405 to 1,555 flops at the top and the slice's 4 chains of 739 shift correctly | `make scan-sim-slice`, `make scan-sim-top` on the netlists of slice-route-2 and top-route-4 |
| Kit update ECO | no banned instance, at most 8% changed | slice: all 4,639 banned instances replaced, 0.46% changed beyond them, setup -98.1 ps at SS after the first round (open); top not run | `runs/eco-slice-5.rst` |

The top holds 37,147 cells after synthesis against the 17,000 estimated, mostly in the four parallel 32 x 16 requantizing multipliers (`runs/synthesis.rst`). Its logic is mapped by ABC as synthesis wrote it, without the stock script's restructuring, which had turned its prefix adders into carry chains (top-route-3).

Power at TT is 96.8 mW a slice and 425.1 mW for the whole block (top-signoff-5), 404.8 mW of it in the slices and the memories, whose figures come from the specification's 3 mW and 5 mW a macro and so are estimates.

## Repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `dcn_pkg.sv` holds `OUT_CHANNELS` |
| `tb/` | self-checking top-level testbench, the two macro models, the scan and reset benches |
| `model/` | bit-exact Python reference model, case generator, Rumur protocol models |
| `tests/cases/` | test inputs and expected results written by `model/make_cases.py` |
| `constraints/` | SDC by level and mode (`func`, `shift`), in ps and fF |
| `flow/` | Tcl flow: shared stage scripts, and setup, floorplan, clock and repair files per level |
| `eco/` | the kit-update ECO stage, its GDS and view scripts, and its replacement test |
| `designs/`, `signoff/` | design descriptions and sign-off configurations, frozen and ECO; `signoff/pending` lists every open item |
| `scripts/` | the kit update, the ECO change count, the floorplan and scan target check, the bump feed points, the scan shift and reset simulations, flat timing and the other checks across the hierarchy, the drop map |
| `doc/` | specification (with the floorplan, clocking, power-grid and kit-update references), interface, integration notes, design review |
| `runs/` | run table, run records, layout and drop pictures |

## Tools

The project needs the installed `signoff` command, which is its sign-off, and OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout (with its Python module, `$PYTHON_EXE`) and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`). `make model` also needs Debian's `rumur`.

## Commands

The test command, which `.ci/run` calls, is

    make ci

On a clean checkout with an empty home folder, `make ci` ran its ten steps (10 passed, 0 failed) with eight cores at commit `ea12d16`, in 12 min 34 s of step time.

| Target | What it does |
|---|---|
| `make ci` | sign-off function checks (lock, design, bench), coverage and mutants at both levels, the slice flow through global placement, the early sign-off checks of both levels, and the floorplan check |
| `make gds-slice`, `make gds-top` | every stage of a level from synthesis to GDS; a stage reruns only when the content of its inputs changes |
| `make abstract-slice` | the slice's LEF and its Liberty views at SS, TT and FF, each written in a session of its own |
| `make signoff` | both levels to GDS, `signoff run` on each, the project's own checks below, then the kit update, the ECO of both levels and their sign-off |
| `make kit-update` | the updated kit in `build/kit_update`, derived from the installed platform |
| `make eco-slice`, `make eco-top` | the ECO stage of a level on its frozen routed database, on the updated kit |
| `make eco-changes` | banned instances left and changed-instance share of each ECO level |
| `make eco-replace-test` | every banned function replaced in a small netlist and proved equal |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode, for each level, from its ECO database, into `build/handoff` |
| `make scan-sim-slice`, `make scan-sim-top` | shift through every scan chain of the routed netlists |
| `make xprop` | four-state reset simulation in Icarus: no control output unknown after reset |
| `make hierarchy-checks`, `make hierarchy-checks-eco` | flat timing in OpenSTA across both levels at SS and FF in both modes, clock skew across the hierarchy, SLVT share, partition utilization and channel width |
| `make pictures`, `make path-classes` | the layout and drop pictures in `runs/`, and the setup slack at SS by path class |
| `make model` | the reference model's self-checks and the two Rumur models (outside CI) |

## What is closed and what is open

Closed on the installed kit: every check of the slice; at the top, setup and hold in both modes at every corner, slew, flat timing and clock skew across both levels, port skew and port buffers, clock slew, the static drop of both levels, DRC, equivalence, every simulation, coverage and mutants.

Open, each in `signoff/pending` with its figure and cause:

- One short on M6 at the top, between two nets in the west column, which the router kept from its 12th pass on (top-route-5). It fails sign-off's routing and LVS checks. Routing the two nets again on the routed database stopped with DRT-1231 on a flop pin 40 um away, and with that flop's nets taken as well the router ended its 30 passes with 150 markers (`runs/top-route-5.rst`). Next: read the short's neighbourhood in the layout (a west port's input buffer and a hold buffer beside an OA21 whose net climbs 19 um north), and keep the cells there apart at placement, or route the top again from its global route with the two nets on other layers.
- The kit-update ECO. The slice's ECO replaces all 4,639 banned instances with 0.46% of instances changed beyond them and routes clean, but reads -98.1 ps of setup at SS after its first round, in the new routes of the weight broadcast nets, and its second round stopped with EST-0104 (`runs/eco-slice-2.rst` to `runs/eco-slice-5.rst`). The top's ECO has not been run. No level is signed off on the updated kit, and the ECO views of `make handoff` do not exist, so there is no release yet. Next: give every net whose pins did not change its frozen guides back, as the clock nets already get, and read the extracted parasitics into the later repairs in a session of their own.
- `make signoff` has not been run from a clean checkout; the figures above come from the stage runs named beside them.

One mutant of the slice survives and is proved equivalent (`runs/mutants.rst`).
