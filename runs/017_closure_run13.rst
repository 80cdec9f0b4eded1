Run 13: closing the release misses by class
===========================================

Run 12 (release 1.0) ended in SIGNOFF FAIL on five items: the hclk
port-register skew and the typical-corner clock-pin slew (clocks), 20 hclk
buffer inputs at 0.756 ns (electrical), a 2 ps hold miss on a pixel input
(slack), one met3 hole (drc), and the project's own clock skew of 0.621 ns.
Run 13 takes each at its cause. Every trial started from run 12's placement:
the inputs of synthesis to placement did not change, so the stages up to
placement were taken over from the release build and reported "up to date".
All trials ran at eight threads.

Causes read from run 12
-----------------------

hclk port skew
    The tree stage gave the tree builder the hclk port net and every hclk
    gate output as nets of their own (``-clk_nets``). It then built each
    gated branch alone and balanced none against the free registers: the
    sign-off found ``u_ahb.hresp`` at 1.329 ns against a mean of 3.152 ns,
    228 of 714 port registers outside 0.6 ns.

Typical-corner clock-pin slew
    The 313 pins over 150 ps hang on 16 drivers (read from the sign-off's
    ``sta.tsv`` and the routed database): 12 leaves that the balance rounds
    had stepped down to clkbuf_8 on 18 to 24 registers, 3 ECO hold-back
    buffers (clkbuf_8 on 21 to 24 registers) and 2 clkbuf_16 leaves in
    part. A leaf once stepped down could not step back up, since every move
    went one way only. Across 3,444 clock pins the slow-corner slew is 1.54
    to 1.69 times the typical one (mean 1.59), so 150 ps at the typical
    corner is about 0.23 ns at the slow one.

Electrical
    The 20 pins are inputs of hclk tree buffers, at 0.756 ns in the
    sign-off's extraction, where the ECO stage's own extraction had them
    under its 0.72 ns sizing bound.

Hold
    ``pix_in_data[1]`` to ``u_stream.in_data[1]`` was +0.032 ns in the ECO
    stage's extraction and -0.002 ns in the sign-off's. At the fast corner
    only port paths were within 0.05 ns (6 endpoints; the next was
    +0.068 ns), since a later capture clock is not offset there by a later
    launch.

m3.7
    ``flow/find_holes.py`` on run 12's GDS finds one met3 hole of
    0.0961 um2 at (1422.18, 886.705) to (1422.495, 887.01) um. The routed
    database shows net ``_11979_`` closing a loop of met3 round it. A
    patch of that net over the hole's rectangle, written to a copy of
    run 12's layout and streamed again, left no hole (the same script,
    0 holes).

Changes
-------

- Tree stage: the hclk tree is built by the tree builder once the clk
  structure stands, with every net of that structure (770 nets) skipped, so
  it clusters, copies gates and balances the whole hclk tree. Its own
  estimate: 2.80 to 2.91 ns, 111 ps of skew. A clk leaf steps down only
  where its register pins stay under 0.18 ns at the slow corner.
- Route stage: nets of paths within 0.3 ns of failing take no margin repair.
- ECO stage: the hole check and patch; slew bounds of 0.70 ns at clock cell
  inputs and 0.21 ns at register and macro clock pins; splits only on a
  0.70 ns miss, with a tap's copy beside it, a trunk copy with the wide
  rule, a leaf's gate copied with it, no split of a copy, unique names;
  hold-backs of more than 12 registers on clkbuf_16, none when a fifth of
  the tree would need them; input-port hold kept to 0.06 ns by delay cells;
  rounds that stop when the limit misses no longer fall, design-only
  cleanup passes, and a reroute of the nets in the router's last
  violations.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Trial
     - Change
     - Result
   * - 13a
     - hclk by the tree builder with the clk nets skipped; leaves stepped
       up on slew whatever their last move; ECO with the new bounds
     - placement tree: hclk 2.80 to 2.91 ns. Global route +0.066 ns,
       repaired -0.089, finishing -0.285 ns. The ECO first counted hold
       buffers (clock buffers on data nets) as clock drivers and sized
       903 cells; with that mended, splitting ten leaves under their own
       gates slowed the gates (an sdlclkp_4 from 0.56 to 0.77 ns), the
       latest register came to 3.811 ns, and 4,918 registers were held
       back; legalization moved one buffer 595 um and the round's route
       left 12,727 violations. Stopped.
   * - 13b
     - a leaf steps down only within its bound (no step back)
     - the same tree as 13a, to the byte
   * - 13e, 13f
     - a split leaf's gate is copied with it; hold-back skipped above a fifth
     - latest register after the splits 3.430 ns; 22 groups held back.
       Round 2: 160 hold buffers at a 0.06 ns margin, incremental global
       routing 983% over near (2014.8, 676.2) um, 15,426 routing
       violations left, all within x 1950 to 2100, y 600 to 800 um.
       Stopped.
   * - 13g
     - slew bounds on every tree level (0.55 ns at clock cell inputs,
       0.16 ns at registers), splits of taps and leaves in the tree stage
     - placement tree 2.30 to 2.87 ns; but the route stage's margin repair
       found 2,242 slew misses, inserted 1,908 buffers and took setup from
       -0.176 to -3.384 ns; finishing -4.151 ns, routed tree 2.75 to
       3.82 ns. Dropped (tree script kept out of the repository).
   * - 13h, 13i
     - 13g with near-critical nets kept from the margin repair (13h also
       ran a second repair without a margin)
     - 13h: the second repair inserted 29,002 buffers (-40 ns); 13i:
       -4.511 ns before setup repair. Stopped.
   * - 13j
     - 13b's tree with the route-stage protection (66 nets)
     - global route +0.066 ns, repaired +0.124 ns, finishing +0.019 ns,
       hold +0.089 ns; routed clk 2.711 to 3.442 ns. A clean clone built
       the same databases to the byte. ECO with a general 0.06 ns hold
       margin: 117 hold buffers in round 2 and 722 routing violations
       beside the SRAM ``u_dm_lines.u_line4`` corner (x 2056 to 2076,
       y 660 to 700 um). Stopped.
   * - 13k to 13m
     - hold margin on input ports alone; no split of a copy; unique names
     - 13k stopped on a name clash (a tap split twice); 13m's round 3
       left 14,150 violations at the same corner after 208 slew misses.
       Stopped.
   * - 13n
     - splits only on 0.70 ns misses, trunk copies keep the wide rule
     - misses by round 282, 47 (slew) and 2 (load), 16 and 2, then 28 and
       1; round 4 left 541 routing violations at the same corner. Stopped.
   * - 13o
     - rounds stop without gain, design-only cleanup, reroute of the nets
       in the router's report
     - rounds as in 13n up to the third; the fourth was skipped (misses 28
       against 18). The first cleanup pass raised the misses to 81 slew,
       2 load and 5 antenna, and the second left 651 routing violations at
       the same corner. Stopped.
   * - sign-off on 13j
     - ``signoff run --only clocks,slack,electrical`` on 13j's finished
       layout (a scratch clone whose ``eco.def`` and GDS were 13j's
       finishing ones)
     - not a valid measurement of the clock tree. It reported every clock
       and slack item passed and 65 data pins over 0.75 ns, but the
       finishing layout still names each scripted clock net after its
       driving cell (only the ECO stage renames them), and the sign-off's
       timing could not annotate those nets from its parasitics (STA-1652
       on ``clock_leaf_*`` pins; run 12's first sign-off attempt met the
       same). Its clock figures are therefore not used.
   * - 13p
     - the ECO left the trunk inverters alone and held register clock pins
       to 0.27 ns, on the strength of that reading
     - stopped in its second round when the reading was found invalid; the
       change was dropped
   * - 13q, sign-off on the finished layout
     - the tree stage renames every net that shares its cell's name; then
       ``signoff run --only clocks,slack,electrical,parasitics`` on the
       finished layout, as above
     - the same layout as 13j (finishing setup +0.019 ns, hold +0.089 ns).
       Parasitics passed, so the reading is valid. Clocks: every port-skew
       item passed, hclk included; the typical-corner pin slew has 20 of
       6,335 pins over 150 ps, worst 164.7 ps at
       ``u_dm_lines.unpack4[22]`` (a leaf beside the SRAM corner). Slack:
       every item passed before any ECO, setup +0.242 ns, hold +0.090 ns.
       Electrical: 224 pins over 0.75 ns at the slow corner, 148 of them
       inputs of gate copies and stand-ins on the tap nets (up to
       1.013 ns), the rest on data nets (worst 1.329 ns). So the ECO's
       reading of the tap loads was right, and 13p's change would have
       left them failing.

Weaknesses found
----------------

- The SRAM corner at (2076.2, 697.7) um, where the channel west of
  ``u_dm_lines.u_line4`` meets the band, is the one place where the ECO's
  incremental routes failed in every trial that changed cells there. The
  finishing stage routes it clean; a placement density limit there would
  treat the cause and was not tried.
- The repair tables of the router's timing repair read setup with "wires
  taken a little worse": they showed -1.075 ns where a plain timing of the
  same changes read -0.083 ns. Setup misses counted by the ECO come from
  its extraction, not from those tables.
- The 13g tree (slew bounds and splits in the tree stage) gave the best
  placement figures but made the route stage's margin repair buffer 2,242
  nets; why was not found.
- A sign-off run on a finishing-stage layout could not judge the scripted
  clk tree while its nets kept their cells' names until the ECO stage; the
  tree stage renames them since 13q.

Status
------

At the end of run 13 the flow at HEAD builds the stages up to finishing
clean (the same to the byte in a clean clone, checked before the rename of
13q), but its ECO stage does not converge (13o), so ``make signoff`` is
expected to stop there. No whole sign-off ran on a layout of this flow. Release 1.0 (run 12, commit
86748cc) stays the released layout, and ``signoff/pending`` still lists its
misses. The next steps, in order:

#. The tree stage renames its nets (13q, committed), so a sign-off run on
   the finishing layout now reads the clk tree.
#. Hold the tap loads under 0.75 ns in the tree stage itself, where the
   balance rounds stepped taps down to clkinv_4 and clkinv_8 without a slew
   bound, instead of splitting taps on the routed layout. The 13g bounds
   did this but upset the route stage's repair; the cause of that is open.
#. Keep new cells away from the SRAM corner at (2076.2, 697.7) um, or
   lower the placement density there, so that ECO routes close; the 20
   clock pins over 150 ps are beside it too.

