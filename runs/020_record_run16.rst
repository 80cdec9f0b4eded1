Run 16: the sign-off record made again from an empty build folder
=================================================================

Run 15's record (``runs/signoff.csv``) came from a clean clone whose build
folder was copied in, and run 15r rebuilt the layout from nothing but ran
without ``--record``. Run 16 does both in one command, at the commit where
the run-15 documents end.

What ran
--------

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit adbbae0,
with no build folder and an empty HOME, at eight router threads. It built
the kit, synthesis (26,246 cells, 6,335 registers) and every layout stage,
wrote the views, ran the whole ``signoff run`` and then every check of the
project's own. From start to end it took about 46 minutes, of which the
sign-off's DRC took 1,573 s.

Result
------

- ``SIGNOFF PASS nr_demosaic: 29 passed; not applicable: lock, frozen,
  levels, faults, record`` (no lock folder beside the clone, nothing frozen,
  no hardened block, no fault listed, and the record was being written).
- ``make signoff: every check passed``: views and reserved tracks,
  model test, floorplan check, reset X-check, rules report (0 violations),
  own clock report (insertion 3.088 ns, skew 0.411 ns) and scan shift
  simulation (8 of 8 chains).
- The ECO stage wrote the same ``eco.def`` as runs 15 and 15r (SHA-256
  2e73d83e...), and the abstract LEF and both timing models equal the
  committed ones in ``views/``.
- The ``runs/signoff.csv`` that the run wrote equals the committed one, line
  for line, so every figure of run 15 in the README stands for this run too.

Since the DEF is the same, ``runs/layout_run15.png`` shows this run's layout
too; no new picture was drawn.

Sign-off report lines (excerpt of its log):

::

    PASS  antenna      1 of 1 items passed, 128 s
    PASS  electrical   19 of 19 items passed, 129 s
    PASS  slack        48 of 48 items passed, 138 s
    PASS  clocks       16 of 16 items passed, 227 s
    PASS  lvs          10 of 10 items passed, 880 s
    PASS  drc          3 of 3 items passed, 1573 s
    SIGNOFF PASS nr_demosaic: 29 passed; not applicable: lock, frozen, levels, faults, record
    make signoff: every check passed

Not done
--------

- ``--release`` was not given and no release was cut; release 1.0 stays
  the last release.
- The GDS files of runs 15r and 16 are the same size and differ in 3,744
  bytes, all of them in the dates that the stream writes into the library's
  and each cell's header; their DEF and views are equal, and this run's GDS
  passed the sign-off's DRC and LVS itself.
