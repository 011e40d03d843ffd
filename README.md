# VAXJO-OMB

VAXJO-OMB is the opacity micromap builder of a GPU's ray-tracing acceleration-structure unit, one per graphics cluster. It takes triangles with texel-space UV coordinates, subdivides each into microtriangles at levels 0 to 6, classifies every microtriangle against a 64x64 tile of 8-bit alpha, and returns 2-state or 4-state micromap words in triangle order. It is built in ASAP7 at 1.0 GHz as a spine at the top level and four hardened copies of one slice, each with two scan lanes and a tile store of eight 128x64 register files.

![Slice, routed (run 11)](runs/omb_slice_routed.png)

The design is **not signed off**. The slice is routed, has its GDS and has had a whole sign-off run (SIGNOFF OPEN: 19 checks passed, and every miss is listed in signoff/pending with its figure). The top (run 17) is built on the routed slice's views and is routed to GDS with 6,295 router markers left after four detailed-routing passes; only the command's timing and placement groups have run on it (SIGNOFF FAIL: setup -119.6 ps, hold -32.3 ps, slew, port skew and scan port buffers), not the whole sign-off (see Status).

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| sustained mixed workload | at least 3.0 microtriangles a cycle | 5.36 | bench run `workload`, `signoff run --only bench`, ace4614 |
| peak rate | 8 microtriangles a cycle | 7.92 (the run fails below 7.6) | bench run `peak`, ace4614 |
| bench | every run passes | 12 of 12 at both levels | `signoff run --only design,bench`, ace4614 (top), 89e9c16 (slice) |
| coverage | 90% of lines and branches | top 100% and 99.44%, slice 100% and 99.57% | `signoff run --only coverage`, 89e9c16 |
| mutants | 26 of 30, and 14 of 20 in control | 29 of 30 and 20 of 20 at both levels | `signoff run --only mutants`, b6338ab (top), 89e9c16 (slice) |
| slice placed setup slack, slow corner | no worse than -50 ps at placement | -19.2 ps | `slice-place-9`, 89e9c16 |
| top placed setup slack, slow corner | no worse than -50 ps at placement | -2.8 ps, hold -0.2 ps (estimate: placed-slice views) | `top-place-12`, c5f5995 |
| slice synthesized cells | about 24,000 (size bar 72,000) | 69,265 | `slice-synth-9`, 89e9c16 |
| spine cells | about 15,000 | 39,453 placed | `top-place-12`, c5f5995 |
| slice scan chains | 8 chains, at most 1,000 flops | 7,285 flops, 8 chains of at most 911 | `slice-place-9`; scan shift check on run 7 (908 and 909) |
| top scan chains | at most 1,000 flops | nine spine chains of at most 937 flops | `top-place-16`, 9759506, targets check |
| slice utilization | 52% | 51.9% at floorplan (run 9), 57.1% routed (run 11) | floorplan and targets checks |
| slice outline | height a multiple of 8.64 um | 159.948 x 138.24 um | `slice-place-9` |
| top outline | from the slice, channels at most 10 um | 367.308 x 285.12 um, spine 47.412 um, channel 8.64 um | `top-place-12` |
| slice setup slack, slow corner, extracted | not negative | -53.9 ps, 434 endpoints, 7.7 ns in all (-54.9 after the tree, -64.0 at global route) | whole sign-off of `slice-final-11`, RTL 89e9c16, flow 9eba12b |
| slice hold slack, fast corner | not negative | -1.5 ps at one register file input | whole sign-off of `slice-final-11` |
| slice routing, DRC, LVS | clean | 6 router markers (one M6 short to VSS), DRC clean, LVS fails on that short | whole sign-off of `slice-final-11` |
| slice clock | slew 60 ps | skew 86 ps, port skew 26 ps, latency 260 ps, slew 163 ps on 21 pins | whole sign-off of `slice-final-11` |
| top global route | no overflow | 8 gcells over by one track (L2 bus steps under M7 straps), left to the detailed router; run 16 had none | `top-grt-17`, 82402e7 |
| top setup after the tree | not negative | -83.8 ps on the spine's clock-gate enables, hold -45.6 ps (estimate: platform clock-wire model) | `top-cts-17`, 9b1f5f4 |
| top setup and hold at global route | not negative | setup -43.6 ps (34 endpoints), hold -16.1 ps (456 endpoints), flow report | `top-grt-17`, 82402e7 |
| slice static drop | 0.8% | VDD 0.96%, VSS 1.46% (10.2 mV) at 90.3 mW | whole sign-off of `slice-final-11` |
| slice SLVT share | at most 35% | 22.5% | `make check-targets`, run 11 |
| scan shift through every chain | every chain shifts | slice: 8 chains pass on the routed database (run 11); top: 41 chains pass on the routed top (run 17) | `make check-scan-slice`, `check-scan-top` |
| four-state reset | no control output unknown | passes at both levels on the synthesized netlists | `make check-reset` |
| flat timing | setup and hold met | setup -119.6 ps, hold -145.8 ps slow / -80.5 ps fast; clock arrival up to 743 ps off the mean at one spine station register (estimate: typical register file view; both levels routed and extracted) | `make check-flat`, slice run 11, top run 17 |
| top routing, GDS, DRC, LVS, whole sign-off | as in the specification | detailed route of run 17: 6,295 router markers after four passes (36,881, 15,410, 14,816, 6,295; 4 h 18 min at 10 threads); GDS written; timing groups: setup -119.6 ps (46 endpoints), hold -32.3 ps SS / -24.4 ps FF (L2 bus inputs), 369 slew pins at SS, port skew 75 ps; DRC, LVS, drop and the rest of the whole run not run | `top-route-17`, 82402e7 |

The runs table is runs/runs.csv, with a record of each group of runs beside it: slice and top placement, the slice RTL pass for timing and size, the slice and top back end. The window-size choice (16 texels) is recorded in runs/window_size.rst.

## Status

RTL freeze is declared at the RTL of the runs recorded here: the slice RTL of 89e9c16 and the top RTL of 4e6642b (tag `rtl-freeze`). From now on an RTL change needs a reason from a report, a review or a failing test. The slice timing report (-53.9 ps in the stepper and job slots) is such a reason, and is the first one open. At freeze the slice outline is 159.948 x 138.24 um, which gives 52% (51.9%) at the floorplan, and the top outline that follows is 367.308 x 285.12 um with a 47.412 um spine and 8.64 um channels (derivation in doc/plan.rst).

Closed: the specification (doc/interface.rst, doc/plan.rst), the design review table with its cases (doc/design_review.rst), the reference model with its tests, the full-size RTL of every unit, the top-level testbench with coverage and mutants at both levels, constraints for both modes at both levels, the slice routed to GDS with its routed views and a whole sign-off run, the top placed and globally routed on the slice's tree views, and the own checks for scan shift, four-state reset, flat timing and the targets the command does not measure, each with a damaged-input test.

Open:
- The slice misses setup by 53.9 ps, hold by 1.5 ps at one register file input, static drop (1.46% against 0.8%), clock slew on 21 pins, and has six router markers including one short; its scan outputs have no port buffer. Every item stands in signoff/pending with its figure. An ECO stage on the routed slice (`make slice-eco`, signoff/omb_slice_eco.toml) addresses the hold, slew, short and port-buffer items; it has run only into its first detailed-routing pass, where it was stopped because its 22 GB could not run beside the top's route, so none of those items is shown fixed.
- The top's detailed route (run 17) leaves 6,295 markers after four passes, most of them M2 end-of-line keep-out and shorts in the dense foot of the spine (x = 172 to 200 um, y = 27 to 49 um) where the spine's cells reach 85 to 95% of the row area. The router is too slow on this spine to converge inside a session (about an hour a pass at 10 threads), so the next step is a lower local density at the foot rather than more passes.
- The top has no whole sign-off run: only the timing and placement groups ran on run 17 (`--only placement,macros,parasitics,corners,slack,clocks,electrical,sdc,constrained,exceptions`), so its routing, DRC, LVS and drop are not judged. Its misses stand in signoff/pending.
- Flat timing on both routed and extracted levels misses setup by 119.6 ps and hold by up to 145.8 ps, and the clock arrival across the levels is up to 743 ps off the mean at spine station registers (not yet traced).
- The spine is about three times its planned cell count (43,714 after the tree of run 17).

The project's own misses and the command's misses stand in signoff/pending.

## Build and test

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model tests, the bench with coverage and mutants at both levels, the bench's early-refill self-test, the slice through global placement with its floorplan check, and `signoff run --early` on both levels.

The physical stages run with `make slice-place`, `slice-cts`, `slice-grt`, `slice-route`, `slice-final` and `slice-views`, and `make top-views`, `top-place` to `top-final`; `make slice-early` and `make top-early` give the early sign-off. `make slice-eco` applies the ECO script to a copy of the routed slice in a flow variant of its own, and `make slice-eco-signoff` runs its sign-off configuration (signoff/omb_slice_eco.toml). `make checks` runs the own checks and `make checks-selftest` their damaged-input tests. `make signoff` builds both levels to GDS and runs the command and the own checks; it takes hours and runs outside CI. Build output goes under build/, and a stage is redone when the content of its inputs changes.

Tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Yosys, Verilator, Icarus Verilog, KLayout and Python 3 with pytest (installed by `.ci/run`).
