VDC-M scanout decoder: interface
================================

This is what is seen at the ports and registers of ``vdcm_decoder`` from
release 1.1 on (releases 1.2 and 1.3 behave as 1.1). A statement that holds
from release 1.4 only says so. The coded format and the slice layout in
frame memory are in the specification (section Frame and slices). Every port
is synchronous to ``clk`` except the AHB-Lite slave, which is synchronous to
``hclk``.

Ports
-----

=====================  ====  =====  ==========================================
port                   dir   width  function
=====================  ====  =====  ==========================================
``clk``                in    1      decode clock, 1.0 GHz
``rst_n``              in    1      decode-domain reset, active low
``hclk``               in    1      fabric clock, 250 MHz, asynchronous to clk
``hresetn``            in    1      fabric-domain reset, active low, released
                                    synchronously to hclk
``fm_req_valid``       out   1      read request valid
``fm_req_ready``       in    1      read request accepted
``fm_req_addr``        out   25     first 128-bit word of the request
``fm_req_beats``       out   8      beats in the request, 1 to 4
``fm_rsp_valid``       in    1      read data valid
``fm_rsp_ready``       out   1      high whenever the decode domain is out of reset
``fm_rsp_data``        in    128    read data, one 128-bit word a beat
``fm_rsp_last``        in    1      last beat of a request
``so_valid``           out   1      scanout beat valid
``so_ready``           in    1      scanout beat accepted
``so_data``            out   96     four RGB888 pixels
``so_frame_start``     out   1      first beat of a frame
``so_row_end``         out   1      last beat of a block row
``re_req_valid``       in    1      re-encoder slice request
``re_req_ready``       out   1      request accepted
``re_req_slice_row``   in    12     slice row of the request
``re_req_slice_col``   in    3      slice column of the request, 0 to 3
``re_px_valid``        out   1      re-encoder pixel beat valid
``re_px_ready``        in    1      re-encoder pixel beat accepted
``re_px_data``         out   96     four RGB888 pixels
``re_px_last``         out   1      last beat of the slice
``pt_in_valid``        in    1      pass-through write valid
``pt_in_addr``         in    24     pass-through write address, 256-bit words
``pt_in_data``         in    256    pass-through write data
``pt_out_valid``       out   1      ``pt_in_valid`` two cycles later
``pt_out_addr``        out   24     ``pt_in_addr`` two cycles later
``pt_out_data``        out   256    ``pt_in_data`` two cycles later
``ahb_hsel``           in    1      AHB-Lite slave select
``ahb_haddr``          in    12     byte address
``ahb_htrans``         in    2      transfer type
``ahb_hwrite``         in    1      write
``ahb_hsize``          in    3      transfer size (not used)
``ahb_hburst``         in    3      burst type (not used)
``ahb_hprot``          in    4      protection (not used)
``ahb_hwdata``         in    32     write data
``ahb_hready``         in    1      previous transfer done
``ahb_hrdata``         out   32     read data
``ahb_hreadyout``      out   1      low in the first cycle of an ERROR response,
                                    high otherwise
``ahb_hresp``          out   1      high in both cycles of an ERROR response,
                                    low (OKAY) otherwise
``scan_en``            in    1      scan shift enable, 0 in functional mode
``scan_in``            in    16     scan chain inputs
``scan_out``           out   16     scan chain outputs
=====================  ====  =====  ==========================================

A transfer on a valid/ready pair takes place at a rising edge of ``clk``
at which both are high. Once valid is high, it stays high and the payload
stays unchanged until the transfer. Every output comes from a flop.

Pixels and beats
----------------

A beat holds four pixels, pixel 0 in bits 23:0. A pixel is red in bits
23:16, green in 15:8 and blue in 7:0.

A block gives four beats: line 0 pixels 0 to 3, line 0 pixels 4 to 7,
line 1 pixels 0 to 3, line 1 pixels 4 to 7.

In scanout the four decoders work on one slice row together. For each
slice row, for each block row, for each block column, for each decoder
0 to 3, the block's four beats are sent on ``so_``. ``so_frame_start`` is
high on the first beat of a frame and ``so_row_end`` on the last beat of
each block row (decoder 3's last beat of the last block column). A frame
therefore has ``PANEL_WIDTH * PANEL_HEIGHT / 4`` beats.

Inside a frame, after its first beat, ``so_valid`` is low only in a
re-encoder job's hold-off (see below), whatever ``so_ready`` does, while the
round trip and the stream keep within the bounds of Frame-memory reads.
Frames follow one another while ``CONTROL.enable`` is 1. Between frames
``so_valid`` may be low.

A re-encoder job sends the slice's blocks on ``re_px_`` in the same block
order (for each block row, for each block column, the four beats), and
``re_px_last`` marks the slice's last beat.

Frame-memory reads
------------------

Each decoder keeps its slice's coded data in its own input buffer of 64
beats. The block requests a slice's ``2 * S`` words in address order, at
most four beats a request, and only against free space reserved in the
buffer, so every response beat is accepted at once. ``fm_rsp_ready`` is
therefore high whenever the decode domain is out of reset. Responses return
in request order, each request's beats one after another, with idle cycles
allowed between them and ``fm_rsp_last`` on the last. The block counts the
beats of each request itself, so it does not read ``fm_rsp_last``. Requests
are of 4 beats, the last of a slice shorter, and at most one is issued every
third cycle. At most 8 beats a decoder are outstanding: a decoder never has
more than 8 beats requested and not yet returned on ``fm_rsp_``, because the
block counts a beat until it has left the decoder's staging FIFO. A word
address wraps modulo 2^25.

A decoder uses a slice's coded data in the ``16 * N`` cycles in which it
sends the slice's ``N`` blocks. Its requests for the slice count as
``Q`` beats, ``2 * S`` rounded up to a multiple of 4, since a short last
request leaves the rest of its four beats of the window idle. The 8
beats then last the decoder ``128 * N / Q`` cycles, about 85 at 12 bpp,
and the request's issue, the staging FIFO and the change of slice row
take up to 16 of them. Scanout is therefore sustained while the round
trip ``R``, from a request's acceptance to its first beat, is at most
``128 * N / Q - 16`` cycles (69 at 12 bpp in slices of 360 x 20), with
``fm_req_ready`` high and each request's beats in consecutive cycles.

At that round trip the fetch brings a decoder its coded data no faster than
the budget of ``B`` bits a block, so a stream can run ahead of the budget
only on what the input buffer holds when its slice starts, less the 1,258
bits that the four funnels hold at most. A slice row that starts from empty
input buffers (see Re-encoder jobs) has the 56 beats beside the 8
outstanding (7,168 bits). Any other row has only what was fetched for it
while the row before ended. The block commits a decoder's next slice once
no more than 24 beats of its buffer are claimed, 16 of them beside the 8
outstanding (2,048 bits). Scanout therefore has no gap while the stream
keeps its fullness ``F_n`` (specification, section Rate buffer and QP) at
or below 5,900 after every block of a row that starts from empty input
buffers, and at or below 780 in the other rows. It may pause where ``F_n``
rises above these.

Re-encoder jobs
---------------

A request names slice (``re_req_slice_row``, ``re_req_slice_col``). The
decoder of that column decodes it alone and sends it on ``re_px_``.
``re_req_ready`` is high while no job is waiting or running and no
rewrite is pending (see below). It falls at a request's acceptance. A
request is started:

* at once while scanout is stopped (``CONTROL.enable`` 0, or between frames
  while it stays 0);
* while scanout runs, at the next slice-row boundary, that is before the
  decoders start the next slice row, or the first slice row of the next frame.

From release 1.4 the job's slice goes to its decoder only once the slice row
ahead of it has left on ``so_``, so scanout never pauses inside a slice row.
Releases 1.0 to 1.3 can give it to the decoder earlier and then pause
scanout in that row's last block slot, and the hold-off below is counted for
release 1.4.

The re-encoder job then holds off scanout. Let ``R`` be the frame-memory
round trip in cycles (see Frame-memory reads) and ``P = 96`` cycles the
decoder's latency from its first coded beat to its first pixel beat. The
bounds are:

* Wait: the first ``re_px_`` beat is offered within
  ``2 * W * H + 512 + R + P`` cycles of the request's acceptance, plus the
  cycles ``so_ready`` is low in that time. Scanout without a gap needs the
  next slice row's coded data requested more than ``R`` before the current
  row ends, so a request can find one more row, or up to 512 cycles of
  short rows, already committed ahead of it.
* Hold-off: in a frame, the gap on ``so_`` from the last beat of a slice
  row to the first beat of the next is at most ``W * H + R + P + L``
  cycles, with ``L`` below, plus the cycles ``re_px_ready`` is low in that
  time. Before the first row of the frame that holds a job's slice, the
  gap also ends no later than ``L`` cycles after the slice's last word is
  on ``pt_in_`` (see below), if that is later.

A frame, the first slice row after a job, and a row that waited for a
rewrite start from empty input buffers. Their first beat goes out once
every decoder has its first block (from release 1.4, after a job also its
second, unless the slice is one block) and its input buffer holds 64 beats
or the rest of its current and next slice, so that no decoder runs dry in
the row. Meanwhile a decoder reads up to 44 words out of its buffer (its
funnels' 1,258 bits and three blocks of at most 503 bits), so it requests
up to 84 beats in up to 11 rounds of two 4-beat requests, with at most 8
beats outstanding. Each round takes a round trip and up to 16 cycles more,
for its beats to be written into the buffer (two writes a beat) and the
next request to be issued. With ``R`` the longest round trip in that time,
the start latency is ``L = 11 * (R + 16) + P`` cycles from the block's
first request for the row. Frames that follow one another are separated by
at most ``L + 16`` cycles.

A job is followed by the rewrite of its slice. The re-encoder writes the
re-encoded slice through the pass-through, word by word in ascending address
order, and writes the slice's last 256-bit word last, padding included. That
word is at ``FRAME_BASE + (4 * row + column + 1) * S - 1`` (modulo 2^24),
with the configuration that the job used. No request may be made from a
write of the geometry, ``BITS_PER_PIXEL`` or ``FRAME_BASE`` until the second
``so_frame_start`` after it, or, with scanout stopped, until 24 ``hclk``
cycles after it and after the cycle of the last frame's final beat. The
rewrite is pending from the job's start until that word leaves on
``pt_out_``, and ``re_req_ready`` is high again from the second cycle after
that word is on ``pt_out_``. While it is pending:

* ``re_req_ready`` stays low, so at most one rewrite is pending;
* the block requests no word of that slice for scanout, so a scanout
  decode of the slice reads either the old slice or the new one whole;
* no frame starts, since the next frame may lay its slices out
  differently. A frame starts when the block commits its first slice row,
  after the previous frame's last beat and before its own
  ``so_frame_start``. A job accepted between those two points can belong
  to either frame, and takes that frame's configuration or the latest one
  accordingly.

A job whose slice is never written back therefore stops scanout at that
slice. The re-encoder can end the wait by writing the last word again
unchanged. The frame-memory controller must finish a write that it sees
on ``pt_out_`` before any read request that it accepts in a later cycle
(an integration rule). Words of the slice that a scanout decode had
requested before the job started are not affected, because the
re-encoder gets the slice's pixels only after the job has started.

``re_req_slice_col`` values 4 to 7 select column ``re_req_slice_col & 3``.
The row is not checked against the panel size.

Pass-through
------------

``pt_out_valid``, ``pt_out_addr`` and ``pt_out_data`` equal ``pt_in_valid``,
``pt_in_addr`` and ``pt_in_data`` of two cycles before, in every state of
both resets. The stages have no reset, so the first two cycles after power-up
are undefined.

Registers
---------

The registers are 32 bits wide, at word addresses on ``ahb_haddr``
(``ahb_haddr[1:0]`` is ignored). Every write writes the whole word, whatever
``ahb_hsize`` says, and a read right after a write returns the new value. Reserved bits
read 0. A transfer to an unlisted address and a write to a read-only
register get an ERROR response (see Bus responses).

=======  ===============  ======  ===========  =================================
offset   name             access  reset        bits
=======  ===============  ======  ===========  =================================
0x00     CONTROL          RW      0            [0] enable: run frames back to back
0x04     STATUS           RO      --           [0] busy: a frame or a job is
                                               running, or a rewrite is
                                               pending; [1] the decode domain
                                               is in reset or has not yet
                                               taken the registers again
0x08     ERRORS           RW1C    0            [0] invalid mode, [1] substream
                                               overflow, [2] substream
                                               underflow; sticky
0x0C     FRAME_COUNT      RO      0 on rst_n   [15:0] frames completed since
                                               the decode domain's reset
0x10     PANEL_WIDTH      RW      1440         [11:0] pixels
0x14     PANEL_HEIGHT     RW      3200         [11:0] lines
0x18     SLICE_HEIGHT     RW      20           [11:0] lines
0x1C     BITS_PER_PIXEL   RW      96           [7:0] 1/16 bit, 96 to 192
0x20     FRAME_BASE       RW      0            [23:0] 256-bit word address
=======  ===============  ======  ===========  =================================

The geometry, ``BITS_PER_PIXEL`` and ``FRAME_BASE`` are taken at the start
of each frame and of each re-encoder job, so a write during a frame takes
effect at the next one. ``CONTROL.enable`` is sampled at each frame
boundary, which is the cycle in which the frame's last beat is transferred
on ``so_``: setting it starts a frame, and clearing it lets the current
frame finish and then stops. The next frame and its configuration are
committed only after that beat, so frames are separated by the start
latency ``L`` (see Re-encoder jobs). A re-encoder job started while a
frame is in flight, from the frame's start to its last beat on ``so_``,
uses that frame's configuration. One started while no frame is in flight
uses the latest configuration that the decode domain holds. So a job
accepted from the cycle of a frame's last beat until the next
``so_frame_start`` uses the configuration of the frame before or of the
frame after, the same one for all its beats and for its rewrite. A write
reaches the decode domain within 24 ``hclk`` cycles. ``STATUS``,
``ERRORS`` and ``FRAME_COUNT`` are seen through synchronizers, up to 4
``hclk`` cycles after the decode domain changes them. ``ERRORS`` bits with
a clear in flight read 0, so a clear shows at once. From release 1.4 this
holds for a read in the write's data phase and in the cycle after it too,
where releases 1.0 to 1.3 return the bits before the clear. An error found
in the same cycle as its clear stays set. ``STATUS.busy`` is also high
while any decoder still holds work. A read sees a pending rewrite as busy
from 5 ``hclk`` cycles after the job's first beat on ``re_px_`` (the
synchronizer and the read's own cycle) until its slice's last word has
left on ``pt_out_``. ``FRAME_COUNT`` crosses in Gray code, so a read while
it changes gives the old or the new count.

Bus responses
-------------

The slave completes a transfer with no wait state and an OKAY response,
unless the register file cannot carry it out. These NONSEQ and SEQ
transfers, sampled with ``ahb_hsel`` and ``ahb_hready`` high, get the
two-cycle ERROR response instead:

* a read or write of an unlisted word (word addresses 0x24 to 0xFFC)
* a write to ``STATUS`` (0x04) or ``FRAME_COUNT`` (0x0C)

In the first cycle of the data phase ``ahb_hreadyout`` is low and
``ahb_hresp`` high. In the second cycle both are high. An erroring write
changes no register and sends no configuration to the decode domain. An
erroring read returns 0 on ``ahb_hrdata``. Every other transfer gets the
zero-wait OKAY, and so do IDLE and BUSY at any address.

The slave samples no transfer in the first cycle, because ``ahb_hready``
is low then. A transfer offered in the second cycle, with ``ahb_hready``
high again, is served as usual, and an erroring one starts a new ERROR
response. The master may turn its pending transfer into IDLE in the second
cycle, once it has seen the first, which is the only point at which
AHB-Lite lets it cancel. Both outputs come from flops on ``hclk``.

The table shows an erroring write followed by a read of ``PANEL_WIDTH`` at
its reset value. The read is on the bus from C1 but is sampled only at the
end of C2. The block owns the data phase from C1, so ``ahb_hready`` equals
``ahb_hreadyout`` there.

=====  =======================  ==========  =============  =========  ==========  ===============================
cycle  address phase            ahb_hready  ahb_hreadyout  ahb_hresp  ahb_hrdata  data phase
=====  =======================  ==========  =============  =========  ==========  ===============================
C0     NONSEQ write 0x100       1           1              0          --          none
C1     NONSEQ read 0x10, held   0           0              1          --          write 0x100, first ERROR cycle
C2     NONSEQ read 0x10         1           1              1          --          write 0x100, second ERROR cycle
C3     IDLE                     1           1              0          1440        read 0x10, OKAY
=====  =======================  ==========  =============  =========  ==========  ===============================

The two response flops are reset synchronously by ``hresetn``, like the
rest of the fabric domain, with one exception.
At the first edge that samples ``hresetn`` low, ``ahb_hreadyout`` goes
high, while ``ahb_hresp`` stays high if the response was in its first
cycle. A response in its first cycle when the reset comes therefore still
gets its second, and the master never sees a one-cycle ERROR. It follows
that ``ahb_hreadyout`` is low while ``hresetn`` is low in one cycle only,
the cycle in which ``hresetn`` falls, and then only if that cycle is the
first of an ERROR response. From power-up, ``ahb_hreadyout`` is known after
the first edge that samples ``hresetn`` low, and ``ahb_hresp`` one edge
later.

Release 1.0 answers every transfer with a zero-wait OKAY. Its
``ahb_hreadyout`` is tied high and ``ahb_hresp`` low, a read of an unlisted
address returns 0, and a write to an unlisted address or a read-only
register is ignored.

Resets
------

The decode domain (``rst_n``) enters reset at most 5 ``clk`` cycles after
``rst_n`` falls and leaves it at most 5 cycles after ``rst_n`` rises.
``rst_n`` must stay low for at least 8 ``clk`` cycles. While the domain is
in reset, ``fm_req_valid``, ``fm_rsp_ready``, ``re_req_ready``,
``re_px_valid`` and ``so_valid`` are low, and queued work is dropped: a
frame in progress ends, and a re-encoder job is lost. The frame-memory
controller's read channel and the re-encoder's ports are reset with
``rst_n`` (an integration rule), so no read response or re-encoder beat is
left half done. The registers keep their values, and from release 1.4 so
does ``ERRORS``, which releases 1.0 to 1.3 clear. ``FRAME_COUNT`` returns
to 0. After the reset the domain takes the whole register set again,
within 24 ``hclk`` cycles of leaving reset, with no register write needed.
A set that was on its way when the reset came is dropped, because
registers written during the reset may be missing from it. ``STATUS[1]``
reads 1 from the reset until the new set has arrived, and in that time
``re_req_ready`` stays low and no frame starts. From release 1.4
``FRAME_COUNT`` reads 0 while ``STATUS[1]`` is 1, and the set is taken
only after the count's Gray code has returned to 0, one bit a ``clk``
cycle in the 20 cycles after the domain leaves reset, so a read gives the
old count or 0. Releases 1.0 to 1.3 can return another value to a read at
the reset. Then, if ``CONTROL.enable`` is 1, a new frame starts at its
first slice row, and a request that was offered in the first cycle after
the reset is accepted and decoded with the registers' values.

The fabric domain (``hresetn``) is reset in the first ``hclk`` cycle in
which ``hresetn`` is sampled low, one cycle is enough, and an access in
the first cycle after it rises is served. The registers return to their
reset values and ``ERRORS`` is cleared. ``STATUS`` and ``FRAME_COUNT``
keep showing the decode domain's state from release 1.4, and after
power-up they are valid from the third ``hclk`` cycle after ``hresetn``
rises. Releases 1.0 to 1.3 read them as 0 in the first two ``hclk`` cycles
after ``hresetn`` rises. The bus response under reset is given in Bus
responses. The decode domain receives ``CONTROL.enable`` = 0 and stops at
the next frame boundary. The frame in flight, and any re-encoder job
started in it, finish with the geometry, bits per pixel and base that the
frame started with.

With both resets at once, the block is idle with the reset values once both
have risen.

Requests that meet
------------------

* A pass-through write to a slice whose rewrite is pending: the block
  holds scanout reads of that slice until its last word has left on
  ``pt_out_`` (see Re-encoder jobs).
* Any other pass-through write to a word that the fetch is reading: the
  block keeps no order between ``pt_`` and ``fm_``. The frame-memory
  controller decides which data a read returns.
* A re-encoder request for the slice being scanned out: it waits for the
  next slice-row boundary like any other, and its decode reads the frame
  memory as it is then.
* A register write during a frame: taken at the next frame start. No
  re-encoder request may be made from the write on (see Re-encoder jobs).
* ``rst_n`` and ``hresetn`` at once: as above.
* A re-encoder request and the end of a frame in the same cycle: the job
  runs before the next frame's first slice row.
