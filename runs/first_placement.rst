First placement of the complete RTL
===================================

This run took the first netlist synthesized from the complete RTL (80,491
cells, eight macros) through the layout flow to detailed placement with
``make place report ir check-floorplan``, then proved the stitched netlist of
global placement equal to the RTL and ran the early sign-off on its DEF. The
picture in this folder comes from the later run "Adder split".

Outline and placement
---------------------

The outline came out far larger than the plan's first estimate, because
synthesis gave 14,902 um2 of standard cells against the 8,000 um2 that the
plan assumed. The spine scaled with it and stays centred.

==========================================  =====================
figure                                      value
==========================================  =====================
standard cells, synthesized                 14,902.1 um2
scan flops over plain flops                 2,428.6 um2
taps and end caps, estimated (placed)       153.3 um2 (5,215 cells)
macros                                      4,253.6 um2
die                                         162.972 x 261.090 um
core                                        158.652 x 254.070 um
utilization at the start of placement       53.9 %
placed cells, taps left out                 86,780
utilization after port buffers and repair   55 %
bit-slice registers placed by script        3,418
scan chains                                 15 of 2,205 to 2,206 flops on clk, 1 of 232 on hclk
==========================================  =====================

Timing and congestion
---------------------

Setup was timed at SS with the committed constraints (5% OCV, 30 ps of
uncertainty), ideal clocks and placement parasitics::

    wns max -19.62
    tns max -40.04

The worst path is a ripple of 14 full adders from
``u_config_sync.config_frame_base`` to ``u_job_control.reencode_address_q``
(-19.6 ps). The next two start at the dequantizer of decoder 2 and end in
its inverse transform (-10.7 and -9.7 ps). Hold meets. Global routing ended
without overflow (24,682 tracks short after the first routes, none after the
repair rounds), and its fullest spot reached 101% of what detailed routing
can fill.

Static drop and the M7 straps
-----------------------------

The grid-only estimate feeds each M9 strap every 25 um and counts the cells
at the default activity of the timer (99 mW at TT) and the macros at
37.2 mW, so the total of 137 mW is almost twice the plan's figure. With the
M7 straps at the mesh pitch of 10.8 um a net, VSS dropped 36 mV where a
decoder's clock gate sits at the end of a rail beside the east macro column.
Halving the M7 pitch took that rail end within 2.7 um of a strap:

=============================  ==============  ==============
M7 straps, pitch a net         VDD drop        VSS drop
=============================  ==============  ==============
10.8 um                        14.56 mV        36.01 mV
5.4 um (kept)                  13.75 mV        8.94 mV
=============================  ==============  ==============

The worst points of both nets are still the decoders' clock gates, each of
which drives up to 646 clock pins alone until the clock tree is built.

Not run or not met
------------------

* The setup misses above were not repaired. Placement runs no timing repair.
* The flow starts no clock tree, so hold, clock power and the drop with a
  real tree are not known yet.
* The bit-slice check passed on the placed database. It was seen to fail
  once on a copy in which ``u_pass_through.stage_b_data_q[100]`` had been
  moved 2.7 um across and two rows up.
* The early sign-off took 13 minutes on this netlist.
