Run 15: room in the band's rows, and taps sized under a bound
============================================================

Run 14 left two sign-off misses (electrical: one net; clocks: 21 pins over
150 ps at the typical corner), the project's clock targets missed
(insertion 3.537 ns, skew 0.960 ns) and an ECO stage that failed its last
check, so ``make signoff`` stopped there. Run 15 reads the common cause of
the first two in the placement, fixes it there, and then evens out the tap
branches in the tree stage.

Causes read from run 14
-----------------------

Electrical, ``_42704_/Y`` (3.02 ns, 44.9 fF)
    On the finished layout the nor4bb_1 drove one buf_1 34 um away at
    0.853 ns against the 0.75 ns limit: it lies on a path within 0.3 ns of
    failing, which the route stage keeps from its slew margin. In the ECO
    stage nor4bb_2 found room only 191 um away and was taken back, and the
    buf_4 put beside the driver was legalized 190 um away, at (2433, 997)
    um, so the net became 190 um of wire into a buffer and 209 um back.

Clock-pin slew, ``clock_leaf_341``
    The leaf of ``u_direction.u_stage2_gate`` stood at (2419, 1285) um, 440
    um from its farthest register in the band at (2346, 915) um. The tree
    stage put it at its registers' centroid, and legalization found the
    nearest free site that far north in the strip.

Common cause: no free site in the east of the band
    Rows by 100 um of x and 50 um of y on the finished layout (logic cells,
    fill and decap left out): 88 to 93% across x = 0 to 1,100 um and
    1,700 to 2,500 um, 35 to 54% across x = 1,100 to 1,600 um. The npc.2
    padding of the pin-dense cells takes one site on each side of them,
    which fills what the 7 to 8% left over, so no gap held a buf_4 or a
    clkbuf_16 in the east. The placer's log shows why: it judged the
    band's routes badly overfull and raised its target density, where it
    swells cells for routes, to 0.9899 (``GPL-0079``), its own cap of 0.99.
    The middle of the band, where the routes between its two ends cross, is
    the tightest area of global routing on every layout (146% of what
    detailed routing fills at (1311, 897) um on run 14), so the placer
    pushed cells out of it and packed the ends.

Own clock skew
    Per tap on run 14's ECO layout, the light tap in the middle of the band
    (``clock_tap5``, SRAM clock pins and a few registers) arrived earliest,
    2.58 ns, and the heavy taps 9 and 10 in the east latest, up to 3.54 ns.

Trials
------

All trials ran the make targets of the named flow in a folder of their own
from run 14's floorplan and power grid (unchanged): 15a to 15d from
placement, 15e to 15g from the tree stage on 15c's placement. "Sign-off
view" means ``signoff run --only clocks,slack,electrical,parasitics`` on
the ECO stage's layout, where clocks and electrical failed only on their
run-14 rows in ``signoff/pending``, under which nothing failed any more.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - 15a
     - placement: ``-routability_max_density 0.85``
     - band ends mostly 75 to 83% at placement, middle 48 to 65%; global routing
       17 to 22 gcell edges short, tightest 157% at (1270, 842) um;
       detailed routing left 4,743 violations (3,457 shorts, 1,271 spacing),
       all but a few at x = 1,100 to 1,400 um, and 589 antenna nets.
       Stopped.
   * - 15b
     - placement: cap 0.88
     - band ends mostly 74 to 85%, middle 41 to 52%; detailed routing left 4,033
       violations and 574 antenna nets. Stopped.
   * - 15c
     - cap 0.85, and a placement blockage of 40% density over the band from
       x = 1,100 to 1,500 um while placing globally
     - ends mostly 74 to 86%, middle 27 to 36% at placement; leaves within 163 um
       of their registers (440 um on run 14); routed clean, finished
       +0.473 ns setup and +0.108 ns hold; the ECO stage passed its last
       check (one data net buffered beside its driver); sign-off view:
       setup +0.598 ns, hold +0.085 ns, electrical and clocks met; own
       clock report: insertion 3.090 ns, skew 0.648 ns
   * - 15d
     - cap 0.88, blockage of 45% from x = 1,150 to 1,450 um
     - routed clean (tightest global routing 138%); finished +0.399 ns and
       +0.077 ns; ECO passed; sign-off view: setup +0.531 ns, hold
       +0.058 ns, electrical and clocks met; insertion 3.115 ns, skew
       0.672 ns
   * - 15e
     - 15c, and leaves may step down to clkbuf_2 under their pin bound
     - finished +0.354 ns and +0.104 ns; ECO passed; sign-off view: setup
       +0.491 ns, hold +0.099 ns, electrical and clocks met; insertion
       3.087 ns, skew 0.659 ns: the earliest leaf (three registers) went
       from clkbuf_8 to clkbuf_2 and its registers from 2.441 to 2.428 ns,
       since the smaller leaf loads its gate less. The same flow at eight
       threads gave the same databases, to the byte.
   * - 15f
     - 15e, and taps step down (clkinv_4, clkinv_8) where the inputs they
       drive stay under 0.55 ns on estimated wires
     - taps 0, 1 and 6 at clkinv_8 and tap 5 at clkinv_4; skew 0.485 ns
       estimated after the tree; routed clean, finished +0.376 ns and
       +0.099 ns; ECO passed (one leaf sized from clkbuf_2 to clkbuf_4, one
       inverter from inv_2 to inv_4); sign-off view: setup +0.505 ns, hold
       +0.097 ns, electrical and clocks met; insertion 3.093 ns, skew
       0.436 ns
   * - 15g
     - 15f, and leaves may step down into the clock delay cells
     - skew 0.369 ns, but finished setup +0.116 ns and +0.104 ns after the
       ECO stage. Not taken: it spends 0.27 ns of setup where 15f already
       meets the skew target with 0.16 ns in hand.

   * - 15h
     - on the first whole sign-off's layout (15i), the two failing tie nets'
       wires taken off and routed again, held to met1 to met3 by the
       router's per-net layer command
     - both land on their met4 pins with one via from met3; no router
       violation; the kit's antenna rules read through OpenROAD's
       ``check_antennas`` on the written DEF: met4 ratios 0.03 and 0.14,
       no net over
   * - 15i
     - ``make signoff SIGNOFF_ARGS=--record`` at commit 14fc7fc, in a clone
       with the build of commit 9226a97's flow (15f's databases, to the byte)
     - SIGNOFF FAIL, 28 checks passed, antenna failed on two nets:
       ``net12313`` into ``u_raw_lines.u_line2.u_sram/clk1`` (met4 side-area
       ratio 1,308.53 against 400) and ``net12322`` into
       ``u_dm_lines.u_line1.u_sram/clk1`` (1,177.87). Every own target of
       ``make signoff`` passed; DRC 0 markers in 1,551 s; LVS clean; setup
       +0.505 ns, hold +0.097 ns; clock skew 0.462 ns and clock-pin slew
       124 ps (sign-off figures)

Antenna on the SRAM tie nets (15i)
----------------------------------

The port-1 pins of each SRAM lie on its back face, about 418 um from the
strip that holds its tie cells, ``clk1`` and ``addr1`` on met4. On the two
failing nets the route ran from the tie cell up on met2, a met4 leg of
14 um, met3 for 418 um along the core edge, and a second met4 leg of 33 um
down to the pin, landed from met3. The diode that antenna repair put beside
each tie cell connects to the second leg only through the
first one. The router's own check counted the diode (required ratio
2,773.88, no violation in the flow); the sign-off's check gave it no credit
(required 400). ``addr1[0]`` of the same macro, with one met4 leg that
reaches the diode through met3, met2 and met1, passed in both. Held to met1
to met3, a tie net's only met4 is the landing on the pin (15h), so the route
and ECO stages now give the tie nets into the SRAMs that range through the
route hook (commits 3631377 and 7e98ce8; 40 nets). The flow's own antenna
check still credits diodes that the sign-off's does not; no other net was
seen to depend on it.

Changes
-------

- Placement (commit 14bdce9): ``-routability_max_density`` 0.85
  (``PLACE_MAX_DENSITY``), and a 40% density bound over the band from
  x = 1,100 to 1,500 um (``PLACE_MIDDLE``) for global placement alone.
- Route and ECO stages (commits 3631377 and 7e98ce8): the tie nets into the
  SRAMs are held to met1 to met3 in every route, through the route hook,
  which is renamed ``tools/hooks/route_layers.tcl``.
- Tree stage (commit 9226a97): the tap ladder is clkinv_4, clkinv_8 and
  clkinv_16 again, with a 0.55 ns bound on the inputs that a tap drives
  (``CLOCK_TAP_SLEW``); leaves may step down to clkbuf_2 under their
  0.18 ns pin bound. Trial 14b had the same tap bound on run 14's
  placement, whose global routing it tipped into overflow at an SRAM
  corner; on this placement it routed clean.

Run 15
------

Run 15 is the flow at commit 7e98ce8 (15f's scripts, and the SRAM tie nets
held off met4), run by ``make eco`` at eight threads in the working folder:
synthesis, floorplan, power grid, placement and the tree stage gave the
same databases as 15f's, to the byte; routing, finishing and the ECO stage
ran again. ``make update-views`` wrote the views that commit 383acf6
holds, and ``make signoff SIGNOFF_ARGS=--record`` then ran in a clean clone
of commit 383acf6, with the build copied in. Every stage was reported up to
date by content, so the layout signed off is the one built from 383acf6's
scripts.

Flow figures (``build/flow/*_report.txt`` and the stage logs)::

    route: 468 clock trunk nets
    route: 40 tie nets into the SRAMs
    route hook: 40 tie nets into the SRAMs held to met1-met3
    global route: slow setup -0.203 ns; repaired: +0.226 ns, hold +0.060 ns
    detailed route: 0 violations, 0 antenna nets
    finish: slow setup 0.354 ns (TNS 0.000), fast hold 0.098 ns (TNS 0.000)
    eco: clock_leaf_13 keeps sky130_fd_sc_hd__clkbuf_2, since the larger size found room only 40 um away
    eco: _26663_ sky130_fd_sc_hd__inv_2 -> sky130_fd_sc_hd__inv_4 for _03673_
    eco: slow setup 0.354 ns (TNS 0.000), fast hold 0.098 ns (TNS 0.000)
    eco: left after the last check, slew 0, capacitance 0, bounds 1, antenna 0,
         route 0, trunk 0, and2_0 0, setup 0, hold 0, holes 0

The bound left is the ECO stage's own 0.23 ns on the register pins of
``clock_leaf_13`` (a clkbuf_2), which found no room for clkbuf_4 within
10 um. The sign-off's clocks check reads its worst pin under 150 ps at the
typical corner (134.2 ps is the worst of all 6,335 pins).

Sign-off (``make signoff SIGNOFF_ARGS=--record`` at 383acf6)::

    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  antenna      1 of 1 items passed, 138 s
    PASS  electrical   19 of 19 items passed, 152 s
    PASS  slack        48 of 48 items passed, 159 s
    PASS  clocks       16 of 16 items passed, 268 s
    PASS  routing      6 of 6 items passed, 562 s
    PASS  ir           2 of 2 items passed, 610 s
    PASS  lvs          10 of 10 items passed, 1048 s
    PASS  drc          3 of 3 items passed, 1609 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS nr_demosaic: 29 passed; not applicable: lock, frozen, levels, faults, record
    report_rules: PASS, 0 violations
    report_clock_tree: ok   insertion 3.088 ns (limit 3.5 ns)
    report_clock_tree: ok   skew 0.411 ns (limit 0.6 ns)
    SCAN SUMMARY 8 passed, 0 failed
    make signoff: every check passed

The lock check had nothing to compare in the clone, which has no lock
folder beside it; ``signoff lock`` in the working folder gave LOCK PASS
(0 of 1 locked files missing or changed).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14
     - Run 15
   * - setup slack, ss_100C_1v60 (sign-off)
     - +0.263 ns
     - +0.531 ns
   * - hold slack, ff_n40C_1v95 (sign-off)
     - +0.039 ns
     - +0.097 ns
   * - pins over the slew or load limit (sign-off)
     - 1 net (3.02 ns, 44.9 fF)
     - 0 (worst slew 0.556 ns, an SRAM address pin)
   * - clock pins over 150 ps at tt_025C_1v80 (sign-off)
     - 21 (worst 157.9 ps)
     - 0 (worst 134.2 ps)
   * - clock insertion, ss_100C_1v60 (own report)
     - 3.537 ns
     - 3.088 ns
   * - clock skew, ss_100C_1v60, macros included (own report)
     - 0.960 ns
     - 0.411 ns
   * - antenna (sign-off)
     - clean
     - clean (two nets failed on 15i before the layer range)
   * - DRC markers, LVS
     - 0, clean
     - 0, clean
   * - wire length (sign-off)
     - 2.894e6 um
     - 2.349e6 um
   * - power and IR drop (sign-off)
     - 97.35 mW, 0.063%
     - 93.9 mW, 0.029%
   * - ECO stage's last check
     - failed (5 slew, 2 load pins)
     - passed

``runs/signoff.csv`` is this run's record. ``runs/layout_run15.png`` is the
ECO stage's GDS drawn by ``flow/layout_picture.py``; ``runs/placement.png``
and ``runs/clock_tree.png`` are drawn from this run's placement and ECO
layout by ``scripts/draw_pictures.py``.

Rebuild from an empty build folder
----------------------------------

``make signoff`` (without ``--record``) then ran in a clean clone of commit
572a7b6, whose flow scripts are those of 383acf6, with no build folder at
all: the kit, synthesis and every layout stage were built there (about 25
minutes to the ECO stage at eight threads). Placement, routing and the ECO
stage wrote the same DEF files as run 15, to the byte (SHA-256 of
``eco.def`` 2e73d83e...), and the abstract LEF equals the committed one.
It ended in ``SIGNOFF PASS nr_demosaic: 30 passed; not applicable: lock,
frozen, levels, faults``, with ``PASS  record  18 of 18 items passed``
against this run's ``runs/signoff.csv``, DRC in 1,755 s, and ``make signoff:
every check passed`` (insertion 3.088 ns, skew 0.411 ns).

Not done
--------

- No hand-off release was cut from run 15; release 1.0 stays as it was.
