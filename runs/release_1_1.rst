Release 1.1
===========

This run rebuilt both levels from a clean clone of commit 07c993e, placed
beside the locked limits so that the lock check compared them, with an
empty home folder, and ran the project's own checks and the whole sign-off
of each level with the release bars::

    make signoff THREADS=8 SIGNOFF_FLAGS=--release

Release 1.0 was rebuilt from the RTL to the filled GDS and signed off
first. Release 1.1 then came from the patched copy and the ECO on that 1.0
layout, and was signed off in turn. It was the first run with
``patience = 3`` (run record "Timing audit time-out").

Verdicts
--------

From the start of synthesis, 1.0 took 65.3 minutes and the ECO level 62.4,
127.7 minutes in all (16:37 to 18:45)::

    SIGNOFF PASS vdcm_decoder: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS vdcm_decoder_eco1: 32 passed; not applicable: antenna, levels

======================  =========================  ================================
item                    ``vdcm_decoder`` (1.0)     ``vdcm_decoder_eco1`` (1.1)
======================  =========================  ================================
own checks              all passed                 all passed
record                  17 of 17 compared          17 of 17 compared
rebuilt views           6 of 6 (``handoff/``)      6 of 6 (``handoff_1_1/``)
faults                  8 of 8 caught              8 of 8 caught
frozen                  not applicable             6 of 6 against the 1.0 layout
goals                   2 of 2                     6 of 6
audit of func at SS     24 min 18 s                22 min 50 s
audit of shift at SS    32 min 20 s                34 min 33 s
======================  =========================  ================================

Figures
-------

==============================  ============================  ============================
item                            1.0                           1.1
==============================  ============================  ============================
setup, worst                    +46.7 ps func SS              +46.7 ps func SS
hold, worst                     +4.8 ps FF, +20.8 ps SS       +4.8 ps FF, +20.8 ps SS
clock skew at SS                39.6 ps                       39.6 ps
port registers from the mean    27.4 ps                       27.4 ps
IR drop                         0.56% (3.9 mV)                0.55% (3.9 mV)
power                           59.311 mW                     59.296 mW
placed cells                    93,709, 18,715 um2            93,736, 18,718 um2
wire                            809.0 mm, 1,097,339 vias      809.2 mm, 1,097,630 vias
coverage                        98.8% lines, 98.7% branches   98.8% lines, 98.7% branches
mutants                         30 of 30, control 18 of 20    30 of 30, control 18 of 20
ECO size                        --                            29 cells added, 2 removed,
                                                              none moved or resized,
                                                              49 nets rerouted
==============================  ============================  ============================

Power, IR drop and the paths through the SRAM macros are estimates,
because the macros have typical-only views.

Build products
--------------

The GDS, the final netlist and the SPEF stay out of the repository. The
GDS is written with zero time stamps and the SPEF with a fixed date, so a
rebuild repeats them. A second build of the same sources, in the
development build folder, gave the same SHA-256 for all six files.

==========================  ==================================================================
file                        SHA-256
==========================  ==================================================================
1.0 ``vdcm_decoder.gds``    cdf2b05d42cd33e279063c925c90f0237b198a0fccb7b21b6c579436f99629cc
1.0 ``vdcm_decoder.v``      2b678d3dddfbe5b2c80a8d639113d7fe5d14e3ab64d344b77d381c7686ac91f3
1.0 ``vdcm_decoder.spef``   cedd43e0fb383025e8502108ea2179aa9dcfe7e8c8d22503e2d0327f247b418c
1.1 ``vdcm_decoder.gds``    e74be6a0e50e9409f2c8de9c4f8d6c284827136fe26192e3251bafc25617a9fb
1.1 ``vdcm_decoder.v``      977c81e90fae6bec847d89441526b03bff52a80e99d62ed67750d39abe8fd66a
1.1 ``vdcm_decoder.spef``   063a4ea323d80a26beb88182dcf4631d5e041bf787bb94e5b6a930c407554b8f
==========================  ==================================================================

The 1.0 netlist is the one of the release 1.0 record (2b678d3d...). Its
GDS and SPEF hashes differ from that record's, because the 1.0 build wrote
its dates into both.

Not checked
-----------

* The run was made on the development machine only. The slower machine of
  the audit time-out record was not available.
* Mutants 101 and 105 survive at both levels, as in release 1.0. The 1.1
  bench does not catch an erroring write that raises the configuration
  request with unchanged values, because nothing at the ports differs
  beyond timing inside the crossing's bound.
