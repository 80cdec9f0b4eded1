STATUS.ERROR, the metal-only change of version 1.3
==================================================

Version 1.3 (commit 4ec2aa6) added one register bit to version 1.2 (commit
0766a40). STATUS (offset 0x00C) bit 3, ERROR, is read-only with reset value 0
and reads 1 while any of the sticky error bits 12:8 (SHORT_LINE, LONG_LINE,
SHORT_FRAME, LONG_FRAME, SOF_FLUSH) reads 1. It is the OR of the sticky bits
as they stand at the read. Writes to bit 3 are ignored, and every other bit
of every register is as in version 1.2.

The bit was built as an engineering change order on version 1.2's routed
database. The RTL, testbench and design description changes were patches
applied to a copy in the build folder, so the same checkout still rebuilt
version 1.2 to the same bytes. The patched copy was synthesized on its own as
the reference for equivalence, and a mapping script found the new logic by
random simulation of both netlists and placed it on spare cells. Eleven
spares in groups g05, g14, g30, g31 and g32 carry it, and three inputs of
existing cells move to other nets. No cell was added, removed, moved or
resized, and via3 to met5 were held as in version 1.2, so only the masks from
mcon to met3 changed.

From version 1.4 on, the bit is part of ``rtl/ahb_slave.v`` and the layout
is built with it from synthesis.

Status of these files
---------------------

The files in this folder are kept as the record of version 1.3's metal-only
change. They are not part of the build or CI, nothing includes
``status_error.mk``, and they do not run on the present tree. Their paths
point to their old places, and the patches apply to version 1.2's RTL and
testbench.

To run them, check out commit 4ec2aa6. There every file sits at its old
path and the Makefile has the change's targets, listed below in the order
in which they build.

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``status-error-source``
     - Copies the design to ``build/eco/status_error/src`` and applies the
       patches, failing on any offset or fuzz
   * - ``status-error-synth``
     - Synthesizes the patched copy, the reference netlist of the change
   * - ``status-error-map``
     - Maps the change onto the spare cells and fails when the derived
       table differs from ``spare_map.csv``
   * - ``status-error``
     - Edits, routes and finishes version 1.2's routed database
   * - ``status-error-views``
     - Writes and checks the hand-off views of the change
   * - ``update-status-error-views``
     - Copies the abstract and both timing models to ``views/status_error/``
   * - ``check-status-error``
     - Runs the spare listing check and the manufacturability rules report
   * - ``status-error-xcheck``
     - Runs the four-state reset check on the patched copy
   * - ``status-error-bench``
     - Runs the design and bench checks of the patched copy, which
       ``make ci`` ran

At that commit ``make signoff`` signs off version 1.2 first and then the
change, with ``signoff/nr_demosaic_status_error.toml``. That configuration
includes the same locked limits and points the design and reference netlist
at the patched copy. Its ``[frozen]`` table starts from version 1.2's routed
DEF, keeps the base layers, pins, pin order, outline, ports and clock tree,
and holds via3, met4, via4 and met5. Its goals allow no added, removed, moved
or resized cell, and it plants two faults in the spare listing. ``make signoff``
then runs ``check-status-error``, ``status-error-xcheck`` and the scan shift
on the change's netlist. Version 1.3 was released from run 25, which ran
``make signoff SIGNOFF_ARGS=--release`` in a clean clone of 4ec2aa6. The
run record of runs 23 to 25 and the release notes, section Version 1.3, give
the result.

Files
-----

.. list-table::
   :header-rows: 1

   * - File here
     - Path at 4ec2aa6
   * - ``README.rst``
     - ``eco/status_error/README.rst`` (rewritten as this note)
   * - ``rtl.patch``, ``tb.patch``, ``design.patch``
     - ``eco/status_error/``, same names
   * - ``spare_map.csv``
     - ``eco/status_error/spare_map.csv``
   * - ``edit.tcl``, ``route.tcl``, ``finish.tcl``
     - ``eco/status_error/``, same names
   * - ``scripts/eco_source.py``, ``scripts/eco_map.py``,
       ``scripts/def_splice.py``, ``scripts/eco_picture.py``
     - ``scripts/``, same names
   * - ``scripts/mask_diff.py``
     - Not at 4ec2aa6. It was added in commit 076e175 and taken from there.
       It compares the GDS files of version 1.2 and 1.3 mask by mask and has
       no make target.
   * - ``scripts/spare_used_left_tied.py``
     - ``tests/faults/spare_used_left_tied.py``
   * - ``nr_demosaic_status_error.toml``
     - ``signoff/nr_demosaic_status_error.toml``
   * - ``status_error.mk``
     - ``Makefile``, lines 256 to 331, below a title line

Every file but this note and the title line of ``status_error.mk`` is
unchanged. The abstract and timing models of version 1.3 are not here. They
are built outputs and stay under ``views/status_error/`` at commit 4ec2aa6.
