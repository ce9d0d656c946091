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
