Release 1.3
===========

Release 1.3 adds the low-power level ``vdcm_decoder_lp`` beside releases
1.0, 1.1 and the 1.1 GHz grade of release 1.2. This run rebuilt all four
levels from a clean clone of commit 81b1137, placed beside the locked limits
so that the lock check compared them, with an empty home folder and without
``PYTHON_EXE`` in the environment, and ran the project's own checks and the
whole sign-off of each level with the release bars::

    make signoff THREADS=8 SIGNOFF_FLAGS=--release

The grade's flow and then the low-power flow ran on 6 threads beside the
1.0 flow and sign-off. The four sign-offs ran one at a time: 1.0, then 1.1
on the ECO of the 1.0 layout, then the grade and the low-power level, whose
frozen checks read the 1.0 layout.

Verdicts
--------

The run took 238.1 minutes of wall time (13:03 to 17:01). Memory in use on
the machine, sampled every 30 s, peaked at 42.5 GB, and the largest single
process reached 24.5 GB (its maximum resident set). The 1.0 sign-off ended after 80.9 minutes from the start,
synthesis and layout included (65.7 minutes of it the sign-off command),
1.1's after another 60.9 (49.4), the grade's after another 46.8
(46.1) and the low-power level's after another 49.4 (49.0). The
grade's flow, from synthesis to its views and feed points, took 940 s of
wall time with a peak of 5.9 GB, and the low-power flow after it 1,449 s
with a peak of 5.7 GB::

    SIGNOFF PASS vdcm_decoder: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS vdcm_decoder_eco1: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS vdcm_decoder_1100: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS vdcm_decoder_lp: 32 passed; not applicable: antenna, levels

======================  ==================  ==================  =====================  ======================
item                    1.0                 1.1                 1.1 GHz grade          low-power level
======================  ==================  ==================  =====================  ======================
own checks              all passed          all passed          all passed             all passed
record                  17 of 17 compared   17 of 17 compared   17 of 17 compared      18 of 18 compared
rebuilt views           6 of 6              6 of 6              6 of 6                 6 of 6 (``handoff_lp/``)
faults                  8 of 8 caught       8 of 8 caught       9 of 9 caught          11 of 11 caught
frozen                  not applicable      6 of 6 against 1.0  3 of 3 against 1.0     3 of 3 against 1.0
goals                   2 of 2              6 of 6              2 of 2                 3 of 3
audit of func at SS     29 min 40 s         24 min 44 s         24 min 5 s             22 min 32 s
audit of shift at SS    40 min 10 s         32 min 14 s         30 min 2 s             29 min 34 s
======================  ==================  ==================  =====================  ======================

The audits of 1.0 and 1.1 took 4 to 9 minutes longer than in the release
1.2 run, with the same sign-off version (1.6d). The side flows ran beside
the 1.0 sign-off only until 13:43, so they explain at most part of it; the
rest was not traced. The longest audit, 40 min 10 s, is under a quarter of
the 180 minutes that ``patience = 3`` allows.

Memory peaked while the 1.0 sign-off's first checks, the grade's flow and
the low-power flow ran together (13:28 to 13:32), at 42.5 GB of the
machine's 47 GB; from 13:33 on it stayed under 34 GB. On a machine with
less memory the side flows may have to wait for the 1.0 sign-off, which
``make signoff`` does not offer; that was not tried.

Figures
-------

==============================  ====================  ====================  ====================  ====================
item                            1.0                   1.1                   1.1 GHz grade         low-power level
==============================  ====================  ====================  ====================  ====================
``clk`` period                  1.000 ns              1.000 ns              0.909 ns              1.000 ns
throughput on the workload      4.0000 Gpixel/s       4.0000 Gpixel/s       4.4004 Gpixel/s       4.0000 Gpixel/s
setup, worst func SS            +46.7 ps              +46.7 ps              +30.4 ps              +47.1 ps
setup, worst shift SS           +811.5 ps             +811.5 ps             +710.5 ps             +829.7 ps
hold, worst                     +4.8 ps FF            +4.8 ps FF            +6.1 ps FF            +4.1 ps FF
hold at SS                      +20.8 ps              +20.8 ps              +20.9 ps              +17.2 ps
``clk`` insertion, mean SS      403.4 ps              403.3 ps              430.7 ps              417.9 ps
clock skew at SS                39.6 ps               39.6 ps               39.5 ps               51.5 ps
port registers from the mean    27.4 ps               27.4 ps               29.2 ps               33.5 ps
IR drop, worse rail             0.56% (3.9 mV)        0.55% (3.9 mV)        0.61% (4.3 mV)        0.67% (4.7 mV)
power on the workload           59.311 mW             59.296 mW             64.819 mW             54.846 mW
standard cells' share           --                    --                    --                    22.263 mW
workload energy                 636.8 nJ              637.2 nJ              636.9 nJ              589.3 nJ
placed cells                    93,709, 18,715 um2    93,736, 18,718 um2    93,416, 18,734 um2    90,968, 18,431 um2
wire                            809.0 mm              809.2 mm              806.0 mm              801.9 mm
coverage, lines and branches    98.8%, 98.7%          98.8%, 98.7%          98.8%, 98.7%          98.8%, 98.7%
mutants, all and control        30 of 30, 18 of 20    30 of 30, 18 of 20    30 of 30, 18 of 20    30 of 30, 18 of 20
==============================  ====================  ====================  ====================  ====================

Every figure of 1.0, 1.1 and the grade in sign-off's report equals that of
the release 1.2 run, and every figure of the low-power level that of its
first sign-off on the development build (run record "Low-power level:
first sign-off"), except the wall time of the RTL simulation.
Power, IR drop and the paths through the SRAM macros are estimates, because
the macros have typical-only views.

Power
-----

Power on the workload run at 1.0 GHz, from sign-off's power check at TT
(``power/instances.tsv`` of each level's sign-off folder, split by
``scripts/power_split.py``), with the macros' estimates of the
specification added to their Liberty power, against release 1.1 in this
run:

==================================  ==============  ==============
part                                1.1 (mW)        low-power (mW)
==================================  ==============  ==============
registers                           13.82           10.57
clock trees and clock gates         7.47            6.35
other logic                         5.42            5.35
line buffers (4), Liberty           4.42            4.42
input buffers (4), Liberty          2.16            2.16
macro estimates                     26.00           26.00
total                               59.30           54.85
leakage, included above             1.18            1.18
==================================  ==============  ==============

The clock gates of the enable flops take 3.25 mW off the registers. The
clock trees and gates together draw 1.12 mW less, with the 723 gates'
own 0.54 mW included, from the gates at the centre of their registers
and the 60 ps leaf slew aim. Other logic drew 0.08 mW less, and the
macros the same.

Build products
--------------

The GDS, the final netlist and the SPEF stay out of the repository. At 1.0,
1.1 and the grade ``make handoff`` compared them with
``runs/release_1_2.sha256``, and all nine repeated. The low-power level's
three equal those of the development build that its first sign-off read.
``runs/release_1_3.sha256`` lists all twelve, and ``make handoff`` now
compares the released levels with it.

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
low-power ``vdcm_decoder.gds``  9f537e6291d6e66027bff45fb3dfc35e121c12f00f3b1d3f8520c0e72091c608
low-power ``vdcm_decoder.v``    12246754233b5a1ce82976ea025276b93ea2c310eaae13134d940868cf58aa29
low-power ``vdcm_decoder.spef`` da8ebfb94db070b45d6b2658e9ba59dd54dc09dde04336bd561acfe0fe92f61b
==============================  ==================================================================

The views of 1.0, 1.1 and the grade kept their release stamps (a3c1eb4,
a545d4c and 68a3c36), so ``handoff/``, ``handoff_1_1/`` and
``handoff_1100/`` did not change. The low-power level's views carry commit
f96a1c2, the last change to its sources, which the Makefile now holds as
its release stamp.

The low-power level's layout picture is ``runs/low_power_routed.png``,
drawn from the development build whose GDS this run repeated.

CI
--

``.ci/run`` from a clean clone of commit 0919168, which adds this record
to the released sources, with an empty home folder, passed in 11.2
minutes. Its low-power part (lock and design checks, gated synthesis and
flow through global placement, equivalence, early sign-off, floorplan and
scan check, scan shift) ran beside the other levels' parts.

Not checked
-----------

* The run was made on the development machine only. Release 1.2's
  clean-clone rerun on a slower machine took about twice as long a
  sign-off; the level's ``patience = 3`` allows 180 minutes an audit.
* Mutants 101 and 105 survive at every level, as in releases 1.0 to 1.2.
  The bench does not catch an erroring write that raises the configuration
  request with unchanged values. The bench is that of release 1.1 and was
  not changed for the level.
* Power recovery after the last timing repair is not in the level's flow:
  in the flow it changed no cell where it was called, and the setting it
  left cost 1,127 hold cells at global route (run record "Low-power level:
  routed").
* From power-up in four states, release 1.1's RTL and netlists, and so the
  level's, leave ``ahb_hresp`` unknown for one more ``hclk`` cycle after a
  single ``hresetn`` cycle, as the interface specification states. The
  two-state runs that sign-off makes pass.
