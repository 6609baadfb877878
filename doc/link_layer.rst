Link layer
==========

The link layer receives the four DisplayPort 1.4 main-link lanes in SST mode at
HBR3 (8.1 Gb/s, 8b/10b) and delivers 24-bit RGB pixels to the two slice
engines. Each lane has its own ``lane_rx``, which runs in the lane's recovered
clock. It decodes the 8b/10b symbols, checks the running disparity,
descrambles the data and hands decoded symbol pairs to the core clock through
a 16-entry elastic buffer. One ``deskew_unpack`` in the core clock aligns the
four lanes in its deskew store, follows the SST framing, rebuilds the pixels
and steers each pixel to the engine that codes its slice.

.. list-table:: Modules
   :header-rows: 1

   * - Module
     - Clock
     - Content
   * - ``lane_rx``
     - lane and core
     - input register, two ``decoder_8b10b``, ``descrambler``,
       ``elastic_buffer``
   * - ``deskew_unpack``
     - core
     - input registers, four ``deskew_store``, lane alignment, ``sst_framer``,
       ``pixel_unpack``

Lane receiver
-------------

Symbol order
~~~~~~~~~~~~

Every lane clock cycle brings one 20-bit pair on ``laneN_data``. The earlier
symbol is in bits 9 to 0 and the later one in bits 19 to 10. Within a symbol,
bit 0 is the first bit on the wire (bit *a* of the code group *abcdei fghj*)
and bit 9 is the last (bit *j*). The receiver registers the pair in the first
lane clock edge, decodes it in the next stage and writes it into the elastic
buffer in the third.

Decoding and symbol errors
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each symbol is decoded as IEEE 802.3 clause 36 gives the 8b/10b code, into a
data byte or a control symbol (K flag). The decoder flags an error on a symbol
in two cases:

* a code error, when the 10-bit group is in neither column of the code table.
  This covers invalid 6-bit and 4-bit sub-blocks, an alternate ``A7`` or
  primary ``P7`` group where the other is required, a K28 group with a
  ``P7`` ending, and two valid sub-blocks that no single starting disparity
  allows in turn (``001111 1100``, for example).
* a disparity error, when the group is valid but belongs to the other running
  disparity.

The running disparity after each sub-block follows the usual rule. It becomes
positive after a sub-block with more ones than zeros or after ``000111`` and
``0011``, negative after one with fewer ones or after ``111000`` and ``1100``,
and is otherwise unchanged. It is updated from the received bits in the same
way whether or not the symbol had an error, so one corrupted symbol is flagged
once. After a reset the disparity is unknown. It becomes known at the first
symbol with a sub-block that sets it, and until then only errors that a symbol
shows on its own are flagged.

A symbol with a code error is delivered as the data byte 0x00, after
descrambling, so a corrupted pixel component reads 0. A symbol with a
disparity error keeps its decoded value. Both set the symbol's bit of
``sym_error``, and ``deskew_unpack`` turns them into a ``lane_code_error``
pulse for the lane (one pulse for each pair that holds an error).

Descrambler
~~~~~~~~~~~

Data bytes are descrambled with the 16-bit Galois LFSR of DisplayPort,
G(x) = x^16 + x^5 + x^4 + x^3 + 1, as the VESA DisplayPort Standard 1.4
defines it in its section on data scrambling. Bit *i* of a data byte is XORed
with bit 15 - *i* of the LFSR state, and the LFSR then advances eight steps.
The SR symbol (K28.0) sets the LFSR to 0xFFFF instead of advancing it, so the
symbol after SR is descrambled with the key 0xFF. For checking, scrambling
eight zero bytes after SR gives FF 17 C0 14 B2 E7 02 82.

Control symbols are not descrambled, but they advance the LFSR like data
bytes, and so does a symbol with a code error. The rule for control symbols
follows an open DisplayPort source design that works with commercial sinks,
because the text of the standard was not at hand to check it. The model and
the RTL apply it in the same way, and changing it touches one line in each.

The LFSR starts at 0xFFFF after a reset, but it only matches the source after
the lane has received an SR. Data received before that SR is not correct.

Elastic buffer
~~~~~~~~~~~~~~

The elastic buffer holds 16 decoded pairs of 20 bits each: two symbols of
{K flag, byte} and their two error bits. The lane side writes one pair in every
lane clock cycle. The core side reads one pair in every core cycle in which the
buffer holds one, so the buffer only crosses clocks and never sets the rate.
It holds only a few pairs in normal operation.

Each entry is clocked through its own ``clock_gate``, which opens only in the
cycle that writes the entry, so the entries need no hold multiplexer. Like
every clock gate, it also opens while the lane side is in reset. The entries
then take whatever the decoder holds, which is harmless because the core side
sees an empty buffer until the lane side has left reset.

The write pointer and the read pointer are 5-bit Gray counters. Each pointer is
a register whose outputs go straight into a two-stage ``sync_bit`` of the other
clock, with no logic between, so that each Gray bit can be held to 700 ps from
flop to flop and to 150 ps of skew within the bus. The core side reads the
entry at its read pointer only when the synchronized write pointer differs
from it, so the data words are qualified by the synchronized pointer.

.. list-table:: Elastic buffer events
   :header-rows: 1

   * - Event
     - Cause
     - What happens
   * - ``eb_overflow``
     - the lane side has a pair to write while 16 entries are in use, as seen
       through the synchronized read pointer
     - the pair is dropped, and a toggle crosses to the core through a
       three-stage ``sync_bit``, so ``eb_overflow`` pulses once in the core
       domain. The gap that the dropped pair leaves reaches the deskew store
       unmarked, and alignment is not lost: the link can align across it, or
       an aligned link reads that lane two symbols off until a control symbol
       mismatch ends alignment. This is a known weakness. Only a core clock
       that stops or runs below the lane rate, or a pointer fault, fills the
       buffer
   * - ``eb_underflow``
     - the synchronized write pointer is more than 16 entries ahead of the read
       pointer, which only a pointer fault can cause (a Gray bit outside its
       delay or skew bound, or a reset shorter than its minimum)
     - ``eb_underflow`` pulses in every core cycle in that state, and reading
       goes on until the read pointer catches up

Neither event can happen while the core clock runs and the resets meet their
minimum lengths, and the testbench checks that neither ever pulses.

.. list-table:: Crossings of each ``lane_rx`` (instance ``u_elastic_buffer``)
   :header-rows: 1

   * - Source register
     - Synchronizer
     - Kind
   * - ``write_gray[4:0]`` (lane)
     - ``g_write_pointer_sync[i].u_sync`` (core, 2 stages)
     - Gray pointer
   * - ``read_gray[4:0]`` (core)
     - ``g_read_pointer_sync[i].u_sync`` (lane, 2 stages)
     - Gray pointer
   * - ``overflow_toggle`` (lane)
     - ``u_overflow_sync`` (core, 3 stages)
     - toggle
   * - ``entries`` (lane)
     - read into ``read_data`` (core)
     - data qualified by the synchronized write pointer

Ports of lane_rx
~~~~~~~~~~~~~~~~

.. list-table:: ``lane_rx``
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Function
   * - ``lane_clk``
     - in
     -
     - recovered lane clock
   * - ``lane_rst``
     - in
     - lane
     - the lane's own reset, synchronized
   * - ``lane_partner_rst``
     - in
     - lane
     - core reset seen in the lane domain
   * - ``lane_data[19:0]``
     - in
     - lane
     - symbol pair from the PHY
   * - ``core_clk``
     - in
     -
     - core clock
   * - ``core_rst``
     - in
     - core
     - core reset
   * - ``core_partner_rst``
     - in
     - core
     - lane reset seen in the core domain
   * - ``scan_en``
     - in
     -
     - scan enable of the clock gates
   * - ``sym_valid``
     - out
     - core
     - a pair is on ``sym_data`` in this cycle
   * - ``sym_data[17:0]``
     - out
     - core
     - earlier symbol in [8:0] and later symbol in [17:9], each {K, byte[7:0]}
   * - ``sym_error[1:0]``
     - out
     - core
     - code or disparity error of the earlier [0] and later [1] symbol
   * - ``eb_overflow``
     - out
     - core
     - pulse, see above
   * - ``eb_underflow``
     - out
     - core
     - pulse, see above

Deskew and unpack
-----------------

Deskew store and alignment
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every lane passes through the same two registers (the output register of its
``lane_rx`` and the input register of ``deskew_unpack``) before it reaches its
deskew store. A store holds 48 symbols as 24 pairs and is read one symbol at a
time through a head register, so a lane can be read from either half of a
pair. This is needed because lanes may be skewed by an odd number of symbols.
A store has room for a pair while it holds at most 46 symbols. A pair that
arrives when the store holds 47 or 48 overflows it: the store drops every
symbol it holds, its head included, and keeps only the arriving pair, from
which it starts again exactly as after a flush (below). The lane's stored
symbols therefore never have a gap, and no alignment can be taken across one.
``deskew_overflow`` pulses, and an aligned link loses alignment. As in the
elastic buffer, each of the 24 entries is written through its own
``clock_gate``.

Alignment is on BS and SR at symbol granularity. While the link is not aligned,
every lane discards symbols until its head holds BS or SR, and then waits. When
all four lanes wait, and their heads are the same symbol, the link is aligned:
``link_aligned`` rises and the four heads are read together as one column from
then on. If the heads differ (BS on some lanes and SR on others), every lane
discards its head and searches again. A lane whose store fills to 44 symbols
while it waits has found a blanking start that another lane has already lost,
for example during that lane's reset. It then drops its whole store and
searches from the pair now arriving. Discarding one symbol per cycle would not
do, because a lane drains only 5% faster than it fills and would stay behind
the others. Alignment therefore needs the lanes to be less than 44 symbols apart, with
every line period, blanking lines included, at least 64 symbols per lane, and
it is reached at the first BS or SR that all four lanes deliver.

DisplayPort 1.4 sources skew adjacent lanes by two symbols on purpose, so lane
3 can arrive six symbols after lane 0 before any skew of the cable is added.
The store takes this skew with the rest, and the model's ``skew`` option covers
it.

While aligned, a column is read in every core cycle in which all four heads
hold a symbol. The core reads 850 Msymbol/s from each lane against at most
810.24 Msymbol/s arriving (405 MHz plus 300 ppm, two symbols per cycle), so
the latest lane keeps its store nearly empty and every other lane holds its
lead over the latest lane, plus up to two symbols. Downspread comes from the
source's one clock and is the same on every lane, so it adds no lead.

Drift and loss of alignment
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Lanes of one source carry the same symbol rate, so their leads are constant.
When lanes run at opposite 300 ppm offsets, as in the acceptance test, the
lead of the fast lane grows by 600 ppm of 810 Msymbol/s, which is 0.486
symbols per microsecond. Its store overflows when the lead reaches 46
symbols. A fast lane that starts s symbols ahead of the slowest lane therefore
reaches ``align_lost`` (46 - s) / 0.486 us after alignment: 78 us
(66,500 core cycles) with 8 symbols of skew, and 95 us with none. The
acceptance run of 50,000 core cycles builds a lead of at most 8 + 28.6 = 36.6
symbols. The unit bench measures the overflow point with lanes at plus and
minus 3,000 ppm and 8 symbols of skew, where the lead grows ten times faster:
``align_lost`` comes 6,654 core cycles after alignment, at a lead of
8 + 4.86 x 7.83 = 46.0 symbols (case ``drift`` of ``tb/unit/run_link.py``).

Loss of alignment
~~~~~~~~~~~~~~~~~

An aligned link loses alignment in three cases:

* a column in which any lane holds a control symbol and the four lanes do not
  hold the same symbol,
* a deskew store overflow, which drops that store's symbols,
* a reset of any lane (``lane_rst[n]`` of ``deskew_unpack``).

``align_lost`` pulses once, ``link_aligned`` falls, and the lanes search for
the next BS or SR as described above. A code error on a control symbol turns it
into data, so it causes a loss of alignment at that column. A code error on a
pixel symbol only sets that component to 0.

The frame in progress is completed, so that the engines and the packer finish
it normally. Every pixel of the frame whose group of three columns was complete
before the loss is delivered as usual, and ``deskew_unpack`` then sends the
rest of the frame as black pixels (R = G = B = 0) in raster order. The fill
covers the rest of the current line and every later line of ``pic_height``,
with the same steering and ``px_sof`` as link pixels. It runs at one pixel per
core cycle, with one idle cycle at each new line, which is below the 1.27
pixels per cycle that the staging rings are sized for. No link data and no
line or frame start is taken while the fill runs. When it ends, pixels resume
with ``px_sof`` at the next frame start after the link is aligned again.

The fill is slower than the link at full rate, so it can still run when the
next frame begins. That frame start is not taken, so ``frame_start`` does not
pulse and the whole frame is skipped. At 1.27 pixels per cycle the fill takes
27% longer than the link took for the same pixels, so the next frame is taken
only if its vertical blanking lasts longer than 27% of the link time of the
lost part. The next frame start after the fill is taken normally.

A frame counts as started when its BE column comes before the column that
loses alignment, so a loss at the BE itself leaves that frame out altogether.
``align_lost`` is the only record of the event, and ``STATUS.ALIGN_LOST``
keeps it for software. A core reset cuts the frame short without a fill,
because the engines and the packer restart as well.

SST framing
~~~~~~~~~~~

.. list-table:: Control symbols
   :header-rows: 1

   * - Symbol
     - Code
     - Use
   * - BS
     - K28.5
     - blanking start, once per line
   * - SR
     - K28.0
     - replaces every 512th BS and resets the scrambler
   * - BE
     - K27.7
     - blanking end, before the pixels of an active line
   * - FS
     - K30.7
     - fill start in a transfer unit
   * - FE
     - K23.7
     - fill end, the last symbol of a fill
   * - SS, SE
     - K28.2, K29.7
     - secondary data packet start and end, in blanking

Every control symbol is sent on all four lanes in the same column. A line
period starts with BS (or SR), followed by VB-ID, Mvid7:0 and Maud7:0 in the
next three columns, then blanking symbols and secondary data. A line with
active video then has BE followed by its pixel data. A line in vertical
blanking has no BE. The data of an active line is sent in transfer units of
64 symbols per lane. A transfer unit that is not full ends with fill, which is
FS, dummy symbols and FE, or FE alone for a single fill symbol. The last
transfer unit of a line may be short and is followed by the next BS.
Enhanced framing is not supported, so the source must send the plain BS, SR
and BE symbols.

``deskew_unpack`` keeps only what it needs. Bit 0 of VB-ID is the vertical
blanking flag. A frame starts at the first BE after a BS or SR whose VB-ID has
this bit set, so the BE before the first active line after vertical blanking
starts a frame, whichever BS in the blanking first clears the flag.
``frame_start`` pulses for one cycle, one cycle after that BE is framed,
unless the link has lost alignment in between or the zero fill of a lost frame
is still running. Mvid, Maud,
secondary data, the MSA and the other bits of VB-ID are ignored. The picture
size comes from the active parameter set, not from the MSA.

VB-ID is read only from lanes that have received an SR since their last
reset, because the descrambler of any other lane does not yet match the
source and its VB-ID is random. A lane counts as having received an SR from
the cycle in which an SR reaches the head of its deskew store, and its own
reset or a core reset clears this mark (``sr_seen``). The flag is taken as set
when any marked lane carries it. While no lane is marked, no frame starts.

Pixel mapping
~~~~~~~~~~~~~

With four lanes and 24 bits per pixel, pixel *x* of a line is carried by lane
*x* mod 4, as three consecutive data symbols R, G and B. Lane n therefore
carries pixels n, n + 4, n + 8 and so on, and three data columns give four
pixels. When the width is not a multiple of 4, the lanes without a last pixel
carry three zero symbols in its place. Fill symbols do not count, and a pixel
may be split across a fill.

``deskew_unpack`` counts pixels and lines against ``pic_width`` and
``pic_height``. Pixels past ``pic_width`` in a line and lines past
``pic_height`` in a frame are dropped. A line or a frame that ends early is not
padded, and a frame start ends any frame that is still open. Only a loss of
alignment leads to a fill. A frame is still open when one of its lines ended
before ``pic_width`` pixels, or when fewer than ``pic_height`` of its lines
have come and no fill has completed it. ``frame_cut`` pulses with the
``frame_start`` that ends such a frame, and the engines and the packer then
drop the rest of it (*Engine micro-architecture*, section Frame cut short).
``deskew_unpack`` takes ``pic_width``,
``pic_height`` and ``slice_width`` from ``pps`` (``pps_active``), and
``slices`` (``slices_active``), in the cycle
after each ``frame_start`` pulse, because the register port changes the
active set only in the cycle after ``frame_start``. While ``slices`` is 0, no
pixels are sent.

Steering to the engines
~~~~~~~~~~~~~~~~~~~~~~~

Pixel *x* of a line belongs to slice s = x div ``slice_width``, which engine
s mod 2 codes. Pixels leave in raster order, at most two per core cycle, and
each engine gets the pixels of its own slices in raster order. When the two
pixels of a cycle belong to the same engine, it gets both with ``px_two``, the
earlier one in ``px_data[23:0]`` and the later one in ``px_data[47:24]``. When
they belong to different engines, each gets one in ``px_data[23:0]``.
``px_sof`` is high with the first pixel of a frame that each engine receives,
which is pixel 0 of line 0 for engine 0 and pixel ``slice_width`` of line 0
for engine 1. Each pixel is {R[23:16], G[15:8], B[7:0]}.

The link delivers 4/3 pixel per core cycle at most, and the engines take it
without back-pressure. Their staging rings absorb the difference.

Status outputs
~~~~~~~~~~~~~~

.. list-table:: Status outputs of the link layer (core domain)
   :header-rows: 1

   * - Output
     - Kind
     - Meaning
   * - ``link_aligned``
     - level
     - the four lanes are aligned and read as columns
   * - ``align_lost``
     - pulse
     - an aligned link lost alignment (control symbol mismatch, deskew store
       overflow or lane reset), and the frame in progress is completed with
       black pixels
   * - ``deskew_overflow``
     - pulse
     - a pair arrived at a full deskew store, which dropped the symbols it
       held and started again from that pair
   * - ``lane_code_error[3:0]``
     - pulse per lane
     - the lane delivered a pair with a code or disparity error
   * - ``eb_overflow[3:0]``
     - pulse per lane
     - the lane's elastic buffer dropped a pair
   * - ``eb_underflow[3:0]``
     - pulse per lane
     - the lane's elastic buffer pointers were found more than 16 entries
       apart
   * - ``frame_start``
     - pulse
     - a frame starts, and the register port may change the active set in
       the next cycle
   * - ``frame_cut``
     - pulse
     - with ``frame_start``, which ends a frame that is still open

Ports of deskew_unpack
~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: ``deskew_unpack``
   :header-rows: 1

   * - Port
     - Direction
     - Function
   * - ``core_clk``, ``core_rst``
     - in
     - core clock and reset
   * - ``lane_rst[3:0]``
     - in
     - each lane's reset seen in the core domain
   * - ``scan_en``
     - in
     - scan enable of the clock gates
   * - ``pps[1023:0]``
     - in
     - active parameter set
   * - ``slices[2:0]``
     - in
     - active slice count (0, 2, 4 or 6)
   * - ``sym_valid[3:0]``, ``sym_data[3:0][17:0]``, ``sym_error[3:0][1:0]``
     - in
     - symbol pairs from the four ``lane_rx``
   * - ``px_valid[1:0]``, ``px_two[1:0]``, ``px_data[1:0][47:0]``,
       ``px_sof[1:0]``
     - out
     - pixels for each engine
   * - ``frame_start``, ``frame_cut``
     - out
     - frame start pulse, and whether it ends a frame that is still open
   * - ``link_aligned``, ``align_lost``, ``deskew_overflow``,
       ``lane_code_error[3:0]``
     - out
     - status, as in the table above

Resets
------

``lane_rx`` owns the only crossing of the link layer. Its lane side is in reset
while ``lane_rst`` or ``lane_partner_rst`` is asserted, and its core side while
``core_rst`` or ``core_partner_rst`` is asserted, so a reset of either domain
puts both sides of the elastic buffer in reset. Each reset pin reaches the two
sides through separate three-flop synchronizers, so the two sides enter and
leave reset at different times. The design makes each of these windows safe:

* While a side is in reset it neither reads, writes nor compares pointers, and
  it ignores the synchronized pointer of the other side.
* The lane side clears its write pointer in the first lane clock edge of its
  reset. The core side always sees the reset earlier, so it is already
  ignoring the write pointer when the pointer drops to zero.
* The core side holds its read pointer for four core cycles after it sees the
  reset and clears it at the fifth clock edge. By then the lane side is in
  reset, or its last comparison used a read pointer sampled before the
  change.
* The overflow toggle is cleared with the write pointer, and the core side
  tracks its synchronized value without pulsing while in reset.

The worst case for the assertion of either pin (``laneN_rst_n`` or
``core_rst_n``), in ns after the pin falls, is given below. A synchronizer may
take one extra cycle when its first stage goes metastable, which the latest
times include. The lane clock is taken at 2.468 ns and the core clock at
1.176 ns.

.. list-table:: Reset assertion, worst case
   :header-rows: 1

   * - Event
     - Earliest
     - Latest
   * - core side sees the reset
     - 2.35
     - 4.70
   * - write pointer sample used by the last normal core edge
     -
     - 2.35
   * - lane side sees the reset
     - 4.94
     - 9.87
   * - read pointer sample used by the last normal lane edge
     -
     - 4.94
   * - read pointer cleared
     - 8.23
     - 10.58
   * - write pointer cleared
     - 7.40
     - 12.34

The write pointer changes at least 5.05 ns after the core side last used it,
and the read pointer at least 3.29 ns after the lane side last used it. When
the pin rises, the core side leaves reset first, between 2.35 and 4.70 ns
later, and the lane side between 4.94 and 9.87 ns later. Either order would be
safe, because both pointers are zero and the buffer is empty.

Each side must have seen the cleared pointer of the other side before it
leaves reset. A value that changes at time c is used by the logic behind a
two-stage synchronizer no later than c + 4 cycles, and behind the three-stage
toggle synchronizer no later than c + 5 cycles. The write pointer and the
overflow toggle are cleared by 12.41 ns at the slowest lane clock (2.482 ns,
300 ppm slow with full downspread), so the toggle has settled by 18.29 ns. The
first normal core edge comes at least 3.53 ns after the pin rises, so the pin
must stay low for 14.76 ns. The read pointer is cleared by 10.58 ns and has
settled at the lane side by 20.51 ns, and the first normal lane edge comes at
least 7.45 ns after the pin rises, which needs 13.06 ns. Both fit within six
cycles of the slowest lane clock.

.. list-table:: Minimum reset lengths for the link layer
   :header-rows: 1

   * - Reset pin
     - Minimum low time
     - Clock that sets it
   * - ``laneN_rst_n``
     - 8 cycles of ``laneN_clk`` (19.9 ns)
     - lane N
   * - ``core_rst_n``
     - 8 cycles of the slowest lane clock (19.9 ns)
     - every lane

The stated minimum is six cycles rounded up to eight, to leave margin for the
synchronizer aperture. Every clock must run during the reset.

A lane reset alone clears that lane's decoder, descrambler and both sides of
its elastic buffer. ``deskew_unpack`` sees it on ``lane_rst[n]``, empties that
lane's store and loses alignment, with an ``align_lost`` pulse if the link was
aligned. The frame is cut at a column that can be any of the columns in
flight when the pin falls, and every column before it is delivered. The rest
of the frame in progress is completed with black pixels, the link aligns
again at the next BS or SR that all four lanes deliver, and pixels resume at
the next frame start, which the other lanes mark with their VB-ID (see SST
framing). The reset lane's components are only correct again after its next
SR, because its descrambler restarts at 0xFFFF. The frames before that SR
keep every line and carry wrong values in that lane's components, and the
frame after it is exact.

A core reset clears every core register of the link layer, and the lane sides
of all four elastic buffers follow. The link aligns at the first BS or SR that
all four lanes deliver, but no lane has received an SR, so no frame starts
until the first frame after the next SR. The rest of the cut frame and every
frame before that SR are not delivered.

Reference model
---------------

``model/dp_link.py`` (standard-library Python) makes the lane streams that the
PHY would deliver. ``lane_streams(frames, pps, options)`` returns four lists of
20-bit pairs, one entry per lane clock cycle, with the earlier symbol in bits
9 to 0. ``frames`` is a list of pictures, each a list of rows of (r, g, b)
tuples, and ``pps`` is the 128-byte parameter set, whose ``pic_width`` and
``pic_height`` give the size of the pictures. A picture with fewer rows, or a
row with fewer pixels, is sent as a frame or a line that ends early. ``lane_streams_info`` takes the same
arguments and returns the streams with a dictionary that gives the frames the
engines must receive (``pixels``), the number of black fill pixels among them
(``filled``), the errors as injected (``errors``), the line period
(``line_symbols``) and the length of each list (``pairs``). In ``pixels`` the
components hit by code errors are 0, a frame that loses alignment ends with
its black fill, and a frame that the fill makes the receiver skip is left out.
``engine_pixels(frame, pps)`` splits a frame into the pixel order of each
engine. ``receive(streams, width, height)`` is the reference receiver. It
decodes, descrambles and aligns the streams and applies the same framing, loss
and fill rules, and it returns the frames and the number of flagged symbols.

The model works in columns and counts 850/810 core cycles per symbol when it
decides whether a fill is still running at the next frame start.
It raises an error when that decision falls within 1% and 16 cycles of the
frame start, because lane offsets and downspread could then change it. It
also expects the lanes to align again at the next column that holds BS or SR
on every lane, at least three columns after the loss.

The stream starts with lead-in lines of vertical blanking whose VB-ID also has
the no-video bit set, and the first blanking start of the stream is SR. The
testbench must therefore start the streams after the resets have ended, so
that every lane receives that SR. Before that it should drive two D0.0
symbols at negative disparity (pair 0x2E4B9) in every cycle, because a pair
of zeros is two code errors. Each
frame follows after its vertical blanking lines, and the stream ends with
blanking lines. Every lane list has the same length. A lane with skew starts
with that many extra symbols, and the same number of blanking symbols is taken
off its end.

.. list-table:: Options of ``lane_streams``
   :header-rows: 1

   * - Option
     - Default
     - Meaning
   * - ``skew``
     - (0, 0, 0, 0)
     - delay of each lane in symbols, 0 to 8, odd values allowed
   * - ``hblank``
     - 24
     - horizontal blanking per line in symbols per lane, from BS to BE, at
       least 8
   * - ``vblank_lines``
     - 2
     - lines of vertical blanking before each frame, at least 1
   * - ``lead_lines``
     - 4
     - blanking lines before the first frame
   * - ``tail_lines``
     - 2
     - blanking lines after the last frame
   * - ``tu_data``
     - 64
     - data symbols in each 64-symbol transfer unit, and below 64 each unit
       ends with fill
   * - ``sr_interval``
     - 512
     - blanking starts from one SR to the next
   * - ``errors``
     - ()
     - list of (lane, position, kind) with kind ``code``, ``disparity`` or
       ``control``, and for ``code`` an optional group to send

An error is placed on the first pixel symbol of the lane at or after the
given symbol position, and a ``control`` error on the first control symbol.
A ``control`` error is a code error, so the lanes disagree at that column and
the link loses alignment there. A disparity error also skips symbols whose
code is the same in both disparities. A code error sends the group
0000000000 unless the entry gives another one (``"001111 1100"``, bit *a*
first), and a disparity error sends the group of the other column. The
model then goes on with the running disparity that the receiver computes, so
each injection gives exactly one flagged symbol and one ``lane_code_error``
pulse.

With the defaults, a line of a 384-pixel picture takes 312 symbols per lane,
and a 384 x 96 frame with its lead-in and blanking takes 16,224 pairs per
lane, about 34,000 core cycles at the full link rate. The two tail lines give
624 symbols of margin, which covers the drift of lanes at opposite 300 ppm
offsets over many frames. A testbench that plays a fast lane to the end of its
list must then stop that lane's clock, which the link layer accepts without an
error.

Unit testbench
--------------

``tb/unit/link_tb.sv`` connects four ``lane_rx`` and ``deskew_unpack`` with
the reset synchronizers of the top level. It plays the streams of the model
with each lane at its own period and phase, checks every pixel of each engine
and its ``px_sof`` against the model, and counts the status pulses. Its runner
``tb/unit/run_link.py`` makes the cases, builds the testbench with Verilator
and runs it, printing its progress. It also checks ``decoder_8b10b`` against
the decoder of the model for all 1,024 codes in the four disparity states
(``tb/unit/decoder_8b10b_tb.sv``), after it has checked that the model
decodes as valid exactly the 464 groups that its encoder sends. The decoder
testbench passes each symbol through ``descrambler``, so it also checks that
every code error is delivered as 0x00. You run all of it with
``python3 tb/unit/run_link.py``, or name the cases to run. The build goes to
``build/link`` unless you name another folder in ``LINK_BUILD``.

The clock gates are compiled with the edge model
``tb/unit/ICGx1_ASAP7_75t_R.sv``, which takes the enable on the falling clock
edge, because Verilator never opens a latch model of the cell.

At every ``frame_start`` pulse the testbench checks that each engine has
received every pixel that the model gives for the frames before it, so every
frame must reach its full pixel count unless the case ends it early. It
counts the ``frame_cut`` pulses against the case, and fails one that comes
without ``frame_start``. Where a case resets a lane whose next SR is frames
away, the components that lane carries in those frames are not compared, and
only their ``px_sof`` and count are checked. Where the model knows the column
of a loss (``errors``), it also gives the black fill, and the pixels are
compared exactly. Where the loss comes from a reset or
from drift, its point depends on the clocks. After ``align_lost`` the rest of
that frame may then turn black, and once it has, every later pixel of the
frame must be black. In every case at most the four pixels of the last group
taken before the loss may follow ``align_lost``. Where lanes drift apart
(``drift``, ``drift_gap``), the lead only grows after the overflow, so the
testbench fails a case in which ``link_aligned`` rises again after it. The
testbench prints the
black pixels after a loss, the cycles they took and the other pixels that
followed ``align_lost`` (``fill_pixels``, ``fill_cycles``, ``late_pixels``).

.. list-table:: Unit cases
   :header-rows: 1

   * - Case
     - Stream
     - What it shows
   * - ``decoder``
     - every 10-bit code
     - 4,096 decodes equal the model, and the 150 groups whose sub-blocks
       fit no common column (16 of them read as a control symbol) are code
       errors delivered as 0x00
   * - ``basic``
     - 64 x 8, 2 slices
     - pixel order and steering
   * - ``skew_fill``
     - 96 x 12, 4 slices, 2 frames, skew 0, 3, 8, 5 symbols, 50 data
       symbols per transfer unit
     - odd skew, fill, frame after frame
   * - ``odd_width``
     - 90 x 6, 6 slices of 15, skew 7, 0, 1, 4, lanes at +120, -80, +40
       and 0 ppm
     - width not a multiple of 4, single fill symbols, slices of odd width
   * - ``errors``
     - 64 x 16, 40 data symbols per transfer unit, five code and two
       disparity errors, and a code error on the FS of line 13 on lane 1.
       Two of the code errors send groups whose sub-blocks fit no common
       column, ``001111 1100`` (read as K28.3) on lane 0 and ``001001 0100``
       on lane 2
     - one ``lane_code_error`` pulse each, zeroed components, one
       ``align_lost``, the rest of the frame black (140 pixels in 142
       cycles)
   * - ``loss_group``
     - 64 x 16, 2 frames, 39 data symbols per transfer unit, a code error on
       the FS of line 3 of frame 0 on lane 2, right after a whole group
     - black from pixel 52 of line 3 to the end of frame 0 (780 pixels in
       792 cycles), frame 1 exact
   * - ``loss_odd_width``
     - as ``odd_width`` with 12 lines and 10 lines of vertical blanking, and
       a code error on the single FE of line 1 of frame 0 on lane 3
     - black from pixel 84 of line 1 (906 pixels), steered over slices of
       odd width, frame 1 exact
   * - ``loss_skip``
     - 384 x 24, 6 slices, 3 frames, 8 symbols of horizontal and one line of
       vertical blanking, a code error on the BS of line 3 of frame 0 on
       lane 0
     - frame 0 black from line 3 (8,064 pixels in 8,084 cycles), frame 1
       skipped without a ``frame_start`` pulse because the fill still runs,
       frame 2 exact
   * - ``acceptance``
     - 384 x 96, 6 slices, lanes 0 and 1 at +300 ppm, lanes 2 and 3 at
       -300 ppm and 8 symbols late, 0.5% downspread on all lanes
     - no loss of alignment and no buffer event at the full link rate
   * - ``drift``
     - as ``acceptance`` at plus and minus 3,000 ppm
     - one ``align_lost`` and two ``deskew_overflow`` pulses at a lead of
       46 symbols, the rest of the frame black (31,416 pixels in 31,497
       cycles), and no alignment after the loss. Lanes 0 and 1 lead by the
       same 46 symbols: the store of lane 0 overflows first, its restart
       leaves no head for one column, and the store of lane 1 overflows
       three core cycles later
   * - ``drift_gap``
     - as ``drift`` with lane 0 at +3,000 ppm, lanes 1 and 2 at 0 ppm,
       lane 3 at -3,000 ppm and 5 symbols late
     - one ``align_lost`` and one ``deskew_overflow``, the rest of the frame
       black (30,764 pixels in 30,844 cycles), and no alignment after the
       loss. Lane 0 overflows with a BS among its stored symbols that lane 3
       is about to deliver, so a store that kept those symbols would align
       the lanes 46 symbols apart
   * - ``lane_reset``
     - 64 x 24, 3 frames, SR every 4 blanking starts, lane 2 reset for 8
       lane cycles in frame 1
     - one ``align_lost``, frame 1 completed with black, frame 2 exact
   * - ``core_reset``
     - as ``lane_reset`` with the core reset for 8 lane cycles
     - no ``align_lost``, frame 1 cut short, frame 2 exact
   * - ``lane_reset_late_sr``
     - 96 x 16, 2 slices, 5 frames, 64 symbols of horizontal blanking, SR
       only at blanking starts 0 and 76 (the first blanking line before
       frame 4), lane 0 reset for 8 lane cycles 16 pairs into the first
       blanking line after frame 0
     - one ``align_lost``, five ``frame_start`` pulses, frames 1 to 3 whole
       with lane 0's components unchecked, frame 4 exact
   * - ``frame_cut``
     - 64 x 16, 3 frames, skew 0, 2, 4 and 6 symbols, frame 0 ends after 10
       lines and line 5 of frame 1 after 40 pixels
     - two ``frame_cut`` pulses, with the starts of frames 1 and 2, and
       every frame exact as it was sent
   * - ``lane_reset_sweep``, ``core_reset_sweep``, ``both_reset_sweep``
     - the two reset cases with the reset starting at 24 successive core
       cycles, and both resets together
     - the same results at every phase of the lane clocks

Every register starts at a random value in every run (Verilator
``--x-initial unique`` with ``+verilator+rand+reset+2``), and the testbench
judges the outputs only after the core reset has ended. Every case and every
sweep passes. The ``acceptance`` case takes 34,394 core cycles, and ``drift``
takes 38,418 because the testbench waits for the end of the fill. A
zero-delay simulation cannot show a Gray pointer sampled in mid-change, so the
hold of the read pointer in reset is covered by the timing argument under
Resets and not by these runs. Four-state simulation is left to the top-level
testbench.
