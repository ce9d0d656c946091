Mutants and coverage
====================

The first mutants run (``signoff run --only lock,design,bench,mutants``,
RTL commit 7c3af48, bench of commit c1cf7a9) passed both bars but left seven
survivors::

    PASS  mutants      2 of 2 items passed, 515 s
    all      90 % (at least 85), 27 of 30 caught
    control  80 % (at least 70), 16 of 20 caught

Each survivor was traced to a part of the design that no test reached, and
the bench and the cases were extended (commits 08413e4, b45011a and the
rows case). The
survivors were then rerun from sign-off's own repeat commands with the new
bench:

=======  ==========================================================  ==================================
mutant   change                                                      now
=======  ==========================================================  ==================================
13       ``words_left_q[12]`` of the demux stuck at 0                caught by the large case (4,608
                                                                     mux words a slice)
95       a component parser's stall stuck in the luma overflow       caught by err_width_luma
15       header underflow lost on reset                              caught by err_header, decoded on
                                                                     every decoder
99       the Co parser of decoder 3 does not stop at its first       survives: ten probe streams with Co
         error                                                       errors in every position left every
                                                                     port trace unchanged
105      the reset of ``u_job_control.output_job_valid`` lost        survives: resets swept 0 to 300
                                                                     cycles after frame ends, job
                                                                     acceptances and row boundaries left
                                                                     every port trace unchanged
9        one bit of a fetch lane's outstanding count inverted in     survives: it only slows lane 1, and
         its room test                                               breaks no bound at the ports
102      the dequantizer loads its QP lane copy every cycle          survives: the record never changes
                                                                     during a block, so no port shows it
=======  ==========================================================  ==================================

Coverage of the same bench (``--only coverage``) is 98.2% of lines (1,225
of 1,248) and 97.8% of branches (576 of 589), against bars of 90%. What
is not reached: a re-encoder job inserted between two slice rows of a frame
(``u_job_control``), the saturation of the rate-buffer fullness
(``rate_control``), and the residual and sample clips of
``reconstruction``. The first of these is the same gap that left the
hold-off bound unchecked. The rows case (six slice rows) now runs jobs
between slice rows, and the hold-off check runs three times a run.

For 99 and 105 the probes compared cycle-by-cycle traces of every output
port with and without the mutant. We believe that the slice's own stop after
an error block, and the output stage's handshake during the 8-cycle reset,
hide them, but that was not shown. They stay listed as weaknesses of the
bench.

Not run here: a whole mutants run and coverage after the bench changes. CI
runs both on every landing.

After the review cases
----------------------

The RTL of d1ed61e and its bench (record "Review cases") changed the
sample that sign-off draws. The whole sign-off of that RTL (record
"Signed-off layout") caught 29 of 30 mutants and 16 of 20 control
mutants, and left five survivors::

    survivor 9 (all): rtl/fetch_unit.v:92: u_fetch_unit.decoder_lane[1].outstanding_q[1] inverted ...
    survivor 99 (control): rtl/substream_parser.v:220: 'overflow_now || underflow_now' stuck at 0 ...
    survivor 101 (control): rtl/dequantizer.v:19: ... u_dequantizer.load stuck at 1 ...
    survivor 103 (control): rtl/job_control.v:341: '~planned_full' stuck at 1 in 'row_boundary & reencode_pending_q & geometry_ready & address_ready & ~planned_full' ...
    survivor 105 (control): rtl/job_control.v:479: ... stuck at 1 in 'if (!rst_n) begin', in the logic of u_job_control.output_job_valid

9, 99 and 105 are the survivors above, and 101 is the former 102 (the
dequantizer's QP lane load) under a new number. 103 was new: a re-encoder
job could start into a full queue of planned rows, which needs many rows
committed ahead of held-back decoders. The rows_small case (32 slice rows
of two-block slices at 12 bpp) and a step at the end of the reencoder run,
which holds ``so_ready`` low for 200 to 400 cycles and offers a request
during the stall, now catch it::

    ERROR 49643.500 ns: re_px_data job (31, 1) beat 0: 8080802e80d2cb8035808080, expected 808080808080808080808080 (frame beat 996)

With that bench, ``signoff run --only design,bench,coverage,mutants``
caught 29 of 30 and 17 of 20, with coverage unchanged at 98.6% of lines and
98.5% of branches.

105 keeps its value through ``rst_n`` only until the output stage takes
the job, and the output stage's queue is ready from the second cycle of
the decode-domain reset. A legal reset lasts at least 8 cycles at the pin
and at least 2 inside, so the mutant matches the design at the ports. Only
a 1-cycle internal reset, which the synchronizer cannot pass, would show
it. This rests on reading the RTL and on runs with resets during long
``so_ready`` stalls, in which ``output_job_valid`` was never seen high at
the reset.

Release candidate
-----------------

With the bench of commit 6fb94a5 the mutants check
(``signoff run --only lock,design,bench,mutants``) caught 30 of 30 mutants
and 18 of 20 control mutants::

    all      100 % (at least 85), 30 of 30 caught
    control   90 % (at least 70), 18 of 20 caught
    survivor 101 (control): rtl/dequantizer.v:19: slice[3].u_slice_decoder.u_datapath.u_dequantizer.load stuck at 1 ...
    survivor 105 (control): rtl/job_control.v:479: ... stuck at 1 in 'if (!rst_n) begin', in the logic of u_job_control.output_job_valid

Each earlier survivor was applied by hand to a copy of the RTL and run
through the sign-off bench:

=======  ====================================================  ===========================================
mutant   test                                                  result with the mutant
=======  ====================================================  ===========================================
9        every run counts each decoder's beats from its        ``fm request 240+4 leaves decoder 1 with
         request's acceptance to its return on ``fm_rsp_``,    10 beats outstanding, at most 8``
         and fails above 8 (gapless memory in the rewrite      (rewrite run)
         run)
99       case ``err_co`` in the errors run: seven slices end   ``err_co sticky bits: register 008 reads
         in a Co underflow that a parser going on past it      00000006, expected 00000004``
         would also flag as an overflow; the generator
         checks each slice for that
101      none found                                            survives
105      none found                                            survives
=======  ====================================================  ===========================================

101 and 105 stay as weaknesses of the bench, because no legal stimulus
shows them at the ports:

* 101 loads the dequantizer's QP and mode lane copies every cycle. Their
  source, the decoder's record register, is written only at the end of a
  block, no earlier than about slot 14, while the copies are read in slots
  0 to 11, so every load takes the same value. A probe in a copy of the
  datapath over all 11 runs found the record unchanged in every such cycle,
  and the mutant passed the bench.
* 105 drops the reset of ``output_job_valid``. From the second cycle of the
  internal reset the output stage's queue is empty, so the flag clears
  itself, and a legal ``rst_n`` pulse of 8 cycles gives more than two such
  cycles. 53 scratch resets during jobs (beats 0 to 250, ``re_px_ready``
  high and low, a request in the first cycle after each reset) and the 102
  resets of the reset run never ended a reset with the flag set, and the
  mutant passed them all. That test was not kept, as it checks nothing the
  bench does not.

The two unchecked behaviours of the signed-off bench now have checks, each
seen to fail on a broken copy of the RTL: a job accepted between frames
(three frame boundaries with new geometry, bits per pixel and base, a job
in each gap; a copy that mixed the two configurations gave 41 errors), and
``STATUS.busy`` while a rewrite is pending (a copy that left the rewrite
out of busy read 0 in 95 of 253 reads). The bench's runs take 16.3 s of
simulation against the 40 s budget. Coverage was not run with this bench
here; the release run measures it.
