nr_demosaic ports and registers
===============================

``nr_demosaic`` has a pixel input and an RGB output on the core clock
``clk``, an AHB-Lite slave on the fabric clock ``hclk``, and the scan ports.
Neither pixel port has a ready signal, so the block never stalls its source
and its receiver must take every output pixel. Software programs the block
through staging registers, which take effect at a start of frame. The
arithmetic and the internal timing are in "nr_demosaic specification".

Ports
-----

Every output comes straight from a flip-flop, or from a multiplexer of flops
selected by a registered address (``hrdata``). Input and output delays are
measured from the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1
   :widths: 17 6 6 8 43 20

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
     - Timing budget
   * - ``clk``
     - in
     - 1
     -
     - core clock, enters at the southwest corner
     - 12.82 ns period
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, asserted asynchronously and released through
       a synchronizer on ``clk``, held low at least 10 ``clk`` cycles while
       ``hclk`` runs
     - wire at most 10 ns, no hold check
   * - ``pix_in_valid``
     - in
     - 1
     - ``clk``
     - pixel valid
     - input delay 5.1 ns
   * - ``pix_in_sof``
     - in
     - 1
     - ``clk``
     - first pixel of a frame, qualified by valid
     - input delay 5.1 ns
   * - ``pix_in_eol``
     - in
     - 1
     - ``clk``
     - last pixel of a line, qualified by valid
     - input delay 5.1 ns
   * - ``pix_in_data``
     - in
     - 10
     - ``clk``
     - raw Bayer pixel
     - input delay 5.1 ns
   * - ``rgb_out_valid``
     - out
     - 1
     - ``clk``
     - output pixel valid
     - output delay 5.8 ns, 40 fF
   * - ``rgb_out_sof``
     - out
     - 1
     - ``clk``
     - first output pixel of a frame (row 0, column 0)
     - output delay 5.8 ns, 40 fF
   * - ``rgb_out_eol``
     - out
     - 1
     - ``clk``
     - last pixel of each output row
     - output delay 5.8 ns, 40 fF
   * - ``rgb_out_data``
     - out
     - 30
     - ``clk``
     - red in bits 29:20, green in 19:10, blue in 9:0
     - output delay 5.8 ns, 40 fF
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, asynchronous to ``clk``
     - 20 ns period
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - fabric reset, active low, asserted asynchronously, released
       synchronously to ``hclk``, held at least two ``hclk`` cycles
     - input delay 10 ns, recovery and removal against ``hclk``
   * - ``hsel``
     - in
     - 1
     - ``hclk``
     - slave select
     - input delay 10 ns
   * - ``haddr``
     - in
     - 12
     - ``hclk``
     - byte address
     - input delay 10 ns
   * - ``htrans``
     - in
     - 2
     - ``hclk``
     - transfer type
     - input delay 10 ns
   * - ``hwrite``
     - in
     - 1
     - ``hclk``
     - write when high
     - input delay 10 ns
   * - ``hsize``
     - in
     - 3
     - ``hclk``
     - transfer size, only 3'b010 (word) is accepted
     - input delay 10 ns
   * - ``hwdata``
     - in
     - 32
     - ``hclk``
     - write data, in the data phase
     - input delay 10 ns
   * - ``hready``
     - in
     - 1
     - ``hclk``
     - previous transfer on the bus has completed
     - input delay 10 ns
   * - ``hreadyout``
     - out
     - 1
     - ``hclk``
     - this slave's transfer completes
     - output delay 10 ns
   * - ``hresp``
     - out
     - 1
     - ``hclk``
     - 0 OKAY, 1 ERROR
     - output delay 10 ns
   * - ``hrdata``
     - out
     - 32
     - ``hclk``
     - read data, in the data phase, 0 outside a read
     - output delay 10 ns
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also the test enable of every clock gate
     - shift mode only
   * - ``test_mode``
     - in
     - 1
     -
     - reset synchronizers pass the reset pins straight through
     - static
   * - ``scan_in``
     - in
     - 8
     -
     - scan chain inputs. Chains 0 to 6 shift on ``clk``, chain 7 on
       ``hclk``
     - shift mode, input delay 20 ns
   * - ``scan_out``
     - out
     - 8
     -
     - scan chain outputs, tied low in the RTL and connected at layout
     - shift mode, output delay 20 ns

The module has the parameter ``CANDIDATES`` (4 to 8). The top sets it, and
nothing overrides it.

Pixel input
-----------

A pixel is accepted when ``pix_in_valid`` is high at a rising edge of ``clk``
while the core is out of reset. ``pix_in_sof``, ``pix_in_eol`` and
``pix_in_data`` are ignored when ``pix_in_valid`` is low.

- A frame starts with the pixel that carries ``pix_in_sof``. The flag is
  taken on every accepted pixel, even one that would otherwise be dropped.
- A line ends with the pixel that carries ``pix_in_eol``. A line of WIDTH
  pixels ends with its EOL on pixel WIDTH - 1.
- ``pix_in_valid`` may be low for any number of cycles inside a line.
- Between an EOL and the next line's first pixel the port must be idle for
  at least H_MIN cycles, and between the last line's EOL and the next start
  of frame for at least V_MIN cycles. Both figures are defined in "nr_demosaic
  specification", section Timing figures.
- Pixels before the first start of frame after a core reset are dropped and
  raise no error.

Any other sequence is an error, which the block records and recovers from
(see `STATUS and errors`_).

RGB output
----------

``rgb_out_valid`` is high for exactly one cycle per output pixel, and the
pixels of a frame leave in raster order. ``rgb_out_sof`` and ``rgb_out_eol``
are valid only with ``rgb_out_valid``. ``rgb_out_eol`` marks the last column
of every output row, which after a short input line is the line's actual
length. A frame has the same WIDTH and HEIGHT as its input frame. Output
pixel (r, c) leaves a fixed LAT cycles after the corresponding input pixel,
so gaps in an input line appear in the output line. The exact relation is in
"nr_demosaic specification", section Output timing.

AHB-Lite slave
--------------

Transfers
~~~~~~~~~

The slave takes a transfer at an ``hclk`` edge at which ``hsel``, ``hready``
and ``htrans[1]`` are all high (NONSEQ or SEQ). This is the address phase,
and the data phase is the next cycle. IDLE and BUSY transfers, and cycles
with ``hsel`` or ``hready`` low, are ignored and get an OKAY response. A SEQ
transfer is handled like a NONSEQ one, so bursts work as sequences of single
words.

An OKAY response takes one cycle, with ``hreadyout`` high and ``hresp`` low.
An ERROR response takes two cycles: ``hresp`` high with ``hreadyout`` low,
then ``hresp`` high with ``hreadyout`` high. No address phase is taken in the
first ERROR cycle, because ``hready`` is low then. When idle, ``hreadyout``
is high and ``hresp`` low. The slave never inserts wait states on an OKAY
response.

ERROR causes
~~~~~~~~~~~~

Every cause is decided at the address phase. An ERROR write changes nothing,
and an ERROR read returns 0.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Cause
     - Applies to
   * - ``hsize`` other than 3'b010
     - every transfer
   * - ``haddr[1:0]`` not 0
     - every transfer
   * - unmapped offset (anything outside the register map below)
     - every transfer
   * - write while busy
     - writes to CTRL, SIZE, UPDATE, NOISE and EXP

The slave is busy when pending is 1 or when an UPDATE write with bit 0 set is
in its data phase. The second case is the edge that is about to raise the
request, so a write can never land in staging after the request has risen. Reads of mapped
registers and writes to STATUS are always answered with OKAY.

Register map
~~~~~~~~~~~~

All registers are 32 bits wide. Bits that are not listed read 0 and ignore
writes. CTRL, SIZE, NOISE and EXP are staging registers. Reads return the
staging value, not the active one. A write followed by a read of the same
register in the next transfer returns the new value.

.. list-table::
   :header-rows: 1
   :widths: 14 12 10 9 14 41

   * - Offset
     - Name
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0x000
     - CTRL
     - 1:0
     - RW
     - 0
     - CFA: colour of the first pixel of a frame. 0 RGGB, 1 GRBG, 2 GBRG,
       3 BGGR
   * -
     -
     - 2
     - RW
     - 1
     - NR_EN: 1 enables noise reduction, 0 passes raw pixels to the demosaic
   * - 0x004
     - SIZE
     - 10:0
     - RW
     - 1280
     - WIDTH in pixels. A value below 8 is stored as 8, and above 1536 as
       1536
   * -
     -
     - 26:16
     - RW
     - 960
     - HEIGHT in lines. A value below 8 is stored as 8
   * - 0x008
     - UPDATE
     - 0
     - W / R
     - 0
     - Write 1 to request a copy of the staging registers into the active
       ones at the next start of frame. Writing 0 does nothing. Reads return
       pending
   * - 0x00C
     - STATUS
     - 0
     - RO
     - 0
     - PENDING: an update is requested or its handshake has not finished
   * -
     -
     - 1
     - RO
     - 1
     - CORE_RESET: the core is in reset (synchronized)
   * -
     -
     - 2
     - RO
     - 0
     - FRAME_ACTIVE: a frame is in progress (synchronized). Its rise and
       fall are given in "nr_demosaic specification", section Frame timing
   * -
     -
     - 3
     - RO
     - 0
     - ERROR: 1 while any of the sticky bits 12:8 reads 1 (see `STATUS and
       errors`_). Version 1.3 and later. On version 1.2 and earlier the bit
       reads 0
   * -
     -
     - 8
     - W1C
     - 0
     - SHORT_LINE
   * -
     -
     - 9
     - W1C
     - 0
     - LONG_LINE
   * -
     -
     - 10
     - W1C
     - 0
     - SHORT_FRAME
   * -
     -
     - 11
     - W1C
     - 0
     - LONG_FRAME
   * -
     -
     - 12
     - W1C
     - 0
     - SOF_FLUSH
   * - 0x100 + 4i, i = 0..3
     - NOISE0 to NOISE3
     - 8j+7:8j, j = 0..3
     - RW
     - 0x40404040
     - noise table entry 4i + j, selected by the top four bits of the centre
       pixel
   * - 0x200 + 4i, i = 0..15
     - EXP0 to EXP15
     - 8j+7:8j, j = 0..3
     - RW
     - see below
     - exponential table entry 4i + j, the weight for a scaled distance of
       4i + j

The EXP reset words hold the default table of "nr_demosaic specification",
section Distances and weights:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Register
     - Reset
   * - EXP0
     - 0x98B4D6FF
   * - EXP1
     - 0x4C5A6B80
   * - EXP2
     - 0x262D3640
   * - EXP3
     - 0x13171B20
   * - EXP4
     - 0x090B0D10
   * - EXP5
     - 0x05060708
   * - EXP6
     - 0x02030304
   * - EXP7
     - 0x01010202
   * - EXP8
     - 0x01010101
   * - EXP9 to EXP15
     - 0x00000000

All other offsets from 0x000 to 0xFFC are unmapped. The reset value of STATUS
reads 0x00000002 during and just after a fabric reset, and CORE_RESET then
follows the core.

CORE_RESET and FRAME_ACTIVE reach STATUS at the second ``hclk`` edge after
they change in the core, and an error sets its sticky bit at the fourth
``hclk`` edge after ``clk`` edge k + 1, where k is the edge that takes its
pixel into the input register. A synchronizer that resolves late adds one
``hclk`` edge to either figure.

Settings update
~~~~~~~~~~~~~~~

The staging registers take effect only through UPDATE. After you write 1 to
UPDATE, pending reads 1 until the core has copied all staging registers at an
accepted start of frame and the handshake has returned to idle. The copy
happens in one ``clk`` cycle, in the cycle in which the start-of-frame pixel
is in the input register, so that frame and every later one use the new
settings. While pending is 1, writes to CTRL, SIZE, UPDATE, NOISE and EXP get
ERROR. Poll UPDATE or STATUS until pending reads 0 before the next change.

The handshake needs two synchronizer delays in each direction. Pending reads 0
at most five ``hclk`` cycles plus three ``clk`` cycles (139 ns) after the
copy. If no start of frame arrives, pending stays 1 and the staging registers
cannot be written.

STATUS and errors
~~~~~~~~~~~~~~~~~

A sticky error bit is set when the core reports the event and stays set until
you write 1 to it. The core holds each event's toggle for four ``clk`` cycles,
and further events of the same kind inside that time are merged into it. A
merged event sets nothing of its own, so a clear that comes after the first
event has set the bit also clears the merged ones.

.. list-table::
   :header-rows: 1
   :widths: 8 17 75

   * - Bit
     - Error
     - Set when
   * - 8
     - SHORT_LINE
     - an EOL arrives with fewer than WIDTH pixels in the line, or a pixel
       with EOL is dropped for arriving inside H_MIN
   * - 9
     - LONG_LINE
     - a pixel arrives after the line already has WIDTH pixels. It is raised
       once per line, by its first extra pixel
   * - 10
     - SHORT_FRAME
     - a start of frame arrives while the frame is active and before its
       HEIGHT lines have ended
   * - 11
     - LONG_FRAME
     - a pixel arrives after HEIGHT lines and before the next start of
       frame. Extra pixels of the last line raise LONG_LINE only. A pixel
       inside H_MIN after the last line raises LONG_FRAME only, even with EOL
   * - 12
     - SOF_FLUSH
     - a start of frame arrives after HEIGHT lines while the frame is still
       active

The recovery from each error is described in "nr_demosaic specification",
section Errors and recovery.

ERROR (bit 3, version 1.3 and later) is the OR of the sticky bits as they
stand at the read, and has no state of its own. A read returns the sticky bits
and ERROR from the same edge, and bit 3 always equals the OR of bits 12:8 in
the same word. ERROR follows every set and clear without delay:

- The read in the transfer right after a write that clears the last set
  sticky bit returns ERROR at 0.
- After clearing one of two set bits, ERROR still reads 1.
- A read whose data phase follows the ``hclk`` edge at which an event sets a
  sticky bit returns ERROR at 1.

Writes to bit 3 are ignored, alone or together with other bits. ERROR is
cleared only by clearing the sticky bits. A fabric reset clears the sticky
bits, and ERROR reads 0 from the first transfer after ``hresetn`` is released.
A core reset alone keeps the sticky bits, and ERROR keeps its value through
the reset and in the first transfer after it.

No register holds a version number. Versions 1.2 and 1.3 differ only in
STATUS bit 3 while a sticky error bit is set, which reads 1 on version 1.3
and 0 on version 1.2. To tell the two apart, you read STATUS while one of
bits 12:8 reads 1. While no sticky bit is set, both versions return the same
word. A write cannot set a sticky bit, and the error must come from the pixel
input (for example a frame whose lines are shorter than WIDTH).

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Event
     - What you see at the ports
   * - ``rst_n`` asserted
     - ``rgb_out_valid``, ``rgb_out_sof`` and ``rgb_out_eol`` go low at
       once. Pixels are ignored. The AHB slave keeps working and STATUS shows
       CORE_RESET. The reset itself changes none of the active settings,
       pending and the sticky bits. Staging writes and UPDATE are answered
       as usual, pending follows the handshake, and an error taken before
       the fall can still set its sticky bit and ERROR during the reset. An
       error whose pixel is taken at the last ``clk`` edge before ``rst_n``
       falls may go unrecorded, and so may one taken at the edge before it
       when ``rst_n`` falls less than 3.5 ns (the clock insertion limit)
       after the last edge. Every earlier one is kept. A pending update is
       taken whole or not at all. A start of frame taken at a ``clk`` edge
       more than 3.5 ns before ``rst_n`` falls still takes it, and the copy
       is then whole, with its acknowledge. One taken later, or on the port
       as ``rst_n`` falls, may take it in the same way, and one during the
       reset takes nothing.
   * - ``rst_n`` released
     - The synchronizer releases the core at the second ``clk`` edge after
       ``rst_n`` rises. A pixel on the port in the cycle after that edge is
       accepted, and the core waits for a start of frame. That frame runs on
       the active settings, or takes a pending update, even in that first
       cycle. CORE_RESET still
       reads 1 for two more ``clk`` cycles plus the ``hclk`` synchronizer,
       because the core stretches its reset indication.
   * - ``hresetn`` asserted
     - ``hreadyout`` is high and ``hresp`` low at once, the transfer in
       progress is abandoned, the request and the sticky bits are cleared.
       The core keeps running on its active settings.
   * - ``hresetn`` released
     - The staging registers load their reset values at the first ``hclk``
       edge. A transfer whose address phase is at that edge is taken
       normally. A read returns the reset value, and a write lands.
   * - Both resets low at the same time
     - The active settings, the acknowledge and the error toggles return to
       their reset values, and the staging registers load theirs at the
       first ``hclk`` edge after the ``hresetn`` release. Both resets must
       overlap at power-up. For this purpose ``hresetn`` counts as low until
       the first ``hclk`` edge after its release, and "nr_demosaic
       integration notes", section Resets, gives the spacing that keeps
       edges of the two resets apart.
   * - ``test_mode`` high
     - ``rst_n`` acts directly on every core flop, the error toggles
       included, without synchronizer delay, and ``hresetn`` reaches only
       the fabric side.

Requests that meet
------------------

Where two requests can meet on one register or resource, the outcome is
fixed as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - STATUS write clears a sticky bit in the cycle in which a new event of
       that bit arrives
     - The event wins and the bit stays set. Other bits of the same write are
       cleared. ERROR stays 1.
   * - STATUS read in the cycle in which a new error and a clear meet (the
       read's address phase is in the clearing write's data phase, and the
       event is taken at the edge that ends it)
     - The read returns the state after that edge: the new error's bit reads
       1, bits that the write cleared and no event set read 0, and ERROR
       reads 1. This holds whether the clear is for the new error's bit or
       for another one, and no transfer reads ERROR at 0 between the clear
       and the event. A clear that acts one cycle ahead of the event is read
       as 0, and the event shows in the next transfer.
   * - Staging or UPDATE write during or right after a core reset
     - Answered as at any other time: OKAY when pending is 0. A core reset
       raises no request.
   * - Staging or UPDATE write in the transfer right after an UPDATE write
       that set the request
     - ERROR, because the earlier UPDATE is still in its data phase.
   * - Staging write against a start of frame
     - The order is free. A staging write is only accepted while pending is
       0, when the core side is idle and cannot copy. The value is used at the
       first start of frame after the next UPDATE.
   * - Read of a staging register during a copy
     - The order is free. Reads return the staging value, which the copy
       does not change.
   * - Start of frame while a request is still crossing to ``clk``
     - The copy happens at the first start of frame at which the core sees
       the synchronized request. An earlier start of frame runs with the old
       settings.
   * - ``hresetn`` while pending, with a start of frame in the next few
       ``clk`` cycles
     - The request falls at once, but the core may still see it for two
       ``clk`` edges. A start of frame in that time copies the complete
       staged values, because the staging registers hold until the first
       ``hclk`` edge after release. A start of frame from the third ``clk``
       edge after ``hresetn`` falls (the fourth, if the request's first
       synchronizer stage resolves late) leaves the active settings
       unchanged.
       The active settings never take reset values or a mix.
   * - ``hresetn`` released while the core still holds its acknowledge
     - Pending can read 1 for a few cycles until the core sees the request
       low and drops the acknowledge. No copy results.
   * - ``rst_n`` during a copy or while the acknowledge is high
     - The handshake goes on undisturbed, since the core reset does not
       reset the acknowledge or the active settings. A copy that was taken
       stays, and a request that was not yet taken is taken at the first
       start of frame after release.
   * - Start of frame that ends a frame early (SHORT_FRAME or SOF_FLUSH)
       while an update is pending
     - The old frame is abandoned and the update is taken, so the new frame
       runs on the new settings.
   * - Pixel input while the core is in reset
     - Ignored. Nothing is recorded.
   * - Start of frame inside the H_MIN idle cycles after an EOL
     - Taken. The flush of the previous line is abandoned (SHORT_FRAME or
       SOF_FLUSH if the frame was active).
   * - Pixel with both SOF and EOL
     - A frame starts with a line of one pixel, which sets SHORT_LINE.
   * - Error event shortly before or after a core reset
     - Recorded, except close to the fall of ``rst_n`` (see `Resets`_). A
       core reset alone leaves the error toggles as they are, so the reset
       itself sets no sticky bit.
   * - Error event near a fabric reset
     - Error events while ``hresetn`` is low are not recorded, those in the
       first ``hclk`` cycle after its release may not be, and every later one
       is, unless it comes within four ``clk`` cycles of an unrecorded event
       of the same kind and is merged with it. Errors from before the reset
       are not raised again.
   * - First transfer after ``hresetn`` release
     - Accepted normally (see `Resets`_). CORE_RESET reads 1 and
       FRAME_ACTIVE reads 0 for the first two ``hclk`` cycles, then both
       follow the core. No sticky bit is set by the reset itself.
   * - First pixel after the core reset ends
     - Accepted if it is a start of frame on the port in the cycle after
       the synchronizer releases (see `Resets`_). Earlier pixels are
       ignored, and later ones are dropped until a start of frame.
   * - Sticky errors across a core reset alone
     - Kept. Only a fabric reset or a write of one clears them.
