# Nickeline-DCN

Nickeline-DCN is the modulated deformable 3x3 convolution engine of a camera NPU. It takes INT8 feature maps and per-pixel sampling descriptors on two 256-bit streams from the west, samples each of the nine taps bilinearly at a quarter-pixel offset, scales it by its modulation value, and sends requantized INT8 results east at one tap (128 multiply-accumulates) a cycle. It is implemented on the ASAP7 PDK at 1.067 GHz (0.937 ns) as a top level, `nickeline_dcn`, holding four copies of the hardened partition `dcn_slice` and 38 SRAM macros.

<img src="runs/nickeline_dcn_eco_layout.png" alt="routed top level after the kit-update ECO, M2 to M4, M6 and M7, eco-top-4" width="640">

## Targets and results

Both levels were **signed off** on the installed kit (slice-signoff-4 and top-signoff-7) and on the updated kit after the ECO, each with SIGNOFF PASS. On the updated kit the slice is that of eco-slice-11, which repeats eco-slice-10 from an empty build folder, and the top is that of eco-top-4, whose ECO stage also applied the top's RTL change, `eco/command_reset.patch` (eco-function-1). That change mends two faults of the command path under a reset of one domain. `signoff run --release` passed at both levels on the updated kit. Timing is sign-off's, on the extracted layout at SS 0.63 V 100 C (setup) and FF (hold) with 5% derates and 30 ps uncertainty. Paths and power through a memory are estimates, since the kit's memory views are typical only. Every figure names its run (`runs/runs.csv`, `runs/*.rst`). The frozen figures come from the flow of commit `9e1ba27` for the slice (slice-route-3, repeated by slice-route-4 to slice-route-6 from an empty build folder) and `919cdcf` for the top (top-route-6, repeated by top-route-7 to top-route-9). The ECO figures come from the ECO scripts of commit `ec4322d`, run on the frozen databases of slice-route-6 and top-route-9.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 0.937 ns | installed kit: slice +5.5 ps, top +5.1 ps, flat +5.1 ps; updated kit: slice +7.3 ps, top +8.5 ps, flat +7.3 ps | slice-signoff-4, top-signoff-7; eco-slice-11, eco-top-4, `make hierarchy-checks-eco` |
| Hold at FF | no miss | installed kit: slice +5.5 ps, top +3.1 ps, flat +0.3 ps; updated kit: slice +4.2 ps, top +3.6 ps, flat +2.7 ps, in both modes | as above |
| Throughput | 1 tap a cycle (goal `bench_taps_per_cycle` at least 1.0) | 1.0 | bench `+test=workload` |
| Latency | at most 40 cycles, equal for every pixel | 36 cycles, checked on every result | every bench run |
| Size | about 129,000 placed cells, 38 macros | installed kit: 4 x 28,595 + 44,709 = 159,089 placed cells; updated kit: 4 x 30,591 + 46,585 = 168,949; 38 macros | slice-signoff-4, top-signoff-7; eco-slice-11, eco-top-4 |
| Slice utilization | 52% at first placement | 53.8% placed; 66.4% of the core with macros after routing | `make partition-utilization`, slice-signoff-4 |
| Outline | about 2.5:1, west to east; channels at most 12 um | die 407.2 um x 175.5 um (2.32:1), slice 82.1 um x 144.2 um, channels 9.9 um | `make channel-width` |
| SLVT share | at most 32% of cells | installed kit: slice 0.7%, top 9.3%, whole design 3.1%; updated kit: slice 2.8%, top 11.4%, whole design 5.2% | `make slvt-share`, `make hierarchy-checks-eco` |
| Clock skew across the hierarchy | at most 100 ps | installed kit: 71.2 ps at SS, 56.0 ps at FF; updated kit: 74.7 ps at SS, 67.9 ps at FF | `make hierarchy-skew`, `make hierarchy-checks-eco` |
| Static IR drop | 3% per rail (2.5% top, 0.5% slice) | installed kit: slice 0.38% (2.69 mV), top 1.44% (10.05 mV); updated kit: slice 0.38% (2.69 mV), top 1.45% (10.16 mV) | slice-signoff-4, top-signoff-7; eco-slice-11, eco-top-4 |
| DRC, LVS | no class of error beyond a stock block's | clean at both levels, on both kits | as above |
| Slew | 0.32 ns | met at both levels, on both kits | as above |
| Coverage | 90% of lines and branches | 100% and 100% at both levels, one exclusion | `runs/coverage.rst` |
| Mutants | 26 of 30, 14 of 20 in control | top 30 of 30 and 20 of 20, on the patched RTL; slice 29 of 30 and 20 of 20, one survivor proved equivalent | `runs/mutants.rst`, `make ci-mutants-top` (eco-function-1) |
| Scan | 20 chains, shift through every one | 20 chains of 405 to 1,556 flops at the top and the slice's 4 chains of 739 shift correctly | `make scan-sim-slice`, `make scan-sim-top` on the netlists of slice-route-3 and top-route-6, and of eco-slice-11 and eco-top-4 |
| Kit update ECO | no banned instance, at most 8% changed | slice: 4,639 banned instances replaced by 6,609 cells, none left, 590 (1.95%) changed beyond them; top: 6,858 replaced by 8,638, none left, 674 (1.40%) changed, the RTL change included | `runs/eco-slice-10.rst`, `runs/eco-top-4.rst`, `scripts/eco_changes.py` |

The top holds 37,147 cells after synthesis against the 17,000 estimated, mostly in the four parallel 32 x 16 requantizing multipliers (`runs/synthesis.rst`). Its logic is mapped by ABC as synthesis wrote it, without the stock script's restructuring, which had turned its prefix adders into carry chains (top-route-3).

Power at TT is 97.8 mW a slice and 429.9 mW for the whole block on the updated kit (eco-slice-11, eco-top-4), against 96.8 mW and 425.0 mW on the installed kit (slice-signoff-4, top-signoff-7). Most of it is in the slices and the memories, whose figures come from the specification's 3 mW and 5 mW a macro and so are estimates.

## Repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `dcn_pkg.sv` holds `OUT_CHANNELS` |
| `tb/` | self-checking top-level testbench, the two macro models, the scan and reset benches |
| `model/` | bit-exact Python reference model, case generator, Rumur protocol models |
| `tests/cases/` | test inputs and expected results written by `model/make_cases.py` |
| `constraints/` | SDC by level and mode (`func`, `shift`), in ps and fF |
| `flow/` | Tcl flow: shared stage scripts, and setup, floorplan, clock and repair files per level |
| `eco/` | the kit-update ECO stage, its GDS and view scripts, its replacement test, and the top's RTL change (`command_reset.patch`) with the script that turns it into gates on the layout |
| `designs/`, `signoff/` | design descriptions and sign-off configurations, frozen and ECO; `signoff/pending` lists every open item |
| `scripts/` | the kit update, the ECO change count, the floorplan and scan target check, the bump feed points, the scan shift and reset simulations, flat timing and the other checks across the hierarchy, the drop map |
| `doc/` | specification (with the floorplan, clocking, power-grid and kit-update references), interface, integration notes, design review |
| `runs/` | run table, run records, layout and drop pictures |

## Tools

The project needs the installed `signoff` command, which is its sign-off, and OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout (with its Python module, `$PYTHON_EXE`) and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`). `make model` also needs Debian's `rumur`.

## Commands

The test command, which `.ci/run` calls, is

    make ci

On a clean checkout with an empty home folder, `make ci` ran its ten steps (10 passed, 0 failed) at commit `9b9c42d`, in 15 min 57 s, beside two sign-off runs.

| Target | What it does |
|---|---|
| `make ci` | sign-off function checks (lock, design, bench), coverage and mutants at both levels, the slice flow through global placement, the early sign-off checks of both levels, and the floorplan check |
| `make gds-slice`, `make gds-top` | every stage of a level from synthesis to GDS; a stage reruns only when the content of its inputs changes |
| `make abstract-slice` | the slice's LEF and its Liberty views at SS, TT and FF, each written in a session of its own |
| `make signoff` | both levels to GDS, `signoff run` on each, the project's own checks below, then the kit update, the ECO of both levels and their sign-off |
| `make kit-update` | the updated kit in `build/kit_update`, derived from the installed platform |
| `make eco-slice`, `make eco-top` | the ECO stage of a level on its frozen routed database, on the updated kit; the top's also applies the RTL change and reads its layout back with the slice's ECO abstract (`6_final_blocks.odb`) |
| `make function-rtl`, `make function-synth`, `make function-patch` | the top's RTL with `eco/command_reset.patch` in `build/nickeline_dcn_function`, its synthesis, and the gates and pin moves that take the frozen top's netlist to it |
| `make eco-changes` | banned instances left and changed-instance share of each ECO level |
| `make eco-replace-test` | every banned function replaced in a small netlist and proved equal |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode, for each level, from its ECO database, into `build/handoff` |
| `make scan-sim-slice`, `make scan-sim-top` | shift through every scan chain of the routed netlists |
| `make xprop`, `make xprop-eco` | four-state reset simulation in Icarus of the frozen and of the patched RTL: no control output unknown after reset |
| `make hierarchy-checks`, `make hierarchy-checks-eco` | flat timing in OpenSTA across both levels at SS and FF in both modes, clock skew across the hierarchy, SLVT share, partition utilization and channel width |
| `make pictures`, `make path-classes` | the layout and drop pictures in `runs/`, and the setup slack at SS by path class |
| `make model` | the reference model's self-checks and the two Rumur models (outside CI) |

## What is closed and what is open

Closed on the installed kit: both levels pass sign-off (slice-signoff-4, top-signoff-7), and flat timing and clock skew across both levels, SLVT share, partition utilization, channel width, the scan shift of every chain, the four-state reset simulation and the ECO's replacement test pass on them. These are the steps of `make signoff` up to the ECO, run as `make signoff SIGNOFF_STEPS="signoff-slice signoff-top scan-sim-slice scan-sim-top xprop hierarchy-checks eco-replace-test"` on the rebuilt frozen databases (failed: none). Rebuilt once more from an empty build folder, both levels gave the same figures (slice-route-5, top-route-8), and the slice passed sign-off again with its bench inside the patched top (slice-signoff-5).

Closed on the updated kit: both ECO levels pass sign-off, the slice in eco-slice-11 (`make signoff-eco-slice`) and the top, with the RTL change, in eco-top-4 (`signoff run signoff/nickeline_dcn_eco.toml --record`), and `signoff run --release` passes at both levels. No banned instance is left, the changed-instance share is 1.95% in the slice and 1.40% at the top, and flat timing, clock skew, SLVT share, partition utilization and channel width pass across both ECO levels (`make hierarchy-checks-eco`), as does the scan shift of every chain of the ECO netlists.

The top's RTL change (eco-function-1): `eco/command_reset.patch` mends a register or CTRL write that `hresetn` cuts at the edge where it acts, and a LOAD that a core reset drops before its `feat_ready` has risen. The ECO configuration runs every function check on the patched RTL and on the netlists of eco-top-4, and passes design and bench (14 of 14), gate-level simulation (20 of 20), coverage and mutants, and the equivalence of the synthesis and the routed netlist. `make xprop-eco` passes too. `make function-patch` turns the change into 27 cells and 38 pin moves on the frozen routed top, which `make eco-top` applies ahead of the kit replacements. The frozen RTL fails the bench runs `+test=resets` and `+test=joint`, which cover both faults, and with them the gate-level runs, coverage and mutants of the frozen top, which `signoff/pending` lists (top-signoff-8).

Open:

- `make signoff` from a clean checkout has not been run to its end. Its frozen top sign-off was run alone on top-route-9 (top-signoff-8), without the frozen slice's sign-off in the same build folder, so its levels and record checks failed there for want of the slice's report.

One mutant of the slice survives and is proved equivalent (`runs/mutants.rst`).

## Release 1.1

Release 1.1 is the commit that adds this section. Its top carries the RTL change of `eco/command_reset.patch`, applied by the top's ECO (eco-top-4) on the slice of eco-slice-11, and it holds their records (`runs/eco-top-4.rst`, `runs/eco-function-1.rst`, `runs/eco-slice-10.rst`, whose figures eco-slice-11 repeats). On the updated kit the top passed `signoff run signoff/nickeline_dcn_eco.toml --release` (31 passed, no sign-off check missing), and the slice passed `signoff run signoff/dcn_slice_eco.toml --release` (30 passed, no sign-off check missing). `make handoff` wrote the views of both levels from these databases into `build/handoff`.

## Release 1.0

Release 1.0 is commit `cac962a`. It predates the top's RTL change above, and its top carries both faults. It holds the records of the ECO of both levels (`runs/eco-slice-10.rst`, `runs/eco-top-3.rst`) and the hand-off that `make handoff` writes into `build/handoff`, one folder a level, from the ECO databases. On the updated kit, the slice (`signoff run signoff/dcn_slice_eco.toml --release`) and the top (`signoff run signoff/nickeline_dcn_eco.toml --release`) were signed off then, with no sign-off check missing at either level. Its top-level ECO database was made on the slice's views of eco-slice-9, which differ by a few picoseconds from the released eco-slice-10 (`runs/eco-top-3.rst`).
