VDC-M scanout decoder: specification
====================================

``vdcm_decoder`` reads fixed-rate compressed slices from frame memory,
decodes them in four slice decoders side by side, and sends RGB888 pixels
to the panel data path at four pixels a cycle. It also decodes single
slices for the re-encoder, and carries the re-encoder's 256-bit compressed
write bus across the die in two flop stages. It is one flat block on ASAP7,
clocked at 1.0 GHz, with eight SRAM macros.

The coded format below follows the structure of VESA VDC-M (8x2 blocks,
four substreams, transform, BP, BP-skip and MPP modes, a rate-buffer model
that sets QP, YCoCg-R). We do not have the standard's text, so conformance
with the VESA bitstream is not claimed. The reference model in ``model/``
is the definition of the format, and the RTL is bit-exact against it.

Ports, registers and transfer rules are in the interface specification.

Frame and slices
----------------

A frame is ``PANEL_WIDTH`` x ``PANEL_HEIGHT`` pixels. It is cut into one
column of slices per decoder, so slice width ``W = PANEL_WIDTH / 4`` and
slice height ``H = SLICE_HEIGHT``. The legal values are:

* ``W`` a multiple of 8, from 8 to 512 (``PANEL_WIDTH`` a multiple of 32,
  at most 2048);
* ``H`` a multiple of 2, at least 2, and ``PANEL_HEIGHT`` a multiple of ``H``;
* ``BPP`` (bits per pixel in 1/16 bit) from 96 to 192, that is 6.0 to 12.0.

Other values are not checked, and the decoded pixels are then undefined.

A slice is ``W/8`` block columns by ``H/2`` block rows of 8x2 blocks,
coded in raster order. Slices are decoded independently: no prediction
crosses a slice edge.

Every block has a budget of ``B = BPP`` bits (16 pixels at ``BPP/16``
bits). A slice has ``N = (W/8) * (H/2)`` blocks and a coded size of
``N * B`` bits. It is stored at a stride of ``S = ceil(N * B / 256)``
words of 256 bits, padded at its end, so each slice starts on a 256-bit
word and a re-encoded slice never shares a word with its neighbour. Slice
(row ``r``, column ``c``) starts at 256-bit word
``FRAME_BASE + (r * 4 + c) * S``, which is 128-bit word address
``2 * (FRAME_BASE + (r * 4 + c) * S)`` on ``fm_req_addr``.

Substreams and the demux
------------------------

The slice's data is a sequence of ``4 * S`` mux words of 64 bits. A fetch
beat of 128 bits holds two of them: bits 63:0 come first, then bits 127:64.
Each mux word belongs to one of four substreams:

====  ==========  ============================  =====================
ss    contents    per-block maximum ``MAXB``    first fill (words)
====  ==========  ============================  =====================
0     header      23 bits                       1
1     Y           160 bits                      3
2     Co          160 bits                      3
3     Cg          160 bits                      3
====  ==========  ============================  =====================

A substream is the concatenation of its mux words, and each mux word is
read from bit 63 down to bit 0. Each substream has a funnel that holds the
bits delivered to it and not yet used; ``f_k`` is its fill in bits.

The order of the mux words is fixed by the decoder's requests, which the
encoder reproduces:

#. First fill, before block 0: one word to ss0, then three words each to
   ss1, ss2 and ss3, in that order.
#. Block ``n`` is decoded in slot ``n``. Let ``f_k(n)`` be the fill of
   funnel ``k`` at the start of slot ``n``. If ``n < N - 1``, then during
   slot ``n`` substream ``k = 0, 1, 2, 3`` in turn receives
   ``max(0, ceil((2 * MAXB_k - f_k(n)) / 64))`` words. The last slot
   receives none.
#. Deliveries stop once the slice's ``4 * S`` words are all delivered.
   The words left over at the end of the slice are padding, and are skipped.

So ``f_k(n+1) = f_k(n) + 64 * words_k(n) - used_k(n)``. The rule keeps
``f_k(n) >= MAXB_k`` and ``f_k <= 2 * MAXB_k + 63`` (383 bits for a
component funnel, 109 for the header funnel), and no block ever waits for
a word that depends on its own length. Block ``n`` may use only the
``f_k(n)`` bits present at the start of its slot. Because the last slot
takes no words, the demux can fill the next slice's funnels while the last
block of a slice is decoded.

Block syntax
------------

The header substream holds, for each block, a 3-bit mode code, then for
the two BP modes four 5-bit BP vectors (subblock 0 first):

====  =========  ====================================
code  mode       component substreams
====  =========  ====================================
0     transform  16 coefficient levels, in groups
1     BP         16 residual levels, in groups
2     BP-skip    nothing
3     MPP        16 samples of fixed width
4-7   invalid    decode error
====  =========  ====================================

Levels are coded in four groups of four. A group is a 4-bit width ``w``,
then four ``w``-bit two's complement values (``w = 0`` gives four zeros).
Widths 0 to 9 are legal, so a level lies in -256 to 255 and a component
uses at most 4 x (4 + 36) = 160 bits a block. BP levels are in raster
order (line 0 pixels 0 to 7, then line 1). Transform levels are in the
coefficient order given below.

An MPP sample is unsigned, ``8 - m`` bits for Y and ``9 - m`` bits for Co
and Cg, where ``m = min(QP >> 1, 7)``, in raster order.

Rate buffer and QP
------------------

The decoder tracks the rate-buffer fullness ``F``, a signed count that
saturates to -32768 and 32767. ``F_0 = 0`` and after each block
``F_(n+1) = sat(F_n + used(n) - B)``, where ``used(n)`` is the block's
bits in all four substreams. The QP of block ``n`` comes from the
fullness two blocks back, so the parsers never wait for it:

``QP_n = clamp(4 + (F_(n-1) >>> 5), 0, 15)``, with ``F_(-1) = 0``.

``>>>`` is an arithmetic shift (floor division by a power of two) here and
below.

Dequantization: ``deq(L, QP) = (L * (4 + (QP & 3)) << (QP >> 2)) >>> 2``.
QP 0 gives the level itself, QP 15 gives 14 times it.

A stream must keep ``F_n >= -1024`` after every block. The encoder meets
this by stuffing. It codes group widths wider than the levels need, and a
BP-skip block that needs stuffing is coded as BP with zero levels, so no
reconstructed sample changes. A slice then ends with at most about 1,300
bits of padding, so the fetch stays ahead at slice boundaries. A stream
that spends less still decodes correctly, but scanout may pause at slice
boundaries while its padding is fetched. Above the rate, with the
frame-memory round trip within its bound (interface specification, section
Frame-memory reads), scanout has no gap while ``F_n <= 5900`` after every
block of a slice row that starts from empty input buffers and
``F_n <= 780`` in the other rows, and may pause where a stream rises above
these.

Reconstruction
--------------

Samples are Y (0 to 255), Co and Cg (-256 to 255). The neutral sample is
Y = 128, Co = Cg = 0, which is RGB (128, 128, 128). Block ``(bx, by)`` of
a slice covers slice columns ``x0 = 8 * bx`` to ``x0 + 7`` and the two
lines of block row ``by``. ``rec(r, x)`` is a reconstructed sample of the
current block row, and ``above(x)`` one of line 1 of block row ``by - 1``.
Every component is reconstructed the same way, and
``rec = clip(pred + residual)`` to the component's range.

Transform mode. Each component's 16 levels are dequantized to
coefficients ``C[0..15]``. ``C[0..3]`` and ``C[8..11]`` are the vertical
low and high band of the left half (columns 0 to 3), ``C[4..7]`` and
``C[12..15]`` those of the right half. For each half and band, the
horizontal inverse takes ``(a, b, c, d)`` to::

    e0 = a + c          e1 = a - c
    e2 = (b >>> 1) - d  e3 = b + (d >>> 1)
    x0 = e0 + e3   x1 = e1 + e2   x2 = e1 - e2   x3 = e0 - e3

Then each column's low value ``lo`` and high value ``hi`` give the
residuals of line 0 and line 1 by the inverse S-transform::

    line0 = lo + ((hi + 1) >>> 1)
    line1 = line0 - hi

Coefficients stay within 13 bits, horizontal outputs within 15 bits and
residuals within 16 bits, all signed.
The prediction is one value for each half and component:

* if ``by > 0``: ``(above(x0+4h) + ... + above(x0+4h+3) + 2) >>> 2``;
* else if ``bx > 0``: ``(rec(0, x0-1) + rec(1, x0-1) + 1) >>> 1``, for both halves;
* else the neutral sample.

BP mode. Subblock ``s`` (0 to 3) is columns ``x0+2s`` and ``x0+2s+1`` of
both lines. Its vector ``v`` picks the prediction of the pixel in line
``r`` and column ``x0+2s+j`` (``j`` = 0, 1):

* ``v < 16``: ``rec(r, x0 - 2 - v + j)``, from the 17 columns left of the block;
* ``v >= 16``: ``above(x0 + 2s + j + v - 24)``, the same for both lines.

A source outside the slice, or above the slice's first block row, gives the
neutral sample. The residual is ``deq(L, QP)`` of the level in the same
raster place.

BP-skip is BP with zero residuals. MPP gives
``(sample << m) + (m > 0 ? 1 << (m - 1) : 0)``, less 256 for Co and Cg.

Colour conversion is YCoCg-R, each output clipped to 0 to 255::

    t = Y - (Cg >>> 1)    G = Cg + t
    B = t - (Co >>> 1)    R = B + Co

Decode errors
-------------

A block has an error when its mode code is 4 to 7 (invalid mode), when a
group's width is 10 to 15 (substream overflow), or when it needs more bits
of a substream than ``f_k(n)`` (substream underflow). After an invalid mode
code the block's component substreams are not parsed. Each component stops
at its own first error. The status register's sticky bit of every error
type found in the block is set. That block and the rest of the slice are
output as RGB (128, 128, 128), and the next slice starts clean.

Underflow is judged on whole fields: the mode code, the four vectors
together, each width, each group's four values together, and a component's
16 MPP samples together. A width of 10 to 15 is an overflow even when its
values would also run short. If the mode code itself runs short, the
components are not parsed, as after an invalid mode. If only the vectors run
short, the components are still parsed for that mode. Nothing more of a
slice is parsed after its first error block, so no further error bit comes
from it. The encoder writes padding, and the unused tail of a substream's
last word, as zeros.

The funnel rule keeps ``f_k(n) >= MAXB_k`` only until the slice's words are
used up, and the first fill and first top-up hold about 1,000 bits ahead.
A slice of only a few blocks therefore gives most of its words to the
component substreams, which leaves little room for BP vectors. Slices of
the real panel (45 x 10 blocks at ``H`` = 20) are not affected.

Units
-----

=====================  ==========================================================
unit                   job
=====================  ==========================================================
``fetch_unit``         slice address generation, read requests of at most 4
                       beats against reserved input-buffer space, in-order
                       response routing onto one registered 128-bit write bus
``slice_decoder`` x4   one slice at a time: ``substream_demux``, four
                       ``substream_parser`` (header, Y, Co, Cg),
                       ``rate_control``, and ``block_datapath``
                       (``dequantizer``, ``inverse_transform``,
                       ``block_predictor``, ``reconstruction``,
                       ``color_convert``, ``block_buffer``)
``job_control``        scanout frames and re-encoder slice jobs
``pixel_output``       decoders' block buffers to ``so_`` in block order, and
                       re-encoder jobs to ``re_px_``
``pass_through``       ``pt_in_`` to ``pt_out_`` in two flop stages
``ahb_registers``      AHB-Lite slave and register file on ``hclk``
``config_sync``        configuration and status crossings
wrappers               ``sram_128x64``, ``sram_256x64``, ``clock_gate``,
                       ``synchronizer``, ``reset_synchronizer``
=====================  ==========================================================

Job control keeps two copies of the configuration. The frame copy is
taken at each frame start and serves that frame's slice rows and every
re-encoder job started inside it, so a register write or a fabric reset
in mid-frame changes nothing until the frame has ended. Between frames a
job uses the latest configuration. After a decode-domain reset no job or
frame starts until the register set has crossed again, which the fabric
side sends unasked when it sees that reset. After a job, its slice's
rewrite is pending until the slice's last 256-bit word leaves the
pass-through's second stage, which job control compares against. Until
then the slice row that holds it is not planned and no frame starts, so
a scanout decode reads the old slice or the new one, never a mix. The
held row goes to the decoders only after the row before has left on
``so_``, and starts like a frame, from full input buffers.

Each slice decoder reconstructs one block every 16 cycles, so four give
four pixels a cycle, which is one ``so_`` beat a cycle. There is no margin,
so a decoder never loses a slot at a slice boundary: the next slice's first
fill is delivered during the last slot of the slice before. Each decoder
queues one job ahead, and its block buffer holds two blocks, so decoders
whose slots are up to about 28 cycles apart still meet the scanout order
without a gap.

Block datapath
--------------

The back end of each slice decoder takes one record per block from the
parsers (mode, QP, four vectors, an error flag and 48 levels) and works
through the block in a fixed 16-cycle slot. Cycles below count from the
record's acceptance, and ``c`` is the block column 0 to 7.

==========  ===============================================================
cycle       stage
==========  ===============================================================
0-11        dequantize one band (four levels of one component) a cycle
1-12        BP and MPP levels into the residual store; transform butterfly
3-13        S-transform, one column pair every other cycle
6           block control copied for the column stages
8+c         vector to window entry and validity
9+c         vector mux or DC prediction
10+c        add, clip, MPP and mid-grey
11+c        column into the left window; YCoCg-R to RGB
12+c        column into the block buffer, block readable from cycle 20
15          earliest acceptance of the next record
==========  ===============================================================

The BP loop is three registered stages: the vector mux, the add and clip,
and the left-window write. A sample is usable three cycles after its own
prediction cycle. The next block's nearest use of it (columns 6 and 7 for
its subblock 0, column 7 for DC prediction) comes 6 to 7 cycles later, so
the loop stays inside the 5-cycle limit with room to spare.

The line buffer is accessed in fixed cycles of the slot, at most 12 times:

==============  ==============================================  ================================
cycles          access                                          skipped
==============  ==============================================  ================================
8, 10, 12, 14   read the next block's four above words          first block row, last column
13, 15, 17, 19  write this block's line 1                       never
16, 18, 20, 22  read words 0 to 3 for a new block row           unless the next block starts a row
==============  ==============================================  ================================

The left window holds 24 columns of both lines, and the above window 16
columns. Neither is cleared between slices, because sources outside the
slice are masked by position. Error blocks are reconstructed as the neutral
sample, which only ever meets later error blocks of the same slice.

Memories
--------

Each decoder has two single-port macros behind wrappers:

=============  ====================  ==============  ======================================
use            macro                 size (um)       organisation
=============  ====================  ==============  ======================================
input buffer   ``fakeram7_128x64``   16.72 x 21.6    128 mux words as a circular buffer of
                                                     64 beats, two writes a beat
line buffer    ``fakeram_256x64``    16.72 x 42.0    previous line of the slice, two YCoCg
                                                     pixels a word (26 bits each)
=============  ====================  ==============  ======================================

The input buffer's port writes one mux word a cycle, half a beat, while a
response burst arrives at a beat a cycle. An 8-beat staging FIFO in front
of it takes the difference. The fetch unit counts a beat as outstanding
from its request until it has left the staging FIFO, and keeps at most 8
outstanding a decoder, so back-to-back bursts to one decoder fill the FIFO
at most and ``fm_rsp_ready`` never needs to fall.

Both have a typical timing view only, so sign-off derates them by 10% and
figures on their paths are estimates. Each wrapper gates its macro's clock
with the chip enable, because the macros' Liberty charges 1.345 pJ on
every clock edge.

Clocks and resets
-----------------

``clk`` (1.0 GHz) drives everything except the AHB slave and its side of
the crossings, which run on ``hclk`` (250 MHz, asynchronous). Configuration
crosses from ``hclk`` to ``clk`` as held data, qualified by a request
synchronized in three stages and an acknowledge synchronized back in two.
Status crosses through synchronizers, three stages into ``clk`` and two
into ``hclk``, and the frame count in Gray code.

Resets are synchronous, because no ASAP7 scan flop has an asynchronous
reset, and the clock runs during reset. ``rst_n`` passes a three-stage
``reset_synchronizer``. ``hresetn`` is used directly as the ``hclk``
domain's synchronous reset and timed as an AHB input, because AHB-Lite
releases it synchronously and a synchronizer would make the slave miss the
first address phase. Every clock gate's enable is ORed with its domain's
reset, so the reset reaches gated flops. The shortest pulses are 8 ``clk``
cycles for ``rst_n`` and one ``hclk`` cycle for ``hresetn``.

Clock gating and scan
---------------------

Clock gates (``clock_gate``, around the kit's ICG cell) stop each decoder
while it is idle, each macro while it is not accessed, and each datapath
section while its mode is not in use. Their test enable is ``scan_en``.

Every flop is a scan flop, in 16 chains (``scan_in[15:0]`` to
``scan_out[15:0]``), fifteen on ``clk`` and one on ``hclk``, stitched by
location after the first global placement. Once the clock tree is built,
the ``clk`` chains are cut again from it: its leaves are walked depth
first, and each chain takes whole leaves, so that a shift path between
two flops shares all but the last levels of their clock paths. The chains
then hold 2,212 to 2,237 flops. ``make signoff`` holds the final ``clk``
chains to a spread of 96 flops. That is two leaves of 48 flops, the largest
``clk`` leaf of the final layout, because each cut lies within half a leaf
of its equal share. The shipped chains spread by 25. No chain ends on a
synchronizer's first stage. The ASAP7 scan flop has only an inverted
output, so the chains invert. In ``shift`` both clocks run at 100 MHz and
``scan_en`` is a timed input; in ``func`` it is held at 0.

Size
----

The first synthesis of the complete RTL gave 80,736 cells and 19,055 um2,
of which 4,128 um2 are the eight macros, against the plan's 46,000 cells.
``NUM_DECODERS`` stays at 4, and the planned size is corrected to the
final layout's. Its netlist has 93,709 placed standard cells of 18,715 um2
and 33,587 registers. Synthesis gives 81,640 cells, and the flow adds
12,592 and merges or removes 523. By
unit, with each cell that synthesis leaves without a unit name counted in
the unit of its nearest named loads (``build/flow/reports/units.rpt``,
written by ``scripts/report_units.tcl``):

=================================  =======  =========  =========
unit                               cells    area um2   registers
=================================  =======  =========  =========
fetch unit                           2,708      440.0        686
one slice decoder (mean of four)    17,274    3,872.6      7,608
- substream demux                    1,702      461.9      1,103
- input buffer write path              572       76.0          0
- header parser                        842      158.3        265
- Y, Co and Cg parsers, each         1,658      348.7        670
- rate control                         174       26.6         26
- dequantizer                          838      117.2         72
- inverse transform                    356       73.2        120
- block predictor                    3,432      877.9      1,810
- reconstruction                     1,602      342.0        594
- colour conversion                    253       40.9         48
- block buffer                         897      295.6        776
- line buffer wrapper                   75        3.6          0
- datapath and decoder control       1,538      351.0        784
four slice decoders                 69,098   15,490.3     30,432
job control                          3,822      663.7      1,013
pixel output                         3,197      501.8        547
pass-through                         1,100      235.2        562
AHB registers and crossings          1,192      202.0        347
clock trees                          2,919      431.7          0
scan enable tree                     2,341      197.1          0
hold repair                          2,220      158.7          0
port buffers                         1,045       76.5          0
other repair buffers                 4,067      318.1          0
total                               93,709   18,715.2     33,587
=================================  =======  =========  =========

The four decoders differ by less than 1% in cells and not at all in
registers. The decoder rows are means over the four; the first is the
four-decoder total divided by four, so it also holds a share of 86 cells
that synthesis made common to two decoders. The
decoders' registers are the substream funnels that the format's fill
bound needs, the 8-beat staging FIFO, the BP windows, the block buffer and
the residual store. The clock trees, the scan enable tree, hold repair and
the port and repair buffers are the cells that the flow adds.

Floorplan
---------

The outline is frozen with the RTL of commit 7c3af48: a die of 163.080 x
261.090 um and a core of 158.760 x 254.070 um, derived from that RTL's
synthesized area at 54% utilization and 1.6:1. It never grows. The first
derivation, one RTL change earlier, was:

=============================================  =================
item                                           value
=============================================  =================
standard cells, synthesized                    14,902 um2
scan flops over plain flops                    2,429 um2
taps and end caps                              153 um2
macros                                         4,254 um2
total at the start of placement                21,737 um2
core at 54%, 1.6:1 (width x height)            158.65 x 254.07 um
die, with 2.16 um and 3.51 um margins          162.97 x 261.09 um
=============================================  =================

The eight macros stand in two columns down the middle, back to back with
0.074 um between the columns, the M4 spacing of wide shapes (x = 64.7 to
98.3 um). The west column is in R0 with its pins facing west and
serves decoders 0 and 1; the east column is mirrored (MY) with its pins
facing east and serves decoders 2 and 3. From north to south each column
holds an input buffer, a line buffer, a 12 um channel at mid-height, a line
buffer and an input buffer. The south input buffers stand one 2.16 um step
below their line buffers, because abutting macros left router violations on
M4 (run record "Macro spacing"). The channel is 12 um rather than 10 because the
macro origins sit on a 2.16 um lattice, so that the rows and the M4 pin
tracks both line up. Each macro has a 1.08 um halo, and a 3.24 um strip
along its pin edge is kept half empty for hold buffers.

Each decoder is placed in its quadrant beside its two macros, with its
inverse-transform and reconstruction registers in six columns beside the
line buffer's pin edge, ordered by pipeline stage and bit. The pass-through
registers stand in eight rows at each end of the spine: stage A at the
south end under the ``pt_in_`` pins, stage B at the north end under the
``pt_out_`` pins, both in bit order over 60 um. The bit-slice registers must
end within one row and 2 um of their sites.

Pins follow the data flow: ``fm_`` on the north edge either side of
``pt_out_``, ``pt_in_`` and ``re_`` on the south edge, ``so_`` on the east
edge, and AHB-Lite, clocks, resets and scan on the west edge. Pins use M4
and M6 on the east and west edges and M5 and M7 on the north and south
edges. Signals route on M1 to M7, and M8 and M9 carry power only.

Power grid
----------

The grid is sized for about 37 mW of macros (with their clocks gated) and
up to 35 mW of cells at 0.7 V, which is about 103 mA a rail against a budget
of 14 mV (2%). The chip feeds the M9 straps through V9 every 25 um along
each strap.

=================  =====================================  ====================
layer              straps                                 drop budgeted
=================  =====================================  ====================
M9, M8             1.6 um every 10.8 um a net, VDD and    2.6 mV along M9 and
                   VSS 5.4 um apart (30% of each layer)   0.4 mV along M8
M7                 0.544 um every 5.4 um a net            0.3 mV
M6, M5 (macros)    0.288 and 0.12 um every 2.16 um,       --
                   joining each macro's M4 supply pins
M1, M2             followpin rails                        0.3 mV between straps
=================  =====================================  ====================

A 10.8 um tile of M9 between two feeds carries the current of the macros
beneath it (12.4 uA/um2 in the spine), which gives the 2.6 mV. The total is
about 5 to 6 mV at the spine at the planned power. M7 straps at 5.4 um are
denser than the plan's sparse M7: at 10.8 um a decoder's clock gate at the
end of a rail beside the east macro column dropped 36 mV, because it drives
up to 646 clock pins until the clock tree is built (run record "First
placement"). V6 and V8 cuts use pitches of 0.078 and 0.114 um, which the
DRC deck's spacing rules need.

Timing and Vt
-------------

Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV,
30 ps of setup and 8 ps of hold uncertainty. A scan flop's clock-to-output
and setup take about 110 ps at SS, so each stage has about 800 ps of logic.
Flops and clock gates are LVT. Synthesis mixes LVT, RVT and SLVT, and gave
5.4% SLVT cells (the limit is 25%).

Port budgets count from the mean clock arrival at the registers: 500 ps on
``fm_``, 400 ps on ``pt_`` and ``re_``, 450 ps on ``so_``, 2.0 ns on AHB-Lite
and ``hresetn``, and 40% of the period on scan. Every port input lands in a
flop and every output comes from one, so each port path is one flop and a
buffer. The crossings between ``clk`` and ``hclk`` are bounded to one
``clk`` period by ``set_max_delay -ignore_clock_latency`` with their hold
check removed, and ``rst_n`` is bounded the same way into its synchronizer.
The block is one flat level, so there is no flat timing across a hierarchy
to check.

Release 1.1 ECO
---------------

Release 1.1 adds the AHB-Lite ERROR response (interface specification,
section Bus responses) as an ECO on the routed 1.0 layout, while the 1.0
sources and flow still build release 1.0. We resynthesize the patched RTL
and compare it with the 1.0 synthesized netlist. Exactly two registers are
new, ``u_ahb_registers.ahb_hreadyout`` and ``u_ahb_registers.ahb_hresp``.
Their next-state cones and the cones of the two outputs are copied back to
input ports and existing registers, leaving out buffers, which gives 27
logic cells. The flops become scan flops on the nearest ``hclk`` leaf and
join the end of chain 15. The new cells start at the middle of the 17 port
buffers that they read and drive, by the AHB pins on the west edge, and
the legalizer places them with every start cell locked. Only the nets whose
pins changed are routed again.

Sign-off's goals for the change:

===================  ====  ====================================================
figure               max   derivation
===================  ====  ====================================================
``cells_added``      29    2 flops and the 27 gates of the copied cones. Both
                           outputs keep their 1.0 port buffers, so no port
                           buffer is added.
``cells_removed``    2     the TIEHI and TIELO that fed those port buffers
``cells_moved``      0     every start cell is locked while the new cells are
                           legalized
``nets_rerouted``    55    49 in the trial (the 47 nets whose pins changed and
                           the 2 removed tie nets) and an allowance of 6 for
                           neighbours that the router may move
===================  ====  ====================================================

1.1 GHz grade
-------------

The grade ``vdcm_decoder_1100`` is the release 1.1 block built afresh for a
``clk`` of 909 ps (1.1 GHz, 4.4 Gpixel/s). The RTL is release 1.1's,
unchanged, and so is the bench, run with ``+period_ns=0.909``. It takes the
slot of 1.0 and 1.1: the same outline, pins, pin order, macros, floorplan,
scan chains and power grid. ``hclk`` stays at 4.0 ns and scan shift at
10 ns.

Every bound that 1.0 takes from one ``clk`` period follows it. The
crossings and ``rst_n`` are bounded to 909 ps, and the decode-domain scan
ports have 40% of the period (364 ps). The port budgets are the chip's
wires and the neighbours' logic, so they stay absolute, and each port path
keeps 91 ps less inside the block than at 1.0 GHz:

==============================  ============  ===============
interface                       budget (ps)   inside (ps)
==============================  ============  ===============
``fm_``                         500           409
``pt_``, ``re_``                400           509
``so_``                         450           459
scan, chains 0 to 14            364           545
AHB-Lite, ``hresetn``           2,000         2,000 of 4,000
==============================  ============  ===============

With 110 ps for a scan flop and 30 ps of uncertainty, a stage has about
710 ps of logic at SS, against about 800 ps at 1.0 GHz. Synthesis against
909 ps is the first lever and, in the trial, the only one needed
(run record "1.1 GHz grade: trial"). We expect the SLVT share to rise from
3.1% to about 5% of the placed cells, well inside the 25% limit, and hold
to stay near 1.0's, since the clock trees and hold repair are the same.

The SRAM estimates scale with the clock, to 4.4 mW for each line buffer and
2.75 mW for each input buffer. The IR estimate at placement adds their
Liberty power with the clock gated, as at 1.0 GHz, which gives 5.8 and
4.15 mW. With the dynamic power of the cells up by the same 10%, we expect
about 65 mW on the workload and a static drop near 0.6%.

The grade's flow settings stand in ``flow/grade_1100.tcl``, which
``flow/config.tcl`` reads only when ``FLOW_GRADE`` is set, so 1.0 and 1.1
build exactly as before. It changes only the SRAM power of the IR estimate.
The other levers of the plan (SLVT swaps on the worst cones, hand placement
of the port registers and the prediction loop, repair at placement,
repeaters on the pass-through's A-to-B channel, useful skew) were held back,
because no path class fails after the clock tree.

Low-power level
---------------

The low-power level ``vdcm_decoder_lp`` is the release 1.1 block built
afresh for less power while it decodes, at 1.0 GHz and in the slot of
release 1.1. The RTL, the bench and the constraints files are those of
release 1.1, unchanged. The outline, pins, pin order, macros, floorplan,
power grid, bit-slice rule and the 16 scan chains are as at 1.0. The goal is
at most 55.5 mW on the workload run (release 1.1: 59.3 mW), macro estimates
included, which is 3.8 mW (14%) off the standard cells' 26.7 mW.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

On release 1.1's routed layout the flow's power report gives, by class of
cell (run record "Low-power level: trial"):

==================================  ======  =======
class                               cells   mW
==================================  ======  =======
enable flops, clocked every cycle   3,955   4.45
other flops                         29,634  9.39
clock tree leaf buffers             2,255   4.02
clock tree upper buffers            657     3.00
clock gates                         464     0.34
repair buffers                      3,670   2.22
hold cells                          2,220   0.18
port buffers                        1,045   0.44
other logic                         47,495  2.70
scan-enable tree (static)           2,341   0.00
==================================  ======  =======

An enable flop costs as much as a flop that loads every cycle, while its
enable is true in a few percent of cycles. The other flops sit mostly behind
the RTL's section gates already. Leakage is 0.15 mW, so threshold swaps buy
little. The pass-through's repair buffers carry random data in every cycle
of the bench, and its budgets need them.

Gating rule
~~~~~~~~~~~

Synthesis infers a clock gate for each group of enable flops of 3 to 32
bits that share an enable, using ``ICGx2_ASAP7_75t_L``, the LVT cell of the
RTL's ``clock_gate`` wrapper. A group gets a gate only if its enable is true
in under half the workload's cycles. The duty is measured on a synthesis
that gates every group: its netlist runs the workload, and each gate's
enable is read from the run's activity (``make LEVEL=lp gate-duty``). The
63 groups at 50% or more keep their feedback mux and are listed, with
their duty, in ``tools/ungated_registers.txt``. They include ``field_q`` and
the ``level_*`` registers of ``u_luma``, ``u_co`` and ``u_cg`` at 93% (among
them ``level_width_q``, where the worst 1.0 path starts), ``cycle_q`` at 77%,
and the job registers of ``u_job_control``, whose enable is true in every
cycle of the run. 259 gates over 3,155 bits stay, most of them below 10%
duty.

An inferred gate's enable includes the reset, as the wrapper's does.
Synthesis ties the inferred gates' test enable low, so the scan swap moves
every gate's SE to ``scan_en``, and shift opens every gate. The floorplan
and scan check traces ``scan_en`` to the SE pin of every gate and scan flop.
The equivalence proof of the gated netlist takes synthesis's hints and
holds ``scan_en`` at 0.

Clock tree
~~~~~~~~~~

Each clock gate moves to the centre of its registers before the tree is
built, so that the gated net, which switches with the clock, is short. The
builder sizes leaves for a slew of 37.5 ps at the registers, which gave
about 14 registers a leaf; the level sets 60 ps, which lets a leaf drive
more registers and removed about 250 buffers in the trial. The skew bound
stays at 30 ps, because 307 endpoints of 1.0 hold by under 10 ps at FF.

Recovery
~~~~~~~~

Power recovery after the last timing repair was tried and is not used.
Setup repair that gives slack beyond 20 ps to power changed cells only in
a session that held the workload's activity. Inside the flow it changed
nothing where it was called, but the setting stays in the database, and
the global-route repair then gave slack away on 801 cells, which cost
1,127 hold cells and 0.05 mW. Its best case, 0.2 to 0.3 mW at TT, is not
needed for the goal. Setup therefore keeps the 1.0 flow's margins, and the
level's setup slack at SS is well above 20 ps.

Expected and measured
~~~~~~~~~~~~~~~~~~~~~

The plan expected 3.1 to 3.6 mW from the gates, about 0.4 mW from the leaf
buffers that they stop, and the rest from the tree and recovery. In the
trial the gates saved 3.07 mW in the flops and about 1.0 mW in the leaf
buffers, with the tree grown by 62 upper buffers, and the clock tree stage
stood at 55.97 mW. The routed level gives 54.89 mW on the flow's report
(22.30 mW in the cells), with the clock tree and gates at 6.19 mW against
7.36 mW in release 1.1 (run records "Low-power level: trial" and
"Low-power level: routed"). Sign-off's power check reads the same layout at
54.85 mW (22.26 mW in the cells), and the release run of commit 81b1137
rebuilt that layout byte for byte and read it again (run record
"Release 1.3").

The level's flow settings stand in ``flow/grade_lp.tcl`` and its synthesis
settings in ``tools/clock_gating.tcl``. Releases 1.0, 1.1 and 1.2 set
neither and build as before.

Release 1.4
-----------

Release 1.4 mends five faults of the register and scanout behaviour that
releases 1.0 to 1.3 share. It is the low-power level rebuilt from its own
sources with the mends, ``vdcm_decoder_r14``, at 1.0 GHz in the slot of
releases 1.1 and 1.3, with the low-power level's flow settings, gating list
and limits. The 1.0 RTL, bench and constraints and the release 1.1 patches
stay as they are, and the mends are two further patches, ``eco/rtl_1_4.patch``
and ``eco/tb_1_4.patch``, applied after those of 1.1.

=======================================  =============================================
fault in releases 1.0 to 1.3             mend
=======================================  =============================================
a read of ERRORS in a clearing write's   ``ahb_registers`` masks the ERRORS read with
data phase, or the cycle after, shows    the write in its data phase and with
the cleared bits                         ``errors_clear``, as the other registers
                                         forward their written values
``rst_n`` alone clears ERRORS            ``errors_q`` has no reset. The clears that
                                         ``hresetn`` queues set it to 0 after power-up,
                                         and a request's clears apply once, also when
                                         its configuration is dropped after a reset
``hresetn`` alone shows STATUS and       the status synchronizers carry decode-domain
FRAME_COUNT as 0 for three reads         state and have no reset
the Gray count returns to 0 in one edge  after ``rst_n`` it returns to 0 one bit a cycle,
at ``rst_n``                             and the link takes no configuration until then,
                                         so ``STATUS[1]`` covers the clear and
                                         FRAME_COUNT reads 0 under it
a re-encoder job's slice reaches its     ``job_control`` gives a re-encoder entry to its
decoder inside the slice row before it   decoder only once ``pixel_output`` is idle, as
and stalls that row's last block         it already did for a row that waited for a
                                         rewrite
=======================================  =============================================

The mends change the configuration crossing, the AHB read path and the
dispatcher in three units, with new registers in the crossing, and the
gated synthesis gives 124 cells more than the low-power level's (78,698
against 78,574). An ECO on the routed low-power layout would have
to copy those cones by hand, so release 1.4 is placed and routed afresh,
which takes about 15 minutes here. The outline, pins, pin order, macros,
floorplan, power grid, bit-slice rule and the 16 scan chains are those of
1.0, and sign-off holds the pins, pin order and outline to the routed 1.0
layout. A review of the mends found four more cases, which the mends now
cover (design review, section Release 1.4 review). The fabric side sends
no configuration request in the three ``hclk`` cycles after ``hresetn``,
because an acknowledge of a request that the reset cut short can still be
in its synchronizer.
