Low-power level: trial
======================

The trial measured each lever of the plan for ``vdcm_decoder_lp`` on the
workload's own activity before any detailed routing was judged. Every
figure below is the flow's power report (``scripts/report_power_split.tcl``,
TT, all cells by class) on a two-state simulation of that stage's netlist
under ``+test=workload``, the whole run of 10,745 ns unless marked as the
scanout window (``make LEVEL=lp power-report POWER_STAGE=...``). Macro
estimates (26.0 mW) are included in the totals, as sign-off counts them.

Reference
---------

We first ran the report on the routed release 1.1 layout
(``build/eco1/flow/final``), with activity from a simulation of its final
netlist. It gave 59.332 mW with 26.738 mW in the standard cells, against
sign-off's 59.296 and 26.71 mW for the same layout, so the report can stand
in for sign-off's figure between runs.

Lever 1: inferred clock gates
-----------------------------

Synthesis of the release 1.1 sources with gates on every enable group of
four bits or more (``make LEVEL=lp gate-duty``, before any group was left
out) gave 246 gates over 3,526 of the 3,955 enable flops. The duty of each
gate's enable was read from the workload run of that netlist. 52 gates (566 bits) had
their enable true in half the cycles or more, among them ``level_width_q``
of ``u_luma``, ``u_co`` and ``u_cg`` in every slice at 93%, so those groups
were left ungated. The rest, 194 gates over 2,960 bits, sit mostly near
zero duty: 170 of them below 10%.

Placed and after the clock tree, with the 1.0 flow settings:

==================================  ================  =================  =================
class                               release 1.1       gated, placed      gated, clock tree
                                    (cells, mW)       (cells, mW)        (cells, mW)
==================================  ================  =================  =================
enable flops, every cycle           3,955  4.450      995  1.190         995  1.173
enable flops, gated                 0                 2,960  0.211       2,960  0.211
other flops                         29,634  9.389     29,634  9.588      29,634  9.498
clock buffers, leaf                 2,255  4.021      (ideal clock)      2,151  3.043
clock buffers, upper                657  2.999        (ideal clock)      719  3.325
clock gates, RTL                    464  0.336        464  1.709         464  0.359
clock gates, inferred               0                 194  0.111         194  0.118
repair buffers, fanout              2,094  1.013      3,736  1.183       1,906  1.122
repair buffers, pass-through bus    338  0.613        392  0.582         323  0.604
repair buffers, timing and ports    1,238  0.596      1,407  0.590       1,332  0.620
hold cells                          2,220  0.181      0                  2,259  0.169
port buffers                        1,045  0.435      1,048  0.462       1,048  0.454
other logic                         47,495  2.704     44,118  2.520      44,073  2.667
standard cells                      26.738            18.146             23.363
total with macro estimates          59.332            50.748             55.966
==================================  ================  =================  =================

The gates took 3.07 mW out of the enable flops, and the leaf buffers lost
about 1.0 mW, because the registers behind an inferred gate no longer load
a leaf that runs every cycle. The upper tree grew by 62 buffers to balance
the new gated branches. The placed column has ideal clocks, so the RTL
gates there drive their whole fanout and carry the clock network's power.
A repair buffer is classed by the loads that its net reaches through any
further buffers: the pass-through registers and ``pt_`` ports, other ports,
ten or more loads (fanout), or the rest (timing). 

After the clock tree the level stood at 55.97 mW, 0.47 mW over the goal.

Over the scanout window alone (the 8,192 beats from 1,041.5 to 9,735.5 ns),
the same clock-tree netlist gave 59.87 mW, 26.23 mW in the cells: the
decoders work hardest while pixels stream, and the whole-run figure that
sign-off judges includes the reset, configuration and prefetch cycles.

Lever 2: the clock tree
-----------------------

Each variant rebuilt the tree on the same placed database and was priced
with the clock-tree activity above. Nets that the variant made anew took
activity propagated from their drivers, which is exact for a clock buffer.

=====================================  =======  ======  ===============  ==========  =============
variant                                buffers  leaves  latency (ps)     skew (ps)   tree and gates
                                                                                     (mW)
=====================================  =======  ======  ===============  ==========  =============
1.0 settings                           2,803    2,426   396.5 to 417.3   20.9        6.845
gates at the centre of their sinks     2,674    2,378   429.0 to 450.0   21.0        6.773
 and leaves of 30 sinks                4,343    3,613   454.7 to 482.5   27.8        not priced
 and leaves of 30 sinks within 60 um   2,799    2,470   406.7 to 429.3   22.6        6.480
 and leaves of 20 sinks within 40 um   3,186    2,800   448.7 to 473.7   25.0        6.785
 and leaves of 30 sinks within 100 um  2,725    2,441   447.6 to 473.4   25.8        6.350
 and BUFx4 leaves, 30 within 60 um     4,669    4,079   463.7 to 497.1   33.4        6.372
=====================================  =======  ======  ===============  ==========  =============

A cluster size alone made the builder split leaves further, and a fixed
small leaf buffer nearly doubled the leaves, raised the slew at the
registers to 65.5 ps and the skew past the 30 ps bound. Leaves of up to 30
sinks within 100 um, with the gates at their sinks, gave the lowest power
(0.50 mW under the 1.0 settings) at a skew inside the bound, and setup and hold after the tree stayed within 1 ps of the 1.0
settings. Routed with the rest of the flow unchanged (gates of four bits
or more), that tree gave 55.260 mW, 22.669 mW in the cells: leaf buffers
2.746 and upper tree 2.923 mW.

Lever 3: power recovery
-----------------------

``repair_timing -recover_power`` at 50% and at 100% of the paths with
slack changed no cell, in the ECO round and on the clock-tree database.
Setup repair with slack beyond the target given to power
(``set_opt_config -spend_slack`` with a price on power), aimed at 20 ps,
resized 29,218 cells on the clock-tree database when the session also
held the workload's activity, most of them toward RVT, for 0.2% more
area. At SS the power fell from 26.3 to 25.6 mW, most of it leakage, and
setup stayed at +31.8 ps, hold at +5.8 ps; at TT, where the goal is
measured, that is worth 0.2 to 0.3 mW. Inside the flow, where no session
holds an activity, the same repair after the tree and in the ECO round
changed nothing, and the setting, which the database keeps, made the
global-route repair give slack away on 801 cells and cost 1,127 hold cells
(run record "Low-power level: routed"), so recovery is not part of the
level.

Lower minimum group size
------------------------

With a minimum of two bits, synthesis gated 65 more groups, all of three
bits and all but a few at low duty, for about 0.21 mW less in the flops
against 65 gates of about 0.6 uW each. We took three bits as the minimum.
The all-gated synthesis at three bits has 322 gates: 259 stay (3,155 bits)
and 63 are left out (599 bits), in ``tools/ungated_registers.txt``. Every
gate of that synthesis is listed with its duty and registers in
``runs/low_power_gate_duty.txt``, a copy of what ``make LEVEL=lp gate-duty``
writes to ``build/lp/duty/gate_duty.rpt``.

Decision
--------

The first two levers clear the goal on the trial's figures: 55.26 mW
routed, and about 0.2 mW more from the lower minimum. No further lever was
needed before routing. The level's settings are in ``flow/grade_lp.tcl``
and ``tools/clock_gating.tcl``.

Not run in the trial: the clock tree's variants were not routed one by
one, and recovery was measured at SS on the clock-tree database only. The
tree settings were chosen again on the three-bit netlist (run record
"Low-power level: routed").
