Release 1.2
===========

Release 1.2 adds the 1.1 GHz grade ``vdcm_decoder_1100`` beside releases
1.0 and 1.1. This run rebuilt all three levels from a clean clone of commit
84663c4, placed beside the locked limits so that the lock check compared
them, with an empty home folder, and ran the project's own checks and the
whole sign-off of each level with the release bars::

    make signoff THREADS=8 SIGNOFF_FLAGS=--release

The grade's flow ran on 6 threads beside the 1.0 flow and sign-off. The
three sign-offs ran one at a time: 1.0, then 1.1 on the ECO of the 1.0
layout, then the grade, whose frozen check reads the 1.0 layout.

Verdicts
--------

The run took 166.3 minutes (23:24 to 02:10). The 1.0 sign-off ended after
61.8 minutes, 1.1's after another 51.8 and the grade's after another
52.5. The grade's flow, from synthesis to its views and feed points, took
728 s of wall time with a peak of 5.9 GB::

    SIGNOFF PASS vdcm_decoder: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS vdcm_decoder_eco1: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS vdcm_decoder_1100: 32 passed; not applicable: antenna, levels

======================  ====================  ====================  ==========================
item                    1.0                   1.1                   1.1 GHz grade
======================  ====================  ====================  ==========================
own checks              all passed            all passed            all passed
record                  17 of 17 compared     17 of 17 compared     17 of 17 compared
rebuilt views           6 of 6                6 of 6                6 of 6 (``handoff_1100/``)
faults                  8 of 8 caught         8 of 8 caught         9 of 9 caught
frozen                  not applicable        6 of 6 against 1.0    3 of 3 against 1.0
goals                   2 of 2                6 of 6                2 of 2
audit of func at SS     23 min 12 s           20 min 39 s           29 min 24 s
audit of shift at SS    31 min 30 s           25 min 25 s           34 min 59 s
======================  ====================  ====================  ==========================

Figures
-------

==============================  ====================  ====================  ====================
item                            1.0                   1.1                   1.1 GHz grade
==============================  ====================  ====================  ====================
``clk`` period                  1.000 ns              1.000 ns              0.909 ns
throughput on the workload      4.0000 Gpixel/s       4.0000 Gpixel/s       4.4004 Gpixel/s
setup, worst func SS            +46.7 ps              +46.7 ps              +30.4 ps
setup, worst shift SS           +811.5 ps             +811.5 ps             +710.5 ps
hold, worst                     +4.8 ps FF            +4.8 ps FF            +6.1 ps FF
hold at SS                      +20.8 ps              +20.8 ps              +20.9 ps
``clk`` insertion, mean SS      403.4 ps              403.3 ps              430.7 ps
clock skew at SS                39.6 ps               39.6 ps               39.5 ps
port registers from the mean    27.4 ps               27.4 ps               29.2 ps
IR drop, worse rail             0.56% (3.9 mV)        0.55% (3.9 mV)        0.61% (4.3 mV)
power on the workload           59.311 mW             59.296 mW             64.819 mW
placed cells                    93,709, 18,715 um2    93,736, 18,718 um2    93,416, 18,734 um2
wire                            809.0 mm              809.2 mm              806.0 mm
coverage, lines and branches    98.8%, 98.7%          98.8%, 98.7%          98.8%, 98.7%
mutants, all and control        30 of 30, 18 of 20    30 of 30, 18 of 20    30 of 30, 18 of 20
==============================  ====================  ====================  ====================

The grade's SLVT share is 4.58% of the standard cells. Its worst port margin
in the SS Liberty model, judged at 909 ps, is ``fm_rsp_valid`` with 84.7 ps.
Power, IR drop and the paths through the SRAM macros are estimates, because
the macros have typical-only views.

Power
-----

Power on the workload run, from sign-off's power check at TT, with the
macros' estimates of the specification added to their Liberty power. The
grade runs the same workload at 909 ps, so it does the same work in 9,825
instead of 10,745 ns, for the same energy (637 nJ).

==================================  ============  ================
part                                1.1 (mW)      grade (mW)
==================================  ============  ================
registers                           13.82         15.19
clock trees and clock gates         7.47          7.97
other logic                         5.42          5.96
line buffers (4), Liberty           4.42          4.79
input buffers (4), Liberty          2.16          2.31
macro estimates                     26.00         28.60
total                               59.30         64.82
leakage, included above             1.18          1.19
==================================  ============  ================

Build products
--------------

The GDS, the final netlist and the SPEF stay out of the repository. At 1.0
and 1.1 ``make handoff`` compared them with ``runs/release_1_1.sha256``,
and all six repeated. The grade's three equal those of the development
build of the trial.

==============================  ==================================================================
file                            SHA-256
==============================  ==================================================================
1.0 ``vdcm_decoder.gds``        cdf2b05d42cd33e279063c925c90f0237b198a0fccb7b21b6c579436f99629cc
1.0 ``vdcm_decoder.v``          2b678d3dddfbe5b2c80a8d639113d7fe5d14e3ab64d344b77d381c7686ac91f3
1.0 ``vdcm_decoder.spef``       cedd43e0fb383025e8502108ea2179aa9dcfe7e8c8d22503e2d0327f247b418c
1.1 ``vdcm_decoder.gds``        e74be6a0e50e9409f2c8de9c4f8d6c284827136fe26192e3251bafc25617a9fb
1.1 ``vdcm_decoder.v``          977c81e90fae6bec847d89441526b03bff52a80e99d62ed67750d39abe8fd66a
1.1 ``vdcm_decoder.spef``       063a4ea323d80a26beb88182dcf4631d5e041bf787bb94e5b6a930c407554b8f
grade ``vdcm_decoder.gds``      26237a575790476bf15d811cf2c7de047b3dc90e6e0b5311ddba09cabe44a340
grade ``vdcm_decoder.v``        a30be90547a2d93f8a447f5268ab0929f7a2926db8e9ae956b97ad72c5d55212
grade ``vdcm_decoder.spef``     c2f09c4208b275b1a060f40973a96831c49bd7e18ce65c27b7ec2bd79879e049
==============================  ==================================================================

The views of 1.0 and 1.1 kept their release stamps (a3c1eb4 and a545d4c),
so ``handoff/`` and ``handoff_1_1/`` did not change, although the shared
flow settings gained the grade's hook and the net-pins procedure moved into
the shared procedures. The grade's views carry commit 68a3c36.

CI
--

``.ci/run`` from a clean clone of commit aadc327, with an empty home
folder, passed in 9.6 minutes. Its grade part (bench at 909 ps, synthesis
and flow through global placement, equivalence, early sign-off, floorplan
and scan check) ran beside the 1.0 part.

Not checked
-----------

* The run was made on the development machine only.
* Mutants 101 and 105 survive at every level, as in releases 1.0 and 1.1.
  The bench does not catch an erroring write that raises the configuration
  request with unchanged values, because nothing at the ports differs
  beyond timing inside the crossing's bound. The bench is that of release
  1.1 and was not changed for the grade.
* The frame-memory round trip is bounded in ns only in the integration
  notes (72.7 ns at 1.1 GHz). The bench's memory model answers in cycles.
