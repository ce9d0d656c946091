Flow timing against sign-off
============================

The signed-off layout (commit f832713) was repaired by an ECO that kept
10 ps of hold margin, because the flow's one-corner final report had read
FF hold 9 ps below both the ECO's session and sign-off on an earlier layout.
We took that layout as it stood, rebuilt it from the same commit (the
rebuild gave the same 97,923 cells and the same reports), and compared the
flow's timing with ``signoff run --only slack`` on it, endpoint by endpoint
(``scripts/slack_correlation.py``, on the flow's path reports and
sign-off's table of every endpoint's slack).

Causes
------

Two causes were found, and each was shown on its own.

* Sign-off's port budgets count from the register whose clock arrival is
  nearest the mean (``at_mean_arrival`` in the SDC). The register is picked
  when the SDC is read, and every flow session read it before any
  parasitics existed. On the rebuilt layout the register that the report
  sessions picked that way arrived 4.5 ps after the extracted mean at SS
  and 1.9 ps before it at FF, and every port path moved by as much. On the
  earlier layout the offset was larger and the worst FF hold endpoint was a
  port input (``scan_in[11]``), which gave the 9 ps. The shift mode's scenes
  also did not exist yet when the ECO session read the shift SDC.
* The router's extraction is not sign-off's. It takes no via resistance
  (the SPEF was byte for byte the same with the kit's via resistances set
  on the cut layers) and its net capacitances differ from sign-off's
  extraction by up to 12% on single nets. On the same layout and with the
  register picked on extracted wires, the one-corner report read 34.3 ps
  of SS setup on the router's SPEF and 42.6 ps on sign-off's, where
  sign-off read 44.2 ps.

Fix
---

* Every session after the clock trees now annotates its wires before it
  reads the SDC and again after (``read_modes_after_tree`` and
  ``read_constraints_after_tree`` in ``flow/common.tcl``), and creates the
  shift scenes before it reads the shift SDC.
* The SPEF that the ECO, the final reports and the hand-off views read is
  extracted from the stage's DEF as sign-off extracts it
  (``flow/extract.tcl``, run by OpenROAD; ``tools/README.rst`` gives the
  reason). The ECO reads the fill stage's SPEF instead of extracting in its
  own session.
* The final report times TT as well as SS and FF, one corner a session, as
  sign-off does.

Worst endpoints on the rebuilt signed-off layout, flow against sign-off
(``flow`` is the flow's worst endpoint, ``sign-off`` is sign-off's slack at
that same endpoint, ``WNS`` is sign-off's worst), in ps:

=====  ======  =====  ================  ================  ======
mode   corner  check  flow before fix   flow after fix    WNS
=====  ======  =====  ================  ================  ======
func   SS      setup  34.3 (-9.9)       42.6 (-1.6)       44.2
func   SS      hold   28.9 (-2.3)       31.1 (+0.1)       31.0
func   TT      setup  189.7 (-6.9)      197.4 (+0.8)      196.6
func   TT      hold   19.0 (+0.1)       18.9 (0.0)        18.9
func   FF      setup  258.7 (+3.2)      256.0 (+0.5)      255.5
func   FF      hold   12.3 (+1.7)       11.1 (+0.5)       10.6
shift  SS      setup  808.9 (-2.1)      810.7 (-0.3)      811.0
shift  SS      hold   28.9 (-2.3)       31.1 (+0.1)       31.0
shift  TT      setup  870.0 (-1.3)      871.1 (-0.2)      871.3
shift  TT      hold   19.0 (+0.1)       18.9 (0.0)        18.9
shift  FF      setup  903.1 (-0.8)      903.9 (0.0)       903.9
shift  FF      hold   12.3 (+1.7)       11.1 (+0.5)       10.6
=====  ======  =====  ================  ================  ======

The difference to sign-off at the same endpoint is in brackets. Before the
fix the largest was 9.9 ps (func SS setup); after it, 1.6 ps. After the fix
every worst endpoint of the flow is also sign-off's; before it, SS hold
was not.
The ECO's own session, with both corners and both modes loaded, read 10.7
ps of FF hold in func and 10.5 ps in shift on sign-off's SPEF, against
sign-off's 10.6 ps.

Release candidate
-----------------

On the release layout (flow of commit a3c1eb4) a third, smaller cause
showed: with the same SPEF and constraints, the router's timer read func
SS setup 3.8 ps below sign-off on ``u_co.budget_q[8]``, all of it on one
arc of ``AO32x1_ASAP7_75t_SL`` (36.5 ps against 32.7 ps). The final
reports are now made by OpenROAD's timer from the final DEF and SPEF
(``tools/README.rst``). Against ``signoff run --only ...`` on that layout
(``scripts/slack_correlation.py``), in ps:

=====  ======  =====  =================  ======
mode   corner  check  flow (difference)  WNS
=====  ======  =====  =================  ======
func   SS      setup  46.7 (0.0)         46.7
func   SS      hold   20.8 (0.0)         20.8
func   TT      setup  200.8 (0.0)        200.8
func   TT      hold   11.0 (0.0)         11.0
func   FF      setup  256.6 (0.0)        256.6
func   FF      hold   4.8 (0.0)          4.8
shift  SS      setup  811.5 (0.0)        811.5
shift  SS      hold   20.8 (0.0)         20.8
shift  TT      setup  871.6 (0.0)        871.6
shift  TT      hold   11.0 (0.0)         11.0
shift  FF      setup  904.1 (0.0)        904.1
shift  FF      hold   4.8 (0.0)          4.8
=====  ======  =====  =================  ======

Every worst endpoint of the flow is sign-off's, and the flow's SPEF equals
sign-off's in the total capacitance of all 96,993 nets. The ECO's own
session, with the router's timer and both corners loaded, read 4.7 ps of
FF hold in func and 5.0 ps in shift, against sign-off's 4.8 ps.

ECO hold margin
---------------

With the ECO's session agreeing with sign-off to 0.5 ps on hold on both
layouts, the ECO's hold margin goes from 10 ps to 2 ps: 0.5 ps for the
session, and the rest for the nets that the ECO reroutes, whose wires it
times on estimates until the final extraction. On the release layout the
ECO found no endpoint under 2 ps and inserted nothing; the 1,448 hold cells
of the signed-off ECO are gone (record "Hold cells and the scan order").
