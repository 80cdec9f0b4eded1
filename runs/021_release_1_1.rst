Run 17: the release sign-off of version 1.1
===========================================

Runs 15 and 16 signed off the layout, but neither judged the lock or any
planted fault, and no version was cut from them. Run 17 is the release run
of version 1.1, made after the project's own checks got a planted fault
each, the prerequisites got one install script, and the stage's GDS lost
its stream dates.

What ran
--------

``make signoff SIGNOFF_ARGS=--release`` in a clean clone of commit
0ae58e8, with a folder beside the clone that holds the locked limits, no
build folder and an empty HOME, at eight router threads. It built the kit,
synthesis and every layout stage, wrote the views, ran the whole
``signoff run --release`` and then every check of the project's own. It
took 54 minutes, of which the sign-off's DRC took 1,638 s and its faults
check 279 s.

Result
------

- ``SIGNOFF PASS nr_demosaic: 32 passed; not applicable: frozen, levels``.
  ``frozen`` had nothing to judge, since the configuration freezes nothing,
  and ``levels`` neither, since no macro is a hardened block of the
  project. ``lock`` compared the limits with the locked ones (no file
  missing or changed), ``record`` found all 16 main figures equal to
  ``runs/signoff.csv``, and ``faults`` caught all nine planted faults.
- ``make signoff: every check passed``: the views check and the
  reserved-track check of the abstract, the model test, the floorplan check
  (utilization 45.1%, longest chain 1.4% above the mean), the reset
  X-check, the rules report (0 violations of each rule), the own clock
  report (insertion 3.088 ns, skew 0.411 ns) and the scan shift simulation
  (8 of 8 chains).
- The ECO stage wrote the same ``eco.def`` as runs 15, 15r and 16 (SHA-256
  2e73d83e...), and every view in ``build/views/`` equals run 16's, byte
  for byte. Every figure of run 15 stands for this run.

Sign-off report lines (excerpt of its log):

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  slack        48 of 48 items passed, 160 s
    PASS  clocks       16 of 16 items passed, 260 s
    PASS  lvs          10 of 10 items passed, 931 s
    PASS  drc          3 of 3 items passed, 1638 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  faults       9 of 9 items passed, 279 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS nr_demosaic: 32 passed; not applicable: frozen, levels
    make signoff: every check passed

Planted faults
--------------

Each fault damages a copy of one built file, and the make target that
``make signoff`` runs must fail on it and print the words given, and pass
on an undamaged copy. The specification's verification section lists what
each proves.

.. list-table::
   :header-rows: 1

   * - Fault
     - Target
     - Printed on the damaged copy
   * - ``clock_trunk_on_met2``
     - ``rules-report``
     - RULE 1 clock trunks on met3 and met4: 1 violations
   * - ``padding_taken``
     - ``rules-report``
     - RULE 2 padding of pin-dense cells: 1 violations
   * - ``reserved_track_wire``
     - ``rules-report``
     - RULE 3 reserved met4 tracks: 1 violations
   * - ``netlist_grown``
     - ``check-floorplan``
     - check_floorplan: MISS utilization
   * - ``chain_unbalanced``
     - ``check-floorplan``
     - check_floorplan: MISS chain balance
   * - ``abstract_track_closed``
     - ``check-views``
     - check_reserved_tracks: MISS track at x
   * - ``liberty_pin_dropped``
     - ``check-views``
     - check_views: MISS build/views/nr_demosaic_ss_100C_1v60.lib: port
   * - ``clock_leaf_slowed``
     - ``clock-report``
     - report_clock_tree: MISS insertion
   * - ``scan_enable_tied`` (release runs only)
     - ``scan-sim``
     - scan_shift_sim: FAIL

The chain-balance fault's script took a bufinv cell for a buffer, which
only the spare-cell layout of run 18 holds on a scan net. It was mended in
the next commit (a498737); the check itself was not changed.

Prerequisites
-------------

``scripts/install_prerequisites.sh`` installs what is missing and checks
the rest, and ``.ci/run`` calls it. Every target that needs a command, a
Python package or the kit checks for it before it starts. On a Python
without pytest (a virtual environment first on PATH) the targets stopped
at once:

::

    make: model-test needs the Python package pytest for python3, which is missing (scripts/install_prerequisites.sh installs the packages; the README's Building section lists the rest)
    prerequisites: MISSING Python package pytest for python3 (used by make model-test)
    prerequisites: FAIL, 3 missing
    make: signoff needs the Python package pytest for python3, which is missing (...)

The continuous integration passed at commit 0ae58e8 with an empty HOME.

Views and their checksums
-------------------------

The SHA-256 of each view of this run is listed in the release notes.
The abstract, both timing models, the GDS, the netlist, the chain listing,
both SPEF files and the three SDC files equal run 16's, so a rebuild of
the same layout gives the same bytes. The GDS of the stage (the sign-off's
input) is now streamed without dates; runs 15r and 16 differed only there.

Routing in the band centre
--------------------------

``make band-routing`` on this run's layout counts the stored global routes
against the free tracks of each gcell edge between x = 1,100 and 1,500 um
across the band:

.. list-table::
   :header-rows: 1

   * - Layer
     - Edges
     - Free tracks
     - Routes
     - Use
     - Fullest edge
     - Edges at 90% or more
     - Edges over 100%
   * - met2 (north-south)
     - 1,682
     - 25,230
     - 16,397
     - 65.0%
     - 93%
     - 1
     - 0
   * - met3 (east-west)
     - 1,710
     - 17,385
     - 15,277
     - 87.9%
     - 120%
     - 1,108
     - 54
   * - met4 (north-south)
     - 1,682
     - 9,164
     - 6,199
     - 67.6%
     - 140%
     - 340
     - 89

A route counts on each gcell edge that its guide crosses on the layer, and
a track counts as free where no power stripe covers it along the gcell; the
reserved met4 tracks are not in the track grid. The same count between
x = 300 and 700 um at the band's west end gives 54.0%, 76.4% and 57.1%, with
2 met3 and 114 met4 edges over. In both places the fullest met4 edge has 5
free tracks of the usual 6, where a power stripe covers one, so met4 is
short beside the stripes everywhere; met3 is the layer that the centre
fills. Detailed routing placed every wire without a violation.

Not done
--------

- No new picture was drawn, since the DEF equals run 15's:
  ``runs/layout_run15.png`` shows this layout.
