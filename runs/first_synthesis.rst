First synthesis
===============

The complete RTL of commit 6233ec0 was synthesized at SS with the committed
constraints (``make synth``). Synthesis gave 80,736 cells, of which 33,315
are registers, and 19,055 um2 of area, 4,128 um2 of it in the eight
macros. The plan expected about 46,000 cells after synthesis and 50,000
placed.

=========  ======  =====  =========  =====
Vt         cells   share  area um2   share
=========  ======  =====  =========  =====
LVT        39,265  48.6%  10,592     71.0%
RVT        37,142  46.0%  3,985      26.7%
SLVT       4,321   5.4%   349        2.3%
=========  ======  =====  =========  =====

The register count explains the difference. Each slice decoder holds about
7,600 registers, and every ASAP7 flop has only an inverted output, so each
also costs an inverter and usually a load mux:

=====================================  ===========  =========================================
storage in one decoder                 registers    set by
=====================================  ===========  =========================================
substream funnels, 21 + 3 words        1,536        the fill bound 2 x MAXB + 63 of the format
staging FIFO, 8 beats                  1,024        8 beats outstanding a decoder at 12 bpp
left BP window, 24 columns x 2 lines   1,248        the 17 left candidates plus the DC column
block buffer, 2 blocks                 768          two blocks of scanout elasticity
residual store                         480          a block's residuals for the column stages
above window, 16 columns               416          the 24-column reach of the above vectors
parsers, records, control              about 2,100
=====================================  ===========  =========================================

The rest of the block (fetch, job control, pixel output, crossings, AHB and
the 562-flop pass-through) adds about 3,100 registers.

We keep ``NUM_DECODERS`` at 4, since three cannot reach 4 Gpixel/s and five
cannot place or scan out faster. The planned size is corrected instead: the
block is about 87,000 placed cells, and its outline at 54% utilization is
162.97 x 261.09 um in place of the first estimate of 120 x 190 um. The
lock's ceiling of 100,000 synthesized cells still holds.

Not run here: per-module timing. The netlist is flat, so only register
counts are given per unit.
