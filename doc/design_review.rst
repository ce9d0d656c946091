Design review
=============

The plan was reviewed before design work by reviewers who had no part in
it and were given only the requirements and the plan. Each finding below
came with a concrete failing case, and the plan was changed as stated. No
requirement was eased. The last column names the bench run (``+test=...``
of tb/vdcm_decoder_tb.sv) or the run record that covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Per-substream FIFOs filled at decode speed: decoder 0's unaccepted
       beats held up decoder 1's in-order responses, and scanout stopped
       at the first block.
     - serious
     - The input buffer holds the raw slice stream as a circular buffer.
       The fetch unit requests at most 4 beats, only against reserved
       space, so every beat is taken at once and ``fm_rsp_ready`` is high
       outside reset. A staging register absorbs a burst.
     - ``+test=bpp12`` (random latency, back-to-back 4-beat bursts to one
       decoder, ``fm_rsp_ready`` checked), ``+test=workload``
   * - R2
     - A slice's coded size is not a whole number of words
       (360 x 20 x 6 bits is 337.5 fetch words), so slices shared a word
       and a re-encoded slice rewrote its neighbour.
     - serious
     - Each slice is stored at a stride of whole 256-bit words, padded at
       its end. Bits per pixel from 6.0 to 12.0 in 1/16 steps.
     - ``+test=geometry`` (H = 2 at 6.0625 bpp, H = 20), against the model
   * - R3
     - Three decoders give 3.0 Gpixel/s, five need ten macros and are still
       held to 4 pixels a cycle by ``so_``. At four there is no margin.
     - serious
     - ``NUM_DECODERS`` = 4. A cell count far from plan corrects the size,
       not the count. ``so_valid`` stays high in every cycle of a frame.
     - bench assertion on idle cycles inside a frame, ``+test=workload``
       (``FIGURE gpixel_per_s``)
   * - R4
     - Synchronous reset does not reach flops behind a closed clock gate,
       so idle decoders kept random state after power-up.
     - serious
     - Every clock gate's enable is ORed with its domain's reset. The
       shortest reset pulse is specified.
     - four-state simulation from all X with the shortest pulse; sign-off
       gate-level runs from random starts
   * - R5
     - ``rst_n`` alone in mid-traffic stranded read bursts, dropped an
       accepted re-encoder job and lost pass-through writes.
     - serious
     - The frame-memory read channel and the re-encoder ports are reset
       with ``rst_n`` (integration rule). The pass-through stages carry no
       reset, so ``pt_out_`` follows ``pt_in_`` by 2 cycles in every state.
     - ``+test=reset_decode``, pass-through checker in every run
   * - R6
     - A synchronized ``hresetn`` made the slave miss the first access
       after reset, and ``hreadyout`` low in reset broke AHB-Lite.
     - serious
     - ``hresetn`` is the ``hclk`` domain's synchronous reset, timed as an
       AHB input. ``hreadyout`` is high in reset.
     - ``+test=reset_fabric``
   * - R7
     - Re-encoder jobs waited for a scanout slice-row boundary that never
       came with scanout disabled, and the hold-off bound left out the
       fetch round trips.
     - serious
     - A job starts at once while scanout is stopped. The wait and
       hold-off bounds are specified with the round trips and the
       pipeline latency.
     - ``+test=reencoder`` (scanout off, ``so_ready`` low, ``re_px_ready``
       low, back to back, at a frame boundary)
   * - R8
     - With edge feeds the grid dropped 2.4% at the die centre, and the
       macros counted about 49 mW because their Liberty charges every
       clock edge.
     - serious
     - Each SRAM wrapper gates its macro's clock with the chip enable. The
       chip grid feeds the M9 straps through V9 every 25 um, given to
       sign-off as sources. Strap widths and pitches are derived from the
       power as sign-off counts it.
     - grid-only IR estimate at placement, sign-off ``ir``
   * - m1
     - The frame count crossed bit by bit, so a read during 0x0F to 0x10
       could return 0x1F.
     - minor
     - Gray code before the synchronizers.
     - ``+test=frame_count``
   * - m2
     - The locked ceiling of 100,000 cells lets synthesis reach 150,000.
     - minor
     - None: it is a ceiling against gross errors. The 50,000 target is
       tracked on the placed count in the run table.
     - run table in runs/
   * - m3
     - The 50,000 target was read from synthesis, but about 4,000 cells
       come after it.
     - minor
     - The target is on the placed count, and the plan budgets the cells
       added after synthesis.
     - run table in runs/

Second review
-------------

A second review of the plan, made from the requirements and the plan
alone, worked four more cases through it. Each held for the plan as
written. We added the directed test first, ran it on the design as it
stood, and changed the design only where the test failed.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A job on an empty decoder may claim 64 beats, and the controller
       returns them back to back, while the input buffer takes half a beat
       a cycle. A 4-beat staging register would overflow with
       ``fm_rsp_ready`` high.
     - serious
     - Already handled: the staging FIFO holds 8 beats, and the fetch unit
       counts a beat as outstanding until it has left the FIFO, at most 8
       a decoder. The rule is now stated in the specification.
     - ``+test=reencoder`` (gapless responses to one decoder, every column);
       fails with a 12-beat limit
   * - S2
     - After a job, scanout could request the slice while the re-encoder
       was still writing it back, and decode a mix of old and new words.
     - serious
     - The rewrite is pending from the job's start until the slice's last
       word leaves on ``pt_out_``. The slice row that holds it waits and
       then starts from full input buffers, no frame starts, and
       ``re_req_ready`` stays low. The controller must finish a
       ``pt_out_`` write before later reads. The hold-off bound gains the
       start latency after the last word.
     - ``+test=rewrite`` (two geometries, slice in the next, a later and an
       earlier row, late write-backs)
   * - S3
     - After ``rst_n`` alone, a request in the first cycle could be decoded
       with the reset geometry before the registers crossed again, and a
       set in flight across the reset could lack writes made during it.
     - serious
     - No job or frame starts until a fresh register set has arrived. A set
       in flight across the reset is acknowledged and dropped.
       ``STATUS[1]`` stays 1 until the new set arrives.
     - ``+test=reset_decode`` (8-cycle pulses at four ``hclk`` phases, a
       request in the first cycle after reset, writes during reset)
   * - S4
     - A fabric reset or a register write in mid-frame could change the
       geometry of jobs taken later in that frame.
     - serious
     - Scanout already used a copy taken at frame start. Jobs started in a
       frame now use that copy too, and jobs between frames the latest
       registers.
     - ``+test=reset_fabric`` (``hresetn`` and a new geometry and base
       written in mid-frame, each followed by a job)

Closure review
--------------

A reading of the signed-off layout (commit f832713) and its records found
the cases below. Each was taken to the run or test named in the last
column.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The flow's one-corner final report read FF hold 9 ps below the
       ECO's session and sign-off, so the ECO kept a 10 ps hold margin that
       nobody had explained.
     - minor
     - Two causes. Every session read the SDC before any parasitics, so the
       register that the port budgets count from was picked on unloaded
       clock wires, 4.5 ps from the extracted mean; and the router's
       extraction has no via resistance and net capacitances up to 12% from
       sign-off's. Sessions now annotate first, and timing reads a SPEF
       extracted as sign-off extracts it. The ECO margin is 2 ps.
     - run record "Flow timing against sign-off": worst endpoints within
       1.6 ps of sign-off in every mode and corner, against 9.9 ps before
   * - C2
     - 2,947 of the 6,470 hold cells (45%) sat on scan shift paths, every
       one where a chain changed clock-tree leaf.
     - minor
     - The ``clk`` chains are cut again from the built tree, whole leaves
       in depth-first order. Hold repair moved from global routing, whose
       estimates read port hold up to 30 ps low, to the ECO.
     - run record "Hold cells and the scan order": 51 hold cells on shift
       paths and 2,220 in all (158.7 um2, from 470.7)
   * - C3
     - Mutants 9, 99, 101 and 105 survived the bench.
     - minor
     - 9: every run bounds each decoder's outstanding beats at the port.
       99: a case whose Co underflows a parser going on would also flag
       as overflows. 101 and 105 change nothing at the ports under legal
       stimulus and stay as weaknesses of the bench.
     - run record "Mutants and coverage": 30 of 30 and 18 of 20
   * - C4
     - The configuration of a job accepted between frames, and
       ``STATUS.busy`` during a pending rewrite, were not checked.
     - minor
     - Both checked, and the rules they read are stated in the
       specification.
     - ``+test=reset_fabric`` (a job in three frame gaps),
       ``+test=rewrite`` (busy while a rewrite is held)
   * - C5
     - The scan shift was simulated on the stitched netlist before the
       clock trees, not on the netlist that ships.
     - minor
     - ``make signoff`` also runs it on the final netlist, with the chains
       as the clock tree stage ordered them.
     - ``make scan-shift-final``; sign-off fault ``scan_chain_cut``
   * - C6
     - The block is about twice the planned 50,000 placed cells, and the
       corrected size was not backed by unit.
     - minor
     - Kept at four decoders. The final netlist's cells, area and registers
       by unit are in the specification (section Size).
     - ``build/flow/reports/units.rpt`` of the release layout
   * - C7
     - The signed-off run used the bench before its last step, and its
       record check wrote ``runs/signoff.csv`` and compared nothing.
     - minor
     - A whole sign-off of the release candidate from a clean clone, with
       the record compared.
     - run record "Release 1.0"

Release 1.1 review
------------------

A review of the release 1.1 plan, the AHB-Lite ERROR response made as an
ECO on the routed 1.0 layout, found the cases below, and the plan was
changed as stated. ``+test=bus_error`` is a run of the release 1.1 bench,
and the ECO netlist is the final netlist of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A write to 0x100 in C0, and a fabric reset with ``hresetn`` falling
       in C1, the first ERROR cycle. A plain synchronous reset set both
       flops to (1, 0) at the end of C1, so the master saw a one-cycle
       ERROR and then OKAY.
     - serious
     - Under reset ``hreadyout`` goes high and ``hresp`` takes ``hresp``
       and not ``hreadyout``, so a response in its first cycle keeps its
       second. The interface specification states the one cycle in which
       ``hreadyout`` can be low with ``hresetn`` low. Forcing ``hreadyout``
       high combinationally from ``hresetn`` is not possible either,
       because a path from an input with a 2.0 ns budget to an output with
       a 2.0 ns budget leaves nothing of the 4.0 ns period.
     - ``+test=bus_error`` (``hresetn`` falling in each cycle of a
       response), reset from X on the ECO netlist
   * - E2
     - The two outputs would start switching with no port buffer, which
       sign-off's electrical check fails. The plan assumed that the flow
       had left the constant ports without one.
     - serious
     - On the 1.0 layout each port already has a BUFx2 port buffer by its
       pin, fed from a tie cell. The ECO keeps both buffers, drives them
       from the new flops and removes the tie cells, so no port buffer is
       added.
     - sign-off's electrical check on the ECO layout
   * - E3
     - Committing the 1.1 views over 1.0's makes the 1.0 level fail its
       rebuilt check.
     - serious
     - 1.0's views stay in ``handoff/``. 1.1's go in ``handoff_1_1/``,
       which only the ECO's sign-off configuration names.
     - ``make signoff`` passing at both levels in one run (run record
       "Release 1.1")
   * - E4
     - A goal for rerouted nets counted from the nets that the change
       touches would be exceeded, and clock wires could move unseen.
     - serious
     - Only the nets whose pins changed lose their wires. The goal of 55
       comes from a trial, 49 nets with an allowance of 6. The run record
       lists the rerouted nets by class, with the ``clk`` and ``hclk``
       slack before and after.
     - run record "Bus error ECO", sign-off's frozen and slack checks
   * - e1
     - ``ahb_hreadyout`` returns to the block as ``ahb_hready`` through the
       fabric's multiplexer, a loop within one ``hclk`` period that the
       port budgets do not describe.
     - minor
     - The integration notes state the loop and the block's share of it.
     - integration notes, section Release 1.1
   * - e2
     - The plan had the master cancel a pending transfer during the first
       ERROR cycle. Under AHB-Lite it does so in the second, after it has
       seen the first.
     - minor
     - Text corrected. The slave is unaffected, because it samples no
       transfer in the first cycle.
     - ``+test=bus_error`` (the pending transfer turned into IDLE in the
       second cycle)
   * - e3
     - New flops stitched at the end of chain 15 change the function of
       ``scan_out[15]`` in the views and in the chain listing.
     - minor
     - The change stage writes the new chain listing and stitch report,
       and the scan shift of the ECO netlist reads them.
     - ``make LEVEL=eco1 scan-shift-final``, sign-off fault
       ``eco_scan_chain_cut``

1.1 GHz grade review
--------------------

A review of the plan for the 1.1 GHz grade (``vdcm_decoder_1100``) found
the cases below, and the plan was changed as stated. The grade is a new
implementation of the release 1.1 sources with a 909 ps ``clk``, in the
slot of releases 1.0 and 1.1.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - Each view names the commit of the last change to its sources. The
       grade adds a hook to the shared flow settings, so the next build of
       1.0 and 1.1 would stamp a new commit into the LEF and both SDC files,
       and 3 of 6 rebuilt checks would fail at each released level, although
       their GDS, netlist and SPEF repeat.
     - serious
     - A released level's views keep the commit of its release's sources
       (``RELEASE_SOURCES_base`` and ``RELEASE_SOURCES_eco1`` in the
       Makefile). The stamp holds only while the level rebuilds its release:
       ``make handoff`` compares the GDS, netlist and SPEF with the SHA-256
       of the release 1.1 record (``runs/release_1_1.sha256``) and stops on
       any difference.
     - ``make signoff`` with ``rebuilt`` 6 of 6 at ``vdcm_decoder`` and
       ``vdcm_decoder_eco1`` (run record "Release 1.2")
   * - G2
     - The grade's frozen check read the routed 1.1 DEF, which a clean
       ``make signoff`` writes only after the 1.0 sign-off, so the check
       failed on a missing file or judged a stale one.
     - serious
     - The grade is frozen to the 1.0 ``final.def``, whose pins, pin order
       and outline the 1.1 ECO's own frozen check holds equal. The grade's
       flow runs beside 1.0 and 1.1, and its sign-off runs after both.
     - a clean-checkout ``make signoff`` with ``frozen`` passing at
       ``vdcm_decoder_1100`` (run record "Release 1.2")
   * - g1
     - The plan asked 1.0 and 1.1 to repeat the SHA-256 of their release
       records, but the 1.0 record's GDS and SPEF hashes carried dates.
     - minor
     - The release 1.1 record's table is the reference for both levels.
     - ``make handoff`` at both released levels
   * - g2
     - The limits set no bound on ``set_max_delay``, so a grade SDC that
       kept the 1000 ps crossing bounds would have passed.
     - minor
     - ``max_delay_ns = 0.909`` in the grade's limits. The grade's
       ``common_1100.sdc`` bounds every crossing and ``rst_n`` to 909 ps.
     - sign-off's ``exceptions`` check at ``vdcm_decoder_1100``
   * - g3
     - The project's port-budget check had the 1000 ps period and 400 ps
       scan budget fixed in it, so a grade arc up to 91 ps over its budget
       would pass.
     - minor
     - The check reads each clock's period and the scan budgets from the
       level's functional SDC and fails if it cannot.
     - sign-off fault ``grade_port_arc_over_period_budget``: an arc 150 ps
       slower fits 1000 ps and fails at 909 ps
   * - g4
     - The plan moved the pass-through columns nearer their pins, but they
       already sit by the edges, and the segment that loses the 91 ps is
       stage A to stage B.
     - minor
     - The columns stay. The plan's repeaters on the A-to-B channel were
       not needed, because that segment keeps 365.1 ps at 909 ps in the
       grade's trial layout.
     - run record "1.1 GHz grade: trial"
   * - g5
     - The frame-memory controller answers in ns, so a round trip of 80
       cycles at 1.0 GHz is 88 cycles at 909 ps, about 3% short of
       4.4 Gpixel/s. The bench's memory model answers in cycles.
     - minor
     - The integration notes give the round-trip bound in ns for each
       grade. The bound itself is now 69 cycles at 12 bpp in slices of
       360 x 20, not 80 (interface specification, section Frame-memory
       reads), so 69.0 ns at 1.0 GHz and 62.7 ns for the grade.
     - integration notes, section 1.1 GHz grade

Low-power level review
----------------------

A review of the plan for the low-power level (``vdcm_decoder_lp``) found
the cases below, and the plan was changed as stated. The level is a new
implementation of the release 1.1 sources at 1.0 GHz, in the slot of
release 1.1, with a power goal of 55.5 mW on the workload run.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - Synthesis ties the test enable of every clock gate that it infers
       low, and the scan swap connects only the flops' SE pins. In shift a
       gate in front of ``u_rate.fullness_q`` opens only when its functional
       enable is true (4.9% of workload cycles), so about 3,400 flops would
       hold instead of shifting.
     - serious
     - The scan swap stage moves the SE pin of every clock gate that is not
       on ``scan_en`` to it. The floorplan and scan check traces ``scan_en``
       through buffers and inverter pairs and fails on any clock gate or
       scan flop that it does not reach.
     - scan shift through every chain of the level's placed and final
       netlists; sign-off faults ``lp_clock_gate_test_enable_tied`` and
       ``lp_routed_clock_gate_test_enable_tied``
   * - L2
     - The first goal, 55.0 mW, needed 4.3 mW from the cells, and gating
       every enable flop gives 3.1 to 3.6 mW. 574 repair buffers drive the
       pass-through bus, which the bench loads with random data, and cell
       leakage is 0.15 mW, so neither could make up the rest.
     - serious
     - The goal is 55.5 mW. The clock tree is named as the next lever, and
       a trial prices each lever on the workload's activity before detailed
       routing.
     - sign-off's ``goals`` check at ``vdcm_decoder_lp``; run record
       "Low-power level: trial"
   * - L3
     - Gating by group size alone gates enables that are true in most
       cycles. ``level_width_q`` of ``u_luma``, ``u_co`` and ``u_cg`` loads in
       93% of cycles and launches the worst 1.0 path, so a gate there saves
       little and adds a clock stage to that path's launch.
     - serious
     - Only groups whose enable is true in under half the workload's cycles
       get a gate. The others, with their duty, are listed in
       ``tools/ungated_registers.txt``, which ``make LEVEL=lp gate-duty``
       measures and compares.
     - run record "Low-power level: trial" with the list of gated and
       ungated groups; sign-off's ``slack`` check
   * - l1
     - With all three Vt libraries read, synthesis picked SLVT gates
       (``ICGx3`` SLVT) for the inferred gates, where the clock path is LVT.
     - minor
     - The inferred gates use ``ICGx2_ASAP7_75t_L``, the cell of the RTL's
       ``clock_gate`` wrapper, with groups of 3 to 32 bits. The tree builder
       sizes gates among the LVT cells only.
     - the level's netlist (``ICG*`` cells all LVT); sign-off's Vt check
   * - l2
     - The plan called ``power_mw`` the power of the sustained decode, but
       sign-off averages the whole workload run, whose 10,737 cycles hold
       8,192 scanout beats and the reset, configuration and prefetch.
     - minor
     - The plan says so, and the run records give the power over the
       scanout beats beside the whole run's, both from the flow's own power
       report.
     - run records "Low-power level: trial" and "Low-power level: routed"

Release 1.4 review
------------------

A review of the release 1.4 mends, made from the interface specification
and the mended RTL by a reviewer who had no part in them, worked resets,
reads and re-encoder jobs cycle by cycle, with small benches of the fabric
registers and crossings that delay the request's crossing by 0.9 ns, inside
its one-period bound. It found the cases below, and the mends were changed
as stated. Fault 1 below is not a fault of the mend but of the hold-off
bound, which the specification now states as measured.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - A re-encoder job's slice now waits until the slice row before it has
       left on ``so_``. In the bench's rewrite run (1440 x 8, slice height
       2, 6 bpp) the hold-off grew from 952 to 1,045 cycles against the
       specification's W * H + 2 * R + 2 * P = 998.
     - serious
     - The bound left out the start latency L of the first slice row after
       a job, which the same section gives. It is now W * H + R + P + L
       (interface specification, section Re-encoder jobs), and the bench
       checks every hold-off against it.
     - the bench's ``reencoder`` and ``rewrite`` runs
   * - F2
     - ERRORS bit 0 set, a configuration write in flight, then ``hresetn``
       and ``rst_n`` close together. The acknowledge of the old request
       reached ``hclk`` after ``hresetn`` had cleared its synchronizer and
       ended the next request, which carried the clears of ``hresetn``,
       before ``clk`` had seen it. ERRORS then read 1 for good, at 16 of 77
       reset offsets. Release 1.1 hid this because ``rst_n`` cleared the
       sticky bits.
     - minor
     - The fabric side sends no request in the three ``hclk`` cycles after
       ``hresetn``, so a late acknowledge has drained before the next
       request rises.
     - the review's bench of the crossing with the delayed request, 0 of
       119 cases failing after the fix. The project's benches run with zero
       delay and do not reach this window.
   * - F3
     - A clear of ERRORS bit 0 taken by ``clk``, a new error in the next
       cycle, then ``rst_n`` before the acknowledge reached ``hclk``. After
       the reset the same request was seen again and its clear applied a
       second time, so the new error was lost.
     - minor
     - Each request carries a tag that differs from the one before, and the
       decode side, which keeps the tag of the last request that it
       cleared from through ``rst_n``, applies a request's clears once. The
       clears of ``hresetn`` are applied every time, because that tag is
       unknown after power-up.
     - the review's bench of the crossing with the delayed request, as F2
   * - F4
     - The status synchronizers have no reset now, so after power-up a read
       of STATUS in the first two ``hclk`` cycles after ``hresetn`` rises
       returns unknown bits in a four-state simulation (FRAME_COUNT did so
       in release 1.1 too).
     - minor
     - The specification states that after power-up STATUS and FRAME_COUNT
       are valid from the third ``hclk`` cycle after ``hresetn`` rises.
     - the reset-from-X bench, which reads them after six cycles
