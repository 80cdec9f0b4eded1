Run 15: hand-off views
======================

The committed views (``views/``) come from ``make update-views`` on the
release layout of run 12, where both checks passed::

    check_views: netlist nr_demosaic, 154 ports, 6335 scan flops
    check_views: abstract 2507.46 x 1653.76 um, 154 signal pins, 2 supply pins, 1451 blockages
    check_reserved_tracks: open over 286.509 mm of the 286.509 mm outside the macros, closed over the 614.790 mm over them
    check_reserved_tracks: PASS

Run 12's sign-off then held them equal to the views that ``make views``
built from the same checkout (``rebuilt``, 3 of 3).

The comparisons below were made while the views were being written, on the
trial-11a layout (stock tree builder), so their timing is that layout's and
not the release's. The views were built by ``make views`` (four sessions at
four threads, 2 min 3 s) on a copy of trial 11a's ECO database (``eco.odb``,
SHA-256 703a39e1…6824). That ECO stage had stopped after its last round with
49 slew, load and setup misses and had streamed no GDS, so the views streamed
their own from the stage's DEF with the flow's merge script. Its timing is
what those trial models carried::

    eco: slow setup -0.772 ns (TNS -4.738), fast hold 0.096 ns (TNS 0.000)
    views: slow setup worst slack -0.772 ns, hold worst slack 0.399 ns
    views: fast setup worst slack 4.382 ns, hold worst slack 0.096 ns

Both checks passed, and a second build from the same database gave the same
abstract, timing models and netlist, byte for byte::

    check_views: nr_demosaic_ss_100C_1v60.lib: 154 pins, setup on 75 and hold on 74 inputs,
                 clock to output on 75 outputs, insertion on 2 clocks
    check_views: 8 scan chains of 714 to 803 flops, 6335 of 6335 scan flops
    check_views: GDS top nr_demosaic, 395 cells, 10 SRAMs with layout on 39 layers
    check_views: PASS
    check_reserved_tracks: open over 286.509 mm of the 286.509 mm outside the macros,
                           closed over the 614.790 mm over them
    check_reserved_tracks: PASS

Timing models against the block's own timing
--------------------------------------------

Each model was compared with ``report_checks`` on the same database at its
corner, with the extracted parasitics and the constraints that the model was
written from (those of the functional mode, without a driving cell on the clock
ports). The block figure of an input is the setup or hold time that its slack
implies at the port. A model leaves the clock uncertainty to the chip, and its
delays and insertion are given without the 5% derate, which the chip's own
derate then applies. With those added back, every arc is within 9 ps of the
block's timing. The load axis of an output arc counts the pin's own
capacitance (5.6 fF on ``rgb_out_valid``) as well as the load outside.

.. list-table::
   :header-rows: 1

   * - Corner
     - Arc
     - Block (ns)
     - Model (ns)
     - Model with uncertainty or derate (ns)
   * - ss_100C_1v60
     - ``pix_in_valid`` setup to ``clk``
     - -2.164
     - -2.562
     - -2.162
   * - ss_100C_1v60
     - ``hwdata[0]`` hold to ``hclk``
     - 1.429
     - 1.370
     - 1.420
   * - ss_100C_1v60
     - ``clk`` to ``rgb_out_valid``, 40 fF, latest
     - 7.596
     - 7.240
     - 7.602
   * - ss_100C_1v60
     - ``clk`` insertion, latest flop
     - 6.143
     - 5.850
     - 6.143
   * - ff_n40C_1v95
     - ``pix_in_valid`` setup to ``clk``
     - -0.676
     - -1.075
     - -0.675
   * - ff_n40C_1v95
     - ``hwdata[0]`` hold to ``hclk``
     - 0.597
     - 0.547
     - 0.597
   * - ff_n40C_1v95
     - ``clk`` to ``rgb_out_valid``, 40 fF, latest
     - 2.630
     - 2.505
     - 2.630
   * - ff_n40C_1v95
     - ``clk`` insertion, latest flop
     - 2.167
     - 2.064
     - 2.167

With the signed-off constraints, whose buf_4 drives the clock ports too, the
latest ``clk`` flop sits 0.231 ns later at ss_100C_1v60 (6.374 ns) and
0.080 ns later at ff_n40C_1v95. The models leave that driver out, and the
chip's own clock driver takes its place.

The trial's slow model gave a ``clk`` minimum period of 13.592 ns, the
12.82 ns period plus that database's setup miss. The committed models come
from run 12, whose layout meets setup.

Failure checks
--------------

Each check was run once on a damaged copy and failed as it should:

- ``check_views.py`` with the minimum-RC SPEF removed: ``MISS ... nr_demosaic_rcmin.spef
  is missing``, exit 1.
- ``check_views.py`` with ``rgb_out_data[3]`` cut from the abstract and the
  arcs of ``hwdata[5]`` cut from the slow model: ``port rgb_out_data[3] has no
  pin in the LEF``, ``input hwdata[5] has no setup arc to a clock`` and ``no
  hold arc``, exit 1.
- ``check_reserved_tracks.py`` with a 20 um blockage across track 15 in the
  west corridor: ``track at x = 14.26 um is closed at y = 400-420 um, outside
  the macros``, exit 1. With the blockage over a macro removed from track 20:
  ``track at x = 18.86 um is open at y = 953-1636.1 um, over a macro``, exit 1.
- ``scan_listing.py`` on a netlist with one ``SCD`` pin left open: ``chain 7
  has an open input at u_ahb.ack_seen$_DFF_PN0_``, exit 1, and no listing
  written.

Not checked
-----------

The arc comparison was not repeated on the release layout. The hand-off GDS drops the 229 library cells that
the merge brings in and the block does not use, and it was not compared with
the merged GDS shape by shape.
