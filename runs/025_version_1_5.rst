Runs 30 to 32: version 1.5, the core reset against the settings copy
====================================================================

On version 1.4 the settings copy decided on ``copy = sof_accept & req_sync &
~ack``, with ``sof_accept`` taken from the input register's start-of-frame
flop, which the core reset clears at once. The copy's clock gate and the
acknowledge lie outside the core reset, and the clock tree copies the gate
into every leaf cluster of the settings registers (42 copies on run 26's
layout). A falling ``rst_n`` late in the cycle before the copy's edge could
therefore reach some copies of the gate in their capture window and not
others, and leave the active settings mixed, or the acknowledge and the
registers in disagreement. The error toggles and their hold counts, also
outside the core reset, read the five error events, each a function of
three to nine registers that the reset clears one after another, so a
toggle could also take an event that the clearing made up. RTL simulation
shows neither, since it has no tree delays. Version 1.4 listed the race as
an open weakness (review case 26).

The check
---------

``make reset-reach`` (``scripts/check_reset_reach.py``, 0e3e0f3) reads a
gate-level netlist with the cell functions of the typical Liberty, sets the
functional case (``test_mode`` and ``scan_en`` at 0, ``hresetn`` at 1 and the
fabric-reset flag at 1), and follows the fall of ``rst_n`` through the logic
that the case leaves open and through the clear and set pins of the
registers that it clears. Every data, enable or clock pin that it reaches on
a register, clock gate or macro outside the core reset must be listed in
``scripts/reset_reach.toml`` with its outcome, and a pin of an entry marked
``single_source`` must change with one source only. On version 1.4's
hand-off netlist (run 26's layout, rebuilt on this machine to the same
eco.def) it fails:

::

   check_reset_reach: FAIL, u_stream.err_toggle[0]$_DFFE_PN0P_/D of 'error toggles and hold counts' changes with 9 sources, not one: u_stream.all_lines$_DFFE_PP0P_, u_stream.col_is_last$_DFFE_PP0P_, u_stream.dropping$_DFFE_PP0P_, ...
   check_reset_reach: unlisted capture u_settings.ack$_DFFE_PN0P_/D (sky130_fd_sc_hd__sdfrtp_1, 1 source)
   check_reset_reach: unlisted capture u_settings.u_copy_gate.u_cell/GATE (sky130_fd_sc_hd__sdlclkp_4, 1 source, gating 19 registers outside the core reset)
   check_reset_reach: unlisted group u_settings.u_copy_gate.u_cell: 42
   check_reset_reach: FAIL, 43 capture pins outside the core reset see its asynchronous assertion and are not listed

The toggles and hold counts changed with 3 to 9 sources each, and the list's
entry for the copy's start-of-frame flop matched nothing there. Every other
pin that it reached (the ``hclk`` synchronizers of core in reset and frame
active, the line buffers, window registers and pipeline data) is listed.
A planted fault gives the copy's flop a clear on the core reset net again in
a copy of the hand-off netlist, and the check fails with ``unlisted capture
u_settings.ack``.

The repair
----------

The copy reads a start-of-frame flop of its own, ``copy_sof <= pix_in_valid
& pix_in_sof & core_rst_n``, which has no clear, so every copy of the gate
and the acknowledge read one value that changes only at a ``clk`` edge
(c13caeb). A start of frame taken more than 3.5 ns before ``rst_n`` falls
still takes a pending update, whole, and one during the reset takes none.
The errors of each pixel are formed from the port and the next state of the
input sequencing and registered in the core reset (``err_stage``) at the
edge that takes the pixel, so each toggle and hold count reads one flop,
whose clear can only withdraw an event, at the same edge as before. The
``core_reset`` run's sweep of ``rst_n`` after a one-pixel line still keeps
the error from one cycle on at every phase.

The ``core_reset`` run gained ``rst_n`` falling 0.4 of a period after and
0.3 before the edge that takes a start of frame with an update pending
(1115383). On the RTL before the repair the first case fails, since the
reset cleared the start of frame before the copy's edge:

::

   CHECK FAILED at cycle 22410 (287293000): update at a SOF on the last edge before a core reset: pending still reads 1 after 8 polls
   CHECK FAILED at cycle 22413 (287333000): STATUS in a core reset after the copy: 0x00c reads 00000003, expected 00000002 (mask 00000003)
   CHECK FAILED at cycle 22419 (287413000): pending right after a core reset that took the update: 0x008 reads 00000001, expected 00000000 (mask ffffffff)

Both cases pass on the repaired RTL, and all 12 runs pass (``bench`` 16 of
16). Neither case can show a partial copy, which needs tree delays; that is
the check's part.

The changed plan was reviewed (design review, cases 34 to 39). The six
findings were in the documents, which were mended: the interface's "do not
change" during a core reset, the place of the fall in the ``core_reset``
sweep, the test-mode toggles crossing one ``hclk`` edge ahead of core in
reset (the RTL's extra stage already covers it), the wording of the rule,
the 3.5 ns window for a start of frame, and a late-resolving request
synchronizer after ``hresetn``.

Run 30: the first layout
------------------------

``make views`` from an empty build folder on c13caeb's RTL took 11 minutes.
The ECO stage ended with nothing over the sign-off's limits on its own
extraction, and the check passed on the hand-off netlist (1,006 listed pins,
the toggles and hold counts with one source each). The sign-off's
electrical check failed two pins:

::

   FAIL  electrical   17 of 19 items passed, 76 s
         fail slew/func/ss_100C_1v60: 2 pins over; worst load_slew13103/A 0.7507 ns (at most 0.75), load_slew13101/A 0.7501 ns (at most 0.75)

The stage's own extraction read 0.675 and 0.664 ns there, under its 0.70 ns
bound. Both pins end data nets whose pins lie about 750 and 1,130 um apart,
one from the last flop of scan chain 6 (which also feeds an SRAM's data
input) and one to an SRAM data input, each driven by a buf_4 or inv_6 that
placement's repair put there. OpenROAD's extraction of the same DEF with the
same rules gave 0.7507 and 0.7501 ns, the sign-off's figures, and over every
pin above 0.5 ns it read 2 to 13% more than the router's extraction
(the tool notes, section Extraction, give the comparison). The kit's via
resistances explain 1% of it.

Trial 30a added to the ECO stage an extraction in OpenROAD at the slow
corner, with the via resistances of the kit's Magic technology file, a
sizing round on the data nets that it puts over their bounds, and a count
of slew on it in the last check. The round found 3 nets and sized two
drivers, but ``load_slew13100`` found room for a buf_6 only 25 um away and
kept its buf_4, with a buf_4 beside it, which changed nothing:
``load_slew13101/A`` read 0.7553 ns in the sign-off. The stand-in buffer now
has the drive of the size that did not fit (a buf_6 here), and run 31's ECO
stage took the two pins to 0.601 and 0.620 ns on OpenROAD's extraction
(204ac9f).

Run 31: the layout and its record
---------------------------------

``make views`` on commit 204ac9f from run 30's finishing stage (only the ECO
stage changed), ``make update-views`` for the new abstract and timing models
(4cab182), then ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of
4cab182 with the locked limits beside it, that build copied in and an empty
HOME. It ended in ``SIGNOFF PASS nr_demosaic: 31 passed; not applicable:
frozen, levels, record`` (faults 11 of 11, the new one included) and ``make
signoff: every check passed``, and wrote ``runs/signoff.csv``:

::

   PASS  electrical   19 of 19 items passed, 118 s
   PASS  slack        48 of 48 items passed, 121 s
   PASS  ir           2 of 2 items passed, 330 s
   PASS  lvs          10 of 10 items passed, 560 s
   PASS  drc          3 of 3 items passed, 814 s
   PASS  faults       11 of 11 items passed, 42 s
   SIGNOFF PASS nr_demosaic: 31 passed; not applicable: frozen, levels, record
   check_reset_reach: PASS, every capture outside the core reset that its assertion reaches is listed (1006 pins)
   report_clock_tree: ok   insertion 3.123 ns (limit 3.5 ns)
   report_clock_tree: ok   skew 0.452 ns (limit 0.6 ns)
   report_reset_spacing: ok   slow S3, falling rst_n through the error toggles' clear against the first hclk edge after hresetn rises needs 3.500 ns (documented 5.0 ns)
   scan_shift_sim: 8 passed, 0 failed
   make signoff: every check passed

``make band-routing`` on the same layout: the band centre's met3 is at 93.6%
of its tracks with 313 gcell edges over, and met4 at 74.5% with 230 over
(run 26: 90.5% and 103, 64% and 66). Detailed routing cleared them with no
violation.

Against version 1.4
-------------------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - 1.4 (run 26)
     - 1.5 (run 31)
   * - setup slack, ss_100C_1v60
     - +0.430 ns
     - +0.291 ns (``u_settings.height[0]`` to ``u_stream.next_bottom[1]``)
   * - hold slack, ff_n40C_1v95
     - +0.055 ns
     - +0.075 ns
   * - worst slew
     - 0.614 ns at an SRAM address pin
     - 0.640 ns at an SRAM address pin
   * - ``clk`` insertion and skew (``make clock-report``)
     - 3.143 and 0.530 ns
     - 3.123 and 0.452 ns
   * - reset spacing needed, slow corner (``make reset-spacing``)
     - 2.471, 3.178 and 3.658 ns
     - 1.859, 3.126 and 3.500 ns
   * - static IR drop and power
     - 1.03% (18.5 mV), 94.3 mW
     - 1.04% (18.7 mV), 95.0 mW
   * - synthesized and placed cells
     - 26,193 and 35,541
     - 26,758 and 36,330
   * - cell area
     - 413,879 um2
     - 417,477 um2
   * - wire length and vias
     - 2,408,941 um and 360,887
     - 2,524,012 um and 411,633
   * - captures outside the core reset that its assertion reaches, unlisted
     - 43 (not checked then)
     - 0 of 1,006
   * - mutants, all and control; coverage, lines and branches
     - 30 of 30, 19 of 20; 99.886% and 99.405%
     - 30 of 30, 19 of 20; 99.886% and 99.399%

Run 32: the release
-------------------

``make signoff SIGNOFF_ARGS=--release`` in a clean clone of commit d18fb37,
with the locked limits beside it, an empty build folder and an empty HOME
(an empty environment but for the paths of the kit, the platform and the
tools). It built the flow from synthesis to the same eco.def as run 31
(SHA-256 999dc0b4...), wrote and checked the views, ran the whole sign-off
and then every check of the project's own, in 28 minutes:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  faults       12 of 12 items passed, 165 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS nr_demosaic: 32 passed; not applicable: frozen, levels
   check_reset_reach: PASS, every capture outside the core reset that its assertion reaches is listed (1006 pins)
   scan_shift_sim: 8 passed, 0 failed
   make signoff: every check passed

What was not run or stays open
------------------------------

- No timing simulation of the routed netlist was run. The check is
  structural: it shows that no capture outside the core reset combines
  several signals that the reset changes, not how wide any window is.
- The check covers the assertion in functional mode. Test mode, where
  ``rst_n`` reaches the settings and the toggles directly, is not traced.
- The entries for the line buffers, window registers and pipeline data rest
  on the design and on the bench's resets in mid-frame, after which every
  frame is checked against the model; the check lists them but cannot show
  that nothing reads them.
- A toggle and its hold count can take the withdrawal of an event at
  different instants. With no event during the reset's 10 cycles the count
  runs out, so nothing follows from it.
- Only the ECO stage's slew round and last check use OpenROAD's extraction.
  Placement, the clock tree and the routed repair still judge slew on the
  router's own, and every stage but that check uses the platform's via
  resistances.
- The band centre is fuller than on version 1.4 (above).
