Low-power level: routed
=======================

Three routed runs of ``vdcm_decoder_lp`` decided its clock tree and
recovery. All had the three-bit gating of the trial (259 gates over 3,155
bits) and gates at the centre of their registers. Power is the flow's report at TT on a
simulation of each final netlist under ``+test=workload``
(``make LEVEL=lp power-report``), macro estimates included.

First run: leaves of 30 sinks within 100 um
-------------------------------------------

The cluster settings that the trial chose on the four-bit netlist did not
carry over. On the three-bit netlist the builder made 4,340 clock buffers,
3,661 of them leaves, and the routed ``clk`` skew at SS was 57.3 ps::

    [INFO LPN-0154] Where the rows have room, leaves of the tree aim at a slew
    of 37.5 ps at the registers ... and drive 30 pin(s) at most
    [INFO CTS-0018]     Created 4340 clock buffers.
    [INFO CTS-0901]  Latency 471.5 - 498.6 ps, skew 27.1 ps, largest slew at a register 37.8 ps

With a cluster size given, the builder sizes each leaf for a 37.5 ps slew
at the registers and splits clusters until they meet it. In the trial the
same settings had left 45 ps at the registers, so the leaves there were
larger. The routed level gave 55.372 mW, 22.781 mW in the cells, with
6.615 mW in the tree and gates: inside the goal by 0.13 mW, too little for
the spread between our report and sign-off's.

Tree settings chosen again
--------------------------

We rebuilt the tree three ways on the three-bit placed database and priced
each with the activity of that run's clock-tree netlist:

=====================================  =======  ======  ===============  =========  =============
variant                                buffers  leaves  latency (ps)     skew (ps)  tree and gates
                                                                                    (mW)
=====================================  =======  ======  ===============  =========  =============
gates at their sinks                   2,682    2,452   423.1 to 451.6   28.6       6.806
 and a leaf slew aim of 60 ps          2,434    2,099   403.5 to 430.8   27.3       6.363
 and 30 sinks within 100 um, 55 ps     2,538    2,296   420.6 to 458.8   38.2       5.956
=====================================  =======  ======  ===============  =========  =============

The third is the cheapest, but its skew breaks the 30 ps bound that hold at
FF needs, so we took the second: no cluster size, and an aim of 60 ps at
the registers (``clock_max_slew`` in ``flow/grade_lp.tcl``). The cells'
slew limit is far above it, and setup after the tree was +17.6 ps at SS on
placement estimates, which routing raised.

Second and third runs: leaf slew aim of 60 ps
---------------------------------------------

The second run kept the trial's recovery (below) and gave 54.940 mW. The
third, without recovery, is the level's layout (commit f96a1c2): 54.894 mW,
22.302 mW in the cells, 0.61 mW inside the goal.

==================================  =================  =================  =================
class                               release 1.1        first run          third run
                                    (cells, mW)        (cells, mW)        (cells, mW)
==================================  =================  =================  =================
enable flops, every cycle           3,955  4.450       800  0.960         800  0.962
enable flops, gated                 0                  3,155  0.231       3,155  0.232
other flops                         29,634  9.389      29,634  9.385      29,634  9.404
clock buffers, leaf                 2,255  4.021       3,355  2.820       1,820  2.595
clock buffers, upper                657  2.999         1,008  3.338       649  3.061
clock gates, RTL                    464  0.336         464  0.310         464  0.381
clock gates, inferred               0                  259  0.147         259  0.154
repair buffers, fanout              2,094  1.013       2,006  1.024       2,058  1.021
repair buffers, pass-through bus    338  0.613         317  0.637         317  0.642
repair buffers, timing and ports    1,238  0.596       1,357  0.566       1,321  0.564
hold cells                          2,220  0.181       3,600  0.365       2,933  0.208
port buffers                        1,045  0.435       1,045  0.399       1,045  0.429
other logic                         47,495  2.704      44,264  2.598      44,178  2.649
standard cells                      26.738             22.781             22.302
total with macro estimates          59.332             55.372             54.894
scanout window, total               63.564             59.209             58.683
==================================  =================  =================  =================

The enable flops lost 3.26 mW and the clock tree and gates 1.16 mW. The
tree's upper levels hold the same power as in release 1.1 (3.06 against
3.00 mW), because they balance the gated branches; the saving is in the
leaves, 435 fewer than in release 1.1.

The flow's final reports of the third run, on its extracted wires:

===========================  ===================  ===================
figure                       SS                   FF
===========================  ===================  ===================
setup, func                  +47.1 ps             +271.4 ps
hold, func                   +17.2 ps             +5.0 ps
setup, shift                 +829.7 ps
``clk`` insertion            400.0 to 451.4 ps    229.4 to 271.0 ps
``clk`` skew                 51.5 ps              41.6 ps
cells, area                  90,968, 18,431 um2
SLVT share                   3.86%
===========================  ===================  ===================

Recovery
--------

The first two runs carried the trial's recovery: after the tree's setup
repair, and again in the ECO round, a second setup repair aimed at 20 ps
with slack given to power (``set_opt_config -spend_slack``). After the tree
and in the ECO round it changed nothing::

    [INFO RSZ-9939] Any slack beyond the target goes for area and power (set_opt_config -spend_slack).
    [INFO RSZ-0098] No setup violations found

The setting stays in the database, though, and at global route the stage's
own setup repair gave slack away on 801 cells. That left 34 hold misses at
global route (hold at SS fell from +14.5 to +2.3 ps), and the ECO round
added 1,089 hold cells. Without recovery the third run needed no ECO round,
had 1,127 fewer hold cells and came out 0.046 mW lower. A try with a price
on power (``-area_per_power 5``) in the ECO round stopped as above.
Recovery was taken out of the flow.

Not run here: each tree variant was priced on the clock-tree stage only,
not routed, and the figures of these runs are the flow's, not sign-off's.
