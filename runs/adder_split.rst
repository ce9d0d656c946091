Adder split
===========

The first placement missed setup by 19.6 ps on one path, a ripple of 14
full adders::

    Startpoint: u_config_sync.config_frame_base[0]
    Endpoint:   u_job_control.reencode_address_q[24]
    -19.6   slack (VIOLATED)

The add of the frame base to the re-encoder slice offset is static for many
cycles, so commit 7c3af48 splits it into two registered 12-bit halves and
lets the re-encoder request settle one cycle longer. All ten bench runs still
pass. The flow was run again on that RTL (``make place report ir``).

=======================  ===============  ===========
figure                   first placement  adder split
=======================  ===============  ===========
WNS (ps)                 -19.6            -12.8
TNS (ps)                 -40.0            -26.8
global route overflow    0                0
placed cells             86,780           87,349
SLVT share of cells      3.6%             5.1%
VDD static drop (est.)   1.96%            1.29%
VSS static drop (est.)   1.28%            1.42%
=======================  ===============  ===========

The worst paths are now the geometry additions in ``u_job_control``
(``geometry_bits_low_q`` to ``geometry_bits_q``, -12.8 and -8.8 ps) and the
re-encoder offset sum (-5.3 ps). Both are also static between frames and
are left to timing repair after the clock tree. The drop figures are the
grid-only estimate at the timer's default activity and typical corner. The
flow still has no clock tree, so hold was not timed.
