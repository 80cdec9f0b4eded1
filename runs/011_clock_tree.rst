Run 11: the scripted clock tree
===============================

Run 10 left the core clock at 5.755 ns of insertion and 0.804 ns of skew
against 3.5 and 0.6 ns, with 409 ps of clock-pin slew at the typical corner
on 1,013 pins against 150 ps. Three earlier attempts had used the tree
builder with other settings or a trial trunk. This run replaces the builder
for ``clk`` with a structure that the clock tree script places itself, and
measures each trial on the routed and extracted layout. Trials 11a to 11m
are rows of the run table.

Where the delay went
--------------------

Trial 11a rebuilt run 10's flow at the current netlist with the stock tree
builder (``and2_0`` out of use, fixed outline). Its routed clock, timed at
ss_100C_1v60 on the finishing stage's extracted parasitics, gave::

    latest 6.377 ns at u_distance.g_candidate[1].g_used.s1_value[9]$_DFF_P_/CLK
    earliest 5.760 ns at u_dm_lines.u_line3.u_sram/clk0, skew 0.617 ns

The latest register is only 1.50 mm from the pin but sits 13 stages deep.
Against a budget path of 2.7 ns, the extra time went to four levels below
the clock gate, whose 542 registers spread over 1.8 mm (+1.57 ns), a
detour east and back west inside the band (+1.11 ns), two nearly unloaded
padding buffers (+0.50 ns) and buffers instead of inverters from the pin to
the band (+0.53 ns). Routed wire lengths equalled the minimum spanning tree
of each net's pins, so the router took no detour. Routing added 1.02 ns over
the placement estimate, almost all as cell delay, because the extracted wire
capacitance on met3 in the band is 0.27 pF/mm against the 0.215 pF/mm of the
estimate.

Budget
------

The specification's clock budget (section "Clock budget") was derived
before the trials from the ss_100C_1v60 Liberty and the kit's maximum-corner
extraction rules. Its main points: a clkinv_16 drives 0.3 pF about 0.2 ns
faster than a clkbuf_16, so the four trunk stages are inverters (3.61 ns
with buffers throughout against 2.87 ns); a double-width wire halves the
resistance but saves no capacitance; an sdlclkp_1 reaches 150 ps at the
typical corner with only 14 fF, so a gate copy drives one leaf buffer beside
it; and a clkbuf_16 leaf meets 150 ps with 24 registers on 350 um of wire.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Trial
     - Structure
     - Result
   * - 11a
     - stock tree builder (run 10's settings)
     - routed 6.377 ns, skew 0.617 ns; ECO ended at -0.772 ns with 49 misses
   * - 11b
     - scripted clkbuf_16 trunk and taps, tree builder below the taps
     - three to four builder levels below every tap, 4.73 ns at placement;
       not routed
   * - 11c
     - own gate copies and leaf buffers, clkbuf_16 trunk, two spine halves
     - 2.80 to 3.85 ns at placement, 0.83 ns in each spine half
   * - 11d
     - 11c with leaves of 16 registers, groups of 64
     - global route -0.331 ns, repaired +0.075 ns; stopped when the script
       changed under it
   * - 11e
     - four spine quarters, leaves allowed to grow to clkbuf_16
     - global route -3.28 ns from crowding by 800 leaves; stopped
   * - 11f
     - the budget's structure: clkinv_16 trunk, gate copy and clkbuf_16
       leaf per cluster, stand-ins, re-homing after legalization, sizing
       rounds
     - routed 3.439 ns, skew 0.744 ns, finishing stage +0.132 ns; two
       downsized taps at 0.88 and 0.97 ns of slew
   * - 11g
     - four spine quarters and 47 clkinv_8 taps split by region
     - 2.07 to 3.10 ns at placement, in two groups; not routed
   * - 11h
     - 37 clkinv_8 taps split by region on two arms
     - routed 3.632 ns, skew 0.922 ns, -0.406 ns; spine slew 0.76 ns
   * - 11i
     - 11f with taps held at clkinv_16, clock delay cells in the ladders,
       hclk tree built first
     - routed 3.557 ns, skew 0.919 ns; margin repair on the global routes
       took setup from +0.157 to -0.860 ns
   * - 11j
     - one sizing pass on 11f's routed clock, then incremental routing
     - up to 4.37 ns, 73 router markers left: a step into the delay cells
       moves a register by up to 1 ns; dropped
   * - 11k
     - 11i without delay cells, light tap point merged
     - global route -0.912 ns, repaired -1.474 ns, 6,560 router markers
       left; dropped
   * - 11l, 11m
     - heavy tap points split in two; margin repair kept off near-critical
       nets
     - repaired -3.53 and -5.03 ns (908 slew buffers); stopped
   * - 11
     - 11f, with the ECO stage sizing up or splitting clock drivers whose
       nets miss the slew limit and holding back the earliest registers
     - run 12: 3.473 ns, skew 0.621 ns after the ECO stage (0.569 ns in a
       trial whose clkbuf_2 hold-back buffers broke the typical-corner pin
       slew)

The spread between trials that differ in one sizing rule is larger than the
effect of most rules. Each trial that moved the tree moved the legalized
placement of the band's logic as well (up to 455 um for single cells), and
the global router's timing after repair then changed by up to 3 ns. The
release therefore keeps 11f's script, which routes to the best figures of
all trials, and mends its two known faults (tap slew and outliers) where the
routed database shows them.

Structure kept
--------------

The tree script (``flow/cts.tcl``) places a clkinv_16 root beside the pin, a
repeater at the band's west end, two spine drivers at the band's centre and
eleven taps, one at each channel mouth and the rest at even spacing. Every
clock gate is copied for each cluster of up to 24 of its registers within
250 um, never across the band and a strip, and each copy drives a clkbuf_16
leaf beside its cluster. Registers without a gate and the macro clock pins
get a clkbuf_2 stand-in at the gate's depth. After legalization every
register goes to the nearest leaf of its gate, and six rounds size taps,
gates, stand-ins and leaves toward the median arrival of their level. The
trunk nets carry a double-width, double-spaced rule and route on met3 and
met4. The tree builder makes only the ``hclk`` tree.

Stage by stage on the routed layout of 11f (slow corner, derated, rising
clock at the registers):

.. list-table::
   :header-rows: 1

   * - Stage
     - Output arrival (ns)
     - Output slew (ns)
   * - pin to root input
     - 0.16
     - 0.21
   * - root, clkinv_16 (0.7 mm up the channel)
     - 0.29
     - 0.16
   * - band repeater, clkinv_16 (1.26 mm to the centre)
     - 0.80
     - 0.42
   * - spine drivers, clkinv_16 (to eleven taps)
     - 1.35
     - 0.47 to 0.51
   * - taps, clkinv_4 to clkinv_16
     - 2.01 to 2.44
     - 0.40 to 0.97
   * - gate copy or stand-in, then leaf
     - 2.70 to 3.44 at the registers
     - 0.05 to 0.33

The taps decide most of the spread: a tap's net reaches up its channel's
strips, and tap outputs differ by 0.43 ns. The sizing rounds use placement
estimates, which put the tap nets about 40% lighter than extraction, so two
taps that the rounds made smaller came out over the 0.75 ns slew limit.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10
     - 11a (stock, this netlist)
     - 11f finishing stage
     - Run 12 (ECO stage)
   * - insertion, slow corner (ns)
     - 5.755
     - 6.377
     - 3.439
     - 3.473
   * - skew, macros included (ns)
     - 0.804
     - 0.617
     - 0.744
     - 0.621
   * - clock cells on clk
     - about 600 buffers, 67 gates
     - 594 buffers, 67 gates
     - 15 trunk, 377 leaves, 27 stand-ins, 350 gates
     - 16 trunk, 422 leaves and hold-back buffers, 27 stand-ins, 350 gates

What was not done: the tree builder was not tried for the leaf clusters
with other settings after 11b, and no trial split the tap nets without
adding spine load. The rounds size on estimates, not on the routed wires.
