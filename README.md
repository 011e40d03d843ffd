# VAXJO-OMB

VAXJO-OMB is the opacity micromap builder of a GPU's ray-tracing acceleration-structure unit, one per graphics cluster. It takes triangles with texel-space UV coordinates, subdivides each into microtriangles at levels 0 to 6, classifies every microtriangle against a 64x64 tile of 8-bit alpha, and returns 2-state or 4-state micromap words in triangle order. It is built in ASAP7 at 1.0 GHz as a spine at the top level and four hardened copies of one slice, each with two scan lanes and a tile store of eight 128x64 register files.

![Top level at placement](runs/omb_top_placed.png)

The design is **not signed off**. It is placed at both levels; clock tree, routing and the whole sign-off run are the next work (see Status).

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| sustained mixed workload | at least 3.0 microtriangles a cycle | 5.33 | bench run `workload`, `signoff run --only bench`, 32c644b |
| peak rate | 8 microtriangles a cycle | 7.91 | bench run `peak`, 32c644b |
| bench | every run passes | 12 of 12 at both levels | `signoff run --only design,bench`, 32c644b |
| coverage | 90% of lines and branches | passes at both levels | `make ci`, 32c644b |
| mutants | 26 of 30, and 14 of 20 in control | pass at both levels (omb_top 3 survivors, omb_slice 2) | `make ci`, 32c644b |
| slice placed setup slack, slow corner | no worse than -50 ps at placement | -91 ps | runs table `slice-place-5`, 7729f71 |
| top placed setup slack, slow corner | no worse than -50 ps at placement | -36 ps (estimate: sketch-size slice views) | runs table `top-place-5`, 32c644b |
| slice cells | about 24,000 (limit 72,000 synthesized) | 83,802 synthesized | `slice-synth-5`, 7729f71 |
| spine cells | about 15,000 | 39,594 placed | `top-place-4`, 7729f71 |
| early sign-off | no failure | PARTIAL with no failure at both levels | `make slice-early`, `make top-early`, 32c644b |
| slice utilization | 52% | 52.0% at floorplan, 54.5% at global placement | floorplan check, runs/omb_slice_place.rst |
| slice outline | height a multiple of 8.64 um | 198.396 x 138.24 um | `slice-place-5` |
| clock, routing, IR drop, DRC, LVS, flat timing | as in the specification | not run yet | |

The runs table is runs/runs.csv, with a record of each level's placement runs beside it. The window-size choice (16 texels) is recorded in runs/window_size.rst.

## Status

Closed: the specification (doc/interface.rst, doc/plan.rst), the design review table (doc/design_review.rst), the reference model with its tests, the full-size RTL of every unit, the top-level testbench, constraints for both modes at both levels, and both levels through placement on the designed floorplan.

Open:
- Slice timing at placement is -91 ps against the -50 ps goal. The failing paths are the lanes' window registers, the stepper streams and the job FIFO head, listed in runs/omb_slice_place.rst.
- The slice is 3.5 times its planned cell count and over the size bar of the sign-off command. The job FIFO (8 x 243 bits), the stepper streams and the per-lane copies of slot constants dominate.
- The top is placed against sketch-size slice views, because the slice flow does not yet write its abstract. The real slice is 198.4 um wide, so the die grows.
- The slice has 12,707 flops after the scan swap, about 1,590 a chain on its eight chains against the limit of 1,000.
- A first estimate of the static drop inside the slice's M6 band (placement run 3, default activity, typical register-file view) is 16.5% against the 0.8% share. The band without M6 straps needs straps inside it, a narrower band or a larger share of the drop; this is a plan question.
- Clock tree, scan chains of the spine, routing, GDS, the hand-off views and the own checks for flat timing, scan shift and the four-state reset simulation are not written yet.

## Build and test

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model tests, the bench with coverage and mutants at both levels, the slice through global placement with its floorplan check, and `signoff run --early` on both levels. The physical stages run with `make slice-place`, `make top-place` and `make slice-early`, `make top-early`; build output goes under build/, and a stage is redone when the content of its inputs changes.

Tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Yosys, Verilator, Icarus Verilog, KLayout and Python 3 with pytest (installed by `.ci/run`).
