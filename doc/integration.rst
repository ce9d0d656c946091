Integration notes
=================

``vdcm_decoder`` is one flat hard block. These are the rules that the chip
around it must keep, and what it delivers.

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

Ports
-----

Port budgets are counted from the mean clock arrival at the block's
registers:

=====================  =======================  ==========================
interface              edge                     budget inside the block
=====================  =======================  ==========================
frame-memory read      north                    500 ps in and out
pass-through exit      north                    400 ps
pass-through entry     south                    400 ps
re-encoder             south, east part         400 ps in and out
scanout                east                     450 ps in and out
AHB-Lite, ``hresetn``  west                     2.0 ns in and out
scan                   west                     40% of the period
=====================  =======================  ==========================

The pass-through takes exactly two ``clk`` cycles from ``pt_in_`` to
``pt_out_``, and its pins lie in bit order under and over the macro spine.

Two ordering rules join the pass-through to the read port:

* The frame-memory controller must finish a write that it sees on
  ``pt_out_`` before any read request that it accepts in a later cycle.
* The re-encoder must write back the slice of every job that it requests,
  ascending, with the slice's last 256-bit word last. Until that word has
  passed, the block holds scanout reads of the slice, the next frame start
  and the next re-encoder request.

Power
-----

Signals use M1 to M7. M8 and M9 carry the block's power mesh. The chip's
pad-layer grid must drop onto the block's M9 straps through V9 at points
25 um apart along each strap; sign-off is run with those points as the
only sources. Edge feeds alone cannot hold the 2% static drop, because the
macros and the densest logic sit at the die centre. The 2% limit is the
block's own share. The chip grid's drop above M9 adds to it.
