# VAXJO-OMB

VAXJO-OMB is the opacity micromap builder of a GPU's ray-tracing acceleration-structure unit, one per graphics cluster. It takes triangles with texel-space UV coordinates, subdivides each into microtriangles at levels 0 to 6, classifies every microtriangle against a 64x64 tile of 8-bit alpha, and returns 2-state or 4-state micromap words in triangle order. It is built in ASAP7 at 1.0 GHz as a spine at the top level and four hardened copies of one slice, each with two scan lanes and a tile store of eight 128x64 register files.

![Top, routed on the 73.332 um spine (run 26b)](runs/omb_top_routed_26b.png)

The design is **not signed off**: the slice is, the top is not. The slice's hold trim on the sixth start of its run-16 ECO stage (66355a3) gives **SIGNOFF PASS** in its whole sign-off (`signoff run signoff/omb_slice.toml --record`, both modes). The top's run 31, on exactly those slice views, reached global route (-49.2 ps, 4 gcells over, estimates) and routed with no marker left (2 h 05 min), with no sign-off run yet; its last routed run (26b, on slice run 14's views) is clean in routing and LVS at -7.8 ps. Every miss stands in signoff/pending with its figure and cause.

## Targets and results

Figures name their run and commit. The README itself was last written at the commit that adds it, and runs/runs.csv holds every run.

| target | specification | measured | run, commit |
|---|---|---|---|
| sustained mixed workload | at least 3.0 microtriangles a cycle | 5.36 | bench run `workload`, bbe3a9d |
| peak rate | 8 microtriangles a cycle | 7.92 (the run fails below 7.6) | bench run `peak`, bbe3a9d |
| bench | every run passes | 12 of 12 at the slice, 16 of 16 at the top | `signoff run --only design,bench`, 89e9c16 (slice), bbe3a9d (top) |
| coverage | 90% of lines and branches | top 100% and 99.73%, slice 100% and 99.57% | `--only coverage`, bbe3a9d, 89e9c16 |
| mutants | 26 of 30, 14 of 20 in control | top 30 of 30 and 20 of 20, slice 29 of 30 and 20 of 20 | `--only mutants`, bbe3a9d, 89e9c16 |
| slice synthesized cells | about 24,000 planned (size bar 72,000) | 69,265 | `slice-synth-9`, 89e9c16 |
| slice scan chains | 8 chains of at most 1,000 flops | 7,285 flops in chains of at most 911 | `slice-place-14` |
| top scan chains | at most 1,000 flops | nine spine chains of at most 937 flops | `top-place-16`, targets check |
| slice utilization | 52% at the floorplan on the frozen scan netlist | 51.9% (57.1% as routed in run 11) | floorplan check, `slice-place-14` |
| slice outline | at most 22,112 um2, height a multiple of 8.64 um | 159.948 x 138.24 um | `slice-place-14` |
| top outline | slices abutting the spine, channels at most 10 um | 393.228 x 285.12 um, spine 73.332 um from its routing demand, channel 8.64 um | `top-place-21`, 2b90985 |
| slice setup, slow corner, extracted | not negative | +11.8 ps after the hold trim on run 16's ECO stage, sixth start (the fifth and third starts: +11.8 and +4.1 ps); routed run 16 before it had -10.5 ps on 23 endpoints, run 14's ECO stage -42.8 ps | whole sign-off of `slice-trim-16` (66355a3), `slice-eco-16d` (320922b); timing groups of `slice-final-16` |
| slice hold, every corner | not negative | +4.2 ps after the hold trim (3 cells on one path swapped to a slower threshold voltage); the sixth ECO start before it missed by 0.025 ps at one FF endpoint, the fifth had +0.8 ps (run 11 had -1.5 ps at a register file input) | whole sign-off of `slice-trim-16` (66355a3), `slice-eco-16e` (480dd02), `slice-eco-16d` |
| slice routing, DRC, LVS | clean | pass after the hold trim, whose swaps leave every wire of the sixth ECO start, whose global route counts only the M5 tracks east of each register file's pin wall, keeps M5 off the files inside the band and has the tie cells beside their pins (the third start had one M4 short, the fourth two; run 15d: 7 shorts) | whole sign-off of `slice-trim-16` (66355a3); runs/omb_slice_route.rst |
| slice clock slew | 60 ps | met after run 16's ECO stage and its trim; run 15d had 104.95 ps at a flop across register file 5 from its leaf, which run 16's tree stage moves to a leaf on its side (5 flops) | whole sign-off of `slice-trim-16` |
| slice slew and capacitance | Liberty's limits | met after the sixth start, which repairs the nets over 288 ps on its fresh guides' own estimate before the detailed route (11 nets, 16 cells added or upsized); the fifth start left 25 pins over at SS, worst 0.403 ns | whole sign-off of `slice-trim-16` (66355a3), `slice-eco-16d` (320922b) |
| slice static drop | 0.8% | passes at 92.7 mW after the hold trim and in each signed start of run 16's ECO stage; run 14: VDD 0.36%, VSS 0.32% at 90.2 mW (run 11 had 0.96% and 1.46%) | whole sign-off of `slice-trim-16`, `slice-eco-16d`, `slice-final-14` |
| slice SLVT share | at most 35% | 22.5% | targets check, run 11 |
| top setup and hold | not negative | setup -7.8 ps on 6 endpoints, hold -3.0 ps SS, -8.8 ps FF on scan-in paths in the reorder buffer, L2 inputs met (run 26b, 610 tap and scan-enable nets without parasitics); run 17 had -119.6 and -32.3 ps | sign-off of `top-final-26b`, b4db7f6 |
| top clock-gate enables | not negative | every one of the 82 gate enables met after the tree (run 20 on, worst +104.1 ps in run 24) | `top-cts-24`, bbe3a9d |
| top port skew | at most 50 ps | 64.8 ps in run 26b, 2 of 833 port registers over, both chain ends that useful skew had moved (run 17: 75.2 ps, 254 over). Chain ends now count as port registers and never move: none over 50 ps at global route in runs 27 and 28 (estimates, furthest 30.2 and 25.2 ps) | sign-off of `top-final-26b`; `top-grt-27`, `top-grt-28` |
| top L2 bus hold | not negative | met in run 26b (run 17: -32.3 ps) | sign-off of `top-final-26b` |
| top routing, DRC, LVS | clean | routing and LVS pass on the 73.332 um spine (run 26b; run 17: 5,591 markers, 113 shorts); the router ended with 0 markers after 7 passes in 3 h 46 min; DRC fails one rule, M4.W.3, with 496 markers over a slice register file's supply bars: the slice's via pads on the files' 96 nm M4 bars, which now get 120 nm M4 covers in the slice's final stage (from slice run 15d) | sign-off of `top-final-26b` |
| top static drop | 2.2% | VDD within the limit, VSS 3.81% (26.7 mV) on the core's first VSS rail at the spine's foot, which pdngen had left one via because the south pins cut the M5 straps back; command's power and ir checks on a copy of run 26b's database with its 610 misnamed nets renamed (power 368.2 mW). The pins now keep clear of the strap columns (13 vias on that rail in a trial); run 17 had 14.5% and 15.3% | `--only power,ir` on `top-final-26b`; runs/omb_top_route.rst |
| scan shift through every chain | every chain shifts | slice 8 chains of 910 to 911 flops (the hold trim's database, 66355a3; the ECO stage's starts and routed run 15d before), top 41 chains (run 17) | `make check-scan-slice` (66355a3), `check-scan-top` |
| four-state reset | no control output unknown | passes at both levels | `make check-reset` |
| flat timing | setup and hold met, one clock arrival | setup -119.6 ps; hold -145.8 ps SS, -80.5 ps FF in both modes; slices' registers at 436.1 ps and the spine's at 568.2 ps on average; every register clocked in shift mode (estimate: typical register file view) | `make check-flat` (d433422), slice run 11, top run 17; on slice run 14's ECO stage and top run 26b it stopped on 603 partly annotated nets (the naming fault) |
| hand-off views | every view reads back | GDS, LEF, Liberty SS/TT/FF, netlists, SPEF, SDC of both levels read back | `make handoff check-handoff` on slice run 11 and top run 17 |

The records beside the runs table cover slice and top placement, the slice RTL passes, the slice and top back end, the top floorplan and grid, the top tree, and the spine's clock gates. The window-size choice is in runs/window_size.rst.

## Status

The RTL was frozen at slice 89e9c16 and top 4e6642b. Since then the spine's clock-gate enables come from registers (d4d31a4, 069914f) and the triangle intake keeps the port's valid out of its data path (bbe3a9d), each with the tree's reports as the reason. A first slice change for setup (b7f0b54) placed 90 ps worse and was reverted. A logic-neutral edit to the stepper moved the placed slice from -19.2 to -82.4 ps through synthesis alone, so slice RTL changes are judged against a resynthesis of the unchanged RTL.

Each level's configuration (signoff/omb_slice.toml, signoff/omb_top.toml) signs its hand-off database: the slice's hold trim on its ECO stage, and the top's ECO stage. `make signoff` builds the routed database, times it for the ECO stage's parasitics, runs the ECO stage (and at the slice, the ECO stage's timing run and the hold trim) and signs the result.

Closed: the specification and plan (doc/interface.rst, doc/plan.rst with the outline, spine width, grid and bump derivations), the design review (doc/design_review.rst), integration notes (doc/integration.rst), the reference model, the full-size RTL, the testbench with coverage and mutants at both levels, constraints for both modes, both levels routed to GDS with a whole sign-off run on record, the slice signed off (SIGNOFF PASS on the hold trim of run 16's ECO stage, 66355a3), the hand-off views with their read-back test, and the own checks with their damaged-input tests.

Open, each in signoff/pending with its figure:
- Slice: nothing in signoff/pending. Left as weaknesses: the ECO stage's detailed route takes the whole slice again because the incremental global route drops every wire (a probe, runs/omb_slice_route.rst); the base flow still places 37 tie cells in the channel that only the ECO stage moves; the floorplan's channel between the register-file columns is wired across column B.
- Top: run 31 on the signed slice's views (the hold trim's, the same bytes as the sixth ECO start's) reached global route at -49.2 ps, TNS -0.43 ns, hold -7.1 ps, port skew 33.7 ps with none of 834 port registers over, 29 slew pins and 4 gcells over on M7 (estimates, 480dd02); its detailed route ended with 0 markers in 2 h 05 min (12 threads, 27.1 GB peak); its final stage, timing run, ECO stage, whole sign-off, the flat check and the levels item follow. Run 30 on the third ECO start's views read -47.6 ps there.
- Flat timing, which has not been measured since slice run 11 and top run 17.
- The two levels' restitch.tcl, and the delay-buffer loop of useful_skew.tcl against flow/common/clock_tap.tcl, still repeat each other; both are in the slice tree stage's inputs, so folding them waits for its next run. The check scripts' preamble, the hand-off read-back's pin comparison and the top tree stage's taps are folded.

## Build and test

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model tests, the bench with coverage and mutants at both levels, the bench's early-refill self-test, the slice through global placement with its floorplan check, and `signoff run --early` on both levels.

The physical stages run with `make slice-place`, `slice-cts`, `slice-grt`, `slice-route`, `slice-final`, `slice-views`, `slice-eco`, `slice-signoff-eco` and `slice-trim`, and `make top-views`, `top-place` to `top-final` and `top-eco`. `make signoff` builds both levels to GDS and runs the command and the own checks, `make handoff` writes the hand-off views into build/handoff with a manifest, and `make check-handoff` reads them back. `make checks` runs the own checks and `make checks-selftest` their damaged-input tests. The physical stages take hours and run outside CI. Build output goes under build/, and a stage is redone when the content of its inputs changes.

Tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Yosys, Verilator, Icarus Verilog, KLayout and Python 3 with pytest (installed by `.ci/run`).
