Run 5: first routes and the ECO stage
=====================================

Routing runs on met1 to met4 with every fifth met4 track reserved, the clock
trunks held to met3 and met4, antenna repair after global routing and filler
cells after detailed routing. Finishing extracts both corners with the kit's
maximum and minimum RC rules and streams the GDS.

First route (r3)
----------------

The detailed router stopped after eight rounds with 875 markers::

    Violations left: 263 Metal Spacing on met3, 257 Short on met2, 96 Metal Spacing on met1,
    74 Metal Spacing on met4, 65 Short on met1, 53 Metal Spacing on met2, 32 Short on met3, 19 DeadEnd.

58 met4 spacings to the reserved-track obstruction and 205 met3 spacings to
the SRAM's own met3 sat on the four macros whose data pins face west (L2, L4,
L6, D1). Their pin edge lay 0.92 um from a reserved track, which left no legal
place for a via onto the met4 pins. The rule report also found 378 short trunk
nets (a gate output to the next buffer) routed on met1 and met2.

Fix: the four west-facing macros moved 0.22 um east, so that their pin edge is
1.14 um from a reserved track as for the east-facing ones, and the trunk nets
are given the met3 to met4 range by the router's own per-net command
(``tools/hooks/route_clock_trunks.tcl``).

.. list-table::
   :header-rows: 1

   * - Trial
     - GR overflow
     - Router markers
     - Antenna nets
     - Setup slow (ns)
     - Hold fast (ns)
     - Rules 1 / 2 / 3
   * - r3
     - 0
     - 875
     - 600
     - -0.002
     - +0.093
     - 378 / 0 / 0
   * - r4
     - 0
     - 0
     - 3
     - +0.272
     - +0.083
     - 1 / 0 / 0
   * - final (with the ECO stage)
     - 0
     - 0
     - 0
     - +0.289
     - +0.079
     - 0 / 0 / 0

The ECO stage reads the routed database, extracts both corners and repairs
slew, load, setup and hold in up to three rounds, each with an incremental
global route, antenna repair, detailed route and a new extraction. Two earlier
versions were dropped: hold repair with a 0.1 ns margin put 306 buffers on
met paths and cost the reset recovery check 0.9 ns, and a single round left 22
slew misses on the ECO's own buffers, which had been timed on estimated wires.

Sign-off timing on r3
---------------------

``signoff run ... --only timing`` on r3 found what the flow's own reports did
not: 685 pins over the SDC's 0.75 ns slew at the slow corner (the reset and
scan-enable trees), clock-pin slew of 186 ps at the typical corner on 463 of
6,333 pins (at most 150 ps), and a recovery miss of 1.63 ns from ``rst_n`` in
the shift mode, where the reset bypass takes it to all 945 core reset pins. The
shift mode now bounds ``rst_n`` at 25 ns instead of 10 ns (commit 20375ca). The
ECO stage's slew repair answers the first.
