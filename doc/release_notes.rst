nr_demosaic release notes
=========================

After version 1.0
-----------------

Commit 383acf6 (run 15) passed the whole sign-off (SIGNOFF PASS, every own
check of ``make signoff`` passing) with views rebuilt from its layout. No
version has been cut from it yet; the README and the run-15 record give its
figures. Run 16 repeated the recording sign-off from an empty build folder at
commit adbbae0, with the same layout and figures. The notes below are those of version 1.0 as handed off.

Version 1.0
-----------

Version 1.0 is the first hand-off of nr_demosaic to chip integration. It was
built and checked at commit 86748cc by run 12: a clone whose build folder
started empty built the layout from synthesis, the ECO stage ran again there
after each fix to it, and ``make signoff SIGNOFF_ARGS=--record`` ran at
86748cc (the run's record gives the steps).
The run ended in SIGNOFF FAIL, so version 1.0 is not signed off. Its views
are complete and checked, and the misses below are small or lie in the
``hclk`` tree, but you should read them before you use the block.

What you get
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 32 30 38

   * - View
     - Where
     - Check
   * - Abstract LEF
     - ``views/nr_demosaic.lef`` (committed)
     - ``scripts/check_views.py`` (pins, edges, layers, straps, blockages),
       ``scripts/check_reserved_tracks.py`` (every reserved met4 track open
       outside the macros), and the sign-off's ``rebuilt`` check
   * - Timing models at ss_100C_1v60 and ff_n40C_1v95
     - ``views/nr_demosaic_ss_100C_1v60.lib``,
       ``views/nr_demosaic_ff_n40C_1v95.lib`` (committed)
     - ``scripts/check_views.py`` (arcs on every port, insertion, limits) and
       ``rebuilt``
   * - GDS, top cell ``nr_demosaic``, SRAM layout merged
     - ``build/views/nr_demosaic.gds``
     - ``scripts/check_views.py``; the sign-off's DRC and LVS ran on the
       ECO stage's GDS of the same layout
   * - Scan-inserted netlist and chain listing
     - ``build/views/nr_demosaic.v``, ``build/views/nr_demosaic_scan_chains.json``
     - ``scripts/check_views.py`` and ``make scan-sim``
   * - SPEF at the maximum and minimum RC corners
     - ``build/views/nr_demosaic_rcmax.spef``, ``build/views/nr_demosaic_rcmin.spef``
     - ``scripts/check_views.py``
   * - Constraints of each mode
     - ``build/views/nr_demosaic_func.sdc``, ``build/views/nr_demosaic_shift.sdc``
     - ``scripts/check_views.py``

``make views`` rebuilds every view from the routed database, and
``make update-views`` copies the abstract and both timing models into
``views/`` for a commit. The integration notes describe how to use them.

Figures of run 12
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack at ss_100C_1v60
     - +0.367 ns
   * - hold slack at ff_n40C_1v95
     - -0.002 ns (2 endpoints)
   * - ``clk`` insertion delay and skew at ss_100C_1v60
     - 3.473 ns and 0.621 ns
   * - power and static IR drop (3 mW per SRAM)
     - 96.2 mW, 0.060%
   * - logic cells and flops
     - 26,226 and 6,335
   * - die
     - 2,507.46 x 1,653.76 um
   * - sustained rate, latency
     - 78.003 Mpix/s, 25 cycles

Open items
~~~~~~~~~~

Each is a row of ``signoff/pending`` with its figure and cause.

- Hold misses by 2 ps at the fast corner on ``pix_in_data[1]``. Give the
  pixel input 10 ps more hold at your side, or treat it as open.
- 20 input pins of ``hclk`` tree buffers reach 0.756 ns of slew against
  0.75 ns.
- The ``hclk`` registers spread 1.8 ns around their mean at the slow
  corner, against 0.6 ns for the port-register check, so the AHB port
  budgets hold only with that spread (the timing models carry it).
- 313 register clock pins exceed 150 ps of slew at the typical corner
  (worst 195 ps).
- ``clk`` skew is 0.621 ns against 0.6 ns.
- One m3.7 DRC marker (met3 hole area) at (1422.34, 886.86) um.

Changes since the first full pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The core clock tree is a scripted structure (trunk of clkinv_16 stages,
  a gate copy and a leaf buffer for every cluster of registers). Insertion
  fell from 5.755 ns to 3.470 ns.
- The ECO stage ends clean or fails, sizes up clock drivers that miss slew
  and holds back the earliest clock sinks.
- and2_0 is out of use in synthesis and layout, in place of the ECO's swap.
- The shift-mode constraints time the ``scan_en`` change.
- The outline is fixed at its frozen figures, and scan balance is measured
  against the mean chain length.
- Every hand-off view is written and checked by the flow, and the abstract
  and timing models are committed.
