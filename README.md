# Nickeline-DCN

Nickeline-DCN is the modulated deformable 3x3 convolution engine of a camera NPU. It takes INT8 feature maps and per-pixel sampling descriptors on two 256-bit streams from the west, samples each of the nine taps bilinearly at a quarter-pixel offset, scales it by its modulation value, and sends requantized INT8 results east at one tap (128 multiply-accumulates) a cycle. It is implemented on the ASAP7 PDK at 1.067 GHz (0.937 ns) as a top level, `nickeline_dcn`, holding four copies of the hardened partition `dcn_slice` and 38 SRAM macros.

![placed top level with the four slices and the 30 um spine, top-route-2](runs/nickeline_dcn_placed.png)

## Targets and results

The design is **not signed off**. Both levels have been routed to GDS and have run the full sign-off once (`runs/slice-signoff-1.rst`, `runs/top-signoff-2.rst`); every miss stands in `signoff/pending` with its figure. The RTL is frozen at commit `da233c4` (see the specification). Every figure names its run (`runs/runs.csv`, `runs/*.rst`). Timing is sign-off's, on the extracted layout at SS 0.63 V 100 C (setup) and FF (hold) with 5% derates and 30 ps uncertainty. Paths through a memory are estimates, since the kit's memory views are typical only.

The slice on record was routed by the flow as it stood at commit `ce882df`. The flow has changed since then for the slice's misses (M5 straps every 2.7 um, smaller clock leaves, scan-output buffers, a repair stage after routing); the rebuilt slice has not been routed to the end, so those changes are untested there.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 0.937 ns | slice WNS -37.6 ps, TNS -610 ps; top WNS -12.8 ps, TNS -21.8 ps; flat across both levels -37.6 ps | slice-signoff-2, top-signoff-2 |
| Hold at FF | no miss | slice -5.4 ps; top -45.9 ps (west ports, 493 endpoints); flat -39.0 ps | slice-signoff-2, top-signoff-2 |
| Throughput | 1 tap a cycle (goal `bench_taps_per_cycle` at least 1.0) | 1.0 | bench `+test=workload` |
| Latency | at most 40 cycles, equal for every pixel | 36 cycles, checked on every result | every bench run |
| Size | about 129,000 placed cells, 38 macros | 4 x 28,487 + 41,619 = 155,567 placed cells, 38 macros | slice-signoff-2, top-signoff-2 |
| Slice utilization | 52% at first placement | 52.1% placed (slice-place-5); 66.2% of the core with macros after routing | slice-signoff-2 |
| Outline | about 2.5:1, west to east; channels at most 12 um | die 407.2 um x 175.5 um (2.32:1), slice 82.1 um x 144.2 um, channels 9.9 um | top-route-1 |
| SLVT share | at most 32% of cells | slice 0.4%, top 3.9%, whole design 1.3% | `make slvt-share` |
| Clock skew across the hierarchy | at most 100 ps | 167.3 ps at SS, 118.5 ps at FF (missed) | `make hierarchy-skew` |
| Static IR drop | 3% per rail (2.5% top, 0.5% slice) | slice 1.05%; top 8.55% on VDD, 7.38% on VSS (both missed) | slice-signoff-2, top-signoff-2 |
| DRC, LVS | no class of error beyond a stock block's | slice clean; top clean | slice-signoff-2, top-signoff-2 |
| Coverage | 90% of lines and branches | 100% and 100% at both levels, one exclusion | `runs/coverage.rst` |
| Mutants | 26 of 30, 14 of 20 in control | top 27 of 30 and 19 of 20; slice 28 of 30 and 16 of 20 | `make ci` |
| Scan | 20 chains, shift through every one | 20 chains of 405 to 1,556 flops shift correctly | `make scan-sim-top` |

The top holds about 41,000 cells against the 17,000 estimated, mostly in the four parallel 32 x 16 requantizing multipliers (`runs/synthesis.rst`).

## Repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `dcn_pkg.sv` holds `OUT_CHANNELS` |
| `tb/` | self-checking top-level testbench, the two macro models, the scan and reset benches |
| `model/` | bit-exact Python reference model, case generator, Rumur protocol models |
| `tests/cases/` | test inputs and expected results written by `model/make_cases.py` |
| `constraints/` | SDC by level and mode (`func`, `shift`), in ps and fF |
| `flow/` | Tcl flow: shared stage scripts, and setup, floorplan and clock files per level |
| `designs/`, `signoff/` | design descriptions and sign-off configurations; `signoff/pending` lists every open item |
| `scripts/` | the floorplan and scan target check, the bump feed points, the scan shift and reset simulations, flat timing and the other checks across the hierarchy |
| `doc/` | specification, interface, design review |
| `runs/` | run table, run records, layout pictures |

## Tools

The project needs the installed `signoff` command, which is its sign-off, and OpenROAD, Yosys with `read_slang`, Verilator, KLayout and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`). `make model` also needs Debian's `rumur`.

## Commands

The test command, which `.ci/run` calls, is

    make ci

On a clean checkout with an empty home folder, `make ci` ran its ten steps in 14 min 47 s (10 passed, 0 failed), with eight cores.

| Target | What it does |
|---|---|
| `make ci` | sign-off function checks (lock, design, bench), coverage and mutants at both levels, the slice flow through global placement, the early sign-off checks of both levels, and the floorplan check |
| `make gds-slice`, `make gds-top` | every stage of a level from synthesis to GDS; a stage reruns only when the content of its inputs changes |
| `make abstract-slice` | the slice's LEF and its Liberty views at SS, TT and FF, each written in a session of its own |
| `make signoff` | both levels to GDS, `signoff run` on each, and the project's own checks below |
| `make scan-sim-slice`, `make scan-sim-top` | shift through every scan chain of the routed netlists |
| `make xprop` | four-state reset simulation in Icarus: no control output unknown after reset |
| `make hierarchy-checks` | flat timing in OpenSTA across both levels at SS and FF in both modes, clock skew across the hierarchy, SLVT share, partition utilization and channel width |
| `make image-slice`, `make image-top` | the layout pictures in `runs/` |
| `make model` | the reference model's self-checks and the two Rumur models (outside CI) |

## What is open

The misses of the first full sign-off stand in `signoff/pending`, the project's own checks under keys without a colon: setup and hold at both levels, clock slew, port skew and signal slew, the static drop of the slice, port buffers, and flat timing and skew across the hierarchy. The hold misses at the top's west ports come from a clock tree that reaches the west column about 110 ps late. The late kit update and its ECO are not started. Four mutants of the top and six of the slice survive; they and their reasons are listed in `runs/mutants.rst`.
