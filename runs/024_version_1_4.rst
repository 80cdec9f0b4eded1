Runs 26 to 29: version 1.4, a new layout
========================================

Four faults of version 1.3 each changed the RTL, the flow, the constraints or
the sign-off configuration, so they were laid out together once:

- an error event one to three ``clk`` cycles before ``rst_n`` fell was lost;
- the rule-1 trace stopped at the clock gates, so the tap nets that drive the
  gate copies were neither held to met3 and met4 nor checked;
- the IR analysis fed every met5 strap along its whole length;
- the 2 ns spacing between the two resets rested on no delay of the layout.

A change in metal on version 1.3 could not hold all of it. The toggle repair
moves 15 registers to another reset and changes logic on the fabric side,
and the rule-1 fix holds the tap nets on met3 and met4 (28 more nets on run
26's layout), which changes via3 and met4, the layers that version 1.3's
change held. Version 1.4 is therefore a new layout from the RTL, with
STATUS bit 3 (ERROR), which version 1.3 carried as patches, merged into the
RTL and the testbench. The metal-only change's own flow was retired with it.

Causes and fixes
----------------

**Error lost before a core reset.** The toggles and their hold counts were
reset by the core reset, so ``rst_n`` returned a new toggle level to 0
before its four-cycle hold had run, and the fabric side also masked events
and zeroed its reference while it saw the core in reset. The toggles now
take the settings reset, and the fabric side masks and zeroes only in test
mode (c4bddbe). The ``core_reset`` run now sweeps the fall of ``rst_n`` from
0 to 10 ``clk`` cycles after a one-pixel line at six ``hclk`` phases
(b4850e8):

.. list-table::
   :header-rows: 1

   * - Fall of ``rst_n`` after the pixel (d)
     - RTL before the repair (b9cd908)
     - Repaired RTL
   * - 0
     - lost at 6 of 6 phases
     - lost at 6 of 6 (allowed)
   * - 1 and 2
     - lost at 6 of 6 phases
     - kept at every phase
   * - 3
     - lost at 3 of 6 phases
     - kept at every phase
   * - 4 to 10
     - kept
     - kept

On the old RTL the run fails with 15 failed checks, for example::

   CHECK FAILED at cycle 12494 (160173000): reset sweep 6: rst_n fell 1 cycles after a line of one pixel, toggle edge 1.45 ns before a fabric edge, STATUS reads 00000000 then 00000000, expected 00000108

The same results came at ``CANDIDATES = 4``, in both simulators, with the
expected outputs rebuilt for that size in a scratch folder (not committed,
since the bench has no switch for the size).

**Rule-1 trace.** ``clock_trunk_nets`` in the flow and ``clock_trunks`` in
the rules report took a net as a leaf once any load was not a buffer, and a
clock gate is not one. Both now pass a gate's clock pin as they pass a
buffer (d0f69ea). The route stage held 543 nets to met3 and met4 and the ECO
stage 538, and the rules report counts 538 trunk nets on the routed layout,
where the old trace finds 510 on the same layout (459 on version 1.2's).
The planted fault now moves a segment of a tap net as well; on run 26's DEF:

::

   clock_trunk_on_met2: trunk _00642_, 10.41 um segment moved from met3 to met2
   clock_trunk_on_met2: tap net clknet_leaf_0_hclk, 47.08 um segment moved from met3 to met2
   new trace:  report_rules: rule 1, 538 clock trunk nets
               RULE 1 clock trunks on met3 and met4: 2 violations
   old trace:  report_rules: rule 1, 510 clock trunk nets
               RULE 1 clock trunks on met3 and met4: 1 violations

The fault expects two violations, so the old trace fails it.

**IR feed points.** The power grid makes each met5 strap a pin over its
whole length, and with no sources the sign-off fed every rail over all of
it. The configuration now gives each rail 18 sources, the centres of the end
squares of its nine straps on the west and east edges (6a6368b). A hand
estimate (about 3.2 ohm end to end per rail, 52 mA spread evenly, fed from
both ends) gives some 21 mV.

**Reset spacing.** No constraint timed ``rst_n`` against the fabric-reset
flag, clock latency included. ``make reset-spacing`` now measures it on the
routed layout at both corners (a4d2c5e), and the integration notes' spacings
rise from 2 ns to 4 and 5 ns.

Run 26: the layout and its record
---------------------------------

``make eco`` from an empty build folder on commit c4bddbe's RTL with the
trace of d0f69ea took 11 minutes on 8 threads. The ECO stage ended with
nothing left ("slew 0, capacitance 0, bounds 0, antenna 0, route 0, trunk
0, and2_0 0, setup 0, hold 0, holes 0") and read setup +0.269 ns and hold
+0.067 ns. ``signoff run --record`` on a clean clone of commit 40bd8f6 with
that build copied in ended in ``SIGNOFF PASS nr_demosaic: 31 passed; not
applicable: frozen, levels, record`` (faults 9 of 9; the reset-spacing fault
came later and passed 10 of 10 in ``signoff run --only faults``). Its figures
are in ``runs/signoff.csv``.

::

   PASS  electrical   19 of 19 items passed, 74 s
   PASS  slack        48 of 48 items passed, 78 s
   PASS  clocks       16 of 16 items passed, 128 s
   PASS  ir           2 of 2 items passed, 266 s
   PASS  lvs          10 of 10 items passed, 416 s
   PASS  drc          3 of 3 items passed, 681 s
   drop/vccd1 | 1.0274 % (at most 3), 18.5 mV at u_raw_lines.u_line3.u_sram (1180.25, 1294.55)
   drop/vssd1 | 0.99994 % (at most 3), 18 mV at u_raw_lines.u_line3.u_sram (1180.25, 1294.55)

``make reset-spacing`` on the same layout:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``rst_n`` rising (ns)
     - ``hresetn`` falling, through the flag's clear (ns)
     - ``hclk`` rising, through the tree and the flag (ns)
     - minimum reset pulse (ns)
     - needs, rising ``rst_n`` (ns)
     - needs, falling ``rst_n`` (ns)
   * - ss_100C_1v60
     - 2.535 to 2.802
     - 3.902 to 4.319
     - 4.531 to 5.008
     - 0.687
     - 2.471 (documented 4)
     - 3.178 (documented 5)
   * - ff_n40C_1v95
     - 0.905 to 1.000
     - 1.342 to 1.485
     - 1.550 to 1.713
     - 0.281
     - 0.861
     - 1.136

A falling ``rst_n`` that meets a low flag also clears the error toggles
through the settings reset, and the clear must reach each toggle's first
synchronizer stage before the first ``hclk`` edge after ``hresetn`` rises.
The report times that too (7a17977), against the ``hclk`` tree to that stage
and the stage's setup time, and judges it against the same 5 ns. Run 26's
layout needs 3.658 ns at the slow corner (clear 5.795 to 6.433 ns, clock
3.475 to 3.841 ns, setup 0.694 to 0.700 ns) and 1.117 ns at the fast one.
With the documented figure lowered to 3.5 ns for one run by hand, it
printed ``report_reset_spacing: MISS slow S3, falling rst_n through the
error toggles' clear against the first hclk edge after hresetn rises needs
3.658 ns (documented 3.5 ns)``.

The planted fault adds 34.8 kOhm to the flag's clear net in a copy of the
slow SPEF and the report prints ``report_reset_spacing: MISS slow S1, rising
rst_n against falling hresetn needs 5.466 ns (documented 4.0 ns)``.

Runs 27 to 29: the release
--------------------------

Run 27 was the first release run, on commit 720f8b3. After it, the
``power_up`` run gained the test-mode fabric reset (review case 25) and the
reset spacing report the toggles' clear (case 27), and run 28 repeated the
release on commit 7a17977. The AHB slave's crossing bench then joined the
own checks of ``make signoff``, and run 29 repeated the release on commit
5e4d0db, which is version 1.4. All three rebuilt the same eco.def and ended
in ``SIGNOFF PASS nr_demosaic: 32 passed; not applicable: frozen, levels``
and ``make signoff: every check passed``. Run 29 took 27 minutes and printed
``CROSSING PASS: 186 STATUS reads checked`` among its own checks. Run 28's
own checks added the third spacing figure at both corners:

::

   SIGNOFF PASS nr_demosaic: 32 passed; not applicable: frozen, levels
   report_reset_spacing: ok   slow S3, falling rst_n through the error toggles' clear against the first hclk edge after hresetn rises needs 3.658 ns (documented 5.0 ns)
   report_reset_spacing: ok   fast S3, falling rst_n through the error toggles' clear against the first hclk edge after hresetn rises needs 1.117 ns (documented 5.0 ns)
   make signoff: every check passed

Run 27's log:

``make signoff SIGNOFF_ARGS=--release`` in a clean clone of commit 720f8b3,
with the locked limits beside it, an empty build folder and an empty HOME.
It built the flow from synthesis (the same eco.def as run 26, SHA-256
dfe04b45...), wrote and checked the views, ran the whole sign-off and then
every check of the project's own, in 25 minutes:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 24 s
   PASS  mutants      2 of 2 items passed, 152 s
   PASS  lvs          10 of 10 items passed, 394 s
   PASS  drc          3 of 3 items passed, 658 s
   PASS  faults       11 of 11 items passed, 113 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS nr_demosaic: 32 passed; not applicable: frozen, levels
   report_rules: rule 1, 538 clock trunk nets
   RULE 1 clock trunks on met3 and met4: 0 violations
   report_clock_tree: ok   insertion 3.143 ns (limit 3.5 ns)
   report_clock_tree: ok   skew 0.530 ns (limit 0.6 ns)
   report_reset_spacing: ok   slow S2, falling rst_n against the first hclk edge after hresetn rises needs 3.178 ns (documented 5.0 ns)
   scan_shift_sim: 8 passed, 0 failed
   make signoff: every check passed

The synthesis log notes that the assertion of ``rst_n`` can race with the
clock gates of ``ack`` and of the active settings, and now of ``err_toggle``
and ``err_hold`` as well. That is review case 26.

Against version 1.3
-------------------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - 1.3 (run 25, layout of run 20)
     - 1.4 (run 26)
   * - setup slack, ss_100C_1v60
     - +0.484 ns
     - +0.430 ns
   * - hold slack, ff_n40C_1v95
     - +0.078 ns
     - +0.055 ns
   * - ``clk`` insertion and skew (``make clock-report``)
     - 3.122 and 0.455 ns
     - 3.143 and 0.530 ns
   * - rule-1 trunk nets (``make rules-report``)
     - 459, tap nets left out
     - 538, tap nets included, 0 violations
   * - static IR drop
     - 0.029%, fed over the whole straps
     - 1.03% (18.5 mV), fed at the strap ends
   * - power
     - 93.7 mW
     - 94.3 mW
   * - synthesized and placed cells
     - 26,195 and 35,244
     - 26,193 and 35,541
   * - cell area
     - 411,685 um2
     - 413,879 um2
   * - wire length and vias
     - 2,364,955 um and 354,876
     - 2,408,941 um and 360,887
   * - mutants, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - coverage, lines and branches
     - 99.9% and 99.4%
     - 99.886% and 99.405%

What was not run or stays open
------------------------------

- The race between the core reset's assertion and the clock gates of the
  settings copy (review case 26) predates this version and is not
  simulated. The toggles now sit outside the core reset too; for them the
  race can only lose an error close to the fall of ``rst_n``.
- A fabric reset alone in test mode is now driven by ``power_up``
  (1dbc76b, review case 25). In a scratch simulation, a test-mode ``rst_n``
  pulse of 2 to 10 ns that the fabric side saw at one ``hclk`` edge only,
  12 to 21 ns after an ``hresetn`` release, set SHORT_FRAME and LONG_FRAME.
  The port's 10-cycle minimum forbids such a pulse, and pulses of 20 ns and
  more raised nothing.
- A hand mutant that drops the test-mode mask on the fabric side (keeping
  the reference held at 0) survived the system testbench, because the mask
  matters only when the toggle and CORE_RESET cross one ``hclk`` edge
  apart, which the whole block never produces in RTL simulation. The unit
  testbench of the AHB slave (``make crossing-bench``, from run 29 on) drives
  that order and fails the mutant with 26 failed checks, for example
  ``CROSSING mismatch at 900.0 ns (case 1, bit 0, at 3.0 ns, core in
  reset): STATUS 0000010a, sticky 00001 ERROR 1 CORE_RESET 1, expected
  sticky 00000 CORE_RESET 1``. It also fails without the test-mode hold and
  mask (30), with the toggles taken one stage early (22), with the mask in
  functional mode too (16) and with a three-cycle fill (2). A mutant that
  drops only the hold, keeping the mask, passes: in test mode the toggles
  are 0 while the mask is up, so the two cannot be told apart at the ports.
- The ``pix_in_*`` pins moved 129.2 um north and the AHB pins' order
  changed, because the pin placer orders each group by the new netlist
  within its fixed region.
