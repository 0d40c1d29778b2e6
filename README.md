# Nickeline-DCN

Nickeline-DCN is the modulated deformable 3x3 convolution engine of a camera NPU. It takes INT8 feature maps and per-pixel sampling descriptors on two 256-bit streams from the west, samples each of the nine taps bilinearly at a quarter-pixel offset, scales it by its modulation value, and sends requantized INT8 results east at one tap (128 multiply-accumulates) a cycle. It is implemented on the ASAP7 PDK at 1.067 GHz (0.937 ns) as a top level, `nickeline_dcn`, holding four copies of the hardened partition `dcn_slice` and 38 SRAM macros.

![placed top level, top-place-6](runs/nickeline_dcn_placed.png)

## Targets and results

The design is **not signed off**. Both levels are synthesized at full size and placed; clock trees, routing, GDS and the full sign-off run are the next step. Every figure below names its run (`runs/runs.csv`, `runs/*.rst`) and comes from the commit that added that run. Timing figures are flow estimates at SS 0.63 V 100 C with ideal clocks, 5% derates and 30 ps uncertainty, on the typical-only memory views with a 10% derate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 0.937 ns | slice WNS +41.9 ps, TNS 0; top WNS -3.6 ps, TNS -9.7 ps (placed, ideal clocks) | slice-place-5, top-place-6 |
| Throughput | 1 tap a cycle (goal `bench_taps_per_cycle` at least 1.0) | 1.0 | bench `+test=workload` in `signoff run --only lock,design,bench` |
| Latency | at most 40 cycles, equal for every pixel | 36 cycles, checked on every result | every bench run |
| Size | about 129,000 placed cells, 38 macros | 4 x 25,594 + 40,923 = 143,299 placed cells, 38 macros | slice-place-5, top-place-6 |
| Slice utilization | 52% at first placement | 52.1% | slice-place-5 |
| Outline | about 2.5:1, west to east | die 407.2 um x 165.5 um (2.46:1), slice 82.1 um x 144.2 um, 10 um channels | top-place-6 |
| SLVT share | at most 32% of cells | slice 0.0%, top 8.9% (cells of the placed databases) | slice-place-5, top-place-6 |
| Mutants | 26 of 30, 14 of 20 in control | top 27 of 30 and 19 of 20; slice 28 of 30 and 16 of 20 | `signoff run --only mutants` in `make ci` |
| Clock skew across the hierarchy | at most 100 ps | not run (no clock tree yet) | |
| Static IR drop | 3% per rail (2.5% top, 0.5% slice) | not run | |
| DRC, LVS, antennas | clean | not run (nothing routed) | |

The top holds 40,923 cells against the 17,000 estimated, mostly in the four parallel 32 x 16 requantizing multipliers (`runs/synthesis.rst`). The slices are 9% under their estimate.

## Repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `dcn_pkg.sv` holds `OUT_CHANNELS` |
| `tb/` | self-checking top-level testbench and the two macro models |
| `model/` | bit-exact Python reference model, case generator, Rumur protocol models |
| `tests/cases/` | test inputs and expected results written by `model/make_cases.py` |
| `constraints/` | SDC by level and mode (`func`, `shift`), in ps and fF |
| `flow/` | Tcl flow: shared stage scripts, and setup, floorplan and clock files per level |
| `designs/`, `signoff/` | design descriptions and sign-off configurations; `signoff/pending` lists every open item |
| `scripts/` | the floorplan and scan target check, the bump feed points |
| `doc/` | specification, interface, design review |
| `runs/` | run table, run records, layout pictures |

## Tools

The project needs the installed `signoff` command, which is its sign-off, and OpenROAD, Yosys with `read_slang`, Verilator, KLayout and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`). `make model` also needs Debian's `rumur`.

## Commands

The test command, which `.ci/run` calls, is

    make ci

On a clean checkout `make ci` ran its eight steps in 13 min 18 s (8 passed, 0 failed), with eight cores.

| Target | What it does |
|---|---|
| `make ci` | sign-off function checks (lock, design, bench) and mutants at both levels, the slice flow through global placement, the early sign-off checks of both levels, and the floorplan check |
| `make place-slice`, `make place-top` | synthesis, floorplan, scan, power grid and placement of a level; a stage reruns only when the content of its inputs changes |
| `make image-slice`, `make image-top` | the layout pictures in `runs/` |
| `make model` | the reference model's self-checks and the two Rumur models (outside CI) |

## What is open

Clock trees, routing, GDS, the hand-off views, the full sign-off runs and the late kit update are not done. `signoff/pending` lists each sign-off check that cannot pass yet, with its reason. The four-state reset simulation, the scan shift simulation and coverage are not in place yet. Four mutants of the top and six of the slice survive; they and their reasons are listed in `runs/mutants.rst`.
