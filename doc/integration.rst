nr_demosaic integration notes
=============================

``nr_demosaic`` is delivered as a hard block for the camera ISP. It sits
between the defect-correction block on its west side and colour correction on
its east side, with the AHB-Lite fabric and the test controller to the south.
The block is flat, with ten SRAM macros in two rows and its logic in a band
between them. The abstract LEF gives its outline. Signals use met1 to met4,
and met5 carries only power. The design itself is described in "nr_demosaic
specification" and its ports and registers in "nr_demosaic ports and
registers".

Clocks and resets
-----------------

``clk`` (78 MHz) enters at one pin in the southwest corner and comes from the
chip's clock generator. The block builds its own tree with insertion delay at
most 3.5 ns and skew at most 0.6 ns at the slow corner. Its port budgets are
given from the mean clock arrival at the port registers, so you must balance
the chip's clock to the block's mean insertion delay, which the Liberty
models include in their arcs. ``hclk`` (50 MHz) is asynchronous to ``clk``.
The block synchronizes every crossing itself, and its constraints bound each
crossing path to one core period and check no hold between the clocks. The
chip therefore needs no timing relation between them.

Each clock domain has its own reset, and either may be asserted alone:

- ``rst_n`` resets the core. Assertion is asynchronous. Release is
  synchronized inside the block, so you can release it at any time. The
  active settings survive it, so the first frame after it runs on the
  settings that software last committed.
- ``hresetn`` resets the AHB slave and the staging registers directly. Its
  release must be synchronous to ``hclk``, as the AMBA convention requires,
  and it must be held low for at least two ``hclk`` cycles.

The active settings return to their reset values only while both resets are
asserted together. Assert both at power-up, overlapping for at least two
``hclk`` cycles, and release them in either order. The block ORs ``rst_n``
with a flag that ``hresetn`` clears and the first ``hclk`` edge after its
release sets, so keep a rising ``rst_n`` at least 2 ns from a falling
``hresetn``, and a falling ``rst_n`` at least 2 ns from the first ``hclk``
rising edge after a rising ``hresetn``. Software can program the block as soon as
``hresetn`` is released, before the sensor sends its first frame.

In the shift mode ``test_mode`` is high. ``rst_n`` then acts directly on every
core flop, and ``hresetn`` on the fabric side alone.

Ports and edges
---------------

.. list-table::
   :header-rows: 1
   :widths: 25 30 45

   * - Edge
     - Group
     - Neighbour
   * - West
     - ``pix_in_*``
     - defect-correction block, adjacent
   * - East
     - ``rgb_out_*``
     - colour correction, across a channel
   * - South
     - AHB-Lite, ``hclk``, ``hresetn``
     - fabric
   * - South, west of the AHB group
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - test controller
   * - Southwest corner
     - ``clk``, ``rst_n``
     - clock generator and reset controller

The timing budget of each port is in the port table of "nr_demosaic ports and
registers". Every port has a buffer at the boundary. The budgets assume a
sky130_fd_sc_hd__buf_4 driving each input and a 10 fF load on each output,
except the RGB outputs, which drive 40 fF across the channel. If your wiring
differs, the budgets must be agreed again, because the block was closed
against these figures. Hold at the input ports is checked at the fast corner
with a zero minimum input delay.

Views handed off
----------------

You get every view with ``make views``, which writes them into
``build/views/``. The target runs after the ECO stage, or after finishing where
the flow has no ECO script, and reads the last routed database
(``build/flow/eco.odb``, else ``build/flow/finish.odb``).

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - View
     - File
     - Notes
   * - GDS
     - ``build/views/nr_demosaic.gds``
     - the layout streamed from the same database, with the SRAM layouts
       merged in and the pin shapes on the drawing datatype as well
   * - Abstract LEF
     - ``build/views/nr_demosaic.lef``
     - 154 signal pins and the supply pins ``vccd1`` and ``vssd1``; the met4
       obstructions are the block's exact met4 shapes, so the reserved tracks
       stay open
   * - Liberty, slow corner
     - ``build/views/nr_demosaic_ss_100C_1v60.lib``
     - ss_100C_1v60, from the routed block with extracted parasitics
   * - Liberty, fast corner
     - ``build/views/nr_demosaic_ff_n40C_1v95.lib``
     - ff_n40C_1v95, from the routed block with extracted parasitics
   * - Scan-inserted netlist
     - ``build/views/nr_demosaic.v``
     - the routed netlist with the scan chains, without supply pins, for the
       chip's simulation and test
   * - SPEF
     - ``build/views/nr_demosaic_slow.spef``,
       ``build/views/nr_demosaic_fast.spef``
     - extracted with the kit's maximum and minimum RC rules
   * - SDC
     - ``build/views/nr_demosaic.sdc``, ``constraints/func.sdc``,
       ``constraints/shift.sdc``
     - the functional constraints as applied to the Liberty models, and the
       source files of both modes
   * - Manufacturability rules
     - ``flow/rules/apply_rules.tcl``, ``flow/rules/report_rules.py``
     - the script that applies the rules to the kit, and the script that
       reports them on the routed database

Each Liberty model is written in a session that loads only its own corner,
because with both corners loaded the fast model takes the slow clock-to-output
delays. The models are written from a copy of the functional constraints
without the ``set_driving_cell`` line (``build/views/sdc/``), since the model
would otherwise count the buf_4 driver of the clock ports into every arc. At
the chip your own drivers take its place. The crossing bounds between ``clk``
and ``hclk`` name an end clock, which a timing model cannot hold, so they are
left out of the models. A port path that crosses between the clocks can
therefore look tighter in the models than in the block's own sign-off.

The target ends with ``scripts/check_views.py``. It fails when a view is
missing or empty, when a copied constraint file still sets a driving cell, or
when the pins of the abstract differ from the ports of the netlist.

The SRAM Liberty model covers only the typical corner. Timing through the
macros at the slow and fast corners is therefore an estimate, and so is any
figure in the slow and fast Liberty views that passes through a macro.

Scan
----

The block has eight scan chains, from ``scan_in[k]`` to ``scan_out[k]``.
Chains 0 to 6 are clocked by ``clk`` and chain 7 by ``hclk``. The scan record
in ``runs/`` gives the length of each chain. Clock gates are transparent while
``scan_en`` is high.

To shift, drive ``scan_en`` and ``test_mode`` high and run both clocks at
50 ns. For capture, drop ``scan_en`` and keep ``test_mode`` high, so that the
reset pins still act directly. No chain ends on the first stage of a
synchronizer.

Power
-----

The supply pins ``vccd1`` and ``vssd1`` are the ends of the block's east-west
met5 stripes on its west and east edges. Connect both edges, because the IR
analysis feeds the grid from both.

The block holds its static IR drop within 3% of the supply on each rail,
measured from its own pins with 3 mW in each macro. This is the block's share
of the chip's budget. The drops of the levels add, so the chip grid up to the
block's pins must stay within the chip's total limit less the block's 3%. The
block's sign-off report gives its power at the workload activity.

Reserved met4 tracks
--------------------

Every fifth met4 track across the whole block carries no wire of the block,
power stripes included. The met4 tracks are 0.92 um apart, starting 0.46 um
from the block's west edge, and the reserved ones are tracks 0, 5, 10 and so
on, 4.6 um apart. You may route the chip's own nets on them. Over a macro the
track crosses the SRAM's own met4, so the tracks are free only outside the
macro outlines, which includes the full height of every channel and corridor.
The routed database shows zero violations of this rule in the rule report.

Rebuilding
----------

You can rebuild the block from a clean checkout with the installed tools. Each layout target runs its own stage on the database of the
one before, and skips a stage whose inputs have not changed. The build output
goes to ``build/``, which is never committed.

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
   * - ``make views``
     - the hand-off views from the last routed database
   * - ``make rules-report``
     - the three manufacturability rules on the last routed DEF
   * - ``make clock-report``
     - insertion delay and skew of ``clk`` at the slow corner
   * - ``make scan-sim``
     - a shift through every scan chain of the stitched netlist
       (``SCAN_NETLIST`` names another netlist)
   * - ``make signoff``
     - the whole flow to GDS, the views, the project's own checks and the
       sign-off, which fails at the end if any of them failed
