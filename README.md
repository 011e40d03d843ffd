# VAXJO-OMB

VAXJO-OMB is the opacity micromap builder of a GPU's ray-tracing acceleration-structure unit, one per graphics cluster. It takes triangles with texel-space UV coordinates, subdivides each into microtriangles at levels 0 to 6, classifies every microtriangle against a 64x64 tile of 8-bit alpha, and returns 2-state or 4-state micromap words in triangle order. It is built in ASAP7 at 1.0 GHz as a spine at the top level and four hardened copies of one slice, each with two scan lanes and a tile store of eight 128x64 register files.

![Top, run 32's ECO stage: the four slices as boxes around the routed spine](runs/omb_top_eco_32.png)

The design is **not signed off**. It is signed off only when one `make signoff` run from a clean checkout gives SIGNOFF PASS at every level and the project's own checks pass, the flat timing check among them, with nothing open, and the items listed under Status stay open. The present build was made from an empty build folder by `make signoff`'s stages at 401fe3d, in two parts: `make signoff` took the slice to its hold trim and views and the top to global route, and `make top-final`, `top-signoff-base` and `top-eco` went on from there. On it each level's hand-off database has a whole sign-off with **SIGNOFF PASS** (both modes): the slice's hold trim, rebuilt with `slice-trim-16`'s figures (that run, 66355a3, is on record; the rebuilt one's sign-off was not recorded), and the top's ECO stage of run 32 (`top-eco-32`, `signoff run ... --record`), built on exactly that slice's views, with the shift SDC that times chain 40's lockup latch between the two clocks. The own checks pass on it (scan shift of every chain, four-state reset, targets, and flat timing, which now joins the nets across the slice edges), with these items open in signoff/pending: the slice leaves 613 of the 720 M6 tracks that the requirement reserves for the top, registers lie up to 120.3 ps from the flat mean clock arrival against a bound of 50 ps, and the slice port budgets are exceeded at the scan ports and used below 0 ps at 421 ports. Release 1.0 is not stated. The figures below come from the commits named in each row; this README was written at the commit that adds it.

## Targets and results

Each figure names its run (runs/runs.csv) and commit. Figures that rest on the register file's typical-only view are estimates.

| target | specification | measured | run, commit |
|---|---|---|---|
| sustained mixed workload | at least 3.0 microtriangles a cycle | 5.36 | bench run `workload`, bbe3a9d |
| peak rate | 8 microtriangles a cycle at levels 3 to 6 on single-window microtriangles, once the pipeline is full | 7.92 on 48 single-window triangles of levels 4 and 5, measured from the first triangle accepted to the last word returned, which includes the pipeline's fill and so cannot reach 8 (the run fails below 7.6) | bench run `peak`, bbe3a9d |
| bench, coverage, mutants | every run passes; 90% of lines and branches; 26 of 30 and 14 of 20 | pass at both levels in their whole sign-off (top: 16 of 16 runs, 100% and 99.73%, 30 of 30 and 20 of 20) | `slice-trim-16` (66355a3), `top-eco-32` (401fe3d) |
| slice setup and hold, every corner, extracted | not negative | setup +11.8 ps, hold +4.2 ps (register-file inputs included) | whole sign-off of `slice-trim-16`, 66355a3 |
| top setup and hold, every corner, extracted | not negative | setup +1.2 ps, hold +2.7 ps (routed run 32 before its ECO stage: -6.2 ps and -12.8 ps at FF, as in run 31) | whole sign-off of `top-eco-32`, 401fe3d; `top-final-32` |
| port skew | at most 50 ps | slice 27.3 ps, top 35.5 ps (none of 834 port registers over) | `slice-trim-16`, `top-eco-32` |
| clock slew | 60 ps | met at both levels | `slice-trim-16`, `top-eco-32` |
| slew and capacitance | Liberty's limits | met at both levels | `slice-trim-16`, `top-eco-32` |
| routing, DRC, LVS | clean | pass at both levels; at the top the command's DRC ran on 232 of the die's 1,160 windows | `slice-trim-16`, `top-eco-32` |
| power on the sustained workload | reported, no limit | slice 92.7 mW (64.1 mW of it in the register files, typical view), top 378.6 mW with the four slices (estimates) | `slice-trim-16`, `top-eco-32` |
| static drop | 0.8% in the slice, 2.2% at the top | slice 0.34% VDD, 0.29% VSS at 92.7 mW; top 1.88% on each rail at 378.6 mW, with 70 VDD and 63 VSS bumps 40 um apart | `slice-trim-16`, `top-eco-32` |
| size | about 111,000 cells as placed (statement of work) | near 320,000 before hold buffers: slice 69,265 synthesized and 81,534 routed, spine 40,947 placed and 48,091 after the tree | `slice-synth-9`, `slice-final-11`, `top-place-24`, `top-cts-24` (doc/plan.rst, cell counts) |
| layers | slices on M1 to M6 with a third of M6 tracks reserved for the top; the top on M1 to M7, with M8 and M9 for power | routing layers met at both levels; the reservation is **missed**: 613 of the 720 M6 tracks that a third of the slice's 2,160 asks for are open, since the slice's M6 supply pairs cross the band (signoff/pending) | floorplan check on the slice rebuilt from its signed inputs (66355a3); targets check on `slice-trim-16`, `top-eco-32` |
| slice outline | at most 22,112 um2, height a multiple of 8.64 um | 159.948 x 138.24 um | `slice-place-14` |
| top outline | slices abutting the spine, channels at most 10 um | 393.228 x 285.12 um, spine 73.332 um from its routing demand, channel 8.64 um | targets check on `top-eco-32` |
| slice utilization | 52% at the floorplan on the frozen scan netlist | 51.9% (57.1% as routed) | floorplan and targets checks on `slice-trim-16` |
| SLVT share | at most 35% | slice 20.6%, top 8.3% | targets check on `slice-trim-16` and `top-eco-32` |
| scan chains | at most 1,000 flops a chain | slice 8 chains of 910 or 911, spine 9 of 942 to 949 | targets check, `top-eco-32` |
| scan shift through every chain | every chain shifts | slice 8 chains, top all 41 | `make check-scan-slice` (66355a3), `check-scan-top` on `top-eco-32` |
| four-state reset | no control output unknown | passes at both levels | `make check-reset` |
| flat timing, func and shift | setup and hold met at SS and FF | setup +1.2 ps SS, +162.6 ps FF; hold +10.0 ps SS, +2.7 ps FF, with every net across a slice edge carrying both levels' wire (estimates) | `make check-flat` (5c49c78) on `slice-trim-16` inside `top-eco-32` |
| flat clock arrival | one mean arrival for slices and spine | slices 615.3 ps and spine 608.9 ps at SS (6.4 ps apart; run 17: 132 ps); the check's bound of 50 ps on every register fails at 120.3 ps on `u_slice_nw/g_lane[1].u_lane.window3[56]` | `make check-flat`, same run |
| slice port budgets | 500 ps outside, 0 ps at least | late only the 64 scan ports exceed (756.8 ps), fed straight from the top's scan ports; 421 ports under 0 ps early (-32.5 ps), results into the spine's station and inputs from the spine | `make check-flat`, same run; table in doc/integration.rst |
| hand-off views | every view reads back | GDS, LEF, Liberty SS/TT/FF, netlist, SPEF and SDC of both levels (21 files) read back | `make handoff check-handoff` on the rebuilt `slice-trim-16` (its sign-off's extraction from build/signoff/omb_slice_rebuild) and `top-eco-32`, b38bb1a |

Records: runs/omb_slice_route.rst and runs/omb_top_route.rst hold each level's back-end runs with report excerpts and pictures, runs/signoff.csv the figures of each level's recorded sign-off, and runs/window_size.rst the window-size choice.

## Status

The RTL was frozen at slice 89e9c16 and top 4e6642b; since then the spine's clock-gate enables come from registers (d4d31a4, 069914f) and the triangle intake keeps the port's valid out of its data path (bbe3a9d), each with the tree's reports as the reason.

`make signoff` builds each level's hand-off database and signs it: the slice's routed run, its timing run, the ECO stage, the ECO stage's timing run and the hold trim; the top's routed run on the slice's views, its timing run and its ECO stage. Each ECO stage routes its whole level again, because the incremental global route keeps no wire (runs/omb_slice_route.rst). The top also has a trim stage (`make top-signoff-eco top-trim`: setup and slew swaps to a faster threshold voltage, then the hold trim), which runs 31 and 32 did not need and which is not in the build.

Closed: the specification and plan (doc/interface.rst, doc/plan.rst), the design review (doc/design_review.rst), integration notes (doc/integration.rst), the reference model, the RTL, the testbench with coverage and mutants, constraints for both modes, a whole sign-off with SIGNOFF PASS of each level's hand-off database, and the own checks with their damaged-input tests (scan shift, reset, targets, floorplan, flat timing, hand-off read-back).

Open, so the design is not signed off (the check items stand in signoff/pending with their figures and causes):
- The M6 reservation: the band leaves 613 of the 720 M6 tracks that a third of the slice's asks for, because the slice's M6 supply pairs cross it. Kept out of the band, they would leave the four register files whose columns cross it fed along their M5 straps from one end over about 24 um, about 58 mV (8%) by the plan's hand method against the slice's 0.8% share, so meeting both needs a floorplan with no register file in the band and new layouts of both levels.
- The flat check's clock arrival (every register within 50 ps of the mean: 120.3 ps at SS at `u_slice_nw/g_lane[1].u_lane.window3[56]`, which the slice's useful skew clocks 91.6 ps late through four skew-tap buffers) and the slice port budgets (the scan ports' late budget, fed straight from the top's scan ports, and early use below 0 ps at 421 ports, results into the spine's station and inputs from the spine). Flat setup and hold are met on every one of these paths.
- The slice's fast view reads about 20 ps too much hold at the slice outputs (28.1 ps at `u_slice_nw/result_word[11]` into the spine's station, where flat timing reads 9.7 ps): write_timing_model counts the SDC's 10 fF output load inside every output arc and writes the late path. The fix (f366b5b: no output load, the early path in the fast view; 8.3 ps on the same path) changes every top stage, so it is held back (b9240a5) for a top run of its own; until then flat timing judges hold across the slice edge, and the top's sign-off does not.
- Release 1.0: the build above was made in two parts and leaves the items above open, so no release is stated.
- Not checked by any test: the cycles in which a buffer is draining with no triangle left to send (one after a switch away from a buffer that holds none, two after the last word of its last triangle leaves; Interface specification, Triangles and buffers). The bench judges STATUS only after 40 cycles without port activity, and its buffer model and the reference model move such a buffer straight to empty.
- Repetitions left: the two levels' restitch.tcl, and useful_skew.tcl against flow/common/clock_tap.tcl, both inputs of the slice's tree stage, which folding would rebuild.

## Build and test

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model tests, the bench with coverage and mutants at both levels, the bench's early-refill self-test, the slice through global placement with its floorplan check, and `signoff run --early` on both levels.

The physical stages run with `make slice-place`, `slice-cts`, `slice-grt`, `slice-route`, `slice-final`, `slice-views`, `slice-eco`, `slice-signoff-eco` and `slice-trim`, and `make top-views`, `top-place` to `top-final`, `top-signoff-base`, `top-eco` and `top-signoff` (with `top-signoff-eco` and `top-trim` for the top's trim stage, and `top-picture TOP_PICTURE_STAGE=eco` for the layout picture). `make signoff` builds both levels to GDS and runs the command and the own checks, `make handoff` writes the hand-off views into build/handoff with a manifest, and `make check-handoff` reads them back. `make checks` runs the own checks and `make checks-selftest` their damaged-input tests. The physical stages take hours and run outside CI. Build output goes under build/, and a stage is redone when the content of its inputs changes.

Tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Yosys, Verilator, Icarus Verilog, KLayout and Python 3 with pytest (installed by `.ci/run`).
