First routed layout
===================

This run took RTL commit 7c3af48 from detailed placement through the clock
trees, global and detailed routing, fill, the ECO round and the final views
(``make final THREADS=8``), then ran the whole sign-off once on the result::

    signoff run signoff/vdcm_decoder.toml -j 8 --out build/signoff-full

The clock trees and the hold repair are described in the record "Clock tree
and hold", and the floorplan change that the router needed in "Macro
spacing". The picture ``routed.png`` in this folder is this layout, with the
supply nets left out.

Stages
------

Each stage is timed in its own session on both corners, and from routing on
with the wires extracted by the kit's rules. The final reports load one
corner a session, as sign-off does.

===================  ==========  ==========  ==========  =========  ======  ======  =====
stage                setup SS    hold SS     hold FF     overflow   DRC     cells   SLVT
===================  ==========  ==========  ==========  =========  ======  ======  =====
clock tree           37.0 ps     20.2 ps     6.6 ps      --         --      95,523  3.4%
global route         30.3 ps     26.1 ps     9.2 ps      0          --      97,343  3.3%
detailed route       --          --          --          --         0       97,343  3.3%
ECO (nothing left)   43.9 ps     25.5 ps     7.6 ps      --         0       97,343  3.3%
===================  ==========  ==========  ==========  =========  ======  ======  =====

No stage has a failing end, so every TNS is 0. The shift mode has at least
726 ps of setup slack and the same hold figures. Global routing used 20.6% of
the tracks and its fullest spot reached 100% of what detailed routing can
fill, so no layer got an adjustment. The router's checker left no marker,
and no signal is above M7.

The ECO round found no setup, hold, slew, load or fanout miss on the
extracted wires and saved the database as it was. Its repair branch was run
once on a scratch copy with the threshold raised to 8 ps, where it added 818
hold buffers, rerouted 1,611 nets without a violation and took 61 s.

Clock figures on the extracted wires:

=======================  ================  ================
figure                   SS                FF
=======================  ================  ================
clk insertion delay      401.5 to 444.8    232.0 to 257.7
clk mean, skew           410.9, 43.3 ps    241.6, 25.7 ps
hclk insertion delay     122.1 to 123.6    66.0 to 67.6
port registers of clk    within 12 ps      within 12 ps
=======================  ================  ================

The cells are 97,343 (18,983 um2) with 46.1% LVT, 50.6% RVT and 3.3% SLVT.
The die is 163.08 x 261.09 um and 58% of the core is used. Fill puts 578,527
cells in every site left between the 5,223 taps.

Sign-off
--------

The verdict is ``SIGNOFF FAIL``. 28 checks passed, and only ``record``
failed, because ``runs/signoff.csv`` has no row for the block yet. A run with
``--record`` writes that row. It was not made, since the whole sign-off was to
run once, and it would take another 91 minutes.

======================  =====================================================
figure                  sign-off
======================  =====================================================
setup slack             55.6 ps (func SS), 734 ps (shift SS)
hold slack              7.6 ps (FF), 14.4 ps (TT), 25.3 ps (SS)
clock latency, skew     413 ps and 46.5 ps at SS
port skew               37 ps in shift (limit 500), 13 ps in func (limit 50)
clock slew at TT        25.7 ps (limit 60)
router violations       0, with no open or short in 100,750 nets
DRC                     0 judged markers, and 190,295 in 15 rules that
                        stock blocks break too
LVS                     pass, macros as black boxes from their LEF pins
power                   59.9 mW, 32.6 of it in the macros
static drop             0.48% on VDD, 0.55% on VSS (limit 2%)
======================  =====================================================

The sign-off setup slack is 12 ps better than the flow's 43.9 ps, and its
hold slack at FF equals the flow's.

Time and memory
---------------

==========================  ===========  ===========
step                        wall         peak
==========================  ===========  ===========
clock tree                  155 s        5.0 GB
global route                95 s         4.3 GB
detailed route              32 s         2.8 GB
fill                        5 s          0.8 GB
ECO (no-op)                 33 s         3.8 GB
final views                 10 s         1.0 GB
GDS                         26 s         1.0 GB
flow from synthesis         7.5 min      --
whole sign-off, -j 8        91 min       17.8 GB in one process,
                                         33.5 GB on the machine
==========================  ===========  ===========

Not run or not met
------------------

* ``record`` fails until a run with ``--record`` is committed.
* The drc deck ran on 92 of the die's 459 windows, as sign-off chooses.
* The first start of sign-off was stopped two minutes in, because the
  netlist reader refused a trunk buffer and its net of the same name. The
  buffers were renamed, the final stage now checks for such names, and the
  run above is on the renamed layout, whose DEF the committed scripts
  reproduce exactly.
* The floorplan check's layer item cannot read a routed database
  (``dbWire`` has no ``getShapes`` here), so on the routed database only its
  scan item was run. It found 16 chains, 15 on clk of 2,206 to 2,207 flops
  and one of 235 on hclk. Sign-off's routing check judged the layers instead.
* The bit-slice check passed on the routed database, with none of the 3,418
  registers moved from its site.
