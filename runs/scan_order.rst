Hold cells and the scan order
=============================

The signed-off layout (commit f832713) held 6,470 hold cells, 1,448 of them
from the ECO. We sorted every run of hold cells by the two ends of the
worst hold path through it, over both corners and both modes
(``scripts/report_hold_buffers.tcl``, on the rebuilt layout of that commit).

==================================  ===============  ===============
ends of the worst hold path         signed-off       release layout
==================================  ===============  ===============
register to register shift input    2,917 (206.4)    41 (2.4)
``scan_in`` port to shift input     30 (2.4)         10 (0.8)
input port to register              558 (49.7)       504 (47.5)
``scan_in`` port to register        5 (0.4)          0
register to output port             3 (0.3)          0
register to macro input             630 (51.5)       457 (37.5)
register to register                2,327 (159.9)    1,208 (70.6)
total                               6,470 (470.7)    2,220 (158.7)
==================================  ===============  ===============

Cells, with their area in um2 in brackets. The ECO of the signed-off
layout added 888 of its shift cells and 540 of its register cells.

Scan share at its cause
-----------------------

45% of the hold cells sat on shift paths. Of the 33,502 shift hops between
two scan flops, the 29,975 between flops on one clock-tree leaf carried one
hold cell in all. The 3,527 hops that changed leaf carried 2,931.
Two leaves that share their parent buffer cost 0.15 cells a hop; leaves
that part two levels up or more, 0.7 to 1.2. A hop between leaves pays the
5% derate on both clock paths below their common point, while the hop
itself has almost no wire.

The clock tree stage had already regrouped each chain's flops by leaf,
keeping each chain's band. It now cuts the ``clk`` chains from the tree
itself: the leaves are walked depth first, nearest branch first, from the
south-west corner, and the walk is cut into 15 chains of equal length at
leaf boundaries. The ``hclk`` chain keeps its order, so no chain crosses
between domains and no lock-up latch is needed. Lock-up latches between
leaves were not used, since each of the 2,365 remaining leaf changes would
need one, more cells than the hold cells they replace.

=======================================  ===============  ===============
figure                                   band order       tree order
=======================================  ===============  ===============
leaf changes on the ``clk`` chains       3,542            2,365
chain wire, flop to flop (Manhattan)     113.9 mm         94.3 mm
flops a ``clk`` chain                    2,223 to 2,224   2,212 to 2,237
=======================================  ===============  ===============

The chains now differ by up to 25 flops, so a shift takes 2,237 cycles
where it took 2,224.

Ports and the ECO
-----------------

With the chains and the timing of the flow fixed (record "Flow timing
against sign-off"), a first layout still repaired hold at global routing.
It came out with 4,145 hold cells, 1,256 of them on port inputs, and those
inputs held 30 to 60 ps of hold slack at FF on the extracted layout: on
the global routes' estimates they read up to 30 ps less. Hold repair now
runs only at the clock tree stage, with 5 ps of margin on placement
estimates, and in the ECO on the extracted wires, with 2 ps. On the release
layout the ECO found nothing under 2 ps to repair, and sign-off read the
worst FF hold at 4.8 ps (record "Release 1.0").
