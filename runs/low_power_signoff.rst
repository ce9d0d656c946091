Low-power level: first sign-off
===============================

``make LEVEL=lp THREADS=8 signoff-level SIGNOFF_FLAGS=--record`` ran at
commit c949486 on the build of the routed run's third layout (run record
"Low-power level: routed"). The project's own checks passed first: power
sources, SLVT share (3.86%), floorplan, pins and scan enable on the placed
and the routed database (``scan_en`` reaches the SE pins of 723 clock gates
and 33,589 scan flops), port budgets of the SS and FF Liberty models, the
balance of the final chains (spread 28, bound 96), reset from X on the RTL
and both netlists, and the scan shift on the stitched and the final
netlists. The sign-off then ended::

    PASS  frozen       3 of 3 items passed, 415 s
    PASS  slack        36 of 36 items passed, 790 s
    PASS  power        4 of 4 items passed, 1734 s
    PASS  ir           2 of 2 items passed, 2124 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       4 of 4 items passed, 19 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vdcm_decoder_lp: 31 passed; not applicable: antenna, levels, record

The whole target took 42.4 minutes of wall time on this machine, the
sign-off command about 41 of them.

=================================  ====================  ====================
figure                             release 1.1           low-power level
=================================  ====================  ====================
power on the workload              59.30 mW              54.85 mW
standard cells' share              26.71 mW              22.26 mW
clock network (sign-off's class)   7.47 mW               6.35 mW
leakage                            1.18 mW               1.18 mW
workload energy                    637.2 nJ              589.3 nJ
setup, func SS                     +46.7 ps              +47.1 ps
hold, func SS and FF               +20.8 and +4.8 ps     +17.2 and +5.0 ps
hold, shift FF                     +4.8 ps               +4.1 ps
port-register skew                 27.4 ps               33.5 ps
``clk`` mean insertion at SS       403.3 ps              417.9 ps
static IR drop, VDD and VSS        0.48% and 0.55%       0.67% and 0.56%
placed cells, cell area            93,736, 18,718 um2    90,968, 18,431 um2
wire length                        809.2 mm              801.9 mm
=================================  ====================  ====================

Sign-off's power is 0.05 mW under the flow's report of the same layout
(54.89 mW), as on release 1.1, where it was 0.04 mW under.

The seven fault entries that sign-off plants only at a release (bit-slice
site, pin on the placed and the routed database, scan chain cut, response
flop, and the two scan-enable ones) were first run by hand, with their
damage scripts, on copies of what they damage, and each check failed as it
must: ``registers off their sites``, ``so_valid is on the west edge``
(placed and routed), ``scan_out[8] is known after 1725 edges``,
``ahb_hresp is x at hclk edge 2``, and ``clock gate clockgate$_1 takes SE
from fault_test_enable_low, not scan_en`` (placed and routed).

Release bars
------------

``make LEVEL=lp THREADS=8 signoff-level SIGNOFF_FLAGS=--release`` then ran
on the same build at commit 727c190, which changed only records and the
level's patience comment. It took 55.6 minutes and ended::

    PASS  slack        36 of 36 items passed, 1081 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       11 of 11 items passed, 40 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS vdcm_decoder_lp: 32 passed; not applicable: antenna, levels

Every figure equalled the first run's, and all eleven planted faults,
both scan-enable ones among them, failed their checks. This is the level
alone. Release 1.3 is the four-level ``make signoff`` with ``--release``
from a clean clone, which is still to come.
