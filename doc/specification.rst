nr_demosaic specification
=========================

nr_demosaic is the raw noise-reduction and demosaic block of the camera ISP.
It takes a 10-bit Bayer stream from the defect-correction block on its west
side, removes noise on the mosaic with a patch-weighted filter, interpolates
the two missing colours at every pixel and sends 30-bit RGB to colour
correction on its east side. Noise reduction works on the CFA data ahead of
interpolation, which is the order of "Single-Sensor Imaging: Methods and
Applications for Digital Cameras" (R. Lukac, ed., CRC Press, 2009), chapter 3,
section 3.2.3. Red and blue are interpolated on colour differences against
green, the colour-difference model of chapter 1, section 1.5.3 of the same
book.

The block is one flat sky130_fd_sc_hd design with ten
sky130_sram_2kbyte_1rw1r_32x512_8 macros and two asynchronous clocks. The core
clock ``clk`` runs at 78 MHz (12.82 ns) and the fabric clock ``hclk`` at
50 MHz. The block takes and delivers one pixel per ``clk`` cycle, and neither
side can stall it. Software sets it up over a 32-bit AHB-Lite slave on
``hclk``. The ports, the registers and the bus protocol are given in
"nr_demosaic ports and registers".

Data flow
---------

::

    pix_in_* --> input register --> raw line buffer (L1..L6)
                        |                   |
                        +------> 7 x 7 raw window
                                            |
            patch distance --> patch weight --> normalization loop
                                                       |
                        +------ denoised stream <------+
                        |                   |
             dm line buffer (D1..D4) --> 5 x 5 window
                                            |
            direction vote --> interpolation --> rgb_out_*

The raw line buffer holds the six previous raw lines, so the 7 x 7 window
sees the input row and the six rows above it. Noise reduction takes the window
centre, three rows behind the input. Its denoised stream fills a second line
buffer of four lines and the 5 x 5 demosaic window, whose centre is two more
rows behind. Output row r is therefore produced while input row r + 5 arrives.
The last five rows of a frame come from five flush lines that the block makes
itself during vertical blanking.

Both line buffers pack three 10-bit pixels into one 32-bit word, so a line of
1,536 pixels fills the 512 words of a macro. Each macro is used on port 0
only, with one read and one write in every three cycles. The lines form a
shift chain: the packed input word is written to L1, and the word read from
Lk at an address is written to Lk+1 at that address in the same cycle as the
L1 write. The read of a word group is issued before the group's first pixel is
needed, and the macro returns its data after the falling edge, so the capture
register takes it at the next rising edge. The captured word is then unpacked
one pixel a cycle. A read and a write never meet on one macro in one cycle.

Only the two windows wait for pixels. They shift on an accepted pixel or on a
cycle of their own flush, and every later stage runs on every cycle with a
valid bit. The output therefore follows the input's timing after a fixed
latency, gaps included, and each line drains without waiting for the next
one.

Stream format and timing
------------------------

Input stream
~~~~~~~~~~~~

A pixel is accepted when ``pix_in_valid`` is high in a cycle in which the core
is out of reset. The block registers every ``pix_in_*`` signal at its boundary
first. Cycle counts below refer to the port, so a pixel on the port in cycle
p reaches the input register in cycle p + 1.

``pix_in_sof`` marks row 0, column 0 of a frame and is always taken. Whatever
was in progress is abandoned (see `Errors and recovery`_). ``pix_in_eol``
marks the last pixel of a line, and a pixel with both flags is a line of one
pixel. ``pix_in_valid`` may drop inside a line for any number of cycles.
Pixels that arrive before the first start of frame after a core reset are
dropped without an error.

The frame size comes from the active settings. WIDTH is 8 to 1,536 pixels and
HEIGHT is 8 to 2,047 lines. The block knows where a frame ends from HEIGHT, so
no end-of-frame flag exists.

Line timing
~~~~~~~~~~~

After the last pixel of a line (its EOL, or the internal end of a long line)
the raw window makes three flush shifts in the next three cycles, which load
the three mirrored columns beyond the right edge. The macro schedule needs the
same time. In the cycle after the last pixel the line buffer reads word 0 of
the previous lines, the capture register takes it one cycle later, and the
unpack register is loaded from it in the third cycle. The first pixel of the
next line may then be in the input register in the fourth cycle after the
last one. Between the EOL and the next line's first pixel the port must
therefore be idle for at least H_MIN = 3 cycles. For a long line the H_MIN
idle cycles count from its internal end, not from its dropped EOL.

The demosaic side needs no more. Its window makes two flush shifts after the
last denoised pixel of a line, and its line buffer follows the same
three-cycle schedule, while the next line's first denoised pixel comes at
least four cycles later.

A pixel that arrives inside the three idle cycles is dropped. A dropped pixel
ends no line, even with EOL. The line that follows is then short and sets
SHORT_LINE.

Frame timing
~~~~~~~~~~~~

After HEIGHT lines the block makes five flush lines. Each flush line has WIDTH
pixel slots, one per cycle, followed by its three flush columns, so it takes
WIDTH + 3 cycles. Flush line 1 starts H_MIN cycles after the last real line,
and each flush line follows the previous one at once. If the last line's EOL
is on the port in cycle p_e, pixel slot k of flush line f takes the place of a
port pixel in cycle

::

    p_e + 4 + (f - 1) * (WIDTH + 3) + k

The frame stays active (STATUS FRAME_ACTIVE) from its start of frame until
its last output pixel (row HEIGHT - 1, column WIDTH - 1) has been on
``rgb_out``. A start of frame that reaches the input register while the frame
is still active, after all HEIGHT lines were received, is an error
(SOF_FLUSH). The last output pixel is column WIDTH - 1 of flush line 5 plus
five shifts (see `Output timing`_), so it leaves the block

::

    5 * (WIDTH + 4) + LAT

cycles after the EOL of the last real line. The frame-active flag falls at
the end of that cycle, so a start of frame may be on the port in the same
cycle. The minimum vertical blanking, counted as idle port cycles between the
last line's EOL and the next start of frame, is therefore

::

    V_MIN = 5 * (WIDTH + 4) + LAT - 1

FRAME_ACTIVE rises at the end of the cycle in which the start-of-frame pixel
is in the input register, so between frames sent at exactly V_MIN it is low
for one ``clk`` cycle. In simulation, frames sent back to back at exactly
V_MIN raise no error, and a start of frame one cycle earlier sets SOF_FLUSH.

Output timing
~~~~~~~~~~~~~

The output has the same form as the input. ``rgb_out_sof`` marks row 0,
column 0, and ``rgb_out_eol`` marks the last pixel of every output row. Every
line makes L + 5 window shifts, where L is its length. Shifts 0 to L - 1 are
its pixels, and shifts L to L + 4 take place in the five cycles after its last
pixel (three raw flush columns, then two demosaic flush columns). Output pixel
(r, c) leaves the block exactly LAT cycles after the port cycle of shift c + 5
of input line r + 5. For c up to WIDTH - 6 this is the input pixel (r + 5,
c + 5). An output line is contiguous wherever its input line was, and a gap in
the input appears in the output LAT cycles later.

LAT is the sum of the pipeline steps, and the same figure was measured in
simulation over every test case:

.. list-table::
   :header-rows: 1
   :widths: 60 15

   * - Step
     - Cycles
   * - port to input register
     - 1
   * - input register to the noise-reduction input (the raw window shifts at
       the end of the input-register cycle)
     - 1
   * - patch distance
     - 2
   * - patch weight
     - 3
   * - normalization, including the two loop stages
     - 13
   * - denoised pixel to the demosaic window
     - 1
   * - direction vote and interpolation, the last register driving
       ``rgb_out_*``
     - 4
   * - LAT
     - 25

Timing figures
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Figure
     - Definition
     - Value
   * - H_MIN
     - idle port cycles between an EOL and the next line's first pixel
     - 3
   * - LAT
     - port cycle of input (r + 5, c + 5) to ``rgb_out`` cycle of output
       (r, c)
     - 25
   * - V_MIN
     - idle port cycles between the last line's EOL and the next start of
       frame
     - 5 x WIDTH + 44, which is 7,724 at WIDTH = 1,536 and 6,444 at
       WIDTH = 1,280

At WIDTH = 1,536 and H_MIN, a line takes 1,539 cycles. The sensor needs
1,280 x 960 pixels at 50 frames/s, which is 61.4 Mpix/s or 79% of the
block's rate. At 1,560 cycles a line (1,280 pixels and 280 idle) it leaves
62,400 cycles of vertical blanking per frame, about ten times V_MIN.

Noise reduction
---------------

The filter works on the raw window ``p[i][j]`` (i row, j column, both -3 to
3, centre ``p[0][0]``). Each candidate is a pixel of the centre's colour two
places away. Its weight falls with the distance between its 3 x 3 patch and
the centre's 3 x 3 patch, and the denoised value is the weighted mean of the
centre and the candidates. All arithmetic is integer and bit-exact with the
reference model.

Candidates
~~~~~~~~~~

The parameter ``CANDIDATES`` (4 to 8, default 8) sets how
many candidates are used, taken in this order:

.. list-table::
   :header-rows: 1
   :widths: 10 20 20 50

   * - k
     - Candidate
     - (dy, dx)
     - Used when
   * - 1
     - left
     - (0, -2)
     - always
   * - 2
     - right
     - (0, +2)
     - always
   * - 3
     - up
     - (-2, 0)
     - always
   * - 4
     - down
     - (+2, 0)
     - always
   * - 5
     - up-left
     - (-2, -2)
     - CANDIDATES >= 5
   * - 6
     - up-right
     - (-2, +2)
     - CANDIDATES >= 6
   * - 7
     - down-left
     - (+2, -2)
     - CANDIDATES >= 7
   * - 8
     - down-right
     - (+2, +2)
     - CANDIDATES = 8

The four candidates on the cross always come first, and the left candidate is
always present because the feedback uses it.

Distances and weights
~~~~~~~~~~~~~~~~~~~~~

For each candidate k at (dy, dx), the patch distance is taken on raw data:

::

    d_k   = sum over a, b in -1..1 of |p[a][b] - p[dy+a][dx+b]|   (14 bits)
    n     = NOISE[p[0][0] >> 6]                                     (8 bits)
    idx_k = min(63, (d_k * n) >> 8)
    w_k   = EXP[idx_k]                                              (8 bits)
    w_c   = EXP[0]

The noise table is indexed by the top four bits of the centre pixel, so you
can set the filter strength by brightness. An entry is a gain in units of
1/256, and the default entry 64 maps every four units of distance to one step
of the exponential table. The default EXP entry i is
``floor(255 * 2^(-i/4) + 0.5)``, so the weight halves every four steps:

::

    i  0..15   255 214 180 152 128 107  90  76  64  54  45  38  32  27  23  19
    i 16..31    16  13  11   9   8   7   6   5   4   3   3   2   2   2   1   1
    i 32..35     1   1   1   1
    i 36..63     0

Both tables are programmable. The default NOISE table holds 64 in every
entry.

Normalization
~~~~~~~~~~~~~

The sums exclude the left candidate's value, because that value is replaced
by the denoised result of the previous pixel of the same colour:

::

    W = w_c + sum_k w_k                                (12 bits, at most 2295)
    N = w_c * p[0][0] + sum over k != left of w_k * p[dy][dx]     (22 bits)

The division by W is a reciprocal on a normalized weight sum:

::

    e  = floor(log2(W))                                (0..11)
    Wn = W << (11 - e)                                 (2048..4095)
    Rn = floor((2^24 - 1) / Wn)                        (4096..8191, 13 bits)
    B  = (N * Rn) >> e
    A  = (w_left * Rn) >> e                            (at most 8191)

``B / 2^13`` and ``A / 2^13`` then approximate N / W and w_left / W.
Because ``Rn * Wn`` never exceeds ``2^24 - 1``, ``Rn * 2^-e`` is never above
``2^13 / W``, and over every W from 1 to 2,295 it is at most 2.4 x 10^-4
below it (the worst case is W = 1,985). When NR is off
(CTRL.NR_EN = 0), or when every weight is zero (W = 0), B = ``p[0][0] << 13``
and A = 0, so the pixel passes unchanged.

Feedback loop
~~~~~~~~~~~~~

The denoised pixel is

::

    r(x) = min(1023, (B + A * r_prev + 4096) >> 13)

which is N + w_left * r_prev divided by W and rounded. ``r_prev`` is the
result of the previous pixel of the same column parity in the same line. For
the first two pixels of a line (columns 0 and 1) it is the raw, mirrored
window value ``p[0][-2]``. The left candidate's patch distance still uses raw
data, and only its value is replaced.

Against exact division, the sum ``B + A * r_prev`` is never high and falls
short by less than 0.375 of a code: under 0.25 from the reciprocal, and the
rest from truncating B and A. After rounding, a result is therefore either
the exactly rounded value of ``(N + w_left * r_prev) / W`` (ties rounded up)
or one code below it, never above. The error script of the reference model
(``model/measure_error.py``) measures how often this happens:

.. list-table::
   :header-rows: 1
   :widths: 50 16 17 17

   * - Population
     - Samples
     - Differ
     - Mean error
   * - one loop step, all sample sets
     - 400,000
     - 3.35%
     - 0.033 code
   * - closed loop, 40 frames of 64 x 8 against a chain of exact division
     - 20,480
     - 2.44%
     - 0.024 code

No sample is above the exact result, and none differs by more than one
code.

The hardware keeps two result registers, one for each column parity, and
updates each only on a valid pixel of its parity, so it holds across gaps.
The loop has exactly two register stages:

#. The radix-4 partial products of ``A * r_prev`` (13 x 10 bits) are
   reduced in carry-save form together with B, which already carries the
   rounding constant.
#. The final carry-propagate add, the shift by 13 and the clip produce r(x),
   which is written into the parity register and passed on.

A pixel that enters the first stage in cycle t has its result in the parity
register in cycle t + 2, which is when the next pixel of its colour enters.
Everything that does not depend on ``r_prev`` (distances, weights, sums, the
reciprocal, B and A) is computed in the feed-forward pipeline ahead of the
loop, which may have any number of stages. No added stage can help the loop.
The next pixel of the same colour follows two cycles later at the full pixel
rate, so a third register in the loop would deliver r(x) one cycle too late.
A look-ahead form that expresses r(x) through r(x - 4) would double the
multipliers and change the specified rounding. Both loop stages must
therefore meet the clock period as they are, with no multicycle path.

Demosaic
--------

CFA phase
~~~~~~~~~

CTRL.CFA gives the colour of the first pixel of a frame. With xo = CFA bit 0
and yo = CFA bit 1, the colour at frame row y and column x is
``[[R, G], [G, B]][(y + yo) % 2][(x + xo) % 2]``.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - CFA
     - Pattern
     - Row 0 / row 1
   * - 0
     - RGGB
     - R G / G B
   * - 1
     - GRBG
     - G R / B G
   * - 2
     - GBRG
     - G B / R G
   * - 3
     - BGGR
     - B G / G R

Direction vote
~~~~~~~~~~~~~~

The demosaic works on the denoised 5 x 5 window ``q[i][j]`` (i, j from -2 to
2). At each of the nine positions (a, b) with a, b in -1..1 it takes

::

    H(a,b) = |q[a][b-1] - q[a][b+1]|
    V(a,b) = |q[a-1][b] - q[a+1][b]|

nh counts the positions with H < V, and nv the positions with V < H. The
direction is horizontal if nh > nv and vertical if nv > nh. On a tie it is
horizontal if H(0,0) <= V(0,0), else vertical.

Green
~~~~~

At a green centre, G0 = ``q[0][0]``. At a red or blue centre, green is
interpolated along the winning direction:

::

    Gh = clip((2*(q[0][-1] + q[0][1]) + 2*q[0][0] - q[0][-2] - q[0][2] + 2) >> 2)
    Gv = clip((2*(q[-1][0] + q[1][0]) + 2*q[0][0] - q[-2][0] - q[2][0] + 2) >> 2)

G0 is Gh when the direction is horizontal and Gv when it is vertical. The
direction is formed at every pixel but used only at red and blue centres.
``clip(v) = min(1023, max(0, v))``, and ``>>`` on a signed value rounds
towards minus infinity.

Red and blue
~~~~~~~~~~~~

Red and blue are formed on colour differences against green. The green
estimate at a non-green neighbour (a, b), with a and b in -1..1, is

::

    g(a,b) = (q[a-1][b] + q[a+1][b] + q[a][b-1] + q[a][b+1] + 2) >> 2

At a red centre, R = ``q[0][0]`` and B comes from the four diagonals d:

::

    B = clip(G0 + ((sum over d of (q[d] - g(d)) + 2) >> 2))

A blue centre is the same with R and B exchanged. At a green centre whose
left and right neighbours are red:

::

    R = clip(G0 + ((q[0][-1] - g(0,-1) + q[0][1] - g(0,1) + 1) >> 1))
    B = clip(G0 + ((q[-1][0] - g(-1,0) + q[1][0] - g(1,0) + 1) >> 1))

At a green centre with blue left and right, R and B are exchanged. The output
is ``{R, G0, B}``. Every term lies inside the 5 x 5 window.

Borders
-------

Both windows mirror about the edge pixel without repeating it: index -k reads
k, and index N - 1 + k reads N - 1 - k. Rows mirror on HEIGHT and columns on
the line's actual length. The mirror keeps the Bayer phase because a mirrored
index has the parity of the original one.

Columns are mirrored as they enter a window, so the window registers always
hold mirrored data. On the shift that makes the centre column 0, the left half
of the window is loaded from the right half as well. On the flush shifts after
a line's last pixel, the entering column is a copy of a column already inside
the window (old columns +2, 0 and -2 for the three raw flush shifts, and +1
and -1 for the two demosaic flush shifts). Rows are mirrored by choosing, for
each window row, which line memory feeds it.

Noise reduction runs on every line and every shift, including the flush lines
and lines whose centre row lies outside the frame, but only results for
centre rows 0 to HEIGHT - 1 ever reach a valid output.

Errors and recovery
-------------------

The block recovers from a malformed stream in a defined way and records each
kind of error in a sticky STATUS bit. The condition that raises each error is
given in "nr_demosaic ports and registers", section STATUS and errors.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Error
     - Recovery
   * - SHORT_LINE
     - the line ends at the EOL and is processed with its actual length
   * - LONG_LINE
     - the line ends internally after pixel WIDTH - 1 and flushes as after
       an EOL, and every later pixel up to and including the EOL is dropped
   * - SHORT_FRAME
     - no flush, and the new frame starts at once
   * - LONG_FRAME
     - the pixel is dropped and the flush goes on undisturbed
   * - SOF_FLUSH
     - the rest of the flush is abandoned and the new frame starts at once

Output pixels of an interrupted or damaged frame have unspecified values. A
frame is damaged when an error is raised between its start of frame and its
last output pixel. Output pixel (r, c) of the interrupted frame leaves, with
its flags, exactly when the port cycle of shift min(c + 5, L + 2) of its input
line r + 5 (L the line's length) comes before the port cycle of the
interrupting start of frame. No other output of that frame leaves. The frame
that begins with the next start of frame is fully correct.

A start of frame is taken even inside the H_MIN idle cycles after an EOL, and
the flush of the previous line is then abandoned. How the events reach the
sticky bits is given in `Clock domains and crossings`_.

Settings and update
-------------------

Every setting exists twice. Software writes the staging copy on ``hclk`` and
the core works from the active copy on ``clk``. You change settings as
follows:

#. Write CTRL, SIZE and the tables as needed.
#. Write 1 to UPDATE.
#. Poll UPDATE (or STATUS) until pending reads 0.

At the next accepted start of frame after the request arrives, the core copies
every staging register into its active register in one cycle, the cycle in
which the start-of-frame pixel is in the input register. The active registers
hold the new values from the next cycle on, and the frame that begins with
that start of frame is the first one to use them.

The request and its acknowledge form a four-phase handshake across the
clock domains:

#. An UPDATE write raises the request ``req`` on ``hclk``.
#. Two ``clk`` edges later the core sees it. At an accepted start of frame it
   copies the settings and raises ``ack``.
#. Two ``hclk`` edges later the fabric side sees ``ack`` and drops ``req``.
#. The core sees the request low and drops ``ack``. Pending falls when the
   fabric side sees ``ack`` low.

Pending reads as ``req`` or the synchronized ``ack``, so the handshake is
idle whenever pending reads 0. While pending is 1, every write to UPDATE and
to a staging register gets an ERROR response and changes nothing. The same
holds for a write whose address phase falls in the cycle in which the request
is about to rise, so no write can land after the request. The staging data
therefore stays stable from the request until the copy is acknowledged, and
the bus never waits for a frame.

Every accepted start of frame takes a pending update, including one that ends
a frame early (SHORT_FRAME or SOF_FLUSH). Such a start of frame first abandons
the old frame, so it counts as a start with no frame in flight. A HEIGHT that
is larger than the sensor's frames can therefore be corrected by an update
like any other setting, although every start of frame arrives early.

Software can write the staging registers and UPDATE at any time when pending
reads 0, also before the first frame after power-up and during or after a core
reset. Nothing but an UPDATE write starts a copy.

Resets
------

Each clock domain has its own reset, and either can be asserted alone. The
settings are reset only when both are asserted together, so software never
loses settings that it has committed.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Asserted asynchronously and released through a two-stage synchronizer
       on ``clk``. The pixel input is ignored and ``rgb_out_valid`` is low
       while the synchronized reset is asserted. After release the core waits
       for a start of frame.

       The active settings, the acknowledge, the request synchronizer and
       the error toggles are not reset, and no update request is raised. The
       frame after the reset therefore runs on the acknowledged settings,
       even when its start of frame comes in the first cycle that the core
       accepts. An update that was pending before or during the reset is
       taken at the first accepted start of frame after release. Staging
       writes and UPDATE are answered as usual throughout. The sticky errors
       are kept, and errors raised before the reset are still recorded (see
       "nr_demosaic ports and registers", section Resets).

       Because the assertion is asynchronous, a register or clock gate
       outside the core reset samples at most one signal that the reset
       changes, never logic that combines several. The settings copy (its
       clock gate, which the clock tree copies into every leaf cluster, and
       the acknowledge) reads a start-of-frame flop of its own that has no
       clear and takes the reset at a ``clk`` edge, so every copy of the
       gate sees the same value and the copy is whole or absent. A start of
       frame taken more than 3.5 ns before ``rst_n`` falls therefore still
       takes a pending update. The errors of each pixel are registered in
       the core reset at the edge that takes the pixel, from the port and
       the next state of the input sequencing, and each toggle and its hold
       count read that one flop. Its clear can withdraw an event, which then
       goes unrecorded, but cannot make one out of other registers clearing
       one after another. The netlist check ``make reset-reach`` fails on
       any other register, clock gate or macro outside the core reset that
       the assertion reaches.

       STATUS shows core in reset while the synchronized reset is asserted and
       for two more ``clk`` cycles, so even the shortest reset lasts longer
       than one ``hclk`` period and can be seen.
   * - ``hresetn`` alone
     - Clears the request, the sticky errors and the bus state at once, and
       holds ``hreadyout`` high. Its release is synchronous to ``hclk``, so
       it resets the fabric registers directly. The staging registers have
       no asynchronous reset and load their reset values on the first
       ``hclk`` edge after release. ``hresetn`` must be held for at least two
       ``hclk`` cycles, so the staging registers never change while the core
       can still see the request. The core keeps running on its active
       settings, and the first transfer after release is accepted normally.
       Error events near the reset are recorded as given in "nr_demosaic
       ports and registers", section Requests that meet.
   * - both
     - While both resets are asserted at the same time, the settings reset
       is asserted. It is the OR of ``rst_n`` and a fabric-reset flag, a
       register that ``hresetn`` clears at once and the first ``hclk`` edge
       after release sets again. It is released through its own two-stage
       synchronizer on ``clk`` and returns the active settings, the
       acknowledge and the error toggles to their reset values. With the
       staging registers loading theirs at that same ``hclk`` edge, both
       copies then agree.

Both resets must be asserted together at power-up, overlapping for at least
two ``hclk`` cycles, and released in either order. Because the settings reset
is an OR, a rising ``rst_n`` must be kept apart from a falling ``hresetn``,
and a falling ``rst_n`` from the first ``hclk`` rising edge after a rising
``hresetn``, by the spacings given in "nr_demosaic integration notes",
section Resets. Otherwise the OR could glitch low and reset the settings.

With ``test_mode`` high, the core and settings reset synchronizers pass
``rst_n`` straight through, and ``hresetn`` is kept out of the settings reset,
so the tester controls every reset in the ``clk`` domain with ``rst_n``.
The error toggles then return to 0 with ``rst_n``, and the fabric side holds
its error reference at 0 and ignores the toggles while STATUS shows the core
in reset, except in the four ``hclk`` cycles after a fabric reset, when the
reference follows them. The toggles and core in reset cross on separate
synchronizers and can arrive one ``hclk`` edge apart, so the fabric side
compares the toggles one stage later than it takes core in reset. Neither
reset then sets a sticky bit.

Clock domains and crossings
---------------------------

``clk`` and ``hclk`` are asynchronous. Every signal that crosses between them
uses one of three schemes.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Signal
     - Direction
     - Scheme
   * - ``req``
     - ``hclk`` to ``clk``
     - two-flop synchronizer with no reset
   * - ``ack``
     - ``clk`` to ``hclk``
     - two-flop synchronizer
   * - core in reset (not ``core_rst_n``)
     - ``clk`` to ``hclk``
     - two-flop synchronizer, reset value 1
   * - frame active
     - ``clk`` to ``hclk``
     - two-flop synchronizer
   * - ``err_toggle[4:0]``
     - ``clk`` to ``hclk``
     - two-flop synchronizer per bit. The core toggles the bit on each
       event, and the fabric side sets the sticky bit when the synchronized
       toggle differs from its reference. The toggles take the settings
       reset and keep their value through a core reset alone. For four
       ``hclk`` cycles after ``hresetn`` is released the reference follows
       the synchronized toggles and no bit is set
   * - staging registers
     - ``hclk`` to ``clk``
     - qualified data, read only under the synchronized request, when they
       are stable
   * - ``rst_n``
     - into ``clk``
     - reset synchronizer (asynchronous assert, synchronous release)
   * - fabric-reset flag (``hresetn`` until the first ``hclk`` edge after
       release)
     - ``hclk`` to ``clk``
     - settings reset synchronizer on its OR with ``rst_n``

The sticky error bits are held on ``hclk``. The core holds each new toggle
level for four ``clk`` cycles (51 ns), longer than two ``hclk`` periods, so
away from a reset no event is lost whatever the phase of the clocks. Further
events of the same kind inside those four cycles are merged and set nothing
of their own (see "nr_demosaic ports and registers", section STATUS and
errors). A write of one to a sticky bit
clears it unless a new event of that kind is taken in the same ``hclk`` cycle,
in which case the bit stays set.

The constraints bound every path between the two clocks to one core period
(12.82 ns, clock latency ignored) and check no hold between them. A staging
value therefore reaches the core before the request that qualifies it has
passed the two synchronizer flops.

``hresetn`` needs no synchronizer in the fabric domain because its release is
already synchronous to ``hclk`` (the AMBA convention). Its recovery and
removal are timed against ``hclk`` at both corners. It never reaches the core
domain itself. Only the fabric-reset flag, an ``hclk`` register, does, and
only at the settings reset synchronizer.

Clock gating and scan
---------------------

Clock gates (``clock_gate``, a sky130_fd_sc_hd__sdlclkp_1 cell) stop every
register bank that holds data when it has nothing to take:

- the pipeline registers of each stage, enabled by the stage's input valid
  (the valid bits themselves are ungated flops with reset),
- the window registers, enabled by their shift,
- the line-buffer capture registers, enabled in their capture cycle,
- the active settings, enabled by the copy,
- each staging word (CTRL, SIZE, each NOISE word and each EXP word), enabled
  by its write or by the load of reset values.

The test enable of every gate is ``scan_en``, so all clocks run during scan
shift.

The design has full scan in eight chains, seven on ``clk`` and one on
``hclk``, balanced so that the longest chain is at most 10% above the mean
length. Scan flops are swapped in after the floorplan, and the chains are
stitched by location after global placement. Chains 0 to 6 shift on ``clk``
and chain 7 on ``hclk``. No chain ends on the first stage of a synchronizer.
In the shift mode both clocks run at 50 ns with ``test_mode`` high. The
clock gates copied by the clock tree keep ``scan_en`` as their test enable.

The tester switches ``scan_en`` between capture and shift 1 ns to 6 ns after
a shift clock edge, and the change must reach every scan flop and clock gate
before the next edge. The shift-mode constraints therefore time
``scan_en`` as an input against both shift clocks, bounded by one shift
period, instead of holding it constant. The functional constraints hold it
at 0, and the layout stages lift that case while they repair its slew.

Units and pipeline
------------------

Each unit is one module in one file. The macro, the clock gate and the
synchronizers sit behind the wrappers ``sram_line``, ``clock_gate``,
``sync_bit`` and ``reset_sync``.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Instance
     - Module
     - Function
   * - ``u_core_reset``
     - ``reset_sync``
     - core reset synchronizer
   * - ``u_stream``
     - ``stream_control``
     - input register, column and row counters, flush lines, error
       detection, window and line-buffer control on both sides, output tags,
       frame active
   * - ``u_raw_lines``
     - ``raw_line_buffer``
     - macros ``u_line1`` to ``u_line6`` (L1 to L6) with their capture,
       unpack and write registers
   * - ``u_raw_window``
     - ``raw_window``
     - 7 x 7 window with mirrored rows and columns
   * - ``u_distance``
     - ``patch_distance``
     - patch distances of the candidates
   * - ``u_weight``
     - ``patch_weight``
     - noise scaling and the exponential table
   * - ``u_normalize``
     - ``nr_normalize``
     - sums, reciprocal, B and A, and the two-cycle loop
   * - ``u_dm_lines``
     - ``dm_line_buffer``
     - macros ``u_line1`` to ``u_line4`` (D1 to D4)
   * - ``u_dm_window``
     - ``dm_window``
     - 5 x 5 window of denoised pixels
   * - ``u_direction``
     - ``dm_direction``
     - gradients and the direction vote
   * - ``u_interpolate``
     - ``dm_interpolate``
     - green, colour differences and the output registers
   * - ``u_ahb``
     - ``ahb_slave``
     - AHB-Lite slave, staging registers and STATUS on ``hclk``
   * - ``u_settings``
     - ``settings``
     - ``clk`` side of the update handshake and the active settings

Every stage is registered at ``clk``, except the macro read, which has the
half cycle after the falling edge. No multicycle or false path exists inside a
clock domain. Tags travel with each pixel through both pipelines. In noise
reduction they mark the column parity, the first two columns, the end of line
and the start of frame. In the demosaic they mark the start of frame, the end
of line and the centre colour. The demosaic side is driven by the denoised
valid and tags alone, so it does not depend on the depth of the noise
reduction pipeline.

Floorplan
---------

Macro rows
~~~~~~~~~~

The ten macros set the floorplan, because they take about 70% of the core.
They stand upright (416.54 um wide, 683.1 um high) in a north row and a south
row of five, and a band between the rows runs east to west and holds nearly
all the logic. Each macro is turned so that its port-0 corner, which holds
the clock, chip select, write enable and most address pins, faces the band.
Its long pin edge, with the data, mask and two low address pins, faces a
channel, and facing pairs share a channel. The rows read as follows, with
widths in um:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Row
     - West to east
   * - North
     - corridor 10, L1 (pins east), channel 110, L2 (pins west), corridor
       10, L3 (pins east), wide channel 180, D1 (pins west), corridor 10, D2
       (pins east), edge channel 87
   * - South
     - edge channel 87, L4 (pins west), corridor 10, L5 (pins east), wide
       channel 180, L6 (pins west), corridor 10, D3 (pins east), channel
       110, D4 (pins west), corridor 10

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Row
     - Data pins face
     - Orientation
   * - North
     - east
     - R90 (W in DEF)
   * - North
     - west
     - MXR90 (FW in DEF)
   * - South
     - east
     - MYR90 (FE in DEF)
   * - South
     - west
     - R270 (E in DEF)

The instances are ``u_raw_lines/u_lineK/u_sram`` for L1 to L6 and
``u_dm_lines/u_lineK/u_sram`` for D1 to D4, and the floorplan script finds
them by these names. It moves each macro east to the next position at which
both of its edges stay at least 0.9 um from a reserved met4 track, and it
keeps the macro tops on a 6.9 um grid, which routed best on this kit. Both
rows come to the same length, so the core is about 2,498 um wide.

Band, channels and corridors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A strip of rows 20 um wide beside each pin edge holds that macro's capture
and write registers. A data output drives at most 27.6 fF and has about half
a cycle (see `Read path`_), so the capture flop must sit next to the pin. The
rest of each channel is a routing corridor under a placement blockage. The
raw window and noise reduction sit in the band between the two wide channels,
the demosaic in the east part of the band, and the AHB slave with its staging
registers in the band beside the active settings. Only the AHB signals and
the macros' own signals cross a channel mouth.

Port 1 of every macro is tied off (``csb1`` high, ``clk1`` and ``addr1`` low)
from tie cells in the channel strips. Its pins lie on the far short edge and
near the far end of the back face, so a routing corridor of 10 um is kept
between back-to-back macros, between a macro's back and the core edge, and
between each far short edge and the core edge. The corridors and the middle
of the channels are the only placement blockages, and the floorplan script
gives the reason for each.

Global placement judges the band's routes overfull and lets cells pack
where it swells them for routes. Left at its own cap of 0.99, it filled the
band's ends to 92 to 93% (rows after the tree and repair) and left the
middle, where the routes between the two ends cross, at 35 to 50%; with the
padding of the pin-dense cells the east rows had no free site, and an ECO
buffer and a clock leaf were legalized 190 and 440 um from their nets
(run 14). The placement script therefore caps that packing at 0.85 and
holds the band from x = 1,100 to 1,500 um to 40% while placing globally.
The cap alone filled the middle to 50 to 65%, and detailed routing left
over 4,000 violations there (trials 15a and 15b of the run-15 record); with
the bound the ends come to 80 to 84% at placement, and the tree's leaves lie
within 163 um of their registers (trial 15c).

Pins
~~~~

The pixel input pins lie on the west edge and the RGB output pins on the east
edge, both within the height of the band. ``clk`` and ``rst_n`` lie on the
south edge at the mouth of the southwest channel. The AHB group lies on the
south edge at the mouth of the south wide channel, with the test ports just
west of it. Pins on the west and east edges use met3, and pins on the south
edge met2.

Clock entry and trunk
~~~~~~~~~~~~~~~~~~~~~

``clk`` enters at one pin in the southwest corner. The clock tree script
builds the whole ``clk`` tree as a fixed structure and finds every site by
query:

#. A root inverter beside the pin drives the trunk up the southwest channel
   to a repeater at the band's west end.
#. The repeater drives along the band to two spine drivers at its centre.
#. Each spine driver drives its half of the band to the taps there. A tap
   stands at each channel mouth, where it also reaches the register strips
   up that channel, and at even spacing between the mouths, eleven in all.
#. Every clock gate gets a copy for each leaf cluster of its registers (up
   to 24 registers of one tap and one band or strip region, within 250 um).
   The copy sits beside the cluster and drives a clkbuf_16 leaf. Registers
   without a gate and the macro clock pins get a clkbuf_2 in place of the
   gate, so every register sits at the same depth below its tap.
#. After legalization each register goes to the nearest leaf of its own
   gate, and taps, gates, stand-ins and leaves are sized in rounds until
   the arrivals even out. A tap steps down only where the gates and
   stand-ins that it drives stay under 0.55 ns at the slow corner on
   estimated wires: stepped down with no bound, four taps drove their gates
   at 0.77 to 0.93 ns against the 0.75 ns limit, and held at clkinv_16 the
   light taps in the middle of the band set the earliest arrivals (skew
   0.648 ns, trial 15c). A leaf steps down, to clkbuf_2 at the smallest,
   only where its register pins stay under 0.18 ns at the slow corner on
   estimated wires, and one over that is sized up whatever its arrival,
   because the typical-corner pin slew is about the slow one over 1.59
   (1.54 to 1.69 on the clock pins of run 12), so the 150 ps bound is about
   0.23 ns there.
#. On the routed layout the ECO stage gives every clock driver whose net
   passes 0.70 ns at the input of a clock cell or 0.23 ns at a register or
   macro clock pin the smallest larger size that meets the bound, where the
   larger cell fits in place. A tap at clkinv_16 that misses 0.70 ns is
   split by a copy beside it, which takes over the farther half of its
   loads with the tap net's rule. A clkbuf_16 leaf over 0.235 ns hands its
   farthest registers, up to half, to the nearest leaves of the same gate
   within 150 um; leaves are not split, and the ECO stage makes no
   hold-backs of early registers, since on the full rows of run 14 their
   new cells were legalized far from their nets. Run 15 measures insertion
   3.088 ns and skew 0.411 ns on the routed, extracted layout (run 15
   record).

The trunk nets from the root to the taps carry a non-default rule of double
width and spacing and, like every net up to the last buffer level, route on
met3 and met4 only.

The fabric clock ``hclk`` has 714 registers near the AHB pins and no trunk.
Once the ``clk`` structure stands, the tree builder makes the whole ``hclk``
tree with every net of the ``clk`` tree left out: it clusters the registers
(up to 20 within 150 um, with their pins held to 0.18 ns at the slow corner
on estimated wires), copies the gates where that helps, and balances the
gated branches against the free registers. Given the gate outputs as nets
of their own, it balanced nothing across the gates, and the free port
registers came 1.8 ns before the gated ones (run 12).

The plan had the tree builder make the leaf clusters below each tap. Given
the tap nets, it built three to four buffer levels below every tap, and the
latest register arrived 1.2 ns later at placement than with the script's
one level (trial 11b of the run-11 clock tree record), so the script forms the clusters
itself.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Layer
     - Use
   * - met1
     - cell rails, 0.48 um
   * - met4
     - stripes 1.6 um wide every 55.2 um, each centred between two reserved
       tracks, plus a pair of straps in every register strip that the
       pattern misses
   * - met5
     - stripes 3.2 um wide every 40 um over the band, and straps 1.6 um
       wide over the macro rings

In the upright orientation a macro's met4 ring runs east to west along both
short edges, and its ``vccd1`` segment lies inside the ``vssd1`` segment, so
no met4 stripe can land on it. Each macro row therefore gets a pair of met5
straps directly over the ring segments at both short edges (``vssd1`` 2.23 um
and ``vccd1`` 5.63 um inside the edge), joined by via4 to the ring and to the
channels' met4 stripes. Every met5 stripe and strap runs to the west and east
edges, and its ends there are the supply pins. The IR analysis feeds the grid
at these pins. The power-grid check of the floorplan stage must show both
nets connected, every macro included.

Manufacturability rules
~~~~~~~~~~~~~~~~~~~~~~~

A script applied to a copy of the kit's views at build time adds three rules,
and a report script checks the routed database for each of them:

#. Clock nets from the root to the last buffer level route only on met3 and
   met4, apart from the vias and landings at cell pins.
#. Scan flops, mux4, full adders, and AOI and OAI cells of four or more
   inputs get one site of padding on each side, which holds only fill.
#. Every fifth met4 track across the whole block carries no wire of the
   block, power stripes included. These tracks belong to the chip.

The routed database must show zero violations of each rule.

Spare cells
~~~~~~~~~~~

Groups of spare cells are placed with the logic so that a late fix can be
made in metal alone. Every group holds the same mix, chosen for the fixes
that this design is likely to need:

.. list-table::
   :header-rows: 1
   :widths: 16 16 40 28

   * - Instance
     - Cell
     - Use in a fix
     - Output while tied
   * - ``ff0``, ``ff1``
     - sdfrtp_2
     - a register bit or a state bit
     - Q low, held in reset
   * - ``mux2``
     - mux2_2
     - a 2:1 select, or the load enable of a spare flop
     - X low
   * - ``xor2``, ``xnor2``
     - xor2_2, xnor2_2
     - a compare of one bit, or an inversion under control
     - X low, Y high
   * - ``a21oi``, ``o21ai``
     - a21oi_2, o21ai_2
     - an AND-OR or OR-AND term in one stage
     - Y high
   * - ``nand2``, ``nor2``
     - nand2_2, nor2_2
     - one more AND or OR term
     - Y high
   * - ``buf``
     - buf_2
     - a longer or reloaded net
     - X low
   * - ``inv``
     - inv_2
     - a changed polarity
     - Y high
   * - ``tie``
     - conb_1
     - holds every input of the group low from LO
     - LO low, HI high and open

Each instance is named after its group and the first column of the table
(``spare_g07_xor2``), and the tie net of a group is ``spare_gNN_lo``. Every
input of the group's eleven cells is on that net, the flops' D, SCD, SCE,
CLK and RESET_B included, and every output is open. A tied cell therefore
holds a fixed level and never switches.

The cells are all of drive strength 2, which is enough for the wire of a fix
within one group's reach. At ss_100C_1v60 a _2 cell drives 150 um of met2
plus one input (20.4 fF of wire at 0.136 fF/um and 2.3 fF of a nand2_1
input, 22.8 fF) as below, with a 0.2 ns input slew and without derate. The
wire's 134 ohm adds under 2 ps.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Cell
     - Slowest arc
     - Delay (ns)
     - Output slew (ns)
   * - sdfrtp_2
     - CLK to Q
     - 0.90
     - 0.17
   * - mux2_2
     - S to X
     - 0.85
     - 0.19
   * - xnor2_2
     - A to Y
     - 0.54
     - 0.52
   * - xor2_2
     - A to X
     - 0.53
     - 0.49
   * - a21oi_2
     - A2 to Y
     - 0.52
     - 0.47
   * - o21ai_2
     - A1 to Y
     - 0.51
     - 0.48
   * - nor2_2
     - A to Y
     - 0.46
     - 0.43
   * - buf_2
     - A to X
     - 0.37
     - 0.12
   * - nand2_2
     - B to Y
     - 0.27
     - 0.21
   * - inv_2
     - A to Y
     - 0.23
     - 0.18

A spare stage thus costs at most 0.9 ns of the 12.82 ns period, and every
slew stays under the 0.75 ns limit.

There are 44 groups (``spare_g01`` to ``spare_g44``) with 484 logic cells,
1.85% of the design's 26,226 logic cells. They are placed as follows:

- 13 groups (g01 to g13) on the band's centre line, west to east. The step
  is chosen so that a cell at the band's edge midway between two groups is
  within 145 um of a group centre, which leaves 5 um of the 150 um reach for
  the spread of the group. The band's 209.44 um height allows a step of
  200.6 um, and 13 equal steps over the band's length come to 192.2 um.
- One group (g14) in the band beside the AHB pins, for ``hclk`` fixes in the
  AHB slave.
- Three groups in each of the ten register strips (g15 to g44), at even steps
  of 226.7 um along the strip's 680 um of rows.

Every logic cell, that is every standard cell other than fill, decap, tap,
diode and the spares, must have its centre within 150 um of the centre of a
spare cell. The spare listing check (``scripts/spare_listing.py``) holds the
layout to this and to the mix, the ties and the open outputs.

The spare flops are tied off, clock, reset and scan inputs included. A fix
that uses one connects its clock pin to the nearest leaf net of its domain.
This adds one clock pin and a short wire to that leaf and leaves the tree,
its insertion, its skew and every other leaf as they are. Flops put on
leaves now would load the leaves, enter the tree's balancing and the
clock-pin slew check, and do nothing. Note that the register strips hold
few registers (none beside L3 and D1 on the routed layout of run 18),
so for a strip group the nearest leaf can lie up to 600 um away in the band.
The spares are scan flops, so a used
one joins a chain in metal alone. You cut the chain between two neighbouring
chain flops, route the first one's Q to the spare's SCD and the spare's Q to
the second one's SCD, and connect SCE to the scan-enable net. The chains
leave the spares out until then, and so do the scan checks.

Three fixes show what a group has to offer:

- A changed compare, such as the column-end compare in ``u_stream`` against
  a value that changes by a bit, takes an XNOR2 (or XOR2) for each changed
  bit and a NAND2 or NOR2 to join the result, from one group.
- An added register bit, such as a STATUS bit in ``u_ahb``, takes a flop and
  the mux2 as its load enable from g14, and an a21oi or o21ai to merge the
  bit into its read data, from the same group or the next one.
- An added gating term on a clock-gate enable or a valid bit takes a NAND2
  or NOR2 with the INV, or one a21oi or o21ai where the term joins an
  AND-OR, and a BUF from a second group if the new signal comes from across
  the band.

The spare cells are placed and fixed before global placement, so the logic
is placed around them. The flops and the tie cells are given one free site
on each side, the padding that the placer keeps for scan flops (rule 2 above)
and for tie cells. No spare holds a reserved met4 track. The gates and the tie
nets are ``dont_touch`` from placement on, and the flops from the clock tree
stage on, so no repair resizes, buffers or removes them.

On the placement of run 18, the spare-cell trial, the spares take
6,661 um2 in 528 cells with the tie cells. Over the placeable area of
665,702 um2, the starting utilization is 45.1% without the spares and
46.1% with them. The figure without the spares is the one held to 46% (see
`Band height and core size`_). The farthest logic cell lay 135.8 um from a
spare cell, and 136.0 um on the routed layout of the same trial. Run 20,
the release of version 1.2, gave the same figures.

Sizes and margins
-----------------

Cells and flops
~~~~~~~~~~~~~~~

The block is planned at about 26,000 standard cells at CANDIDATES = 8,
counted as the sign-off's logic-cell figure (buffers and ties aside). The
first estimate was 38,000, but the first synthesis at full size gave 26,040
logic cells and 6,247 flops with CANDIDATES already at its maximum, so the
plan takes the measured count. Nothing is padded or cut to move it. The
limit is set at twice the plan (52,000), because synthesis settings alone
move the count by half.

The ``hclk`` domain holds the 665 staging bits (CTRL 3, SIZE 22, NOISE 128
and EXP 512) plus 49 flops of bus state, handshake and synchronizers, 714 in
all, which is also the length of scan chain 7. The ``clk`` domain holds the
rest, mainly the windows (490 and 250 bits), the active settings (another
665), the line-buffer registers and the pipeline registers. Test time
follows the longest chain, so the chains are balanced when the longest is at
most 10% above the mean length (all scan flops over eight). The seven ``clk``
chains hold 803 flops each and the ``hclk`` chain 714, so the longest is
1.4% above the mean of 791.9.

Band height and core size
~~~~~~~~~~~~~~~~~~~~~~~~~

The outline is fixed: die 2,507.46 x 1,653.76 um (4,146,737 um2, 1.52:1).
It was derived once, at RTL freeze, from a starting utilization of 46%, and
the floorplan script now takes it as a fixed figure, so a later netlist
change cannot move it. Starting utilization is the synthesized standard-cell
area (before scan, taps and fill) over the placeable area, which is the core
less the macros and less the blockages of the corridors, the channel middles
and the band halos. The placeable area is the band inside its halos plus the
ten register strips (10 x 20 um x 683.1 um = 0.137 mm2). At freeze the band
was sized as

::

    band = (cell area / 0.46 - 0.137 mm2) / core width + 2 x halo

rounded up to the 6.9 um grid of the macro tops, which gave 255.30 um with
the 21.76 um halos. The core height is the band plus the two macro rows
plus the two edge corridors.

With the floorplan's margins of 4.60 um (west and east) and 5.44 um (south
and north), the fixed die holds a core of 2,498.26 x 1,642.88 um. The
floorplan script sets the band height, checks that the die comes out at the
fixed figure and stops otherwise. The floorplan check reports the starting
utilization against 46%. The netlist of run 11 (26,246 cells, 0.300 mm2)
gives 45.1% over 0.666 mm2.

Scan flops, the padding of the pin-dense cells and the taps add about a third
to the cell area. The plan put the placed density at about 60% before the
clock tree; measured, global placement keeps logic out of the strips, so the
cells fill the band's free rows: 372,622 um2 of cells in 464,883 um2 free
(80%, with the middle of the band held to 40%), and 410,699 um2 (88%) after
the placer's own buffering and sizing (run 15).

Read path
~~~~~~~~~

A macro read is latched at a rising edge, its data appears after the
following falling edge, and the capture flop takes it at the next rising edge.
The access, its wire and the capture flop's setup therefore share half a
period, 6.41 ns, less the 0.4 ns setup uncertainty. The macro's Liberty model
gives about 0.5 ns from the falling edge at full load, but it covers only the
typical corner. The constraints therefore derate the macro by 10% instead of
the cells' 5%, and read-path slack at the slow and fast corners is an
estimate. The
strip registers keep the wire short on all ten macros.

Clock budget
~~~~~~~~~~~~

Insertion delay must stay within 3.5 ns and skew within 0.6 ns at
ss_100C_1v60 with the 5% late derate, the ten SRAM clock pins included, and
every register clock pin must stay within 150 ps at tt_025C_1v80. The trunk
is placed by script. It runs from the ``clk`` pin up the southwest channel on
met4, along the band to its centre on met3, and from there along a spine in
both directions to the taps, all at double width and spacing. Below each
tap the script adds two levels: a clock gate copy or a stand-in buffer, and
then a leaf buffer, which also drives each SRAM clock pin.

The table follows the path to the top of a register strip at the farthest
tap. It is computed from the ss_100C_1v60 Liberty and the wire of the kit's
maximum-corner extraction rules (``rules.openrcx.sky130A.max.calibre``), with
met3 in the band at 0.28 pF/mm and 0.116 ohm/um. At default width the routed
met3 of run 11 carries 0.27 pF/mm, so double width halves the resistance but
saves no capacitance. Delays include the late derate and the wire to the next
stage.

.. list-table::
   :header-rows: 1
   :widths: 24 16 24 9 9 9 9

   * - Stage
     - Cell
     - Wire driven
     - Load (pF)
     - Slew (ns)
     - Delay (ns)
     - Arrival (ns)
   * - ``clk`` pin to root
     - port
     - 20 um
     - 0.05
     - 0.21
     - 0.16
     - 0.16
   * - Root beside the pin
     - clkinv_16
     - 0.70 mm met4
     - 0.16
     - 0.19
     - 0.26
     - 0.42
   * - Repeater, west end of the band
     - clkinv_16
     - 1.26 mm met3 to the centre
     - 0.43
     - 0.42
     - 0.41
     - 0.83
   * - Spine driver, one for each arm
     - clkinv_16
     - 1.0 mm met3, four taps
     - 0.45
     - 0.49
     - 0.61
     - 1.44
   * - Tap
     - clkinv_16
     - 0.6 mm, 12 loads
     - 0.19
     - 0.25
     - 0.43
     - 1.87
   * - Gate copy, buffer or strip driver
     - sdlclkp_1, clkbuf_8 or clkbuf_16
     - 15 um, 0.2 mm or 0.65 mm
     - 0.01 to 0.19
     - 0.20 to 0.31
     - 0.42 to 0.52
     - 2.28 to 2.39
   * - Leaf to the flops
     - clkbuf_16
     - 0.3 mm, 24 flops
     - 0.11
     - 0.19
     - 0.41 to 0.48
     - 2.69 to 2.87

Insertion comes to 2.87 ns and the earliest sink, on a near tap with a light
leaf, to 2.52 ns, so the spread is 0.34 ns. Every 0.05 pF/mm more on the feed
and the spine adds 0.14 ns. The four trunk stages are inverters, an even
count, because at ss_100C_1v60 a clkinv_16 drives 0.3 pF about 0.2 ns faster
than a clkbuf_16, and the path takes 3.61 ns with clkbuf_16 throughout. A
clkinv_16 input is 38 fF, five times that of clkbuf_16, so an arm carries
four taps at most. A gate copy drives only the leaf beside it, because
sdlclkp_1 reaches 150 ps at tt_025C_1v80 with 14 fF. A clkbuf_16 leaf meets
150 ps at that corner with 24 flops on 350 um of wire or 32 flops on 300 um,
and a clkbuf_8 leaf with 16 flops on 230 um. Against the 414 routed leaves of
run 11 the same model came within 8 ps (one standard deviation).

Few long stages serve because every stage at ss_100C_1v60 costs about
0.24 ns before it drives any load, while the wire adds about the same delay
for each millimetre whichever stage drives it. Shorter stages therefore add
delay and skew, and the length of a stage is bounded by the 0.75 ns slew
limit and the spread of the taps rather than by its delay.

Port budgets
~~~~~~~~~~~~

The port budgets in "nr_demosaic ports and registers" are measured from the
mean clock arrival. On ``clk`` they leave 12.82 - 5.1 - 0.4 = 7.32 ns for the
pixel input path to its register and 12.82 - 5.8 - 0.4 = 6.62 ns for the RGB
output path with its 40 fF load. A port register whose clock arrives away
from the mean gains or loses the difference, at most half the skew budget.
On ``hclk`` each AHB path has 20 - 10 - 0.6 = 9.4 ns.

IR drop
~~~~~~~

Static IR drop must stay within 3% of the supply on each rail, 54 mV at
1.80 V. The analysis counts 3 mW for each macro, 30 mW in all, on top of the
cells' power from the workload activity, and feeds the grid at the met5 pins
on the west and east edges. The macro current reaches the stripes through the
straps over the rings. The block's 3% is its own share of the chip's budget
(see "nr_demosaic integration notes").

Verification
------------

Reference model
~~~~~~~~~~~~~~~

The reference model is written in Python from this specification and is
bit-exact with the RTL. It reads the 22 settings words exactly as software
writes them, runs one frame and writes the expected RGB words. A generator
beside it writes the test cases into ``tests/cases/``, one frame per case.
Each case has a settings file, an input file and an expected output file in
hex, plus an index of names and sizes. The images are smooth gradients with
edges and seeded noise, so noise reduction and the direction vote both do
real work.

Testbench
~~~~~~~~~

The self-checking testbench is written from this specification, not from the
RTL. It programs each case over the AHB port, streams the input, compares
every output pixel and its flags with the expected file and checks the output
timing against the input's plus LAT. You select a run with ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it checks
   * - workload
     - full 1,536-pixel lines at exactly H_MIN and V_MIN, two frames, and
       the throughput figure
   * - sensor
     - 1,280-pixel lines with 280 idle cycles, output frames keeping pace
       with input frames
   * - phases
     - every CFA phase and NR off
   * - sizes
     - the smallest frame (8 x 8), the tallest (8 x 2,047), widths that are
       not a multiple of three, a flat and an extreme image, and the
       zero-weight path
   * - gaps
     - random gaps inside lines, with the output gaps following the input's,
       on two seeds in one run (``+seed=1 +reseed=7``)
   * - errors
     - each error in turn (including a pixel inside H_MIN and a start of
       frame one cycle before V_MIN), its sticky bit, W1C clearing and a
       correct next frame, a too-large HEIGHT corrected by an update taken
       at an early start of frame, and error events and clears swept over
       the ``hclk`` phase
   * - update
     - settings updates on consecutive frames with software polling pending,
       an update meeting a start of frame, and ERROR on writes while pending
   * - core_reset
     - ``rst_n`` alone in mid-frame, in mid-handshake and with settings half
       staged, one-cycle resets (shorter than the port's minimum) with a
       start of frame in the first accepted cycle, every following frame
       checked against the committed settings, ``rst_n`` falling 0 to 10
       ``clk`` cycles after the edge that takes a one-pixel line, each time
       0.35 to 0.65 of a period after an edge, at six ``hclk`` phases, with
       SHORT_LINE and ERROR recorded from one cycle on, and ``rst_n`` falling
       0.4 of a period after and 0.3 before the edge that takes a start of
       frame with an update pending
   * - power_up
     - both resets released in either order, software programming the block
       before the first frame, staging writes during a core reset, the
       reset values after both resets, and a fabric reset alone in test
       mode with two error toggles at 1, which sets no sticky bit
   * - fabric_reset
     - ``hresetn`` alone while pending, a start of frame within two core
       cycles of it, unchanged active settings, and a write and a read in the
       first cycle after release
   * - ahb
     - every register, reset values, sizes, misaligned and unmapped
       addresses, the two-cycle ERROR and back-to-back transfers
   * - status_error
     - ERROR at reset and after each error alone, one of two errors cleared,
       the last cleared with a read in the next transfer, writes to bit 3
       alone and with other bits, reads in the first transfer after a core
       and a fabric reset, and five clears timed against an error event from
       one ``hclk`` edge before to one after

Every STATUS read of every run checks that bit 3 (ERROR) equals the OR of
bits 12:8.

A unit testbench of the AHB slave alone, ``tb/ahb_slave_crossing_tb.sv``,
changes ``err_toggle`` and core in reset one ``hclk`` period apart, an order
that the whole block never produces in RTL simulation. In test mode the
toggles fall one period before core in reset rises, with it and one period
after it, and no sticky bit or ERROR may be set during or after the core
reset, while a later event is still recorded. In functional mode a toggle
change during or just before a core reset must be recorded, and in either
mode a fabric reset with toggles at 1 must set nothing.
``make crossing-bench`` runs it in CI and in ``make signoff``.

Figures
~~~~~~~

The workload run prints ``FIGURE mpix_per_s``. For every output line it
divides the pixel count by (last cycle - first cycle + 1), takes the least
value over the frame and multiplies it by 1,000 over the period in ns. A line
with one lost cycle reads below the goal of 78.0. The sensor run checks that
output frames keep pace with input frames. The workload run also writes the
activity for the power and IR analysis.

Beyond the testbench, the sign-off checks the RTL and netlists, equivalence,
the clock-domain crossings, timing in both modes at the slow and fast corners,
the layout, the power grid, IR drop, DRC and LVS. The project's own scripts
add a scan shift simulation through every chain, a four-state simulation that
shows no control output unknown after reset, the unit testbench of the AHB
slave, the floorplan and scan targets on the placed design, the report of the
three manufacturability rules, the reset spacing at both corners, the check
of the spare cells on the routed layout, and the reset reach check below.

Reset reach check
~~~~~~~~~~~~~~~~~

RTL simulation has no tree delays, so it cannot show what the asynchronous
assertion of ``rst_n`` does to registers outside the core reset. ``make
reset-reach`` reads a gate-level netlist with the cell functions of the
Liberty and traces the fall of ``rst_n`` in functional mode (``test_mode``
and ``scan_en`` low, ``hresetn`` high and the fabric-reset flag set). It
follows the fall through logic that the case leaves open and through the
clear and set pins of the registers that it clears, and it records every
data, enable and clock pin it reaches on a register, clock gate or macro
outside the core reset. A clock gate counts as outside when any register
behind it is. Each such pin must match an entry of
``scripts/reset_reach.toml``, which gives its outcome, and an entry that
matches nothing fails. An entry marked ``single_source`` also requires each
of its pins to change with one source only (the reset itself or one cleared
register), so that the pin sees at most one edge while the reset asserts.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Entry
     - Outcome
   * - start-of-frame flop of the settings copy
     - takes the reset at a ``clk`` edge, so every copy of the copy's clock
       gate and the acknowledge read one value (single source)
   * - error toggles and hold counts
     - each reads its pixel's registered error, whose clear can only
       withdraw the event (single source)
   * - first stages of the ``hclk`` synchronizers of core in reset and
       frame active
     - sample one core register each (single source)
   * - line buffers, window registers and pipeline data
     - hold nothing that a core reset keeps, and the first frame after the
       release reads none of it before writing it

The check runs in CI on the placed netlist and in ``make signoff`` on the
hand-off netlist, whose clock tree holds the copies of the clock gates. It
covers the assertion only. The release is synchronous and is timed by the
recovery and removal checks.

Planted faults
~~~~~~~~~~~~~~

Each of the project's own layout, netlist, scan and spare checks has a fault
that is planted in a copy of the built files, listed as a ``[[fault]]`` of
``signoff/nr_demosaic.toml``. The sign-off copies the project with its build,
runs the fault's script from ``tests/faults/`` on the copy and then the same
make target that ``make signoff`` runs, with ``CHECK_ON=`` or ``PLACE_ON=`` so
that nothing is rebuilt. The target must fail and print the words of the
fault, and it must pass on an undamaged copy. Each script picks its victim by
a fixed rule and prints what it changed. You run the faults with
``signoff run signoff/nr_demosaic.toml --only faults``. Because the
simulation build takes most of two minutes, the scan fault is planted only in
a release run (``signoff run signoff/nr_demosaic.toml --release``), which
always runs every check.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Fault
     - Check
     - What it proves
   * - A met3 segment over 3 um of the first clock trunk by name between
       buffers, and one of the first tap net into a clock gate, are moved
       to met2 in the routed DEF
     - Rule 1 of the rules report
     - The trunk trace passes through the clock gates, and a segment below
       met3 longer than a pin landing is counted on either kind of net
       (two violations, where a trace that stops at the gates finds one)
   * - The nearest logic cell west of the first padded cell by name slides
       into its padding
     - Rule 2 of the rules report
     - A padding site that holds anything other than fill is counted
   * - A signal net gets a met4 wire on the reserved track beside its first
       long met4 segment clear of the macros
     - Rule 3 of the rules report
     - Signal wires are judged on the reserved tracks, not only the power
       stripes
   * - The synthesized netlist gets extra buffers worth 12% of its cell area
     - Floorplan check, utilization
     - The utilization follows the netlist, and five points more leave the
       46% band
   * - A run of flops of chain 1 moves into chain 0 by three SCD connections
       in the placed DEF, so chain 0 is 20% above the mean
     - Floorplan check, chain balance
     - The chains are traced through the placed connections, and an
       unbalanced set that still traces is caught
   * - A 0.6 x 2 um met4 obstruction is added across the first reserved
       track of the abstract
     - Reserved-track check of the abstract
     - A short obstruction outside the macros closes a track
   * - The pin group of the first port that is not a clock is removed from
       the slow-corner Liberty
     - Views check
     - Each timing model is compared with the netlist port by port
   * - A resistor in series with the driver of the first leaf net of ``clk``
       by name adds about 1 ns in the slow-corner SPEF
     - Clock report
     - The report reads the extracted parasitics and judges every sink of
       ``clk`` against the insertion and skew limits
   * - A resistor on the net from ``hresetn`` to the fabric-reset flag's
       clear delays it by about 3 ns in the slow-corner SPEF
     - Reset spacing report
     - The report reads the extracted parasitics, and a layout that needs
       more than the integration notes' spacing fails
   * - The start-of-frame flop of the settings copy becomes a flop with its
       clear on the core reset net, in a copy of the hand-off netlist
     - Reset reach check
     - A capture outside the core reset that the assertion reaches through
       logic (here the acknowledge and every copy of the copy's clock gate)
       and that the check's list does not hold is caught
   * - The scan enable of the first scan flop of the hand-off netlist is
       moved to a tie-low net
     - Scan shift simulation
     - A chain that traces but does not shift is caught by the simulation
   * - The first input on the first spare tie net by name is taken off it in
       the routed DEF, so it floats
     - Spare listing check
     - Every spare input is traced to its group's tie cell in the layout,
       not only in the listing
