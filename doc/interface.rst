===================
Jerez-BIS interface
===================

Jerez-BIS takes a stream of 12-bit complex samples on its west edge, in blocks of 128, and returns 64 output bins per
block on each of two 32-bit streams on its east edge. An APB slave on its own clock sets the windows and loads the
coefficients. This document gives what is seen at each port and register, and the outcome wherever two requests meet.
The arithmetic behind the output words is in the design plan (Jerez-BIS design plan, sections FFT, Windows and images,
and Groups, crossbar and lanes).

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 10 54

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.1 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 200 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``in_data``
     - in
     - 24
     - ``clk``
     - sample, I in bits 23:12 and Q in bits 11:0, two's complement
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     - ``in_data`` holds a sample
   * - ``in_ready``
     - out
     - 1
     - ``clk``
     - the engine takes a sample at this edge
   * - ``out0_data``, ``out1_data``
     - out
     - 32
     - ``clk``
     - output bin of sub-band 0 or 1, {Q[15:0], I[15:0]}
   * - ``out0_valid``, ``out1_valid``
     - out
     - 1
     - ``clk``
     - the data port holds a bin
   * - ``out0_ready``, ``out1_ready``
     - in
     - 1
     - ``clk``
     - the DAC-side block takes the bin at this edge
   * - ``apb_sel``, ``apb_enable``, ``apb_write``
     - in
     - 1
     - ``pclk``
     - APB select, access phase and direction
   * - ``apb_addr``
     - in
     - 12
     - ``pclk``
     - byte address, bits 1:0 ignored
   * - ``apb_wdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``apb_rdata``
     - out
     - 32
     - ``pclk``
     - read data, valid in the cycle ``apb_ready`` is high
   * - ``apb_ready``
     - out
     - 1
     - ``pclk``
     - the access completes at this edge
   * - ``apb_slverr``
     - out
     - 1
     - ``pclk``
     - the completing access failed and had no effect
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift, opens all clock gates, 0 in func mode
   * - ``test_mode``
     - in
     - 1
     -
     - holds both resets released during scan, 0 in func mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     -
     - scan chains, stitched in the layout (``scan_out`` is 0 in the RTL)

Each output is driven by a flop next to its pin. Each input is captured in a flop before any logic, except
``out0_ready`` and ``out1_ready``, which drive the port register load and the FIFO read directly, as valid/ready needs.

Input stream
============

A sample is taken at each rising edge of ``clk`` where ``in_valid`` and ``in_ready`` are both high. ``in_ready`` is a
flop and does not depend on ``in_valid`` in the same cycle. ``in_valid`` may fall at any time, and gaps of any length
are allowed inside a block. ``in_data`` is ignored while ``in_valid`` is low.

The engine counts the samples it takes. Samples 0 to 127 after a core reset form the first block, the next 128 the
second, and so on. There is no block marker, so the distributor must start at a block boundary after ``rst_n``.

``in_ready`` is high only while all of these hold:

* the core is out of reset,
* at least one sub-band is enabled in the core configuration,
* the ring half that the next sample goes to is free.

``in_ready`` falls at the edge after the core configuration disables both sub-bands. After a core reset the core
configuration has both sub-bands disabled until the link to the APB side opens.

The ring holds two blocks. A half becomes free when the FFT begins its second pass over the block in it. When the
outputs are not stalled and the input has no gaps, the engine takes one block every 128 cycles without dropping
``in_ready``.

The FFT start sets the ring timing, and the cycle counts below are those of the design. Edge T is the ``clk`` edge at
which the last sample of a block is taken.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Case
     - FFT start or sample taken
   * - FFT idle
     - the block starts at edge T + 2
   * - next block, last sample taken by 126 cycles after the previous start
     - it starts 128 cycles after the previous start
   * - next block, last sample taken later
     - it starts once the FFT has drained, 210 cycles after the previous start, or at T + 2 if that is later
   * - first sample of the block after next
     - taken no earlier than 66 cycles after the FFT start of the block whose half it reuses

A gap of a single cycle in the second block of a stream therefore costs a ring wait later. If the FFT is idle when the
last sample of block k is taken at edge T, and block k+1 arrives with a gap of a few cycles, the FFT starts block k+1
at T + 212 and the first sample of block k+3 is taken at edge T + 278 at the earliest, however early it is offered.
After that the FFT runs behind the input and the blocks start 128 cycles apart.

With both ready inputs held low from an empty engine, the engine takes exactly six blocks, four into the spectrum store
and two into the ring, and then keeps ``in_ready`` low until a buffer is released.

Output streams
==============

Each stream follows the usual valid/ready rule. Once ``outs_valid`` is high, the bin on ``outs_data`` stays unchanged
until the edge at which ``outs_ready`` is high, and that edge takes it. The ready input may change in any cycle, and a
bin is not offered twice or dropped. ``outs_data`` carries no meaning while ``outs_valid`` is low.

For each block with sub-band s enabled, stream s carries the 64 window bins in this order:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Words
     - Window bins v
   * - 0, 1
     - 0, 32
   * - 2g, 2g + 1 (g = 1 to 31)
     - g, 64 - g
   * - 62, 63
     - 31, 33

For example, the first six words of a block are bins 0, 32, 1, 63, 2 and 62. A bin with v outside FIRST_s to LAST_s is
sent as 0x00000000. A block with sub-band s disabled sends nothing on stream s. Blocks leave in the order they arrived.

Each stream can hold 17 bins (the port register and a 16-entry FIFO). The engine issues a group only when each enabled
stream has room for it, so a stream held back also stops the other one once the groups already issued have drained. The
timing between the two streams is otherwise free. With both ready inputs high and the input at full rate, each enabled
stream carries 64 bins every 128 cycles, in bursts of two bins every four cycles.

APB
===

The slave follows the APB protocol with wait states and error response. An access has a setup phase (``apb_sel`` high,
``apb_enable`` low) and one or more access cycles (``apb_sel`` and ``apb_enable`` high) that end at the edge where
``apb_ready`` is high. ``apb_ready`` is a flop. It is high only in the last cycle of an access, and ``apb_slverr`` is
valid in that cycle. A plain register access completes in its first access cycle, with no wait state. UPDATE and
COMMIT wait for the core. An access can still complete at the first two ``pclk`` edges after ``presetn`` falls, with
its effect made before the reset, and from the third edge ``apb_ready`` stays low until the reset has ended.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 38 30

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - 0x000
     - CTRL
     - RW
     - [0] EN0, [1] EN1
     - 0
   * - 0x004
     - OFFSET
     - RW
     - [6:0] OFFSET0, [14:8] OFFSET1
     - 0
   * - 0x008
     - RANGE0
     - RW
     - [5:0] FIRST0, [13:8] LAST0
     - FIRST0 0, LAST0 63
   * - 0x00C
     - RANGE1
     - RW
     - [5:0] FIRST1, [13:8] LAST1
     - FIRST1 0, LAST1 63
   * - 0x010
     - UPDATE
     - W
     - any write publishes CTRL, OFFSET, RANGE0 and RANGE1, and [1] SWAP also requests a bank swap
     -
   * - 0x014
     - STATUS
     - R
     - [0] ACTIVE, [1] SWAP_PENDING, [2] CORE_READY, [3] SELECT
     - SELECT 0 (C0), ACTIVE 0, SWAP_PENDING 0, CORE_READY 0 until the link opens
   * - 0x018
     - COEF_ADDR
     - RW
     - [5:0] coefficient word address
     - 0
   * - 0x01C
     - COMMIT
     - W
     - any write copies the staging word into the shadow bank at COEF_ADDR
     -
   * - 0x020 to 0x034
     - STAGE0 to STAGE5
     - RW
     - STAGEi holds staging bits 32i + 31 to 32i
     - not reset
   * - 0x038, 0x03C
     - STAGE6, STAGE7
     - R
     - read 0, because bits 255:192 of a coefficient word are always written as 0
     - 0

Bits outside the fields read 0 and are ignored on write. Other addresses read 0 and ignore writes, without error. Reads
of UPDATE and COMMIT return 0 and have no effect, and writes to STATUS are ignored. A write to CTRL, OFFSET or RANGE
changes nothing in the core until the next UPDATE.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - STATUS bit
     - Meaning
   * - ACTIVE
     - the coefficient bank the group reader uses, 0 for C0 and 1 for C1. After ``rst_n``, ACTIVE and SWAP_PENDING
       read 0 until the link opens.
   * - SWAP_PENDING
     - a requested swap has not yet taken effect
   * - CORE_READY
     - the core is out of reset and the link to it is open
   * - SELECT
     - the bank selected by the last successful swap, kept on the APB side

ACTIVE, SWAP_PENDING and CORE_READY pass through two-flop synchronizers, so they lag the core by up to three ``pclk``
cycles. SELECT follows the core's requested bank from an APB reset until the link is open again, and toggles on each
successful UPDATE with SWAP.

Coefficient words
-----------------

A coefficient word is loaded by writing STAGE0 to STAGE5 and COEF_ADDR in any order, then COMMIT. Word 32s + g holds the
taps of group g of sub-band s, with tap t of bin (s, u) in bits 24t + 23 to 24t and tap t of bin (s, u') in bits
24(4 + t) + 23 to 24(4 + t). Each tap has I in its bits 23:12 and Q in bits 11:0, in Q1.11. The staging registers and
COEF_ADDR keep their values after a commit, and COEF_ADDR does not increment.

UPDATE and COMMIT
-----------------

UPDATE and COMMIT are carried to the core, and ``apb_ready`` stays low until the core answers. An UPDATE or COMMIT that
the core answers completes after six access cycles at the rated clocks, because the request and the acknowledge each
cross a three-flop synchronizer. They end with ``apb_slverr`` high and no effect in these cases:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Access
     - Refused when
   * - UPDATE without SWAP
     - CORE_READY is 0 (at once, no wait)
   * - UPDATE with SWAP
     - CORE_READY is 0 (at once), or a swap is pending in the core
   * - COMMIT
     - CORE_READY is 0 (at once), or a swap is pending in the core

The pending check is made in the core, not on the synchronized SWAP_PENDING bit, so a swap that took effect a moment ago
is not refused because of a stale status bit. A successful UPDATE has been applied in the core when ``apb_ready`` rises,
and all blocks whose FFT starts later use it. A successful COMMIT has written the shadow bank when ``apb_ready`` rises.

Configuration and swap
======================

A block samples the configuration (enables, offsets, ranges) and the requested coefficient bank once, on the edge that
decides its FFT start, from the values in force before that edge, and keeps them to its last output bin. A configuration
or swap applied on that same edge belongs to the next block. One UPDATE changes all of them at the same core edge. Each
block therefore uses either the old or the new configuration and bank, never a mix, and once a block uses the new ones
all later blocks do too.

A swap changes the requested bank at once. The group reader switches the active bank when it begins the first block
that sampled the new bank. When no block is in flight, the active bank follows at once. SWAP_PENDING is high from the
swap until the active bank has changed. Only then does the old bank become the shadow that COMMIT writes.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests
     - Outcome
   * - COMMIT while a swap is pending
     - refused with ``apb_slverr``, the shadow bank is unchanged, and the commit can be repeated once SWAP_PENDING is 0
   * - COMMIT while blocks are read
     - the commit writes only the shadow bank, which no block in flight or queued uses, so outputs are unaffected
   * - UPDATE, with or without SWAP, in the same core cycle as an FFT start
     - that block keeps the old configuration and bank, and the next block takes the new ones
   * - UPDATE with SWAP while a swap is pending
     - refused with ``apb_slverr``, and neither the configuration nor SELECT changes
   * - UPDATE without SWAP while a swap is pending
     - accepted, and the blocks that start later use the new configuration with the requested bank
   * - Offset, enable or range change with blocks in flight
     - blocks already started finish with the configuration they sampled, including output on a sub-band that is now
       disabled
   * - Both sub-bands disabled with part of a block in the ring
     - ``in_ready`` falls and the samples stay, the block continues when a sub-band is enabled again, and it uses the
       configuration in force before its FFT start
   * - UPDATE or COMMIT while the core is in reset
     - refused at once with ``apb_slverr``
   * - Plain register access while the core is in reset
     - completes normally, as the registers live on the APB side
   * - Core reset while UPDATE or COMMIT waits
     - the access ends with ``apb_slverr`` if ``rst_n`` falls before its third access cycle, as the core answered it
       if ``rst_n`` falls after its third access cycle, and either way if ``rst_n`` falls in the third (at the rated
       clocks). When the reset ends it with ``apb_slverr``, whether the core applied it is not defined, and software
       repeats it.
   * - APB access while the APB side is in reset
     - held with ``apb_ready`` low, and completes once the reset has ended
   * - Ring read and write
     - not on one word in one cycle, by the ring schedule
   * - Spectrum bank read and write
     - always on different buffers, since a buffer is read only after its last bin is written
   * - Coefficient read and commit write
     - always on different banks, since a commit writes the shadow and a swap waits for the blocks in flight
   * - ``out0`` and ``out1`` offered in the same cycle
     - independent, the order between the streams is free

Resets
======

``rst_n`` and ``presetn`` are asserted asynchronously and released through three-flop synchronizers, so a pulse of any
length takes effect and the domain's registers stay in reset through the fourth edge of its clock after the pin rises.
The first APB access that completes without a wait state is therefore one captured at the fifth ``pclk`` edge.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Seen at
     - ``rst_n`` alone
     - ``presetn`` alone
   * - ``in_ready``
     - low within two ``clk`` cycles and during reset, high again once the link is open and the configuration loaded
     - unchanged until the link opens again, then low, because the defaults disable both sub-bands
   * - ``out0_valid``, ``out1_valid``
     - low within two ``clk`` cycles and during reset, and the bins in flight are lost
     - unchanged, the blocks in flight finish
   * - APB registers
     - unchanged, STATUS shows CORE_READY 0
     - back to their reset values, staging word kept
   * - ``apb_ready``
     - plain accesses complete, UPDATE and COMMIT end with ``apb_slverr``
     - low from the third ``pclk`` edge after the fall until the reset has ended
   * - Coefficient banks
     - contents kept, and the core resumes with the bank in SELECT
     - contents kept, SELECT follows the core, and no commit or swap results
   * - Core configuration
     - both sub-bands disabled until the link opens, then the published configuration
     - kept until the link opens again, then the defaults (both sub-bands disabled)

When ``rst_n`` and ``presetn`` overlap, SELECT is C0, and the core takes it when the link opens. A reset that falls
after the other has ended but before CORE_READY is 1 again can also return SELECT to C0.

A sample or bin taken in the two cycles before ``in_ready`` or ``outs_valid`` falls is lost with its block, which is why
the distributor and the DAC-side blocks share ``rst_n``. After ``rst_n`` the first sample taken starts a block. A sample
offered in the first cycle after the reset ends waits until ``in_ready`` rises, which needs the link to open and a
sub-band to be enabled. An APB access in the first cycle after either reset ends completes normally, but UPDATE and
COMMIT are refused until CORE_READY is 1.

Scan
====

In shift mode ``scan_en`` and ``test_mode`` are 1, all clock gates are open, and both resets are held released. The
eight chains each stay in one clock domain. ``scan_out`` is driven by the last flop of each chain after stitching, and
is 0 in the RTL.
