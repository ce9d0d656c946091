Timing audit time-out
=====================

A second run of the release 1.0 sign-off, from a clean clone of commit
b4a4c70 placed beside the locked limits, with an empty home folder and on
another machine, ended in SIGNOFF FAIL after 119 minutes::

    make signoff THREADS=8 SIGNOFF_FLAGS=--release

Sign-off's timing audit of the shift mode at SS (one OpenROAD session, one
thread) had not finished when its 60-minute time-out came, so the four
checks that read the audit (``clocks``, ``sdc``, ``constrained`` and
``exceptions``) failed as errors. The ``record`` check then failed on the
four figures that only the audit measures: ``excepted_endpoints``,
``exceptions``, ``max_delays_ns`` and ``timed_endpoints``. The audit of the
functional mode at SS took 51 minutes in the same run. Every figure that was
measured equalled the release record (setup +46.7 ps, hold +4.8 ps,
59.311 mW, 18,715 um2, 809.0 mm), and the other 26 checks passed. The block
did not change. The verdict depended on the machine's load.

Audit times
-----------

The audit runs once a mode, at SS only. The times are those of the logs of
the signed-off release run (``build/signoff/vdcm_decoder/timing``) on the
machine of record, and of the failed run.

=========  ==========================  =====================
mode       release run, this machine   failed run
=========  ==========================  =====================
func       25 min 22 s                 51 min
shift      34 min 3 s                  over 60 min (stopped)
=========  ==========================  =====================

The other machine took twice as long on the functional audit, which puts
its shift audit near 68 minutes.

Fix
---

Both configurations now set ``patience = 3``, which sign-off's manual gives
for a large design. Every tool's time-out is then three times its default,
180 minutes for an audit: 2.6 times the shift audit expected on the slower
machine and 5.3 times the one measured here. Nothing else changed. The
release 1.1 run (`Release 1.1 <release_1_1.rst>`_) was the first with the
setting. Its audits took 24 and 32 minutes at 1.0 and 23 and 35 minutes at
1.1, far inside the new time-out.

Not checked: we had no access to the slower machine, so the fix was not
tried there.
