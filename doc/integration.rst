VAXJO-OMB integration notes
===========================

The builder is delivered to the cluster as one hard block, ``omb_top``, of 393.228 x 285.12 um in ASAP7. It holds the spine and four hardened copies of ``omb_slice``, runs its core at 1.0 GHz on ``clk`` and its register port at 200 MHz on ``reg_clk``, and routes its signals up to M7 with its supply mesh on M8 and M9.

Every figure below names the run it comes from. The design is not signed off: that needs one ``make signoff`` run from a clean checkout with SIGNOFF PASS at every level and the project's own checks passing with nothing open, and the items below stay open. Each level's hand-off database has had a whole sign-off of both modes with SIGNOFF PASS: the slice's hold trim on the sixth start of slice run 16's ECO stage (``slice-trim-16``, 66355a3) and the top's ECO stage of run 32 (``top-eco-32``, 401fe3d), which reads exactly that slice's views; run 32 rebuilt the top of run 31 from an empty build folder with the same figures. The slice's views put its registers' mean clock insertion at 246.8 ps at SS. Flat timing across both levels meets setup and hold at SS and FF; the flat clock-arrival spread and the slice port budgets that it finds exceeded stand in signoff/pending, as given under Clocks and Slice port budgets. Figures that rest on a timing model or on the register file's typical-only view are estimates, and are marked so.

Placement and orientation
-------------------------

The spine is a full-height column in the middle, and the slices stand two on each side of it with an 8.64 um channel between the lower and the upper one. The eastern pair is mirrored so that every slice's pins face the spine.

.. list-table::
   :header-rows: 1

   * - instance
     - orientation
     - lower left (um)
     - upper right (um)
   * - ``u_slice_sw``
     - R0
     - 0, 0
     - 159.948, 138.24
   * - ``u_slice_nw``
     - R0
     - 0, 146.88
     - 159.948, 285.12
   * - ``u_slice_se``
     - MY
     - 233.28, 0
     - 393.228, 138.24
   * - ``u_slice_ne``
     - MY
     - 233.28, 146.88
     - 393.228, 285.12

The spine between the slices is 73.332 um wide, derived from its vertical routing demand (doc/plan.rst), and the outline follows from it and the slice outline fixed at RTL freeze. The table and the pin positions below are those of top run 31.

Ports and budgets
-----------------

Port budgets are the delays that the cluster may use outside the block. They are counted from the mean arrival of the port's clock at the block's own registers, not from the clock pin (the SDC places each delay at the register nearest that mean). The cluster's launching and capturing registers must therefore be clocked at the block's insertion delay given under Clocks. Every input is driven by a BUFx4_ASAP7_75t_R in the SDC and every output sees 10 fF.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - pins (top run 32)
     - outside, max and min (ps)
   * - triangle
     - ``tri_valid``, ``tri_data[127:0]`` in, ``tri_ready`` out
     - ``clk``
     - south edge, M5, x = 179.3 to 199.4 um
     - 400 and 0, both ways
   * - texture
     - ``tex_valid``, ``tex_last``, ``tex_data[255:0]`` in, ``tex_ready`` out
     - ``clk``
     - north edge, M5, x = 175.2 to 215.9 um
     - 550 and 0, both ways
   * - micromap
     - ``omm_valid``, ``omm_data[127:0]`` out, ``omm_ready`` in
     - ``clk``
     - south edge, M5, x = 200.7 to 220.7 um
     - 450 and 0, both ways
   * - L2 request bus
     - ``l2_in_valid``, ``l2_in_data[71:0]`` in, ``l2_out_valid``, ``l2_out_data[71:0]`` out
     - ``clk``
     - west edge (in) and east edge (out), M6, y = 193.1 to 238.9 um
     - 500 and 0, both ways
   * - register
     - ``csr_req``, ``csr_we``, ``csr_addr[7:0]``, ``csr_wdata[31:0]`` in, ``csr_ack``, ``csr_rdata[31:0]`` out
     - ``reg_clk``
     - south edge, M5, x = 167.0 to 179.2 um
     - 2,500 and 0, both ways
   * - scan data
     - ``scan_in[40:0]`` in, ``scan_out[40:0]`` out
     - ``clk``
     - south edge, M5, x = 161.5 to 228.9 um
     - 500 and 0, both ways
   * - clocks and resets
     - ``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``
     -
     - south edge, M5, x = 166.7 (``reg_rst_n``), 166.9 (``reg_clk``), 199.5 (``rst_n``) and 199.7 um (``clk``)
     - see Clocks and Resets
   * - test controls
     - ``scan_en``, ``test_mode``
     - static
     - south edge, M5, x = 199.8 and 200.5 um
     - held at 0 in functional mode

In the shift mode every port keeps 4,000 ps of its 10 ns cycle outside.

The whole sign-off of top run 32's ECO stage (``top-eco-32``) meets every port budget at SS, TT and FF in both modes. Port skew is 35.5 ps against 50 ps, so every one of the 834 port registers lies within the band, and every port has a buffer. The L2 bus inputs, which run 17 missed by 32.3 ps of hold, meet hold at every corner.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - uncertainty, setup and hold
     - mean insertion at SS, TT, FF
   * - ``clk``
     - 1.0 ns
     - 30 ps, 8 ps
     - 571.2, 423.4, 341.1 ps
   * - ``reg_clk``
     - 5.0 ns
     - 30 ps, 8 ps
     - 137.9, 99.6, 78.5 ps

The insertion is the mean arrival at the block's registers in the sign-off of top run 32's ECO stage, which is also the reference of every port budget. The two clocks are asynchronous. Both SDCs derate cells and wires by 5% each way.

Each slice's ``clk`` pin is driven by the top's tree. Inside the slice, the sign-off of the signed slice (``slice-trim-16``) puts the mean arrival at 272.6 ps (SS), 201.8 ps (TT) and 162.5 ps (FF) after the slice pin. The slice's views carry its registers' mean insertion midway between early and late arrivals, 246.8 ps at SS (``omb_slice_clock_insertion.txt``), and the top's tree aims each slice clock pin at the spine registers' mean less that figure. Flat timing of both routed levels (``make check-flat`` on slice run 16's hold trim inside top run 32's ECO stage) puts the slices' registers and the spine's 6.4 ps apart on average at SS (615.3 and 608.9 ps, late rising arrivals) and 15.8 ps apart at FF (378.5 and 362.7 ps), estimates on the register file's typical view. Run 17, which tapped each slice early by the model's longest clock path, had them 132 ps apart.

Resets
------

Both resets are asserted asynchronously and released through two-stage synchronizers inside the block. The synchronized core reset reaches the slices as a synchronous reset two cycles after the spine.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - timing at the pin
   * - ``rst_n``
     - 8 ``clk`` cycles
     - at most 1,000 ps to every endpoint, no hold check
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles
     - at most 5,000 ps to every endpoint, no hold check
   * - both
     - each at least its own minimum length, overlapping in any way
     -

The L2 bus stage has no reset, and its output is unknown until the first ``clk`` edge after power-up. In the shift mode ``test_mode`` bypasses the reset synchronizers, and each reset pin then reaches its flops directly.

Scan
----

The block has 41 chains, each from ``scan_in[i]`` to ``scan_out[i]``, which shift with ``scan_en`` and ``test_mode`` at 1 and both clock pins, ``clk`` and ``reg_clk``, driven in phase from one tester clock at 100 MHz. The shift SDC (``constraints/omb_top_shift.sdc``) gives ``reg_clk`` the waveform of ``clk`` and times setup and hold between them; separate or shifted clocks on the two pins can make chain 40 drop or repeat a bit at its lockup latch. A chain of ASAP7 scan flops takes its data from QN, so some chains invert, and the pattern generator must know which.

.. list-table::
   :header-rows: 1

   * - chains
     - owner
     - flops
     - inverting
   * - 0 to 7
     - ``u_slice_nw``
     - 910 or 911
     - 1, 3, 4, 6, 7
   * - 8 to 15
     - ``u_slice_sw``
     - 910 or 911
     - 9, 11, 12, 14, 15
   * - 16 to 23
     - ``u_slice_ne``
     - 910 or 911
     - 17, 19, 20, 22, 23
   * - 24 to 31
     - ``u_slice_se``
     - 910 or 911
     - 25, 27, 28, 30, 31
   * - 32 to 40
     - spine
     - 949 (942 on chain 40)
     - 32 to 39

The table is the trace of the scan shift check (``make check-scan-top``) on top run 32's ECO stage with the signed slice inside, which shifted every chain. Chain 40 starts with the register-clock flops and hands over to the core flops through a lockup latch (``u_spine_scan_lockup``), which is open while ``reg_clk`` is low.

Supplies and power grid
-----------------------

The block has one supply pair, VDD and VSS, at 0.7 V. The abstract gives the M9 straps as pin shapes, so the cluster's bumps or its own M9 connect there.

The mesh has 1.9 um straps on M8 and M9, one of each net every 6.0 um, and the top lands each slice's M6 supply pins from M7 (doc/plan.rst gives the derivation).

The bumps stand 40 um apart on each rail, VSS half a pitch off VDD, with both grids centred on the die: 70 VDD and 63 VSS feed points on the M9 straps (``make top-bumps``, listed under [power] in signoff/omb_top.toml). At the workload power of top run 32's ECO stage (378.6 mW, each slice counted at the 92.72 mW of its own sign-off) a rail carries about 541 mA, or 7.7 mA a VDD bump and 8.6 mA a VSS bump on an even share. These currents are estimates, because the register files' power comes from their typical view with 2.5 mW added to each.

.. list-table::
   :header-rows: 1

   * - level
     - share of the 3% static drop
     - measured VDD
     - measured VSS
   * - slice (``slice-trim-16``)
     - 0.8%
     - 0.34% (2.4 mV)
     - 0.29% (2.1 mV)
   * - top (``top-eco-32``)
     - 2.2%
     - 1.88% (13.1 mV)
     - 1.88% (13.2 mV)

Both levels meet their share, so the block's drop stays within 3% with the slice's share on top of the top's.

L2 request bus
--------------

The cluster's L2 request bus crosses the block from west to east through one register stage in the spine's L2 station. Its 73 inputs stand on the west edge and its 73 outputs on the east edge, on M6 from y = 193.104 to 238.928 um on the band's open tracks (top run 32). This is the height of the upper slices' band, which runs from 46.08 to 92.16 um inside each slice (192.96 to 239.04 um in the block), and the bus runs through ``u_slice_nw``, the spine and ``u_slice_ne`` on M6 in that band.

Inside the band each slice keeps M6 free except for its supply pairs (0.288 um straps at a 5.4 um pitch), which leave 613 of the band's 719 M6 tracks open (the signed slice's abstract). The requirement reserves a third of the slice's M6 tracks for the top, 720 of 2,160, so the reservation is missed by 107 tracks and stands in signoff/pending: the register-file columns cross the band, and without the straps there the files would drop about 8%, ten times the slice's share. Outside the band the slice abstract covers M6 whole. The top's M7 straps cover some gcell columns over the band completely, and in run 31 global routing left 4 gcells over on M7 to the detailed router, which routed the top with no marker left.

The cluster brings the bus to the west pins and takes it from the east pins on M6 at the same heights. The top's abstract covers every layer that the block uses, so nothing of the cluster's is routed across it.

Slice port budgets
------------------

Each slice port is registered at both ends, and the slice's SDC gives every port 500 ps of the 1.0 ns cycle outside the slice and 0 ps at least, counted from the slice registers' mean arrival. The top's flow and sign-off time the slices through their hand-off models, so these budgets hold only as far as the flat timing check confirms them.

.. list-table::
   :header-rows: 1

   * - slice ports
     - direction
     - budget outside, max and min (ps)
     - most used, func at SS (ps)
     - least used, func at FF (ps)
   * - ``rst_n``
     - in
     - 500 and 0
     - 339.8
     - 33.7
   * - ``job_valid``
     - in
     - 500 and 0
     - 143.6
     - 9.1
   * - ``job_data``
     - in
     - 500 and 0
     - 318.6
     - -6.8 (``u_slice_sw/job_data[29]``)
   * - ``credit``
     - out
     - 500 and 0
     - 293.1
     - -10.9 (``u_slice_nw/credit``)
   * - ``fill_valid``
     - in
     - 500 and 0
     - 350.4
     - 40.7
   * - ``fill_beat``
     - in
     - 500 and 0
     - 218.6
     - -4.8 (``u_slice_sw/fill_beat[2]``)
   * - ``fill_buffer``
     - in
     - 500 and 0
     - 217.9
     - 6.0
   * - ``fill_data``
     - in
     - 500 and 0
     - 232.0
     - -6.7 (``u_slice_sw/fill_data[109]``)
   * - ``result_valid``
     - out
     - 500 and 0
     - 420.2
     - 34.5
   * - ``result_tag``
     - out
     - 500 and 0
     - 408.3
     - 1.2
   * - ``result_word``
     - out
     - 500 and 0
     - 332.7
     - -32.5 (``u_slice_nw/result_word[23]``)
   * - ``conflict``
     - out
     - 500 and 0
     - 203.5
     - -5.9 (``u_slice_sw/conflict[0]``)
   * - ``scan_in``
     - in
     - 500 and 0
     - 756.8 (``u_slice_ne/scan_in[5]``)
     - 8.4
   * - ``scan_out``
     - out
     - 500 and 0
     - 750.0 (``u_slice_nw/scan_out[1]``)
     - 53.6

The table gives, for each group, the most and the least time that the flat check (``make check-flat``, slice run 16's hold trim inside top run 32's ECO stage, both extracted, with the nets across the slice edges joined) measured outside the slice, over the four slices: the late use at SS in func, the early at FF. An input is judged at its loads inside the slice and an output at its driver there. ``scan_en`` and ``test_mode`` are held by case analysis in func and are not timed. These figures are estimates on the register file's typical view.

Late, only the scan ports exceed the budget: all 64 are over 500 ps (4,256.8 ps in shift, where the top's port budget is the tester's 4 ns), since chains 0 to 31 run straight from the top's own scan ports, whose budget is 500 ps in func. Flat setup is met on them in both modes. Early, 421 of the 2,404 ports use less than 0 ps, in the groups with a negative figure above: ``fill_data`` (218) and ``job_data`` (50) inputs from the spine, whose registers sit 15.8 ps ahead of the slices' on average at FF, and ``result_word`` outputs (146) into the spine's station registers. Flat hold is met on all of them; these stand in signoff/pending.

Views
-----

``make handoff`` writes the views into build/handoff, one folder a level, with a manifest that names for each file its database, the database's stage stamp and the commit of its run in runs/runs.csv.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - written by
   * - layout
     - ``LEVEL.gds``
     - the flow's GDS of the database's stage
   * - abstract
     - ``LEVEL.lef``
     - the slow session, with the slice's band open on M6 (``flow/omb_slice/views.tcl``) and every occupied layer of the top covered (``flow/common/handoff_views.tcl``)
   * - timing models
     - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - ``write_timing_model``, one corner a session, from the functional SDC without its driving cell
   * - netlist
     - ``LEVEL.v``
     - ``flow/common/handoff_netlist.tcl``, without fill, decap and tap cells
   * - parasitics
     - ``LEVEL_max.spef``, ``LEVEL_min.spef``
     - sign-off's extraction at SS and at FF
   * - constraints
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - copied from constraints/
   * - slice clock insertion
     - ``omb_slice_clock_insertion.txt``
     - the slice's slow session, read by the top's tree

A level's views come from the database that ``make signoff`` signs, and the SPEF from that sign-off run's extraction. The build stops unless the sign-off folder holds the same database, so run the sign-off first. Each Liberty file is written from the database with sign-off's SPEF of its corner, and the top's models see each slice through the slice's hand-off model of the same corner.

.. list-table::
   :header-rows: 1

   * - variable
     - default
     - chooses
   * - ``HANDOFF_SLICE_STAGE``
     - ``trim``
     - ``eco`` or ``final`` takes the slice's database before its hold trim or its ECO stage, with that database's sign-off
   * - ``TOP_SIGNOFF_STAGE``
     - ``eco``
     - ``final`` hands off the routed top before its ECO stage
   * - ``HANDOFF_SLICE_RESULTS``, ``HANDOFF_TOP_RESULTS``
     - the stage's results folder
     - the folder of ``6_final.odb``
   * - ``HANDOFF_SLICE_STAMP``, ``HANDOFF_TOP_STAMP``
     - the stage's ``.done`` file
     - the stamp named in the manifest
   * - ``HANDOFF_SLICE_RUN``, ``HANDOFF_TOP_RUN``
     - ``slice-trim-16``, ``top-eco-31``
     - the run whose commit the manifest gives
   * - ``HANDOFF_SLICE_SIGNOFF``, ``HANDOFF_TOP_SIGNOFF``
     - build/signoff/omb_slice_trim, build/signoff/omb_top_eco
     - the sign-off run that read the database

``make check-handoff`` reads every view back. KLayout reads each LEF and GDS and compares their outlines, OpenROAD reads each abstract with the kit's LEF and compares its pins with the slow model's, and OpenSTA links each netlist with its SPEF, SDC and the level's model of each corner and compares the model's pins with the netlist's ports. A missing file, a file that differs from the manifest, a reader's error or warning other than the kit's own, an unparsed result or a time-out fails the check. ``make selftest-handoff`` truncates a copy of the slice's slow Liberty and breaks the first pin of a copy of its abstract, and must see the check fail on both.

``make slice-eco`` and ``make top-eco`` apply a bounded repair to a copy of the routed level in a flow variant of its own (``flow/common/eco.tcl`` through each level's ``eco.tcl``), with the extraction of that database's timing run (``make slice-signoff-base``, ``top-signoff-base``) as parasitics, and each level's configuration (signoff/omb_slice.toml, signoff/omb_top.toml) signs the result. The repair leaves the clock tree's cells and the nets kept by the level's script as they are, and its detailed route takes the whole level again, since the incremental global route keeps no wire: slice run 16's sixth start took 1 h 25 min at 8 threads, top run 31's 1 h 37 min at 12 threads (28.3 GB peak). The slice's hold trim (``make slice-signoff-eco slice-trim``) then swaps cells on its last hold misses to a slower threshold voltage on the ECO stage's database, with no wire moved, and the top has the same stage (``make top-signoff-eco top-trim``, with setup and slew swaps to a faster threshold voltage ahead of the hold trim), which its ECO stage did not need.

Known limits of the views
-------------------------

* ASAP7's extraction rules hold one density model, so the max and min RC files are one extraction and equal. The flow's own ``6_final.spef`` is the same extraction without the via resistances that sign-off sets, and is not handed off.
* The SDCs source the sign-off command's ``sdc.tcl`` for ``at_mean_arrival``. A tool without it needs the port delays rewritten against fixed reference times.
* The slice's models rest on the register file's typical-only view, with its delays derated by 10% each way, so every slice arc and the top's models built on them are estimates.
* write_timing_model lists VDD and VSS as plain inputs, and the timing models keep paths inside a level only as arcs at its pins.
* Each arc of a timing model has one table. The slice's views count the SDC's 10 fF output load inside every output arc (13.2 ps at ``result_word[11]``), and the fast view takes the late path (8.7 ps there, from the pins' maximum capacitance), so a hold check against the fast views reads about 20 ps too much hold at the slice outputs: 28.1 ps into ``u_spine.g_station[0].result_in_word[11]`` on top run 32, where flat timing reads 9.7 ps. The slow views read the outputs late by the load's share. Judge hold across a level's edge with the netlists and SPEF, as the flat check does; read each level's SPEF with the top's first (OpenSTA joins a net across the edge only in that order).
* No power-aware netlist and no LVS netlist are handed off, since the flow's ``make lvs`` does not run as installed.
