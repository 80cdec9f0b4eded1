Run 12: the routed ECO stage ends clean or fails
================================================

Run 10's ECO stage ended after its fourth round with 13 slew misses on the
nets of its own last buffers (15 at sign-off, one of them a 134 um net routed
over a 3.6 mm detour), one antenna net at a ratio of 440.6 against 400, and
2.86 um of met2 on a clock trunk, and the stage still passed. The stage now
ends clean or fails, and run 12's layout is the first to pass through it.

What changed in ``flow/eco.tcl``
--------------------------------

- Every detailed route of the stage, cleanup passes included, first lists
  the clock trunk nets again and gives them the met3 and met4 range, because
  useful skew and repair can turn a leaf net into a trunk.
- After the repair rounds, cleanup passes repair what is left (slew and
  load, antennas on the detailed routes without a margin, trunk wire off
  met3 and met4, router violations) and route again, up to three times.
- The stage writes its database, DEF and netlist and then fails when a
  slew, load, antenna, rule-1, router or and2_0 miss is left, with the
  violators in ``eco_limits.rpt``, ``eco_antenna.rpt`` and ``eco_drc.rpt``.
- Each round sizes up a clock inverter, buffer or gate whose net has a pin
  over 0.72 ns at the slow corner, and splits the net of one already at its
  largest size, because repair leaves clock nets alone. The sign-off's
  extraction put pins at 0.757 ns that the stage's own put under 0.75 ns,
  hence the margin.
- The first round holds back the earliest clk registers (more than 0.55 ns
  before the latest) with a clkbuf_8 on their leaf net, and useful skew for
  late captures stays within 0.6 ns of the earliest sink.
- Repair keeps 3% of the slew and load limits in hand, and before writing
  the layout the stage renames every net that shares its name with a cell.
  A first sign-off attempt found 27 data pins at 0.766 ns that the stage's
  own extraction put under 0.75 ns, and left the 379 clock nets named after
  their driving cells without parasitics.

The failure path was seen on two inputs. On trial 11a's layout (stock tree)
the stage ended with ``slew 45, capacitance 4`` and stopped with an error,
and on trial 11f's layout, before clock drivers were sized, with 161 slew
misses on tap nets that repair could not touch::

    eco: left after the last check, slew 161, capacitance 0, antenna 0, trunk 0, and2_0 0, setup 0, hold 0
    Error: eco.tcl, ... eco: 161 slew, load, antenna, clock layer or and2_0 misses left

Two later trials of the clock sizing broke the stage in other ways: holding
every leaf net to 0.2 ns resized 76 clock cells and added 78 buffers, and
the next round's global route stopped with GRT-0232 (congestion), and an
insertion onto a leaf net under dont_touch stopped with RSZ-3006. Both
were mended or dropped before run 12.

Run 12
------

On the release layout the stage ran four rounds and two cleanup passes::

    eco: before round 1, slew 259, capacitance 0, antenna 0, route 0, trunk 2, and2_0 0, setup 0, hold 0
    eco: clock_tap4 at its largest size, 24 of its loads moved to clock_tap4_split
    eco: before round 2, slew 15, capacitance 0, antenna 0, route 0, trunk 6, and2_0 0, setup 0, hold 0
    eco: before cleanup 1, slew 0, capacitance 0, antenna 0, route 0, trunk 6, and2_0 0, setup 0, hold 0
    eco: 6 clock trunk nets routed again
    eco: 418 nets renamed apart from their cells
    eco: left after the last check, slew 0, capacitance 0, antenna 0, route 0, trunk 0, and2_0 0, setup 0, hold 0
    eco: slow setup 0.171 ns (TNS 0.000), fast hold 0.032 ns (TNS 0.000)

The 259 slew misses before the first round are counted with the case on
``scan_en`` and ``test_mode`` lifted; 148 of them were clock pins on two
taps that the tree stage had sized down, and the rest data and scan-enable
pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10 (ECO stage end)
     - Run 12 (ECO stage end)
   * - slew misses (slow corner, case lifted)
     - 13
     - 0
   * - antenna nets
     - 1
     - 0
   * - clock trunk wire off met3 and met4
     - 1 (2.86 um)
     - 0
   * - setup / hold (ns)
     - +0.090 / +0.032 (trial 10g)
     - +0.171 / +0.032

Detours
-------

Run 10's detoured net belongs to a layout that no longer exists. On the
finishing stage of trial 11a, 455 nets run more than 1.5 times their
bounding box's half perimeter plus 40 um. They are mostly two-pin signal
nets in the centre of the band (x 880 to 1,700 um), where the AHB staging
registers, the active settings and the spine drivers meet, and their
routes climb to met4 and come back. No single cause was isolated beyond the
crowding there. The ECO stage now frees and reroutes only the nets of the
cells that it changed, so a new buffer does not inherit a long detour, and
its slew is checked on the extracted wire before the stage may end.

Weaknesses found and not mended:

- ``clock_trunk_nets`` and the rule report treat a trunk net that carries an
  antenna diode as a leaf, so three such nets (``clk`` among them) are held
  to met3 and met4 by neither; they lie on met3 and met4 today.
- The route stage lifts the case on ``scan_en`` but not on ``test_mode``
  for its repair, so the ECO stage finds the ``test_mode`` inverter net
  (about 730 um up a channel strip) still to repair, and repairing it there
  crowds the channel mouth.
- The detours of the band centre come from congestion there (met3 at 97 to
  101% of its tracks at x 1,160 to 1,360 um in trial 11a); the cure is in
  placement density, which was not changed.
- ``ECO_CLEANUP_PASSES`` is not in the layout settings file; the stage's
  default of three applies.

Not done: the sign-off's extraction is not the stage's own, so a miss can
still appear at sign-off that the stage did not see (run 12's sign-off
answers that for this layout).
