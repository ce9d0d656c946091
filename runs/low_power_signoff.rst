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

Not run in sign-off: the seven fault entries that it plants only at a
release (bit-slice site, pin on the placed and the routed database, scan
chain cut, response flop, and the two scan-enable ones). Each was run by
hand, with its damage script, on a copy of what it damages, and each check
failed as it must: ``registers off their sites``, ``so_valid is on the west
edge`` (placed and routed), ``scan_out[8] is known after 1725 edges``,
``ahb_hresp is x at hclk edge 2``, and ``clock gate clockgate$_1 takes SE
from fault_test_enable_low, not scan_en`` (placed and routed). The release
run of release 1.3 is still to come.
