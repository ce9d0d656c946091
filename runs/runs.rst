Runs
====

Every figure below comes from the run and commit named in its row. Setup is
timed at SS with 5% OCV and 30 ps of uncertainty. Before the clock tree the
clocks are ideal, so hold is only meaningful from the tree onwards.

.. list-table::
   :header-rows: 1

   * - run
     - RTL commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - die (um)
     - cells
   * - `First synthesis <first_synthesis.rst>`_
     - 6233ec0
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - --
     - 80,736 synthesized
   * - `First placement <first_placement.rst>`_
     - 6233ec0 with the staging change of e5231f4
     - detailed placement
     - -19.6
     - -40.0
     - 0 (ideal clocks)
     - 0
     - not run
     - 162.97 x 261.09
     - 86,780 placed
   * - `Adder split <adder_split.rst>`_
     - 7c3af48
     - detailed placement
     - -12.8
     - -26.8
     - 0 (ideal clocks)
     - 0
     - not run
     - 162.97 x 261.09
     - 87,349 placed
   * - `Clock tree and hold <clock_tree.rst>`_
     - 7c3af48
     - global route
     - 30.3
     - 0
     - 9.2 (FF)
     - 0
     - not run
     - 163.08 x 261.09
     - 97,343 placed, 18,983 um2
   * - `Macro spacing <macro_spacing.rst>`_
     - 7c3af48
     - detailed route
     - 30.3 (global route)
     - 0
     - 9.2 (FF, global route)
     - 0
     - 12 before, 0 after
     - 163.08 x 261.09
     - 97,343 placed, 18,983 um2
   * - `First routed layout <first_route.rst>`_
     - 7c3af48
     - final, sign-off
     - 55.6 (sign-off), 43.9 (flow)
     - 0
     - 7.6 (FF)
     - 0
     - 0
     - 163.08 x 261.09
     - 97,343 placed, 18,983 um2
   * - `Review cases <review_cases.rst>`_
     - d1ed61e
     - bench only
     - --
     - --
     - --
     - --
     - --
     - --
     - --
   * - `Signed-off layout <signed_off.rst>`_
     - d1ed61e
     - final, SIGNOFF PASS
     - 44.2 (sign-off), 34.3 (flow)
     - 0
     - 10.6 (FF)
     - 0
     - 0
     - 163.08 x 261.09
     - 97,923 placed, 19,024 um2
   * - `Flow timing against sign-off <slack_correlation.rst>`_
     - d1ed61e (layout of f832713, rebuilt)
     - sign-off slack only
     - 44.2 (sign-off), 42.6 (flow after the fix)
     - 0
     - 10.6 (FF)
     - 0
     - --
     - 163.08 x 261.09
     - 97,923 placed, 19,024 um2
   * - `Hold cells and the scan order <scan_order.rst>`_
     - d1ed61e (flow of b914c74)
     - final
     - 42.9 (flow)
     - 0
     - 5.0 (FF, flow)
     - 0
     - 0 router markers
     - 163.08 x 261.09
     - 93,709 placed, 18,715 um2
   * - `Release 1.0 <release_1_0.rst>`_
     - d1ed61e (commit 1332394)
     - final, SIGNOFF PASS (``--release``)
     - 46.7 (sign-off)
     - 0
     - 4.8 (FF)
     - 0
     - 0
     - 163.08 x 261.09
     - 93,709 placed, 18,715 um2
   * - `Timing audit time-out <audit_timeout.rst>`_
     - d1ed61e (commit b4a4c70, another machine)
     - sign-off, SIGNOFF FAIL (audit time-out)
     - 46.7 (sign-off)
     - 0
     - 4.8 (FF)
     - 0
     - 0
     - 163.08 x 261.09
     - 93,709 placed, 18,715 um2
   * - `Bus error ECO <eco_1_1.rst>`_
     - d1ed61e with ``eco/rtl.patch`` (ECO scripts of 029f594)
     - ECO to final
     - 46.7 (flow)
     - 0
     - 4.8 (FF, flow)
     - 0
     - 0 router markers
     - 163.08 x 261.09
     - 93,736 placed, 18,718 um2
   * - `Release 1.1 <release_1_1.rst>`_
     - d1ed61e with ``eco/rtl.patch`` (commit 07c993e)
     - final at both levels, SIGNOFF PASS (``--release``) at both
     - 46.7 (sign-off, both levels)
     - 0
     - 4.8 (FF)
     - 0
     - 0
     - 163.08 x 261.09
     - 93,709 (1.0) and 93,736 (1.1) placed
   * - `1.1 GHz grade: trial <grade_1100_trial.rst>`_
     - d1ed61e with ``eco/rtl.patch``, at 909 ps (commit 68a3c36)
     - final, flow reports
     - 30.4 (flow)
     - 0
     - 6.1 (FF, flow)
     - 65 at global route
     - 0 router markers
     - 163.08 x 261.09
     - 93,416 placed, 18,734 um2
   * - `Release 1.2 <release_1_2.rst>`_
     - d1ed61e with ``eco/rtl.patch`` (commit 84663c4)
     - final at three levels, SIGNOFF PASS (``--release``) at each
     - 46.7 (1.0, 1.1), 30.4 (grade), sign-off
     - 0
     - 4.8 (FF, 1.0, 1.1), 6.1 (FF, grade)
     - 0
     - 0
     - 163.08 x 261.09
     - 93,709 (1.0), 93,736 (1.1), 93,416 (grade)
   * - `Low-power level: trial <low_power_trial.rst>`_
     - d1ed61e with ``eco/rtl.patch``, gated (commit f612985)
     - clock tree, and one run to final
     - 28.4 (flow, clock tree)
     - 0
     - 5.6 (FF, flow, clock tree)
     - --
     - --
     - 163.08 x 261.09
     - 90,399 after the tree
   * - `Low-power level: routed <low_power_routed.rst>`_
     - d1ed61e with ``eco/rtl.patch``, gated (commit f7e0f38)
     - final, flow reports, 54.94 mW
     - 46.0 (flow)
     - 0
     - 7.6 (FF, flow)
     - 1 at global route
     - 0 router markers
     - 163.08 x 261.09
     - 92,039 placed, 18,512 um2
   * - `Low-power level: first sign-off <low_power_signoff.rst>`_
     - d1ed61e with ``eco/rtl.patch``, gated (commit c949486)
     - final, SIGNOFF PASS at ``vdcm_decoder_lp``, then with ``--release`` (727c190), 54.85 mW
     - 47.1 (sign-off)
     - 0
     - 4.1 (FF, shift, sign-off)
     - 1 at global route
     - 0
     - 163.08 x 261.09
     - 90,968 placed, 18,431 um2
   * - `Release 1.3 <release_1_3.rst>`_
     - d1ed61e with ``eco/rtl.patch`` (commit 81b1137)
     - final at four levels, SIGNOFF PASS (``--release``) at each, 54.85 mW at the low-power level
     - 46.7 (1.0, 1.1), 30.4 (grade), 47.1 (low-power), sign-off
     - 0
     - 4.8 (FF, 1.0, 1.1), 6.1 (FF, grade), 4.1 (FF, low-power)
     - 0
     - 0
     - 163.08 x 261.09
     - 93,709 (1.0), 93,736 (1.1), 93,416 (grade), 90,968 (low-power)
   * - `Release 1.4 <release_1_4.rst>`_
     - d1ed61e with ``eco/rtl.patch`` and ``eco/rtl_1_4.patch``, gated (commit 6b46e81)
     - final, SIGNOFF PASS at ``vdcm_decoder_r14``, then with ``--release`` (0dd6636), 54.79 mW
     - 49.9 (sign-off)
     - 0
     - 3.7 (FF, sign-off)
     - 0
     - 0
     - 163.08 x 261.09
     - 90,674 placed, 18,443 um2
   * - `Start latency and fullness bounds <start_latency.rst>`_
     - bad28ef with ``eco/rtl.patch`` and ``eco/rtl_1_4.patch``
     - bench copy only
     - --
     - --
     - --
     - --
     - --
     - --
     - --
