Review cases
============

A second review of the plan gave four cases (``doc/design_review.rst``,
S1 to S4). We wrote a directed test for each from the specification, ran
the bench on the design as it stood (RTL commit 7c3af48, kept as a copy
under ``build/``), changed the RTL where a test failed, and ran again.
Each bench run below is ``+test=NAME`` of ``tb/vdcm_decoder_tb.sv`` built
with the simulator, seeds 1 to 3.

Bench before and after
----------------------

==============  =============================  ==========================
run             RTL 7c3af48                    RTL d1ed61e
==============  =============================  ==========================
reencoder       fails every seed               passes seeds 1 to 8
reset_decode    fails every seed               passes seeds 1 to 8
reset_fabric    fails every seed               passes seeds 1 to 8
errors          fails every seed               passes seeds 1 to 3
rewrite (new)   fails every seed               passes seeds 1 to 8
the other six   pass                           pass seeds 1 to 3
==============  =============================  ==========================

The eleven runs take 14 to 17 s together. Lines from the old design's
logs, seed 1 (``rewrite`` and ``reset_fabric``)::

    ERROR 11341.500 ns: re_req_ready 1 while the rewrite of slice (2, 0) is pending (0 of 17 words written, 1 cycles after its job's last beat)
    ERROR 11627.500 ns: so_data frame 2 beat 1440: 402ab4402ab4402ab4402ab4, expected 412ab5412ab5412ab5412ab5 (slice 8, version 1)
    ERROR 11525.500 ns: fm_req_addr 5070 (4 beats) outside the frame, words 768 to 2047

The second line is the slice decoded from old words where the rewritten
ones were due. The last is ``reset_fabric``: a job taken after ``hresetn`` in
mid-frame computed its address from the reset registers. The bursts step
of S1 passed on both designs. To see that it can fail, we ran it once on
a copy of the RTL with the fetch unit's outstanding limit raised from 8 to
12 beats: every beat of every job came out wrong and ``ERRORS`` read 3,
while ``fm_rsp_ready`` stayed high.

What the first fixes missed
---------------------------

The first change held only the scanout fetch of the rewritten slice.
Three faults showed in the new runs, each found from the bench's messages
and a probe of the decoders' slot and fill signals in a scratch copy of
the bench.

* The row restarted 150 to 270 cycles later than the ``2R + 2P`` that the
  specification then gave, and stalled inside the row. A held slice
  started later than its neighbours, and a start from empty input buffers
  waits until every buffer is full, which takes up to eight round trips
  at 8 outstanding beats a decoder. We now hold the whole row, start it
  like a frame, and the specification gives the start latency
  ``L = 8 (R + 24) + P``, which also replaces the old frame-gap wording of
  one round trip plus the decoder latency. The bench checks frame gaps
  against ``L + 16``; its least margin was 86 cycles.
* When the rewrite passed within the last block column of the row before,
  that row stalled on ``so_`` for up to 31 cycles. A decoder that is given
  its next slice during its last block slot fetches the slice's first
  words in that slot, and the held row's data was not there yet. The held
  row now goes to the decoders only after the row before has left.
* Registers written while ``rst_n`` was low were lost in part: the fabric
  side had sent a set during the reset, with only the first write in it,
  and the decode side took it as soon as it left reset. The decode side
  now acknowledges a request that was already high when its synchronizer
  refilled, without taking its data, and shows ``STATUS[1]`` until a fresh
  set arrives. This step failed on the old design too.

Not checked
-----------

The configuration of a job accepted between a frame's last beat and the
next ``so_frame_start`` is not checked, because the specification lets it
belong to either frame. ``STATUS.busy`` during a pending rewrite is
specified but not checked by the bench.
