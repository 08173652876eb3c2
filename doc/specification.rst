============================================
Heligoland-UDC Converter Block Specification
============================================

1 Design
========

Heligoland-UDC is the video up, down and cross converter of a 12G-SDI broadcast
interface chip. The chip holds two copies of the block, one for each SDI output.
Each copy takes one stream from the SDI receiver, converts its format and sends
it on. It deinterlaces 1080i, scales vertically and horizontally with 64-phase
polyphase filters, cuts a crop window out of the input and places the scaled
picture in the output raster between bars of a programmed colour. The block
converts format and never frame rate, so the output is frequency-locked to the
input.

Video arrives and leaves as four 4:2:2 pixels per clock of 148.5 MHz. Inside,
one datapath on the 1.0625 GHz core clock handles one pixel per cycle, so one
set of filters serves the four-pixel buses. Running the processing hardware at
a multiple of the video clock follows *A Flexible Heterogeneous Video Processor
System for Television Applications* (E. G. T. Jaspers, P. H. N. de With and
J. G. W. M. Janssen), section 5.1, which is called the reference paper below.
The deinterlacer keeps its field history in DRAM behind a 128-bit AXI4 master,
in the way that the reference paper keeps field memories in one external
background memory (section 2). Registers and filter coefficients are loaded
over 32-bit AHB-Lite.

The block is hardened flat in the ASAP7 PDK as one level named ``udc``, with
top module ``udc_top`` and no partitions. One flat database keeps the clock
trees, scan chains and IR drop together. Synthesis runs in
OpenROAD-flow-scripts (Yosys with read_slang), and the block's own Tcl stages in
OpenROAD take the netlist from floorplan to GDS. Setup is closed at SS
(0.63 V, 100 C), and hold at SS and FF, with 5% OCV.

The following table gives the main figures of the block.

==========================  ====================================================
Figure                      Value
==========================  ====================================================
Core clock                  1062.5 MHz, one pixel per cycle
Video ports                 4 pixels of 20 bits per clock at 148.5 MHz
Line width at the ports     up to 3840 pixels
Stored line width           up to 1920 pixels
Deinterlacing               1080i (fields of up to 1920 pixels)
Vertical scaler             4 taps, 64 phases
Horizontal scaler           ``HTAPS`` luma taps (6 to 10, planned 8) and 4 chroma taps, 64 phases
SRAM macros                 13, from the ASAP7 fakeram set
DRAM interface              AXI4 master, 128 bits at 800 MHz
Register interface          AHB-Lite slave, 32 bits at 200 MHz
Placed instances            about 50,000 (estimate until placement)
==========================  ====================================================

2 Pixel Format, Rates and Settings
==================================

2.1 Pixel format
----------------

A pixel is 20 bits. Bits [9:0] hold the luma sample Y and bits [19:10] the
chroma sample, which is Cb on even pixels of a line and Cr on odd pixels. Pixel
0 of a line is even. In an 80-bit bus word, pixel 0 is bits [19:0] and is the
leftmost of the four. Line widths at the ports are multiples of 4.

Inside the core, units pass one pixel per transfer as ``udc_pixel_t`` of
package ``udc_pkg``. It carries the data and three flags: ``sof`` on the first
pixel of a frame (which also has ``sol``), ``sol`` on the first pixel of a line
and ``eol`` on the last pixel of a line. A transfer takes place when
``*_valid`` and ``*_ready`` are both 1. Outputs between units come from
registers, with a skid buffer where ready is used. Each unit sustains one
pixel per core clock inside a line, and processes data only as they arrive at
its input, which is the data-driven rule of the reference paper, section 5.1.

2.2 Rates
---------

The following table gives the rates that size the datapath.

===================================  ===================================  ===================
Point                                Rate                                 Core clocks/pixel
===================================  ===================================  ===================
Video bus, in and out                4 pixels at 148.5 MHz, 594 Mpixel/s  1.79
Core datapath                        1 pixel at 1062.5 MHz                1
1080i input                          74.25 Mpixel/s                       14.3
One DRAM field stream at 1080i       1.49 Gbit/s
AXI4 peak                            128 bits at 800 MHz, 102 Gbit/s
===================================  ===================================  ===================

No line that the vertical scaler filters is wider than 1920 pixels. That line
is the narrower of the crop width and the picture width, so UHD is first shrunk
horizontally to 1920 pixels or less.

2.3 Settings
------------

All settings are AHB registers in the fabric domain. Software stages the
settings and writes COMMIT.GO, which copies them into a committed set and runs
the legal check below. Each clock domain loads the committed set at a defined
frame (section 6.3). The committed set is the packed struct ``udc_cfg_t``, and
the Heligoland-UDC Interface Specification, section 5, gives its registers and fields.

Two derived widths and heights are used below. The stored width
``stored_width`` is ``pic_width`` when ``h_shrink`` is 1 and ``crop_width``
otherwise, and is the width of the lines that the vertical banks hold. The
frame height ``frame_height`` is ``2 * in_height`` when ``interlaced`` is 1 and
``in_height`` otherwise, and is the height of the deinterlaced frame.

2.4 Legal settings
------------------

The register file checks a set at COMMIT.GO when its ``enable`` is 1. A set
with ``enable`` at 0 is not checked, because it sends bars anyway. A set is
illegal when any of the following holds.

1. ``stored_width`` exceeds 1920 and the vertical ratio is not 1. The ratio is
   1 when ``v_step`` is 1.0 (0x0100_0000), ``v_init`` is 0, ``v_shrink`` is 0
   and ``crop_height`` equals ``pic_height``. A wider line at ratio 1 is legal
   and sets ``v_wide``, which makes the vertical stage a one-line delay with
   each line split over two banks.
2. ``crop_height * out_height`` differs from ``pic_height * frame_height``.
   The picture must take the same share of the output frame as the crop window
   takes of the input frame, because only then can five line banks pace the
   output raster against the input (section 10).
3. A window lies outside its frame or a size is malformed. This covers
   ``crop_x + crop_width > in_width``, ``crop_y + crop_height > frame_height``,
   ``pic_x + pic_width > out_width``, ``pic_y + pic_height > out_height``, any
   of ``in_width``, ``in_height``, ``crop_width``, ``crop_height``,
   ``pic_width``, ``pic_height``, ``out_width`` and ``out_height`` at 0,
   ``in_width`` or ``out_width`` not a multiple of 4 or above 3840, and an odd
   ``pic_x``, ``crop_x`` or ``crop_width``.
4. A form is used outside its range. A transposed form takes at most one
   output step per input sample, so ``h_step`` above 1.0 with ``h_shrink`` and
   ``v_step`` above 1.0 with ``v_shrink`` are refused. Interlaced input wider
   than 1920 pixels is refused, because the motion lines hold one 1920-pixel
   line of motion values.

The picture must not start lower in the output frame than the crop window
starts in the input frame (``pic_y * frame_height <= crop_y * out_height``).

An illegal set is still committed, with ``picture_off`` at 1, and sets the
sticky flag FLAGS[3]. The output then shows the bar colour only until a legal
set is committed. Examples of refused settings are a UHD letterbox at full
width, 3840 to 2880 pixels with a vertical shrink, and 1080p to 1920 x 810
between bars.

3 Units and Pipeline
====================

3.1 Push and pull sides
-----------------------

The stream is pushed by the input through video input, the input FIFO,
unpacking, the deinterlacer, the crop window and, when it shrinks, the
horizontal scaler, into the line banks of the vertical scaler. From there it is
pulled by the output raster through the vertical filter, the horizontal scaler
when it enlarges, bar insertion, packing and the output FIFO. The five vertical
banks are the elastic store between the two sides. A bank is rewritten word by
word just behind its last reader, and the tap rotation may read the bank that
is being written, trailing the writer. The output raster starts a programmed
number of pixels after the input frame start (``align_offset``), which sets how
far the pull side trails the push side.

Each module is in a file of its name under ``rtl/``. The following table
names the units and their modules.

=======================================  =============================================  =============  ========================
Unit                                     Module                                         Domain         SRAMs
=======================================  =============================================  =============  ========================
Video input                              ``udc_vin``                                    vin
Input FIFO, 32 words of 85 bits          ``udc_async_fifo``                             vin to core
Unpack, 4 pixels to 1                    ``udc_pixel_unpack``                           core
Deinterlacer                             ``udc_deint``, ``udc_motion``, ``udc_ela``,    core           1 line bank, 2 motion
                                         ``udc_blend``                                                 lines
Field writer and two field readers       ``udc_field_writer``, ``udc_field_reader``     core
Ring buffers                             ``udc_ring_buffer``                            core and mem   3 x 128x64
AXI4 master                              ``udc_axi_master``                             mem
Field streams (wrapper of the above)     ``udc_field_streams``                          core and mem
Crop window                              ``udc_crop``                                   core
Scaler order switch                      ``udc_scale_order``                            core
Coefficient store                        ``udc_coef_store``                             core           2 x 64x256
Phase accumulators                       ``udc_phase_acc``                              core
Horizontal scaler                        ``udc_hscale``                                 core
Vertical scaler                          ``udc_vscale``                                 core           5 line banks
Aspect converter (bars)                  ``udc_aspect``                                 core
Pack, 1 pixel to 4                       ``udc_pixel_pack``                             core
Output FIFO, 32 words of 86 bits         ``udc_async_fifo``                             core to vout
Video output and raster timing           ``udc_vout``                                   vout
AHB-Lite slave and register file         ``udc_ahb_slave``, ``udc_regs``                fabric
Settings transfer                        ``udc_cfg_sync``                               each domain
Clock controllers                        ``udc_occ`` (core, mem)
Test clock muxes                         ``udc_test_clock_mux`` (vin, vout, fabric)
Reset synchronizers                      ``udc_reset_sync``                             each
Wrappers                                 ``udc_sram_256x256``, ``udc_sram_256x32``,
                                         ``udc_sram_64x256``, ``udc_sram_128x64``,
                                         ``udc_clock_gate``, ``udc_clock_or``,
                                         ``udc_sync``
=======================================  =============================================  =============  ========================

3.2 Scale order
---------------

The order of the two scalers is set for each frame by ``h_shrink``. When it is
1, the crop window feeds the horizontal scaler, whose output is written to the
vertical banks, so no stored line is wider than the picture. When it is 0, the
crop window writes the banks directly and the horizontal scaler enlarges on the
pull side, after the vertical filter. The reference paper notes that the order
of horizontal and vertical scaling can be chosen to reduce the intermediate
storage (section 4.2), and that the vertical scaler needs less memory after
horizontal pre-processing (section 4.4). Shrinking horizontally before the line
store is that choice.

Both scalers run in direct form to enlarge and in transposed form to shrink, on
the same multipliers. The reference paper, sections 3.2.3 and 3.2.4, shows that
a transposed polyphase filter band-limits the input in proportion to the
compression ratio, so that compression needs no separate prefilter, and that
both forms map onto the same hardware. The filters of that section have 64
phases, as the filters of this block do.

3.3 Coefficient store
---------------------

The coefficient store holds two banks of 64 phase words. The push side and the
pull side each read their own active bank, and AHB writes go to the bank that
neither side uses. A SWAP commit moves both sides to the other bank at their
load points (section 6.3). The horizontal scaler reads one phase word per
clock. The vertical scaler fetches its four taps during horizontal blanking,
once per output line in direct form and once per input line in transposed form.

The two scalers can read the same single-port bank in one clock, for example
when a 960 x 1080 crop is scaled to 1280 x 720. The vertical tap fetch then
wins, and the horizontal request is not granted and is repeated in the next
clock. A granted request returns its data three clocks later. A coefficient
write takes a clock that neither reader uses on its bank.

4 Datapath Arithmetic
=====================

The arithmetic below is bit-exact, and the reference model of the testbench
follows it. ``Clip(v)`` is ``min(max(v, 0), 1023)``, ``>>`` and ``>>>`` are
arithmetic shifts of signed values, and ``floor`` rounds toward minus infinity.

4.1 Coefficients
----------------

Coefficients are 11-bit two's complement with unity at 512. A phase word holds
the coefficients of one phase, and coefficient ``n`` occupies bits
``[11n+10:11n]``. The following table gives the layout of a phase word.

==========  ============  ===============================================================
Index n     Bits          Contents
==========  ============  ===============================================================
0 to 9      [109:0]       horizontal luma taps ``c0`` to ``c9`` (taps at HTAPS and above are unused)
10 to 13    [153:110]     horizontal chroma set A, ``a0`` to ``a3``
14 to 17    [197:154]     horizontal chroma set B, ``b0`` to ``b3``
18 to 21    [241:198]     vertical taps ``c0`` to ``c3``
none        [255:242]     unused
==========  ============  ===============================================================

AHB word ``w`` (0 to 7) of a phase carries bits ``[32w+31:32w]``. ``HTAPS`` is a
parameter of ``udc_hscale``, even, from 6 to 10, and is read back in
STATUS[15:8].

4.2 Positions and phases
------------------------

Each scaler tracks its position with ``udc_phase_acc``. The position is a
signed register of 13 integer and 24 fraction bits. A start loads ``init``
(signed, 8 integer and 24 fraction bits) sign-extended, and each advance adds
``step`` (unsigned, 6 integer and 24 fraction bits) zero-extended. Item ``j``
of a line therefore sits at ``P(j) = init + j * step``. Its integer part is
``floor(P(j))`` and its phase ``phi`` is fraction bits [23:18].

In direct form the items are outputs, ``step`` is input pixels (or lines) per
output pixel and ``init`` is the position of the first output in input units.
In transposed form the items are inputs, ``step`` is output pixels per input
pixel and ``init`` is the position of the first input in output units.

4.3 Direct form
---------------

An output line of width ``N`` is made from an input line of width ``W``. Output
``j`` has ``i = floor(P(j))`` and phase ``phi``, and its luma is::

    Y(j) = Clip((sum over t = 0 .. T-1 of c[t](phi) * Y[clamp(i - T/2 + 1 + t)] + 256) >> 9)

``T`` is ``HTAPS``, and ``clamp`` limits an index to [0, W-1], which replicates
the edge pixels.

Horizontal chroma is computed at even outputs only and held for the odd output
after them, so the Cb and Cr of one pair share one position and one phase word.
With ``P = P(j)`` for an even ``j``, the chroma index is
``ic = floor(P) >> 1``, the phase word is that of output ``j``, and the taps
``a[t]`` are those of set A when ``floor(P)`` is even and those of set B when
it is odd::

    Cb_out(j)   = Clip((sum over t = 0 .. 3 of a[t] * Cb[clampc(ic - 1 + t)] + 256) >> 9)
    Cr_out(j+1) = Clip((sum over t = 0 .. 3 of a[t] * Cr[clampc(ic - 1 + t)] + 256) >> 9)

``Cb[c]`` is the chroma of input pixel ``2c``, ``Cr[c]`` the chroma of input
pixel ``2c+1``, and ``clampc`` limits a chroma index to [0, W/2-1]. Output
pixel ``j`` carries ``Y(j)`` with ``Cb_out(j)`` when ``j`` is even and with
``Cr_out(j)`` when ``j`` is odd. The chroma position is ``P/2``, so its
fraction is ``phi/2`` sixty-fourths of a chroma sample when ``floor(P)`` is even
and ``phi/2 + 32`` sixty-fourths when it is odd. Software fills set A of phase
word ``phi`` with the chroma filter for the first case and set B with the
filter for the second. Two sets are needed because the chroma phase is not a
function of the luma phase alone.

The direct form passes one input position per core clock, positions beyond the
line's edges included. Software keeps the positions that a line's outputs span,
from ``min(floor(P(0)), 0)``, within the core clocks of one raster line.

The vertical direct form applies the luma formula to both components of each
pixel, with ``T = 4``, the vertical taps of phase ``phi`` and lines clamped to
[0, H-1] for ``H`` input lines. One phase word is used per output line.

4.4 Transposed form
-------------------

Input sample ``i`` sits at ``Q(i) = init + i * step`` in output units, with
``k = floor(Q(i))`` and phase ``phi`` from fraction bits [23:18]. It adds
``c[t](phi) * x(i)`` to the sum ``S(m)`` of output ``m = k - T/2 + 1 + t``, for
``t = 0 .. T-1``. Only outputs ``m`` in [0, N-1] are produced, and
contributions to other outputs are dropped. Horizontally the sums keep full
precision and the output is::

    out(m) = Clip((S(m) + 256) >> 9)

Outputs leave in order ``m = 0 .. N-1`` as soon as no later input can add to
them. An output that no input reaches keeps what it received, which is 0 when
it received nothing.

Horizontal chroma sample ``c`` (Cb at input pixel ``2c``, Cr at ``2c+1``) uses
``Q(2c)``. Its site is ``kc = floor(Q(2c)) >> 1``, its phase word is that of
input ``2c``, and its taps are set A when ``floor(Q(2c))`` is even and set B
when it is odd. It adds ``a[t] * sample`` to chroma site ``mc = kc - 1 + t``
for ``t = 0 .. 3``, and Cr uses the same taps and sites as the Cb before it.
Output pixel ``m`` takes the Cb of site ``m/2`` when ``m`` is even and the Cr of
site ``(m-1)/2`` when ``m`` is odd. Sites outside [0, ceil(N/2) - 1] are dropped.

The vertical transposed form uses one phase word per input line. Input line
``i`` adds to output lines ``m = k - 1 + t``. The partial sums are stored in the
line banks as 16-bit signed values with 4 fraction bits, one for each
component, and each product is rounded before it is added::

    p    = c[t](phi) * x
    S(m) = saturate(S(m) + ((p + 16) >>> 5)),  saturate to [-32768, 32767]
    out  = Clip((S(m) + 8) >>> 4)

Output line ``m`` is complete with the last input line ``i`` for which
``floor(v_init + i * v_step) <= m + 1``. Its words are read as their last sums
are written, so the first pixel of output line ``m`` leaves the vertical
scaler about 17 core cycles after the first pixel of that input line reaches
it. Section 4.7 gives the window of ``align_offset`` that this allows.

4.5 Deinterlacer
----------------

The deinterlacer works on interlaced input only, and progressive input passes
it unchanged. A field's parity ``f`` is the ``vin_field`` of its first word.
Field line ``k`` of a top field (``f = 0``) is frame line ``2k``, and of a
bottom field (``f = 1``) frame line ``2k+1``. ``Hf`` is ``in_height`` and ``W``
is ``in_width``.

Each field produces a whole frame of ``2 * Hf`` lines, with ``sof`` on its
first pixel. The interpolated line leaves live, one pixel per input pixel, and
the original line is replayed from the line bank in the horizontal blanking
before the next field line overwrites it. Field line 0 is the exception. It is
stored in the line bank and sent to the DRAM write stream as it arrives,
without waiting for the two history streams, whose first pixels can take the
whole DRAM latency. Once they deliver, line 0 is read back from the bank and
processed as the live line, so the first frame lines of a field leave in the
blanking after field line 0. The input FIFO (32 words, about 215 ns of input)
could not otherwise cover a DRAM latency of up to 0.3 us.

The following table gives the output order while field line ``k`` arrives.

==============  ===============  ==================================================================
Field           Field line       Frame lines sent, in order
==============  ===============  ==================================================================
top             k = 0            original line 0 (frame line 0)
top             k = 1 .. Hf-1    interpolated frame line 2k-1, then original line k (frame line 2k)
top             after Hf-1       frame line 2Hf-1, a repeat of original line Hf-1
bottom          k = 0            interpolated frame line 0 from field line 0 alone, then original line 0 (frame line 1)
bottom          k = 1 .. Hf-1    interpolated frame line 2k, then original line k (frame line 2k+1)
==============  ===============  ==================================================================

The interpolator builds pixel ``x`` of a missing line from the upper line ``U``
(field line ``k-1``, or line 0 for ``k = 0`` in a bottom field) and the lower
line ``L`` (field line ``k``). Indices are clamped to [0, W-1]::

    diff(d) = |U.Y[x+d] - L.Y[x-d]|                      for d = -4 .. +4
    d       = the d of least diff(d), ties to the least |d|, then to negative d
    Yi      = (U.Y[x+d] + L.Y[x-d] + 1) >> 1
    dc      = d rounded toward zero to an even value     (+3 gives +2, -1 gives 0)
    Ci      = (U.C[x+dc] + L.C[x-dc] + 1) >> 1

The even chroma offset keeps Cb on Cb samples and Cr on Cr samples.

The motion detector compares the live line ``k`` of field ``n`` with line ``k``
of field ``n-2``, which has the same parity::

    e(x)    = |Y_n(k, x) - Y_n-2(k, x)|
    D(x)    = max(e(x-1), e(x), e(x+1))                  indices clamped
    m_k(x)  = min(15, D(x) >> motion_shift)
    M(x)    = max(m_k-1(x), m_k(x))                      m_0(x) alone for k = 0 of a bottom field

The values ``m_k`` are written to one motion line while those of line ``k-1``
are read from the other. The weave pixel comes from field ``n-1``, which has
the opposite parity, from its line ``k-1`` for a top field and its line ``k``
for a bottom field. The blend is computed per component::

    w   = 16 if M = 15, else M
    out = (weave * (16 - w) + interpolated * w + 8) >> 4

Three field buffers in DRAM rotate. Field ``n`` is written to buffer
``n mod 3``, the weave stream reads buffer ``(n-1) mod 3`` and the motion
stream reads buffer ``(n-2) mod 3``. ``n`` counts from 0 at the first field
after the deinterlacer is enabled or the core is reset. Fields before that
first field are read from DRAM as they are stored.

4.6 Crop, bars and packing
--------------------------

The crop window passes the pixels of the deinterlaced frame with
``crop_x <= x < crop_x + crop_width`` and ``crop_y <= y < crop_y + crop_height``
and renews their flags. The scalers turn the crop window into a picture of
``pic_width`` by ``pic_height`` pixels.

The output frame has ``out_height`` lines of ``out_width`` pixels. Pixel
``(x, y)`` inside the picture window is picture pixel ``(x - pic_x, y - pic_y)``,
and the other pixels are the bar colour, with luma ``bar_y`` and chroma
``bar_cb`` on even ``x`` and ``bar_cr`` on odd ``x``. With ``picture_off`` at 1
or ``enable`` at 0, the whole frame is the bar colour. Packing puts 4 pixels in a
word, pixel 0 in bits [19:0].

An input frame that the next frame start cuts short, as after an input
overflow (Interface Specification, section 2.1), still reaches the vertical
scaler as a frame, so that every output frame holds the input frame whose
number it carries. A field cut before the deinterlacer has stored its line 0
is sent as one pixel with ``sof``, the first pixel of the next field. A frame
that ends before the origin of its crop window has passed is sent as one
pixel with ``sof``, ``sol`` and ``eol``. A horizontal scaler that shrinks
ahead of the vertical scaler ends a line at the next line start when the line
was cut before its last pixel. The vertical scaler ends a cut frame after the
line that it is reading, and the aspect converter closes the output frame
after those lines.

4.7 Alignment window
--------------------

The raster must trail the input by enough that each word it takes has been
made, or the output FIFO underflows. It must trail by no more than the five
banks allow, because a stored line is rewritten word by word only behind the
last read of the stored line five before it. A later raster makes the bank
writer wait, so the input FIFO (32 words) fills and overflows.

Times here are cycles of the video clocks, which run at one rate, counted from
the input frame start at the video-in ports. For progressive input, crop line
``i`` starts at ``A(i) = (crop_y + i) * Lin``, where ``Lin`` is the input line
period. The raster takes the first word of picture line ``m`` at::

    R(m) = align_offset / 4 + (raster_v_start + pic_y + m) * raster_h_total + raster_h_start

which includes the two-flop crossing of the input frame start. Every picture
line ``m`` must meet ``R(m) >= A(t(m)) + Dlow``, and every crop line ``i`` that
waits for a reader must meet ``R(r(i)) + Wr <= A(i) + Dhigh``. The following
table gives, for each vertical form, the last crop line ``t(m)`` that picture
line ``m`` needs, the picture line ``r(i)`` whose reading crop line ``i``
waits for, and the margins in video clock cycles. ``P(m) = v_init + m * v_step``
and ``Q(i) = v_init + i * v_step`` are the positions of section 4.2, and ``H``
is ``crop_height``.

==============  ======================================  =============================================  =====  =====  ======
Form            ``t(m)``                                ``r(i)``                                       Wr     Dlow   Dhigh
==============  ======================================  =============================================  =====  =====  ======
direct          ``floor(P(m)) + 2``, within [0, H-1]    the last ``m`` with ``floor(P(m)) <= i - 4``   0      10     71
transposed      the last ``i`` with                     ``floor(Q(i)) - 3``, for the first ``i`` of    0      8      72
                ``floor(Q(i)) <= m + 1``, or H-1        each value of ``floor(Q(i))``
one-line delay  ``m``                                   ``i - 3``                                      480    9      -16
==============  ======================================  =============================================  =====  =====  ======

In the one-line delay each line is stored as two halves, and the first half
of line ``i`` is written behind the reading of the second half of line
``i - 3``, which starts 480 words (1920 pixels) into that line. Its upper
margin is set by the first two frames after ``enable`` rises, and later frames
keep to a margin of 54. The lower
margin covers the input FIFO and core pipeline, a bank word of 12 pixels, the
filters and the output FIFO crossing. The upper margin is 16 words of the
input FIFO plus the lead of the pull side, which keeps the 32-word output FIFO
and its pipeline full ahead of the raster.
The other 16 words of the input FIFO are kept for the start of an interlaced
field (section 4.5), so the table does not count them.

These margins hold with ``h_shrink`` at 0, identity horizontal scaling,
``pic_x`` and ``crop_x`` at 0 and ``HTAPS`` at 8, to within one cycle for the
phase of the crossings. With another horizontal window or ratio, the same
conditions apply to the first and to the last picture word of each line,
``pic_x / 4`` and ``(pic_x + pic_width) / 4`` words into the raster line,
against crop words ``crop_x / 4`` and ``(crop_x + crop_width) / 4``. For
interlaced input, ``A(i)`` is the start of the field line in which the
deinterlacer sends frame line ``crop_y + i`` (section 4.5).

5 Memories
==========

5.1 Macros
----------

All 13 macros are from the ASAP7 fakeram set, behind the wrappers
``udc_sram_*``. The following table lists them.

===========================  ===================  ===============  =====  ======  ======================================
Use                          Macro                Size (um)        Count  Domain  Instances
===========================  ===================  ===============  =====  ======  ======================================
Deinterlacer line            fakeram7_256x256     33.25 x 84.0     1      core    ``u_line_bank``
Vertical scaler lines        fakeram7_256x256     33.25 x 84.0     5      core    ``u_vbank0`` to ``u_vbank4``
Motion values                fakeram7_256x32      8.36 x 42.0      2      core    ``u_motion_line0``, ``u_motion_line1``
Coefficients                 fakeram7_64x256      33.25 x 46.8     2      core    ``u_coef_bank0``, ``u_coef_bank1``
Ring buffers                 fakeram7_128x64      16.72 x 21.6     3      mem     ``u_ring0`` (write), ``u_ring1`` (weave), ``u_ring2`` (motion)
===========================  ===================  ===============  =====  ======  ======================================

Each input of a macro comes from a register and each output goes to a
register. Read data are valid only in the cycle after the read edge, and are
captured then. The macro pins are on M4 along the long west edge, and M1 to M4
are blocked over the macros. The macro Liberty is typical only, so paths
through the macros carry a 10% derate and any figure that rests on them is an
estimate.

Each ring buffer consists of its SRAM in the memory domain and an 8-word
Gray-pointer FIFO that crosses to the core clock. The SRAM has a single port, so
the fill side owns even cycles and the drain side odd cycles. A ring buffer holds 384 pixels, which is 0.65 us at
the full bus rate against a DRAM latency that is assumed to stay at 0.3 us or
less.

5.2 Word layouts
----------------

Pixel ``j`` of a word is in bits ``[20j+19:20j]`` wherever a word holds
pixels. The following table gives the word layouts.

=============================  ==================================================================
Memory                         Word layout
=============================  ==================================================================
Line bank, vertical banks      12 pixels in [239:0], 160 words per 1920-pixel line
Vertical banks, transposed     8 partial sums, sum j in [32j+31:32j] as {C[15:0], Y[15:0]}, 240 words per 1920-pixel line
Motion lines                   8 motion values of 4 bits, value j in [4j+3:4j], 240 words per line
Coefficient banks              one phase word (section 4.1), addressed by phase
Ring buffers                   3 pixels in [59:0], [60] first word of a line, [61] last word of a line, [63:62] 0
=============================  ==================================================================

An AXI beat carries two ring-buffer words, which is 6 pixels, so a 1920-pixel
line is 320 beats or 20 bursts of 16 beats. The layout of the field buffers in
DRAM is given in the Heligoland-UDC Interface Specification, section 3.1.

6 Clocks, Resets and Modes
==========================

6.1 Clocks
----------

The SDC uses the clock names below in every mode, and the locked limits match
them. The following table gives the clocks.

==============  ==============  ======================  ===========  ===========================================
SDC clock       Port            Frequency               Period (ns)  Source
==============  ==============  ======================  ===========  ===========================================
``core_clk``    ``clk_core``    1062.5 MHz              0.941176     video PLL, through its OCC
``mem_clk``     ``clk_mem``     800 MHz                 1.25         NoC PLL, through its OCC
``vin_clk``     ``clk_vin``     148.5 MHz               6.734        SDI receiver, recovered clock
``vout_clk``    ``clk_vout``    148.5 or 148.35 MHz     6.734        genlock PLL, timed at the faster rate
``fabric_clk``  ``clk_fabric``  200 MHz                 5.0          fabric, AHB HCLK
``test_clk``    ``clk_test``    100 MHz                 10.0         chip test controller
==============  ==============  ======================  ===========  ===========================================

The functional clocks are mutually asynchronous. Each crossing is a two-flop
synchronizer (``udc_sync``), a Gray-pointer FIFO (``udc_async_fifo``) or a
quasi-static register with a synchronized handshake. The SDC bounds each
crossing with ``set_max_delay -ignore_clock_latency`` and
``set_false_path -hold``. The following table lists the crossings.

===========================  ===================================================================
Crossing                     Structure
===========================  ===================================================================
vin to core                  input FIFO, 32 words of 85 bits, and the declined level of a cancelled commit
core to vout                 output FIFO, 32 words of 86 bits, push frame number in Gray code
core to vin                  interlaced bit of the push side's set
core and mem                 three 8-word FIFOs of 64 bits beside the ring buffers, and four-phase field commands
fabric to core, vout, mem    committed settings, quasi-static, with a four-phase request and acknowledge
fabric to vin                commit request and cancel levels
fabric to core               coefficient write, quasi-static word with a four-phase request and acknowledge
vin, vout to fabric          event toggles (overflow, underflow, drift), dropped-word count in Gray code, aligned level
vin to vout                  input frame start toggle, field parity and settings tag
every domain                 reset status of each domain that it talks to, through ``udc_sync``
===========================  ===================================================================

6.2 Resets
----------

Each domain has its own reset input: ``rst_core_n``, ``rst_mem_n``,
``rst_vin_n``, ``rst_vout_n`` and ``rst_fabric_n``. No ASAP7 scan flop has an
asynchronous reset, so the resets are applied synchronously and active low.
The pins of the core, mem, vin and vout resets are asynchronous and pass
through ``udc_reset_sync`` (two flops) in their domain, so assertion and
release each take two cycles of the domain clock, which must run during reset.
``rst_fabric_n`` is the AHB bus's HRESETn. It is released synchronously to
``clk_fabric`` and is used directly, so the fabric logic takes the first
transfer after it. Only control state is reset, and wide datapath registers
are not.

A reset of one domain alone flushes every FIFO and handshake that the domain
touches, on both sides, and reloads the last committed settings into that
domain. The other domains keep running and resume at the next frame start
after the reset ends. No port accepts a transfer while the logic behind it is
in reset. The following table gives what each reset alone does.

==================  ==========================================================================================
Reset               Effect while it is asserted, and after it ends
==================  ==========================================================================================
``rst_core_n``      Input words are dropped and counted. The memory side completes every accepted burst, writes
                    with WSTRB 0 and reads discarded, and starts nothing new. A waiting coefficient write ends with
                    ERROR. Video out sends bars in active video without the underflow flag. Coefficient bank
                    contents are kept, and the reload restores the active bank. The push side restarts at the
                    first input frame start after the release, with the field count at 0.
``rst_mem_n``       The AXI interface and both sides of the ring buffers are flushed. The field readers deliver
                    zeros so that the deinterlacer keeps pace, and the field writer drops the live field. The
                    streams restart at the next field start, and the fields that the reset cut short are read as
                    they are stored.
``rst_vin_n``       The input FIFO is flushed and the DROPPED count returns to 0. A frame that the reset cuts
                    short is completed in the core with filler words (the last word repeated) up to
                    ``in_height`` lines, so the push side only sees whole frames. Input resumes at the first
                    ``vin_sof`` after the release.
``rst_vout_n``      Every video output is held at 0 and the output FIFO is flushed. After the release the raster
                    aligns again at the next input frame start, and frames are shown from the next one that
                    starts while it is aligned.
``rst_fabric_n``    The staged and committed register sets, the flags and the handshakes return to 0. The other
                    domains run on with the settings they hold, and a commit in progress ends as section 6.3
                    gives. A later reset of another domain alone then reloads the zero set, which is disabled
                    and sends bars, until software commits again, and a later core reset restores bank 0.
==================  ==========================================================================================

6.3 Settings update
-------------------

A commit is tagged with the input frame at which it takes effect, and video in
chooses that frame. The request reaches the vin domain through a two-flop
synchronizer, and video in tags the first input frame start that it writes into
the input FIFO after that. While the push side's set is interlaced, only a top
field start is tagged, so both raster frames of an input frame run one set. The
tag is bit 84 of the ``sof`` word in the input FIFO, and it goes to vout as a
level beside the frame start toggle.

The push side of the core (unpacking to the bank writer) loads the committed
set when the tagged ``sof`` pixel leaves ``udc_pixel_unpack``. The pull side
(bank reader to packing) loads it when it starts the output frame that belongs
to that input frame, and the first word of that frame in the output FIFO
carries the ``cfg_switch`` flag. The push side numbers its frames modulo 4 and
tags the sof word of each output frame with the number of its input frame. That
number crosses into vout in Gray code, delayed so that an input frame start
reaches vout before the number of the frame that it starts. Each raster frame
expects the latest input frame whose start it has seen (Interface
Specification, section 2.2). Vout reads the tag with the frame start, gives the
tagged frame the number after the last one that it has seen, and loads its copy
at the start of the first raster frame that expects that frame, the cycle in
which both raster counters are 0. The tagged frame is never a bottom field that
follows a top field of the running set, so its start reaches vout before that
raster frame begins. Vout therefore loads before the first word of that frame
arrives, and the raster totals, the active window and the bar colour of the
whole raster frame come from the new set. While its copy is disabled, and after
its own reset, vout loads the set as soon as the request arrives. The memory
domain loads its copy on arrival. COMMIT reads as pending until all
destinations have loaded. A SWAP commit moves the push side and the pull side
to the other coefficient bank at the same two points.

A tagged ``sof`` word that finds the input FIFO full is lost, and vout has then
loaded the set at the raster frame of that frame, which carries the bar colour.
A core reset reloads the committed set at the core's first input frame start
after the release (section 6.2). After a lost tag, and after a core reset while
a commit is pending, video in tags the next input frame start that it writes,
whatever its field, and so the core and vout load the set at one frame. When
that frame is a bottom field whose raster frame has already begun, vout loads
at the next raster frame.

The core and vout never run different settings on one frame. The first output
frame after a commit is a whole frame of the new set and equals the model of
section 4 for that set, with no bar word in place of a late word and no
underflow. This holds for every change to a legal set, from an illegal one
included, a change of scaling form or ratio included, when ``align_offset`` and
the raster windows of both sets lie in the window of section 4.7.

A commit completes in both the core and vout or in neither. Once video in has
tagged a frame for a set, the push side, the pull side and vout load that set at
their load points for that frame, even when ``rst_fabric_n`` is asserted in
between. A commit for which video in has tagged no frame when ``rst_fabric_n``
is asserted is dropped, and the core and vout keep the set that they run. The
memory domain keeps a set that it has already loaded. The bus reset keeps the
request and the committed set and raises a cancel level, which reaches the vin
domain through a two-flop synchronizer. Video in then tags no frame for that
commit, unless a tag is owed after a lost word or a core reset, and raises a
declined level. The declined level reaches the core through a two-flop
synchronizer, and the core acknowledges with its taken level low and loads
nothing. A tag made before the cancel is seen completes in every domain. COMMIT
reads as pending until the commit has completed or been declined, and the
committed set then returns to 0.

6.4 Modes
---------

There are three modes, and their names are those of the sign-off
configuration. The following table gives the modes.

=============  =============  ===============  ======================================  ===============================
Mode           ``test_mode``  ``scan_enable``  core and mem domains                    vin, vout and fabric domains
=============  =============  ===============  ======================================  ===============================
``func``       0              0                ``core_clk``, ``mem_clk``               own clocks
``shift``      1              1                ``test_clk``                            ``test_clk``
``capture``    1              0                two OCC pulses of ``core_clk``,         ``test_clk``
                                               ``mem_clk``
=============  =============  ===============  ======================================  ===============================

6.5 Clock controllers and test clock muxes
------------------------------------------

The core and memory clocks each pass through an OCC (``udc_occ``) built from
library clock gates. The PLL clock is gated by an ICG whose enable is a pulse
register in the PLL domain, the test clock by an ICG in the test domain, and
the two gated clocks are ORed (``udc_clock_or``). A flop on the falling edge of
``test_clk`` samples ``scan_enable``, so the test gate has already closed when
the PLL side starts. Three flops carry that sample into the PLL domain, and on
its fall the pulse register opens the PLL gate for exactly two PLL cycles. The
test gate opens again only after ``scan_enable`` has risen and been sampled, so
shift does not meet the tail of a pulse pair. In ``func`` the PLL gate's enable is
a register held at 1, not a constant, so the timer sees an ordinary gated
clock. The ``capture`` SDC sets ``test_mode`` to 1 and ``scan_enable`` to 0 by
case analysis, with its written reason. The test gates of the OCCs are then
closed, so the PLL clocks reach only the core and memory domains, and the slow
domains capture on ``test_clk``.

The vin, vout and fabric clocks each pass through a test clock mux
(``udc_test_clock_mux``), in which the functional clock is gated by
``!test_mode``, the test clock by ``test_mode``, and the two are ORed. A change
of ``test_mode`` can merge one pulse of each clock, so ``test_mode`` changes
only while the domains are idle.

The ICGs of the OCCs and test muxes have their test pin tied low, because their
enables already carry the test control. The test enable of each functional
clock gate is ``scan_enable``.

6.6 Scan
--------

Scan has 16 chains, on ``scan_in[15:0]`` and ``scan_out[15:0]``, within 10% of
each other in length. Chains are ordered by domain, with a lockup latch at each
change of domain, and no chain ends on the first stage of a synchronizer. The
OCC flops are kept out of the chains. In the RTL, ``scan_out`` is tied to 0,
and the chains are stitched in the flow.

``scan_enable`` reaches the scan flops and the functional clock gates through
a buffer tree that the resize stage builds from their locations. Groups of at
most 64 pins within 40 um share a leaf buffer at their centroid, each level
above joins at most 6 buffers, and an input more than 60 um from its driver
gets repeaters. The root stands beside the port buffer and also drives the
clock controllers' ``scan_enable`` sampler, which has half a test clock cycle.
Repair leaves the tree alone until global route, where electrical and hold
repair may size it or buffer it.

7 Floorplan
===========

7.1 Outline
-----------

The outline is an L. Its bounding box is 1.4 times as wide as it is tall, and
the SDI receiver takes a notch at the northeast corner of 35% of the width by
40% of the height. Starting utilization was set at 53%, counted as cells, taps
and macros over the core area of the L. That rule gave a bounding box of
350.352 x 251.370 um (88,068 um2), with a core of 346.032 x 247.050 um, a notch
of 121.122 x 98.820 um and an L-shaped core area of 73,518 um2. The floorplan
keeps these numbers fixed, and the locked limits hold the die area to them.
Routing stays on M1 to M7. The router uses M2 to M7 for signals, and M6 and M7
for the clock nets between clock buffers.

7.2 Pins
--------

Pins on the west edge and on the notch's west-facing edge are on M4, and pins
on the south edge on M5. The following table gives the pin sides.

============================================================  ===========================  ===========================================
Ports                                                         Side                         Position
============================================================  ===========================  ===========================================
``vin_*``, ``clk_vin``                                        notch's west-facing edge     from 4 um above its low end, ``clk_vin`` first
``vout_*``, ``clk_vout``                                      west                         from y = 20 um, ``clk_vout`` first
``clk_core``, ``clk_test``                                    south                        together near x = 110 um
``test_mode``, ``scan_enable``, ``scan_in``, ``scan_out``     south                        west of the clock pins
``rst_core_n``, ``rst_vin_n``, ``rst_vout_n``                 south                        east of the clock pins
``clk_fabric``, ``rst_fabric_n``, ``ahb_*``                   south                        centre, between the clocks and the AXI ports
``clk_mem``, ``rst_mem_n``, ``axi_*``                         south                        east end, under the field streams
============================================================  ===========================  ===========================================

7.3 Placement by data flow
--------------------------

The floorplan follows the data flow. Video enters at the notch's west-facing
edge and goes south to the deinterlacer, whose DRAM traffic leaves at the south
edge. It then runs west through the scalers to the video outputs on the west
edge.

- The video-in strip runs along the notch's west-facing edge and holds
  ``udc_vin``, the input FIFO and unpacking.
- The southeast region, under the notch, holds the deinterlacer. Its line bank
  hangs from the notch's lower edge, flush with the east edge, with the two
  motion lines west of it across a 20 um channel. The three ring buffers stand
  on the south edge under the AXI master, whose boundary registers line that
  edge.
- The west and centre hold the scalers. Four vertical banks stand in two
  mirrored pairs in the west column, with their pin edges facing a 20 um logic
  channel that holds each bank's word register and serializer. The fifth bank
  stands east of the upper pair across a 30.6 um channel for the tap rotation
  and vertical filter. The two coefficient banks are stacked below the fifth
  bank, beside the horizontal scaler. The channel's extra 0.594 um puts the
  pin edges of that column 1.57 um inside one of the detailed router's 3.99 um
  boxes, as those of the bank that routed in runs r6 and r7 stand; at 0.98 um
  the fifth bank's edge stopped the router (runs r6 and r7). Run r8 showed
  that this offset is not the whole cause, since the line bank's edge then
  stopped the router; before global routing each SRAM is also moved by at
  most 24 nm in y so that its M4 pins lie on the M4 tracks.
- Bar insertion, packing, the output FIFO and ``udc_vout`` sit along the west
  edge.
- The AHB slave and register file sit at the south centre, and each OCC sits
  next to its clock pin.

Each vertical bank's 240-bit read word is registered beside the bank and
serialized there, so only one 20-bit pixel per bank reaches the tap rotation.
Macros sit flush with a core edge or at least 14 um from it, on the placement
grid. A partial blockage of 6 um at 50% density runs along each macro's pin
edge, so that there is room for the hold cells on its inputs, and standard
cells keep 2 um from the macro edges.

7.4 Power grid
--------------

The following table gives the power grid.

=======  ===================  ===========  ===========================================
Layer    Width (um)           Pitch (um)   Use
=======  ===================  ===========  ===========================================
M1, M2   0.018                0.54         rails along the standard-cell rows
M5       0.12                 5.4          straps, crossing the macros
M6       0.288                5.4          straps, crossing the macros
M7       0.544                21.6         sparse straps, leaving most of M7 to signals
M8       2.0                  10.8         top mesh, block supply pins
M9       2.0                  10.8         top mesh, block supply pins
=======  ===================  ===========  ===========================================

The pitch is that of one VDD and VSS pair. M8 and M9 carry no signals, so the
top mesh is as wide as the deck allows (2.0 um) at half the M7 pitch.

The macros connect to the grid from their M4 supply pins to the M5 straps. The
motion lines (fakeram7_256x32) and ring buffers (fakeram7_128x64) draw about
10 and 9 mW per 1000 um2 with the sign-off SRAM power, four times as much as
the line and coefficient banks, so each of them has a grid of its own on top
of the core straps. The following table gives that grid.

=======  ===================  ===========  ===========================================
Layer    Width (um)           Pitch (um)   Use
=======  ===================  ===========  ===========================================
M5       0.12                 2.7          straps over the macro, from its M4 pins
M7       0.544                5.4          straps over the macro, from M6 to the mesh
=======  ===================  ===========  ===========================================

These straps stay within the macro's outline, and the core straps on the same
layers stop 2 um short of it. The first M5 strap is 1.5 um inside the pin edge.

The supply pins of the block are the M8 and M9 mesh. The chip's bumps of each
rail stand on a 43.2 um grid, and the VSS bumps are offset from the VDD bumps
by half a pitch (21.6 um) in both axes, so the two rails interleave. The bump
grids are centred on the block with the VDD bumps over VDD straps, since the
bump pitch is four times the mesh pitch. The static IR analysis feeds each
rail only at its bumps that fall within the L. Each such bump is one feed
point on the nearest M9 strap of its own net, at most 5.4 um from the bump,
and the bumps over the notch belong to the receiver and are left out. The feed points are
derived from the grid in the database whenever the grid changes.

8 Budgets
=========

8.1 Area
--------

The following table gives the macro area by type.

==================  =====  ==================  ==================
Macro               Count  Area each (um2)     Area (um2)
==================  =====  ==================  ==================
fakeram7_256x256    6      2,793.0             16,758.0
fakeram7_256x32     2      351.1               702.2
fakeram7_64x256     2      1,556.1             3,112.2
fakeram7_128x64     3      361.2               1,083.5
Total               13                         21,655.9
==================  =====  ==================  ==================

With about 21,660 um2 of macros and an estimated 10,000 um2 of cells, the L at
53% utilization is about 59,700 um2. The L takes 86% of its bounding box, which
is therefore about 69,500 um2, or about 312 x 223 um at 1.4:1, and the notch is
about 109 x 89 um. These figures are estimates, and the first synthesis
replaces them with the synthesized cell area.

8.2 Timing per stage
--------------------

Each stage closes at SS between LVT scan flops. The SRAM clock-to-output is
the typical Liberty figure of 218 ps with the 10% derate, so the SRAM column
is an estimate. The following table shows how a core cycle and a memory cycle
are spent.

=========================================  ==============  ==================  =============
Item (ps)                                  Core, flop      Core, after SRAM    Memory, flop
=========================================  ==============  ==================  =============
Period                                     941             941                 1250
Setup uncertainty, 3% of the period        28              28                  38
Left after uncertainty                     913             913                 1212
Launch, setup and 5% OCV                   about 168       about 333
Logic                                      about 745       about 580
=========================================  ==============  ==================  =============

The RTL is pipelined to these figures. Each multiplier is split over two
stages and each adder tree over two more. A state loop holds only an adder, a
compare and a select. The transposed partial-sum chain and the phase
accumulators carry state from pixel to pixel, so each closes in one core cycle
with its multipliers pipelined ahead of it.

8.3 Port budgets
----------------

The port budgets of the locked limits hold in ``func``. The video-in budget
counts from the clock pin, because the receiver sends its recovered clock with
the data. The other budgets count from the mean clock arrival at the
registers. The following table gives the port budgets.

===============  ==============  =======================  ==================  =========================
Ports            Clock           Input delay (ns)         Output delay (ns)   Counted from
===============  ==============  =======================  ==================  =========================
``vin_*``        ``vin_clk``     0.3 to 2.7                                   the clock pin ``clk_vin``
``vout_*``       ``vout_clk``                             3.0                 mean clock arrival
``axi_*``        ``mem_clk``     0 to 0.68                0.625               mean clock arrival
``ahb_*``        ``fabric_clk``  0 to 2.0                 2.0                 mean clock arrival
===============  ==============  =======================  ==================  =========================

The AXI input budget leaves about 0.53 ns inside the block after the setup
uncertainty. The AXI payload inputs and RVALID and BVALID are registered at
their pins, RREADY and BREADY are registers with room behind them for the beats
in flight, and each output is driven from a register at its pin. AWREADY,
WREADY and ARREADY cannot be registered without taking a beat twice, so each
drives the load enables of its channel's output registers directly, and those
registers are placed within about 40 um of the pin.

The test modes have budgets set by this specification. The scan ports, and the
functional ports in ``shift``, are timed on ``test_clk`` with 4.0 ns on each
side, which is 40% of the test period and leaves the rest for wiring inside the
block. In ``capture`` the video and AHB ports keep these 4.0 ns budgets on
``test_clk``, while the AXI ports keep their functional budgets against
``mem_clk``, since the memory domain captures at speed.

8.4 Clock tree
--------------

In every mode, each domain keeps its skew within 80 ps and its insertion delay
within 350 ps, measured from the clock pin through the OCC or test mux. In
``shift`` all five domains run on ``test_clk``, and the D arcs of the ASAP7
scan flop are timed whatever ``scan_enable`` is, so each functional crossing
becomes a same-clock hold path. The domains are therefore brought toward one
common insertion in ``shift`` and ``capture``, and the crossings are
repaired for hold in those modes.

The core tree sets the common target. Its farthest registers lie at the
deinterlacer corner under the notch, about 391 um of routing from
``clk_core`` at x = 110 um on the south edge. Every stage is a strong SLVT
cell, and the nets between clock buffers run on M6 and M7, the trunk nets at
the minimum width of 0.032 um and double spacing. The kit's width table
allows 0.032 or 0.16 um on these layers; the double width of 0.064 um that
the plan first asked for broke M6.W.3 and M7.W.3 (no wrong-way width that is
an even multiple of the minimum) in 82 jogs of run r16's trunk nets in the
sign-off drc group. The kit's extraction rules give M6 and M7 one
resistance per length whatever the width, so a trunk net extracts at about
12.5 ohm and 0.18 fF per um (run r16: 3.27 kOhm on the 247 um root net
``clock_root_core_0_out`` at double width), and the tree is built and
balanced with those figures. A trunk net therefore reaches no load farther
than 130 um from its driver: a longer one gets evenly spaced repeaters,
since 130 um of such wire has about one buffer's delay of its own. The following
table gives the stage budget of the core tree at SS with the 5% late derate,
against one late register of a trial of the structure on run r12's placed
database with placement parasitics.

===================================  ===============================  ===========  ================
Stage                                Cell                             Budget (ps)  Trial (ps)
===================================  ===============================  ===========  ================
Port and its driving cell                                             15           13.7
OCC functional gate                  ICGx4 SLVT                       20           21.0
OCC merge gate                       OR2x6 SLVT                       20           22.4
Root buffer beside the OCC           BUFx24 SLVT                      30           27.3
Hub, up to 250 um of trunk           BUFx24 SLVT                      55           62.4
Tap, about 8 heads                   BUFx24 SLVT                      45           49.8
Branch head                          ICGx2 to ICGx8DC, or BUFx16f     50           56.1
Leaf, about 24 registers             BUFx12f to BUFx24                45           52.8
Wire to the register pin                                              5            3.3
Sum before balancing                                                  285          308.8
Balancing after the head                                              0 to 35
At the tree stage                                                     320
Routed wire                                                           30
Limit                                                                 350
===================================  ===============================  ===========  ================

The budget and its trial took the trunk at half its extracted resistance.
At the extracted figure the hub's 250 um of trunk alone has some 70 ps of
wire delay, and the routed core tree of run r16 reached 363.3 ps with 84.3 ps
of skew at SS in func, so the budget's routed-wire margin of 30 ps does not
hold; the repeaters above are the response. With them, the final database
of run r20 (release 1.1) keeps every skew within 80 ps (the core's 65.2 ps
at SS), and the core reaches 353.0 ps in func and 360.0 ps in shift, within
2 ps of its tree stage's estimate: the latest registers lie in a branch
behind a weak clock gate and in near branches whose balancing chains grew
in legalization, not at the end of the longest trunk (Run r20: Clean Make
Signoff of Commit be5a5c8, section 3).

The structure is built by the flow's own script, not by a tree builder. Each
domain's merge gate drives root buffers beside its controller. A root
buffer drives two hubs, or up to six taps where a domain has no more than
six, hubs drive about eight taps, and each hub and tap sits at the Steiner
point of its driver and its loads. A root or hub load more than 130 um away
is driven through repeaters placed evenly on the way. The root and hub nets carry the
trunk rule, and the tap nets, which reach their heads among dense
cells, do not. A tap drives about 8 branch heads. A branch head
is a clock gate, moved to the centroid of its registers, or a BUFx16f that
stands in for a gate in front of about 96 free registers. Every head drives
one level of leaf buffers of about 24 registers each, also when it has few
registers, so that gated and free registers see the same stages. A branch
whose mean arrival is early is then delayed by a BUFx12f right after its
head, with BUFx2 cells chained ahead of it, to the latest branch mean that
97% of the domain's registers reach.

In ``func`` each domain keeps its own tree. The test clock reaches each
controller from a root buffer of its own at ``clk_test`` over a
branch with the trunk rule, repeated every 130 um at most, and the core's controller takes the port's net
directly. The branch roots hang on one buffer at the pin, so that the
port's net carries about the load of ``clk_core``'s. The delay that brings a domain toward the common target in
``shift`` and ``capture`` goes on its test branch, ahead of the test gate,
so it acts only in the test modes. It raises a domain only while its latest
register stays under 320 ps at the tree stage, and the crossings that are
left with a difference are repaired for hold: the flow's SDC asks 30 ps of
minimum delay on every crossing as a repair target, since detailed routing
took up to 20 ps of hold slack from such paths in run r12.

The video pins start at their clock pins low on their edges, so that the
test clock's branches to the video-in and video-out controllers stay short.
The SRAM clock pins hang on the register tree beside the registers that
drive them, not on a separate macro tree, each with a copy of the leaf
buffer that clocks those registers. The scan chains are regrouped by clock
leaf once the tree exists, and each lockup latch is clocked from the leaf of
the flop that launches into it.

8.5 Cells and size
------------------

SLVT cells are at most 35% of all cells, for the leakage budget of a fanless
converter box. Synthesis maps to LVT and RVT, and only the clock tree and
timing repair use SLVT.

``HTAPS`` is set at the first synthesis, within 6 to 10, to come nearest to
50,000 placed instances, counted after placement and repair. The 13 macros
have 2,427 data and control inputs, and their hold buffering adds thousands of
instances after synthesis, while one luma tap moves the count by about 3%. If
10 taps still fall short, the planned size is corrected and never padded.

8.6 IR drop
-----------

Static IR drop stays within 3% of the supply on each rail at SS, which is
18.9 mV at 0.63 V. The block has no partitions, so the whole limit belongs to
the drop from the block's supply pins to its cells. The analysis uses the
workload's cell power and the macro powers in the following table.

==================  =====  ==================  ==============
Macro               Count  Power each (mW)     Power (mW)
==================  =====  ==================  ==============
fakeram7_256x256    6      3.0                 18.0
fakeram7_64x256     2      1.5                 3.0
fakeram7_256x32     2      0.6                 1.2
fakeram7_128x64     3      1.0                 3.0
Total               13                         25.2
==================  =====  ==================  ==============

9 Verification
==============

The self-checking top-level testbench ``udc_tb`` is written from this
specification and the Heligoland-UDC Interface Specification, and compares each output frame
with a reference model of section 4. A run is chosen with ``+test=NAME``. The
``workload`` run is a sustained conversion that measures the throughput and
gives the activity for power. Its goal is at least 593 output pixels that
match the model per microsecond of active output time (593 Mpixel/s). Unit
testbenches under ``tb/unit`` check the deinterlacer, the scalers, the field
streams, the FIFOs, the register file, the video output and the OCC on their
own. The Heligoland-UDC Design Review Record lists which run covers each finding.

10 Open Items
=============

- A vertical crop or a letterbox that changes the picture's share of the frame
  (rule 2 of section 2.4) is refused as an illegal setting. Converting 1080p60
  to 1920 x 810 between bars, for example, would leave about 200 scaled lines
  waiting, against five line banks. Such a conversion needs a picture store in
  DRAM ahead of the scalers. The reference paper, section 4.2, reaches the same
  conclusion for vertical expansion, where the buffering must come before the
  scaler and is kept in the background memory.
- The area and outline figures of section 8.1 are estimates until the first
  synthesis, and the SRAM figures of section 8.2 rest on typical-only Liberty.
