Release 1.4
===========

Release 1.4 mends five faults of the register and scanout behaviour that
releases 1.0 to 1.3 share, as a new level ``vdcm_decoder_r14``: the
low-power level rebuilt with the mends (specification, section Release
1.4). Its sources are the release 1.1 copy with ``eco/rtl_1_4.patch`` and
``eco/tb_1_4.patch`` applied on top. This record covers the level's bench
runs against both RTLs, its flow and its sign-off on the development build
of this machine.

The faults
----------

Each fault has a check that fails on the release 1.1 RTL and passes on
release 1.4's. The bench's checks ran on both RTLs in the simulator, the
Gray check in ``make LEVEL=r14 gray-check``:

=====  ========================================  ==================  =================================================
fault  input                                     run                 release 1.1
=====  ========================================  ==================  =================================================
1      ERRORS written with ones, read with 0,    ``errors``          ``err_mode: ERRORS reads 00000001 with 1 IDLE
       1 and 2 IDLE cycles between                                   cycles after its clear of 001, expected 0``
2      ``rst_n`` alone for 8 to 60 cycles with   ``errors``          ``err_mode sticky bits after a 8-cycle decode
       ERRORS bits set and the block idle                            reset: register 008 reads 00000000, expected
                                                                     00000001``
3      ``hresetn`` for 1 to 3 edges in a frame,  ``reset_fabric``    ``rows_h16: STATUS 00000000 read in the first
       STATUS and FRAME_COUNT read at once;                          cycle after hresetn low for 1 edges``, and
       ``hresetn`` inside a long ``rst_n``       ``reset_both``      ``STATUS 00000000 in cycle 1 after hresetn low
                                                                     for 2 edges inside a 120-cycle decode reset``
4      decode resets at counts of 5 to 0x7FFF,   ``gray-check``      ``frame_gray_q changed from 0007 to 0000 at one
       the Gray code checked at every clk edge                       clk edge, 3 bits at once``
5      slice jobs early in the second of three   ``reencoder``       ``24 cycles with so_valid low and so_ready high
       slice rows, memory at 10 cycles                               inside frame 14, before beat 80``, in 9 of 12
                                                                     jobs
=====  ========================================  ==================  =================================================

With one mend removed at a time from the release 1.4 RTL, exactly the
matching run failed. The bench's cases come from ``tests/cases``, so the
geometries differ from the first reports of the faults: the ERRORS checks
use the ``err_*`` cases (128 x 8, slice height 4), the fabric reset uses
256 x 32 at slice height 8 and ``rows_h16``, and the re-encoder case is
``rows_small`` cut to 64 x 6 at 12 bpp. The pause of fault 5 appears only
for requests early in the second slice row. A zero-delay simulation does
not show fault 4 at the top, so its check is the crossing's own bench,
``tb/config_sync_tb.sv``, which asserts that the Gray count that the
``hclk`` synchronizers sample never changes in more than one bit at a
``clk`` edge.

The mend of fault 5 holds a re-encoder job until the row before it has
left, so the hold-off grew, and the old bound ``W * H + 2 * R + 2 * P``
failed in the rewrite run (``slice-row gap 1045 cycles at beat 1440
exceeds ... = 998 (R 43)``). That bound had left out the start latency
``L`` of the first row after a job, and the specification now gives
``W * H + R + P + L``, which the bench checks. At 12 bpp in 512 x 16
slices the bench measured 1,214 cycles against 1,687. Outside the bench,
once, two slice rows of the ``large`` case (``W * H`` 24,576) gave 24,669
cycles against 25,230, which takes 9 s and is not a bench run.

A review of the mends with a bench of the crossing that delays the request
by 0.9 ns found two reset races that the mend of fault 2 had opened
(design review, section Release 1.4 review): a late acknowledge after
``hresetn`` that ended the next request unseen (16 of 77 offsets left
ERRORS at 1 after both resets), and a clear applied twice after ``rst_n``
(3 cases lost a new error). After the three-cycle wait and the request tag,
0 of 119 and 0 of 3 failed. The project's benches run with zero delay and
do not reach these windows.

Flow
----

``make LEVEL=r14 signoff-inputs THREADS=6`` built the level under
``build/r14`` with the low-power level's settings and gating list. The
gated synthesis has 124 cells more than the low-power level's (78,698
against 78,574). ``make LEVEL=r14 gate-duty`` measured the same 145
ungated groups as ``tools/ungated_registers.txt``, one duty moved
(``u_config_sync.clear_in_flight_q`` 0.982 against 0.984). Global route
ended with no overflow in its final congestion report, and the router with
no violation. The flow's own reports on the extracted wires::

    slow     setup WNS     43.8 ps  TNS        0.0 ps       0 failing ends
    fast     hold  WNS      3.7 ps  TNS        0.0 ps       0 failing ends
    shift_fast hold  WNS      3.7 ps  TNS        0.0 ps       0 failing ends
    cells 90674, area 18443.5 um2, Vt LVT 49.9% RVT 45.8% SLVT 4.3%

The flow's power report on the workload gives 54.84 mW (22.24 mW in the
cells).

Sign-off
--------

The project's own checks passed first: power sources, SLVT share (4.27%),
floorplan, pins and scan enable on the routed database, port budgets of
the SS and FF Liberty models, the balance of the final chains (spread 31,
bound 96), reset from X on the RTL and both netlists, the scan shift on
the stitched and the final netlists, and the Gray check.
``make LEVEL=r14 THREADS=6 signoff-level SIGNOFF_FLAGS=--record`` at
commit 6b46e81 (RTL of abc0ebd, bench of db02a19) then ended after 90
minutes of wall time, the power report's workload runs
included::

    PASS  frozen       3 of 3 items passed, 888 s
    PASS  mutants      2 of 2 items passed, 3431 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       4 of 4 items passed, 25 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vdcm_decoder_r14: 31 passed; not applicable: antenna, levels, record

=================================  ====================  ====================
figure                             low-power level       release 1.4
=================================  ====================  ====================
throughput on the workload         4.0000 Gpixel/s       4.0000 Gpixel/s
power on the workload              54.85 mW              54.79 mW
standard cells' share              22.26 mW              22.20 mW
workload energy                    589.3 nJ              588.7 nJ
setup, func SS                     +47.1 ps              +49.9 ps
setup, shift SS                    +829.7 ps             +623.2 ps
hold, func SS and FF               +17.2 and +5.0 ps     +18.1 and +3.7 ps
hold, shift FF                     +4.1 ps               +3.7 ps
port-register skew                 33.5 ps               33.0 ps
``clk`` mean insertion at SS       417.9 ps              435.2 ps
clock skew at SS                   51.5 ps               49.6 ps
static IR drop, VDD and VSS        0.67% and 0.56%       0.48% and 0.55%
placed cells, cell area            90,968, 18,431 um2    90,674, 18,443 um2
wire length                        801.9 mm              810.7 mm
coverage, lines and branches       98.8%, 98.7%          98.8%, 98.7%
mutants, all and control           30 of 30, 18 of 20    30 of 30, 18 of 20
=================================  ====================  ====================

The low-power level's column is that of the release 1.3 record. The worst
setup path in shift is now a crossing of the mend, from
``u_config_sync.hold_reset_clear_q`` on ``hclk`` to ``errors_q[2]`` on
``clk``, held by the crossings' bound of one ``clk`` period (354.8 ps of
1,000). Mutants
101 and 105 survive, as at every level. The worst hold is at FF, thin as
at the low-power level. Power, IR drop and the paths through the SRAM
macros are estimates, because the macros have typical-only views.

Power on the workload run, split by ``scripts/power_split.py`` from the
sign-off's ``power/instances.tsv``, against the release 1.3 record's
low-power column:

==================================  ==============  ==============
part                                low-power (mW)  release 1.4 (mW)
==================================  ==============  ==============
registers                           10.57           10.64
clock trees and clock gates         6.35            6.33
other logic                         5.35            5.23
line buffers (4), Liberty           4.42            4.42
input buffers (4), Liberty          2.16            2.16
macro estimates                     26.00           26.00
total                               54.85           54.79
leakage, included above             1.18            1.19
==================================  ==============  ==============

Build products
--------------

``make LEVEL=r14 handoff`` wrote the views, which stand in
``handoff_1_4/`` stamped with the sources of commit abc0ebd, and the
SHA-256 of the GDS, netlist and SPEF, now in ``runs/release_1_4.sha256``
beside those of the four earlier levels:

==============================  ==================================================================
file                            SHA-256
==============================  ==================================================================
``vdcm_decoder.gds``            7e05cca00cf529c434963ef6e4ddf93a6fa696c5358d6b0ff9f33a9604a6a7a2
``vdcm_decoder.v``              01e83e80b41f55807357f433e2063997de7308ee47d664c51fc4e11db4eb1208
``vdcm_decoder.spef``           ef6162e41bf467eb870bdb67e4c6e8ff071dfaeb76d979d25ae8f69aa5d489bc
==============================  ==================================================================

The 1.0 flow, rebuilt on this machine beside the level, repeated its three
SHA-256 of the release 1.3 record.

``make LEVEL=r14 THREADS=6 signoff-level SIGNOFF_FLAGS=--release`` then
ran on the same build from commit 0dd6636, while the commits after it
changed only the record and the README, and took 82 minutes. Every figure
of ``runs/signoff.csv`` equalled the first run's, and the seven fault
entries planted only at a release failed their checks as they must::

    PASS  faults       11 of 11 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS vdcm_decoder_r14: 32 passed; not applicable: antenna, levels

A first run with the release bars, ``SIGNOFF_FLAGS=--release`` on the same
build, was stopped 17 minutes in, after equivalence, when the kernel ended
a 14.7 GB sign-off process for want of memory: ``make ci`` from a clean
clone was running beside it. Sign-off and CI should not share this machine.

CI
--

``.ci/run`` from a clean clone of commit 0dd6636 with an empty HOME passed
in 24.8 minutes, with the sign-off above beside it. The clone before it,
of commit f5059df, failed in 20.5 minutes: the grade's job rebuilt
``build/eco1/src`` while other jobs read it (``touch: cannot touch
'build/eco1/src/patched'``), because the stamp of that copy hashed each
level's own RTL copy. Since 0dd6636 it hashes ``rtl/`` at every level.

Not run
-------

The five-level ``make signoff`` from a clean clone has not been run with
release 1.4 in it. The level was signed off on the development build, whose
1.0 layout its frozen check read. The releases 1.1, 1.2 and 1.3 were not
signed off again here; their sources did not change.

Row after a job
---------------

The first layout of release 1.4 paused scanout inside the slice row that
follows a re-encoder job when the re-encoder held ``re_px_ready`` low on
the job's last block. The job's decoder takes its scanout slice during the
job but starts that slice's second block only once the job's last block
has left, and the row started as soon as every decoder had its first
block. Commit bad28ef makes such a row, and a frame whose first row
follows a job, also wait for every decoder's second block, unless the
slice is a single block.

The bench's new run ``+test=row_after_job`` (jobs on all four columns in
``rows`` and ``rows_small``, jobs between frames in ``modes`` and
``bpp12``, stalls of 4 to 60 cycles) judges every cycle of the row after
each job. On the first release 1.4 RTL it failed::

    ERROR 2388.500 ns: so_valid low in slice row 2 of frame 0 after a re-encoder job, before beat 1040, cycle 2389 (16 cycles after the row's first beat, so_ready 1)
    ERROR 22353.500 ns: so_valid low in slice row 0 of frame 5 after a re-encoder job, before beat 16, cycle 22354 (16 cycles after the row's first beat, so_ready 1)

Pauses were 5 cycles after column 0 jobs and 1 after column 1 jobs. With
the change the run passed with no idle cycle in its 19 rows, and the
least margin to the hold-off bound was 325 cycles. Sign-off allows 12
bench runs, so ``modes`` and ``bpp12`` now share one entry.

The level was built afresh (``make LEVEL=r14 signoff-inputs THREADS=6``,
78,868 synthesized cells against 78,698) and signed off with
``make LEVEL=r14 signoff-level SIGNOFF_FLAGS=--record`` at commit df529d4::

    PASS  power        4 of 4 items passed, 2749 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS vdcm_decoder_r14: 31 passed; not applicable: antenna, levels, record

==========================  ====================  ====================
figure                      first layout          row-after-job layout
==========================  ====================  ====================
power on the workload       54.79 mW              55.06 mW
standard cells' share       22.20 mW              22.48 mW
setup, func SS              +49.9 ps              +35.8 ps
hold, SS and FF             +18.1 and +3.7 ps     +21.6 and +8.3 ps
port-register skew          33.0 ps               25.7 ps
static IR drop              0.55%                 0.55%
placed cells, cell area     90,674, 18,443 um2    93,762, 18,788 um2
mutants, all and control    30 of 30, 18 of 20    30 of 30, 18 of 20
==========================  ====================  ====================

The new layout has about 3,100 more cells, most of them hold and repair
buffers (3,922 hold cells in its unit report); the cause was not looked
into. The new views are in ``handoff_1_4/`` and their SHA-256 in
``runs/release_1_4.sha256``. The level was not signed off with
``--release`` after this change, and the shift setup figure was not read.

``.ci/run`` from a clean clone of commit 94c2b1b with an empty HOME failed:
the grade's job and another job rewrote ``build/eco1/src.sums`` through
one temporary name (``mv: cannot stat 'build/eco1/src.sums.new'``). Since
commit efd8984 each stamp is written to a file of its own and renamed, and
``.ci/run`` from a clean clone of efd8984 with an empty HOME passed in 29
minutes.
