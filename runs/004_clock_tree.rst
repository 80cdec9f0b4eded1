Run 4: clock tree and insertion delay
=====================================

The clock tree is built from the single ``clk`` pin at the southwest corner.
The farthest sinks lie about 3.35 mm away along the band and up the register
strips, and 61 clock gates feed most flops. The requirement is an insertion
delay of at most 3.5 ns and a skew of at most 0.6 ns at ss_100C_1v60.
``scripts/report_clock_tree.tcl`` measures both, macro clock pins included,
with the 5% late derate.

.. list-table::
   :header-rows: 1

   * - Trial
     - Settings
     - Insertion (ns)
     - Skew (ns)
     - Note
   * - t3
     - clusters of 24 within 60 um, buffers every 150 um
     - 9.51 to 10.10 (builder's figure)
     - 0.593
     - 35 levels
   * - c1
     - tree builder defaults, timing-driven
     - 5.51 to 6.05 (builder)
     - 0.542
     -
   * - c5
     - gates copied beside their registers, no timing, clkbuf_16 root
     - 4.03 to 4.42 (builder)
     - 0.393
     -
   * - c6
     - c5 with clusters of 40 within 150 um
     - 3.93 to 4.28 (builder)
     - 0.345
     - taken into the flow
   * - r3, routed
     - c6 on the final floorplan
     - 4.83 (report, placed), 6.07 (routed, extracted)
     - 0.204, 0.651
     - 11 buffer levels; the routed trunk stages carry 0.19 to 0.31 pF each
   * - final, routed
     - c6 with the ECO stage
     - 5.97
     - 0.599
     -
   * - hand-built trunk, placed
     - clkinv_16 trunk to 22 taps, double-width met3/met4, gate copies per
       group of 40
     - 3.39 (estimate before routing)
     - 0.709
     - not in the flow
   * - hand-built trunk, routed (k4)
     - as above, routed and extracted
     - 5.76
     - 0.482
     - setup -0.241 ns

The estimate before routing is far from the extracted figure for every tree:
the routed trunk stages carry more load than the placement estimate, and each
stage costs 0.6 to 0.7 ns at the slow corner. At about 0.55 ns per millimetre
of ideal trunk, the 3.35 mm to the farthest sink needs about 2 ns before the
gates and leaves, which take about 0.9 ns more. The target is missed by 2.5 ns
and stays open in ``signoff/pending`` with the best routed figure.
