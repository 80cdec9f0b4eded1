Runs 18 to 20: spare cells, and the release sign-off of version 1.2
===================================================================

Version 1.1 had no spare cells, so any late fix would have needed a new
placement. These runs put 44 groups of spare cells into the layout, closed
it again with the RTL, the testbench and the constraints unchanged, and
cut version 1.2. The plan (mix, drive, spread, ties, spare flops and scan,
names) is in the specification's floorplan section, "Spare cells", and how
a metal-only fix uses the groups is in the integration notes, section
"Spare cells".

What was built
--------------

- ``flow/spare_cells.tcl``, sourced by the placement stage before global
  placement, finds free sites by query and places 44 groups: 13 on the
  band's centre line (g01 to g13), one beside the AHB pins for ``hclk``
  (g14) and three in each of the ten register strips (g15 to g44). A group
  holds two scan flops (sdfrtp_2), mux2_2, xor2_2, xnor2_2, a21oi_2,
  o21ai_2, nand2_2, nor2_2, buf_2 and inv_2, and a conb_1 whose LO drives
  the net ``spare_gNN_lo`` that ties every input of the group. The cells
  are FIRM, the gates and tie nets ``dont_touch`` from placement on and the
  flops from the clock tree stage on; the scan stitch passes them over.
- ``scripts/spare_listing.py`` writes ``build/views/nr_demosaic_spares.csv``
  in ``make views`` and checks it in ``make check-views``: every spare
  present at its place, every input on its group's tie net, every output
  open, and every logic cell within 150 um of a spare.
- A planted fault, ``spare_input_floating``, takes the first input on the
  first tie net off it in a copy of the routed DEF; the check prints
  "floats, on no net" and fails.
- ``make pictures`` draws the spare groups over the routed layout.

Run 18: the trial
-----------------

The spare-cell scripts, while they were being written (committed as
d915ad4 and 957a5c2), ran the whole flow from synthesis to the ECO stage
in a folder of their own, at eight router threads. The ECO stage ended
clean (flow setup +0.331 ns, hold +0.086 ns). The whole ``signoff run``
passed every check but two: ``rebuilt``, since the committed views were
still those of version 1.1, and ``record``, since the count of excepted
endpoints moved from 24,690 to 24,649 (the other figures stayed within the
2% of the record). The project's own equivalence job proved the placed
netlist, spares included, against the RTL; the own clock report read an
insertion of 3.122 ns and a skew of 0.455 ns, and the rules report 0
violations of each rule. The views were then written and committed
(a9ec8a7).

Run 19a: the new record
-----------------------

In a clean clone of the views commit with the locked limits beside it,
``signoff run --release --record`` was refused: ``SIGNOFF ERROR``, the
record is written in a run of its own. ``signoff run --record`` then gave
``SIGNOFF PASS nr_demosaic: 31 passed; not applicable: frozen, levels,
record``, and its ``runs/signoff.csv`` was committed (065251b). Every own
check passed on that build.

Run 19: a release run that failed
---------------------------------

``make signoff SIGNOFF_ARGS=--release`` in a clean clone of 065251b built
the same DEF, stage GDS and views as run 19a, byte for byte, and ended in
``SIGNOFF FAIL``: 31 passed, ``faults`` 9 of 10. The fault
``scan_enable_tied`` ties the scan enable of the first scan flop in the
netlist to a tie-low net. On this layout the first scan flop by name is
``spare_g01_ff0``, whose enable is tied already, so the fault changed
nothing and the scan shift simulation passed on it, as it should. The
fault's script now passes over the spare flops and refuses a flop whose
enable is on the tie net already (4498734); the check itself was not
changed. Version 1.2 was not cut from this run.

Run 20: the release of version 1.2
----------------------------------

``make signoff SIGNOFF_ARGS=--release`` in a clean clone of commit
0766a40, with a folder beside the clone that holds the locked limits, no
build folder and an empty HOME, at eight router threads. It built the kit,
synthesis and every layout stage, wrote the views, ran the whole
``signoff run --release`` and then every check of the project's own. It
took 36 minutes, of which the sign-off's DRC took 1,288 s and its faults
check 196 s. The sign-off command printed its version as 1.6d, and the
four tools printed the version lines listed in the tool notes
(``make versions``).

- ``SIGNOFF PASS nr_demosaic: 32 passed; not applicable: frozen, levels``.
  ``frozen`` had nothing to judge, since the configuration freezes nothing,
  and ``levels`` neither, since no macro is a hardened block of the
  project. ``lock`` compared the limits with the locked ones (0 of 1
  locked files missing or changed), ``record`` found all 16 main figures
  equal to ``runs/signoff.csv`` of run 19a, and ``faults`` caught all ten
  planted faults, ``scan_enable_tied`` and ``spare_input_floating``
  among them.
- ``equiv``, ``rtl`` and ``structure`` passed with the 528 spare cells in
  the routed netlist: none of them misread the unconnected spares, so no
  pending row was needed for them.
- ``make signoff: every check passed``: the views check with the spare
  listing and the reserved-track check of the abstract, the model test,
  the floorplan check, the reset X-check, the rules report, the own clock
  report and the scan shift simulation (8 of 8 chains).
- The ECO stage wrote the same ``eco.def`` as runs 19a and 19 (SHA-256
  7148f652...) and the same stage GDS (2cdaa9e4...), so the figures of
  run 19a's record stand for this run too.

Sign-off report lines (excerpt of its log):

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  slack        48 of 48 items passed, 113 s
    PASS  clocks       16 of 16 items passed, 200 s
    PASS  lvs          10 of 10 items passed, 708 s
    PASS  drc          3 of 3 items passed, 1288 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  faults       10 of 10 items passed, 196 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS nr_demosaic: 32 passed; not applicable: frozen, levels
    make signoff: every check passed

Run 21: version 1.1 still builds from its commit
------------------------------------------------

``make views`` in a clean clone of commit 0ae58e8 (version 1.1), with an
empty build folder and HOME, on the same machine as run 20 and after the
1.2 commits had been made. It built the kit, synthesis, every layout stage
and the views, and its checks of the views passed. Its ``eco.def``
(SHA-256 2e73d83e...) equals run 17's, and each of the twelve views in the
release notes of 1.1 (the abstract, both timing models, both GDS files,
the netlist, the chain listing, both SPEF files and the three SDC files)
has the SHA-256 listed there. No sign-off was run on it: the layout is
run 17's, byte for byte.

Run 22: a missing prerequisite found after run 20
-------------------------------------------------

A first try of the continuous integration after run 20, at be6dfe6, ran ``.ci/run``
with an empty environment, and ``make kit`` stopped with a Tcl error:
``FLOW_HOME`` was unset. The run-time kit starts from the OpenROAD flow's
sky130hd platform under ``$FLOW_HOME``, which the README's Building section
did not list and no target checked. The README now lists it, the
prerequisite script checks it, and ``make kit`` stops at once without it:

::

    make: kit needs the OpenROAD flow's sky130hd platform under FLOW_HOME=, which is missing (...)
    prerequisites: MISSING the OpenROAD flow's sky130hd platform under $FLOW_HOME (technology LEF, merged cell LEF, setRC.tcl; used by make kit)

The same change reads ``PDK_ROOT`` so that an unset variable gives the
message instead of a shell error. No built file depends on this change;
versions 1.1 and 1.2 are not affected. ``.ci/run`` then passed on a
clean clone of 8e25b93 with an empty HOME.

Figures against version 1.1
---------------------------

Version 1.1 is run 17 (its figures are run 15's), version 1.2 is run 20.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (run 17)
     - 1.2 (run 20)
     - Source
   * - setup slack, ss_100C_1v60
     - +0.531 ns
     - +0.484 ns
     - sign-off slack
   * - hold slack, ff_n40C_1v95
     - +0.097 ns
     - +0.078 ns
     - sign-off slack
   * - ``clk`` insertion and skew, ss_100C_1v60 (limits 3.5 and 0.6 ns)
     - 3.088 and 0.411 ns
     - 3.122 and 0.455 ns
     - ``make clock-report``
   * - clock-pin slew, tt_025C_1v80 (limit 150 ps)
     - 134.2 ps
     - 129.5 ps
     - sign-off clocks
   * - port-register skew, ss_100C_1v60
     - ``clk`` 0.211, ``hclk`` 0.139 ns
     - ``clk`` 0.211, ``hclk`` 0.252 ns
     - sign-off clocks
   * - worst slew (limit 0.75 ns)
     - 0.556 ns
     - 0.604 ns, an SRAM address pin
     - sign-off electrical
   * - power, static IR drop
     - 93.9 mW, 0.029%
     - 93.7 mW, 0.029%
     - sign-off power, ir
   * - rules 1, 2, 3
     - 0, 0, 0 (467 trunk nets, 13,005 padded cells)
     - 0, 0, 0 (459 trunk nets, 13,103 padded cells)
     - ``make rules-report``
   * - DRC, LVS, antenna, router
     - 0 markers, clean, clean, 0
     - 0 markers, clean, clean, 0
     - sign-off
   * - logic cells, flops
     - 26,226 and 6,335
     - 26,226 and 6,335, spares not counted
     - sign-off size
   * - cell area, placed cells
     - 405,682 um2
     - 411,685 um2, 35,244 cells
     - sign-off
   * - wire length
     - 2,349,420 um (``runs/signoff.csv`` of 1.1)
     - 2,363,153 um
     - sign-off
   * - utilization of the placeable area (plan 46%)
     - 45.1%
     - 45.1% without the spares, 46.1% with them
     - ``make check-floorplan``
   * - die
     - 4,146,737 um2
     - 4,146,737 um2
     - sign-off goals
   * - scan chains
     - 7 x 803 and 1 x 714, 1.4% above the mean
     - the same
     - ``make check-floorplan``, ``make scan-sim``
   * - rate and latency
     - 78.003 Mpix/s, 25 cycles
     - 78.003 Mpix/s, 25 cycles
     - sign-off bench

Setup lost 47 ps and hold 19 ps, and the ``hclk`` port skew rose by
0.113 ns to 0.252 ns of its 0.6 ns. Placement, the tree and the repairs
all ran again around the fixed spares, and g14 stands beside the AHB
pins; the paths of the two layouts were not compared one by one, so
which move cost what is not known. Every figure stays within its limit.

Spare cells on the release layout
---------------------------------

From ``make check-views`` (``scripts/spare_listing.py``) on run 20's
``eco.def``:

- 44 groups, each with exactly the full mix of eleven cells and a tie
  cell: 484 logic cells (1.85% of the 26,226 logic cells) and 44 tie
  cells, 6,661 um2 in all.
- 1,276 spare inputs each traced to its group's tie net, and 528 outputs
  open.
- Of 34,636 logic cells, none lies beyond 150 um of a spare cell; the
  farthest, ``hold11807``, is 136.0 um from ``spare_g11_inv``.
- Clock domains by the registers within 50 um of each group: 36 groups
  ``clk``, 4 ``clk`` and ``hclk``, 4 ``hclk``.
- Utilization 45.1% without the spares and 46.1% with them, over the
  placeable area of 665,702 um2.
- The scan checks found 6,335 of 6,335 flops on chains and left the 88
  spare flops out.

Routing in the band centre
--------------------------

``make band-routing`` on run 20's layout (it equals run 19a's):

.. list-table::
   :header-rows: 1

   * - Layer
     - Use, 1.1 (run 17)
     - Use, 1.2 (run 20)
     - Fullest edge
     - Edges at 90% or more
     - Edges over 100%, 1.1 and 1.2
   * - met2 (north-south)
     - 65.0%
     - 64.4%
     - 93%
     - 1
     - 0 and 0
   * - met3 (east-west)
     - 87.9%
     - 90.5%
     - 120%
     - 1,252
     - 54 and 126
   * - met4 (north-south)
     - 67.6%
     - 63.8%
     - 140%
     - 273
     - 89 and 64

The centre's met3 got fuller, from 54 to 126 edges over their tracks,
while met4 eased. Groups g07 and g08 (and g14 just west of the stretch)
lie in it; why met3 in particular filled was not traced. Detailed routing
still placed every wire without a violation. A metal-only fix in the band
centre should take its wires on met2, which has the most room left.

Pictures
--------

``runs/layout_run20.png`` is the ECO stage's GDS of run 20, drawn by
``flow/layout_picture.py``. ``runs/spares_run20.png`` shows the same
layout's cells and macros with each spare group marked at its centre,
labelled, and ringed at 150 um; it is drawn by ``scripts/draw_pictures.py``
(``make pictures``), as are ``runs/placement.png`` and
``runs/clock_tree.png`` from the same run.

Not done
--------

- No spare has been used: no metal-only fix was tried on this layout, so
  the steps in the integration notes are a plan that no run has carried
  out.
- The 150 um reach is held on cell centres, not on routed wire length.
- The register strips hold few registers, so a spare flop of a strip group
  may have its nearest clock leaf up to about 600 um away in the band.
