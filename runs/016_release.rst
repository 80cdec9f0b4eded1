Run 12: release 1.0 through the whole sign-off
==============================================

Run 12 is the release run. A clean clone of the repository at commit 5070e41,
with ``build/`` linked to an empty folder, built the layout by ``make eco``
from synthesis on (eight threads, as the Makefile pins). Its tree stage
reproduced trial 11f exactly (the same sizing rounds, +0.755 ns after the
tree, +0.132 ns at the finishing stage). The ECO stage was then changed four
times for faults that its runs and a first sign-off attempt showed (clock
tap slew, clock-pin slew, a clock leaf net under dont_touch, nets named after
their cells, and a slew margin, all in run 12's ECO record). Each time the
clone was brought to the new commit and only the ECO stage ran again, since
no input of the earlier stages changed (``git diff 5070e41`` touches only the
ECO scripts, the Makefile's rule-file list, documents and views). The last
ECO stage, ``make update-views``, and then ``make signoff
SIGNOFF_ARGS=--record`` ran at commit 86748cc.

A first sign-off attempt at commit 0670351 was stopped after its parasitics
check failed: the sign-off's extraction had left 379 clock nets without
parasitics, every one named after its own driving cell, and 27 data pins
were at 0.766 ns of slew against 0.75 ns. Both were mended in the ECO stage
(commit d8b3000).

Verdict
-------

::

    SIGNOFF FAIL nr_demosaic (not signed off): 26 passed; failed: drc, slack, electrical; open: clocks;
    not applicable: frozen, levels, faults, record
    make signoff: failed: signoff-run clock-report

The failures, each now a row of ``signoff/pending``::

    FAIL  drc          fail rule/m3.7: 1 of 'm3.7 : min. m3 holes area : 0.2um²' at (1422.34, 886.86)
    FAIL  slack        fail hold/func/ff_n40C_1v95: -0.002122 ns, pix_in_data[1] to u_stream.in_data[1]; 2 of 12543 endpoints
    FAIL  electrical   fail slew/func/ss_100C_1v60: 20 pins over; worst clkbuf_leaf_6__00655_/A 0.7562 ns (at most 0.75)
    OPEN  clocks       fail port_skew/func/ss_100C_1v60/hclk: 1.823 ns (at most 0.6); 228 of 714 port registers over
                       fail slew/func/tt_025C_1v80: 194.77 ps (at most 150); 313 of 6335 pins over

The electrical and hold misses are within 1% of their limits and were not
seen by the ECO stage's own extraction, which put the same pins under its
margins. The hclk port skew comes from the hclk tree, which the tree builder
made from the hclk gate outputs without balancing them against the ungated
registers.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10
     - Run 12
   * - setup slack, ss_100C_1v60 (ns)
     - +0.240
     - +0.367
   * - hold slack, ff_n40C_1v95 (ns)
     - +0.059
     - -0.002
   * - clk insertion / skew, own report (ns)
     - 5.755 / 0.804
     - 3.473 / 0.621
   * - clock-pin slew at tt, pins over 150 ps
     - 1,013 (worst 409 ps)
     - 313 (worst 195 ps)
   * - slew pins over 0.75 ns
     - 15 (worst 2.845 ns)
     - 20 (worst 0.756 ns)
   * - antenna nets
     - 1
     - 0
   * - DRC markers (kit deck)
     - 0
     - 1 (m3.7)
   * - LVS, routing
     - clean
     - clean
   * - power, IR drop
     - 97.5 mW, 0.050%
     - 96.2 mW, 0.060%
   * - logic cells, flops
     - 26,072, 6,335
     - 26,226, 6,335
   * - cell area (um2)
     - 416,322
     - 412,686
   * - coverage lines / branches
     - 99.9% / 99.1%
     - 99.9% / 99.4%
   * - mutants all / control
     - 29 of 30 / 19 of 20
     - 30 of 30 / 19 of 20

Own checks
----------

- ``make clock-report``: insertion 3.473 ns (ok), skew 0.621 ns (miss).
- ``make rules-report`` on the ECO stage's DEF, with what each rule
  counted::

      report_rules: rule 1, 485 clock trunk nets
      report_rules: rule 2, 12981 padded cells
      report_rules: rule 3, 74068 met4 shapes
      RULE 1 clock trunks on met3 and met4: 0 violations
      RULE 2 padding of pin-dense cells: 0 violations
      RULE 3 reserved met4 tracks: 0 violations
- ``make check-floorplan``: pass (utilization 45.1%, die at its fixed
  figure, longest chain 1.4% above the mean).
- ``make scan-sim`` on the handed-off netlist: 8 of 8 chains shift.
- ``make xcheck`` and ``make model-test``: pass.
- ``make views``: ``check_views.py`` and ``check_reserved_tracks.py`` pass,
  and the sign-off's ``rebuilt`` check holds the committed views equal to
  the built ones (3 of 3).

The scan simulation still prints the chain spread as (longest - shortest) /
longest (11.1%); the floorplan check judges the balance against the mean.

Not run or not judged
---------------------

- The arc comparison of the timing models with the block's own timing was
  made on the trial-11a layout (run 15's record), not on this one.
- ``--release`` was not given, since the sign-off did not pass.
