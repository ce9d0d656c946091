Bus error ECO
=============

This run made the release 1.1 change, the AHB-Lite ERROR response, on the
routed 1.0 database (the build of commit 1332394), with the ECO scripts of
commit 029f594::

    make eco-sources
    make LEVEL=eco1 final THREADS=8

The change stage took 3 s and the route stage 20 s (4 GB). The rest (fill,
extraction, the repair session, the final netlist, GDS and reports) ran the
1.0 scripts on ``build/eco1``. The whole sign-off of this layout is in the
run record "Release 1.1".

What was added
--------------

Synthesis of the patched RTL gave exactly two registers that the 1.0
netlist lacks. ``scripts/eco_cone.py`` copied the cones of their data
inputs and of the two output ports, back to input ports and registers, and
left out synthesis's buffers.

=====================================  =====  ==========================================
cells                                  count  notes
=====================================  =====  ==========================================
response flops (SDFHx1, LVT)           2      ``u_ahb_registers.ahb_hreadyout``, ``ahb_hresp``
next-state logic                       25     inverters, AND, NOR, OR, OA211, AO332, AO21
output inverters                       2      between each flop's QN and its port buffer
port buffers                           0      the 1.0 BUFx2 by each pin are kept
tie cells removed                      2      ``_131558_`` (TIEHI), ``_131557_`` (TIELO)
=====================================  =====  ==========================================

All 29 new cells start at the middle of the 17 port buffers that they read
and drive (2.43, 122.27 um, beside the AHB pins on the west edge). With
every start cell locked, the legalizer put each within 1.5 um of that
point. The flops hang on ``clknet_leaf_0_hclk``, the ``hclk`` leaf whose
buffer is nearest, and end chain 15, which now has 237 flops.

.. image:: eco_region.png
   :width: 420

The picture shows 12 x 16 um of the west edge (x 0 to 12 um, y 114 to
130 um) with the new cells and their nets highlighted.

Nets rerouted
-------------

The route stage took the wires off the 47 nets whose pins changed and
routed them again. The router's second pass cleared the one marker of its
first, and no other net was touched. From
``build/eco1/flow/reports/route_changes.rpt``, against the 1.0 DEF::

    new                     29  eco1_042222 eco1_042223 ...
    pins changed            17  _000511_ net6387 net6388 ...
    clock, pins changed      1  clknet_leaf_0_hclk
    clock, wires only        0
    neighbour                0
    removed                  2  _083986_ _083987_
    total                   49

The 17 existing nets are the 14 port buffer outputs of ``ahb_haddr[11:2]``,
``ahb_hsel``, ``ahb_htrans[1]``, ``ahb_hready`` and ``ahb_hwrite``, that
of ``hresetn``, the old end of chain 15 and one branch of the scan enable
tree. Sign-off's frozen check counted the same 49 (``nets_rerouted``),
with ``cells_added`` 29, ``cells_removed`` 2, ``cells_resized`` 0 and
``cells_moved`` 0.

Slack before and after
----------------------

Worst slack of each clock's endpoints in ``func``, from the final DEF and
SPEF of each layout in sign-off's timer (``make clock-slack``)::

    corner  clock  check   release 1.0   release 1.1
    SS      clk    setup      46.7 ps       46.7 ps
    SS      clk    hold       20.8 ps       20.8 ps
    SS      hclk   setup     849.2 ps      849.2 ps
    SS      hclk   hold       25.5 ps       25.7 ps
    FF      clk    setup     256.6 ps      256.6 ps
    FF      clk    hold        4.8 ps        4.8 ps
    FF      hclk   setup     924.1 ps      924.1 ps
    FF      hclk   hold        5.2 ps        5.4 ps

The new flops' data inputs have 1,568.7 ps of setup and 85.1 ps of hold at
SS, and 1,777.7 ps and 36.1 ps at FF, so the repair session found nothing
to mend at its 2 ps hold margin. The ``hclk`` tree gained two sinks, and its
skew at SS went from 1.3 to 1.6 ps.

Power
-----

Sign-off's power on the workload was 59.296 mW for release 1.1 against
59.311 mW for 1.0. The 29 cells are 2.7 um2 of 18,718, and the response
flops switch only on an ERROR response. The drop of 0.015 mW was not traced
further. It is a workload run of the patched bench, whose bus model
differs from 1.0's.

Not checked
-----------

* The ECO was not tried with neighbouring nets held as special wires,
  because the incremental route touched no neighbour.
* The allowance of six rerouted nets in the goal was not exercised: the run
  is deterministic and rerouted exactly the 49.
