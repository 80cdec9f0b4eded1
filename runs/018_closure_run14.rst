Run 14: the tap sizes, and an ECO stage built on the router's routed repair
===========================================================================

Run 13 left the flow at a clean finished layout (trial 13q: setup +0.242 ns
and hold +0.090 ns at sign-off, no router violation) and an ECO stage that
did not converge. The sign-off's clocks, slack, electrical and parasitics
checks on that layout found 222 pins over the 0.75 ns slew limit on 34 nets
and 20 clock pins over 150 ps at the typical corner. Run 14 reads those
nets, fixes the tap sizes in the tree stage and rebuilds the ECO stage.
Every trial ran on run 13's placement (the stages up to placement are
unchanged and were reported up to date); trials named "t" ran the ECO
script directly on a copy of a finished database.

Causes read from trial 13q
--------------------------

Tap nets (148 of the 222 pins)
    Four taps drive 28 to 51 gate copies and stand-ins each, and the
    balance rounds of the tree stage had stepped them down to clkinv_4 and
    clkinv_8 with no bound on their loads' slew: 0.93, 0.87, 0.79 and
    0.77 ns at the sign-off's slow corner.

Data nets (74 pins on 30 nets)
    Every one had over 1.2 ns of setup slack. Each has a small driver on a
    wire that the detailed router led round crowded rows: a buf_1 on 285 um
    of wire for 96 um between its pins (72 fF, 1.33 ns), a buf_4 later on
    2,317 um for 310 um. Seven of the nets lie at the north-west corner of
    SRAM ``u_dm_lines.u_line4`` (x 2056 to 2137 um, y 620 to 900 um), where
    the macro's control pins share the mouth of the channel between
    ``u_dm_lines.u_line3`` and ``u_dm_lines.u_line4`` with both macros'
    data wires. The band is 212 um tall, and its rows are 83% full after
    the tree and repair.

Clock-pin slew at the typical corner
    One clkbuf_16 leaf (``clock_leaf_272``, 21 registers, 560 um of wire for
    367 um between its pins) reads 0.267 ns at the slow corner and 165 ps at
    the typical one. A leaf at 0.240 ns reads 148 ps.

Own clock skew
    ``make clock-report`` on trial 13q's finished layout: insertion
    3.442 ns (met), skew 0.731 ns against 0.6 ns.

Trials
------

ECO trials start from a copy of a finished database: 14a and 14c to 14i
from trial 13q's (commit 8aa9e03's flow), 14k to 14n and run 14 from 14j's
(taps at clkinv_16). Trials 14a, 14c, 14d and 14f ran the ECO script by
hand without the clock-trunk hook that make exports, so their trunk nets
were not held to met3 and met4 and their trunk-layer counts (up to 180
wires) say nothing of the stage; every later trial and run 14 had it.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - 14a
     - ECO: each violating net's driver takes the smallest larger size of
       its family that meets the bound (0.70 ns; register clock pins
       0.21 ns); leaves and taps at their largest size split; repair with
       buffers for the rest; incremental routing
     - 295 cells changed; incremental global routing overflowed at
       (2028.6, 676.2) um, beside the corner of ``u_dm_lines.u_line4``; the
       detailed route fell from 11,814 to about 2,900 violations and stopped
       there. Stopped.
   * - 14b
     - tree stage: a tap keeps the inputs it drives under 0.55 ns on
       estimated wires
     - global routing no longer converged (273 tracks over on 221 gcell
       edges, 188% at (2070, 662) um, the same corner); the route stage's
       repair then inserted 2,210 buffers and setup fell to -12.88 ns.
       Dropped.
   * - 14c
     - ECO: a whole new detailed route after each round
     - round 1 routed clean, but brought 143 new slew misses and failing
       setup. Stopped.
   * - 14d
     - ECO: the router's own repair of routed layouts alone
     - no router violation; sign-off view: setup +0.241 ns, hold
       +0.0895 ns, 167 pins over (148 on tap nets, 3 data nets), the same
       20 typical-corner clock pins
   * - 14e
     - the router's own repair of clock trees, then 14d
     - clk unchanged (skew 697 ps, 161 pins over), hclk skew 402 to
       525 ps. Dropped.
   * - 14f
     - clock round (sizing, splits, hold-backs, port pads) with every cell
       free in legalization, then 14d
     - 5,902 cells moved by up to 145 um, setup -1.66 ns on a carry chain
       whose cells had moved
   * - 14g
     - cells within 30 um of a changed one free
     - 512 cells moved, some 128 to 199 um into a strip beyond the band;
       setup -2.77 ns, read on a copy that saved the database after the
       clock round; with hold-backs as well, 1,981 cells moved and setup
       fell to -1.42 ns
   * - 14h
     - every cell but the changed ones locked
     - five resized taps were left firm over their neighbours; the router
       found no way into the pins beside them (DRT-0073)
   * - 14i
     - taps freed for legalization; a leaf at clkbuf_16 hands registers to
       other leaves of its gate; a last sizing round for data nets
     - after the routed repair setup +0.001 ns, hold +0.037 ns, 4 pins over;
       the sizing round moved a scan flop 278 um and left setup at
       -0.113 ns, and 11 scan-enable pins at 1.07 ns, which the repair had
       not seen under case analysis
   * - 14j
     - tree stage: taps stay at clkinv_16 (six threads)
     - global route +0.172 ns, repaired +0.246 ns, finished +0.087 ns and
       hold +0.109 ns, no router violation; sign-off view: setup +0.417 ns,
       hold +0.101 ns, tap nets 4 and 8 at 0.796 and 0.758 ns, 181 pins over
       in all, 68 clock pins over 150 ps on three leaves
   * - 14k
     - first ECO on 14j's layout: clock round (taps split where over
       0.70 ns, leaves hand registers or split), routed repair, sizing
       round with its own revert of far moves
     - 34 slew pins and 1 load pin left on 12 nets, setup +0.041 ns, hold
       +0.060 ns; a split leaf and its gate copy landed 232 um from their
       registers, and their gate's enable and test-enable nets reached 1.18
       and 1.00 ns
   * - 14l
     - on 14k's database: the 18 data nets over 0.70 ns routed again with
       the other nets giving way
     - no router violation, 13 of the 18 nets under 0.70 ns (one from
       2,317 um of wire to under 700), setup +0.037 ns, hold +0.060 ns
   * - 14m
     - the sizing round lets the cells within 12 um in the same row give
       way (legalizer bound 12 um)
     - one cell moved 907 um; setup failed. Stopped.
   * - 14n
     - no leaf split; routed repair twice, each followed by the first-nets
       route; sizing only where the larger cell fits in place
     - 8 slew pins on 3 nets left (o22ai_1 1.40 ns, inv_2 1.14 ns,
       nor4bb_1 0.85 ns); sign-off view: electrical 8 pins, slack passes
       (+0.292 ns, +0.039 ns), 44 clock pins over 150 ps at the typical
       corner (worst 184.9 ps) on a leaf that had taken registers 380 um
       away

Changes
-------

- Tree stage: taps stay at clkinv_16; the balance rounds size only gates,
  stand-ins and leaves (commit 7f9f73b).
- ECO stage, rebuilt (commits after 7f9f73b):

  1. Clock round. Each clock net with a load over its bound gets the
     smallest larger size of its driver's family that meets it (0.70 ns at
     clock-cell inputs, 0.23 ns at register and macro clock pins, at the
     slow corner); a tap at clkinv_16 still over 0.70 ns splits its net with
     a copy beside it; a clkbuf_16 leaf over 0.235 ns hands its farthest
     registers, up to half, to the nearest leaves of the same gate that are
     at most 30 um farther and hold under 24; input ports' hold paths get a
     delay cell where they are within 0.06 ns. Only the changed cells are
     legalized, every other cell locked, and a resized cell that would move
     over 10 um keeps its size and place. The nets whose pins changed are
     routed again incrementally, and the router's own mending takes what is
     left.
  2. The router's own repair of routed layouts (repair_routed_timing through
     the tool hook) repairs slew, load, setup and hold with scan_en freed,
     routes the changed nets and takes back each round that leaves
     violations or loses more than it gains.
  3. The nets still over their bounds are routed again with the other nets
     giving way (the router's first-nets option), the repair runs once more,
     and what is still over is routed again first, sized where the larger
     size fits in place, and routed again first.
  4. Cleanup of trunk layers, antennas and router markers; fill; metal-hole
     patches; the last check fails on any slew, load, antenna, trunk-layer,
     routing, and2_0 or hole miss.

- Hold-backs of the earliest registers are no longer made: legalizing their
  buffers in the full rows moved 1,981 cells (trial 14g, setup -1.42 ns).

Run 14
------

Run 14 is ``make eco`` at commit 9ab54cf on the finished layout of commit
7f9f73b (trial 14j's flow at eight threads: the same databases, to the byte,
as at six), followed by the whole ``signoff run`` on the ECO stage's saved
layout, since the stage itself failed its last check.

ECO stage (log excerpts from ``build/flow/eco.log``)::

    eco: clock_tap4 at its largest size, 24 of its loads moved to clock_tap4_split
    eco: clock_leaf_273 keeps its registers at 0.271 ns; its net is routed again first
    eco: clock_tap8 at its largest size, 29 of its loads moved to clock_tap8_split
    eco: 2 clock nets split, 5 leaves gave registers to others
    eco: clock round, 9 new or resized cells, 0 cells moved, up to 0.00 um (none)
    eco: 33 nets over their bounds routed again first
    eco: _03586_ buffered beside its driver _26576_
    eco: _22599_ buffered beside its driver _42704_
    eco: slow setup 0.052 ns (TNS 0.000), fast hold 0.053 ns (TNS 0.000)
    eco: left after the last check, slew 5, capacitance 2, bounds 8, antenna 0,
         route 0, trunk 0, and2_0 0, setup 0, hold 0, holes 0

What is left in the stage's own extraction: two nets in the full north-east
of the band whose buffers found free sites only far from their drivers
(``_42704_/Y`` 3.14 ns, ``_26576_/Y`` 1.56 ns, with the load pins of those
drivers), and ``u_dm_lines.u_line4.u_sram/addr0[5]`` at 0.88 ns. Three other
nets that were left so in trial 14n were mended by buffers beside their
drivers.

``make clock-report`` (the script on the ECO database): insertion 3.537 ns
against 3.5 ns and skew 0.960 ns against 0.6 ns (latest 3.537 ns at
``u_normalize.result_even[0]``, earliest 2.577 ns at
``u_weight.g_candidate[4].g_used.s3_weight[4]``). Holding the taps at
clkinv_16 took away the step that had evened out the tap branches, and the
ECO stage makes no hold-backs any more.

Whole sign-off on run 14's layout
---------------------------------

``signoff run signoff/nr_demosaic.toml`` at commit 9ab54cf, on the DEF and
GDS that the ECO stage saved before its last check (the Makefile's
``signoff`` target stops at the failed stage, so the command was run by
hand; ``signoff/pending`` still held run 12's rows). Excerpt of its
summary::

    PASS  parasitics   3 of 3 items passed
    PASS  antenna      1 of 1 items passed
    OPEN  electrical   9 of 19 items passed
            fail slew/func/ss_100C_1v60: 5 pins over; worst slew_buffer16277/A 3.022 ns (at most 0.75)
            fail capacitance/func/ss_100C_1v60: 1 pins over; worst _42704_/Y 44.88 fF (at most 20.15)
    FAIL  slack        48 of 49 items passed
            fail pending/*: nothing fails under the pending row nr_demosaic:slack: remove the row
    OPEN  clocks       14 of 16 items passed
            fail slew/func/tt_025C_1v80: 157.93 ps (at most 150), u_direction.h_less[0]$_DFF_P_/CLK; 21 of 6335 pins over
    PASS  routing      6 of 6 items passed
    PASS  lvs          10 of 10 items passed
    FAIL  drc          3 of 4 items passed
            fail pending/*: nothing fails under the pending row nr_demosaic:drc: remove the row
    ERROR rebuilt      0 of 1 items passed
            error run: rebuilt.built: there is no file build/views/nr_demosaic.lef
    FAIL  record       16 of 18 items passed
            fail excepted_endpoints: 24647, recorded as 24639 (within 0.02)
            fail wire_length_um: 2.894e+06, recorded as 2.8019e+06 (within 5.6e+04)
    SIGNOFF FAIL nr_demosaic (not signed off): 25 passed; failed: drc, slack, rebuilt, record; open: clocks, electrical

Figures: setup +0.263 ns and hold +0.039 ns (worst over corners and modes),
port skew 0.362 ns, DRC 0 markers, 0 router violations, power 97.35 mW, IR
drop 0.063%, wire 2.894 m, clock-pin slew 157.9 ps at the typical corner.

Before and after, against run 12 (release 1.0):

.. list-table::
   :header-rows: 1

   * - Item
     - Run 12
     - Run 14
   * - Hold, worst corner
     - -0.002 ns (2 pix_in_data endpoints)
     - +0.039 ns
   * - Setup, ss_100C_1v60
     - +0.367 ns
     - +0.263 ns
   * - hclk port-register skew
     - 1.823 ns
     - passes (port skew 0.362 ns)
   * - Pins over the slew limit, ss_100C_1v60
     - 20 (hclk buffer inputs, 0.756 ns)
     - 5 on one net (3.022 ns), 1 load pin at 44.88 fF
   * - Clock pins over 150 ps, tt_025C_1v80
     - 313 (worst 194.8 ps)
     - 21 (worst 157.9 ps)
   * - DRC markers
     - 1 (m3.7)
     - 0
   * - Own clock report: insertion, skew
     - 3.473 ns, 0.621 ns
     - 3.537 ns, 0.960 ns

``signoff/pending`` now holds run 14's misses: the clocks and electrical
rows with run 14's figures and the own clock targets; the slack and drc rows
are removed, since nothing failed under them.

What is left, and next steps
----------------------------

- The last data net (``_42704_``) and the ECO stage's failure: the band's
  north-east rows are full, so neither a larger driver nor a buffer found a
  free site near it. Next: leave room there in placement (a density bound
  on the band's east end, or cell padding near the channel mouths), or move
  the driver next to its load.
- The 21 clock pins: registers about 380 um from ``clock_leaf_341`` in the
  north strip; the tree stage's hand-out by distance should give them a leaf
  in the band.
- The own clock targets: with the taps at one size, the tap branches need
  another way to be evened out (a delay cell ahead of the light taps in the
  tree stage), and the hold-backs of the ECO stage need rows with room.
- Once the ECO stage passes: ``make update-views`` and one whole
  ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout.
- Trial 14o, run 14's ECO with a buf_2 in place of the buf_4 beside drivers
  that cannot grow (six threads, on the same finished layout), left 14 slew
  pins and 1 load pin, setup +0.017 ns and hold +0.050 ns in the stage's own
  extraction: the smaller buffer did not find sites nearer the drivers, and
  drove the long nets worse. The buf_4 stays.
