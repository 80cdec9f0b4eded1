nr_demosaic release notes
=========================

Version 1.5
-----------

Version 1.5 is commit d18fb37. It is a new layout, built from the RTL,
that mends the race between the assertion of the core reset and the
settings copy, and keeps every function of version 1.4. Run 32 ran ``make
signoff SIGNOFF_ARGS=--release`` in a clean clone of that commit, with the
locked limits beside it, an empty build folder and an empty HOME:

- ``SIGNOFF PASS nr_demosaic: 32 passed; not applicable: frozen, levels``
- ``make signoff: every check passed``

The lock, rebuilt, faults (12 of 12, the reset reach check's fault
included) and record (18 of 18) checks judged. The run took 28 minutes and
rebuilt run 31's layout to the same bytes (eco.def SHA-256
``999dc0b4178df33134aa9c1bab18b99df6dc0069dbd748c6be57f9b97238a0a2``). Run
31, the record run, had ended in the same verdict on a clean clone of
4cab182 with the build copied in. The record is
``runs/025_version_1_5.rst``.

What changes for software and integration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- A pending update is taken whole or not at all when ``rst_n`` falls. A
  start of frame taken more than 3.5 ns before the fall takes it, with its
  acknowledge, so pending falls. One during the reset takes nothing, and the
  first start of frame accepted after the release takes the update. On
  version 1.4 a fall just before the copy's edge could leave the active
  settings mixed, or pending at 0 with the old settings active ("nr_demosaic
  ports and registers", section Resets).
- An error close to the fall of ``rst_n`` may still go unrecorded, within
  the same window as on version 1.4, but the reset can no longer make one
  up. Errors reach STATUS at the same ``clk`` edge as before.
- Every mask changes. The ``pix_in_*`` pins moved 74.8 um south (y 851.55 to
  868.17 um) and the ``rgb_out_*`` pins 8.2 um north (y 842.03 to 885.85
  um), and the AHB, scan and test pins changed order within their groups.
  The outline, the supply straps and the reserved met4 tracks are those of
  version 1.4.
- The reset spacings of the integration notes (4 and 5 ns) stand; run 31's
  layout needs at most 3.500 ns.
- All 44 spare groups are unused.

What you get
~~~~~~~~~~~~

``make views`` writes every view from the ECO stage's database; the
checksums are those of run 31, which run 32 rebuilt.

.. list-table::
   :header-rows: 1
   :widths: 22 26 28 24

   * - View
     - Where
     - Check
     - SHA-256 (run 31)
   * - Abstract LEF
     - ``views/nr_demosaic.lef`` (committed, equal to the built one)
     - ``scripts/check_views.py``, ``scripts/check_reserved_tracks.py`` and ``rebuilt``
     - ``71edbb4d3ac7991d6bd276846a944ad5c64b006054b1784194f2a966175246b2``
   * - Timing model at ss_100C_1v60
     - ``views/nr_demosaic_ss_100C_1v60.lib`` (committed)
     - ``scripts/check_views.py`` and ``rebuilt``
     - ``25599fbe57f81ed5e2b432e18e015a9145883bdd0626c1a31ce94322584fa43d``
   * - Timing model at ff_n40C_1v95
     - ``views/nr_demosaic_ff_n40C_1v95.lib`` (committed)
     - as above, written in a session of its own
     - ``855e602050c04676b539ef8c74d418aa62158d5826bc63800fce79862d7919dd``
   * - GDS, top cell ``nr_demosaic``, SRAM layout merged
     - ``build/views/nr_demosaic.gds``
     - ``scripts/check_views.py``; the sign-off's DRC and LVS ran on the stage's GDS of the same database
     - ``31f81c637aef72e802b67faec1213d148aaeb3e63349c694c54c69e89109e764``
   * - Stage GDS that the sign-off read
     - ``build/flow/nr_demosaic_eco.gds``
     - sign-off drc and lvs
     - ``4d0ed88f9286bea6880164335e308cbfb60d205c1050bfbaf04a514604e14185``
   * - Scan-inserted netlist
     - ``build/views/nr_demosaic.v``
     - ``scripts/check_views.py``, ``make scan-sim``, ``make reset-reach``, sign-off equiv and rtl (on the same database)
     - ``0b940a576da6853d5470684ae09c735b4501ec096d775fd5835bc64c0d310608``
   * - Scan chain listing
     - ``build/views/nr_demosaic_scan_chains.json``
     - ``scripts/check_views.py``
     - ``5d3f01839779a1fc5c75aa351944bcb37fec44511e4285ae2fb4d2969669fdf7``
   * - Spare listing
     - ``build/views/nr_demosaic_spares.csv``
     - ``scripts/spare_listing.py check``
     - ``5a15ffc5cc0944546e3420f13de8f38fd94b3b51f6dcf7137766e234761cd751``
   * - SPEF at the maximum RC corner
     - ``build/views/nr_demosaic_rcmax.spef``
     - ``scripts/check_views.py``
     - ``2f3ad520c7e5c5752442ce89d489ddea2d491eb21bd57a080c3b47a9cd531ab7``
   * - SPEF at the minimum RC corner
     - ``build/views/nr_demosaic_rcmin.spef``
     - ``scripts/check_views.py``
     - ``9baac78c19272858aea979c9e5b77f67b6142c174e8be2c1633881782cb71b77``
   * - Constraints of the functional mode
     - ``build/views/nr_demosaic_func.sdc``
     - ``scripts/check_views.py``
     - ``58c8fa4c9886b56b7e09bb3ea0a71061d9682f842bd14adbf735a2ad9b0e6c57``
   * - Constraints of the shift mode
     - ``build/views/nr_demosaic_shift.sdc``
     - ``scripts/check_views.py``
     - ``d25416183f7f12cde7514470030b6587f467d6e41a07fa677e837e03503aac16``
   * - Constraints of the timing models
     - ``build/views/nr_demosaic_model.sdc``
     - ``scripts/check_views.py``
     - ``96c4b69dba7fa47de98216fcd6c8ca27a35c5dd1a3d566cfbccd39d02649e98a``

Figures against version 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4 (run 26, rebuilt by run 29)
     - 1.5 (run 31, rebuilt by run 32)
   * - setup slack at ss_100C_1v60
     - +0.430 ns
     - +0.291 ns
   * - hold slack at ff_n40C_1v95
     - +0.055 ns
     - +0.075 ns
   * - ``clk`` insertion and skew (``make clock-report``)
     - 3.143 and 0.530 ns
     - 3.123 and 0.452 ns
   * - clock latency and port-register skew (sign-off)
     - 3.834 and 0.216 ns
     - 3.512 and 0.187 ns
   * - slew, capacitance and fanout (sign-off)
     - 0 pins over; worst 0.614 ns at an SRAM address pin
     - 0 pins over; worst 0.640 ns at an SRAM address pin
   * - power and static IR drop (3 mW per SRAM)
     - 94.3 mW, 1.03% fed at the strap ends
     - 95.0 mW, 1.04% fed at the strap ends
   * - rules 1 to 3, DRC, LVS, antenna
     - 0 (538 trunk nets), 0, 0; 0 markers; clean; clean
     - 0 (491 trunk nets), 0, 0; 0 markers; clean; clean
   * - captures outside the core reset reached by its assertion, unlisted (``make reset-reach``)
     - 43 (the acknowledge and the copy's 42 clock gates), not checked then
     - 0 of 1,006
   * - reset spacing needed at the slow corner (``make reset-spacing``)
     - 2.471, 3.178 and 3.658 ns
     - 1.859, 3.126 and 3.500 ns, within 4 and 5 ns
   * - cells, cell area, utilization
     - 35,541 placed, 413,879 um2, 46.0% with the spares
     - 36,330 placed, 417,477 um2, 46.4% with the spares
   * - wire length and vias
     - 2,408,941 um, 360,887 vias
     - 2,524,012 um, 411,633 vias
   * - sustained rate, latency
     - 78.003 Mpix/s, 25 cycles
     - the same

Weaknesses
~~~~~~~~~~

The README lists every open weakness. The race of review case 26 is closed.
New with this version: the reset reach check is structural and covers the
functional mode only, its entries for the data registers and line buffers
rest on the design, a toggle and its hold count can split at the reset's
edge without effect, only the ECO stage judges slew on OpenROAD's
extraction, and the band centre is fuller (met3 at 93.6% with 313 gcell
edges over, against 90.5% and 103).

Version 1.4
-----------

Version 1.4 is commit 5e4d0db. It is a new layout, built from the RTL, that
mends four faults of version 1.3 and keeps its function, STATUS bit 3
(ERROR) included, which is now part of the RTL. Run 29 ran ``make signoff
SIGNOFF_ARGS=--release`` in a clean clone of that commit, with the locked
limits beside it, an empty build folder and an empty HOME:

- ``SIGNOFF PASS nr_demosaic: 32 passed; not applicable: frozen, levels``
- ``make signoff: every check passed``

The lock, rebuilt, faults (11 of 11) and record (18 of 18) checks judged.
The run took 27 minutes and rebuilt run 26's layout to the same bytes
(eco.def SHA-256
``dfe04b45e0afd8414a574ff70e41cf2e8a640064a76709e5a649b50a83894246``). Its
record is ``runs/024_version_1_4.rst``.

What changes for software and integration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- An error whose pixel enters the input register one or more ``clk``
  cycles before ``rst_n`` falls is now recorded. On version 1.3 an error one
  to three cycles before the fall was lost. The limit is stated in
  "nr_demosaic ports and registers", section Resets.
- STATUS bit 3 and every other register bit behave as on version 1.3.
- Keep a rising ``rst_n`` at least 4 ns from a falling ``hresetn``, and a
  falling ``rst_n`` at least 5 ns from the first ``hclk`` rising edge after
  a rising ``hresetn`` ("nr_demosaic integration notes", section Resets).
  Version 1.3's documents gave 2 ns for both, which its own ``hclk`` tree
  exceeded.
- Every mask changes. The ``pix_in_*`` pins moved 129.2 um north (y 926.35
  to 942.97 um), and the AHB pins changed order within their group. The
  outline, the supply straps and the reserved met4 tracks are those of
  version 1.3.
- The static IR drop is now given with each rail fed only at the end squares
  of its met5 straps, where the chip can reach them: 1.03%, against 0.029%
  reported for version 1.3 with every strap fed along its whole length.
- Rule 1 now covers the clock tap nets into the clock gates (538 trunk
  nets, none off met3 and met4). On version 1.3 those nets were neither
  held nor checked.
- All 44 spare groups are unused.

What you get
~~~~~~~~~~~~

``make views`` writes every view from the ECO stage's database; the
checksums are those of run 26, which runs 27 to 29 rebuilt.

.. list-table::
   :header-rows: 1
   :widths: 22 26 28 24

   * - View
     - Where
     - Check
     - SHA-256 (run 26)
   * - Abstract LEF
     - ``views/nr_demosaic.lef`` (committed, equal to the built one)
     - ``scripts/check_views.py``, ``scripts/check_reserved_tracks.py`` and ``rebuilt``
     - ``a1f9376d068a25fc514486f811f70e5b8f53047e8ea7eb8479282f7468a4a560``
   * - Timing model at ss_100C_1v60
     - ``views/nr_demosaic_ss_100C_1v60.lib`` (committed)
     - ``scripts/check_views.py`` and ``rebuilt``
     - ``2c711182bb937afab0eb38d9f3f66682308805f02d49938f9e9ac94bf3e02c4d``
   * - Timing model at ff_n40C_1v95
     - ``views/nr_demosaic_ff_n40C_1v95.lib`` (committed)
     - as above, written in a session of its own
     - ``7590cb37414254e6e8f66f607229849ef9bf19028b8d5b04a5a6ec96abc4694d``
   * - GDS, top cell ``nr_demosaic``, SRAM layout merged
     - ``build/views/nr_demosaic.gds``
     - ``scripts/check_views.py``; the sign-off's DRC and LVS ran on the stage's GDS of the same database
     - ``ab0177601f34976f6a3c7cd94db07fae63c0292b3f8d9e154f2bd7377c109891``
   * - Stage GDS that the sign-off read
     - ``build/flow/nr_demosaic_eco.gds``
     - sign-off drc and lvs
     - ``5b42ae30cbd19b8ee1192f8a4cec3ec9be5392cc7eef72026e8d88d60886f0f2``
   * - Scan-inserted netlist
     - ``build/views/nr_demosaic.v``
     - ``scripts/check_views.py``, ``make scan-sim``, sign-off equiv and rtl (on the same database)
     - ``7ad6207315c7757ce22935609f4d4410f82be20ca1d9b163d6460916a70dae9c``
   * - Scan chain listing
     - ``build/views/nr_demosaic_scan_chains.json``
     - ``scripts/check_views.py``
     - ``9398ace0e445217e4dc55ccb9b500409fc9e25670f3ae38d60a4d01a62d05388``
   * - Spare listing
     - ``build/views/nr_demosaic_spares.csv``
     - ``scripts/spare_listing.py check``
     - ``eac03abf7c843d3013a24aed85fa38f4db23b46fbe2fe13cbaefa7b6a76697b6``
   * - SPEF at the maximum RC corner
     - ``build/views/nr_demosaic_rcmax.spef``
     - ``scripts/check_views.py``
     - ``45dbabbb309362e40613d9dd01910264f7522a288b779cf50c46d2bb17d1d7f5``
   * - SPEF at the minimum RC corner
     - ``build/views/nr_demosaic_rcmin.spef``
     - ``scripts/check_views.py``
     - ``3d33adc40148a1209d37ad350714e2c1d7bf86bcc479a0289b6dea8a475c7da3``
   * - Constraints of the functional mode
     - ``build/views/nr_demosaic_func.sdc``
     - ``scripts/check_views.py``
     - ``27431e7eb298f7fb84599d5040a57bdfe9c2af17d0641125c84695102d1d19b4``
   * - Constraints of the shift mode
     - ``build/views/nr_demosaic_shift.sdc``
     - ``scripts/check_views.py``
     - ``b836c412aa184f6e09813406aebbf7f6372781748359c4f93f02f5758490e16e``
   * - Constraints of the timing models
     - ``build/views/nr_demosaic_model.sdc``
     - ``scripts/check_views.py``
     - ``e293819fd448ec9c7389a5620cf6c3a7c3f66a0ecc4fe22606f7f6d2a1e43a15``

Figures against version 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3 (run 25)
     - 1.4 (run 26, rebuilt by run 29)
   * - setup slack at ss_100C_1v60
     - +0.484 ns
     - +0.430 ns
   * - hold slack at ff_n40C_1v95
     - +0.078 ns
     - +0.055 ns
   * - ``clk`` insertion and skew (``make clock-report``)
     - 3.122 and 0.455 ns
     - 3.143 and 0.530 ns
   * - clock latency and port-register skew (sign-off)
     - 3.395 and 0.252 ns
     - 3.834 and 0.216 ns
   * - slew, capacitance and fanout (sign-off)
     - 0 pins over; worst 0.604 ns at an SRAM address pin
     - 0 pins over; worst 0.614 ns at an SRAM address pin
   * - power and static IR drop (3 mW per SRAM)
     - 93.7 mW, 0.029% fed over the whole straps
     - 94.3 mW, 1.03% fed at the strap ends
   * - rules 1 to 3, DRC, LVS, antenna
     - 0 (459 trunk nets, tap nets left out), 0, 0; 0 markers; clean; clean
     - 0 (538 trunk nets), 0, 0; 0 markers; clean; clean
   * - reset spacing needed at the slow corner (``make reset-spacing``)
     - not measured
     - 2.471, 3.178 and 3.658 ns (toggles' clear), within 4 and 5 ns
   * - cells, cell area, utilization
     - 35,244 placed, 411,685 um2, 46.1% with the spares
     - 35,541 placed, 413,879 um2, 46.0% with the spares
   * - wire length and vias
     - 2,364,955 um, 354,876 vias
     - 2,408,941 um, 360,887 vias
   * - spares
     - 11 used in 5 groups
     - all unused; every logic cell within 135.7 um of a spare
   * - sustained rate, latency
     - 78.003 Mpix/s, 25 cycles
     - the same

Weaknesses
~~~~~~~~~~

The README lists every open weakness. New with this version are the race
between the core reset's assertion and the settings copy, which now also
concerns the error toggles (review case 26), a hand mutant of the fabric
side's test-mode hold that no bench can tell apart at the ports, and a test-mode ``rst_n``
pulse far below the port's minimum, just after an ``hresetn`` release, that
set two sticky bits in a scratch simulation. Version 1.3's
weaknesses that came from building in metal on version 1.2 are gone with
the new layout.


Version 1.3
-----------

The files and make targets named in this section are those of commit
4ec2aa6; from version 1.4 on, STATUS bit 3 is part of the RTL and the
change's own flow is gone.

Version 1.3 is commit 4ec2aa6. It adds STATUS bit 3 (ERROR) to version 1.2
as a change in metal alone: the RTL change is a patch applied to a copy, and
the layout is version 1.2's routed database with eleven spare cells wired
in. Run 25 ran ``make signoff SIGNOFF_ARGS=--release`` in a clean clone of
that commit, with the locked limits beside it, an empty build folder and an
empty HOME. It rebuilt version 1.2 (eco.def SHA-256 ``7148f6522a811107b63dc6b4fc671ffce8b9e164c7065ce87c7cd8fac32b6542``, as in run
20) and signed it off, then built the change on it and signed that off:

- ``SIGNOFF PASS nr_demosaic: 32 passed; not applicable: frozen, levels``
- ``SIGNOFF PASS nr_demosaic_status_error: 33 passed; not applicable: levels``
- ``make signoff: every check passed``

The change's frozen, lock, faults (2 of 2), goals, rebuilt and record checks
judged. The run took 69 minutes; its record is ``runs/023_status_error.rst``.

What changes for software
~~~~~~~~~~~~~~~~~~~~~~~~~

STATUS (0x00C) bit 3, ERROR, read-only with reset value 0, reads 1 while any
of the sticky error bits 12:8 reads 1. It is the OR of the sticky bits as
they stand at the read, so a read in the transfer after the write that
clears the last one returns 0. Writes to bit 3 are ignored. Every other bit
of every register is unchanged. "nr_demosaic ports and registers", section
STATUS and errors, gives the full definition, including a read in the cycle
in which a new error and a clear meet.

No register holds a version. Software can tell a 1.3 part from a 1.2 part
only while a sticky error bit is set: STATUS bit 3 then reads 1 on 1.3 and 0
on 1.2.

Masks
~~~~~

The sign-off's frozen check compared the change's layout with version 1.2's
DEF and found the base layers (every cell, fill and tap in its place), the
pins, their order, the outline, the ports and the clock tree unchanged, and
every wire, via and fill shape on via3, met4, via4 and met5 unchanged: no
cell added, removed, moved or resized, and 90 nets routed again.
``scripts/mask_diff.py`` on the two GDS files gives the masks that change:

.. list-table::
   :header-rows: 1

   * - Layer
     - Differing shapes
     - Held
   * - li1
     - 0
     - not held, unchanged
   * - mcon
     - 97
     - no
   * - met1
     - 276
     - no
   * - via
     - 340
     - no
   * - met2
     - 266
     - no
   * - via2
     - 148
     - no
   * - met3
     - 77
     - no
   * - via3
     - 0
     - yes
   * - met4
     - 0
     - yes
   * - via4
     - 0
     - yes
   * - met5
     - 0
     - yes

The change therefore costs six masks, mcon to met3. met3 is not among the
held layers: 14 of the 24 changed nets and 34 of the 66 nets that the
router moved aside have wire on it (30 of those 66 had before). A
trial that held every net with wire on met3 as well, and routed on met1 and
met2 alone, routed clean, but its buffer hop across the band read 0.97 ns
of slew at the layout stage, over the 0.75 ns limit, so it was not taken
(run 23 record, try 25a).

Spares used
~~~~~~~~~~~

``eco/status_error/spare_map.csv`` lists them with their nets. The term is
built in g05 (O21AI, NAND2, NOR2, A21OI with two inputs joined as a NOR2,
inverter), buffered out of the band by the buffers of g05, g14, g30 and g31,
and joined to the old ``hrdata[3]`` in g32 (XNOR2 with one input tied as an
inverter, O21AI with two inputs joined as a NAND2), beside the output
buffer ``output8394``, whose input moves to the new net. Two loads of the
select net ``net3611`` (``_24334_/A``, ``remap10610/A_N``) move to its twin
``_00962_``. 39 groups are untouched, and every logic cell still lies
within 136.0 um of an unused spare.

What you get
~~~~~~~~~~~~

``make status-error-views`` writes every view from the change's database;
the checksums are those of run 25.

.. list-table::
   :header-rows: 1
   :widths: 22 26 28 24

   * - View
     - Where
     - Check
     - SHA-256 (run 25)
   * - Abstract LEF
     - ``views/status_error/nr_demosaic.lef`` (committed, equal to the built one; the same as version 1.2 but for its title line)
     - ``scripts/check_views.py``, ``scripts/check_reserved_tracks.py`` and ``rebuilt``
     - ``c51df738081bdc92870126c52589b18be2a1d1be299b65a2551549edbd4fa5c8``
   * - Timing model at ss_100C_1v60
     - ``views/status_error/nr_demosaic_ss_100C_1v60.lib`` (committed)
     - ``scripts/check_views.py`` and ``rebuilt``
     - ``de9f31bd55310eb592ea86625855268e1c9725b98ce0e889e0cf40ced48f533a``
   * - Timing model at ff_n40C_1v95
     - ``views/status_error/nr_demosaic_ff_n40C_1v95.lib`` (committed)
     - as above, written in a session of its own
     - ``5ca2836ada11dd5392b5db74e5f74c0fe7b2c02b4461208c89720a6d22bd4fb4``
   * - GDS, top cell ``nr_demosaic``, SRAM layout merged
     - ``build/eco/status_error/views/nr_demosaic.gds``
     - ``scripts/check_views.py``; the sign-off's DRC and LVS ran on the stage's GDS of the same database
     - ``65ac0c32cb6892a02438e28b76072f42e559ab5851294a93012db4b2dfd1ecf4``
   * - Stage GDS that the sign-off read
     - ``build/eco/status_error/nr_demosaic.gds``
     - sign-off drc and lvs
     - ``7cc60b187f8b8c482fe9096e6e672ba780c1b9db1fe9d0121bdff44b6b9ca9b9``
   * - Routed DEF of the change
     - ``build/eco/status_error/nr_demosaic.def``
     - sign-off frozen, routing, antenna
     - ``8a856dc0e02ff2f60502f457f78181bee12bc8d66fde24229e88d9ea9d1983d3``
   * - Scan-inserted netlist, spares included
     - ``build/eco/status_error/views/nr_demosaic.v``
     - ``scripts/check_views.py``, ``make scan-sim``, sign-off equiv and rtl (on the same database)
     - ``c8c8295eeb4ebbfa4424c85b6cf1bb61e80cc0282bff4b7442e284c39df31a0a``
   * - Scan chain listing
     - ``build/eco/status_error/views/nr_demosaic_scan_chains.json``
     - ``scripts/check_views.py``; the same as version 1.2's
     - ``baac1f0930c4758732d763bd7a261e5b81ef1fef2b11808bcf591806ab4503bb``
   * - Spare listing, used spares marked
     - ``build/eco/status_error/views/nr_demosaic_spares.csv``
     - ``scripts/spare_listing.py check --used``
     - ``7daf1a0381402184d3531ab29e372298b27612023c9f245c65ac5cb4fb63e6bb``
   * - SPEF at the maximum RC corner
     - ``build/eco/status_error/views/nr_demosaic_rcmax.spef``
     - ``scripts/check_views.py``
     - ``a48902535cdeca21cba6408bb0e8792b4992cd968c468949e1e34ca2c3458524``
   * - SPEF at the minimum RC corner
     - ``build/eco/status_error/views/nr_demosaic_rcmin.spef``
     - ``scripts/check_views.py``
     - ``7b68855a2adfbe8266dd74d3e642c515c826c7ced7d7a00dbc8a35f57c8ac160``
   * - Constraints of the functional mode
     - ``build/eco/status_error/views/nr_demosaic_func.sdc``
     - ``scripts/check_views.py``
     - ``5acb1ad7f257ec01d5ab5d0e65b0bce04625cd59ae8ab5cf3e6b41419d4a5e59``
   * - Constraints of the shift mode
     - ``build/eco/status_error/views/nr_demosaic_shift.sdc``
     - ``scripts/check_views.py``
     - ``d0d4e82a54920e3c118965afab18c89577481e2bbf862cc0552edea539c27478``
   * - Constraints of the timing models
     - ``build/eco/status_error/views/nr_demosaic_model.sdc``
     - ``scripts/check_views.py``
     - ``0c1e065e70d96deb2e99a537de523a755ff85b601334a39258300f19b6556648``

Figures against version 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 (run 25, as run 20)
     - 1.3 (run 25)
   * - setup slack at ss_100C_1v60
     - +0.484 ns
     - +0.484 ns
   * - hold slack at ff_n40C_1v95
     - +0.078 ns
     - +0.078 ns
   * - ``hrdata[3]`` setup and hold at its own corners (layout stage, not sign-off)
     - +1.843 ns slow, +0.667 ns fast
     - +1.049 ns slow, +0.858 ns fast
   * - clock latency and port-register skew (sign-off)
     - 3.392 and 0.252 ns
     - 3.395 and 0.252 ns
   * - slew, capacitance and fanout (sign-off)
     - 0 pins over; worst 0.604 ns at an SRAM address pin
     - the same
   * - power and static IR drop (3 mW per SRAM)
     - 93.7 mW, 0.029%
     - 93.7 mW, 0.029%
   * - rules 1 to 3, DRC, LVS, antenna
     - 0, 0, 0; 0 markers; clean; clean
     - the same
   * - cells, cell area, utilization
     - 35,244 placed, 411,685 um2, 46.1% with the spares
     - the same cells in the same places
   * - wire length and vias
     - 2,363,153 um, 354,614 vias
     - 2,364,955 um, 354,876 vias
   * - spares
     - 484 logic cells and 44 tie cells, all unused
     - 11 used in 5 groups; every logic cell within 136.0 um of an unused spare
   * - sustained rate, latency
     - 78.003 Mpix/s, 25 cycles
     - the same

Weaknesses
~~~~~~~~~~

Those of version 1.2 stand, but for the two that the change answers (no
fix tried yet, and a listing check that could not be told which spares a
fix used). New with the change:

- The spares are of drive 2 and the band's met1 to met3 are full. The term
  meets the slew limit only because it is built whole in g05 and carried
  out of the band by four spare buffers; a first layout that spread it over
  three groups missed by up to 1.736 ns (run 23). The flow's own extraction
  still reads ``net3611`` at 0.80 ns, where the sign-off reads it within
  0.75 ns.
- The change's routing moved 90 nets that lie wholly on met1 to met3; only
  nets with wire on via3 to met5 were held. The rerouted sticky nets make
  the clock-to-output of ``hrdata[9]``, ``hrdata[8]`` and ``hrdata[12]``
  up to 0.58, 0.18 and 0.17 ns longer at the slow corner.
- The spare mapping handles a change that adds a term to one output
  (new = old | D).
- Version 1.3's GDS, netlist and parasitics are built, not committed; only
  its abstract and timing models are under ``views/status_error/``.
- The sign-off takes at most twelve bench runs, so the patched run list
  plays the two ``gaps`` seeds in one run to make room for
  ``status_error``.


Version 1.2
-----------

Version 1.2 is commit 0766a40. It adds 44 groups of spare cells for fixes
in metal alone to the block of version 1.1; the RTL, the testbench and the
constraints are unchanged, and the layout was built again around the
spares. Run 20 ran ``make signoff SIGNOFF_ARGS=--release`` in a clean clone
of that commit, with the locked limits beside it, an empty build folder and
an empty HOME. It ended in ``SIGNOFF PASS nr_demosaic: 32 passed; not
applicable: frozen, levels``, and every check of the project's own passed
(``make signoff: every check passed``). The lock, faults (10 of 10) and
record checks judged. The run's record is
``runs/022_spare_cells_1_2.rst``.

What is new
~~~~~~~~~~~

- 44 spare groups, ``spare_g01`` to ``spare_g44``: 13 on the band's centre
  line, one beside the AHB pins for ``hclk``, and three in each register
  strip. Each holds two scan flops (sdfrtp_2), mux2_2, xor2_2, xnor2_2,
  a21oi_2, o21ai_2, nand2_2, nor2_2, buf_2 and inv_2, with every input tied
  low through the group's conb_1 on the net ``spare_gNN_lo`` and every
  output open. The spare flops are on no chain and no clock leaf. The
  specification's floorplan section ("Spare cells") gives the plan, and the
  integration notes ("Spare cells") how a metal-only fix uses a group.
- A new hand-off view, the spare listing ``build/views/nr_demosaic_spares.csv``
  (group, instance, cell, position, region, clock domain, tie net), written
  by ``make views`` and checked against the layout by ``make check-views``.
- A tenth planted fault, ``spare_input_floating``, for the listing's check.

What you get
~~~~~~~~~~~~

``make views`` writes every view from the ECO stage's database; the
checksums are those of run 20. Runs 19a, 19 and 20 built the same
``eco.def`` (SHA-256 ``7148f6522a811107b63dc6b4fc671ffce8b9e164c7065ce87c7cd8fac32b6542``)
from clean clones.

.. list-table::
   :header-rows: 1
   :widths: 22 26 28 24

   * - View
     - Where
     - Check
     - SHA-256 (run 20)
   * - Abstract LEF
     - ``views/nr_demosaic.lef`` (committed, equal to the built one)
     - ``scripts/check_views.py``, ``scripts/check_reserved_tracks.py`` and the sign-off's ``rebuilt``
     - ``a622b048f1858fcb8f30ec047aa3652206366c264a3d098bef93e176913fa0cd``
   * - Timing model at ss_100C_1v60
     - ``views/nr_demosaic_ss_100C_1v60.lib`` (committed)
     - ``scripts/check_views.py`` and ``rebuilt``
     - ``80d0a36d55c2558cab7ac3af5a72a60334f98bd004c805cdeb54819c7392f3d4``
   * - Timing model at ff_n40C_1v95
     - ``views/nr_demosaic_ff_n40C_1v95.lib`` (committed)
     - as above, written in a session of its own
     - ``37faf5e92488baa3b9f9f838e03cc82cd448096f55e9a6661e4176b8859f6289``
   * - GDS, top cell ``nr_demosaic``, SRAM layout merged
     - ``build/views/nr_demosaic.gds``
     - ``scripts/check_views.py``; the sign-off's DRC and LVS ran on the stage's GDS of the same database
     - ``2cec1a3808bdbd9dd5baa6c4629bfff17176b8b78eb2c82e3ab4115bfeb6dc09``
   * - Stage GDS that the sign-off read
     - ``build/flow/nr_demosaic_eco.gds``
     - sign-off drc and lvs
     - ``2cdaa9e41c62e07aae512a10b65756de2372bdaa4f56ceca60a24bcb010b42e1``
   * - Scan-inserted netlist, spares included
     - ``build/views/nr_demosaic.v``
     - ``scripts/check_views.py``, ``make scan-sim``, sign-off equiv and rtl (on the same database)
     - ``3ac6a18e54e73c1c89cf3a79b7e615c6264eaf19e1088c4a930b28df51b34ee6``
   * - Scan chain listing
     - ``build/views/nr_demosaic_scan_chains.json``
     - ``scripts/check_views.py``
     - ``baac1f0930c4758732d763bd7a261e5b81ef1fef2b11808bcf591806ab4503bb``
   * - Spare listing
     - ``build/views/nr_demosaic_spares.csv``
     - ``scripts/spare_listing.py`` (in ``make check-views``)
     - ``b9e09b9097e2631746cd444016c905b31c366c618d95c02bcef2305584c93fd5``
   * - SPEF at the maximum RC corner
     - ``build/views/nr_demosaic_rcmax.spef``
     - ``scripts/check_views.py``
     - ``843b6f3081287c565ddb16db05a4a46bbb0d9a52ee5cb1789d94968f4110d613``
   * - SPEF at the minimum RC corner
     - ``build/views/nr_demosaic_rcmin.spef``
     - ``scripts/check_views.py``
     - ``c990bb8a1638fc8cd47158ac3aa09a8bdd6f65c0c1e9c4ff55a37d8c44b44a3a``
   * - Constraints of the functional mode
     - ``build/views/nr_demosaic_func.sdc``
     - ``scripts/check_views.py``
     - ``393e10556cbba3f38e80236f1a42f4f5dcd865ca1c50d983fc5e1a35dd9fac3c``
   * - Constraints of the shift mode
     - ``build/views/nr_demosaic_shift.sdc``
     - ``scripts/check_views.py``
     - ``a7df5719c772c3c5c3ed0cbd37c03300a101c72c621bc118895fa6c66165eae5``
   * - Constraints of the timing models
     - ``build/views/nr_demosaic_model.sdc``
     - ``scripts/check_views.py``
     - ``e546ac92fe9b5bd132543648ad3cccb9f669bde32ea11fde3975f19731fce3d6``

Figures against version 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (run 17)
     - 1.2 (run 20)
   * - setup slack at ss_100C_1v60
     - +0.531 ns
     - +0.484 ns
   * - hold slack at ff_n40C_1v95
     - +0.097 ns
     - +0.078 ns
   * - ``clk`` insertion delay and skew at ss_100C_1v60 (``make clock-report``; limits 3.5 and 0.6 ns)
     - 3.088 ns and 0.411 ns
     - 3.122 ns and 0.455 ns
   * - clock-pin slew at tt_025C_1v80 (limit 150 ps)
     - 134.2 ps, 0 of 6,335 pins over
     - 129.5 ps, 0 of 6,335 pins over
   * - port-register skew at ss_100C_1v60
     - ``clk`` 0.211 ns, ``hclk`` 0.139 ns
     - ``clk`` 0.211 ns, ``hclk`` 0.252 ns
   * - power and static IR drop (3 mW per SRAM)
     - 93.9 mW, 0.029%
     - 93.7 mW, 0.029%
   * - rules 1 to 3, DRC, LVS, antenna
     - 0, 0, 0; 0 markers; clean; clean
     - 0, 0, 0; 0 markers; clean; clean
   * - logic cells, flops and cell area
     - 26,226, 6,335 and 405,682 um2
     - 26,226, 6,335 (spares not counted) and 411,685 um2
   * - spare cells
     - none
     - 484 logic cells (1.85% of the logic) and 44 tie cells, 6,661 um2; every logic cell within 136.0 um of a spare
   * - utilization over the placeable area (plan 46%)
     - 45.1%
     - 45.1% without the spares, 46.1% with them
   * - die
     - 2,507.46 x 1,653.76 um (4,146,737 um2)
     - the same
   * - scan
     - eight chains of 714 to 803 flops, longest 1.4% above the mean
     - the same; the 88 spare flops are on no chain
   * - sustained rate, latency
     - 78.003 Mpix/s, 25 cycles
     - 78.003 Mpix/s, 25 cycles

Weaknesses
~~~~~~~~~~

None of these fails a check. Those of version 1.1 stand, with the band
figures renewed:

- The flow's antenna check is the router's, and it credits a diode that
  the sign-off's check does not credit (a diode that reaches a met4 leg
  only through another met4 leg); only the sign-off would find such a net
  outside the SRAM tie nets.
- An ECO cell that finds no free site within 10 um of its driver keeps its
  old size, and a buffer beside the driver stands in.
- Control mutant 99 (``flush_step == 2'd2`` stuck at 0 in row 4 of the
  demosaic window) survives, since it cannot be reached.
- The sign-off's size check reads ``cells = 52000`` of the limits as the
  planned count, where the limits file calls it a ceiling at twice the plan
  of 26,000. It passes either way.
- Routing margin in the band centre. Between x = 1,100 and 1,500 um the
  global router's stored routes use 64% of the free met2 tracks, 90% of
  met3 and 64% of met4, and 126 met3 and 64 met4 gcell edges carry more
  routes than tracks (1.1: 54 and 89; ``make band-routing``, run 20).
  Detailed routing cleared them with 0 violations, but a metal-only fix
  there finds little room on met3 and should take its wires on met2.

New with the spares:

- No metal-only fix has been carried out on this layout; the steps in the
  integration notes have not been run.
- The reach of 150 um is held between cell centres, not along routed wire.
- The register strips hold few registers, so a spare flop of a strip group
  can have its nearest clock leaf some 600 um away in the band, and a fix
  that clocks it there adds that wire to a leaf.
- The spare listing check wants every spare tied and open, so after a
  metal-only fix that uses a spare it fails until the check is told which
  spares the fix used; it has no such setting yet.
- The floorplan check holds the chain balance on the placed layout. The
  views check and the scan shift simulation trace the chains of the
  routed netlist and print their lengths (the same 714 to 803 flops), but
  hold no balance bound there.


Version 1.1
-----------

Version 1.1 is commit 0ae58e8. It holds the layout of run 15, built again
from nothing, and is the first signed-off hand-off of nr_demosaic. Run 17
ran ``make signoff SIGNOFF_ARGS=--release`` in a clean clone of that commit,
with the locked limits beside it, an empty build folder and an empty HOME.
It ended in ``SIGNOFF PASS nr_demosaic: 32 passed; not applicable: frozen,
levels``, and every check of the project's own passed (``make signoff:
every check passed``). The lock, faults and record checks judged: the limits
equal the locked ones, each planted fault was caught, and the main figures
equal ``runs/signoff.csv``. The run's record is
``runs/021_release_1_1.rst``.

What you get
~~~~~~~~~~~~

``make views`` writes every view from the ECO stage's database, and the
checksums below are those of run 17. Each view of run 17 equals run 16's
byte for byte, so a rebuild of commit 0ae58e8 with the same tools gives the
same files, and a checksum tells a rebuild from a changed file. The stage's
GDS, which the sign-off reads, is streamed without dates from this version
on; runs 15r and 16 differed only in those dates.

.. list-table::
   :header-rows: 1
   :widths: 22 26 28 24

   * - View
     - Where
     - Check
     - SHA-256 (run 17)
   * - Abstract LEF
     - ``views/nr_demosaic.lef`` (committed, equal to the built one)
     - ``scripts/check_views.py`` (pins, edges, layers, straps, blockages), ``scripts/check_reserved_tracks.py`` (every reserved met4 track open outside the macros) and the sign-off's ``rebuilt``
     - ``c6e838d3ca0f6220167e5b6aeb0f35dec89debb318958fd5636522b55a49d015``
   * - Timing model at ss_100C_1v60
     - ``views/nr_demosaic_ss_100C_1v60.lib`` (committed)
     - ``scripts/check_views.py`` (arcs on every port, insertion, limits) and ``rebuilt``
     - ``81ec1f7fc23f54603e7c63a90849b37754f37994a3c904eaf104dfc5508e62c8``
   * - Timing model at ff_n40C_1v95
     - ``views/nr_demosaic_ff_n40C_1v95.lib`` (committed)
     - as above, written in a session of its own
     - ``09ec00558cced034782b4529a6c3ec0265b71e2759d1a91a7657177d5c58734f``
   * - GDS, top cell ``nr_demosaic``, SRAM layout merged
     - ``build/views/nr_demosaic.gds``
     - ``scripts/check_views.py``; the sign-off's DRC and LVS ran on the stage's GDS of the same database
     - ``40fa869f4f29e4151651fb83160a3bfa238560dd0f4ad639360f4980256994b2``
   * - Stage GDS that the sign-off read
     - ``build/flow/nr_demosaic_eco.gds``
     - sign-off drc and lvs
     - ``c25d75751a8a3bf96448dc7a82ae8b3b0332ea18643fb56f4700e3d843ab881d``
   * - Scan-inserted netlist
     - ``build/views/nr_demosaic.v``
     - ``scripts/check_views.py``, ``make scan-sim``, sign-off equiv and rtl (on the same database)
     - ``bc07eff78354a0e04a530a407550a8b33d046dd34ade6c92a649da30ae225a62``
   * - Scan chain listing
     - ``build/views/nr_demosaic_scan_chains.json``
     - ``scripts/check_views.py``
     - ``309d1a2fd1a273f62d6cf492c247702cded63cea574579e307fdd3edf8656817``
   * - SPEF at the maximum RC corner
     - ``build/views/nr_demosaic_rcmax.spef``
     - ``scripts/check_views.py``
     - ``e59719266736e819735dbc577fbf9b6d6b7d8d2afa671de47c23110f1c9e8873``
   * - SPEF at the minimum RC corner
     - ``build/views/nr_demosaic_rcmin.spef``
     - ``scripts/check_views.py``
     - ``90cc22c7be089311fed86b4743afd141076986cfe8877de340d2d3b56dd71aaf``
   * - Constraints of the functional mode
     - ``build/views/nr_demosaic_func.sdc``
     - ``scripts/check_views.py``
     - ``31975b4271429bbfb4a7374bc016dd86c8d7de45c5e2ee1bd6688758ccc0ffcc``
   * - Constraints of the shift mode
     - ``build/views/nr_demosaic_shift.sdc``
     - ``scripts/check_views.py``
     - ``bf4957c4a60f545a9d8861702c83d012961621e632b4089153bd7510c5798ca2``
   * - Constraints of the timing models
     - ``build/views/nr_demosaic_model.sdc``
     - ``scripts/check_views.py``
     - ``a521eae7e86b362bff5e4669de9b3bf0bbd96ac45973269597a738b7e610b16e``


Figures of run 17
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack at ss_100C_1v60
     - +0.531 ns
   * - hold slack at ff_n40C_1v95
     - +0.097 ns
   * - ``clk`` insertion delay and skew at ss_100C_1v60 (``make clock-report``)
     - 3.088 ns and 0.411 ns
   * - clock-pin slew at tt_025C_1v80
     - 134.2 ps worst, 0 of 6,335 pins over 150 ps
   * - port-register skew at ss_100C_1v60
     - ``clk`` 0.211 ns, ``hclk`` 0.139 ns
   * - power and static IR drop (3 mW per SRAM)
     - 93.9 mW, 0.029%
   * - rules 1 to 3, DRC, LVS, antenna
     - 0, 0, 0; 0 markers; clean; clean
   * - logic cells, flops and cell area
     - 26,226, 6,335 and 405,682 um2
   * - utilization over the placeable area
     - 45.1% (plan 46%)
   * - die
     - 2,507.46 x 1,653.76 um (4,146,737 um2)
   * - scan
     - eight chains of 714 to 803 flops, longest 1.4% above the mean
   * - sustained rate, latency
     - 78.003 Mpix/s, 25 cycles


How the misses of 1.0 were closed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Miss of 1.0
     - Now
   * - Hold 2 ps short at ff_n40C_1v95 on ``pix_in_data[1]``
     - +0.097 ns. The port paths are repaired with a margin at the tree
       stage and checked again on the extracted layout by the ECO stage
       (run 13).
   * - 20 ``hclk`` tree buffer inputs at 0.756 ns against 0.75 ns
     - 0 pins over. The ECO stage sizes every clock driver whose net passes
       0.70 ns at a clock cell input (runs 13 and 14).
   * - ``hclk`` registers 1.8 ns around their mean, against 0.6 ns
     - 0.139 ns. The tree builder now builds and balances the whole ``hclk``
       tree once the ``clk`` structure stands (run 13).
   * - 313 register clock pins over 150 ps at the typical corner
     - 134.2 ps worst, 0 pins over. Leaves step down only under a slew bound
       and are sized up again over it, and a leaf over its bound on the
       routed layout hands registers to its neighbours (runs 13 to 15).
   * - ``clk`` skew 0.621 ns against 0.6 ns
     - 0.411 ns, insertion 3.088 ns. Taps step down only under a bound on
       what they drive, and the band keeps free rows for the tree (run 15).
   * - One m3.7 DRC marker (a met3 hole)
     - 0 markers. The ECO stage finds holes under the minimum area and
       patches them (run 13).

Weaknesses
~~~~~~~~~~

None of these fails a check.

- The flow's antenna check is the router's, and it credits a diode that
  the sign-off's check does not credit: a diode that reaches a met4 leg
  only through another met4 leg. The layer range on the SRAM tie nets
  removes that pattern where it was seen; only the sign-off would find it
  elsewhere.
- An ECO cell that finds no free site within 10 um of its driver keeps its
  old size, and a buffer beside the driver stands in.
- Control mutant 99 (``flush_step == 2'd2`` stuck at 0 in row 4 of the
  demosaic window) survives, since it cannot be reached.
- The sign-off's size check reads ``cells = 52000`` of the limits as the
  planned count, where the limits file calls it a ceiling at twice the plan
  of 26,000. It passes either way.
- Routing margin in the band centre. Between x = 1,100 and 1,500 um the
  global router's stored routes of this layout use 65% of the free met2 tracks, 88% of met3 and
  68% of met4 at their gcell edges, and 54 met3 and 89 met4 edges carry more
  routes than tracks
  (``make band-routing``). Detailed routing cleared every one, with 0
  router violations, but a change that adds wires there finds little room
  on met3 and met4, and the 40% bound that placement holds on that stretch
  must stay. A fix in that area should take its wires on met2, which has
  the most room left.



Version 1.0
-----------

Version 1.0 is the first hand-off of nr_demosaic to chip integration. It was
built and checked at commit 86748cc by run 12: a clone whose build folder
started empty built the layout from synthesis, the ECO stage ran again there
after each fix to it, and ``make signoff SIGNOFF_ARGS=--record`` ran at
86748cc (the run's record gives the steps).
The run ended in SIGNOFF FAIL, so version 1.0 is not signed off. Its views
are complete and checked, and the misses below are small or lie in the
``hclk`` tree, but you should read them before you use the block.

What you get
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 32 30 38

   * - View
     - Where
     - Check
   * - Abstract LEF
     - ``views/nr_demosaic.lef`` (committed)
     - ``scripts/check_views.py`` (pins, edges, layers, straps, blockages),
       ``scripts/check_reserved_tracks.py`` (every reserved met4 track open
       outside the macros), and the sign-off's ``rebuilt`` check
   * - Timing models at ss_100C_1v60 and ff_n40C_1v95
     - ``views/nr_demosaic_ss_100C_1v60.lib``,
       ``views/nr_demosaic_ff_n40C_1v95.lib`` (committed)
     - ``scripts/check_views.py`` (arcs on every port, insertion, limits) and
       ``rebuilt``
   * - GDS, top cell ``nr_demosaic``, SRAM layout merged
     - ``build/views/nr_demosaic.gds``
     - ``scripts/check_views.py``; the sign-off's DRC and LVS ran on the
       ECO stage's GDS of the same layout
   * - Scan-inserted netlist and chain listing
     - ``build/views/nr_demosaic.v``, ``build/views/nr_demosaic_scan_chains.json``
     - ``scripts/check_views.py`` and ``make scan-sim``
   * - SPEF at the maximum and minimum RC corners
     - ``build/views/nr_demosaic_rcmax.spef``, ``build/views/nr_demosaic_rcmin.spef``
     - ``scripts/check_views.py``
   * - Constraints of each mode
     - ``build/views/nr_demosaic_func.sdc``, ``build/views/nr_demosaic_shift.sdc``
     - ``scripts/check_views.py``

``make views`` rebuilds every view from the routed database, and
``make update-views`` copies the abstract and both timing models into
``views/`` for a commit. The integration notes describe how to use them.

Figures of run 12
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack at ss_100C_1v60
     - +0.367 ns
   * - hold slack at ff_n40C_1v95
     - -0.002 ns (2 endpoints)
   * - ``clk`` insertion delay and skew at ss_100C_1v60
     - 3.473 ns and 0.621 ns
   * - power and static IR drop (3 mW per SRAM)
     - 96.2 mW, 0.060%
   * - logic cells and flops
     - 26,226 and 6,335
   * - die
     - 2,507.46 x 1,653.76 um
   * - sustained rate, latency
     - 78.003 Mpix/s, 25 cycles

Open items
~~~~~~~~~~

Each is a row of ``signoff/pending`` with its figure and cause.

- Hold misses by 2 ps at the fast corner on ``pix_in_data[1]``. Give the
  pixel input 10 ps more hold at your side, or treat it as open.
- 20 input pins of ``hclk`` tree buffers reach 0.756 ns of slew against
  0.75 ns.
- The ``hclk`` registers spread 1.8 ns around their mean at the slow
  corner, against 0.6 ns for the port-register check, so the AHB port
  budgets hold only with that spread (the timing models carry it).
- 313 register clock pins exceed 150 ps of slew at the typical corner
  (worst 195 ps).
- ``clk`` skew is 0.621 ns against 0.6 ns.
- One m3.7 DRC marker (met3 hole area) at (1422.34, 886.86) um.

Changes since the first full pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The core clock tree is a scripted structure (trunk of clkinv_16 stages,
  a gate copy and a leaf buffer for every cluster of registers). Insertion
  fell from 5.755 ns to 3.470 ns.
- The ECO stage ends clean or fails, sizes up clock drivers that miss slew
  and holds back the earliest clock sinks.
- and2_0 is out of use in synthesis and layout, in place of the ECO's swap.
- The shift-mode constraints time the ``scan_en`` change.
- The outline is fixed at its frozen figures, and scan balance is measured
  against the mean chain length.
- Every hand-off view is written and checked by the flow, and the abstract
  and timing models are committed.
