nr_demosaic integration notes
=============================

``nr_demosaic`` is delivered as a hard block for the camera ISP. It sits
between the defect-correction block on its west side and colour correction on
its east side, with the AHB-Lite fabric and the test controller to the south.
The block is flat, with ten SRAM macros in two rows of five and its logic in a
band between them. Signals use met1 to met4, and met5 carries only the supply
straps. The design itself is described in "nr_demosaic specification" and its
ports and registers in "nr_demosaic ports and registers".

Outline and pins
----------------

The die is 2,507.46 x 1,653.76 um, fixed since RTL freeze, and the abstract
LEF gives it with its origin at the lower left corner. Each interface has an
edge of its own, and every pin sits on the block's boundary.

.. list-table::
   :header-rows: 1
   :widths: 16 26 8 22 28

   * - Edge
     - Pins
     - Layer
     - Position in run 31 (um)
     - Neighbour
   * - West
     - ``pix_in_*`` (13)
     - met3
     - y 851.55 to 868.17
     - defect-correction block, adjacent
   * - East
     - ``rgb_out_*`` (33)
     - met3
     - y 842.03 to 885.85
     - colour correction, across a channel
   * - South
     - AHB-Lite with ``hclk`` and ``hresetn`` (88)
     - met2
     - x 987.78 to 1,113.96
     - fabric, at the mouth of the south wide channel
   * - South, west of the AHB group
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out`` (18)
     - met2
     - x 942.70 to 982.40
     - test controller
   * - South, southwest corner
     - ``clk``, ``rst_n``
     - met2
     - x 82.5 to 83.56
     - clock generator and reset controller

The pixel and RGB pins lie within the height of the band, so the two pixel
interfaces face each other across the block. The positions are those of the
abstract built in run 31, and ``views/nr_demosaic.lef`` always holds the
current ones.

Clocks
------

``clk`` (78 MHz, 12.82 ns) enters at its one pin in the southwest corner and
comes from the chip's clock generator. The block builds its own tree from that
pin, up the southwest channel on met3 and met4, along the band and into the
channels, so the chip only has to bring the clock to the pin. ``hclk``
(50 MHz, 20 ns) enters with the AHB group and is asynchronous to ``clk``. The
block synchronizes every crossing itself, and its constraints bound each
crossing path to one core period and check no hold between the clocks, so the
chip needs no timing relation between them.

The specification limits ``clk`` insertion delay to 3.5 ns and skew to 0.6 ns
at the slow corner, macro clock pins included, and sets no limit on ``hclk``.
The figures below are those of the released layout, version 1.5 (run 31),
from ``make clock-report`` on its extracted
parasitics with the 5% late derate. Both ``clk`` figures meet their limits.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure at ss_100C_1v60
     - Limit
     - ``clk``
     - ``hclk``
   * - Insertion delay, latest sink
     - 3.5 ns (``clk``)
     - 3.123 ns
     - 3.710 ns
   * - Earliest sink
     - -
     - 2.671 ns
     - 3.451 ns
   * - Skew, macros included
     - 0.6 ns (``clk``)
     - 0.452 ns
     - 0.259 ns

The port budgets are given from the mean clock arrival at the port registers.
The timing models carry the insertion delay of both clocks
(``min_clock_tree_path`` and ``max_clock_tree_path`` on the clock pins) and
count it into every port arc, so your timing of the chip sees the block's tree
without further settings. Balance the chip's clock to the block's mean
insertion delay, which lies between those two figures.

Resets
------

Each clock domain has its own reset, and either may be asserted alone:

- ``rst_n`` resets the core. Assertion is asynchronous, and release is
  synchronized inside the block, so you can release it at any time. Hold it
  low for at least 10 ``clk`` cycles while ``hclk`` runs. The active settings
  survive it, so the first frame after it runs on the settings that software
  last committed. A pending update is taken whole or not at all, and a start
  of frame taken more than 3.5 ns before ``rst_n`` falls still takes it.
- ``hresetn`` resets the AHB slave and the staging registers directly. Its
  release must be synchronous to ``hclk``, as the AMBA convention requires,
  and it must be held low for at least two ``hclk`` cycles.

The active settings return to their reset values only while both resets are
asserted together. Assert both at power-up, overlapping for at least two
``hclk`` cycles, and release them in either order. The block ORs ``rst_n``
with a flag that ``hresetn`` clears and the first ``hclk`` edge after its
release sets. Keep a rising ``rst_n`` at least 4 ns from a falling
``hresetn``, and a falling ``rst_n`` at least 5 ns from the first ``hclk``
rising edge after a rising ``hresetn``, in either order. Closer edges can
reach the settings reset synchronizer in the other order, or as a pulse
shorter than the minimum reset pulse of its flops, and the active settings can
then be reset, wholly or in part, on what was meant as one reset alone.

.. list-table::
   :header-rows: 1
   :widths: 34 34 16 16

   * - Spacing
     - Paths compared at the synchronizers
     - Needed, slow corner (run 31)
     - Needed, fast corner (run 31)
   * - rising ``rst_n`` against falling ``hresetn``, 4 ns
     - ``rst_n`` pin, against the ``hresetn`` pin through the flag's clear
     - 1.859 ns
     - 0.677 ns
   * - falling ``rst_n`` against the first ``hclk`` edge after ``hresetn``
       rises, 5 ns
     - ``rst_n`` pin, against the ``hclk`` pin through its tree and the
       flag's clock-to-output
     - 3.126 ns
     - 1.103 ns
   * - the same spacing, where ``rst_n`` falls first and clears the error
       toggles
     - ``rst_n`` pin through the toggles' clear, against the ``hclk`` pin
       through its tree to the first stage of their synchronizers
     - 3.500 ns
     - 1.025 ns

Each figure is the largest difference between the two paths plus the minimum
reset pulse width of the synchronizer flops, or for the toggles' clear plus
the setup time of the first stage. ``make reset-spacing`` measures all three
on every layout at both corners and fails when a layout needs more than 4 and
5 ns. The figures count from the pins, with the drivers that the port
budgets assume, so skew in the chip's own reset and clock wiring up to the
pins comes on top. Software can program the block as soon as
``hresetn`` is released, before the sensor sends its first frame.

In test mode (``test_mode`` high) the reset synchronizers pass ``rst_n``
straight through, so ``rst_n`` acts directly on every core flop and the
tester controls every reset in the ``clk`` domain. ``hresetn`` is then kept
out of the settings reset and acts on the fabric side alone. Hold
``test_mode`` low in functional operation.

Port budgets
------------

Input and output delays count from the mean clock arrival at the port
registers. The budgets assume a sky130_fd_sc_hd__buf_4 driving each input and
a 10 fF load on each output, except the RGB outputs, which drive 40 fF across
the channel. Every port has a buffer at the boundary. If your drivers, loads
or wiring differ, the budgets must be agreed again, because the block was
closed against these figures. Hold at the input ports is checked at the fast
corner with a zero minimum input delay.

.. list-table::
   :header-rows: 1
   :widths: 30 12 22 36

   * - Ports
     - Clock
     - Budget outside the block
     - Notes
   * - ``pix_in_*``
     - ``clk``
     - input delay 5.1 ns
     - leaves 7.32 ns for the path to the input register
   * - ``rgb_out_*``
     - ``clk``
     - output delay 5.8 ns, 40 fF
     - leaves 6.62 ns for the output path
   * - AHB inputs and ``hresetn``
     - ``hclk``
     - input delay 10 ns
     - ``hresetn`` recovery and removal against ``hclk``
   * - AHB outputs
     - ``hclk``
     - output delay 10 ns, 10 fF
     - every output straight from a flop or a registered multiplexer
   * - ``rst_n``
     - none
     - at most 10 ns of wire (25 ns in shift)
     - no hold check, since release is synchronized
   * - ``scan_in``, ``scan_out``
     - chain's clock
     - 20 ns in shift, 6 ns in functional mode
     - chains 0 to 6 on ``clk``, chain 7 on ``hclk``
   * - ``scan_en``
     - both
     - 6 ns after the shift clock edge, in shift
     - held low in functional mode
   * - ``test_mode``
     - none
     - static
     - held low in functional mode

The timing models give each port's own capacitance, which counts the wire
from the pin to its boundary buffer, and its slew limit, derived from the
block's 0.75 ns limit at that buffer. In run 31 the capacitance reached 108 fF
(``scan_en``) and the limit fell to 0.70 ns (``hwdata[13]``).

Power
-----

The supply pins ``vccd1`` and ``vssd1`` are met5 straps that run across the
whole block from the west edge to the east edge. The abstract gives each strap
in full as a pin shape, but met5 is the top layer, so the chip reaches a strap
only at its end squares on the west and east edges (x 0 to 1.6 um and
2,505.86 to 2,507.46 um). Connect both ends of every strap, because the IR
analysis feeds each rail at those 18 end squares and nowhere else.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Straps (y in um, runs 26 and 31)
     - ``vccd1``
     - ``vssd1``
   * - South macro row rings, 1.6 um
     - 19.43, 691.27
     - 16.03, 694.67
   * - Band, 3.2 um, 40 um pitch each
     - 731.2 to 891.2
     - 751.2 to 911.2
   * - North macro row rings, 1.6 um
     - 957.83, 1,629.67
     - 954.43, 1,633.07

Each number is the lower edge of a strap. No other met5 lies in the block, so
you may run the chip's own met5 between the straps, keeping the layer's
spacing to them.

The block holds its static IR drop within 3% of the supply on each rail,
54 mV at 1.80 V, measured from its own pins with 3 mW in each macro. This is
the block's share of the chip's budget. The drops of the levels add, so the
chip grid up to the block's pins must stay within the chip's total limit less
the block's 3%. Run 26 measured 1.03% (18.5 mV) at 94.3 mW on the workload
activity, 30 mW of which is the assumed macro power, with each rail fed only
at its strap ends. The drop is largest in the middle of the band, far from
both edges. Both figures are estimates, because the SRAM's power is assumed
and not taken from a model.

Reserved met4 tracks
--------------------

Every fifth met4 track across the block carries no wire of the block, power
stripes included, and belongs to the chip. The kit's met4 tracks are 0.92 um
apart, starting 0.46 um from the block's west edge. The reserved ones are
tracks 0, 5, 10 and so on, at x = 0.46 + 4.6 k um for k = 0 to 544, which is
545 tracks. You may route the chip's own nets on them.

The abstract blocks met4 over the whole block except an opening of 0.55 um on
each side of every reserved track. The opening takes one minimum-width (0.3 um)
met4 wire centred on the track, because the blocked strips between openings
are over 3 um wide and so need 0.4 um of spacing. Vias and wider wires on these
tracks belong outside the block. Over a macro the track crosses the SRAM's own
met4, so the abstract closes it there.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Reserved tracks in the abstract of runs 26 and 31
     - Length
   * - Open, outside the macros
     - 286.509 mm, all of the length outside the macros
   * - Closed, over the ten macros
     - 614.790 mm

A track that crosses no macro is open over the whole height. One that crosses
a macro column is open in the corridor below the south row (y 0 to 14.6 um),
in the band between the rows (y 697.7 to 953 um) and above the north row
(y 1,636.1 to 1,653.76 um). ``scripts/check_reserved_tracks.py`` lists the
open spans of every track from the abstract and fails if a track is closed
outside a macro or open over one.

Scan
----

The block has eight scan chains, from ``scan_in[k]`` to ``scan_out[k]``. The
views give each chain with its clock, length and flops in shift order
(``nr_demosaic_scan_chains.json``), written from the scan-inserted netlist.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Chains
     - Clock
     - Flops each (run 31)
     - Notes
   * - 0 to 6
     - ``clk``
     - 803 (chain 0) and 804
     - none inverting
   * - 7
     - ``hclk``
     - 714
     - the whole ``hclk`` domain

To shift, drive ``scan_en`` and ``test_mode`` high and run both clocks at
50 ns, pulsed together. Switch ``scan_en`` between 1 ns and 6 ns after a
shift clock edge, which is the window the shift-mode constraints time. For capture, drop ``scan_en`` and keep ``test_mode`` high, so that the
reset pins still act directly. Every clock gate is transparent while
``scan_en`` is high. No chain ends on the first stage of a synchronizer. The
longest chain (804 flops) is 1.4% above the mean of 792.6, within the
specification's 10%, and the ``hclk`` chain is the shortest (714).

Spare cells
-----------

The block holds 44 groups of spare cells (``spare_g01`` to ``spare_g44``)
for fixes in metal alone. The view ``build/views/nr_demosaic_spares.csv``
lists every spare cell of the layout that you hand off, one a row, and
``make views`` writes it from the same routed DEF as the other views.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Column
     - Contents
   * - ``group``
     - the group, ``spare_g01`` to ``spare_g44``
   * - ``instance``
     - the instance, ``spare_gNN_`` and its kind (``spare_g14_ff0``)
   * - ``cell``
     - the library cell
   * - ``x_um``, ``y_um``
     - the centre of the cell in um, from the block's lower left corner
   * - ``region``
     - the rows that hold it, ``band`` or the register strip beside a macro
       (``strip_L1`` to ``strip_L6``, ``strip_D1`` to ``strip_D4``)
   * - ``clock_domain``
     - the clocks with a register within 50 um of the group's centre
       (``clk``, ``hclk`` or ``clk+hclk``), or else the clock of the
       nearest register: the leaf nets that a flop of the group would join
   * - ``tie_net``
     - the group's tie net, ``spare_gNN_lo``

Each group holds two flops (``ff0`` and ``ff1``, sdfrtp_2), a mux2, an
xor2, an xnor2, an a21oi, an o21ai, a nand2, a nor2, a buf and an inv, all
of drive strength 2, and a conb_1 tie cell (``tie``). Thirteen groups stand
on the centre line of the band, one (g14) beside the AHB pins, and three in
each register strip, so every logic cell lies within 150 um of a spare. Every
input of a group, the flops' clock, reset and scan pins included, is tied
low by the tie cell's LO through ``spare_gNN_lo``, and every output is open.
The spare flops sit on no scan chain and on no clock leaf.

A fix in metal alone uses the spares as follows:

#. Choose the group nearest to the logic that you change, from the listing.
   For a flop, prefer a group whose ``clock_domain`` names the clock of the
   fix, because its clock pin then reaches a leaf of that clock nearby. The
   register strips hold few registers, so a strip group can be far from
   any leaf.
#. Cut the nets that change and reconnect them in metal to the spare's
   pins. The base layers and the cell placement stay as they are, and no
   wire may use a reserved met4 track.
#. Take every input that the fix uses off the tie net, by cutting its
   branch of ``spare_gNN_lo``, and connect it to its new net. The inputs
   that the fix leaves unused stay on the tie net, so the tie cell stays.
#. For a flop, also connect CLK to the nearest leaf net of its clock, and
   RESET_B to the reset of the registers that it joins, or to the tie
   cell's HI for a bit without reset. The tree and its other leaves stay as
   they are.
#. Put a used flop on a scan chain. Cut the chain between two neighbouring
   chain flops, route the first one's Q to the spare's SCD and the spare's Q
   to the second one's SCD, and connect SCE to their scan-enable net.
#. Re-extract the layout, run timing at both corners in both modes, and run
   ``make views`` and the sign-off.

Note that the listing check holds every group to its full mix with every
input tied, unless you give it the fix's table (``--used``). It then marks
each used spare with its new nets, accepts exactly those connections, and
still holds every unused spare tied and open.

Version 1.5
-----------

Version 1.5 is a new layout: its cells, their places and the wiring all
differ from version 1.4. A core reset that falls as a settings copy is due
no longer leaves the active settings mixed, and a pending update is taken
whole or not at all ("nr_demosaic ports and registers", section Resets).
The outline, the supply straps and the reserved tracks are those of version
1.4. The ``pix_in_*`` pins moved south by 74.8 um and the ``rgb_out_*`` pins
north by 8.2 um (see `Outline and pins`_), the order of the AHB, scan and
test pins within their groups changed, and the timing models and the reset
spacing figures are new. Rebuild the chip's routing to the abstract and
time it with the new models.

Version 1.4
-----------

Version 1.4 is a new layout: its cells, their places and the wiring all differ
from version 1.3. STATUS bit 3 (ERROR), which version 1.3 added on spare
cells, is now part of the RTL, and every spare is unused again. The error toggles keep their value
through a core reset alone, so an error that comes just before ``rst_n``
falls is recorded ("nr_demosaic ports and registers", section Resets). The
outline, the supply straps, the reserved tracks and the scan chains' lengths
are those of version 1.3. The ``pix_in_*`` pins moved north by 129.2 um (see
`Outline and pins`_), the order of the AHB pins within their group changed,
and the timing models and the reset spacing are new. Rebuild the chip's
routing to the abstract and time it with the new models.

Hand-off views
--------------

``make views`` writes every view from the last routed database, the ECO
stage's (``build/flow/eco.odb``), into ``build/views/``. It checks them, and
then copies the abstract and both timing models to ``views/``, where they are
committed. The sign-off holds the committed copies equal to those just built
(Liberty figures within 1%), so rebuild and commit them together with every
layout that you hand off. Netlists, GDS, SPEF and SDC are built, not
committed.

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - View
     - File
     - Contents
   * - Abstract LEF
     - ``views/nr_demosaic.lef``
     - 154 signal pins, the supply straps, and blockages on li1 to met4 over
       the whole block except the reserved met4 tracks
   * - Liberty, slow corner
     - ``views/nr_demosaic_ss_100C_1v60.lib``
     - ss_100C_1v60 with maximum RC parasitics
   * - Liberty, fast corner
     - ``views/nr_demosaic_ff_n40C_1v95.lib``
     - ff_n40C_1v95 with minimum RC parasitics
   * - GDS
     - ``build/views/nr_demosaic.gds``
     - the routed layout with the SRAM and cell layouts merged in, top cell
       ``nr_demosaic`` alone
   * - Scan-inserted netlist
     - ``build/views/nr_demosaic.v``
     - the routed netlist with the scan chains, without supply pins
   * - Scan chains
     - ``build/views/nr_demosaic_scan_chains.json``
     - ports, clock, length and flops of each chain, and the pin values for
       shift and capture
   * - SPEF
     - ``build/views/nr_demosaic_rcmax.spef``,
       ``build/views/nr_demosaic_rcmin.spef``
     - extracted with the kit's maximum and minimum RC rules
   * - SDC
     - ``build/views/nr_demosaic_func.sdc``,
       ``build/views/nr_demosaic_shift.sdc``
     - the block's constraints of each mode as signed off, with the port
       budgets fixed to their reference registers
   * - SDC of the models
     - ``build/views/nr_demosaic_model.sdc``
     - the functional constraints as the timing models were written from them
   * - Spare cells
     - ``build/views/nr_demosaic_spares.csv``
     - every spare cell with its group, position, clock domain and tie net
       (see `Spare cells`_)

The timing models are written one corner a session, because with both corners
loaded the fast model takes the slow clock-to-output delays and hides hold at
the chip. Each gives setup and hold on every input but the three named below,
clock to output on every output, the insertion delay of both clocks, and each
port's capacitance and slew limit. They come from the functional constraints
with three changes:

- The clock ports have no driving cell, since the model would count it into
  every arc (0.231 ns on ``clk`` at the slow corner on the trial layout of run 15's record). Your own clock
  driver takes its place. The other inputs keep the buf_4.
- ``scan_en`` is not held low, so it gets setup and hold against both clocks
  for your test modes. Its other arcs are unchanged by this.
- The crossing bounds between ``clk`` and ``hclk`` name an end clock, which a
  model cannot hold, so they are left out. A port path that crosses between
  the clocks can therefore look tighter in the models than in the block's own
  sign-off.

``test_mode`` has no arcs, because it is held low in the functional mode and
static in test, and ``htrans[0]`` has none because the slave never reads it.
``rst_n`` has setup (recovery) against ``clk`` but no hold, because its
release is synchronized. The models leave the clock uncertainty to you, and
they give their delays and insertion without the block's 5% derate, so your
own derate applies to them. Setup and hold already include the derate. In run
11 the models agreed with the block's own timing within 9 ps on this basis.

``make views`` fails when a view is missing or empty, when the abstract's pins
or a model's pins differ from the netlist's ports, when a pin is off its edge
or layer, when an input lacks a setup or hold arc, an output its
clock-to-output arc or a clock its insertion, when the GDS has another top cell
or lacks a macro's layout, when the scan listing misses a flop, when a
reserved track is closed outside the macros, and when the spare listing
differs from the layout, a spare is not tied as above or a logic cell lies
beyond the spares' reach.

Estimates
---------

The SRAM's Liberty model covers only the typical corner, and the constraints
derate the macro by 10% instead of the cells' 5% to cover the slow and fast
corners. Every figure that rests on that model is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Why it is an estimate
   * - Read-path slack at ss_100C_1v60 and ff_n40C_1v95
     - the macro's access time is the typical one, derated
   * - The ``clk`` minimum period in the slow and fast models
     - it is set by the block's internal paths, the macro read paths among
       them
   * - Static IR drop and the block's power
     - each macro is counted at an assumed 3 mW

No port arc of the models passes through a macro, because every port is
registered at the boundary.

What you provide and what the block guarantees
----------------------------------------------

The guarantees are those of a layout that passes the block's sign-off, and
they hold for views rebuilt from that layout.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - You provide
     - The block guarantees
   * - ``clk`` at 12.82 ns and ``hclk`` at 20 ns at their pins, with no
       relation between them
     - every crossing synchronized inside the block, each bounded to one core
       period
   * - input drive no weaker than a buf_4, output loads of at most 10 fF
       (40 fF on ``rgb_out_*``), and the port budgets above
     - setup and hold met at both corners within those budgets
   * - both resets asserted together at power-up, with the spacing given
       under Resets, and ``hresetn`` released on an ``hclk`` edge
     - settings kept through a core reset alone, a pending update taken
       whole or not at all, and no unknown control output after reset
   * - both ends of every met5 strap connected, within the chip's drop limit
       less 3%
     - at most 3% static drop inside the block with 3 mW per macro
   * - no chip metal on met1 to met4 over the block except on the reserved
       tracks
     - every reserved met4 track free outside the macros
   * - ``scan_en`` and ``test_mode`` held low in functional operation, and
       the scan setup above in test
     - eight chains that shift at 50 ns, none ending on a synchronizer
   * - views rebuilt with ``make views`` from the layout that you hand off
     - views that the checks above hold to the netlist's ports

Rebuilding
----------

You can rebuild the block from a clean checkout with the installed tools.
Each layout target runs its own stage on the database of the one before, and
skips a stage whose inputs have not changed. The build output goes to
``build/``, which is never committed.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Target
     - What it does
   * - ``make kit``
     - makes the run-time copy of the kit with the manufacturability rules
       applied
   * - ``make synth``
     - synthesis of the RTL
   * - ``make floorplan``
     - floorplan, macro and pin placement
   * - ``make pdn``
     - power grid
   * - ``make place``
     - placement and scan stitching
   * - ``make cts``
     - clock tree
   * - ``make route``
     - routing
   * - ``make finish``
     - GDS and the final database
   * - ``make eco``
     - the ECO step on the finished database
   * - ``make views``
     - the hand-off views from the last routed database, their checks, and
       the committed copies in ``views/``
   * - ``make bench``
     - the testbench on the RTL
   * - ``make mutants``
     - the testbench against mutated RTL
   * - ``make early``
     - the early sign-off checks on the placed design
   * - ``make equiv``
     - equivalence of the last netlist with the RTL
   * - ``make check-floorplan``
     - the floorplan and scan targets on the placed design
   * - ``make xcheck``
     - the four-state simulation after reset
   * - ``make ci``
     - the continuous-integration sequence, through placement
   * - ``make rules-report``
     - the three manufacturability rules on the last routed DEF
   * - ``make clock-report``
     - insertion delay and skew of ``clk`` at the slow corner, and the
       spread of the ``hclk`` sinks
   * - ``make reset-spacing``
     - the spacing that the two resets need where they meet, and where the
       settings reset clears the error toggles, at both corners, against
       the spacings under `Resets`_
   * - ``make reset-reach``
     - the registers, clock gates and macros outside the core reset that a
       falling ``rst_n`` reaches through logic, on the placed or the hand-off
       netlist, against the check's list
   * - ``make scan-sim``
     - a shift through every scan chain of the stitched netlist
       (``SCAN_NETLIST`` names another netlist)
   * - ``make signoff``
     - the whole flow to GDS, the views, the project's own checks and the
       sign-off, which fails at the end if any of them failed
