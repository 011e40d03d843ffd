Window size study
=================

The figures below were produced by ``python3 model/window_study.py`` with seeds 1 to 4. They are model estimates, not measurements of the RTL.

What the model computes
-----------------------

We generate the sustained mixed workload of the interface specification (section Performance) with the reference model and cut every triangle into jobs of one output word, as the dealer does. For each microtriangle and each value of ``WINDOW_TEXELS`` the model computes

* the aligned windows in its bounding box, clamped to the tile,
* the windows that no single edge excludes whole, found with the exact integer edge functions of the coverage rule at the four window corners,
* the cycles a lane spends on it under the walk rule of the design plan. Each cycle tests the next two windows in raster order and issues the first live one. Two excluded windows in a row cost one cycle with no issue, and every microtriangle takes at least one cycle.

The jobs then go to four slices of two lanes each. In a slice the two lanes take consecutive microtriangles in index order, and a lane takes the next one in the cycle after it finishes. Each cycle the arbiter compares the windows that both lanes issue. They conflict when they need one bank at different rows, using the bank map of the design plan for the window size. The lane with priority goes ahead and the other stalls for the cycle, and priority passes to the other lane after every conflict. A read of the same window by both lanes is shared.

The estimated sustained rate is the number of microtriangles divided by the cycles of the slowest slice plus 30 cycles for pipeline fill and drain.

Assumptions
-----------

* The dealer gives each job to the slice with the least work dealt so far, counted in lane cycles without conflicts. This stands in for "the slice with the most credits".
* Tags, credits, the job FIFOs and the output port never hold the lanes back. At these rates the output needs about one word in six cycles in the 4-state format, and ``omm_ready`` is 1 in 90% of cycles.
* The three FORMAT writes hold back triangle intake for at most 8 ``reg_clk`` cycles (40 core cycles) each. We assume the queued jobs cover these gaps. If they did not, the gaps would add about 0.1% to a run of roughly 100,000 cycles.
* Triangle intake, setup and the tile fill are not modelled. Tile 1 loads while the triangles of tile 0 are in flight, so no triangle waits for its tile.
* Both lanes of a slice read one tile buffer. Near the switch to tile 1 two jobs of one slice may use different buffers, which the model ignores.
* A window is tested as a whole against each edge, not only the part of it inside the bounding box. This can only keep a window live, so the cycle counts err on the slow side.
* The walker does not stop early on trailing excluded windows. It ends a microtriangle when it has stepped past the last window of the box.
* The tile content and the cutoff (0x80) do not affect the walk, so they play no part in these figures.

Results
-------

Figures per microtriangle are averages over all four seeds. The rate columns are for eight lanes, in microtriangles per cycle. The no-conflict rate is eight divided by the lane cycles per microtriangle.

.. list-table::
   :header-rows: 1

   * - ``WINDOW_TEXELS``
     - window
     - windows in box
     - live windows
     - lane cycles
     - conflict stalls per 1000
     - no-conflict rate
     - estimated rate
     - worst seed
     - cells a slice
   * - 8
     - 4x2
     - 1.80
     - 1.74
     - 1.75
     - 2.9
     - 4.57
     - 4.56
     - 4.52
     - model only
   * - 16
     - 4x4
     - 1.51
     - 1.48
     - 1.49
     - 6.0
     - 5.37
     - 5.34
     - 5.31
     - 58,536
   * - 32
     - 8x4
     - 1.37
     - 1.36
     - 1.36
     - 32.1
     - 5.88
     - 5.74
     - 5.71
     - 66,521

The cell counts come from the first complete slice RTL (commit 643bd74), mapped by Yosys and ABC to the slow-corner RVT library with the register files and clock gates as black boxes. That is a quicker map than the flow's synthesis, so the counts compare the two sizes rather than predict the flow's figure. All three sizes are above the 3.3 microtriangles a cycle that the design plan requires of the model, so the choice rests on the cell counts. We chose 16, the size nearest the plan's 24,000 cells, although both are far above it.

The lane cycles depend strongly on the level, as the next table shows for all four seeds together.

.. list-table::
   :header-rows: 1

   * - level
     - share of microtriangles
     - lane cycles, 8
     - lane cycles, 16
     - lane cycles, 32
   * - 2
     - 0.003
     - 2.37
     - 1.88
     - 1.64
   * - 3
     - 0.013
     - 2.37
     - 1.88
     - 1.63
   * - 4
     - 0.049
     - 2.38
     - 1.89
     - 1.64
   * - 5
     - 0.196
     - 2.12
     - 1.73
     - 1.53
   * - 6
     - 0.740
     - 1.60
     - 1.39
     - 1.29

Observations
------------

* Level 6 gives three quarters of the microtriangles. Its longest edge is always capped at 60 texels, so its microtriangles have legs under one texel, not the 1 to 3 texels that the workload draws. Level 5 is capped for legs above 1.875 texels. The estimates therefore rest mostly on microtriangles smaller than a texel.
* Conflicts cost about 2% of lane cycles with 8x4 windows, where diagonal neighbours share banks, and about 0.4% with 4x4 windows.
* Excluded windows are rare. Almost every window in a box is live, so the walk costs about one cycle per live window.
