Runs 23 to 25: STATUS.ERROR on the spare cells of version 1.2
=============================================================

The first metal-only change on the spare cells: STATUS bit 3 (ERROR), the OR
of the sticky error bits, built on version 1.2's routed database (run 20,
eco.def SHA-256 7148f652...) with version 1.2's RTL, testbench and scripts
unchanged. The plan, the files and the steps are in
``eco/status_error/README.rst``; the review of the plan is cases 17 to 24 of
the design review.

Run 23: the first layout
------------------------

``signoff run signoff/nr_demosaic_status_error.toml --record`` on the layout
of ``make status-error`` at commit 79c9189, in the team's build folder, with
version 1.2's build as the start. It ended in SIGNOFF FAIL, 30 passed, with
``electrical`` the only failed check:

::

   fail slew/func/ss_100C_1v60: 20 pins over; worst spare_g06_buf/A 1.736 ns (at most 0.75), spare_g05_a21oi/Y 1.735 ns (at most 0.75)
   fail capacitance/func/ss_100C_1v60: 2 pins over; worst spare_g05_a21oi/Y 90.98 fF (at most 77.83), u_ahb.sticky[4]$_DFF_PN0_/Q 125.6 fF (at most 115.4)
   fail slew/func/tt_025C_1v80: 12 pins over; worst spare_g06_buf/A 0.9596 ns (at most 0.75), spare_g05_a21oi/Y 0.9588 ns (at most 0.75)

``equiv``, ``rtl``, ``frozen`` (10 of 10), ``slack`` (48 of 48), ``lvs`` and
the rest passed. Its record rows were replaced by run 24's.

The cause: the sticky registers, the select net and the nearest usable
spare groups sit in the band, whose met1 to met3 are full. The mapping had
spread the new logic over g05, g06 and g14, 190 to 200 um apart, and the
router took those nets round the band centre
(``runs/status_error_nets_run23.png``): ``eco_status_error_n2`` ran 381 um
for 203 um between its ends, and ``u_ahb.sticky[4]`` 506 um. A spare of
drive 2 passes 0.75 ns at the slow corner at some 200 um of such wire.

The fix (226b7ab): the added term is mapped on its own and placed whole in
the one group nearest its drivers (g05), using every form a spare can take
(a NOR2 as an A21OI with two inputs joined, an OR2 as a MUX2, an inverter as
an XNOR2 with one input tied, and so on), with the pins chosen for the least
load on the drivers. The group's buffer and three more buffers, at most
330 um apart, carry the term out of the band to a join in g32 beside the
output buffer. The select net ``net3611`` (a buf_1) still read 0.85 ns at
the layout stage, so half its present loads move to ``_00962_``, its twin of
the same function.

Run 24: the second layout
-------------------------

The same command on the layout of commit 226b7ab, in the same build folder.
It took 27 minutes and ended in ``SIGNOFF PASS nr_demosaic_status_error: 31
passed; not applicable: rebuilt, levels, record`` (the configuration had no
views listed yet, and the record was written by this run).

- Logic: ``equiv`` proved the routed netlist, spares included, against the
  patched synthesized netlist, and ``rtl`` against the patched RTL, both
  with ``scan_en`` at 0. ``structure``, ``crossings`` and ``gatesim``
  passed.
- ``frozen`` passed against version 1.2's DEF: no cell added, removed, moved or resized,
  and 90 nets rerouted. Base layers,
  pins, pin order, outline, ports and the clock tree are unchanged, and so
  are via3, met4, via4 and met5.
- The patched bench passed 16 of 16 with the ``status_error`` run; mutants
  30 of 30 and control 19 of 20 (the known survivor 99); coverage passed.
- ``electrical`` passed 19 of 19 and ``slack`` 48 of 48. The layout stage's
  own timing of ``hrdata[3]``, against version 1.2 on the same script:

  .. list-table::
     :header-rows: 1

     * - ``hrdata[3]``
       - Version 1.2
       - Run 23
       - Run 24
     * - setup, slow corner
       - +1.843 ns
       - +0.818 ns
       - +1.049 ns
     * - hold, slow corner
       - +2.210 ns
       - +2.582 ns
       - +2.798 ns
     * - setup, fast corner
       - +7.031 ns
       - +6.759 ns
       - +6.786 ns
     * - hold, fast corner
       - +0.667 ns
       - +0.794 ns
       - +0.858 ns

  The layout stage's own extraction still reads ``net3611`` at 0.80 ns, over
  the 0.75 ns limit, where the sign-off reads it within the limit. The stage
  lists such pins and does not fail on them.
- Layout: ``routing``, ``antenna``, ``placement``, ``grid``, ``power``,
  ``ir``, ``drc`` and ``lvs`` passed.
- Project: ``goals`` (no cell added, removed, moved or resized) passed 7
  of 7 and ``faults`` 2 of 2 (a used spare left on its tie net, a floating
  spare input). The run wrote the change's rows of
  ``runs/signoff.csv``.

The project's own checks on the same layout all passed: the spare listing
(11 spares marked used with their nets, every other spare tied and open, the
farthest logic cell 136.0 um from an unused spare, as in version 1.2), the
rules report (0 violations of each rule), the views with their checks, the
scan shift on the views' netlist (8 chains) and the four-state reset
simulation on the patched copy.

Run 25: the release of version 1.3
----------------------------------

``make signoff SIGNOFF_ARGS=--release`` in a clean clone of commit 4ec2aa6,
with the locked limits beside it, an empty build folder and an empty HOME,
at eight router threads. It took 69 minutes and printed:

::

   SIGNOFF PASS nr_demosaic: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS nr_demosaic_status_error: 33 passed; not applicable: levels
   make signoff: every check passed

- Version 1.2 rebuilt to the same bytes: eco.def SHA-256 7148f652... and
  stage GDS 2cdaa9e4..., as in run 20. Its sign-off judged lock, faults (10
  of 10), rebuilt and record as before.
- The change rebuilt to the same bytes as run 24: DEF SHA-256 8a856dc0...,
  GDS 7cc60b18.... Its sign-off judged lock, frozen (10 of 10), faults (2
  of 2), goals (7 of 7), rebuilt (3 of 3) and record (18 of 18).
- The project's own checks on the change passed: the spare listing, the
  rules report (0, 0, 0), the views' checks, the scan shift on the views'
  netlist (8 chains) and the four-state reset simulation on the patched
  copy.

``scripts/mask_diff.py`` on the two stage GDS files of this build:

.. list-table::
   :header-rows: 1

   * - Layer
     - Differing shapes
     - Area (um2)
   * - li1
     - 0
     - 0
   * - mcon
     - 97
     - 2.390
   * - met1
     - 276
     - 102.292
   * - via
     - 340
     - 7.581
   * - met2
     - 266
     - 268.259
   * - via2
     - 148
     - 5.920
   * - met3
     - 77
     - 107.650
   * - via3, met4, via4, met5
     - 0
     - 0

Figures of the change against version 1.2, both from this run's sign-off:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2
     - 1.3
   * - setup slack, ss_100C_1v60
     - +0.484 ns
     - +0.484 ns
   * - hold slack, ff_n40C_1v95
     - +0.078 ns
     - +0.078 ns
   * - clock latency and port skew
     - 3.392 and 0.252 ns
     - 3.395 and 0.252 ns
   * - power and IR drop
     - 93.706 mW, 0.029%
     - 93.707 mW, 0.029%
   * - wire length (met1, met2, met3, met4)
     - 735,067, 702,989, 609,171, 315,926 um
     - 735,351, 704,262, 609,415, 315,926 um
   * - vias
     - 354,614
     - 354,876
   * - placed cells and cell area
     - 35,244 and 411,685 um2
     - the same

Tries on the way
----------------

Each try ran edit, route, splice and finish on the same start (about one to
three minutes each).

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Try
     - What changed
     - Result
   * - 23a
     - Every other net held as special wiring; spares in g05, g06, g14 and
       g30 by least wire; cut at ``output8394``
     - 152 shorts left, around x = 1,054 to 1,062 um, y = 728 to 841 um,
       between the changed nets themselves
   * - 23b
     - As 23a, with no spare from the band (y = 720.8 to 930.2 um)
     - Routed clean, but the sticky nets ran 2.0 to 2.7 mm round the band:
       ``hrdata[3]`` setup -4.613 ns, slew up to 8.5 ns on ``_00962_``
       (0.37 pF)
   * - 23c
     - The term may join at any buffer or inverter on the chain of
       ``hrdata[3]``; cut at ``rebuffer5489`` in the band
     - 430 shorts. The chain's net ``net5489`` has 338 um of met4, so the
       mapping now refuses any cut or frontier net with wire above met3
   * - 23d
     - Only nets with wire on via3 to met5 held (5,989 nets), the others
       left to move on met1 to met3; no keep-out
     - 22 shorts left among moved neighbours near ``rebuffer5489`` and the
       band centre; ``hrdata[3]`` setup +0.155 ns
   * - 23e
     - As 23d, spares kept out of the band east of x = 1,085 um; the splice
       took only the changed nets
     - Routed clean in the routing session, but 62 faults after the splice,
       since the router had moved 104 other nets; the splice now takes every
       net that the router changed. Then 0 faults, setup +0.586 ns, slew up
       to 3.13 ns
   * - 23f
     - Wire on existing nets weighted ten times, the mapping repeated
       without each logic type, spare buffers every 280 um and within
       150 um of an existing driver
     - 0 faults, setup +0.818 ns, 25 pins over 0.75 ns at the layout
       stage, up to 1.87 ns. Run 23's layout
   * - 23g
     - XOR2 and MUX2 with their other inputs tied also used as repeaters,
       with steps of 180 um and 230 um
     - Worse: setup -3.192 and -1.400 ns, slew up to 2.23 ns
   * - 24a
     - The term placed whole in g05 in any form of the spares, buffered out
       of the band, joined in g32
     - 0 faults, setup +1.049 ns, 6 pins over at the layout stage, all on
       ``net3611`` at 0.85 ns (the sign-off read 0.7985 ns)
   * - 24b
     - The term as the OR of the five existing nets ``sticky[i] & select``
     - 6 pins over at 1.00 ns on two nor2b_1 outputs; and one of the five
       nets has 54 um of met4, which the change would have rerouted, so
       such a cover is now refused
   * - 24c
     - A copy of the select's nand3 in place of ``net3611``
     - Fits in no single spare group
   * - 24d
     - As 24a, with one and then two of ``net3611``'s loads moved to
       ``_00962_``
     - 0.81 and 0.80 ns at the layout stage; the sign-off passed the second
       (``--only parasitics,electrical``). Run 24's layout

After run 25, one more try kept met3 as well:

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Try
     - What changed
     - Result
   * - 25a
     - Every net with wire on via2 and above held, the changed nets routed
       on met1 and met2 alone, on run 25's table
     - 0 faults, 112 nets spliced, ``hrdata[3]`` setup +1.048 ns; at the
       layout stage the buffer hop from g05 to g14 read 0.97 ns of slew and
       ``net3611`` 0.75 ns. Not taken: version 1.3 changes met3 too

Checks seen to fail
-------------------

- ``scripts/eco_map.py`` on the unpatched netlist stops with
  "hrdata[3] is unchanged by the patch".
- ``scripts/def_splice.py`` with one segment of ``eco_status_error_n5``
  moved to met4 stops with "uses met4, outside li1,mcon,met1,via,met2,
  via2,met3".
- ``make status-error-map`` stops with "differs from the derived table"
  while the committed table is an older one.
- ``status_error`` on version 1.2's RTL fails 40 checks, the first
  "short line alone: 0x00c reads 00000100, expected 00000108".
- The spare listing check fails on a used spare left on its tie net and on
  a floating spare input (the two planted faults of the configuration).
