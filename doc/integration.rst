Integration notes
=================

``vdcm_decoder`` is one flat hard block of 163.080 x 261.090 um. These are
the rules that the chip around it must keep, and what it delivers. The
figures come from the layout of run "Release 1.0" (``runs/``), unless a
line says otherwise. Release 1.1 changes only the AHB-Lite response, and
section Release 1.1 lists what differs. The 1.1 GHz grade is release 1.1
built for a faster ``clk`` in the same slot, and section 1.1 GHz grade
lists what differs.

Views
-----

====================================  ==================================================
file                                  contents
====================================  ==================================================
``handoff/vdcm_decoder.lef``          abstract: outline, pins, M1 to M7 blocked over the
                                      die, VDD and VSS straps on M9
``handoff/vdcm_decoder_ss.lib``       timing model at SS (0.63 V, 100 C)
``handoff/vdcm_decoder_tt.lib``       timing model at TT
``handoff/vdcm_decoder_ff.lib``       timing model at FF
``handoff/vdcm_decoder_func.sdc``     constraints of the functional mode
``handoff/vdcm_decoder_shift.sdc``    constraints of scan shift
====================================  ==================================================

Each file names the commit of the sources it was built from in its first
lines. A released level keeps its release's commit there, and its rebuild
must repeat the release's SHA-256 of GDS, netlist and SPEF. ``make handoff`` writes them again, with the GDS, the final netlist
and the SPEF, into ``build/handoff/``; those three are build products, and
the release record gives their SHA-256. Sign-off checks that the committed
views equal the ones just built.

The timing models are written one corner a session, with the SPEF of the
final layout and without the ports' driving cell, which the chip's own
drivers replace. They carry the 5% OCV derates of the block's constraints
but not its clock uncertainty. The SDC files are the block's own
constraints as sign-off reads them, with each port budget tied to the
register named in its ``-reference_pin``.

Pins
----

Pins sit on the die edge, from the LEF:

======================================  =====  ======  ========  ==============================
interface                               edge   pins    layers    span along the edge (um)
======================================  =====  ======  ========  ==============================
frame-memory requests (``fm_req``)      north  35      M5, M7    2.3 to 21.8 (from west)
frame-memory responses (``fm_rsp``)     north  131     M5, M7    22.4 to 160.8, both sides of
                                                                 ``pt_out_``
pass-through exit (``pt_out_``)         north  281     M5, M7    51.7 to 111.4, in bit order
pass-through entry (``pt_in_``)         south  281     M5, M7    51.7 to 111.4, in bit order
re-encoder pixels (``re_px_``)          south  99      M5, M7    113.7 to 153.9
re-encoder requests (``re_req_``)       south  17      M5, M7    154.3 to 160.8
scanout (``so_``)                       east   100     M4, M6    109.2 to 152.0 (from south)
AHB-Lite (``ahb_``)                     west   93      M4        111.3 to 151.5
clocks, resets, ``scan_en``             west   5       M4        109.6 to 130.3
scan in and out                         west   32      M6        6.0 to 255.1
======================================  =====  ======  ========  ==============================

Signals use M1 to M7 inside the block, and the LEF blocks M1 to M7 over the
whole die. ``pt_in_`` and ``pt_out_`` lie under and over the macro spine
at the same positions, so the pass-through bus runs straight across the die
in two flop stages.

Clocks and resets
-----------------

* ``clk`` is 1.0 GHz and ``hclk`` 250 MHz, asynchronous to each other.
  Both enter on the west edge. In scan shift both run at 100 MHz.
* ``rst_n`` may be asserted and released asynchronously. It must stay low
  for at least 8 ``clk`` cycles.
* The frame-memory controller's read channel and the re-encoder's ports
  run on ``clk`` and must be reset with ``rst_n``, so that no read burst
  or re-encoder job is left half done across a decode-domain reset.
* ``hresetn`` must be released synchronously to ``hclk``, as AHB-Lite
  requires. It is timed as an AHB input.

Clock insertion delay from the clock pin to the registers, on the final
layout's extracted wires (the flow's final reports, one corner a session):

=====  ======  ==================  =========  ========
clock  corner  registers (ps)      mean (ps)  skew (ps)
=====  ======  ==================  =========  ========
clk    SS      391.2 to 430.8      403.4      39.6
clk    TT      286.4 to 322.0      298.9      35.5
clk    FF      225.8 to 260.7      240.1      34.9
hclk   SS      123.7 to 125.0      124.4      1.3
hclk   TT      87.5 to 89.0        88.2       1.5
hclk   FF      67.1 to 68.7        67.9       1.6
=====  ======  ==================  =========  ========

The chip's clock tree should be balanced to the mean, so that the chip's
registers on the block's ports see the clock when the block's registers
do. The macros' clock pins hang on the register tree behind their gates and
are not in these figures.

Port budgets
------------

Each budget is the share of the cycle left to the chip outside the block,
counted from the mean clock arrival at the block's registers: an input may
arrive up to the budget after that mean edge, and an output must be
captured no sooner than the budget before the next one.

=====================  =======================  ==========================
interface              edge                     budget outside the block
=====================  =======================  ==========================
frame-memory read      north                    500 ps in and out
pass-through exit      north                    400 ps
pass-through entry     south                    400 ps
re-encoder             south, east part         400 ps in and out
scanout                east                     450 ps in and out
AHB-Lite, ``hresetn``  west                     2.0 ns in and out
scan                   west                     40% of the period
=====================  =======================  ==========================

In the block's SDC, ``at_mean_arrival`` turns each budget into an input or
output delay against the register whose clock arrival is nearest the mean,
with ``-reference_pin``, so the budget moves with the tree. The Liberty
models count from the clock pin instead, so their arcs include the
insertion delay above. ``scripts/check_port_budgets.py`` reads every
port's setup and output arc in the SS and FF models and checks that each
leaves its budget outside, with the clock periods and scan budgets read
from the level's functional SDC. It takes the tree's latest arrival for inputs
and its earliest for outputs, from the models' clock tree arcs, so it errs
on the safe side. The worst margins:

====================================  ========  ==========  ==========
interface                             arc       SS (ps)     FF (ps)
====================================  ========  ==========  ==========
``fm_rsp_`` in                        setup     128.6       280.9
``fm_req_ready`` in                   setup     267.2       372.0
``fm_req_``, ``fm_rsp_ready`` out     output    177.0       336.1
``pt_in_`` in                         setup     334.5       462.3
``pt_out_`` out                       output    317.4       461.9
``re_req_`` in                        setup     183.9       361.9
``re_px_ready`` in                    setup     212.4       375.9
``re_`` out                           output    270.5       423.3
``so_ready`` in                       setup     133.1       309.8
``so_`` out                           output    225.4       387.2
AHB in, ``hresetn``                   setup     1,388.6     1,699.9
AHB out                               output    1,814.9     1,908.6
====================================  ========  ==========  ==========

``rst_n`` is asynchronous and bounded inside the block by a maximum delay
of one ``clk`` period to its synchronizer. ``scan_en`` has no arc in the
functional mode, where it is held at 0. 21 AHB inputs (``ahb_hsize``,
``ahb_hburst``, ``ahb_hprot``, ``ahb_haddr[1:0]``, ``ahb_htrans[0]`` and
``ahb_hwdata[31:24]``) and ``fm_rsp_last`` are not read, so these have no
arc. In release 1.0 ``ahb_hreadyout`` and ``ahb_hresp`` are constant and
have no arc either.

The pass-through takes exactly two ``clk`` cycles from ``pt_in_`` to
``pt_out_``.

Ordering rules
--------------

Three ordering rules join the pass-through and the re-encoder to the read
port and the registers:

* The frame-memory controller must finish a write that it sees on
  ``pt_out_`` before any read request that it accepts in a later cycle.
* The re-encoder must write back the slice of every job that it requests,
  ascending, with the slice's last 256-bit word last. Until that word has
  passed, the block holds scanout reads of the slice, the next frame start
  and the next re-encoder request.
* The re-encoder must make no request from a write of the geometry,
  ``BITS_PER_PIXEL`` or ``FRAME_BASE`` until the second ``so_frame_start``
  after it, or, with scanout stopped, until 24 ``hclk`` cycles after it
  and after the cycle of the last frame's final beat.

Reset and programming
---------------------

1. Hold ``rst_n`` low for at least 8 ``clk`` cycles and ``hresetn`` low
   for at least one ``hclk`` cycle, with both clocks running. Release
   ``hresetn`` on an ``hclk`` edge.
2. Write ``PANEL_WIDTH``, ``PANEL_HEIGHT``, ``SLICE_HEIGHT``,
   ``BITS_PER_PIXEL`` and ``FRAME_BASE``. An access is served in the first
   ``hclk`` cycle after ``hresetn`` rises.
3. Read ``STATUS`` until bit 1 is 0: the decode domain has left reset and
   holds the register set. This takes at most 24 ``hclk`` cycles after
   the domain leaves reset.
4. Set ``CONTROL.enable``. The first frame starts after the start latency
   ``L`` below, and frames then follow one another.
5. ``FRAME_COUNT`` counts completed frames, and ``ERRORS`` keeps decode
   errors until they are written back as ones (releases 1.0 to 1.3 also
   clear them at a decode reset).

A write to the geometry during a frame takes effect at the next frame. To
stop, clear ``CONTROL.enable``: the frame in flight finishes.

Re-encoder bounds at 1440 x 3200 and 144 Hz
-------------------------------------------

The bounds of the interface specification (section Re-encoder jobs), for
slices of ``W`` = 360 by ``H`` = 20 (the reset value of
``SLICE_HEIGHT``), a frame-memory round trip ``R`` of 69 cycles (the most
that sustained scanout at 12 bpp allows in these slices, section
Frame-memory reads) and the decoder latency ``P`` of 96 cycles, at 1.0 GHz:

====================================  ===============================  ================
bound                                 formula                          value
====================================  ===============================  ================
start latency of a frame or row       ``L = 11 * (R + 16) + P``        1,031 cycles
wait for a request's first beat       ``2 * W * H + 512 + R + P``      15,077 cycles
hold-off of scanout by a job          ``W * H + R + P + L``            8,396 cycles
====================================  ===============================  ================

The wait grows by the cycles ``so_ready`` is low and the hold-off by the
cycles ``re_px_ready`` is low. A frame of 1440 x 3200 pixels takes
1,152,000 cycles at four pixels a cycle, and a frame period at 144 Hz is
6,944,444 cycles, so a job's hold-off fits between frames many times over.

Scan
----

Every flop is a scan flop. The ASAP7 scan flop has only an inverted output,
so each chain inverts from one flop to the next. In ``shift`` both clocks
run at 100 MHz, ``scan_en`` is 1 and every scan port has 40% of the period
as its budget (4.0 ns). In ``func`` ``scan_en`` must be held at 0; it also
holds the clock gates' test enables low.

=======================  ======  ==============  ===========================
chains                   clock   flops a chain   scan ports
=======================  ======  ==============  ===========================
0 to 14                  clk     2,212 to 2,237  ``scan_in[14:0]``,
                                                 ``scan_out[14:0]``
15                       hclk    235             ``scan_in[15]``,
                                                 ``scan_out[15]``
=======================  ======  ==============  ===========================

A full shift takes 2,237 cycles. ``make scan-shift-final`` shifts a
pattern through every chain of the final netlist. No chain ends on a
synchronizer's first stage.

Power
-----

Signals use M1 to M7. M8 and M9 carry the block's power mesh. The chip's
pad-layer grid must drop onto the block's M9 straps through V9 at points
25 um apart along each strap; sign-off is run with those points as the
only sources (``signoff/vdcm_decoder.sources.toml``). Edge feeds alone
cannot hold the 2% static drop, because the macros and the densest logic
sit at the die centre. The 2% limit is the block's own share. The chip
grid's drop above M9 adds to it.

Power on the workload run of the bench, from sign-off's power check at
TT (run "Release 1.0"), with the macros' estimates of the specification
added to their Liberty power:

==================================  ==========
part                                power (mW)
==================================  ==========
registers                           13.8
clock trees and clock gates         7.5
other logic                         5.4
line buffers (4), Liberty           4.4
input buffers (4), Liberty          2.2
macro estimates, 4 x 4.0 + 4 x 2.5  26.0
total                               59.3
==================================  ==========

Leakage is 1.2 mW of it. The block has one supply, so VDD and VSS each
carry the whole current, 84.7 mA at 0.7 V. It enters at 150 points on the
VDD straps and 140 on the VSS straps, 0.56 mA and 0.61 mA a point on
average. The static drop with ideal supplies at those points is 3.3 mV
(0.48%) on VDD and 3.9 mV (0.56%) on VSS. It covers the block's own grid
from M9 down to the cells' rails and the macros' pins, with every
instance's power from the workload. The chip's grid above M9 and the
package are not in it.

Known limits
------------

* The SRAM macros have typical views only. Sign-off derates them by 10%
  at every corner, and the figures of paths through them, the macros'
  power and the IR drop are estimates.
* Two mutants survive sign-off's mutants check: the dequantizer loading its
  QP and mode copies every cycle, and the output stage's job flag losing
  its reset. Neither changes a port under legal stimulus (run record
  "Mutants and coverage").
* The sign-off DRC deck runs on a sample of windows of the GDS, and its
  markers lie in rules that the kit's stock blocks break too, as the
  release record lists. The SRAM macros have no GDS, so their cells stay
  empty in the block's GDS and the chip's merge must supply them.
* Hold inside the block is at least 4.8 ps at FF. A chip-level analysis
  that times the block flat, with the chip's own clock tree in front of
  it, can read hold inside the block a few ps worse than the block alone,
  and must then repair it.

Release 1.1
-----------

Release 1.1 answers a transfer to an unlisted address, and a write to a
read-only register, with the AHB-Lite ERROR response (interface
specification, section Bus responses). We made it as an ECO on the routed
1.0 layout. It adds 29 cells beside the AHB pins on the west edge and
removes two tie cells, and no other cell moves. The outline, the pins and
their order, and the port budgets are those given above, and the clock
trees differ only by the two new ``hclk`` sinks. The figures in this
section come from the release 1.1 layout.

Ports
~~~~~

* ``ahb_hreadyout`` and ``ahb_hresp`` come from flops on ``hclk``, reset
  synchronously by ``hresetn``, and leave through the port buffers that
  held them constant in 1.0. Both now have a clock-to-output arc in the
  Liberty models and are timed against the 2.0 ns AHB output budget.
* Every other port is as in 1.0.

The worst margins of the AHB ports against their budgets, from the release
1.1 Liberty models, are below. The other interfaces keep their 1.0 margins
to within 0.1 ps.

====================================  ========  ==========  ==========
interface                             arc       SS (ps)     FF (ps)
====================================  ========  ==========  ==========
AHB in, ``hresetn``                   setup     1,380.2     1,695.5
AHB out                               output    1,814.9     1,908.1
====================================  ========  ==========  ==========

The hready loop
~~~~~~~~~~~~~~~

The fabric's multiplexer returns ``ahb_hreadyout`` to the block as
``ahb_hready``. One ``hclk`` period of 4.0 ns must therefore hold the
block's clock-to-output, the multiplexer with its wires, and the block's
setup on ``ahb_hready``. The block's share, from the release 1.1 Liberty
models at 4 fF load and the smallest input slew of their tables:

======  =============================  =======================  =============
corner  ``hclk`` to ``ahb_hreadyout``  ``ahb_hready`` setup     block's share
======  =============================  =======================  =============
SS      0.21 to 0.22 ns                0.47 ns rising,          about 0.70 ns
                                       0.42 ns falling
FF      0.12 ns                        0.22 ns rising,          about 0.34 ns
                                       0.20 ns falling
======  =============================  =======================  =============

At SS this leaves about 3.3 ns for the multiplexer and its wires. The
master and the other slaves take the same HREADY, so their setup must also
fit after the multiplexer. The loop is a chip-level path, and the chip
should time it from the Liberty models. The two 2.0 ns port budgets alone
do not describe it, because an output that used its whole budget and an
input that arrived at the end of its own would leave nothing of the period.

Views
~~~~~

Release 1.1's views are in ``handoff_1_1/``, under the same file names as
release 1.0's: the abstract LEF, the Liberty models at SS, TT and FF, and
the SDC of ``func`` and ``shift``. ``make LEVEL=eco1 handoff`` builds them
into ``build/eco1/handoff/`` and ``make LEVEL=eco1 handoff-commit`` copies
them. Release 1.0's views stay in ``handoff/``, and each release's sign-off
compares its own folder with its rebuild. The LEF is that of 1.0 apart
from the commit in its header.

The GDS is now written with zero time stamps and the SPEF with a fixed
date, so the SHA-256 of both repeats on a rebuild. The release record
lists them with the SHA-256 of the final netlist.

Scan and timing
~~~~~~~~~~~~~~~

The two response flops are stitched at the end of chain 15, ahead of its
scan-out port buffer. Chain 15 now has 237 flops, and ``scan_out[15]``
comes from the new last flop, ``u_ahb_registers.ahb_hresp``. A full shift
still takes 2,237 cycles.

Timing in the flow's final reports is that of 1.0, apart from the two new
sinks on the ``hclk`` tree:

==============================  ============  ============
figure                          release 1.0   release 1.1
==============================  ============  ============
func setup at SS                +46.7 ps      +46.7 ps
hold at SS                      +20.8 ps      +20.8 ps
hold at FF                      +4.8 ps       +4.8 ps
``clk`` skew at SS              39.6 ps       39.6 ps
``hclk`` registers              235           237
``hclk`` skew at SS             1.3 ps        1.6 ps
placed standard cells           93,709        93,736
==============================  ============  ============

1.1 GHz grade
-------------

The grade ``vdcm_decoder_1100`` is the release 1.1 function built afresh
for a ``clk`` of 909 ps (1.1 GHz). It drops into the same slot: the outline,
every pin's position, layer and order, and the power grid and its feed
points are those of releases 1.0 and 1.1, and sign-off's frozen check holds
the pins, pin order and outline to the 1.0 layout. The chip's floorplan and
its routes to the block take either grade unchanged. ``hclk``, the scan
shift clocks, the reset rules and the port budgets in ps are as above. The
figures in this section come from the grade's layout.

Views
~~~~~

The grade's views are in ``handoff_1100/``, under the same file names: the
abstract LEF, the Liberty models at SS, TT and FF, and the SDC of ``func``
and ``shift``. ``make LEVEL=1100 handoff`` builds them into
``build/1100/handoff/`` and ``make LEVEL=1100 handoff-commit`` copies them.
Its SDC has ``clk`` at 909 ps, the crossing and ``rst_n`` bounds at 909 ps
and the decode-domain scan ports at 364 ps (40% of the period).

Clocks
~~~~~~

Clock insertion delay on the grade's extracted wires:

=====  ======  ==================  =========  ========
clock  corner  registers (ps)      mean (ps)  skew (ps)
=====  ======  ==================  =========  ========
clk    SS      420.4 to 459.9      430.7      39.5
clk    TT      304.1 to 340.5      316.4      36.4
clk    FF      238.2 to 273.3      251.9      35.1
hclk   SS      100.2 to 102.0      101.1      1.7
hclk   TT      69.8 to 72.0        71.0       2.2
hclk   FF      52.6 to 55.3        54.2       2.8
=====  ======  ==================  =========  ========

The ``clk`` insertion is about 27 ps longer than release 1.1's at SS. A chip
that takes either grade must balance its tree to the grade it holds.

Port budgets
~~~~~~~~~~~~

The worst margins of the grade's Liberty models against the budgets, judged
at 909 ps:

====================================  ========  ==========  ==========
interface                             arc       SS (ps)     FF (ps)
====================================  ========  ==========  ==========
``fm_rsp_`` in                        setup     84.7        214.7
``fm_req_ready`` in                   setup     165.0       280.6
``fm_req_``, ``fm_rsp_ready`` out     output    182.7       285.5
``pt_in_`` in                         setup     218.1       364.4
``pt_out_`` out                       output    210.5       355.8
``re_req_`` in                        setup     165.2       303.9
``re_px_ready`` in                    setup     131.6       290.3
``re_`` out                           output    160.2       323.2
``so_ready`` in                       setup     103.7       247.5
``so_`` out                           output    127.1       287.5
scan in, chains 0 to 14               setup     235.6       373.9
scan out, chains 0 to 14              output    229.8       371.0
AHB in, ``hresetn``                   setup     1,388.2     1,696.2
AHB out                               output    1,811.7     1,907.4
====================================  ========  ==========  ==========

Frame-memory round trip
~~~~~~~~~~~~~~~~~~~~~~~

The frame-memory controller answers in ns, and the decoder's bound is in
``clk`` cycles: sustained scanout at 12 bpp in slices of 360 x 20 allows a
round trip ``R`` of at most 69 cycles from a request's acceptance to its
first beat (interface specification, section Frame-memory reads). The
controller must therefore answer within:

=========  ============  ====================  ===================
grade      ``clk``       round trip (cycles)   round trip (ns)
=========  ============  ====================  ===================
1.0, 1.1   1.0 GHz       69                    69.0
1.1 GHz    1.1 GHz       69                    62.7
=========  ============  ====================  ===================

A controller that answers in 69 ns keeps 4.0 Gpixel/s at 1.0 GHz but
gives the grade only 76 cycles, about 10% short of 4.4 Gpixel/s at 12 bpp.
The bench's memory model answers in cycles, so it does not show this. The
re-encoder bounds above hold in cycles for both grades and are 9% shorter
in ns for the grade.

Power
~~~~~

Power on the workload run at 909 ps, from sign-off's power check at TT
(run record "1.1 GHz grade: trial"), with the macros' estimates at 1.1 GHz
added to their Liberty power, against release 1.1 at 1.0 GHz:

==================================  ============  =============
part                                1.1 (mW)      grade (mW)
==================================  ============  =============
registers                           13.8          15.2
clock trees and clock gates         7.5           8.0
other logic                         5.4           6.0
line buffers (4), Liberty           4.4           4.8
input buffers (4), Liberty          2.2           2.3
macro estimates                     26.0          28.6
total                               59.3          64.8
==================================  ============  =============

Leakage is 1.2 mW of it. VDD and VSS each carry 92.6 mA at 0.7 V, through
the same 150 and 140 feed points as release 1.1, 0.62 mA and 0.66 mA a
point on average. The static drop with ideal supplies at those points is
4.1 mV (0.59%) on VDD and 4.3 mV (0.61%) on VSS. The workload's energy is
the same as at 1.0 GHz (637 nJ), since the grade does the same work in
fewer ns.

Low-power level
---------------

The low-power level ``vdcm_decoder_lp`` is the release 1.1 function built
afresh at 1.0 GHz for less power on the workload. A chip takes release 1.1
or the low-power level in the same slot with the same function: the
outline, every pin's position, layer and order, and the power grid and its
feed points are those of release 1.1, and sign-off's frozen check holds the
pins, pin order and outline to the 1.0 layout. The constraints, port
budgets, reset rules and scan ports are release 1.1's. The figures in this
section come from the level's routed layout (run record "Low-power level:
routed"), which the release run (run record "Release 1.3") rebuilt byte for
byte and signed off.

Views
~~~~~

The level's views are in ``handoff_lp/``, under the same file names: the
abstract LEF, the Liberty models at SS, TT and FF, and the SDC of ``func``
and ``shift``. ``make LEVEL=lp handoff`` builds them into
``build/lp/handoff/`` and ``make LEVEL=lp handoff-commit`` copies them. The
SDC is that of release 1.1. The inferred clock gates are inside the block
and change nothing at its pins; in shift, ``scan_en`` opens them all.

Clocks
~~~~~~

Clock insertion delay on the level's extracted wires:

=====  ======  ==================  =========  ========
clock  corner  registers (ps)      mean (ps)  skew (ps)
=====  ======  ==================  =========  ========
clk    SS      400.0 to 451.4      417.9      51.5
clk    TT      290.9 to 335.9      311.2      45.1
clk    FF      229.4 to 271.0      251.5      41.6
hclk   SS      138.0 to 145.5      141.7      7.5
hclk   TT      97.7 to 103.1       100.7      5.4
hclk   FF      74.9 to 79.3        77.5       4.4
=====  ======  ==================  =========  ========

At SS the ``clk`` mean insertion is 15 ps longer than release 1.1's
(403.3 ps) and its spread 12 ps wider, since the gated branches sit one
gate deeper; the ``hclk`` mean is 17 ps longer (124.4 ps). A chip that takes either implementation must balance its trees
to the one it holds.

Port budgets
~~~~~~~~~~~~

The worst margins of the level's Liberty models against the budgets:

====================================  ========  ==========  ==========
interface                             arc       SS (ps)     FF (ps)
====================================  ========  ==========  ==========
``fm_rsp_`` in                        setup     154.4       299.8
``fm_req_ready`` in                   setup     261.0       370.3
``fm_req_`` out                       output    197.2       343.0
``fm_rsp_ready`` out                  output    188.3       340.8
``pt_in_`` in                         setup     337.6       458.1
``pt_out_`` out                       output    319.6       447.2
``re_req_`` in                        setup     162.2       335.1
``re_px_ready`` in                    setup     189.9       348.1
``re_`` out                           output    223.8       415.7
``so_ready`` in                       setup     179.6       326.9
``so_`` out                           output    242.3       386.6
scan in, chains 0 to 14               setup     293.9       425.1
scan out, chains 0 to 14              output    232.2       403.0
AHB in, ``hresetn``                   setup     1,356.8     1,686.0
AHB out                               output    1,808.8     1,912.0
====================================  ========  ==========  ==========

Power
~~~~~

Power on the workload run at 1.0 GHz, from sign-off's power check at TT
(run record "Low-power level: first sign-off"), with the macros' estimates
added to their Liberty power, against release 1.1:

==================================  ============  ==================
part                                1.1 (mW)      low-power (mW)
==================================  ============  ==================
registers                           13.8          10.6
clock trees and clock gates         7.5           6.3
other logic                         5.4           5.3
macros, Liberty                     6.6           6.6
macro estimates                     26.0          26.0
total                               59.3          54.8
==================================  ============  ==================

Leakage is 1.2 mW of it. VDD and VSS each carry 78.4 mA at 0.7 V, through
the same 150 and 140 feed points as release 1.1, 0.52 mA and 0.56 mA a
point on average. The static drop with ideal supplies at those points is
4.7 mV (0.67%) on VDD and 3.9 mV (0.56%) on VSS, both at a clock buffer
near the centre of the die. The workload's energy is 589 nJ against 637 nJ.
Over the scanout beats alone the flow's report gives 58.7 mW against
63.6 mW for release 1.1.

Release 1.4
-----------

Release 1.4 (``vdcm_decoder_r14``) is the low-power level rebuilt with five
faults of the register and scanout behaviour mended. A chip takes it in the
slot of releases 1.1 and 1.3: the outline, every pin's position, layer and
order, and the power grid and its feed points are those of release 1.1, and
sign-off's frozen check holds the pins, pin order and outline to the 1.0
layout. The constraints, port budgets and scan ports are release 1.1's.
What software and the neighbours see differs from releases 1.0 to 1.3 only
where the interface specification says "from release 1.4": ``ERRORS``
through a decode-domain reset and right after its clear, ``STATUS`` and
``FRAME_COUNT`` after ``hresetn`` and around ``rst_n``, and scanout around
a re-encoder job run inside a frame, whose hold-off is now counted between
slice rows only. After ``hresetn`` the block sends its configuration to the
decode domain three ``hclk`` cycles later than before, still within the
24 ``hclk`` cycles that a write takes to reach it. The figures below come
from the level's sign-off and the flow's reports on its routed layout (run
record "Release 1.4").

Views
~~~~~

The views are in ``handoff_1_4/``, under the same file names, built by
``make LEVEL=r14 handoff`` and copied by ``make LEVEL=r14 handoff-commit``.
The SDC is that of release 1.1.

Clocks
~~~~~~

Clock insertion delay on the level's extracted wires:

=====  ======  ==================  =========  ========
clock  corner  registers (ps)      mean (ps)  skew (ps)
=====  ======  ==================  =========  ========
clk    SS      418.6 to 468.1      435.2      49.6
clk    TT      311.1 to 344.8      324.2      33.7
clk    FF      246.0 to 277.6      261.5      31.7
hclk   SS      124.9 to 132.5      128.1      7.6
hclk   TT      88.4 to 94.0        90.9       5.5
hclk   FF      68.0 to 72.9        70.3       4.9
=====  ======  ==================  =========  ========

At SS the ``clk`` mean insertion is 17 ps longer than the low-power
level's (417.9 ps). A chip must balance its trees to the implementation
that it holds.

Port budgets
~~~~~~~~~~~~

The worst margins of the level's Liberty models against the budgets:

====================================  ========  ==========  ==========
interface                             arc       SS (ps)     FF (ps)
====================================  ========  ==========  ==========
``fm_rsp_`` in                        setup     157.0       312.9
``fm_req_ready`` in                   setup     193.0       348.9
``fm_req_`` out                       output    301.2       391.1
``fm_rsp_ready`` out                  output    196.4       348.4
``pt_in_`` in                         setup     309.6       455.5
``pt_out_`` out                       output    344.3       471.2
``re_req_`` in                        setup     173.7       359.0
``re_px_ready`` in                    setup     165.2       355.1
``re_`` out                           output    140.2       403.7
``so_ready`` in                       setup     147.0       328.9
``so_`` out                           output    204.7       384.4
scan in, chains 0 to 14               setup     231.6       423.0
scan out, chains 0 to 14              output    223.2       402.8
AHB in, ``hresetn``                   setup     1,416.7     1,711.8
AHB out                               output    1,810.1     1,902.9
====================================  ========  ==========  ==========

Power
~~~~~

Power on the workload run at 1.0 GHz from sign-off's power check at TT,
with the macros' estimates added, is 54.79 mW (22.20 mW in the cells),
against the low-power level's 54.85 mW. VDD and VSS each carry 78.3 mA at
0.7 V through the same feed points, and the static drop with ideal
supplies there is 3.3 mV (0.48%) on VDD and 3.8 mV (0.55%) on VSS.
