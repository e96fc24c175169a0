=====================
Jerez-BIS design plan
=====================

Jerez-BIS is the band-interleaving splitter engine of a wideband arbitrary-waveform generator. The generator carries
sixteen engines, and each one takes one in sixteen of the 128-sample overlap-save blocks of the 13.2 GS/s complex
stream. The engine transforms the block with a 128-point FFT, cuts two windows of 64 bins out of the spectrum (one for
each DAC path), combines each window bin with its mirror image and with the same pair in the other window, and sends the
64 results of each window to its DAC-side block. It runs at 1.1 GHz and is closed as one flat block on ASAP7 with seven
SRAMs.

This document is the specification. The ports and registers, and the outcome wherever two requests meet, are given in
the interface document (Jerez-BIS interface). The reference model (``model/jerez_model.py``) implements the arithmetic
below bit for bit.

Data flow
=========

A block enters in 128 cycles, one sample a cycle, and leaves as 64 bins on each of the two output streams. Nothing in
the datapath stalls. Flow control acts only where a block or a group starts.

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - Unit
     - Modules
     - Storage
   * - Ingest and ring
     - ``jerez_ingest``, ``jerez_ring_ram``
     - ring, ``fakeregfile_128x64``
   * - FFT
     - ``jerez_fft`` and its stage modules
     - delay lines, 63 words of 32 bits
   * - Spectrum store
     - ``jerez_spectrum``, four ``jerez_spectrum_ram``
     - banks B0 to B3, ``fakeregfile_64x64``
   * - Group scheduler
     - ``jerez_scheduler``
     - credit counters
   * - Bin crossbar
     - ``jerez_crossbar``
     - read registers R0 to R3, lane operands
   * - MAC lanes
     - four ``jerez_mac_lane``, ``jerez_lane_sum``
     - pipeline registers
   * - Coefficient store
     - ``jerez_coef``, two ``jerez_coef_ram``
     - banks C0 and C1, ``fakeram7_64x256``
   * - Output formatting
     - two ``jerez_output``
     - 16-entry FIFO and port register each
   * - APB slave and crossing
     - ``jerez_apb``, ``jerez_handshake``, ``jerez_sync``, ``jerez_reset_sync``
     - registers, 192-bit staging word
   * - Clock gates
     - ``jerez_clock_gate``
     -

SRAMs, clock gates and synchronizers are reached only through their wrappers, so each kit cell appears in one file.

Number formats
==============

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Quantity
     - Format
     - Notes
   * - Input sample
     - 12-bit I and Q, two's complement
     - ``in_data`` holds I in bits 23:12 and Q in bits 11:0
   * - FFT data
     - 16-bit I and Q
     - the sample is sign-extended into bits 14:3
   * - Twiddle
     - 14-bit I and Q, Q1.13
     - 1.0 has no code, so index 0 bypasses the multiplier
   * - Bin in a bank or lane
     - 32 bits, {im[15:0], re[15:0]}
     -
   * - Coefficient tap
     - 24 bits, I in 23:12, Q in 11:0, Q1.11
     -
   * - Output bin
     - 32 bits, {Q[15:0], I[15:0]}
     - rounded half up and saturated to -32767 to +32767 (release 1.3 on)

FFT
===

Ring
----

The ring is a 128 x 64 register file with one read and one write port. Address bit 6 selects one of two halves, one
block each. Word n of a half holds the pair (x[n], x[n+64]), in bits 23:0 and 55:32. Sample j of a block is written to
word j mod 64 through the write mask of its half-word, so the ring takes one write a cycle. The FFT reads word n twice,
at cycle n of pass 1 for the sum and at cycle 64+n of pass 2 for the difference. A half can take the block after next
once pass 2 over it has begun, because word n is then rewritten no earlier than the cycle after its last read. A read
and a write therefore do not meet on one word in one cycle.

Arithmetic
----------

The FFT is a radix-2\ :sup:`2` single-path delay feedback pipeline, decimation in frequency, with natural-order input
and bit-reversed output. Input sample n of a block (n = 0 to 127 in arrival order) becomes::

    re = sign_extend(I) << 3
    im = sign_extend(Q) << 3

Each butterfly halves both outputs and rounds half up on the 17-bit sum or difference, and the -j rotation swaps the
components::

    h(v)          = (v + 1) >>> 1
    bf(a, b)      = (h(a + b), h(a - b))
    -j (re, im)   = (im, -re)

A twiddle W_N^e is (round(8192 cos(2 pi e / N)), round(-8192 sin(2 pi e / N))), where round(x) = floor(x + 0.5). The
product with (xr, xi) is::

    re = (xr * wr - xi * wi + 4096) >>> 13
    im = (xr * wi + xi * wr + 4096) >>> 13

A twiddle with e = 0 leaves the value unchanged. The whole transform, written over an array x[0..127], is:

1. For N = 128, 32 and 8 in turn, and for each sub-block of N values starting at b:

   a. butterfly (x[b+i], x[b+i+N/2]) for i = 0 to N/2-1, then rotate x[b+i] by -j for i = 3N/4 to N-1,
   b. butterfly (x[b+h+i], x[b+h+i+N/4]) for h = 0 and N/2 and i = 0 to N/4-1,
   c. multiply x[b+qN/4+n] by W_N^e with e = n * [0, 2, 1, 3][q], for quarter q = 0 to 3 and n = 0 to N/4-1.

2. Butterfly (x[i], x[i+1]) for each even i.

Output position i (0 to 127, in time order) then holds frequency bin k = bitrev7(i), and X[k] is close to FFT(x)[k]/128.
The model's self-test finds a largest error of 2.65 LSB against a floating-point FFT over 59 blocks.

The pipeline maps this onto seven stages, and the index of a value within its block is its stream cycle count.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Stage
     - Operation
     - Implementation
   * - 1
     - butterfly N = 128, -j for the last quarter
     - fed from the ring, pass 1 sums, pass 2 differences with -j for n of 32 or more
   * - 2
     - butterfly distance 32, W128 twiddle
     - delay line of 32 words, full twiddle multiplier
   * - 3
     - butterfly distance 16, -j
     - delay line of 16 words
   * - 4
     - butterfly distance 8, W32 twiddle
     - delay line of 8 words, full twiddle multiplier
   * - 5
     - butterfly distance 4, -j
     - shift register
   * - 6
     - butterfly distance 2, W8 twiddle
     - shift register, constant multiplier by 5793 (1/sqrt 2)
   * - 7
     - butterfly distance 1
     - shift register

Delay lines of 8 words or more are addressed register files with a clock gate on each word, so only the word written
is clocked. The twiddle multipliers are pipelined. When the index is 0, the multiplier is bypassed and its input
registers hold, which saves power in about a quarter of the cycles.

Word growth
-----------

A halving butterfly and a rotation do not increase the modulus, so no component can exceed the modulus of the largest
input, sqrt 2 x 2048 x 8 = 23,170, plus the rounding of the steps before it. The guard bit (the sample in bits 14:3
rather than 15:4) is therefore what keeps the twiddle products inside 16 bits. Without it, input (2047, 2047) at n = 16
and its partners reaches (32752, 32752) after stage 2, and the product with W128^16 = (5793, -5793) gives 46,321 in the
real part. The model raises an error on any intermediate value outside 16 bits. For each step of the transform it also
finds the full-scale input that drives one value to its largest magnitude, and the largest value reached over those
inputs is 23,166.

Windows and images
==================

Sub-band s has a window of 64 consecutive input bins that starts at bin OFFSET_s, modulo 128. Input bin k has window
index u = (k - OFFSET_s) mod 128 and belongs to the window when u is below 64, so the window bin is
X_s[u] = X[(u + OFFSET_s) mod 128]. The offset performs the downshift. The image of window bin u is
u' = (64 - u) mod 64, so bins 0 and 32 are their own images. The two windows may overlap or coincide.

For example, with OFFSET_0 = 120, window bin 0 is input bin 120, window bin 8 is input bin 0, and window bin 63 is
input bin 55. The image of window bin 5 is window bin 59.

Spectrum store
==============

Each window is stored once, split into halves. Bank B0 holds window bins 0 to 31 of sub-band 0 and B1 its bins 32 to
63. B2 and B3 do the same for sub-band 1. A bank word holds window bins 2w and 2w+1 as two 32-bit half-words (even bin
in bits 31:0). One spectrum is 16 words, so each 64-word bank holds four buffers, selected by address bits 5:4::

    address   = {buffer[1:0], (u mod 32) >> 1}
    half-word = u & 1

Each FFT output bin is written, in the cycle it leaves the FFT, into the bank of each enabled window that holds it.
The offsets, enables, ranges and coefficient bank select are sampled once per block, on the edge that decides its
FFT start, from the values in force before that edge. A configuration or swap applied on that same edge belongs to the
next block. The sampled values are stored with the buffer, so they travel with the block.

Buffer lifetime
---------------

The FFT emits bins in bit-reversed order, and any window holds bin 63 or bin 127, which leave in the last two output
cycles. A spectrum can therefore be read only once it is complete. With the FFT start at cycle S and an FFT latency of
L cycles, the last bin is written at S + L + 127. The group reader registers group 0's bank read address at
S + L + 130, so with no back-pressure the first bin of a block is in its port register at S + L + 138 (S + L + 139 on
the 1.25 GHz grade). The reader takes 32 groups of four cycles and registers the last group's read address at
S + L + 254, so the buffer is released at about S + L + 255. The FFT latency L is 81 cycles in the RTL, so a buffer
lives about 336 cycles, or 2.6 block periods.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Buffers per bank
     - Buffer reused after
     - Slack at one block per 128 cycles
   * - 2
     - 256 cycles
     - -80 cycles (a block every 168 cycles, 76% of the rate)
   * - 3
     - 384 cycles
     - 48 cycles
   * - 4
     - 512 cycles
     - 176 cycles

Three buffers in rotation carry the full rate, and the fourth absorbs back-pressure from the outputs. A buffer is
allocated at the FFT start, becomes readable when its last bin is written, and is released after its last group read.
The FFT starts a block only when a buffer is free, so bank writes and bank reads do not meet on one buffer.

Groups, crossbar and lanes
==========================

The 32 groups are read in order g = 0 to 31. Group g holds window bins u = g and u' = 64 - g, and group 0 holds the self
images u = 0 and u' = 32. Since u and u' have the same parity, one read of all four banks fetches a group (B0 and B2 at
u, B1 and B3 at u'), and the half-word is chosen as the 32-bit read registers load.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Read register
     - Bank
     - Holds
   * - R0
     - B0
     - X0[u]
   * - R1
     - B1
     - X0[u']
   * - R2
     - B2
     - X1[u]
   * - R3
     - B3
     - X1[u']

A group produces four output bins, one a cycle, in the order (0, u), (0, u'), (1, u), (1, u'). The four cycles are
always spent, and a slot of a disabled sub-band is idle. Per block each enabled stream therefore carries window bins
v = 0, 32, 1, 63, 2, 62, ..., 31, 33.

Output bin (s, v) is a four-tap combination of the bin, its image, and the same pair in the other window::

    T0 = X_s[v]      T1 = conj(X_s[v'])      T2 = X_(1-s)[v]      T3 = conj(X_(1-s)[v'])

Lane j takes tap j. Each lane's operand register selects one of the four read registers, which is the 4:1 crossbar over
128 bits in one cycle.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Slot
     - Lane 0
     - Lane 1
     - Lane 2
     - Lane 3
   * - (0, u)
     - R0
     - R1
     - R2
     - R3
   * - (0, u')
     - R1
     - R0
     - R3
     - R2
   * - (1, u)
     - R2
     - R3
     - R0
     - R1
   * - (1, u')
     - R3
     - R2
     - R1
     - R0
   * - group 0, (0, 0)
     - R0
     - R0
     - R2
     - R2
   * - group 0, (0, 32)
     - R1
     - R1
     - R3
     - R3
   * - group 0, (1, 0)
     - R2
     - R2
     - R0
     - R0
   * - group 0, (1, 32)
     - R3
     - R3
     - R1
     - R1

With tap X = (a, b) and coefficient C = (c, d), lanes 0 and 2 form X C and lanes 1 and 3 form conj(X) C::

    taps 0, 2:  P = (a*c - b*d, a*d + b*c)
    taps 1, 3:  P = (a*c + b*d, a*d - b*c)

Lanes 1 and 3 conjugate by swapping signs in their combine adders, so no operand is negated and -32768 needs no special
case. The products are summed at full precision, and the result is rounded and saturated::

    S   = P0 + P1 + (other sub-band enabled for the block ? P2 + P3 : 0)
    out = saturate16((S + 1024) >>> 11)        for I and Q separately

The saturation range is symmetric, -32767 to +32767, so that a block downstream can negate or conjugate any output
word in 16 bits. A rounded sum of -32768 or below leaves as -32767 (0x8001). Release 1.2 and earlier saturate to
-32768 to +32767, so a sum of -32768 or below leaves as 0x8000 there. Release 1.3 made the change in metal as ECO 1
(see the section on ECO 1), and from release 1.4 it is synthesized with the rest of the logic.

When the other sub-band is disabled, lanes 2 and 3 hold their operands to save power, and the sum takes zero in their
place because the held values belong to an earlier bin. Output bins with v outside FIRST_s to LAST_s are emitted as
zero. When FIRST_s is greater than LAST_s no bin is in range, and all 64 are emitted as zero.

Coefficient store
=================

The coefficients sit in two 64 x 256 single-port banks, C0 and C1. Word 32s + g holds the eight taps of group g of
sub-band s, 24 bits each.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bits
     - Contents
   * - 24t+23 : 24t
     - tap t (t = 0 to 3) of output bin (s, u)
   * - 24(4+t)+23 : 24(4+t)
     - tap t of output bin (s, u')
   * - 255 : 192
     - written as zero

Group g reads word g at its bank read and word 32 + g two cycles later, so the active bank is read every other cycle.
The word of a disabled sub-band is not read. The shadow bank is written from the APB side while the active bank is
read, and each bank sees only one of the two.

A bank swap is requested through the APB. The core holds the requested bank (``next_select``), and each block samples it
with the offsets, on the edge that decides its FFT start. The scheduler switches the active bank when it begins that
block, and only then does the old active bank become the shadow. When no block is in flight, the active bank follows the
request at once, and a block whose start is being decided counts as in flight. A swap is pending while the requested
bank differs from the active one, and a coefficient commit is refused in that time because the shadow bank still feeds
blocks in flight.

Fixed latency
=============

A group's first output bin must reach its port register at most 11 cycles after its bank read is issued, because the
DAC-side blocks merge sixteen engines on fixed slots. Edge 0 is the edge at which the banks register the read address.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Action
   * - 0
     - bank read address and coefficient word g address registered
   * - 1
     - read registers R0 to R3 and the coefficient register load
   * - 2
     - lane operands and coefficient operands of slot 0 load through the crossbar, slot control loads
   * - 3 to 5
     - multiply
   * - 6
     - complex combine
   * - 7
     - four-way sum
   * - 8
     - round and saturate into the port register (FIFO empty) or the FIFO

Slots 1 to 3 follow at edges 3 to 5, and the next group's bank read is at edge 4. Coefficient word 32 + g is read at
edge 2 for slots 2 and 3. The first bin takes 8 of the 11 cycles, and the 3 spare cycles are kept for retiming. The
SRAM read data arrives about 0.23 ns after edge 0 in the typical view, so the read registers have most of a cycle of
wire.

Flow control
============

The scheduler keeps a credit count per sub-band, starting at 17 (16 FIFO entries and the port register). A group takes
two credits in each enabled sub-band and is issued only when they are there, and a credit returns when a bin is taken
from the port register. The credit loop is about 12 cycles long (issue to port register at edge 8 or 9, the taken pulse
registered, the counter updated), and a sub-band spends two credits every four cycles, so about 6 credits are in
flight at full rate. The 17 credits carry the full rate with 11 to spare. Bins in flight have their places reserved,
so the FIFO can't overflow. A ready pin held low lets the scheduler run for another five groups or so before it stops.

Back-pressure then reaches the input a block at a time. A stalled group reader holds its buffer, the fourth buffer lets
the FFT start one more block, then the FFT waits for a free buffer, the ring fills, and ``in_ready`` falls. The
``out0_ready`` pin drives the load enable of the ``out0`` port register and the FIFO read directly, and the credits use
a registered copy, so a bin is neither offered twice nor lost. The same holds for ``out1_ready``. A group needs credits
in each enabled sub-band, so a stall on one stream stops the other one too once its credits are used.

Enables, ranges and idle
========================

Each sub-band has an enable and an active range FIRST to LAST in window bin index. A disabled sub-band emits no bins,
its banks are not written, its coefficient words are not read, and it adds nothing to the cross taps of the other
sub-band. FFT output bins that fall in no enabled window are not driven onto the bin bus. With both sub-bands disabled,
``in_ready`` stays low and no block starts. With no input, the ring, FFT, store, lanes and outputs close their unit
clock gates.

Power
-----

Idle power is leakage plus the clock tree above the unit gates, about 10% of full load against the 15% allowed. With
one sub-band disabled the lanes work a quarter of the cycles, and bank writes, coefficient reads, read registers and
outputs work half. If c is the share of full-load power that does not scale (ring, FFT, the clock above the unit gates,
APB and leakage), and a is the lanes' share, the partial-load ratio is c + a/4 + (1 - a - c)/2. With c at its budget of
0.38 this is 0.69 - a/4, which meets the 60% limit when the lanes take at least 36% of full-load power. These figures
are checked on the synthesized, placed and routed netlists with the power script, which measures the full and the
partial run over one window that holds the same input blocks on the same cycles in both, with input and output
flowing and no drain in either.

Configuration and crossing
==========================

The APB side holds the offsets, enables, ranges, the selected coefficient bank, a 192-bit staging word and its word
address. Software writes the registers and then publishes them with an UPDATE, which can also request a bank swap. A
coefficient word is assembled in the staging registers and written into the shadow bank with a COMMIT. The register map
and the access outcomes are in the interface document.

The two clock domains share one request channel. The APB side flips a request toggle and holds the request data
(published configuration, swap flag, kind, word address, staging word and selected bank) until the core answers with
an acknowledge toggle and an error bit. The core state that software can read (active bank, swap pending, requested
bank, core open) returns through two-flop synchronizers. UPDATE and COMMIT wait for the acknowledge, so the held data
can't change while the core samples it.

Each side has an ``alive`` flag, cleared by its reset, and echoes the other side's flag back through a two-flop
synchronizer. The rules are the same on both sides:

* ``alive`` rises only when the side sees its own echo at 0, so the other side must have seen it low first.
* A side is open when it is alive and sees its own echo at 1.
* A side that sees the other side's ``alive`` at 0 clears its own toggle and closes.
* A side takes a toggle edge only while its view of the other side's ``alive``, straight from the synchronizer, is high.
  The toggles cross through three-flop synchronizers and ``alive`` through two, so ``alive`` may be captured up to one
  edge after the toggle, and a toggle cleared with the fall of ``alive`` is still never taken.

The functional constraints bound the paths from ``apb_alive`` and ``req_toggle`` to the core's first synchronizer
flops to 400 ps each, with clock latency ignored, so that their skew stays well below one core period (909 ps, 800 ps
on the 1.25 GHz grade). On the return side (``core_alive`` and ``ack_toggle`` into the ``pclk`` domain) the crossing
bound of one core period already keeps the skew far below one ``pclk`` period.

The core acts on a request edge only while open. When it opens, it loads the published configuration, and after its
own reset also the selected bank (into both ``next_select`` and the active bank). After an APB reset alone the bank is
left as it is, because blocks may be in flight. This closes four holes in a plain toggle scheme. A commit while a swap
is pending is refused. A core reset alone resumes with the selected bank instead of C0. An APB reset alone can't make a
false commit. A short reset on either side can't be missed, because ``alive`` waits for the echo.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 14 30 28 28

   * - Clock
     - Use
     - func
     - shift
   * - ``clk``
     - core
     - 0.909 ns (1.1 GHz)
     - 10 ns
   * - ``pclk``
     - APB, asynchronous to ``clk``
     - 5 ns (200 MHz)
     - 10 ns

The modes are func and shift, with ``scan_en`` and ``test_mode`` at 0 in func and 1 in shift. There are eight scan
chains, stitched after placement, and no chain mixes ``clk`` and ``pclk`` flops. Clock gates take ``scan_en`` on
their test enable. ASAP7 has no scan flop with an asynchronous reset, so only the two reset synchronizers keep
asynchronous flops. They stay off the chains, and ``test_mode`` holds their outputs released during shift.

``rst_n`` resets the core and ``presetn`` the APB side. Both are active low, asserted asynchronously and released
through a three-flop synchronizer, so even a short pulse gives at least three cycles of reset. Control registers take a
synchronous reset from a register in their unit, clocked by the ungated clock, and datapath registers have none.
Reset forces the clock-gate enables on, so a unit that was idle and gated still sees its reset.

Core reset alone
----------------

The ring, FFT, spectrum store, scheduler, lanes and outputs are cleared, and the blocks in flight are lost.
``in_ready``, ``out0_valid`` and ``out1_valid`` are low. The core configuration returns to both sub-bands disabled until
the link opens again, when the core loads the published configuration and the selected bank from the APB side. The
coefficient banks keep their contents. The APB side sees CORE_READY fall, and it refuses UPDATE and COMMIT while the
core is not ready. The streams carry no block marker, so the input distributor and both DAC-side blocks share
``rst_n`` and restart at a block boundary with the engine.

APB reset alone
---------------

The registers return to their defaults (both sub-bands disabled, offsets 0, full ranges, word address 0), and the
staging word is not reset. The selected bank follows the core's requested bank from the APB reset until the link is open
again, so it is not lost. The core closes, keeps running the blocks it has, and loads the default configuration when the
link opens again, so no further block starts until software enables a sub-band. Coefficient contents are kept, and no
commit or swap can result from the reset.

Ports and budgets
=================

.. list-table::
   :header-rows: 1
   :widths: 12 56 12 20

   * - Edge
     - Ports
     - Clock
     - Budget outside
   * - West
     - ``in_data[23:0]``, ``in_valid``, ``in_ready``
     - ``clk``
     - 410 ps each way
   * - East
     - ``out0_*``, ``out1_*`` (data, valid, ready)
     - ``clk``
     - 360 ps each way
   * - South
     - ``apb_*``
     - ``pclk``
     - 2.5 ns each way
   * - South
     - ``clk``, ``pclk``, ``rst_n``, ``presetn``, ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     -
     -

Each port has a register next to its pin. ``apb_ready`` is registered because a path from ``apb_sel`` to ``apb_ready``
would need both 2.5 ns budgets in one 5 ns period. Minimum delays are zero, inputs are driven by
``BUFx2_ASAP7_75t_R``, and outputs load 3 fF. Setup uncertainty is 30 ps and hold uncertainty 8 ps. At the west edge
this leaves 909 - 410 - 30 = 469 ps from the pin to the first flop, and the input register must sit next to the pins.
The south edge carries 103 pins (81 APB, 6 clock, reset and mode, 16 scan), the west 26 and the east 68.

Floorplan
=========

Size
----

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Macro
     - Size (um)
     - Count
     - Area (um2)
   * - ``fakeregfile_128x64`` (ring)
     - 8.36 x 33.6
     - 1
     - 281
   * - ``fakeregfile_64x64`` (B0 to B3)
     - 8.36 x 28.0
     - 4
     - 936
   * - ``fakeram7_64x256`` (C0, C1)
     - 33.25 x 46.8
     - 2
     - 3,112
   * - Total
     -
     - 7
     - 4,329

The outline was fixed at RTL freeze from the first synthesis (synth-1), which gave 6,405 um2 of standard cells. At
52% starting utilization the core needs (6,405 + 4,329) / 0.52 = 20,643 um2. At an aspect ratio of 1.6:1 the width
is sqrt(20,643 x 1.6) = 181.7 um, which is 3,366 sites of 0.054 um (181.764 um), and the height is 421 rows of
0.27 um (113.670 um). With a 2.16 um margin on every side the die is 186.084 x 117.990 um (21,956 um2). The floorplan
takes these dimensions as constants, so a later synthesis setting can't move the outline that the top level plans
around. The keep-out is 6% of the die, 1,317 um2, which rounds up to a 36.45 um square at the northeast corner
(x 149.63 to 186.08, y 81.54 to 117.99). It holds no rows, cells, pins or M1 to M7 shapes, and only the M8 and M9
straps cross it. Outside the keep-out the core has 20,661 - 1,176 = 19,485 um2, so the starting utilization there is
10,734 / 19,485 = 55%.

Placement
---------

::

   y=117 +------------------------------------------------------------+-----------------+
         |       |                 | C0 (MY)      |   | B0 |          | keep-out        |
         |       |                 | 33 x 47      |   |    |          | 36 x 36         |
         | ring  |  FFT stages     +--------------+   | B2 |  lanes,  +-----------------+
   west  | (MY)  |  1 to 7, west   | bin bus,     |   |    | crossbar,| B1 | output     |  east
         |       |  to east        | staging      |   |    | read regs| B3 | FIFOs      |
         |       |                 | C1 (MY)      |   |    |          |    |            |
   y=0   +------------------------------------------------------------------------------+
         x=0    10                 61            94  104  112        151 166 175       187
                    south: APB, resets, scan, with clk and pclk at x 100

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Macro
     - Place
     - Pins face
   * - ring
     - flush to the west core edge, mid-height
     - east (MY), toward stage 1
   * - C0, C1
     - x 61 to 94, C0 flush north, C1 flush south
     - east (MY), toward the lanes
   * - B0, B2
     - column at x 104, centred
     - east (MY), into the lane channel
   * - B1, B3
     - column at x 166, below the keep-out
     - west (R0), into the lane channel

The data flows west to east. The 23 um gap between C0 and C1 carries the FFT bin bus to the bank write pins and holds
the staging register. The read registers, crossbar and lanes fill the 54 um channel between the two bank columns, so
the 128 crossbar bits and the 192 coefficient bits stay within about 50 um. The channel has about 5,500 um2 of rows,
which puts the crossbar and lanes (about 2,455 um2) near 45% at synthesis and below 65% after scan, clock tree and
repair. The 10 um slot between the coefficient pins and the B0/B2 column holds the hold buffers at the macro inputs. The
output FIFOs sit east of B1 and B3, under the keep-out. Macros block M1 to M4 only, so wires cross them on M5 to M7.

Clock and power
---------------

``clk`` and ``pclk`` enter on the south edge at about x 100, between C1 and the lane channel, where rows meet the edge.
The grid has M1 and M2 rails on every row, M5 straps at 2.7 um and M6 straps at 5.4 um, M7 and M8 straps at 10.8 um,
and M9 straps across the whole die, with the supply pins on M9. Each macro has its own M5 straps across its M4 supply
stripes and M7 straps above them, since the static analysis draws a macro's current at its centre. Signals route on
M2 to M7. The static drop budget is 2% of each rail (14 mV at 0.7 V), with 1.5 mW for each 1R1W macro and 4 mW for
each coefficient bank.

Clock tree
~~~~~~~~~~

The ``clk`` tree is built from ``BUFx12_ASAP7_75t_L`` with its wires estimated on M5. Unit clock gates sit near the
root and register-group gates below them, so an idle unit stops its whole subtree. Every gate is an LVT ICG, sized by
the load that the tree below it presents: x1 up to 6 fF, x2 up to 12 fF and x3 above. The wrappers name the RVT x1
cell, and the tree stage swaps it, because on route-7's tree the RVT gates took 25 to 45 ps a level.

Each SRAM port has a gate of its own in its wrapper. A spectrum bank has one on its read clock and one on its write
clock, each enabled by that port's enable, and a coefficient bank has one enabled by its chip enable. The ring's read
and write clocks were already gated the same way. A macro holds its read data while its read clock is stopped, just
as it does on an edge without a read, so the gates change no result. They matter because the clock pins are nearly
all of a macro's power: on route-7 each spectrum bank drew 6.05 mW at idle against 6.06 at full load.

The tree builder pads each branch towards its estimate of the deepest nest. On route-7 it overshot by 100 to 130 ps,
so the trim then raised the whole tree to 630 ps at SS. The tree stage therefore removes padding stages top down, as
long as the latest sinks below each one stay within half a stage of the floor, which is the latest sink once all the
padding above it is gone (the FFT's delay lines behind two gates). The trim then brings every branch up to the
latest group of sinks with ``BUFx4_ASAP7_75t_L`` stages of about 25 ps, in front of the highest gate or buffer that
serves only early sinks, so the delay is shared above the branch points where it can be.

The SRAM clock pins are balanced 40 ps ahead of the registers. Their inputs need 50 ps of hold at every corner, and
their read data leaves 218 ps after the edge in the typical view, so the read paths keep ample hold and gain 40 ps of
setup, while the input paths give up 40 ps of setup. Each macro clock pin is driven by a ``BUFx4_ASAP7_75t_L`` beside it, so the tree balances the macro as a gated
branch.

Scan chains are stitched by placement, before the tree exists. Once the tree is built, each chain keeps its flops,
its first flop and its last, and its interior is ordered again leaf net by leaf net, so that most shift paths launch
and capture on one leaf and need no hold buffer. A synchronizer's second stage stays right behind its first.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Load
     - What the ``clk`` tree does
   * - Full load
     - Every unit gate opens in the cycles its unit works. Each spectrum port clocks only in the cycles it is read
       or written, and a coefficient bank in the cycles it is read or committed.
   * - One sub-band disabled
     - The disabled sub-band's two spectrum banks are neither written nor read and its coefficient words are not read,
       so their macro clocks stop. Lanes, crossbar and output of that sub-band hold their gates closed.
   * - Idle
     - The ring, FFT, store, lanes and outputs have their unit gates closed and every SRAM gate is closed. The tree
       above the unit gates, the unit reset registers and the free state bits still toggle.
   * - Shift
     - ``scan_en`` opens every gate through its test enable, the SRAM gates included, so the macros are clocked
       in every shift cycle with whatever their enables show. Their contents are lost, as they were before.
   * - Reset
     - Reset forces the unit and register-group gates open, the ring's two gates among them, so the ring is clocked
       in every reset cycle with both its ports disabled. The spectrum and coefficient gates follow their port
       enables, which are registers cleared by the unit resets, so those macros see no edge from the second clock
       edge of reset until the first access after it.

The top balances sixteen engines on the block's insertion delay, and the point to balance on is the mean clock
arrival at the registers, which the port budgets count from and the hand-off SDC's reference register marks at each
corner. The insertion range in the timing views starts at the SRAM clock pins, 40 ps ahead of the registers, so
neither its ends nor its midpoint is that mean. A change of the tree moves the mean, so a top balanced to an earlier
release must be balanced again to the new figures.

Sizes and threshold voltages
============================

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Unit
     - Cells (estimate)
     - Flops (estimate)
   * - Ingest and ring control
     - 1,500
     - 300
   * - FFT
     - 18,000
     - 3,300
   * - Spectrum store and scheduler
     - 2,000
     - 300
   * - Crossbar
     - 1,200
     - 400
   * - Four MAC lanes and sum
     - 15,000
     - 1,500
   * - Coefficient store
     - 2,500
     - 600
   * - Output formatting
     - 2,500
     - 1,100
   * - APB and crossing
     - 3,500
     - 1,500
   * - Repair, hold and clock buffers
     - 8,000
     -
   * - Total
     - 54,200
     - 9,000

These are estimates until the first synthesis. The lane count moves the size most, by about 3,700 cells a lane. Four
lanes give one block per 128 cycles. Two lanes are the only other supported count, with lane j taking taps j and j + 2
on two cycles, and give one block per 256 cycles. Three lanes can't divide four taps evenly. At least 90% of flops sit
behind clock gates, and the ungated ones are counters and state bits. Flops and clock buffers are LVT, and the resizer
may use SLVT on critical paths up to the 32% share. RVT is used off the critical paths.

Spare cells
===========

From release 1.2 the block carries spare cells, so that a late functional or timing change can be made in the metal
and via layers alone and the top keeps its base masks. The spares are spread in islands over the standard-cell rows,
and every island holds every spare type, so a change takes its cells from the island nearest its endpoints.

Mix
---

The mix follows the changes that a block like this takes late. A wrong bit or term in a datapath (the lane sum, the
output rounding and saturation, the FFT's rounding) needs an XOR or XNOR and an AND-OR term. A decode or enable fix
in control (scheduler, APB registers, clock-gate enables) needs NAND, NOR, inverters and AOI or OAI terms. A timing
fix needs a stronger driver or a buffer to split a load, and a missing state bit needs a flop.

.. list-table::
   :header-rows: 1
   :widths: 14 28 8 50

   * - Kind
     - Cell
     - Each island
     - Use
   * - ``inv``
     - ``INVx1_ASAP7_75t_L``
     - 2
     - Polarity fixes, and the inversions that any NAND or NOR function needs
   * - ``nand2``, ``nor2``
     - ``NAND2x1``, ``NOR2x1`` (LVT)
     - 2 each
     - Decode and enable terms
   * - ``aoi21``, ``oai21``
     - ``AOI21x1``, ``OAI21x1`` (LVT)
     - 1 each
     - A forced bit or an extra term in an enable, in one stage
   * - ``aoi22``, ``oai22``
     - ``AOI22x1``, ``OAI22x1`` (LVT)
     - 1 each
     - A two-way select or a two-term enable
   * - ``xor2``, ``xnor2``
     - ``XOR2x2``, ``XNOR2x2`` (LVT)
     - 1 each
     - A wrong sum, carry, rounding or sign bit
   * - ``buf4``, ``buf8``
     - ``BUFx4``, ``BUFx8`` (LVT)
     - 1 each
     - A stronger driver, a split load, a delay for hold, or a long wire to the island
   * - ``dff``
     - ``SDFHx1_ASAP7_75t_L``
     - 2
     - A state bit or a pipeline stage on an enable
   * - ``tiehi``
     - ``TIEHIx1_ASAP7_75t_R``
     - 1
     - A constant one for a forced input
   * - ``tielo``
     - ``TIELOx1_ASAP7_75t_R``
     - 1
     - The island's tie, which also gives a constant zero

The ``xp`` and ``x1p5`` sizes are on the don't-use list, so the smallest sizes are x1, and the XOR and XNOR are x2,
which are smaller than the x1 cells of those functions (0.594 against 0.648 um). The logic spares are LVT like the
logic around them, because a metal-only change can't swap a threshold voltage later. The two ties are RVT, so the
repair stage's tie split, which works on the LVT tie cells that synthesis leaves, does not touch them. The spare flop
is the scan flop that every functional flop becomes. ``SDF*`` is on the don't-use list only to keep synthesis and
the resizer from making scan flops of their own, and a spare made by the flow is no such case. With its scan pins a
taken flop can join a chain by a metal change (SI from one chain member, QN to the next, SE on a ``scan_en`` buffer),
which a plain flop could not. There is no spare clock gate, since ``ICG*`` is barred for the same reason and a change
of a gate's enable is made in the logic in front of it.

An island reaches single bits and shared terms, not whole words. It has two XOR-type cells and four AOI or OAI
terms, so a clamp, a rounding carry-in, a forced bit or a decode fix fits on one or two islands, while a change that
touches every bit of a word, such as a negation of a 16-bit sum in four lanes (64 XOR), needs more islands than
the lane channel holds and a change of the base layers.

Amount and pitch
----------------

An island holds 18 cells, 8.80 um of cell width in four rows (2.377 um2). The islands sit on a grid of 10 columns and
7 rows over the core, 18.18 um by 16.24 um apart, so a cell is at most (18.18 + 16.24) / 2 = 17.2 um (Manhattan) from
the nearest grid point. A grid point whose island would touch a macro halo, the keep-out, or the 6 um in front of a
macro's pins (where the hold buffers at the SRAM inputs go) moves out of it by up to 6 um. That keeps islands beside
the ring, on both sides of the two spectrum bank columns (one of them next to the output units) and in the
coefficient gap. Points inside the coefficient banks, the keep-out and the ring's pin front have no island, so the
rows beside those macros are served from the next column, up to about 22 um away. That leaves 51 islands, 918 cells
and 121.2 um2, which is 1.6% of release 1.1's 7,612 um2 of standard cells (route-11, fill and taps aside). The spare
report gives the figures of each build, and the largest distance from any standard cell to the nearest island of each
type.

The distance costs time twice, once on the driver that now also reaches the island and once on the spare's own
output. At SS an x1 LVT gate adds about 5.1 ps per fF (``NAND2x1`` rise, Liberty), and a routed signal wire has
about 0.173 fF/um (the kit's estimate), so 17 um each way add about 15 ps to each of the two drivers, on top of the
spare's own delay of about 25 ps. A ``buf4`` or ``buf8`` spare on the far side halves the wire part. Paths with less
slack than that, such as the setup path of release 1.1 from ``out1_ready`` to a word clock gate (+14.6 ps), need a
spare buffer or a change on another path.

Ties, scan and power
--------------------

Each island's ``tielo`` drives every input of its spares, the flops' D, SI, SE and CLK included, so no gate floats.
That is 36 inputs, about 30 fF, on a tie cell that has no capacitance limit in its Liberty. Outputs are left open. A
spare is therefore static, draws only leakage, and adds no clock load. The ``tiehi`` output is open too until a
change takes it.

Full scan covers the functional flops, every one of which is a scan flop on one of the eight chains, and the floorplan
check fails on any that is not. The spare flops are on no chain and are counted apart. A change that takes a spare
flop must do four things:

- clock it from a leaf of the ``clk`` tree that serves the logic it joins and has room for the load. A flop 17 um
  from the leaf adds about 3.4 fF. On a ``BUFx12`` leaf that costs about 2 ps, while an x1 clock gate that already
  drives 6 fF slows every sink behind it by about 13 ps at SS and 7 ps at FF, more than the hold margin. A flop that
  feeds a clock gate's enable is clocked from that gate's CLK net, never from behind the gate, or the gate could
  never open again;
- give it a reset through its D logic if it needs one, since the design's resets are synchronous;
- put it on a chain, or list it as a flop outside scan in the change's record with the faults it leaves untested;
- time every corner again on extracted parasitics, with the clock report, before the change is accepted.

Flow
----

The spares are made in the placement stage, once the timing-driven global placement has placed the logic, so that
the placer does not pull them together onto their tie nets. Their supply pins are connected as they are made, since
``global_connect`` skips dont_touch cells. Their names begin with ``spare_`` and give their island
(``spare_r3c9_nand2_1`` is the second NAND2 of the island in grid row 3, column 9). They are placed around their grid
points and legalized with the logic, and then made FIXED. The logic spares, the ties and the tie nets are dont_touch,
so the resizer leaves them alone in every repair. The flops are left free, because the tree builder stops on a
dont_touch flop, and they are no sinks of the tree, since their clock pin is on a tie net. The hold fix on the routed
database skips every dont_touch cell.

A metal-only change on these spares can rewire any spare into the logic, invert a signal, add a term, add a buffer
for drive or delay, add a state bit and put it on a chain, and tie an input to a constant. It can't resize, move or
swap the threshold of any cell, add a cell beyond those left on the islands, or add a clock gate. A hold miss can
then be fixed only with delay from spare buffers, a pair of spare inverters or a longer wire.

Build and sign-off
==================

``make eco1-source`` writes a copy of the sources in ``build/jerez_bis/eco1/src`` with ECO 1's patch applied, and
``make`` synthesizes that copy and lays it out with the stages in ``flow/``. This layout of the 1.1 GHz part (route-17)
is to be release 1.4.

``make signoff`` writes the patched copies, builds the 1.1 GHz part and the 1.25 GHz grade side by side, and signs off
each with its own configuration, ``signoff/jerez_bis.toml`` and ``signoff/jerez_bis_1250.toml``. It then runs the
project's scripts on both layouts (``make checks`` and ``make grade-checks``) and writes both hand-off packages.

The spare islands stay in the new layout, and ``views/base_layers`` is to hold its base-layer digest, against which a
later metal-only change is checked.

ECO 1 (release 1.3)
===================

Release 1.3 made the output saturation symmetric as a metal-only change on release 1.2's layout. The sources, bench
and cases in the tree keep release 1.2's saturation. The change to the RTL, the model, the SV reference, the bench and
one case word is ``eco/eco1.patch``, which ``make eco1-source`` applies as it writes the copy. The patched bench reads
its cases from the copy and checks the four edges of the range (-32768 exactly, below it, +32767 exactly and above it)
on both sub-bands, I and Q, with back-pressure, inside its ``extremes`` run. The document Case words changed by ECO 1
lists the case word that changes.

From release 1.4 the 1.1 GHz part is laid out from the patched copy. The layout stages below and their configuration
(``signoff/jerez_bis_eco1.toml``) are kept outside the build and run at commit afc1008 (tag release-1.3).

Logic
-----

Only bit 0 of each output component changes. With ``n[k]`` the QN of ``lane_sum.sum_re[k]`` (or ``sum_im``),
``in_range`` the lane sum's range flag and ``y`` the released OR4 of ``n[18:15]``, which is 1 unless
``sum[18:15]`` are all ones::

    bit0 = released bit0 | in_range & sum[19] & (y | sum[14:0] == 0)

A negative sum below the range then leaves with bit 0 set (0x8001), and a sum of exactly -32768 gets bit 0 set. Every
other value and every other bit is unchanged. The patch takes the released output bit as it stands, so the released
logic and the output buffers keep their places, and it adds a zero detect of 15 bits, the sign and range terms and an
OR. Each component needs 19 gates: 9 NAND2, 5 NOR2, 3 inverters, an OAI21 and an AOI21.

Mapping and routing
-------------------

``eco/eco1_layout.py`` maps the gates onto spares of the nearest islands. A gate goes to the free spare nearest the
mean place of its inputs and readers, in four passes. An AOI21, AOI22, OAI21 or OAI22 whose other inputs stay on the
island's tie low serves as a NAND2, and with an input on the island's tie high as a NOR2. An XNOR2 with B low serves as
an inverter. Taken spares keep their names. The stage then removes the wiring of every net that the change touches:
the nets that gain a load, the new nets, the two output nets whose driver changes, and the island tie-low nets that
lose loads.

The router moves neighbouring wires and clock trunks whatever their wire type says, so the ECO's nets are routed in a
scratch session read from the edited DEF, in which every other net is made special with its own shapes as special
wiring. The router then sees them as fixed. The routed nets' wiring is copied back into the edited database, and
every other wire stays as release 1.2 has it. A spare whose pin could only be reached across held wiring is listed in
``eco/eco1_blocked.txt`` and left out of the mapping.

The router keeps the plain spacing from special wiring but not the kit's convex corner-to-corner spacing (20 nm on M2
and M3, against 18 nm of plain spacing). A first routing left seven M3 corners of 18 nm between ECO and held wires,
which sign-off's routing and DRC checks both reported. After each routing the stage therefore holds the ECO's shapes
against the held ones, grows a copy of each held shape that is too close by 3 nm in the scratch session, and routes
the ECO net again. The final stage runs the same corner check on the final DEF and fails on any corner found. The
check found exactly sign-off's seven corners on that first routing.

Sign-off
--------

``signoff/jerez_bis_eco1.toml`` includes the locked limits and the shared entries, describes the patched copy, takes
the patched netlist for the equivalence check, and holds the ECO'd layout to release 1.2's final database under
``[frozen]`` with no cell added, removed, moved or resized and at most 81 nets rerouted. At afc1008 ``make signoff``
first checks the rebuilt base against release 1.2's base-layer digest and stops on any difference, then applies the
ECO and runs both configurations and the project's scripts on the ECO'd layout. The mask list compares the ECO'd GDS
with the base's layer by layer, and only metal and via layers may differ.

The 1.25 GHz grade (release 2.0)
================================

A DAC path at 10 GS/s needs the engine at one-eighth of that rate, so the engine has a second speed grade with ``clk``
at 1.25 GHz (0.800 ns) at SS and every other target as above. It is a drop-in for the top: the same level and cell
name, outline, keep-out, pins, spare islands and LEF as release 1.2, and the same cycle behaviour at its ports (one
block in 128 cycles, the same ring and FFT timing, and a group's first bin in a port register at most 11 cycles after
its bank read). Its function is the 1.1 GHz part's.

Clock and budgets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - 1.1 GHz part
     - 1.25 GHz grade
   * - ``clk`` in func
     - 0.909 ns
     - 0.800 ns
   * - ``pclk`` in func; both clocks in shift
     - 5 ns; 10 ns
     - the same
   * - Port budgets outside, against the mean register arrival
     - ``in_`` 410 ps, ``out0_`` and ``out1_`` 360 ps, ``apb_`` 2.5 ns
     - the same in picoseconds: they are wire across the die and the neighbours' own paths
   * - Uncertainty, derates
     - 30 ps setup, 8 ps hold; 5%, SRAMs 10%
     - the same
   * - Crossing and reset bound
     - one core period, 909 ps
     - one core period, 800 ps
   * - Macro power for the drop
     - 1.5 mW per register file, 4 mW per coefficient bank
     - 1.7 and 4.55 mW, scaled with the clock
   * - Configuration
     - ``signoff/jerez_bis.toml``
     - ``signoff/jerez_bis_1250.toml`` with the locked ``signoff/jerez_bis_1250.limits.toml``

At the west edge the grade leaves 800 - 410 - 30 = 360 ps from pin to first flop, and at the east edge 410 ps.

Paths that set the period
-------------------------

Four kinds of path set the period, and each loses 109 ps against the 1.1 GHz part. ``scripts/path_kinds.tcl`` gives
the worst setup slack of each kind at SS, on a placed database (with ideal clocks, or with the clock offsets of the
clock gates and SRAM pins that release 1.2's routed tree has, from ``scripts/clock_offsets.tcl``) or on the clock
tree's database routed globally before repair.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Kind
     - At 0.800 ns with release 1.2's RTL
     - Change in the grade
   * - ``out0_ready`` and ``out1_ready``
     - the pin reaches the FIFO read, the port register's load and the word clock gates in one cycle; the gate is
       clocked about 140 ps ahead of the registers, about -94 ps
     - the pin reaches only the ``taken`` register; two port registers and a registered select (below)
   * - FFT
     - ring read into stage 1 (about -85 ps on the routed estimate), butterfly adders (a ripple of about 580 ps),
       twiddle multipliers
     - latency and ring timing unchanged; the twiddle multipliers' four partial sums are compressed to two before
       their adder; the rest closes by sizing and threshold swaps in repair
   * - Lanes and four-way sum
     - ``lane_sum.sum_re[18]`` at about -150 ps at global route before repair
     - one more edge: the carry-save pair of the sum at edge 7, the sum at edge 8, the port register at edge 9
   * - Crossbar
     - one cycle from the read registers to the lane operands, wire-bound, +297 ps at 0.909 ns on the first
       placement
     - unchanged, watched as a kind of its own

The trials are judged at placement by the G4 gate: ideal-clock setup +80 ps or better, or 0 or better with the known
clock offsets; then at global route before repair -40 ps or better for every kind, with no overflow, before detailed
routing. The power script runs on every trial beside its timing. The trials and their tables are in the run record of
the grade.

Fixed latency
-------------

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Edge
     - 1.1 GHz part
     - 1.25 GHz grade
   * - 0 to 6
     - as in the table above
     - the same
   * - 7
     - four-way sum
     - four-way sum in carry-save form: bits 30 to 11 of the pair and the carry out of the low 11 bits
   * - 8
     - round and saturate into the port register or the FIFO
     - the sum, bits 30 to 11
   * - 9
     -
     - saturate into a port register or the FIFO

The first bin takes 9 of the 11 cycles. The RTL's first-bin assertion runs in every bench run, and
``tests/first_bin_probe.sh`` measures the cycles from each idle bank read to the port in three runs.

Registered ready and credits
----------------------------

Each output stream has a 16-word FIFO behind two port registers, head and next, and a register ``taken`` that holds
``valid & ready`` of the last edge. The port shows head, or next in the cycle after a transfer, selected by ``taken``,
and at the following edge the registers drop the word that was taken: head takes next (or the pushed bin, if next is
empty) and next takes the FIFO's head or the pushed bin. The ready pin reaches only ``taken``'s input, so no clock gate
and no FIFO pointer depends on it, and valid/ready stays exact: a word is offered until the edge that takes it and
never after. A pushed bin reaches a port register at the same edge as before, so the first-bin timing is unchanged.
The output pins are driven through a two-to-one multiplexer of registers selected by a register, with 410 ps inside
the block.

The credits count the entries: 16 FIFO words and the two port registers, so each sub-band starts at 18. A credit
returns with ``taken``, at the edge where the registers drop the word, so a reserved place is never filled before it
is free. The credit loop is one cycle longer than on the 1.1 GHz part, and about 6 credits are in flight at full
rate, so 12 are spare.

Power that does not scale with load
-----------------------------------

The partial-load ratio of release 1.2 is 58.8% over the first 2 us of each loaded run's steady state, a window that
reads it low (route-17 reads 59.2% there and 61.5% over the same input blocks on the same cycles). The FFT, which is
about 35% of full load and runs at full rate with one sub-band, the ring, the clock above the unit gates, registers
clocked every cycle and leakage make the power that stays at partial load, so about 1.2 mW of it can be added at
1.25 GHz before the ratio passes 60% by the earlier window. Dynamic power rises
with the clock by 13.6%. The aim is energy per block within 5% of release 1.2's (cell power at full load and TT at
most 40.5 mW against 34.0 mW) with idle and partial load within 15% and 60% of full load. The grade's changes add
no switching to the FFT (the twiddle compression replaces a sum of four by a sum of two), and their registers (the
sum's carry-save pair, the second port register) are gated by the bins that pass. ``scripts/power.tcl`` runs with
the grade's constraints and a bench period of 0.8 ns (``SDC_FILE``, ``POWER_PERIOD_NS``) and gives the power by unit
and by clock network at the three loads.

Sources, targets and names
--------------------------

The grade's own files are in ``grade/``, and the 1.1 GHz part's stages read none of them:

- ``grade/grade.patch``, applied without fuzz to ECO 1's patched copy, changes ``jerez_output.v``,
  ``jerez_lane_sum.v``, ``jerez_scheduler.v`` and ``jerez_fft_twiddle.v``.
- ``grade/func.sdc`` and ``grade/shift.sdc``, the 1.1 GHz part's constraints with 800 for 909 in the period and the
  crossing and reset bounds.
- ``grade/synth.tcl``, release 1.2's synthesis script with the 800 ps mapping target, reading the grade's copy.
- ``grade/grade_design.py`` writes the grade's design description from ECO 1's description of the copy, with clk
  at 0.800 ns.
- ``grade/grade.mk``: ``make grade-source`` (the copy in ``build/jerez_bis_1250/src`` and its description),
  ``make grade-synth``, and ``make grade-place``, ``grade-grt``, ``grade-route``, ``grade-final`` and ``grade-gds``,
  which run the 1.1 GHz part's stages on ``build/jerez_bis_1250`` with the grade's constraints on eight threads.

The grade keeps the level ``jerez_bis``, its port names, the spare islands and the unit instance names, so the
scripts of the project run on it with ``BUILD_DIR``, ``SDC_FILE`` and the design description named.

Verification
============

The reference model computes the transform, the windows and the output words of a block, and writes the vector cases
in ``tests/cases`` (fullscale, random and extremes). Each case has the input samples, one descriptor per block, the 64
coefficient words and the expected words of both streams. The testbench carries its own model of the same arithmetic,
checks it against one of these cases at the start of each run, and compares all output bins with it.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Checks
   * - ``workload``
     - sustained full load on both sub-bands, prints ``FIGURE block_cycles``
   * - ``partial``
     - a full-load block, then sub-band 1 disabled, prints ``FIGURE block_cycles``
   * - ``idle``
     - no output without input, ``in_ready`` low with both sub-bands disabled, both sub-bands disabled at the edge
       before, at and after a block's FFT start (by UPDATE and by ``presetn`` alone), each block leaving once with
       the old or the new configuration
   * - ``backpressure``
     - random ready on both streams, each bin taken once and in order
   * - ``core_reset``
     - ``rst_n`` alone in traffic and in an input gap, resumes bit-exact with the selected bank
   * - ``apb_reset``
     - ``presetn`` alone in traffic, no false commit, registers back to defaults, and 16 pulses just after an
       UPDATE with SWAP, each followed by SELECT equal to ACTIVE and a swap checked against its bank
   * - ``retune``
     - coefficient load and swap with new offsets in one update, commit refused while the swap is pending
   * - ``extremes``
     - offsets 0 and 127, overlapping windows, empty and single-bin ranges, and in the ECO 1 copy the four edges of
       the symmetric output range on both sub-bands, I and Q, with back-pressure
   * - ``fullscale``
     - the model's vector cases through the design
   * - ``random``
     - random configurations, data and ready patterns, two seeds
   * - ``flow``
     - ring timing after a late block, six blocks taken with both outputs held, a waiting buffer keeps its
       configuration across an update

The link unit testbench (``tb/unit/link_tb.sv``, run by ``tests/link_test.sh``) wires the APB unit, the link's core
side and the coefficient store with ``apb_alive`` reaching the core 300 ps late, and pulses ``presetn`` alone after
odd numbers of commits and swaps. The shadow words, the banks and STATUS must not change.

Three mutants of the RTL survive the bench and change nothing at the ports. A read-data change of the coefficient
RAM model during a write is never loaded, because a read and a write never meet on one bank. The other two touch
clock enables only: the lane 2 control gate without its clear term, and the scheduler's busy term with an inverted
fetch bit. They are listed here because no test at the ports can catch them.

RTL freeze
==========

The RTL is frozen at the state that the first full layout pass was built from (the RTL of commit f1741af, with the
macro models and wrappers as they stand). A later change to ``rtl/`` needs a reason from a report, a review finding or
a failing test, and gets the same review as the plan.
