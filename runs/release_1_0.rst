Release 1.0
===========

This run rebuilt the block from a clean clone of commit 1332394, placed
beside the locked limits so that the lock check compared them, with an
empty home folder, and ran the project's own checks and the whole sign-off
with the release bars::

    make signoff THREADS=8 SIGNOFF_FLAGS=--release

It took 72.8 minutes (4,365 s), from synthesis to the verdict::

    PASS  rebuilt      6 of 6 items passed, 5 s
    PASS  coverage     3 of 3 items passed, 265 s
    PASS  slack        36 of 36 items passed, 1331 s
    PASS  ir           2 of 2 items passed, 1729 s
    PASS  drc          3 of 3 items passed, 1907 s
    PASS  mutants      2 of 2 items passed, 2037 s
    PASS  faults       7 of 7 items passed, 29 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS vdcm_decoder: 31 passed; not applicable: frozen, antenna, levels

The three checks that judged nothing: the configuration freezes nothing,
the kit has no antenna rules, and no macro is a hardened block. The record
check compared this run's figures with ``runs/signoff.csv``, renewed from
the same layout at commit bf2aad8, and all 17 lay within 2%. The layout
and netlist of this run were byte for byte those of the build that renewed
the record. Its SPEF and GDS carried their dates (see below).

Figures
-------

=============================  ===============================================
item                           figure
=============================  ===============================================
setup, worst                   +46.7 ps func SS (``u_co.budget_q[8]``),
                               +200.8 ps TT, +256.6 ps FF; shift +811.5 ps
hold, worst                    +20.8 ps SS, +11.0 ps TT, +4.8 ps FF (both modes)
clock                          skew 39.6 ps, mean arrival 403.4 ps at SS,
                               port registers within 27.4 ps of the mean
IR drop                        3.9 mV (0.56%) on VSS, 3.3 mV (0.48%) on VDD
power                          59.3 mW: 32.6 mW macros (26.0 of them the
                               specification's estimates), 13.8 registers,
                               7.5 clock, 5.4 other logic; 1.2 leakage
placed cells                   93,709, 18,715 um2, 57.3% of the core
die                            163.080 x 261.090 um, 42,579 um2 (goal met)
wire                           809.0 mm, 1,097,339 vias, 0 router markers
coverage                       98.8% of lines, 98.7% of branches
mutants                        30 of 30, control 18 of 20
bench                          4.0 Gpixel/s, 17.5 s of simulation
=============================  ===============================================

The project's own checks in the same run passed: power sources equal to the
grid, SLVT 3.07%, the floorplan and scan check, the port budgets of the SS
and FF models (worst margin 128.6 ps), reset from X on the RTL and on the
synthesized and final netlists, and the scan shift on the stitched and on
the final netlist. Each of the seven sign-off faults failed its check on
the damaged copy: a moved bit-slice site, an SLVT share of 35%, the
``so_valid`` pin on the west edge, a dropped feed point, a cut scan chain,
clock gates that reset no longer opens, and a Liberty arc 600 ps over its
budget.

Hand-off
--------

``make handoff`` in this run wrote the six views of ``handoff/`` byte for
byte equal to the committed ones, and the rebuilt check agreed. The build
products of the run:

=====================  ================================================================
file                   SHA-256
=====================  ================================================================
``vdcm_decoder.gds``   ee96996cec0bc16df2ecf2031cced84db3a088bca3f1547b9403604fc994a4aa
``vdcm_decoder.v``     2b678d3dddfbe5b2c80a8d639113d7fe5d14e3ab64d344b77d381c7686ac91f3
``vdcm_decoder.spef``  3a0a5769701544790828b86ddba6dfad17ffaf57997365d0d4c06c2923a09d6b
=====================  ================================================================

The GDS and the SPEF carry their writing date, so a rebuild gives the same
layout under another SHA-256. The netlist has no date and repeats.

Against the signed-off layout
-----------------------------

==========================  ======================  ======================
figure                      signed off (f832713)    release 1.0 (1332394)
==========================  ======================  ======================
setup, func SS              +44.2 ps                +46.7 ps
hold, FF                    +10.6 ps                +4.8 ps
placed cells                97,923                  93,709
cell area                   19,024 um2              18,715 um2
hold cells                  6,470 (470.7 um2)       2,220 (158.7 um2)
wire                        824.6 mm                809.0 mm
power                       59.5 mW                 59.3 mW
IR drop, VSS                0.56%                   0.56%
mutants, control            29/30, 16/20            30/30, 18/20
==========================  ======================  ======================

The hold slack at FF is smaller because the ECO's margin went from 10 ps
to 2 ps once the flow's timing agreed with sign-off's (record "Flow timing
against sign-off"); the cells and area fell with the hold cells (record
"Hold cells and the scan order").

Sign-off's notes that matter here: the DRC deck ran on 92 of the die's 459
windows, and its 189,570 markers lie in 15 rules that stock blocks break
too; the SRAM macros have no GDS and no devices are extracted for LVS, so
the macros are black boxes there; paths through the macros, their power
and the IR drop are estimates on typical-only views; power leaves out
glitches, as the activity comes from a zero-delay run.
