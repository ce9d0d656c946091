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
