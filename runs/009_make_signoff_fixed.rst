Run 9: the whole sign-off on the flow without the tree's slew bound
===================================================================

The flow of commit 3efbdaf (run 8's flow without the tree builder's slew bound)
was built from run 8's power grid by ``make eco`` and signed off by the whole
``signoff run`` and the project's own checks, in a clone of its own.

::

    eco: slow setup 0.314 ns (TNS 0.000), fast hold 0.082 ns (TNS 0.000)
    eco: 2 slew and 0 load misses left

    OPEN  electrical   17 of 19 items passed
            fail slew/func/ss_100C_1v60: 376 pins over; worst u_normalize.s2_numerator_sum[4]$_DFF_P_/SCE 1.195 ns (at most 0.75)
    OPEN  clocks       14 of 16 items passed
            fail slew/func/tt_025C_1v80: 206.24 ps (at most 150), u_ahb.exp_word[6].value[16]$_SDFF_PP1_/CLK; 268 of 6333 pins over
    OPEN  drc          3 of 4 items passed, 1499 s
            fail rule/npc.2: 4 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um' at (2487.14, 852.59) ...
    OPEN  record       runs/signoff.csv has no row for nr_demosaic
    figures: bench_mpix_per_s=78.003 setup_slack_ns=0.58683 hold_slack_ns=0.071962 power_mw=94.54 ...
    SIGNOFF FAIL nr_demosaic (not signed off): 6 passed; failed: gatesim, equiv, rtl, structure, crossings, placement, macros,
    grid, routing, antenna, power, ir, lvs, corners, parasitics, slack, sdc, constrained, exceptions; open: drc, clocks,
    electrical, record

The nineteen failed checks failed only on pending rows written before the
layout existed ("nothing fails under the pending row ... remove the row"); each
of their own items passed. Those rows are removed and the four open items are
listed with their figures. ``lock`` was N/A because this clone had no locked
folder beside it; CI checks the lock on every landing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 8
     - Run 9
   * - setup slack, func, ss_100C_1v60
     - -1.575 ns
     - +0.587 ns
   * - hold slack, worst corner
     - -0.007 ns (tt)
     - +0.072 ns (ff)
   * - slew misses (sign-off, ss)
     - 666
     - 376 (scan-enable SCE pins only)
   * - clock-pin slew at tt
     - 435 ps
     - 206 ps
   * - antenna nets
     - 65
     - 0
   * - router markers, shorts
     - 1,316, 565
     - 0, 0
   * - LVS
     - 129 shorts
     - clean
   * - DRC markers (kit deck)
     - not reached
     - 4 (npc.2)
   * - IR drop
     - -
     - 0.036%
   * - clk insertion / skew (own report)
     - -
     - 5.959 / 0.587 ns

Own checks on run 9: rules report 0 / 0 / 0; clock report insertion 5.959 ns
(miss) and skew 0.587 ns; floorplan check open on the chain balance only; scan
shift simulation 8 of 8 chains after the tracer learned to pass an inverting
buffer (commit 1c35bbf); reset X-check and model self-tests pass. The
equivalence job gave no answer (exit 2) on the routed netlist: the 45 clock-gate
copies of the tree builder have no partner and 79 restructured cones stayed
undecided; it proves the placed netlist, and sign-off's equiv and rtl checks
pass on the routed one. Not run on this layout: a recording run
(``--record``).
