Design review
=============

The plan was reviewed before design work by readers who had no part in it and worked only from the requirements and the plan. Each reader took one kind of fault (ordinary operation, limits and mode changes, budgets) and worked concrete cases through the plan. A second set of cases came later from a reading of the plan and the requirements, with nothing run. The table keeps each fault that held, its severity, the fix in the specification, and the test or run that covers it. Bench runs are named by their plusargs (``+test=NAME``).

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A cutoff write made during the first cycles after a core reset was acknowledged by the register side and lost, so triangles used the reset cutoff.
     - serious
     - No acknowledge while the core is in reset. The access waits and is performed after the reset.
     - bench run ``core_reset`` (a write or read started in each ``reg_clk`` cycle of a transfer across a core reset and in the first cycle after it, then the cutoff that triangles use is checked)
   * - 2
     - A toggle-based bridge repeated a held write after a core reset and invented a read after a register-domain reset.
     - serious
     - Four-phase level handshake, idempotent registers, and an access outstanding across a core reset is performed again.
     - bench runs ``core_reset`` and ``register_reset`` (each reset alone after an even and an odd number of accesses, with and without one pending) and ``both_resets``
   * - 3
     - A core reset dropped the cluster's L2 requests.
     - serious
     - The L2 station has no reset and always follows its input one cycle later.
     - L2 checker in every bench run, through every reset
   * - 4
     - A ready output from a flop completed a transfer at the edge where the reset asserted.
     - serious
     - ``tri_ready``, ``tex_ready`` and ``omm_valid`` are gated by the asynchronously asserted core reset, and ``csr_ack`` by both resets.
     - handshake-under-reset checker in every bench run, exercised by ``core_reset``, ``register_reset`` and ``both_resets`` with resets asserted at random phases
   * - 5
     - A microtriangle at the tile corner wrapped its box to the far edge, and one wholly outside the tile never completed its word, so the output stopped.
     - serious
     - Boxes are clamped to the tile, and a microtriangle with no texel in the tile still returns its state (opaque, or unknown-opaque).
     - bench run ``edges`` (triangles along every edge and corner, partly and wholly outside, at levels 0 and 6)
   * - 6
     - The window-size rule chose 8 texels on area alone, which cannot reach the sustained rate.
     - serious
     - Choose the size nearest the slice's cell figure among those whose modelled rate is at least 3.3 a cycle.
     - window-size record in runs/ and the bench run ``workload``
   * - 7
     - After reset the first tile went to the wrong buffer, and every later tile was one behind.
     - serious
     - No buffer is current after reset, the first tile fills buffer 0, and a triangle is accepted only once its buffer is loaded.
     - bench runs ``tiles`` (a triangle before, during and after the first fill, and the first triangle after a core reset) and ``core_reset`` (resets in mid-traffic and in the middle of a tile)
   * - 8
     - Jobs did not carry their size.
     - minor
     - Each job carries its first index and count.
     - bench run ``levels`` (levels 0 to 6, both formats)
   * - 9
     - The lane pipeline table was one cycle short.
     - minor
     - The table shows seven cycles, the limit.
     - slice RTL pipeline; the peak run ``peak`` measures 7.9 microtriangles a cycle
   * - 10
     - A triangle stalled by a full reorder buffer still had jobs to deal when its buffer was refilled.
     - minor
     - A buffer holds every triangle accepted against it until its last word leaves.
     - bench run ``tiles``, in both formats: a level-6 triangle is held at the output part way through its words, the next triangle switches tiles, and the tile for the held buffer (the first tile inverted) and a triangle switching back to it wait until its last word has left. Every word and STATUS during the hold are checked. The self-test ``tests/cases/early_refill.sh`` shows the case failing on a fill that frees a draining buffer at once.
   * - 11
     - SRAM inputs need about 63 ps of hold, more than a flop beside the macro gives.
     - minor
     - Write mask tied inside the wrapper, and one delay cell budgeted on each of the 640 remaining inputs.
     - hold at every corner at the register-file pins of the routed, extracted slice in the sign-off command's timing. Met at every corner in the whole sign-off of the signed slice (``slice-trim-16``, hold +4.2 ps at its worst endpoint); slice run 11 had -1.5 ps at FF on one pin (bank 0 ``wdata_in[6]``), from which the repair's margin at those pins is set
   * - 12
     - The sketched outline was off the row and track grid.
     - minor
     - Slice height and origins on multiples of 8.64 um, slice pins on horizontal layers only.
     - floorplan script and the floorplan check in CI

Second set of cases
-------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - A1
     - A triangle switching to a buffer that still holds an old tile was classified on that tile, or the builder hung waiting for a buffer that could not be refilled.
     - serious
     - Buffers have four states. A switching triangle waits until its buffer is loaded with a tile that no triangle has used.
     - bench run ``tiles``, model test of the buffer rules
   * - A2
     - A third tile sent ahead overwrote a loaded tile that no triangle had used.
     - serious
     - Fill goes only into an empty buffer, so the third tile waits with ``tex_ready`` low until a buffer drains.
     - bench run ``tiles``, model test of the buffer rules
   * - A3
     - A write performed just before a core reset was acknowledged by the register side after the reset had erased it.
     - serious
     - The core reset is synchronized into the register domain. While it is asserted the bridge is idle, its answer synchronizer is cleared and ``csr_ack`` is blocked, so the held request is issued again.
     - bench run ``core_reset``
   * - A4
     - A core reset in the middle of a tile left the texture stream misaligned for every later tile.
     - serious
     - A tile is loaded only when ``tex_last`` falls on beat 127. Short and long tiles are discarded, counted, and the stream is realigned on the next ``tex_last``.
     - bench runs ``tiles`` (short and long tiles, each followed by a good tile) and ``core_reset`` (reset in the middle of a tile while the source carries on), model test of the framing rules
   * - A5
     - The switch bit of the first triangle after reset had two readings, so a driver and the builder could disagree on the buffer.
     - serious
     - The first triangle after a core reset always uses buffer 0 and its switch bit is ignored.
     - bench run ``tiles``, model test of the buffer rules

Mutant survivors
----------------

The mutants check of the sign-off command puts one single-bit fault at a time into the RTL and runs the bench against it. We answer each survivor with a case that catches it, or note here why no input can show it at the ports. The table keeps every survivor of the draws made while the slice RTL was reworked, since the draw moves with the RTL text.

.. list-table::
   :header-rows: 1
   :widths: 10 36 54

   * - level
     - fault
     - answer
   * - top
     - ``u_dealer.credits``, slice 3 bit 2 stuck at 0
     - The dealer stops sending jobs to that slice, and every word stays right. The peak run now fails below 7.6 microtriangles a cycle, and the fault gave 5.95.
   * - top
     - ``u_slice_ne`` slot 1 diagonal step, edge 1 bit 3 stuck at 0
     - The step is used only to find windows that a microtriangle cannot reach, so the fault shows only where a window meets a microtriangle exactly along its edge. The edges run now has triangles with one side on a window boundary, on a tile that is bright only beyond it. The fault was drawn only on the slice RTL before the rework of its slot values, and on that RTL it fails the edges run at seeds 6 (the run's own) and 1, not at seed 2.
   * - top
     - ``u_slice_se`` lane 1, bit 3 of the first window's edge 2 value inverted in the steps to windows 2 and 3
     - Same kind as the diagonal step, on the step two windows down or right from a box's first window. Its bit 3 follows bit 0 of the boundary side, so the window-boundary triangles of the edges run end that side in every odd low-bit pattern, and half of their batches are transposed.
   * - top
     - ``u_csr.u_core_reset_sync``, ``test_mode`` select inverted
     - Caught by ``core_reset`` since its last part runs in test mode, see below.
   * - slice
     - ``u_step.start_coord``, bit 0 of c0' of the job's second microtriangle stuck at 1
     - Not visible, see below.

Core reset synchronizer in the register domain. With ``test_mode`` at 0 the inverted select passes ``rst_n`` straight to the register bridge, so the bridge leaves reset when the pin rises instead of two ``reg_clk`` edges later. In functional operation that is an earlier restart inside the 16 ``reg_clk`` cycles that the specification allows, and no access is lost, repeated or invented. The ``core_reset`` run therefore ends with both resets in test mode, where the synchronizers are bypassed: an access held over a core reset, or raised as the register reset is released, must then be acknowledged as many ``reg_clk`` cycles after the release as a fresh access. With the inverted select the held access took 7 cycles against 5 (seed 9), and the top draw now catches 30 of 30 faults.

Second microtriangle of a job. Jobs start at index 32w or 64w, so the second microtriangle of a job has an index of the form 4j + 1. For every such index at levels 1 to 6 the bird curve gives an odd c0' (checked with the reference model for all 172 word starts), and a level-0 job has no second microtriangle. The fault can therefore change no output, and the proof of the mutants check stops undecided within its time.

The slice draw (RTL 89e9c16) leaves one survivor, the second-microtriangle fault above that no input can show, and catches 29 of 30 faults, 20 of 20 in control logic. The top draw with the test-mode part of ``core_reset`` catches 30 of 30 and 20 of 20.
