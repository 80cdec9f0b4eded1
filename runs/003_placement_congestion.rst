Run 3: placement and the congestion at the macro corners
========================================================

The first placement on the designed floorplan (netlist of run 2, eight threads,
slow corner) reached positive setup slack, but the global-route estimate left
16% of the die over capacity, with peaks of 332 to 533% at the port-0 corners
of L3 and D1 beside the north wide channel.

Cause
-----

Three things added up, found from the congestion report, the placement
density and the layout picture:

1. The 20 um register strips beside the macros' pin edges took about 8,000 of
   the 44,000 placed cells, of which only 1,300 belonged to their macro. Nets
   between strips ran over the macros' far edges and into the macro corners at
   the channel mouths.
2. One constant net tied port 1 of all ten macros. Timing-driven placement
   buffered it into inverter chains that crossed over the macros.
3. The band is short of east-west tracks near the weight tables (512 EXP
   flops, 528 staging flops and eight 64:1 byte multiplexers): only met1 and
   met3 run along it, and met3 loses tracks at every met4 stripe's via stack.

The reserved met4 tracks, the padding, placement density settings, layer
adjustments and more global-route iterations were each tried and ruled out
(met4 ran at 19 to 35% use; any layer adjustment multiplied the overflow).

Fix
---

* A tie cell for each macro (port 1 at the far end of its strip, and one
  beside the constant data pins), so no constant net crosses a macro.
* The strips are blocked during global placement; each macro's data-edge
  registers are then placed beside their pins and legalized.
* A free routing lane of eight rows (21.76 um) along each macro row's edge of
  the band. The band grows from 213.9 to 255.3 um and the utilization by the
  specification's definition stays at 45.0%.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Overflow (tracks)
     - WNS slow (ns)
     - TNS (ns)
   * - base1
     - as first placed
     - 2,303
     - -2.341
     - -19.31
   * - t1
     - tie cell per macro
     - 1,959
     - -0.295
     - -0.49
   * - t3
     - t1, strips blocked, cells pulled to their pins
     - 469 (seeds 2, 3: 901, 980)
     - +0.446
     - 0
   * - f1
     - lane 10.88 um
     - 126
     - +1.170
     - 0
   * - f2
     - lane 16.32 um
     - 0 (seeds 2, 3: 35, 13)
     - +1.157
     - 0
   * - r3
     - lane 21.76 um
     - 0, and 0 after the clock tree
     - +0.869
     - 0

Rejected on the way: placement without timing (t2, 3,573), strips open near the
band (t5), a band one 6.9 um step taller (t4, within seed noise) and a lower
routability target (t6, t7). The placed cell area is about 408,000 um2 against
298,000 um2 synthesized (scan flops, padding and repair).

The floorplan check then passes every item but the chain balance (11.1% against
10%), which follows from the clock domains: 714 flops on hclk against 5,606 on
clk over seven chains.
