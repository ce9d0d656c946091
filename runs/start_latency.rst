Start latency and fullness bounds
=================================

The interface specification gave a start latency of ``L = 8 (R + 24) + P``
from empty input buffers and, at the gap-free round trip, no scanout gap
while a stream kept ``F_n`` at or below 5,900. Both were false for a
frame-memory controller that answers every request close to its round
trip ``R``. Only the documents changed. The RTL is release 1.4 (commit
bad28ef with ``eco/rtl.patch`` and ``eco/rtl_1_4.patch``).

How it was measured
-------------------

We ran a scratch copy of the release 1.4 bench, built with Verilator, with
two changes. Its late controller starts each response as late as the
round trip of every queued request allows, in request order, each
request's beats in consecutive cycles, with ``fm_req_ready`` and
``so_ready`` high. Its other controller answers after a fixed latency. A probe
run reports for each frame the cycles from the block's first request to
the first beat, the beats each decoder requested before the fetch reported
its buffers filled, the words each decoder had read, and the longest round
trip. The controller cannot see requests still to come, so a request that
arrives while it streams can wait up to 6 cycles more than its set
latency. ``R`` below is the longest round trip seen. The streams came from
a scratch copy of the model's encoder whose fullness aim changes block by
block, on noise and screen images, 6 to 12 bpp. Neither copy is kept in
the repository.

Start latency
-------------

A decoder does not wait for its 64 beats alone. Before its start it reads
up to 44 words out of its buffer (the funnels' 1,258 bits and three blocks
of at most 503 bits), so it requests up to 84 beats. The probe saw 41 words
and 84 beats where the encoder stuffed each slice's first five blocks to
their largest size, and 80 beats for other streams. A decoder's next
request leaves once four of its beats have been written into the buffer at
two writes a beat, so each round of two requests took ``R + 14`` cycles
(decoder 0 of 1,440 x 12, 12 bpp, set latency 64: a request every 78
cycles). Eleven rounds give ``L = 11 (R + 16) + P``.

Over 1,596 runs (18 geometries and rates, slices 8 to 512 pixels wide,
set latency 2 cycles to the gap-free limit, 3,703 frame starts with no job
before them):

===================================  =========================  =========================
check                                ``8 (R + 24) + P``         ``11 (R + 16) + P``
===================================  =========================  =========================
frame starts over ``L``              1,370 of 3,703, worst by   none, least margin 101
                                     245 cycles (R 134)         cycles (R 18)
same, with ``R`` the set latency     --                         none, least margin 75
(2,956 starts at 24 and above)                                  cycles
frame gaps over ``L + 16``           the bench failed, e.g.     none of 1,788, least
                                     1,001 against 992 (1,024   margin 108 cycles
                                     x 24, 9 bpp, R 86)
hold-off ``W * H + R + P + L``       --                         500 checks in 290 runs
                                                                with two jobs each, least
                                                                margin 122 cycles
===================================  =========================  =========================

The two cases of the finding now have margin: 854 cycles at R 68 against
1,020, and 1,683 at R 154 against 1,966. At the integration notes' 69
cycles, ``L`` is 1,031 and the hold-off bound 8,396.

Fullness bound
--------------

At the gap-free round trip ``128 * N / Q - 16`` the fetch only keeps pace
with the budget. A row that starts from empty input buffers has 64 beats
ahead of it. A later row has only what was fetched for it while the row
before ended, and the block commits a decoder's next slice once no more
than 24 beats of its buffer are claimed. That leaves 16 beats beside the 8
outstanding (2,048 bits), less the funnels' 1,258 bits, so the
specification now gives 780 for those rows and keeps 5,900 for a row that
starts from empty input buffers.

We ran 240 streams on 10 geometries (6 to 12 bpp, three slice rows each),
with the fullness aim held, raised for a fifth to nineteen twentieths of
each slice, raised at the end of each slice, or switched every 20 or 40
blocks. Each ran at the gap-free round trip (set latency equal to it, with
both controllers) and at 6 cycles below it, 720 runs in all. The largest
``F_n`` of a stream was 605 to 5,594.

* 82 runs paused scanout, all in the second or third slice row. The
  least ``F_n`` among them was 1,592 (1,440 x 60, slice height 20, 12 bpp,
  R 69).
* None of the 474 runs whose largest ``F_n`` was below that paused (the
  largest was 1,589).
* Streams that kept ``F_n`` near 5,600 through every slice did not pause.

Not checked
-----------

* The bench still checks the start latency against ``8 (R + 24) + P``,
  which is tighter than the new ``L`` for every round trip of 6 cycles or
  more. Its memory models answer after a fixed or random latency, with
  which that bound held in every bench run.
* The 780 and the 84 beats are derived, not proven. The runs give them
  the margins above, with the late controller and these stream shapes
  only.
* The fullness runs used the gap-free round trip and 6 cycles below it.
  No controller slower than a fixed latency was tried.
