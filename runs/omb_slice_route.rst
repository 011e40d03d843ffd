Slice from placement to GDS
===========================

These are the runs of ``omb_slice`` after placement that decided something. Each was made with the
root Makefile (ORFS, 8 threads): ``make slice-final`` runs the placement, clock tree, global route,
detailed route and finishing stages, ``make slice-views`` writes the hand-off views, and
``make slice-signoff`` runs the whole sign-off. Run 5b is the RTL of run 5 placed again at
88986b7 to give the first views. Run 7 is the reworked RTL of 2e43697, taken from a copy of that
commit so that the working tree of the RTL could move on meanwhile. The register files have a
typical view only, so every figure that passes through them is an estimate.

Hand-off views
--------------

``flow/omb_slice/views.tcl`` writes the abstract and one Liberty file a corner. It is run once for
each of slow, fast and typical, each in a session of its own, because with several corners loaded
``write_timing_model`` gives the fast view the slow clock-to-output. The SDC is the functional one
with ``set_driving_cell`` made a no-op in that session, since the model would otherwise add the
driver's delay to every arc and the top times its own drivers. The test controls stay free, so the
scan arcs are in the model.

The stock abstract (``write_abstract_lef -bloat_occupied_layers``) covers M6 over the whole slice.
Written without the bloat, it lists every shape of every layer and carries the band's obstruction
as an M6 blockage, which closes the band just the same. We write the bloated abstract and replace
its M6 cover by two rectangles outside the band plus the supply straps inside it. On the run 5b
placement, which has no straps in the band, this gave:

::

   [INFO FLW-9030] Wrote omb_slice_slow.lib from 3_place.odb.
   [INFO FLW-9033] Band 46.080 to 92.160 um: 0 M6 strap shapes, about 720 of 720 tracks open.

.. list-table::
   :header-rows: 1

   * - view
     - clock to ``credit``, smallest load (ps)
   * - ``omb_slice_slow.lib``
     - 115
   * - ``omb_slice_typ.lib``
     - 79
   * - ``omb_slice_fast.lib``
     - 58

Band supply
-----------

The top routes 73 L2 wires on M6 across the middle third of the slice (46.08 to 92.16 um). The
run 3 estimate gave 16.5% static drop inside that band, because without M6 the cells there are fed
along M5 from the band's edges, 23 um away. The M6 straps now continue through the band at a wider
pitch, and the band stays closed to the slice's own signals on M6.

* The core's M6 straps are VDD and VSS pairs 0.288 um wide with 0.096 um between them, 0.672 um a
  pair, at a 5.4 um pitch. Eight pairs fall inside the band. Every second one is kept, which gives
  a 10.8 um pitch with the last pair below and the first above the band.
* ``pdn.tcl`` cuts the floorplan's M6 obstruction into five pieces between the kept pairs. Each
  piece stands 0.1 um clear of a strap. pdngen drops a strap whose gap leaves exactly the
  wide-metal spacing (0.072 um), which we saw with a first gap of that size.
* A signal wire on M6 (0.032 um) must keep 0.072 um from a strap, so each pair blocks the tracks
  whose centre lies within 0.672 + 2 x (0.072 + 0.016) = 0.848 um, 13 or 14 tracks at the
  0.064 um pitch. Four pairs block 53 of the band's 719 tracks and leave 666, nine times the 73 that
  the L2 bus needs.

We compared pitches on the run 5b placed database (old RTL), with the grid rebuilt by each
variant of ``pdn.tcl``, the typical corner at the timer's default activity (205 mW) and the grid
fed over all its M6 pins:

.. list-table::
   :header-rows: 1

   * - M6 pitch in the band
     - pairs in the band
     - worst drop in the band (mV)
     - mean drop in the band (mV)
     - worst drop outside (mV)
     - open tracks
   * - none
     - 0
     - 84.5
     - 43.6
     - 14.3
     - 719
   * - 5.4 um
     - 8
     - 7.2
     - 1.7
     - 10.8
     - about 613
   * - 10.8 um
     - 4
     - 12.5
     - 3.2
     - 10.8
     - 666
   * - 16.2 um
     - 3
     - 20.9
     - 5.2
     - 10.8
     - about 679

At 10.8 um the band's worst drop is within 2 mV of the worst outside it, where the grid is
unchanged. None of these meets the 0.8% share (5.6 mV) at this power, so the drop that counts is
sign-off's, at the workload's power. These figures rest on an assumed activity and the register
file's typical view, so they are estimates.

Clock tree
----------

The tree is built by ``clock_tree_synthesis`` from BUFx12 (LVT) alone, with the clock wires timed
as M5 (``set_wire_rc -clock -layer M5``) in place of the platform's 51 ohm/um estimate.

* Before the tree, ``cts.tcl`` takes the register files' ``rclk`` and ``wclk`` off the clock net.
  Otherwise the builder puts them on a macro tree of their own, clocked well ahead of the flops
  beside them, which costs hold buffers on every register file input.
* After the tree, ``cts_repair.tcl`` hangs each of them on the nearest leaf of the ungated
  register tree. The leaves chosen lay 2.6 to 24 um from their buffers.
* The SDC is read again with ``::clock_tree_built`` set, so that the port delays count from the
  registers' mean clock arrival, and setup and hold are then repaired at both corners
  (``SKIP_CTS_REPAIR_TIMING = 1``, repair in ``POST_CTS_TCL``).
* Hold is repaired to 10 ps over the requirement (``HOLD_SLACK_MARGIN``). The register files'
  50 ps hold comes from their typical view, which both corners load with the 10% derate.
* The flow's SDC leaves ``scan_en`` and ``test_mode`` free, so the clock gates' test enables and
  the scan shift paths are repaired at the functional period as well.

Run 7 gave this at the end of the stage (in-session figures, slow corner for setup):

::

   [INFO CTS-0011]  Clock net "clk_regs" for registers has 2923 sinks.
   [INFO CTS-0008] TritonCTS found 21 clock nets.
   [INFO FLW-9041] u_store.g_bank\[3\].u_bank.u_mem/rclk joins clknet_leaf_99_clk_regs, 24.3 um from its driver.
       final |       5 |    2637 |      165 |     16 |   194 |    +0.2% |  -41.692 |    -1992.2 |    -2528.4 |    258 | u_step.g_stream\[1\].range_value\[23\]$_DFF_P_/D
       final |       0 |    4743 |            0 |    +2.8% |  10.013 |   0.000 | g_lane[0].u_lane.window1[4]$_DFFE_PP_/SI
   [INFO RSZ-0032] Inserted 4743 hold buffers.

Read back from ``4_cts.odb`` with placement parasitics and both corners loaded, setup was -50 ps
and hold -12.6 ps (fast corner, a scan input), after the detailed placement that follows the
repair. The 19 clock gates sit on a tree of their own, as the builder does with every sink that is
not a register. Their clock pins arrive 118 ps after the root at the slow corner against about
350 ps at the registers, so the reported skew (262 ps) is between a gate and a register. The
repair started at -177 ps on the gates' enable and test enable inputs, which it brought under the
worst data path.

Global route
------------

Global routing runs on M2 to M6 with the platform's 0.25 adjustment and the band's obstruction
pieces on M6. Tries 7 to 7e ran without the repair at global route (``SKIP_INCREMENTAL_REPAIR =
1``), since the repair after the tree had taken 20 minutes. Four tries stopped before the stage
wrote its database:

.. list-table::
   :header-rows: 1

   * - try
     - setting
     - result
   * - 7
     - stock (30 extra iterations)
     - one gcell over on M4 at (16.5, 84.4) um, ``GRT-0116``, 15 min
   * - 7b
     - ``-allow_congestion``, 10 extra iterations
     - 585 overflows, first pass kept, then ``GRT-0116`` in the flow's ``-end_incremental`` call
   * - 7c
     - 30 extra iterations, the flag added to the incremental calls
     - one overflow, routes dropped after the incremental and antenna passes, ``EST-0005``
   * - 7d
     - incremental calls skipped
     - ``EST-0005`` after ``repair_antennas``
   * - 7e
     - antenna repair at global route skipped as well
     - routed with one overflow, stage complete, 18 min

The overflow lies in the channel between the two register file columns, inside the band, where
the pins' wires cannot leave on M6. ``global_route`` sets ``-allow_congestion`` afresh on every
call, and both the incremental pass and the antenna repair reroute and drop the congested result,
so ``global_route.tcl`` skips the empty incremental pass and ``SKIP_ANTENNA_REPAIR`` the antenna
pass. The kit has no antenna rules, and the repair had found no violation. The router's antenna
pass after detailed routing stays.

::

   M4              546561        146348           26.78%             1 /  0 /  1
   Total          2572068        836393           32.52%             1 /  0 /  1
   [INFO GRT-0018] Total wirelength: 618148 um

Try 7e finished the stage, and its timing stopped the run before detailed routing. From the flow's
report at global route (slow corner for setup, fast for hold):

::

   wns max -244.40
   tns max -218154.39
   setup violation count 2420
   hold violation count 104
   max slew violation count 64
     1   24.98  400.66  173.83 1516.58 ^ _124577_/Y (AO21x1_ASAP7_75t_R)

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ns)
     - worst hold (ps)
     - cells
   * - placement (7)
     - -5.6
     - -0.03
     - -8.6
     - 80,922
   * - clock tree, repaired (7)
     - -50
     - -3.1
     - -12.6
     - 87,562
   * - global route, no repair (7e)
     - -244
     - -218
     - -30.1
     - 87,562

Without the repair at global route the nets that route longer than the placement estimate keep
their drivers, so slews reach 400 to 580 ps (64 slew violations) and the worst path gains 190 ps.
The worst hold is a register file input (``u_if.fill_beat_q[6]`` to bank 1) at -30 ps. We judged
this not worth detailed routing, and put the repair at global route back, with
``-allow_congestion`` added to the flow's incremental passes by ``global_route.tcl``. Try 7d had
shown that the antenna repair alone dropped the congested routes, so that one stays off.

Try 7f repeats the route with the repair at global route. Its setup repair ended at -84 ps:

::

       final |       4 |    2856 |      168 |     21 |   156 |    +0.2% |  -83.949 |    -6763.4 |   -15377.5 |    899 | u_step.g_stream\[1\].range_value\[23\]$_DFF
   [INFO RSZ-0046] Found 560 endpoints with hold violations.

Its hold repair had reached -5 ps with 238 buffers after 230 iterations when we stopped the run
for lack of time, so try 7f wrote no database:

::

         230 |       0 |     238 |            0 |    +0.2% |  -5.054 |  -7.972 | g_lane[1].u_lane.stage3_data[92]$_DFF_P_/SI

The repair at global route recovers most of what the longer routes cost (-230 to -84 ps), and
the repair after the tree and at global route each take about 20 minutes at this size.

Scan chains
-----------

Run 7 stitched 7,267 scan flops into eight chains of 908 or 909 flops (``FLW-9002`` at global
placement), under the limit of 1,000. The run 5 RTL gave 1,588 or 1,589 a chain.

Run 10
------

Run 10 took the RTL of the slice pass (89e9c16, 7,285 scan flops, 159.948 x 138.24 um at 51.9%)
through ``make slice-cts`` with the committed flow. Placement ended at -22.8 ps after its setup
repair. After the tree the worst slack was -142 ps, on the enable of a job-FIFO clock gate
(``u_if.g_head_gate[0].u_gate``), whose gate tree runs ahead of the registers as in run 7. The
repair after the tree came down to -52.8 ps on ``u_step.out_edge[176]`` within 13 minutes, with
987 failing endpoints, and we stopped it there to free the machine for the top's placement, so
the run wrote no tree database. The clock gates' early tree is the first thing to fix before the
next tree run on this RTL.

Run 11
------

Run 11 takes the placement of run 10 (89e9c16) through the tree, global and detailed routing with
two changes to the flow:

* Setup repair after the tree and at global route stops after 300 passes (``repair.tcl``), and hold
  is then repaired in full. In run 10 the repair had reached its floor within about a hundred
  passes and then spent half an hour on the total slack of the other endpoints.
* The hand-off views can be written from the tree database (``make slice-views
  SLICE_VIEWS_FROM=cts``). With a tree in the source, ``views.tcl`` propagates the clock and counts
  the port delays from the registers' mean arrival, so the views carry the tree's insertion delay.
  The top was started on these views while the slice was being routed.

The nine-chain change of the top (4e6642b) touched the shared package, whose hash stands in the
slice's synthesis stamp. Synthesis of the slice with the new package in a scratch folder gave a
netlist identical to the one in use (``cmp`` of ``1_2_yosys.v``), so the slice's stage stamps were
renewed and the stages were not run again.

The tree stage took 6 minutes. The clock gates again sit on a tree of their own (setup skew 217 ps
in the flow's report), and the worst path after the tree is again the job-FIFO gate enable:

::

          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -142.473 |    -9365.3 |   -22811.9 |    987 | u_if.g_head_gate\[0\].u_gate.u_gate/ENA
      final |       1 |    2136 |       54 |      3 |    66 |    +0.1% |  -54.885 |    -5337.2 |    -7217.8 |    464 | u_step.g_stream\[1\].range_value\[23\]$_DFF_P_/D
   Took 143 seconds: repair_timing ... -setup -max_iterations 300 -verbose
   [INFO RSZ-0046] Found 5256 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5024 hold buffers.

The repair takes the gate enables below the data paths. What is left are paths of 30 gates or so
in the stepper (``range_value``, ``out_edge``, ``first_value``) and the job slot boxes, which also
lose 35 to 50 ps to skew, because the capture register sits on a shorter branch of a gated tree
than the launching one:

::

   u_step.e1y[1]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)                       294.6 (launch clock)
   u_step.g_stream[1].range_value[23]$_DFF_P_/D                          1266.4 (arrival)
   u_step.g_stream[1].range_value[23]$_DFF_P_/CLK                        1260.0 (capture clock)
   slack (VIOLATED)                                                        -54.9

Global routing of the placement of the reworked RTL had no overflow:

::

   M4              527721        131195           24.86%             0 /  0 /  0
   M6              238266         42203           17.71%             0 /  0 /  0
   Total          2482968        791068           31.86%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 586214 um

The routed estimate cost 45 ps against the placement estimate (-110 ps before repair), and the
bounded repair brought it back to -64 ps with 205 more hold buffers:

::

      0* | ... | -110.293 |   -30455.5 |   -32531.8 |   1212 | g_lane\[0\].u_lane.stage4_max\[25\]$_DFF_P_/D
   final | ... |  -64.009 |   -26260.9 |   -23779.4 |   1123 | u_step.out_edge\[176\]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 205 hold buffers.

.. list-table::
   :header-rows: 1

   * - stage (run 11)
     - WNS (ps)
     - TNS (ns)
     - worst hold (ps)
     - instances
     - utilization
   * - clock tree, repaired
     - -54.9
     - -7.0
     - +10.0 (flow, with margin)
     - 79,471
     - 55.8%
   * - global route, repaired
     - -64.0
     - -23.8
     - +10.0 (flow, with margin)
     - 84,849
     - 57.7%

Utilization is cells and register files over the core, taps included. We judged -64 ps with no
overflow close enough for a first detailed route, since the remaining paths need RTL work on the
stepper and the gate trees rather than more repair.

Detailed route, GDS and sign-off of run 11
------------------------------------------

``make slice-route`` took 2 h 38 min at 8 threads (23,642 markers after the first pass, 3,128
after the second, 36 after the eighth), and stopped at the limit of 64 passes with five:

::

   [INFO DRT-0199]   Number of violations = 5.
   Viol/Layer          M4     M6
   Metal Spacing        2      0
   Short                1      2
   Total wire length = 460181 um.

``make slice-final`` wrote ``6_final.odb``, the SPEF and ``6_final.gds`` in 11 minutes, and
``make slice-views SLICE_VIEWS_FROM=final`` the routed views. The flow's own final report gave
-53.9 ps setup and -1.9 ps hold with extracted parasitics. The routed abstract covers M1 to M5
slightly further toward the slice's top and bottom edges (0.133 to 137.984 um against 0.517 to
137.723 um from the tree database), so the top, which was routed on the tree views, is checked
against the routed abstract in its own sign-off.

``signoff run signoff/omb_slice.toml``, whole, in both modes (6 threads, 44 minutes), gave
SIGNOFF FAIL with 19 checks passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, placement, size, design, bench, coverage, mutants, gatesim, equiv, crossings, macros, grid, parasitics, corners, exceptions, constrained, sdc, power, drc
     - pass
   * - slack
     - setup -53.9 ps at SS (434 of 15,221 endpoints, 7.7 ns in all); hold -1.5 ps at FF on one register file input (bank 0 ``wdata_in[6]``), both modes
   * - routing, lvs
     - 6 router markers at the pins of register files 5 and 6 and on one M6 net, which is shorted to VSS
   * - ir
     - VDD 0.96% (6.75 mV), VSS 1.46% (10.2 mV) against 0.8%, at 90.3 mW
   * - clocks
     - clock slew 163 ps at TT on 21 of 7,285 clock pins (limit 60 ps); skew 86 ps, port skew 26 ps, latency 260 ps at SS
   * - electrical
     - 4 pins over the slew limit at SS (0.3345 ns against 0.32); the 8 ``scan_out`` ports have no buffer
   * - structure
     - 18 unread ``job_data`` bits not listed
   * - rtl
     - 1,149 of 7,368 RTL registers unmatched by name in the final netlist, although equiv passes
   * - record
     - no row in runs/signoff.csv yet

With the misses listed in signoff/pending, a second whole run with ``--record`` (8 threads,
36 minutes) gave SIGNOFF OPEN, 19 passed, and wrote runs/signoff.csv.

Figures from that run: 81,534 placed cells, 57.7% utilization (cells and register files over the
core), 69,257 synthesized cells, 7,285 registers, 90.3 mW at the workload (64.1 mW of it the
register files' allowance), DRC clean against the stock deck (0 violations), hold at the
register files met at the slow and typical corners. Every miss stands in signoff/pending with
its figure. The setup paths are the same stepper and job-slot paths as after the tree.

ECO round on the routed slice
-----------------------------

``make slice-eco`` (``flow/omb_slice/eco.tcl``, flow variant ``eco``) copies the routed database
and changes 17 cells: BUFx12 clock buffers for register files 1, 2, 3, 5, 6 and 7 fed from their
leaf buffers' inputs, a hold buffer at register file 0's ``wdata_in[6]``, a buffer at each
``scan_out`` port, two BUFx2 sized up to BUFx6f for slew, and 40 nets rerouted with the nets of the
router's markers. Only new and resized cells may move in legalization (12.0 um in all, 1.9 um at
most). The first attempt at 4 threads was stopped by the kernel's out-of-memory handler (22.7 GB,
beside the top's sign-off); the second ran at 8 threads (42183a4). Its detailed route found 389
markers after the first pass, 151 after the third and 9 at best, and ended at 11 at the pass limit,
all shorts, ten of them on M4 at register file 5 (nets ``_033136_``, ``net20001`` and the clock
leaf ``clknet_leaf_15_clk_regs`` against the supply straps and the register file) and one on M6,
against five in the base route.

``make slice-eco-signoff`` (signoff/omb_slice_eco.toml, 8 threads), first groups:

::

   PASS  electrical   13 of 13 (base: 4 slew pins at SS, unbuffered scan_out ports)
   FAIL  slack        setup -54.5 ps, 443 endpoints (base -53.9 ps, 434);
                      hold -4.3 ps at FF, register file 2 wdata_in[33], 6 endpoints (base -1.5 ps at file 0)
   FAIL  lvs          2 shorts: VDD to clknet_leaf_15_clk_regs to net20001, VSS to _033136_ (base 1)
   FAIL  parasitics   net hold_bank0_wdata6 without parasitics
   ERROR rtl, structure, crossings, equiv, frozen, power, ir: the final netlist does not read
   PASS  clocks       10 of 10 (base: clock slew 163 ps on 21 pins)
   PASS  drc          3 of 3
   FAIL  routing      12 M4 shorts and 2 M6 shorts at register file 5, 3 shorts in all

The whole run (8 threads, 28 minutes, not recorded) ended SIGNOFF FAIL with 16 checks passed.

The script named the hold buffer and its new net alike (``hold_bank0_wdata6``); a Verilog netlist
cannot hold a wire and an instance of one name, so every check that reads the netlist stopped, and
the SPEF lost that net. ``eco.tcl`` now names the net ``hold_bank0_wdata6_net`` (7088afb), which
changes the stage's hash, so the next ``make slice-eco`` runs it again. The run shows that the
buffers and sizes remove the slew and port-buffer misses, that the register files' own clock
buffers move the hold miss to register file 2 (their clocks now arrive later than the data that
the leaf's flops launch), and that rerouting the marker nets by themselves does not clear the
shorts at register file 5, where the detailed router needs room rather than a second try.

Not run
-------

* No ECO round that reads cleanly in sign-off yet (see above). The setup misses need RTL changes
  to the stepper.
* The drop figures earlier in this record are our own estimates at default activity; sign-off's
  ``ir`` figure above is at the workload's power.

Open
----

* Setup -53.9 ps, from logic depth in the stepper and the job slots and from the early clocks of
  the clock gates. A deeper stepper pipeline, or enables taken from registers a cycle earlier, are
  the candidates.
* Static drop 1.46% on VSS against 0.8%: more M6 straps outside the band or wider M5 straps at the
  register files.
* Clock slew on 21 pins, the unbuffered ``scan_out`` ports, one router short.

Tree stage with scan order by clock leaf
----------------------------------------

Run 11 spent most of its tree repair on hold: 5,256 endpoints failed before repair, most of them
scan inputs, because ``place.tcl`` stitches the chains by location before the tree exists and
neighbours in a chain then hang on different leaves. The tree stage now does three things before
its repair:

* ``restitch.tcl`` orders each chain again once the tree stands. A chain keeps its first and last
  flop, its ports and its members. The flops between are grouped by clock leaf and the groups
  sorted by fast-corner arrival, latest first, inside windows of about 32 flops. Buffers that served
  only a scan input are removed.
* ``cts_repair.tcl`` gives each register file a BUFx12 of its own, fed from the input of the
  nearest leaf buffer and placed beside it, in place of hanging the file's 50 fF of clock pins on
  the leaf. In run 11 that load slowed the flops on those leaves to 163 ps of clock slew.
* Hold at the register file inputs is repaired to 10 ps more than elsewhere
  (``SLICE_REGFILE_HOLD_MARGIN``), as a hold uncertainty of 18 ps in place of 8 ps on the files'
  clock pins. Run 11 missed these inputs by 1.5 ps at sign-off after the flow's 10 ps margin, and
  the ECO round by 4.3 ps, and the 10% derate on the typical-only view reaches the files' delays
  but not their 50 ps check. The margin stays in the stage's SDC, so global route keeps it.

Run A took run 11's placement (``3_place.odb`` and ``3_place.sdc`` of RTL 89e9c16, copied) through
``do-cts`` at 4 threads:

::

   [INFO FLW-9063] Scan order by clock leaf: 8 chains, 7277 scan inputs joined anew, 42 scan buffers removed; leaf changes along the chains 5497 before, 1236 after.
       final |       2 |    1978 |       99 |      1 |    73 |    +0.1% |  -56.343 |    -4714.9 |    -6028.6 |    392 | u_step.g_stream\[1\].$62.range\[41\]$_DFF_P_/D
   [INFO RSZ-0046] Found 2882 endpoints with hold violations.
       final |       2 |    2327 |            0 |    +1.4% |  10.006 |   0.000 | u_store.g_bank[1].u_bank.u_mem/wdata_in[28]
   [INFO RSZ-0032] Inserted 2327 hold buffers.
   [INFO FLW-9043] Clock pin slew at most 121.9 ps (u_store.g_bank\[3\].u_bank.u_mem/rclk), 10 pins over 60 ps.
   [INFO FLW-9044] Slow-corner clock arrival: free flops 275.5 ps (2941), gated flops 263.8 ps (4344), clock gates 105.9 to 129.6 ps (19).

The slew and arrival lines for run 11 come from the same report run on its ``4_cts.odb`` with
placement parasitics. Every figure below is the flow's own, with placement parasitics and the
register file's typical view at both corners, so the slew and hold figures are estimates.

.. list-table::
   :header-rows: 1

   * - after the tree
     - run 11 (8 threads)
     - run A (4 threads)
   * - hold endpoints failing before repair
     - 5,256
     - 2,882
   * - worst hold before repair (ps)
     - -77.4 (register file 3)
     - -58.1 (register file 3, 10 ps more margin)
   * - hold buffers
     - 5,024
     - 2,327
   * - worst hold after repair, with margin (ps)
     - +10.0
     - +10.0
   * - setup WNS (ps), failing endpoints
     - -54.9, 464
     - -56.3, 392
   * - worst clock pin slew, slow corner (ps)
     - 191.0, 78 pins over 60
     - 121.9, 10 pins over 60
   * - mean arrival, free and gated flops (ps)
     - 290.6 and 285.4
     - 275.5 and 263.8
   * - clock gates' clock pins (ps)
     - 124.5 to 151.4
     - 105.9 to 129.6
   * - instances in ``4_cts.odb`` (taps included)
     - 84,551
     - 81,862
   * - stage time
     - 10 min 19 s
     - 16 min 10 s

Setup is 1.4 ps worse with fewer failing endpoints (392 against 464), and the worst path is
still the stepper's ``range`` logic, which the RTL change for the long paths addresses. The gated flops now arrive
11.7 ps ahead of the free ones on average against 5.2 ps in run 11, and the gates' clock pins
about 146 to 170 ps ahead of the registers that launch their enables. The builder taps each gate
early by its branch's insertion and balances the branches against the register tree as a whole,
as described in ``cts.tcl``, so the 35 to 50 ps of local skew on the stepper paths is not
addressed by this run.

The worst clock slew is at register file 3, whose buffer stands 31.9 um from the file. The ECO
round placed its register file buffers the same way, and its sign-off passed the clock group
(slew at typical), so we expect the same here. Placing the buffer at the file is the next step
if sign-off disagrees.

``place.tcl`` now puts a BUFx4f at each ``scan_out`` port, and at a ``scan_in`` that reaches more
than its first flop's scan input. Applied by itself to run 11's placed database, it buffered the
eight ``scan_out`` ports and left the eight ``scan_in`` ports on their first flops.

Global route of run A (``do-5_1_grt``, 4 threads) ended with 17 gcells over capacity, 16 on M4
and one on M5, against none in run 11. Nearly all are on one net (``net24327``) crossing gcells of
no capacity at x = 16.5 to 24.5 um, y = 119.7 um; the detailed router is left to take them, as in
the flow. Setup after the routed estimate was -109.4 ps, about as in run 11 (-110.3 ps), but the
bounded repair ended at -82.8 ps with 784 failing endpoints, against -64.0 ps:

::

   M4              527721        140809           26.68%             1 /  0 / 16
   Total          2482968        806791           32.49%             1 /  1 / 17
       final |       1 |    2063 |       69 |      3 |    61 |    +0.1% |  -82.801 |   -24486.6 |   -16522.2 |    784 | u_step.g_stream\[1\].range_value\[23\]$_DFF_P_/D
   [INFO RSZ-0046] Found 260 endpoints with hold violations.
         0 |       0 |       0 |            0 |    +0.0% | -26.390 | -1663.276 | u_store.g_bank[0].u_bank.u_mem/wdata_in[40]

The worst hold endpoints at global route are register file inputs under the larger margin.
Hold repair had added 163 buffers and stood at +6.8 ps (with margin) when this record was
written, and the stage had not finished, so it wrote no global-route database yet.

Not run or not checked:

* Global route of run A had not finished (see above). The cause of the 19 ps of setup lost
  against run 11 at global route is not traced.
* No placement run with the port buffers, so run A has none.
* No detailed route, extraction or sign-off of run A. Sign-off's clock slew is at typical, which
  the flow does not load.
* The ECO script adds register file clock buffers and ``scan_out`` buffers of its own. On a build
  from this flow those parts would add a second set.

Slice power grid and band after run 11
--------------------------------------

Run 11's whole sign-off measured 0.96% (6.75 mV) on VDD and 1.46% (10.2 mV) on VSS. The worst VSS
nodes were register files 6 and 5, and the worst VDD node the clock leaf in the channel between
the columns::

    u_store.g_bank[6].u_bank.u_mem  VSS  (20.748, 86.064)  0.010187
    u_store.g_bank[5].u_bank.u_mem  VSS  (20.748, 51.600)  0.009749
    clkbuf_leaf_15_clk_regs         VDD  (14.580, 55.350)  0.693253

Cause of the VSS excess. The core's M5 straps were the register files' only feed. On the east
column (x = 16.568 um) the VSS strap at x = 16.44 to 16.56 um ends 56 nm short of the supply bars,
which start at 16.616 um, so each east file had one VSS strap (44 vias of two cuts) against two of
VDD (88 vias). The routed database shows 7,158 M4-M5 vias on VSS against 7,308 on VDD, and every
other count equal. The west column got two of each.

The new grid (``pdn.tcl``) gives each register file four M5 straps of each net, 0.216 um wide and
placed from the file's own origin, with four cuts under each M6 strap. The core's M5 straps are
0.12 um at 2.7 um in place of 5.4 um, and every M6 pair continues through the band. Derivation in
the design plan, Slice power grid.

The M6 short of net ``_033136_`` against VSS at (20.24, 60.31) um lay in the 0.1 um clearance
left between a band strap and its obstruction piece, and the same net met the next piece at
61.08 um. The router had taken those slivers as tracks across register file 5. The obstruction
is now closed against the straps after pdngen, which leaves no M6 in the band to slice signals.
The M4 spacing and short markers at register files 5 and 6 were wire ends between the pins and
the file's M4 obstruction. ``floorplan.tcl`` now keeps M5 one track clear of each pin column.

Floorplan of run 12 (``make slice-floorplan``, 2 threads, build ``s6/slice_power``), and the
estimate with ``analyze_power_grid`` on run 11's routed placement with this grid built in place
of its own, run 11's instance power and the M6 straps as sources. The same session with run 11's
grid reproduced sign-off's figures.

.. list-table::
   :header-rows: 1

   * - item
     - run 11
     - run 12 floorplan
   * - M6 straps a net, of them in the band
     - 22, 4
     - 26, 8
   * - M5 straps a net (core, register files)
     - 30, none
     - 53, 32
   * - M4-M5 cuts on an east register file, VDD and VSS
     - 176, 88
     - 344, 344
   * - band M6 tracks open
     - 666 of 719
     - 613 of 719
   * - static drop VDD, VSS
     - 0.96%, 1.46% (sign-off)
     - 0.31%, 0.36% (estimate)

The top's routed run 17 used at most 122 M6 tracks over one slice's band. The worst estimated
nodes are now clock leaf buffers (2.14 mV VDD, 2.49 mV VSS), and the register files lie at 1.4
to 1.6 mV.

Not run or not checked:

* No placement, route or sign-off with this grid or the pin-edge obstruction, so the pin markers
  and the short are not shown to be gone, and M5 now carries more supply (12% of its width
  in the core and 23% over the register files, against 6% before).
* The estimate rests on run 11's placement and power, with the register files' typical-only view.
* The floorplan of run 12 was built from the RTL as it stood then, which gave a slice 165.132 um
  wide against 159.948 um at freeze.
* The plan's floorplan paragraph still describes every second pair in the band.

Run 14: the flow changes together, to global route
--------------------------------------------------

Run 14 (``make slice-grt`` then ``make slice-final``, 8 threads, commit 1eae524) takes the frozen RTL (89e9c16, rtl/omb_mt_step.sv back to the freeze after slice-place-13) with this session's flow: the new grid and the M5 keep-out at the register files' pin columns, scan_out port buffers at stitching, the scan order by clock leaf before hold repair, a clock buffer for each register file and 10 ps more hold margin at the register files' inputs. The outline is the freeze's 159.948 x 138.24 um (51.9% at the floorplan).

.. list-table::
   :header-rows: 1

   * - figure
     - run 11
     - run 14
   * - placed setup, slow corner
     - -19.2 ps (run 9, same netlist)
     - -14.1 ps
   * - after the tree
     - -54.9 ps, 5,024 hold buffers
     - -43.4 ps, 2,272 hold buffers, hold met with its margin
   * - clock pin slew, flow estimate at SS
     - 191.0 ps, 78 pins over 60 ps
     - 120.1 ps (register file 3, whose buffer stands 31.3 um away), 10 pins over
   * - global route overflow
     - 0
     - 0
   * - setup at global route after repair
     - -64.0 ps
     - -101.2 ps (-85.3 ps before the repair), TNS -18.0 ns

The tree stage took 9 min 54 s. Setup at global route is worse than run 11's, and the repair made the worst slack worse while it cut the total. The worst path after the repair (first_value[23] from e1y[1] in the stepper) holds 36 cells, two of them rebuffers from the repair, so the stepper's depth is still the limit. The detailed route was started on this database all the same, because its purpose here is to show the grid, the pin-access and short fixes and the band routed, and the ECO stage repairs setup on the routed database (on run 11's it took the estimate from -53.9 to -2.6 ps before routing).

Not checked yet: the detailed route, the routed clock slew at TT, sign-off of any of it. Why the global route lost 42 ps against the tree (run 11 lost 9) was not traced.

Run 14's detailed route (8 threads) in its passes, as read from the router's log at 07:05:

.. list-table::
   :header-rows: 1

   * - pass
     - run 11 markers
     - run 14 markers
   * - 0
     - 23,642
     - 25,960
   * - 1
     - 3,128
     - 3,994
   * - 2
     - 1,944
     - 3,207
   * - 3
     - 80
     - 132
   * - 4
     - 47
     - 29
   * - 17
     - not read
     - 10
   * - 25
     - not read
     - 8

The route ended after 64 passes in 2 h 17 min (peak 25.9 GB) with 2 markers, against run 11's 5 with three M6 shorts at a band strap and three M4 markers at register files 5 and 6. Both are M4 shorts of signal wires against register file 1's obstruction at its pin edge:

::

   violation type: Short
     srcs: inst:u_store.g_bank\[1\].u_bank.u_mem net:u_store.g_bank\[2\].u_bank.read_data\[15\]
     bbox = (8.1490, 54.8640) - (8.2600, 54.8880) on Layer M4
   violation type: Short
     srcs: inst:u_store.g_bank\[1\].u_bank.u_mem net:net24645
     bbox = (8.1010, 53.6640) - (8.2600, 53.6880) on Layer M4

No M6 marker is left, so the band's closed obstruction removed run 11's short. The M4 pin edge of the west register files is still tight. The final stage wrote 6_final.odb and the GDS. Its report gives setup -70.5 ps and TNS -7.77 ns at the flow's extraction (run 11's sign-off: -53.9 ps). Sign-off, the ECO stage and the views of run 14 are still to run. The routed picture is runs/omb_slice_routed_14.png.

Sign-off of run 14
~~~~~~~~~~~~~~~~~~

``signoff run signoff/omb_slice.toml -j 10 --record`` on run 14's final database took 24 minutes and gave SIGNOFF FAIL with 22 checks passed.

.. list-table::
   :header-rows: 1

   * - item
     - run 11
     - run 14
   * - setup, SS
     - -53.9 ps, 434 endpoints
     - -70.5 ps, 447 endpoints, worst u_step.step_one[13] to u_step.g_stream[1].range_value[23]
   * - hold
     - -1.5 ps at FF (register file 0)
     - met, worst +7.0 ps
   * - static drop VDD, VSS
     - 0.96%, 1.46%
     - 0.36%, 0.32% (worst at a clock leaf and a register file clock buffer near 15.0, 54.3 um)
   * - clock slew at TT
     - 163 ps on 21 pins
     - met
   * - slew at SS, FF
     - 4 pins at SS
     - 9 pins at SS (worst 0.365 ns), 14 at FF (SE pins of lane 0's window flops)
   * - scan_out port buffers
     - none
     - met
   * - routing, LVS, DRC
     - 6 markers, one short to VSS; LVS short
     - 2 M4 shorts at register file 1's pin edge; LVS and DRC pass
   * - rtl check
     - 1,149 registers unmatched
     - passes (renamed registers listed)

The drop's estimate for the new grid (0.31% and 0.36%) held within 0.05 points. The setup miss grew by 17 ps with the tree and global route of this flow, and the slew misses at FF are new on the scan enable's net in lane 0. The ECO stage (make slice-eco) is the next step on this database, which sign-off has now extracted.

ECO stage on run 14
~~~~~~~~~~~~~~~~~~~

``make slice-eco`` (8 threads, flow at ef37f8c) on run 14's routed database with sign-off's extraction of it: repair_design at a 10% slew margin (14 nets, 9 buffers), hold (1 buffer), setup on 45 of 458 failing endpoints (743 cells resized, estimate -70.5 to -15.5 ps), the 2 marker nets of the base route rerouted, 10 cells added, 620 resized and 1,852 nets rerouted in all. The detailed route took 1 h 11 min (peak 26.7 GB) and ended with 2 markers. The flow's final report gives -42.8 ps and TNS -0.53 ns.

``signoff run signoff/omb_slice.toml -j 8 --record`` (stage = eco, 43 minutes) gave SIGNOFF FAIL with 26 checks passed; [frozen] passes (ports, logic, clock tree, pins, pin order and outline kept).

.. list-table::
   :header-rows: 1

   * - item
     - run 14 routed
     - run 14 after the ECO stage
   * - setup, SS
     - -70.5 ps, 447 endpoints, 7.5 ns
     - -42.8 ps, 46 endpoints, 0.43 ns, worst u_step.e2y[0] to u_step.g_stream[1].range_value[23]
   * - hold
     - +7.0 ps
     - +4.6 ps
   * - slew at SS
     - 9 pins, 0.365 ns
     - 6 pins, 0.447 ns at _091774_/A1, behind wire27170
   * - slew at FF
     - 14 pins, 0.331 ns (lane 0 SE)
     - 19 pins, 0.329 ns (SE pins in lanes 0 and 1 behind wire27177, BUFx24, 85 loads)
   * - capacitance
     - met
     - 1 pin, wire27170/Y 23.27 fF (at most 23.04)
   * - routing
     - 2 M4 shorts at register file 1
     - 2 M4 shorts, at register files 1 and 5
   * - drop, DRC, LVS, equivalence, rtl, gate simulation
     - pass
     - pass

Read from the reports:

* The stage's estimate after repair (-15.5 ps) was 27 ps better than sign-off: the repaired and new nets carry no parasitics in the session (EST-0027). The stage now repairs setup to a 30 ps margin.
* wire27170 and wire27177 are buffers that the stage's own repair_design added. wire27170 drives four loads far from it; its net had no parasitics when it was placed. A probe on the stage's database with its sign-off extraction found wire27177's SE net at 0.329 ns at FF only, which repair_design, judging one corner, did not count. The stage now splits every net over the limit less the margin at a loaded corner (trial on this database: 5 nets, 4 split into halves behind a BUFx8 each).
* Both shorts are M4 landings of a V4 from the first free M5 track west of the one-track keep-out, 0.11 um inside the register file's M4 obstruction. The keep-out now reaches three tracks over each register file (floorplan, db210e6); it takes a new slice run from the floorplan.

Not run: the improved stage to its route, and the views of this database for the top.

Run 15: useful skew in the tree stage, wider M5 keep-out, to global route
-------------------------------------------------------------------------

Run 15 (``make slice-grt SLICE_WORK=build/flow/omb_slice15``, 8 threads, fe2ff7d) takes the frozen RTL from synthesis with two changes from the records above: the M5 keep-out reaches three tracks over each register file (floorplan), and the tree stage moves registers that capture paths short of 30 ps, and launch only paths with slack to spare, behind delay buffers on their leaves (``flow/common/useful_skew.tcl``, 4 rounds, registers on the data ports' paths left in place). Its first tree stage (227c3d5) took every input's fanout as port registers; since scan_en reaches every SE pin, no register moved and setup after the tree's repair was -49.4 ps. That stage was stopped and the list restricted to the data ports (fe2ff7d).

.. list-table::
   :header-rows: 1

   * - figure
     - run 14
     - run 15
   * - useful-skew moves, buffers
     - none
     - 2,097 moves on 723 buffers (965, 669, 355 and 108 a round); 1,934 port registers left
   * - setup after the tree's repair
     - -43.4 ps
     - -7.9 ps, 10 endpoints, TNS -0.02 ns (worst the enable of u_step.g_stream[0].g_gate[2])
   * - hold buffers in the tree stage
     - 2,272
     - 1,045
   * - clock pin slew (flow estimate, SS)
     - 120.1 ps, 10 pins over 60 ps
     - 119.5 ps, 12 pins over 60 ps
   * - mean slow-corner arrival, free and gated flops
     - 298.7 and 283.3 ps
     - 307.1 and 277.2 ps
   * - global route overflow
     - 0
     - 3 gcells (2 on M4, 1 on M5), at x 16.5 to 18.2 um beside register file 5's west edge
   * - setup at global route after repair
     - -101.2 ps, TNS -18.0 ns
     - -27.6 ps, TNS -0.83 ns (worst g_lane[1].u_lane.excluded2)
   * - hold buffers at global route
     - not read
     - 269

All figures are the flow's estimates. Not run: the detailed route (it needs about 26 GB and could not run beside the top's route), sign-off, the ECO stage and views. The 3 gcells over were not traced further than their place.

Run 15 again from its tree stage (ccef32d: nets named apart from their buffers, moved registers kept within 30 ps after the mean): 579 moves on 183 buffers (511, 60, 5 and 3 a round), setup after the tree's repair -38.8 ps on 184 endpoints (TNS -1.85 ns), against -7.9 ps without the window. The window was added because the top's sign-off counted moved registers among its port registers; a moved register can end a scan chain, whose scan_out port makes it a port register, since the chains are ordered after the tree adjustment. Keeping moved registers off the chain ends, rather than capping every move, would keep most of run 15's first gain; it was not tried. At global route this variant reached -79.9 ps after repair (TNS -6.5 ns, 5 gcells over), against -27.6 ps without the window, so the slice's window is set out of reach (1000 ps) until the chains keep moved registers off their ends; the top keeps its 30 ps window.

Run 15d: chain ends kept in place, routed
-----------------------------------------

Run 15d is run 15's work folder (now ``build/flow/omb_slice``, run 14's kept aside) taken again from its tree stage with ``make slice-grt`` and ``make slice-route`` at 8 threads (16be45a). Its tree stage counts the eight chains' first and last flops among the registers on port paths (1,937 against 1,934), so useful skew leaves them where the tree put them, and takes no window on moved registers. Everything else is run 15's.

.. list-table::
   :header-rows: 1

   * - figure
     - run 15 (fe2ff7d)
     - run 15d
   * - useful skew
     - 2,097 moves on 723 buffers
     - 2,097 moves on 723 buffers
   * - setup after the tree's repair
     - -7.9 ps
     - -7.9 ps (u_step's stream 0 gate enable)
   * - hold buffers at the tree
     - 1,045
     - 1,045
   * - global route
     - -27.6 ps, TNS -0.83 ns, 3 gcells over
     - -27.6 ps, TNS -0.83 ns, 3 gcells over (M4 2, M5 1)
   * - detailed route
     -
     - 1 h 53 min, peak 25.2 GB, 7 markers
   * - final report (flow's parasitics)
     -
     - -12.3 ps, TNS -0.06 ns

The chain ends were port registers already, or did not move, so the tree stage came out as run 15's. The three gcells over at global route lie at register file 6's west edge and inside register file 2's pin edge, on write-data nets that reach a file in each column from hold buffers in the channel between them. Their detailed route left 7 M4 shorts on 5 nets: two write-data nets (net22398, net25353) run M4 into register file 6 from its west edge at y = 74.5 and 75.7 um, inside the band where M6 belongs to the top and M4 and M2 are the file's, so a net from the channel to the file's east pins has no horizontal layer over the file and the global router took the blocked gcells; three nets (at register files 1, 2 and 5) reach a pin along M4 from a V4 just west of the M5 keep-out, 0.3 to 0.5 um inside the file's obstruction. ``make check-scan-slice`` passes on run 15d's routed database: 8 chains of 910 to 911 flops shift. The ECO stage reroutes the marker nets. The cause is in the floorplan: a keep-out of M5 over the whole file width would leave the pins reachable only from outside, and the write data of the two columns would need hold buffers on each side; neither is in this run.

The routed database was timed with the command's timing groups (``make slice-signoff-base``, 8 threads): setup -12.3 ps on 12 of 15,221 endpoints (51 ps in all, worst g_lane[1].u_lane.walk_slot to excluded2), hold met at every corner (+6.0 ps), 23 slew pins over at SS (worst 0.339 ns at place22544/A), and one clock pin at 104.95 ps at TT, u_store.read_address_q[32], a flop east of register file 5 on a leaf whose buffer and other eleven flops stand in the channel: inside the band that leaf cannot cross the file.

Run 15d's ECO stage (``make slice-eco``, 8 threads) was started three times:

- With hold repaired before setup, its setup repair on the extraction reached +12.5 ps, and hold (register file margin included) went from +2.3 to -27.1 ps in that repair. The stage was stopped in its detailed route, and hold now follows setup: +12.5 ps and +1.5 ps.
- The second start stopped six minutes into the detailed route with DRT-1231 at g_lane[1].u_lane.window1[70]/SE, a cell that the repair had not changed, on a scan-enable net that the stage had split. Routing again the 1,181 nets on the cells beside the 73 added or widened cells, and then that cell's own nets, did not clear it.
- The third start legalized the new cells with a site clear on each side and stopped at the same pin.
- The stage now computes pin access again after its repair (the routed database's access points predate it). A fourth start to global route only (``ECO_GLOBAL_ROUTE_ONLY = 1``, 6 threads, variant eco_try3) ran it in 7 min 40 s; the pin, on net23786 (the lane's scan enable behind place23787, 27 pins, not split, no cell beside it changed), has one preferred access point before and after, so the cause is not found, and whether the stage now routes is known only from its next detailed route. It could not run beside run 16's detailed route (about 24 and 25 GB of the machine's 47).

Run 16: leaves on their side of the columns, 100 congestion passes
-------------------------------------------------------------------

Run 16 (``build/flow/omb_slice16``, a copy of run 15d's work folder, ``make slice-grt`` and ``make slice-final`` with ``SLICE_WORK`` set, 8 threads, 84c0ae6) takes run 15d's placement into a tree stage that moves flops sitting across a register file column from their leaf buffer to the nearest leaf buffer on their own side, and a global route with 100 congestion passes in place of 30.

.. list-table::
   :header-rows: 1

   * - figure
     - run 15d
     - run 16
   * - flops moved to a leaf on their side
     -
     - 5 (u_store.read_address_q[32], u_if.fill_data_q[111] and [35], g_lane[0].u_lane.row_edge3[21], g_lane[1].u_lane.stage3_data[102]), each 2.5 to 6.6 um from its new buffer
   * - setup after the tree's repair
     - -7.9 ps
     - -7.9 ps
   * - hold buffers at the tree
     - 1,045
     - 1,046
   * - global route
     - -27.6 ps, TNS -0.83 ns, 3 gcells over
     - -39.2 ps, TNS -0.58 ns, no gcell over

The detailed route of run 16 (64 passes allowed) took 1 h 19 min at a peak of 25.1 GB and ended with no router marker (25,777, 4,211, 3,251 ... 2, 0), against run 15d's 7 shorts. Its final report reads -10.5 ps (TNS -0.10 ns). The command's timing groups on it (``make slice-signoff-base``, 8 threads, after the work folder took run 15d's place as ``build/flow/omb_slice``; run 15d is kept as ``build/flow/omb_slice15d``): setup -10.5 ps on 23 endpoints (97 ps in all, worst g_lane[1].u_lane.excluded1 to u_step.g_stream[1].range_value[50]), hold met at every corner, clock slew within 60 ps at every pin (run 15d: 104.95 ps at one), and slew over 0.32 ns at 12 pins at SS and 3 at TT and FF (worst 0.414 ns at _091759_/A). The command's routing, DRC and LVS checks, and the ECO stage, have not run on it. Picture: runs/omb_slice_routed_16.png.
