Signed-off layout
=================

This run rebuilt the block from commit f832713 (RTL of d1ed61e, flow of
ad50636) and ran the project's own checks and the whole sign-off::

    make signoff THREADS=8 SIGNOFF_FLAGS=--record

It took 91 minutes. The verdict is ``SIGNOFF PASS``, the first for this
block. The picture ``routed.png`` in this folder is this layout.

What changed since the first routed layout
------------------------------------------

The RTL gained the rewrite hold, the frame copy for jobs and the fresh
register set after a decode reset (record "Review cases"), about 900
synthesized cells. The outline is now pinned in ``flow/config.tcl`` at the
frozen 158.760 x 254.070 um core, and utilization at the start of
placement rose from 53.96% to 54.36%.

A first route of the new RTL (commit fa65cb1) gave the flow's one-corner
final report a fast-corner hold of -4.9 ps on two scan inputs
(``scan_in[11]`` into ``u_luma.levels[40]``), while the ECO session with
both corners loaded read +4.1 ps and so repaired nothing. A partial
sign-off of that layout (``--only slack``) read +4.4 ps. The ECO now
repairs every endpoint under 10 ps. On the layout of d1ed61e it inserted
1,448 hold buffers and rerouted 2,813 nets with no router violation:

==========================  ==========================  ==========================
figure                      fa65cb1, ECO found nothing  d1ed61e, ECO to 10 ps
==========================  ==========================  ==========================
setup, func SS (sign-off)   +32.9 ps                    +44.2 ps
hold, func FF (sign-off)    +4.4 ps                     +10.6 ps
hold, func FF (flow)        -4.9 ps                     +12.3 ps
placed cells                96,810                      97,923 (96,475 before ECO)
==========================  ==========================  ==========================

The two columns differ in RTL as well. The ECO left setup where it was
(+34.3 ps in the flow before and after it), so the setup gain comes from
the placement of the later RTL.

Sign-off report
---------------

Lines from the sign-off log::

    PASS  slack        36 of 36 items passed, 1866 s
    PASS  ir           2 of 2 items passed, 3117 s
    PASS  drc          3 of 3 items passed, 2988 s
    PASS  lvs          7 of 7 items passed, 1053 s
    PASS  mutants      2 of 2 items passed, 3066 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_gpixel_per_s=4 bench_cycles=4096 synth_cells=81640 die_area_um2=42579 core_area_um2=40336 cell_area_um2=19024 wire_length_um=8.2463e+05 power_mw=59.476 period_ns=1 setup_slack_ns=0.044188 hold_slack_ns=0.010641 timed_endpoints=1.7153e+05 exceptions=9 excepted_endpoints=364 max_delays_ns=1
    SIGNOFF PASS vdcm_decoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Other figures from its report:

=============================  ==============================================
item                           figure
=============================  ==============================================
setup (func SS, worst)         +44.2 ps, ``u_co.level_step_q`` to ``u_co.budget_q``
hold (func FF, worst)          +10.6 ps, ``pt_in_data[19]`` into pass-through stage A
IR drop                        0.48% on VDD, 0.56% (3.9 mV) on VSS
power                          59.5 mW, 32.6 mW of it in the macros
placed cells                   97,923, 19,024 um2, 58.1% of the core
clock                          skew 38 ps, port registers within 12 ps of the mean
coverage                       98.6% of lines, 98.5% of branches
mutants                        29 of 30 caught, control 16 of 20
=============================  ==============================================

Sign-off's own notes that matter here: the macro paths and the macro
power are estimates on typical-only views, the DRC deck ran on 92 of 459
windows, and its 190,067 markers lie in rules that stock blocks break too.
The project's own checks in the same run passed: SLVT share 3.14%, the
floorplan and scan check, reset from X on the RTL and the synthesized and
final netlists, and the scan shift through every chain.

Left open
---------

``record`` was written, not compared, in this run. Mutants 9, 99, 101, 103
and 105 survive (``mutants.rst``).
