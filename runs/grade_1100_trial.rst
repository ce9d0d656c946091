1.1 GHz grade: trial
====================

The trial builds the grade from the patched release 1.1 sources with the 1.0
flow as it stands. Only the constraints change (``constraints/func_1100.sdc``
and ``shift_1100.sdc``: clk at 909 ps, crossing and reset bounds at 909 ps,
decode scan ports at 364 ps) and, for the IR estimate, the SRAM power at
1.1 GHz. Synthesis reads the 909 ps clock. Run: ``make LEVEL=1100 place report
final`` at commit 68a3c36 (the same stage inputs as its parent), 8 threads,
9.5 minutes from synthesis to the final timing reports.

For scale we timed the released 1.0 layout at 909 ps too, from its final DEF
and SPEF with the grade's constraints (``scripts/report_path_classes.tcl``).
It gives -48.1 ps and 161 failing endpoints in this classification. The
figure of -44.3 ps and 152 endpoints in the plan came from the 1.0 constraints
with only the period, crossing bounds and scan budget changed, so the two
differ slightly.

Path classes
------------

Setup endpoints at SS by class: failing, within 20 ps, worst slack in ps.
A placed stage is timed with ideal clocks on placement estimates, a routed
one with the built trees on the extracted wires.

.. list-table::
   :header-rows: 1

   * - class
     - 1.0 layout at 909 ps
     - grade, placed
     - grade, final
   * - rate control (``budget_q``, ``u_rate``)
     - 43 / 92 / -48.1
     - 0 / 3 / 16.9
     - 0 / 0 / 31.4
   * - block-prediction loop (``dc_q``)
     - 15 / 23 / -37.3
     - 0 / 0 / 26.0
     - 0 / 0 / 43.0
   * - dequantizer and inverse transform
     - 85 / 206 / -41.5
     - 6 / 75 / -40.7
     - 0 / 0 / 39.2
   * - mode and QP fan-out
     - 0 / 0 / 304.6
     - 0 / 0 / 42.7
     - 0 / 0 / 140.0
   * - SRAM reads
     - 0 / 0 / 491.3
     - 0 / 0 / 418.0
     - 0 / 0 / 483.4
   * - ports
     - 1 / 4 / -0.0
     - 0 / 0 / 22.1
     - 0 / 0 / 54.5
   * - pass-through stage A to B
     - 0 / 0 / 360.0
     - 0 / 0 / 403.3
     - 0 / 0 / 365.1
   * - crossings
     - 0 / 0 / 720.1
     - 0 / 0 / 711.0
     - 0 / 0 / 710.2
   * - other (demux, job control)
     - 17 / 133 / -31.5
     - 0 / 1 / 17.4
     - 0 / 0 / 30.0

Synthesis against 909 ps is what pays. It gave 81,797 cells (33,589
registers) against 81,648 at 1000 ps and raised the SLVT share from 5.0% to
6.5% of the synthesized cells. After placement only six
endpoints fail, all in the dequantizer to inverse-transform adder chain
(``coefficient_q`` to ``butterfly_q`` and ``low_band_q``). Repair after the
clock tree closes them.

By stage
--------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS SS (ps)
     - hold WNS SS / FF (ps)
     - cells
     - SLVT
   * - placed (ideal clocks)
     - -40.7 (6 ends, TNS -108.0)
     - --
     - --
     - --
   * - clock tree and repair
     - +26.7
     - +24.9 / +6.6
     - 93,399
     - 4.6%
   * - global route and repair
     - +20.6
     - +21.4 / +0.9
     - 93,416
     - 4.6%
   * - repair on the extracted wires
     - +30.0 (nothing to repair)
     - +22.1 / +6.1
     - 93,416
     - 4.6%
   * - final, one corner a session
     - +30.4
     - +20.9 / +6.1
     - 93,416
     - 4.58%

The final layout has 18,734.4 um2 of cells (release 1.1: 18,718), clk
insertion of 420.4 to 459.9 ps at SS with 39.5 ps of skew, no slew,
capacitance or fanout violation, and no router violation. Global routing left
65 tracks of overflow on 64 gcell edges (1.0: 55 on 51), which detailed
routing cleared. In shift the worst setup is +710.5 ps and hold +20.9 ps at
SS and +6.1 ps at FF. The worst port margin of the grade's SS Liberty is
``fm_rsp_valid`` with 84.7 ps, then ``so_ready`` with 103.7 ps.

Plan of attack
--------------

No class fails after the clock tree, so the levers of the plan are held back,
each for a reason:

- SLVT swaps would add leakage for slack that is not needed. Synthesis alone
  put 4.58% SLVT in the final layout, against 3.07% in release 1.1.
- Placing the port registers and the prediction loop by hand is not needed.
  The prediction loop keeps 43.0 ps and the ports 54.5 ps.
- Repair at placement would only move the six transform endpoints that the
  repair after the tree closes anyway.
- Repeaters on the pass-through A-to-B channel (design review, item g4) are
  not needed. That segment keeps 365.1 ps at 909 ps in the final layout.
- No useful skew is used, so no clock offset is listed.

The grade therefore keeps the 1.0 flow settings. Its only own flow setting is
the SRAM power of the IR estimate. Sign-off decides whether the 30 ps of
setup and 6 ps of FF hold margin hold on its own extraction and timer.

.. image:: grade_1100_routed.png

Sign-off of the trial layout
----------------------------

The whole sign-off of the trial layout (``signoff run
signoff/vdcm_decoder_1100.toml --record`` at commit 79dd5f5) took 58.8
minutes and ended::

    SIGNOFF PASS vdcm_decoder_1100: 31 passed; not applicable: antenna, levels, record

=====================================  ==================================
item                                   sign-off
=====================================  ==================================
setup, worst (func SS)                 +30.4 ps
hold, worst                            +6.1 ps FF
port registers from the mean           at most 11.0 ps (FF), bound 45.5 ps
frozen against the 1.0 layout          pins, pin order, outline unchanged
throughput                             4.4004 Gpixel/s at 0.909 ns
power on the workload                  64.819 mW (release 1.1: 59.296)
IR drop                                0.61% (4.3 mV) on VSS
SLVT                                   4.58% of standard cells
=====================================  ==================================

It agrees with the flow's final reports to 0.1 ps. The fault entries that
run only at a release were run by hand on copies of their files, and each
check failed with its expected message. One of them had damaged the routed
database while its check read the placed one, so it would have passed; it
now damages the placed database, and a second entry damages the routed one
for the routed floorplan check. This run wrote the grade's rows of
``runs/signoff.csv``. The grade is therefore implemented with the 1.0 flow
settings, and the layout of this trial is the one taken to the release.
