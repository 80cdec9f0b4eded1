Run 10: the settings reset change and its layout
================================================

A second review of the plan found that a core reset alone raised an update
request and reset the active settings, which locked software out until a
frame arrived and could activate uncommitted or default settings. The RTL now
keeps the active settings and the handshake through a core reset alone and
resets them only while both resets are asserted (commits 6590c60 and 68fa3ac).
The layout was rebuilt from synthesis several times while its faults were
found and mended. Each step below names what failed and what changed.

Settings reset into the core domain
-----------------------------------

With ``hresetn`` itself in the OR that feeds the settings reset synchronizer,
the route stage showed a recovery miss at the synchronizer, because the pin's
arrival already carries the fabric's 10 ns budget and the ``hclk`` latency
against a bound of one core period::

    Startpoint: hresetn (input port clocked by hclk)
    Endpoint: u_settings_reset.stage1$_DFF_PP0_ (recovery check against rising-edge clock clk)
    -1.10   slack (VIOLATED)

A bound of its own mended the timing, but the sign-off's crossing check then
took ``hresetn`` as an asynchronous input and required it to reach reset
synchronizers alone (``reset/rst_n: hresetn reaches ... and 725 more``). A
fabric-reset register on ``hclk`` now feeds the OR, so ``hresetn`` stays a
fabric input, and crossings passed (6 of 6).

Setup on the weight unit
------------------------

The first complete layout missed setup by 0.122 ns on nine paths from stage 1
to stage 2 of the weight unit. Timing repair took back every step, because the
cause is the clock: the derated insertion delay put the launching branch
0.72 ns after the capturing one. The ECO stage now delays the clock of such a
capture register where its launched paths and hold checks have room
(``flow/useful_skew.tcl``), which gave +0.173 ns at sign-off. Synthesis had
built the stage-2 add as a 22-bit ripple chain (-0.99 ns in its own estimate),
so the add is now split at bit 8 with a carry select (commit of this record).

Flow changes measured on the way
--------------------------------

The trials are rows 10a to 10g of the run table. 10b passed the sign-off's
slack (+0.173 ns) and crossings but left 340 scan-enable SCE slews and clock
pins at 313 ps behind its clkbuf_2 skew buffers, which became clkbuf_8. 10f
missed setup at sign-off (-0.078 ns through two ECO slew buffers) with 32 slew
pins, and its DRC run had no npc.2 marker. 10g met setup (+0.090 ns) but put a
skew buffer on a port register (clk port skew 0.604 ns against 0.5 ns), so
port registers are now left alone.

.. list-table::
   :header-rows: 1

   * - Change
     - Seen
     - Kept
   * - leaf clock-slew repair after the tree (295 leaf nets sized up or split)
     - setup -0.729 ns after finishing, against -0.122 ns without it
     - no
   * - first global route with ``-allow_congestion``
     - one netlist left 33 crowded gcell edges after the tree, with none at
       placement
     - yes
   * - setup margin of 0.6 ns at the tree stage
     - global route +0.126 ns before repair, against -0.204 ns
     - yes
   * - hold margin of 0.02 ns on global routes (was 0.1 ns)
     - with 0.1 ns, padding at 407 ends took 0.38 ns of setup
     - yes
   * - scan-enable case analysis lifted while slews are repaired
     - 340 SCE pins over 0.75 ns before, none after
     - yes
   * - and2_0 swapped for and2_1 where a neighbour makes the npc.2 notch
     - 4 npc.2 markers before, none after (sign-off drc, 1,413 s)
     - yes

The whole sign-off
------------------

``make signoff SIGNOFF_ARGS=--record`` on the layout of commit 08d4cf2 (flow
stages 48 minutes from synthesis at eight threads, then the views and the
whole ``signoff run``)::

    eco: slow setup 0.041 ns (TNS 0.000), fast hold 0.066 ns (TNS 0.000)
    eco: 13 slew and 0 load misses left

    FAIL  antenna      fail nets: 1 nets break an antenna rule: net9922 on met3 at
                       clone_2_u_ahb_u_size_gate_u_cell/GATE (ratio 440.60, at most 400.00)
    OPEN  electrical   fail slew/func/ss_100C_1v60: 15 pins over; worst load_slew16227/A 2.845 ns (at most 0.75)
    OPEN  clocks       fail slew/func/tt_025C_1v80: 409.06 ps (at most 150), u_direction.horizontal$_DFF_P_/CLK;
                       1013 of 6335 pins over
    PASS  drc          3 of 3 items passed, 1524 s
    PASS  lvs          10 of 10 items passed, 927 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL nr_demosaic (not signed off): 26 passed; failed: antenna; open: clocks, electrical

The antenna net and the slew pins come from the ECO stage's last round. Its
own ``check_antennas`` found the net (``Found 1 net violations``), and the
slew pins sit on a net of one of its buffers that the router took on a 3.6 mm
detour, but the stage ends after its fourth round. Both are listed in
``signoff/pending``. The mutants check left one survivor in the changed RTL,
``test_mode`` stuck at 0 in the settings reset, which showed that the settings
reset was held released in test mode. Commit d38955d fixes that gate and adds
the test, after this layout was built.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 9
     - Run 10
   * - setup slack, func, ss_100C_1v60
     - +0.587 ns
     - +0.240 ns
   * - hold slack, worst corner
     - +0.072 ns
     - +0.059 ns
   * - slew misses (sign-off, ss)
     - 376 (scan-enable SCE pins)
     - 15 (ECO buffer nets)
   * - clock-pin slew at tt
     - 206 ps on 268 pins
     - 409 ps on 1,013 pins
   * - antenna nets
     - 0
     - 1
   * - DRC markers (kit deck)
     - 4 (npc.2)
     - 0
   * - crossings
     - 6 of 6
     - 6 of 6 (fabric-reset register into the settings reset)
   * - logic cells, flops
     - 26,198, 6,333
     - 26,072, 6,335
   * - power, IR drop
     - 94.5 mW, 0.036%
     - 97.5 mW, 0.050%
   * - clk insertion / skew (own report)
     - 5.959 / 0.587 ns
     - 5.755 / 0.804 ns
   * - rule 1 / 2 / 3
     - 0 / 0 / 0
     - 1 / 0 / 0

Own checks on run 10: scan shift simulation on the handed-off netlist 8 of 8
chains; rules report 1 / 0 / 0 (clock trunk ``_00648_`` keeps 2.86 um of
met2); clock report insertion 5.755 ns and skew 0.804 ns, both missed; reset
X-check and model self-tests pass. The floorplan check (utilization 45.0%,
chain balance 11.1% open) ran on this netlist's placement before the layout
was finished. Not run on this layout: the project's own equivalence job on the
routed netlist, because ``make signoff`` was stopped after the sign-off run,
when the test-mode fix made it rebuild the layout.
