Clock tree and hold
===================

These runs built the clock trees on the placement of RTL commit 7c3af48
and repaired setup and hold behind them (``make clock-tree``, then
``make global-route``). The tree figures below are from the run that went on
to routing.

Trunk
-----

The ``clk`` root buffer (BUFx16f) stands in the mid-height channel at the die
centre, at (81.54, 130.55) um. It drives one BUFx12 branch buffer for each
quadrant and for the strips north and south of the spine, placed at the
centre of the sinks that it takes from the port's net. The tree builder then
balances everything below the trunk, each clock gate's output included, with
``-max_skew`` 30 ps and clock wires estimated on M5.

============  =====================================================  ==================
branch        sinks on the port's net                                at (um)
============  =====================================================  ==================
southwest     1,051 registers and gates                              17.5, 95.0
northwest     365                                                    10.2, 154.4
south         457 (pass-through stage A, re-encoder side)            55.3, 23.7
north         415 (fetch, pass-through stage B)                      85.1, 255.7
southeast     3 gates (decoder 3 and two pixel-output gates)         83.5, 125.7
northeast     2 gates (decoder 2 and one pixel-output gate)          106.3, 196.4
============  =====================================================  ==================

Almost every register of the east half sits behind a gate, so the east
branches drive only gates. The builder reported 395.7 to 412.2 ps of latency
and 16.5 ps of skew at SS on estimated wires. Without the trunk it gave 377 to
401 ps, so the trunk costs about 15 ps of insertion delay. ``hclk`` got its
own tree from its port in the west, 108 ps at SS.

Macro clocks
------------

Each macro's clock pin is the only load of its wrapper's clock gate, and the
pin carries 25 fF. The pins were taken off their nets while the trees were
built and put back after, so the builder saw each wrapper gate as an ordinary
register pin. The macros then got their clock one gate delay after the
registers, 87 to 120 ps late at SS against a mean of 446 ps. Each wrapper
gate was moved up its own branch to the tree net that brings the macro pin
nearest the mean. The pins now lie between 5 ps early and 22 ps late
(``reports/macro_clocks.rpt``), which halves the hold the macro inputs need.

Scan enable
-----------

Electrical repair had left ``scan_en`` a ragged chain of 1,874 cells and 16
levels, with 1.4 ns between its first and last arrival in shift and one slew of
336 ps against the 320 ps limit. The stage takes it out and builds a tree of
2,341 RVT buffers in five levels. Its leaves drive at most 24 pins each and
are found by halving the sinks across their longer side.

Hold and scan order
-------------------

The first tree runs spent most of their hold buffers on the shift inputs.
Placement order had put 24,972 of the 33,300 chain links between registers
on different leaves of the tree, where the derates on the separate clock
paths eat the flop's clock-to-output at FF. Each chain now keeps its flops,
its first and its last, and takes the rest leaf by leaf in the order that it
first met the leaves. Hold cells also include the kit's HB delay cells, which
the other repairs may not use. The table is from the placement before the
macro spacing change (record "Macro spacing"):

====  ===========  ===========  ===========================  ============  ==========
run   hold margin  delay cells  scan order                   hold buffers  chain wire
====  ===========  ===========  ===========================  ============  ==========
1     15 ps        no           placement                    19,013        89 mm
2     5 ps         no           placement                    13,874        89 mm
3     5 ps         yes          placement                    10,425        89 mm
4     5 ps         yes          leaves in tree order         1,246         142 mm
5     5 ps         yes          leaves as first met (kept)   2,182         112 mm
====  ===========  ===========  ===========================  ============  ==========

In run 3, 9,604 of the 10,425 hold cells stood before shift inputs. On the
final placement the order took leaf changes from 24,972 to 4,549 and chain
wire from 88.8 to 107.2 mm, and hold repair added 3,688 cells at the tree and
1,820 at global route.

Shift mode
----------

The first full route met hold in ``func`` but missed it in ``shift`` at FF by
25.1 ps on 156 ends. ``scan_en`` is budgeted against both clocks in shift, and
on the path that starts at ``hclk`` (62 ps of latency at FF) and ends at a
``clk`` register (266 ps) its tree was 58 ps faster extracted than estimated.
Repair now times both modes at both corners at the tree, at global route and
in the ECO round, which brought shift at FF to +7.6 ps.

==================  ==========  ==========
figure (SS)         first tree  kept
==================  ==========  ==========
setup WNS           32.6 ps     37.0 ps
hold WNS, FF        5.8 ps      6.6 ps
hold buffers        19,013      3,688
cells               104,319     95,523
SLVT share          2.9%        3.4%
==================  ==========  ==========

The trees were judged here on estimated wires only. The extracted figures are
in the record "First routed layout".
