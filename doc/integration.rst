VAXJO-OMB integration notes
===========================

The builder is delivered to the cluster as one hard block, ``omb_top``, of 367.308 x 285.12 um in ASAP7. It holds the spine and four hardened copies of ``omb_slice``, runs its core at 1.0 GHz on ``clk`` and its register port at 200 MHz on ``reg_clk``, and routes its signals up to M7 with its supply mesh on M8 and M9.

Every figure below names the run it comes from. The slice that the top now reads is signed: the hold trim on the sixth start of slice run 16's ECO stage (``slice-trim-16``, 66355a3) gives SIGNOFF PASS in both modes, and its views put the slice registers' mean clock insertion at 246.8 ps at SS. The top has no routed run on those views yet, so the hand-off views and most figures below still come from slice run 11 (``slice-final-11``) and top run 17 (``top-final-17``). Both runs ended their whole sign-off with misses, which stand in signoff/pending, so the block is not signed off and the views carry those misses. Runs 18 and 19 of the top change the mesh, the slice clock taps and the spine's placement, and are not yet routed. Figures that rest on a timing model or on the register file's typical-only view are estimates, and are marked so.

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
     - 207.36, 0
     - 367.308, 138.24
   * - ``u_slice_ne``
     - MY
     - 207.36, 146.88
     - 367.308, 285.12

The spine between the slices is 47.412 um wide in run 17, and the outline follows from the slice outline fixed at RTL freeze. The floorplan now in the flow (b5e8868) widens the spine to 73.332 um for its vertical routing, which makes the die 393.228 x 285.12 um. No run of it is routed yet, and the eastern slices' origin and the east and north pin positions below will move with it.

Ports and budgets
-----------------

Port budgets are the delays that the cluster may use outside the block. They are counted from the mean arrival of the port's clock at the block's own registers, not from the clock pin (the SDC places each delay at the register nearest that mean). The cluster's launching and capturing registers must therefore be clocked at the block's insertion delay given under Clocks. Every input is driven by a BUFx4_ASAP7_75t_R in the SDC and every output sees 10 fF.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - pins (top run 17)
     - outside, max and min (ps)
   * - triangle
     - ``tri_valid``, ``tri_data[127:0]`` in, ``tri_ready`` out
     - ``clk``
     - south edge, M5, x = 173.9 to 186.3 um
     - 400 and 0, both ways
   * - texture
     - ``tex_valid``, ``tex_last``, ``tex_data[255:0]`` in, ``tex_ready`` out
     - ``clk``
     - north edge, M5, x = 165.1 to 202.2 um
     - 550 and 0, both ways
   * - micromap
     - ``omm_valid``, ``omm_data[127:0]`` out, ``omm_ready`` in
     - ``clk``
     - south edge, M5, x = 186.7 to 199.1 um
     - 450 and 0, both ways
   * - L2 request bus
     - ``l2_in_valid``, ``l2_in_data[71:0]`` in, ``l2_out_valid``, ``l2_out_data[71:0]`` out
     - ``clk``
     - west edge (in) and east edge (out), M6, y = 193.1 to 238.9 um
     - 500 and 0, both ways
   * - register
     - ``csr_req``, ``csr_we``, ``csr_addr[7:0]``, ``csr_wdata[31:0]`` in, ``csr_ack``, ``csr_rdata[31:0]`` out
     - ``reg_clk``
     - south edge, M5, x = 166.7 to 173.8 um
     - 2,500 and 0, both ways
   * - scan data
     - ``scan_in[40:0]`` in, ``scan_out[40:0]`` out
     - ``clk``
     - south edge, M5, x = 163.4 to 203.9 um
     - 500 and 0, both ways
   * - clocks and resets
     - ``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``
     -
     - south edge, M5, x = 166.5 to 186.4 um
     - see Clocks and Resets
   * - test controls
     - ``scan_en``, ``test_mode``
     - static
     - south edge, M5, x = 186.5 and 186.6 um
     - held at 0 in functional mode

In the shift mode every port keeps 4,000 ps of its 10 ns cycle outside.

The top's sign-off of run 17 measured these misses at or near the ports:

* Hold at the L2 bus inputs, -32.3 ps at SS, -26.0 ps at TT and -24.4 ps at FF. Each ``l2_in_data`` bit reaches its register in the L2 station through one buffer, and those registers are clocked later than the mean that the input delay counts from. Until the ECO stage or a later run closes this, the cluster must keep at least 33 ps of its own delay on the bus.
* Port skew of 75.2 ps against 50 ps at SS, with 254 of 834 port registers outside the band (worst ``u_spine.u_tri_in.out_v1[7]``, 458.8 ps against a mean of 533.9 ps).
* The ten spine scan ports have no port buffer.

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
     - 533.9, 396.0, 320.1 ps
   * - ``reg_clk``
     - 5.0 ns
     - 30 ps, 8 ps
     - 135.4, 97.8, 77.1 ps

The insertion is the mean arrival at the spine's registers in the sign-off of top run 17, which is also the reference of every port budget. The two clocks are asynchronous. Both SDCs derate cells and wires by 5% each way.

Each slice's ``clk`` pin is driven by the top's tree. Inside the slice, sign-off of slice run 11 puts the mean arrival at 260.5 ps (SS), 191.4 ps (TT) and 152.9 ps (FF) after the slice pin, and the slice's hand-off Liberty gives clock-tree paths of 197.8 to 329.7 ps at SS. Run 17 tapped each slice early by the model's max path, and the flat timing of both routed levels put the slices' registers 132 ps ahead of the spine's on average (436.1 against 568.2 ps, late rising arrivals at SS, estimate on the register file's typical view). Runs 18 and 19 aimed each slice pin at the spine's mean less the midpoint of the model's paths plus 55 ps. The tree now in the flow (ae5ed80) aims it at the spine's mean less the slice registers' measured mean insertion, 234.4 ps at SS for slice run 11, which the slice's views carry in ``omb_slice_clock_insertion.txt``. None of these runs is routed, so the insertion figures above will move.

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
     - the longer of the two
     -

The L2 bus stage has no reset, and its output is unknown until the first ``clk`` edge after power-up. In the shift mode ``test_mode`` bypasses the reset synchronizers, and each reset pin then reaches its flops directly.

Scan
----

The block has 41 chains, each from ``scan_in[i]`` to ``scan_out[i]``, which shift with ``scan_en`` and ``test_mode`` at 1 and both clocks at 100 MHz. A chain of ASAP7 scan flops takes its data from QN, so some chains invert, and the pattern generator must know which.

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
     - 937 (934 on chain 40)
     - 32 to 39

The table is the trace of the targets check on the routed slice of run 11 and the routed top of run 17, and the scan shift check (``make check-scan-top``) shifted every chain of run 17. Chain 39 starts with the register-clock flops and hands over to the core flops through a lockup latch (``u_spine_scan_lockup``), which is open while ``reg_clk`` is low.

Supplies and power grid
-----------------------

The block has one supply pair, VDD and VSS, at 0.7 V. The abstract gives the M9 straps as pin shapes, so the cluster's bumps or its own M9 connect there.

The mesh of run 17 has 1.6 um straps on M8 and M9 every 21.6 um for each net (17 M9 and 13 M8 straps a net). Runs 18 and 19 use 1.9 um straps every 7.2 um, since run 17 dropped too far at the slices' supply terminals.

We took the bumps 50 um apart on each rail, since the specification gives no pitch, which makes 42 VDD and 35 VSS feed points on the M9 straps (``make top-bumps``, listed under [power] in signoff/omb_top.toml). At the workload power of top run 17 (366.3 mW, each slice counted at the 90.26 mW of slice run 11) a rail carries about 523 mA, or 12.5 mA a VDD bump and 14.9 mA a VSS bump on an even share. These currents are estimates, because the register files' power comes from their typical view with 2.5 mW added to each.

.. list-table::
   :header-rows: 1

   * - level
     - share of the 3% static drop
     - measured VDD
     - measured VSS
   * - slice (run 11)
     - 0.8%
     - 0.96% (6.75 mV)
     - 1.46% (10.2 mV)
   * - top (run 17)
     - 2.2%
     - 14.5% (101 mV)
     - 15.3% (107 mV)

Both levels miss their share. The top's worst nodes are the slices' supply terminals, which the denser mesh of runs 18 and 19 is meant to reach. The slice grid now in the flow gave 0.31% on VDD and 0.36% on VSS in an estimate on run 11's placement, and has not been routed.

L2 request bus
--------------

The cluster's L2 request bus crosses the block from west to east through one register stage in the spine's L2 station. Its 73 inputs stand on the west edge and its 73 outputs on the east edge, on M6 from y = 193.104 to 238.928 um on the band's open tracks (top run 17). This is the height of the upper slices' band, which runs from 46.08 to 92.16 um inside each slice (192.96 to 239.04 um in the block), and the bus runs through ``u_slice_nw``, the spine and ``u_slice_ne`` on M6 in that band.

Inside the band each slice keeps M6 free except for four pairs of supply straps (0.288 um, 10.8 um apart), which leave 666 of 719 M6 tracks open (slice abstract of run 11). The slice grid now in the flow (4231692) carries every M6 pair through the band, which leaves 613 tracks open, and has not been routed. Outside the band the slice abstract covers M6 whole. The top's M7 straps cover some gcell columns over the band completely, and in run 17 global routing left 8 gcells over by one track to the detailed router, each an L2 net stepping between M6 tracks on M7 under such a strap.

The cluster brings the bus to the west pins and takes it from the east pins on M6 at the same heights. The top's abstract covers every layer that the block uses, so nothing of the cluster's is routed across it.

Slice port budgets
------------------

Each slice port is registered at both ends, and the slice's SDC gives every port 500 ps of the 1.0 ns cycle outside the slice and 0 ps at least, counted from the slice registers' mean arrival. The top's flow and sign-off time the slices through their hand-off models, so these budgets hold only as far as the flat timing check confirms them.

.. list-table::
   :header-rows: 1

   * - slice ports
     - direction
     - outside, max and min (ps)
   * - ``rst_n``
     - in
     - 500 and 0
   * - ``job_*``
     - in
     - 500 and 0
   * - ``credit``
     - out
     - 500 and 0
   * - ``fill_*``
     - in
     - 500 and 0
   * - ``result_*``, ``conflict*``
     - out
     - 500 and 0
   * - ``scan_en``, ``test_mode``, ``scan_in*``
     - in
     - 500 and 0
   * - ``scan_out*``
     - out
     - 500 and 0

The flat check (``make check-flat``, 2eb7dd3) timed the routed and extracted netlists of slice run 11 inside top run 17 and measured each slice port's use. It reports the count over all 2,404 slice ports and the worst port, not a figure for each group. These figures are estimates on the register file's typical view.

.. list-table::
   :header-rows: 1

   * - mode and side
     - ports outside the budget
     - worst use
   * - functional, late (SS)
     - 67 over 500 ps
     - 753.2 ps at ``u_slice_nw/scan_out[2]``
   * - functional, early (FF)
     - 306 under 0 ps
     - -95.8 ps at ``u_slice_ne/result_word[47]``
   * - shift, late (SS)
     - 40 over 500 ps
     - 4,234.5 ps at ``u_slice_ne/scan_out[0]``, within the tester's 4 ns
   * - shift, early (FF)
     - 299 under 0 ps
     - -106.7 ps at ``u_slice_ne/result_word[47]``

The early misses lie on the same paths as the flat hold misses, from the slices' result registers into the spine's station registers, which are clocked about 132 ps later (see Clocks). The worst late ones are on ``scan_out``, whose last flops drive the port without a buffer in slice run 11.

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
     - ``eco``
     - ``final`` takes the slice's routed database before its ECO stage, with that database's sign-off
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
     - ``slice-final-11``, ``top-final-17``
     - the run whose commit the manifest gives
   * - ``HANDOFF_SLICE_SIGNOFF``, ``HANDOFF_TOP_SIGNOFF``
     - build/signoff/omb_slice, build/signoff/omb_top
     - the sign-off run that read the database

The top's default work folder no longer holds a routed database, so the current views were built with the top pointed at run 17::

    make handoff HANDOFF_TOP_RESULTS=build/flow_top17/results/asap7/omb_top/base \
      HANDOFF_TOP_STAMP=build/flow_top17/stamps/final.done

``make check-handoff`` reads every view back. KLayout reads each LEF and GDS and compares their outlines, OpenROAD reads each abstract with the kit's LEF and compares its pins with the slow model's, and OpenSTA links each netlist with its SPEF, SDC and the level's model of each corner and compares the model's pins with the netlist's ports. A missing file, a file that differs from the manifest, a reader's error or warning other than the kit's own, an unparsed result or a time-out fails the check. ``make selftest-handoff`` truncates a copy of the slice's slow Liberty and breaks the first pin of a copy of its abstract, and must see the check fail on both.

``make slice-eco`` and ``make top-eco`` apply a bounded repair to a copy of the routed level in a flow variant of its own (``flow/common/eco.tcl`` through each level's ``eco.tcl``), with the extraction of that database's timing run (``make slice-signoff-base``, ``top-signoff-base``) as parasitics, and each level's configuration (signoff/omb_slice.toml, signoff/omb_top.toml) signs the result. The repair leaves the clock tree's cells and the nets kept by the level's script as they are, and its detailed route takes the whole level again: slice run 16's took 1 h 18 min at 8 threads and 26.8 GB. The top's stage has not yet run to its end (it was started on run 17 and stopped in its repair).

Known limits of the views
-------------------------

* ASAP7's extraction rules hold one density model, so the max and min RC files are one extraction and equal. The flow's own ``6_final.spef`` is the same extraction without the via resistances that sign-off sets, and is not handed off.
* The SDCs source the sign-off command's ``sdc.tcl`` for ``at_mean_arrival``. A tool without it needs the port delays rewritten against fixed reference times.
* The slice's models rest on the register file's typical-only view, with its delays derated by 10% each way, so every slice arc and the top's models built on them are estimates.
* write_timing_model lists VDD and VSS as plain inputs, and the timing models keep paths inside a level only as arcs at its pins.
* No power-aware netlist and no LVS netlist are handed off, since the flow's ``make lvs`` does not run as installed.
