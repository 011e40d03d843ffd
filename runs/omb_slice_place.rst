Slice through placement
=======================

These are the runs of ``omb_slice`` from synthesis to detailed placement that decided something. Each was made with ``make slice-place`` (ORFS, 8 threads), and the constraints were judged with ``make slice-early``. Slack is at the slow corner with ideal clocks and placement parasitics, scan flops, clock gates, derates and uncertainty included. The register files have a typical view only, so every figure that passes through them is an estimate. The RTL changed between runs. In the runs table, a commit marked ``+wt`` had RTL edits in the working tree on top of it.

Floorplan
---------

The floorplan script sizes the slice from the netlist once the scan flops are in. The tool reported this for run 5:

::

   [INFO FLW-9001] Swapped 12707 flops for scan flops.
   [INFO FLW-9010] Slice 198.396 x 138.240 um, cells 11852.8 um2, macros 2247.2 um2, utilization 52.0%.
   [INFO FLW-9011] Channel 8.208 um: 142 wires up and 72 down the band need 5.84 um, cells at the pins 2.57 um.

* We put the eight register files in two columns of four. The drop across the band without M6 grows with the square of the band's length, and the band is a third of the height, so the slice is kept as low as four register files allow (16 x 8.64 um). One column of eight would double the height and quadruple that drop.
* The west column stands flush with the die and core edge, and both columns are mirrored so that the pins face the spine.
* Inside the band the west column's pins cannot cross the east column on M6, so they run up or down the channel on M3 and M5. Those 142 wires set the channel at 8.208 um, more than the room for five hold buffers an input and a register an output beside the pins.
* pdngen leaves the band's M6 obstruction free: the run 5 placed database has 36 M6 strap shapes, none of them in the band.
* Pins: 602 on the east edge, 398 on M4 and 204 on M6, grouped from south to north as results, jobs, clock and test controls, and fill.

The floorplan check (``scripts/check_floorplan.tcl``) passes every item on the run 5 floorplan database, utilization 52.0%. On the placed database it reads 54.7%, which it lists as open, since placement and repair add buffers and upsize cells.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - RTL cells
     - scan flops
     - WNS (ps)
     - TNS (ns)
     - failing endpoints
     - placed area (um2)
   * - 1
     - 71,187
     - 8,035
     - -250
     - -261
     - 2,050
     -
   * - 2
     - 68,144
     - 8,103
     - -362
     - -350
     - 2,127
     - 12,391
   * - 3
     - 68,144
     - 8,103
     - -197
     - -249
     - 2,058
     - 12,411
   * - 4
     - 83,906
     - 12,707
     - -95
     - -42
     -
     - 14,970
   * - 5
     - 83,802
     - 12,707
     - -91
     - -47
     - 1,355
     - 14,966

WNS and TNS are the flow's reports after detailed placement. Failing endpoints come from our own timing of the same databases with the slow corner alone. Hold at placement, with ideal clocks, was -10 ps in runs 1 and 3 and -8 to -9 ps in runs 4 and 5. It is left to the stages after the tree.

Run 1. The first floorplan repair reported ``WNS -16504.197`` at ``u_if.g_entry[0].u_gate.u_gate/SE``. That is scan_en, which after the swap drives every scan flop and has no buffer yet, timed with wire-load models. Repair at the floorplan therefore changed nothing, and repair_design buffers the net at placement.

Run 2. Removing all wire parasitics from the placed database left ``wns max -125.58``, so about half the miss was in the logic itself and half in wires and placement buffers.

Run 3. ORFS repairs setup only after the tree. We added ``repair_timing -setup`` after repair_design at placement. The tool ended with ``final | 5 | 2249 | 93 | 16 | 58 | +0.2% | -196.297``, 2,025 of the resizes being threshold swaps, and WNS went from -362 to -197 ps for 0.2% of area. A first attempt that stitched the chains and repaired in the same session crashed in repair_design (signal 11 in ``dbNetwork::findFlatDbNet``), because odb edits to ports and nets are not seen by the timer. The chains are now stitched in the global placement stage and repaired in the next stage's fresh session.

Runs 4 and 5. These were the new stepper RTL, run 4 on a working tree in the middle of an edit and run 5 on its commit. After repair the worst slack was -95 and -91 ps. In run 5 SLVT is 12,696 of 95,968 placed instances (13%). We built run 5 twice, the second time after a comment changed in the floorplan script, and got the same slack, TNS, cell count and area to the last digit.

Worst paths, run 5
------------------

From our own timing of the run 5 placed database, slow corner alone (worst -91 ps). Each row is a group of endpoints. Levels are logic gates plus placement buffers on the worst path of the group.

.. list-table::
   :header-rows: 1

   * - endpoint
     - startpoint
     - endpoints
     - slack (ps)
     - levels
   * - ``u_if.head_slot``
     - ``u_if.e1y``
     - 226
     - -91
     - 29 + 3
   * - ``g_lane.u_lane.stage2_row_value``
     - ``g_lane.u_lane.stage1_edge``
     - 108
     - -87
     - 27 + 4
   * - ``u_step.first_value``
     - ``u_step.coord``
     - 73
     - -85
     - 28 + 4
   * - ``g_lane.u_lane.window3``, ``window2``, ``excluded2``, ``excluded3``
     - ``g_lane.u_lane.walk_upright``
     - 246
     - -84
     - 29 + 2
   * - ``u_step.start_second_value``
     - ``u_step.start_coord``
     - 36
     - -84
     - 27 + 5
   * - ``u_step.g_stream.offset_x``, ``offset_y``, ``edge_value``, ``range_value``
     - ``u_step.g_stream.box_slot``, ``u_step.coord``
     - 215
     - -77
     - 27 + 5
   * - ``u_step.g_stream.window``, ``window_row_edge``
     - ``u_step.g_stream.edge_slot``
     - 183
     - -69
     - 25 + 6

At the slow corner a gate takes 30 to 40 ps here, so about 24 levels fit in a cycle. These paths need four to six levels less, or a second cycle, in the RTL.

Drop
----

With the run 3 database and the typical corner at the timer's default activity, report_power gave 217 mW, and analyze_power_grid, fed over the M6 pins, gave this:

::

   Worstcase IR drop: 1.16e-01 V
   Percentage drop  : 16.52 %

Outside the band the drop stayed under 17 mV, and it was 3 mV or less on average. Inside the band it reached 116 mV, because there the cells are fed only along M5 straps from the band's edges, 23 um away. The budget is 0.8%, 5.6 mV. These figures rest on an assumed activity and on the register file's typical view, so they are estimates. Sign-off's workload will give the power that counts.

Open
----

* Setup at placement misses by 91 ps. The long paths above are for the RTL to shorten.
* The chains hold 12,707 flops, about 1,590 a chain, and the interface specification allows 1,000. Eight chains hold 8,000 flops at most, so the RTL must lose about 4,700 flops, or the slice needs more chains.
* Synthesis gave 83,906 cells against a plan of 48,000. The size check allows 72,000.
* The drop inside the band is far over 0.8% with M5 alone. It needs M6 supply straps in the band (from the slice or the top), a narrower band, or a larger share of the drop.
* Hold, the clock tree, routing and the drop are for the next stages.
