Macro spacing
=============

The first detailed route on RTL commit 7c3af48 ended with 12 violations that
the router could not open, all on M4 where macros meet::

    violation type: Metal Spacing
        srcs: inst:slice[1]...u_line_buffer.u_macro inst:slice[3]...u_line_buffer.u_macro
        bbox = (81.5200, 82.0800) - (81.5400, 124.0800) on Layer M4
    violation type: Short
        srcs: net:_033397_ net:VSS
        bbox = (64.8480, 82.1280) - (64.8730, 82.1520) on Layer M4

The floorplan put the east column 0.02 um from the west one, and each south
input buffer directly on its line buffer. The macros' obstructions cover M1
to M4 up to their edges, and M4 wants 0.072 um between wide shapes. Eight
markers were the two columns' obstructions, two were corners of the south
pairs, and two were pins at the foot of a south line buffer that the router
could only reach across the seam.

The floorplan now keeps ``macro_spacing`` (0.072 um) between macros, rounded
up to the grid. The east column moves to x = 81.594 um, 0.074 um from the west
one, and the south input buffers move down one 2.16 um step to y = 58.32 um.
The north pairs already had 1.2 um between them. The outline, the channel and
the pins are unchanged, and the floorplan check passes on the new database.

=======================  =============  ================
figure                   macros abut    macros spaced
=======================  =============  ================
router violations        12             0
global route overflow    0              0
setup WNS at GR (SS)     23.5 ps        30.3 ps
cells after GR repair    94,185         97,343
=======================  =============  ================

The cell counts differ because placement starts from another floorplan. The
specification still calls the columns back to back, which now means 0.074 um
apart.
