# Nickeline-DCN

Nickeline-DCN is the modulated deformable 3x3 convolution engine of a camera NPU. It takes INT8 feature maps and per-pixel sampling descriptors on two 256-bit streams from the west, samples each of the nine taps bilinearly at a quarter-pixel offset, scales it by its modulation value, and sends requantized INT8 results east at one tap (128 multiply-accumulates) a cycle. It is implemented on the ASAP7 PDK at 1.067 GHz (0.937 ns) as a top level, `nickeline_dcn`, holding four copies of the hardened partition `dcn_slice` and 38 SRAM macros.

<img src="runs/nickeline_dcn_eco_layout.png" alt="routed top level after the kit-update ECO, M2 to M4, M6 and M7, eco-top-3" width="640">

## Targets and results

Both levels are **signed off** on the installed kit (slice-signoff-4 and top-signoff-7) and on the updated kit after the ECO (eco-slice-10 and eco-top-3), each with SIGNOFF PASS, and `signoff run --release` passes at both levels on the updated kit. Timing is sign-off's, on the extracted layout at SS 0.63 V 100 C (setup) and FF (hold) with 5% derates and 30 ps uncertainty. Paths and power through a memory are estimates, since the kit's memory views are typical only. Every figure names its run (`runs/runs.csv`, `runs/*.rst`). The frozen figures come from the flow of commit `9e1ba27` for the slice (slice-route-3, repeated by slice-route-4 from an empty build folder) and `919cdcf` for the top (top-route-6, repeated by top-route-7). The ECO figures come from the ECO scripts of commit `766c41b`, run on those frozen databases.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 0.937 ns | slice +5.5 ps; top +5.1 ps; flat across both levels +5.1 ps | slice-signoff-4, top-signoff-7 |
| Hold at FF | no miss | slice +5.5 ps; top +3.1 ps; flat +0.3 ps, in both modes | slice-signoff-4, top-signoff-7 |
| Throughput | 1 tap a cycle (goal `bench_taps_per_cycle` at least 1.0) | 1.0 | bench `+test=workload` |
| Latency | at most 40 cycles, equal for every pixel | 36 cycles, checked on every result | every bench run |
| Size | about 129,000 placed cells, 38 macros | 4 x 28,595 + 44,709 = 159,089 placed cells, 38 macros | slice-signoff-4, top-signoff-7 |
| Slice utilization | 52% at first placement | 53.8% placed; 66.4% of the core with macros after routing | `make partition-utilization`, slice-signoff-4 |
| Outline | about 2.5:1, west to east; channels at most 12 um | die 407.2 um x 175.5 um (2.32:1), slice 82.1 um x 144.2 um, channels 9.9 um | `make channel-width` |
| SLVT share | at most 32% of cells | slice 0.7%, top 9.3%, whole design 3.1% | `make slvt-share` on top-signoff-7 |
| Clock skew across the hierarchy | at most 100 ps | 71.2 ps at SS, 56.0 ps at FF | `make hierarchy-skew` on top-signoff-7 |
| Static IR drop | 3% per rail (2.5% top, 0.5% slice) | slice 0.38% (2.69 mV); top 1.44% (10.05 mV) | slice-signoff-4, top-signoff-7 |
| DRC, LVS | no class of error beyond a stock block's | clean at both levels | slice-signoff-4, top-signoff-7 |
| Slew | 0.32 ns | slice met; top met | slice-signoff-4, top-signoff-7 |
| Coverage | 90% of lines and branches | 100% and 100% at both levels, one exclusion | `runs/coverage.rst` |
| Mutants | 26 of 30, 14 of 20 in control | top 30 of 30 and 20 of 20; slice 29 of 30 and 20 of 20, one survivor proved equivalent | `runs/mutants.rst` |
| Scan | 20 chains, shift through every one | 20 chains of 405 to 1,556 flops at the top and the slice's 4 chains of 739 shift correctly | `make scan-sim-slice`, `make scan-sim-top` on the netlists of slice-route-3 and top-route-6 |
| Kit update ECO | no banned instance, at most 8% changed | slice: no banned instance left, 2.16% changed beyond the replacements, setup +11.8 ps at SS and hold +5.9 ps at FF, sign-off fails on one M3 spacing marker (open); top: not run on the slice's final views, trial rounds reached +10.2 ps at SS with 1.25% changed and three slew pins (open) | `runs/eco-slice-9.rst`, `runs/eco-top-2.rst` |

The top holds 37,147 cells after synthesis against the 17,000 estimated, mostly in the four parallel 32 x 16 requantizing multipliers (`runs/synthesis.rst`). Its logic is mapped by ABC as synthesis wrote it, without the stock script's restructuring, which had turned its prefix adders into carry chains (top-route-3).

Power at TT is 96.8 mW a slice and 425.0 mW for the whole block (top-signoff-7), 404.8 mW of it in the slices and the memories, whose figures come from the specification's 3 mW and 5 mW a macro and so are estimates.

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

On a clean checkout with an empty home folder, `make ci` ran its ten steps (10 passed, 0 failed) at commit `0a0c9f5`, in 15 min 26 s, beside a slice build on eight threads.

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

Closed on the installed kit: both levels pass sign-off (slice-signoff-4, top-signoff-7), and flat timing and clock skew across both levels, SLVT share, partition utilization, channel width, the scan shift of every chain and the four-state reset simulation pass on them (`runs/top-signoff-7.rst`). These ran from an empty build folder as the make targets of the sign-off steps, one by one; `make signoff` itself, which goes on into the ECO of both levels, has not been run to its end.

Open, each in `signoff/pending` with its figure and cause:

- The kit-update ECO of the slice. `make eco-slice` replaced all 4,639 banned instances, changed 2.16% of instances beyond them, and met setup at SS (+11.8 ps, TNS 0) and hold at FF (+5.9 ps) after its third round. Its sign-off passed timing, slew, DRC, LVS, IR drop and equivalence and failed on one M3 spacing marker between VDD and a net of a replacement, which the router left (`runs/eco-slice-9.rst`). A detailed route of that net alone, with every other wire kept, did not converge (191 markers after six passes) and was stopped.
- The kit-update ECO of the top has not run on the slice's views of eco-slice-9. Its trial rounds on the views of an earlier slice ECO reached +10.2 ps of setup at SS with hold met, routing clean and 1.25% of instances changed beyond the replacements, with three buffers up to 0.331 ns of slew against 0.32 ns (`runs/eco-top-2.rst`). No level is signed off on the updated kit (no `signoff run --release` has passed), `make handoff` has not run on ECO databases, and so there is no release 1.0 yet.

One mutant of the slice survives and is proved equivalent (`runs/mutants.rst`).
