Runs
====

One row for each run that decided something. WNS and TNS are setup at
ss_100C_1v60 and hold at ff_n40C_1v95, with the 5% derate and the clock
uncertainty in. Before the clock tree they use ideal clocks; from routing on
they use parasitics extracted with the kit's maximum and minimum RC rules.
Overflow is the global router's, in tracks. Area is the standard-cell area
without taps and fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 1 first synthesis
     - 6d2c5f0
     - synthesis
     - -1.945 (estimate before repair)
     - -128.2
     - -
     - -
     - -
     - 296,156
     - 001_first_synthesis.rst
   * - 2 radix-4 divider
     - 5e33772
     - synthesis
     - +0.07 (layout estimate)
     - 0
     - -
     - -
     - -
     - 298,200
     - 002_divider_resynthesis.rst
   * - 3a first placement
     - 5e33772
     - placement
     - -2.341
     - -19.31
     - -
     - 2,303
     - -
     - -
     - 003_placement_congestion.rst
   * - 3b placement, lane 21.76 um
     - 09aa5c6
     - placement
     - +0.869
     - 0
     - -
     - 0
     - -
     - 385,480
     - 003_placement_congestion.rst
   * - 4 clock tree trials
     - 09aa5c6
     - clock tree
     - +0.690
     - 0
     - +0.097
     - -
     - -
     - 395,896
     - 004_clock_tree.rst
   * - 5a first route (r3)
     - 09aa5c6
     - detailed route
     - -0.002
     - -0.002
     - +0.093
     - 0
     - 875 (router)
     - -
     - 005_first_routes.rst
   * - 5b route with the ECO stage (final trial)
     - 09aa5c6
     - ECO
     - +0.289
     - 0
     - +0.079
     - 0
     - 0 (router)
     - 409,084
     - 005_first_routes.rst
   * - 6 mutants and coverage
     - f74407f
     - RTL
     - -
     - -
     - -
     - -
     - -
     - -
     - 006_mutants.rst
   * - 7 whole sign-off on trial r4
     - 729b303
     - sign-off
     - -0.189
     - -0.246
     - +0.082
     - 0
     - 8 (deck)
     - -
     - 007_signoff_trial_r4.rst
   * - 8 make signoff
     - a2952ec
     - sign-off
     - -1.575
     - -16.94
     - -0.007
     - 0
     - 1,316 (router)
     - -
     - 008_make_signoff.rst
   * - 9 make eco and whole sign-off
     - 3efbdaf
     - sign-off
     - +0.587
     - 0
     - +0.072
     - 0
     - 4 (deck)
     - 409,171
     - 009_make_signoff_fixed.rst
   * - 10a first layout of the settings reset
     - 6590c60
     - route (stopped)
     - -3.740 (global route)
     - -39.51
     - -0.042
     - 243 edges (second route)
     - -
     - -
     - 010_settings_reset.rst
   * - 10b fabric-reset register, useful skew
     - 0d34999
     - ECO, sign-off slack, electrical, clocks, crossings
     - +0.173
     - 0
     - +0.045
     - -
     - -
     - -
     - 010_settings_reset.rst
   * - 10c leaf clock-slew repair after the tree
     - 0d34999 + trial
     - finishing
     - -0.729
     - -8.544
     - +0.040
     - -
     - -
     - -
     - 010_settings_reset.rst
   * - 10d carry select, first global route overflow
     - 3ddbbcc (working tree)
     - route (failed)
     - -
     - -
     - -
     - 33 edges (first route)
     - -
     - -
     - 010_settings_reset.rst
   * - 10e tree margin 0.6 ns, route hold margin 0.1 ns
     - 3ddbbcc (working tree)
     - route (stopped)
     - -0.403 (after repair)
     - -2.055
     - -0.026
     - -
     - -
     - -
     - 010_settings_reset.rst
   * - 10f route hold margin 0.02 ns
     - 3ddbbcc (working tree)
     - ECO, sign-off slack, electrical, drc
     - -0.078
     - -0.078
     - +0.045
     - -
     - 0 (deck)
     - -
     - 010_settings_reset.rst
   * - 10g ECO window 0.5 ns, four rounds (10f's finish)
     - 3ddbbcc (working tree)
     - ECO, sign-off slack, electrical, clocks
     - +0.090
     - 0
     - +0.032
     - -
     - -
     - -
     - 010_settings_reset.rst
   * - 10 settings reset, make signoff --record
     - 08d4cf2
     - sign-off
     - +0.240
     - 0
     - +0.059
     - 2 and 3 (both routes), cleared
     - 0 (deck)
     - 416,322
     - 010_settings_reset.rst
   * - 11a stock tree builder on this netlist (baseline)
     - d305ab6
     - ECO (failed: 45 slew, 4 load misses)
     - -0.772
     - -4.738
     - +0.096
     - -
     - -
     - -
     - 011_clock_tree.rst
   * - 11c to 11e own leaf level, clkbuf_16 trunk
     - working tree
     - placement, global route
     - +0.075 (11d, global route)
     - -
     - -
     - 0
     - -
     - -
     - 011_clock_tree.rst
   * - 11f budget structure, clkinv_16 trunk
     - working tree, kept as 30910ad
     - finishing
     - +0.132
     - 0
     - +0.078
     - 0
     - 0 (router)
     - -
     - 011_clock_tree.rst
   * - 11h taps split by region
     - working tree
     - finishing
     - -0.406
     - -3.418
     - +0.073
     - -
     - 0 (router)
     - -
     - 011_clock_tree.rst
   * - 11i taps held at clkinv_16, hclk first
     - working tree
     - finishing
     - -1.177
     - -13.308
     - +0.082
     - -
     - 0 (router)
     - -
     - 011_clock_tree.rst
   * - 11j routed sizing pass on 11f
     - working tree
     - ECO trial
     - -
     - -
     - -
     - -
     - 73 (router)
     - -
     - 011_clock_tree.rst
   * - 11k to 11m light tap merged, heavy taps split, repair margin kept off critical nets
     - working tree
     - routing (stopped or 6,560 router markers)
     - -1.765 (11k)
     - -39.231
     - +0.053
     - -
     - 6,560 (11k)
     - -
     - 011_clock_tree.rst
   * - 12a ECO with clkbuf_2 hold-back buffers (release layout)
     - cfc9e77
     - ECO, sign-off clocks, electrical, antenna, slack
     - +0.451
     - 0
     - +0.064
     - -
     - -
     - -
     - 012_routed_eco.rst
   * - 12b ECO holding every clock leaf to 0.2 ns
     - bbe3195
     - ECO (failed: RSZ-3006, then GRT-0232 congestion)
     - -
     - -
     - -
     - -
     - -
     - -
     - 012_routed_eco.rst
   * - 12c first sign-off attempt, stopped
     - 0670351
     - sign-off (parasitics failed on 379 clock nets)
     - -
     - -
     - -
     - -
     - -
     - -
     - 016_release.rst
   * - 12 release layout, make signoff --record
     - 86748cc
     - sign-off
     - +0.367
     - 0
     - -0.002
     - 0
     - 1 (deck, m3.7)
     - 412,686
     - 016_release.rst, 012_routed_eco.rst, 013_npc2_and2_0.rst, 014_scan_enable.rst, 015_views.rst
   * - 13a hclk tree builder with the clk nets skipped
     - working tree on 78dfb8f
     - ECO round 1 (stopped: 12,727 routing violations)
     - -0.285 (finishing)
     - -1.603
     - +0.064
     - 2 (global route, cleared)
     - 0 (router, finishing)
     - -
     - 017_closure_run13.rst
   * - 13g slew bounds and splits in the tree stage
     - working tree
     - finishing
     - -4.151
     - -351.5
     - +0.049
     - -
     - 0 (router)
     - -
     - 017_closure_run13.rst
   * - 13j 13a's tree, route repair off near-critical nets
     - 182665b
     - finishing; ECO stopped (722 routing violations)
     - +0.019
     - 0
     - +0.089
     - 0 after repair
     - 0 (router, finishing)
     - -
     - 017_closure_run13.rst
   * - 13n ECO splits only on 0.70 ns misses
     - c6689a5
     - ECO round 4 (stopped: 541 routing violations)
     - -
     - -
     - -
     - -
     - -
     - -
     - 017_closure_run13.rst
   * - 13o ECO rounds stop without gain, design-only cleanup
     - b988daa
     - ECO cleanup pass 2 (stopped: 651 routing violations)
     - -
     - -
     - -
     - -
     - -
     - -
     - 017_closure_run13.rst
   * - 13q tree nets renamed; sign-off clocks, slack, electrical, parasitics on the finished layout
     - 8aa9e03
     - finishing (sign-off checks in part)
     - +0.242 (sign-off; +0.019 flow)
     - 0
     - +0.090 (sign-off)
     - 0 after repair
     - 0 (router)
     - -
     - 017_closure_run13.rst

   * - 14a ECO sizes drivers, splits, repairs, routes incrementally
     - working tree on 8aa9e03
     - ECO round 1 (stopped: about 2,900 routing violations)
     - -
     - -
     - -
     - 1,491 (incremental)
     - -
     - -
     - 018_closure_run14.rst
   * - 14b tree stage: tap load slew bound 0.55 ns
     - working tree on bfe229b
     - routing
     - -12.880 after repair (-0.327 global route)
     - -2065
     - -0.148
     - 273
     - -
     - -
     - 018_closure_run14.rst
   * - 14c ECO: whole new detailed route after each round
     - working tree on bfe229b
     - ECO round 2 (stopped: 143 new slew misses, setup failing)
     - -
     - -
     - -
     - -
     - 0 after round 1 (router)
     - -
     - 018_closure_run14.rst
   * - 14d the router's routed repair alone on 13q's finished layout
     - working tree on bfe229b
     - ECO (sign-off checks in part)
     - +0.241 (sign-off)
     - 0
     - +0.0895 (sign-off)
     - -
     - 0 (router)
     - -
     - 018_closure_run14.rst
   * - 14e the router's clock-tree repair, then 14d
     - working tree on bfe229b
     - ECO (dropped: clk unchanged, hclk skew 402 to 525 ps)
     - -
     - -
     - -
     - -
     - -
     - -
     - 018_closure_run14.rst
   * - 14f clock round with every cell free in legalization
     - working tree on bfe229b
     - ECO
     - -1.658
     - -28.66
     - +0.053
     - -
     - 0 (router)
     - -
     - 018_closure_run14.rst
   * - 14g clock round with cells within 30 um free; with hold-backs as well
     - working tree on bfe229b
     - ECO clock round (stopped)
     - -2.773 (after the clock round); -1.418 with hold-backs
     - -8.70
     - -0.129
     - -
     - -
     - -
     - 018_closure_run14.rst
   * - 14h every cell but the changed ones locked
     - working tree on bfe229b
     - ECO clock round (stopped: DRT-0073, resized taps left firm over neighbours)
     - -
     - -
     - -
     - -
     - -
     - -
     - 018_closure_run14.rst
   * - 14i clock round with other cells locked, routed repair, sizing round
     - working tree on bfe229b
     - ECO (failed: 37 slew misses)
     - -0.113
     - -0.535
     - +0.063
     - -
     - 0 (router)
     - -
     - 018_closure_run14.rst
   * - 14j tree stage: taps stay at clkinv_16
     - 7f9f73b
     - finishing (sign-off checks in part)
     - +0.417 (sign-off; +0.087 flow)
     - 0
     - +0.101 (sign-off)
     - 0 after repair
     - 0 (router)
     - -
     - 018_closure_run14.rst
   * - 14k first ECO on 14j's layout
     - working tree on 7f9f73b
     - ECO (failed: 34 slew and 1 load misses)
     - +0.041
     - 0
     - +0.060
     - -
     - 0 (router)
     - -
     - 018_closure_run14.rst
   * - 14l first-nets route of 18 data nets on 14k's database
     - working tree on 7f9f73b
     - ECO step alone (18 nets: 13 under the bound)
     - +0.037
     - 0
     - +0.060
     - -
     - 0 (router)
     - -
     - 018_closure_run14.rst
   * - 14m sizing round lets row neighbours give way
     - working tree on 7f9f73b
     - ECO sizing round (stopped: one cell moved 907 um, setup failing)
     - -
     - -
     - -
     - -
     - -
     - -
     - 018_closure_run14.rst
   * - 14n routed repair twice with first-nets routes; no leaf splits
     - working tree on 7f9f73b
     - ECO (failed: 8 slew pins on 3 nets); sign-off checks in part
     - +0.292 (sign-off; +0.087 flow)
     - 0
     - +0.039 (sign-off)
     - -
     - 0 (router)
     - -
     - 018_closure_run14.rst
   * - 14 ECO with buffers beside drivers that cannot grow; whole sign-off on its saved layout
     - 9ab54cf
     - ECO (failed: 5 slew and 2 load pins); whole signoff run on its saved layout: SIGNOFF FAIL, 25 passed
     - +0.263 (sign-off; +0.052 flow)
     - 0
     - +0.039 (sign-off)
     - -
     - 0 (router, sign-off DRC)
     - -
     - 018_closure_run14.rst
   * - 14o as run 14 with buf_2 beside drivers that cannot grow
     - working tree on 9ab54cf
     - ECO (failed: 14 slew and 1 load pins)
     - +0.017
     - 0
     - +0.050
     - -
     - 0 (router)
     - -
     - 018_closure_run14.rst
   * - 15a placement density capped at 0.85
     - working tree on 3882944
     - detailed route (stopped: 4,743 violations in the band's middle)
     - +0.460 (global routes)
     - 0
     - +0.069 (global routes)
     - 22 gcell edges short
     - 4,743 (router)
     - -
     - 019_closure_run15.rst
   * - 15b placement density capped at 0.88
     - working tree on 3882944
     - detailed route (stopped: 4,033 violations)
     - +0.382 (global routes)
     - 0
     - +0.079 (global routes)
     - 16 gcell edges short
     - 4,033 (router)
     - -
     - 019_closure_run15.rst
   * - 15c cap 0.85 and the band's middle held to 40%
     - working tree on 3882944
     - ECO (passed); sign-off checks in part
     - +0.598 (sign-off; +0.474 flow)
     - 0
     - +0.085 (sign-off)
     - 0
     - 0 (router)
     - -
     - 019_closure_run15.rst
   * - 15d cap 0.88 and x 1,150 to 1,450 um held to 45%
     - working tree on 3882944
     - ECO (passed); sign-off checks in part
     - +0.531 (sign-off; +0.399 flow)
     - 0
     - +0.058 (sign-off)
     - 0
     - 0 (router)
     - -
     - 019_closure_run15.rst
   * - 15e 15c with leaves down to clkbuf_2
     - working tree on 3882944
     - ECO (passed); sign-off checks in part
     - +0.491 (sign-off; +0.354 flow)
     - 0
     - +0.099 (sign-off)
     - 0
     - 0 (router)
     - -
     - 019_closure_run15.rst
   * - 15f 15e with taps sized under a 0.55 ns bound
     - working tree on 3882944
     - ECO (passed); sign-off checks in part
     - +0.505 (sign-off; +0.376 flow)
     - 0
     - +0.097 (sign-off)
     - 0
     - 0 (router)
     - -
     - 019_closure_run15.rst
   * - 15g 15f with delay cells as leaves
     - working tree on 3882944
     - ECO (passed)
     - +0.104 (flow)
     - 0
     - +0.094 (flow)
     - 0
     - 0 (router)
     - -
     - 019_closure_run15.rst
   * - 15h the two failing SRAM tie nets of 15i routed again, held to met1-met3
     - working tree on 14fc7fc
     - incremental route of two nets: 0 router violations, met4 antenna ratios 0.03 and 0.14
     - -
     - -
     - -
     - -
     - 0 (router)
     - -
     - 019_closure_run15.rst
   * - 15i whole sign-off of 15f's layout
     - 14fc7fc
     - whole sign-off: SIGNOFF FAIL, 28 passed, antenna failed on two SRAM tie nets
     - +0.505 (sign-off)
     - 0
     - +0.097 (sign-off)
     - 0
     - 0 (router, sign-off DRC)
     - 406,801 (sign-off cell area)
     - 019_closure_run15.rst
   * - 15 SRAM tie nets held to met1-met3; make signoff --record in a clean clone
     - 383acf6
     - whole sign-off: SIGNOFF PASS, 29 passed; every own check of make signoff passed
     - +0.531 (sign-off; +0.354 flow)
     - 0
     - +0.097 (sign-off)
     - 0
     - 0 (router, sign-off DRC)
     - 405,682 (sign-off cell area)
     - 019_closure_run15.rst
   * - 15r run 15 rebuilt from an empty build folder by make signoff
     - 572a7b6
     - whole flow and sign-off: SIGNOFF PASS, 30 passed (record too); same layout as run 15, byte for byte
     - +0.531 (sign-off)
     - 0
     - +0.097 (sign-off)
     - 0
     - 0 (router, sign-off DRC)
     - 405,682 (sign-off cell area)
     - 019_closure_run15.rst
   * - 16 make signoff SIGNOFF_ARGS=--record from an empty build folder
     - adbbae0
     - whole flow and sign-off: SIGNOFF PASS, 29 passed; same DEF as run 15, byte for byte; runs/signoff.csv unchanged
     - +0.531 (sign-off)
     - 0
     - +0.097 (sign-off)
     - 0
     - 0 (router, sign-off DRC)
     - 405,682 (sign-off cell area)
     - 020_record_run16.rst
   * - 17 release of version 1.1: make signoff SIGNOFF_ARGS=--release, lock beside the clone, from an empty build folder
     - 0ae58e8
     - whole flow and release sign-off: SIGNOFF PASS, 32 passed (lock, faults 9 of 9, record); every own check passed; same DEF and views as run 16, byte for byte
     - +0.531 (sign-off)
     - 0
     - +0.097 (sign-off)
     - 0
     - 0 (router, sign-off DRC)
     - 405,682 (sign-off cell area)
     - 021_release_1_1.rst
   * - 18 spare cells: 44 groups placed and fixed before global placement, whole flow and sign-off
     - working tree of d915ad4 and 957a5c2
     - whole sign-off: SIGNOFF FAIL, rebuilt (views of 1.1 still committed) and record (excepted endpoints 24,649 against 24,690) failed, all else passed
     - +0.331 (flow)
     - 0
     - +0.086 (flow)
     - 0
     - 0 (router)
     - -
     - 022_spare_cells_1_2.rst
   * - 19a signoff run --record on a clean build of the spare-cell layout, lock beside the clone
     - 35d0367 (tree of a9ec8a7)
     - whole sign-off: SIGNOFF PASS, 31 passed (record written); every own check passed
     - +0.484 (sign-off)
     - 0
     - +0.078 (sign-off)
     - 0
     - 0 (router, sign-off DRC)
     - 411,685 (sign-off cell area)
     - 022_spare_cells_1_2.rst
   * - 19 release try: make signoff SIGNOFF_ARGS=--release from an empty build folder
     - 065251b
     - whole flow and release sign-off: SIGNOFF FAIL, 31 passed, faults 9 of 10 (the scan-enable fault picked a spare flop and changed nothing); same DEF as 19a
     - +0.484 (sign-off)
     - 0
     - +0.078 (sign-off)
     - 0
     - 0 (router, sign-off DRC)
     - 411,685 (sign-off cell area)
     - 022_spare_cells_1_2.rst
   * - 20 release of version 1.2: make signoff SIGNOFF_ARGS=--release, lock beside the clone, from an empty build folder
     - 0766a40
     - whole flow and release sign-off: SIGNOFF PASS, 32 passed (lock, faults 10 of 10, record); every own check passed; same DEF as 19a and 19
     - +0.484 (sign-off)
     - 0
     - +0.078 (sign-off)
     - 0
     - 0 (router, sign-off DRC)
     - 411,685 (sign-off cell area)
     - 022_spare_cells_1_2.rst
   * - 21 version 1.1 rebuilt by make views from an empty build folder
     - 0ae58e8
     - whole flow and views: same DEF and the same twelve views as run 17, byte for byte; no sign-off
     - -
     - -
     - -
     - -
     - -
     - -
     - 022_spare_cells_1_2.rst
   * - 22 continuous integration with an empty environment (FLOW_HOME unset)
     - be6dfe6
     - make kit: failed with a shell error, the platform under FLOW_HOME being no listed prerequisite; fixed in 8e25b93, whose CI passed
     - -
     - -
     - -
     - -
     - -
     - -
     - 022_spare_cells_1_2.rst
   * - 23 STATUS.ERROR change, first layout: signoff run --record on the change's configuration
     - 79c9189
     - change on version 1.2's routed database: SIGNOFF FAIL, 30 passed, electrical failed (20 slew pins up to 1.736 ns)
     - +0.484 (sign-off)
     - 0
     - +0.078 (sign-off)
     - 0
     - 0 (router, sign-off DRC)
     - 411,685 (sign-off cell area)
     - 023_status_error.rst
   * - 24 STATUS.ERROR change, second layout: signoff run --record on the change's configuration
     - 226b7ab
     - change: SIGNOFF PASS, 31 passed (frozen: 0 cells added, removed, moved or resized, 90 nets rerouted; faults 2 of 2)
     - +0.484 (sign-off)
     - 0
     - +0.078 (sign-off)
     - 0
     - 0 (router, sign-off DRC)
     - 411,685 (sign-off cell area)
     - 023_status_error.rst
   * - 25 release of version 1.3: make signoff SIGNOFF_ARGS=--release, lock beside the clone, from an empty build folder
     - 4ec2aa6
     - whole flow, the change and both release sign-offs: SIGNOFF PASS for version 1.2 (32 passed) and for the change (33 passed: frozen, lock, faults 2 of 2, rebuilt, record); every own check passed; the same eco.def as run 20 and the same change DEF as run 24
     - +0.484 (sign-off, both)
     - 0
     - +0.078 (sign-off, both)
     - 0
     - 0 (router, sign-off DRC, both)
     - 411,685 (sign-off cell area, both)
     - 023_status_error.rst

   * - 26 version 1.4, new layout: make eco from an empty build folder, then signoff run --record on a clean clone with that build
     - 40bd8f6 (layout inputs of d0f69ea)
     - whole flow and sign-off: SIGNOFF PASS, 31 passed (faults 9 of 9); rule 1 with 538 trunk nets, IR drop 1.03% fed at the strap ends, reset spacing 2.471 and 3.178 ns needed
     - +0.430 (sign-off)
     - 0
     - +0.055 (sign-off)
     - 0
     - 0 (router, sign-off DRC)
     - 413,879 (sign-off cell area)
     - 024_version_1_4.rst
   * - 27 first release run of version 1.4: make signoff SIGNOFF_ARGS=--release, lock beside the clone, from an empty build folder
     - 720f8b3
     - whole flow and release sign-off: SIGNOFF PASS, 32 passed (lock, rebuilt, faults 11 of 11, record 18 of 18); every own check passed; the same eco.def as run 26; superseded by run 28
     - +0.430 (sign-off)
     - 0
     - +0.055 (sign-off)
     - 0
     - 0 (router, sign-off DRC)
     - 413,879 (sign-off cell area)
     - 024_version_1_4.rst
   * - 28 second release run of version 1.4, with the test-mode fabric reset check and the toggles' clear timed: make signoff SIGNOFF_ARGS=--release, lock beside the clone, from an empty build folder
     - 7a17977
     - whole flow and release sign-off: SIGNOFF PASS, 32 passed (lock, rebuilt, faults 11 of 11, record 18 of 18); every own check passed, reset spacing 3.658 ns needed for the toggles' clear; the same eco.def as run 26; superseded by run 29
     - +0.430 (sign-off)
     - 0
     - +0.055 (sign-off)
     - 0
     - 0 (router, sign-off DRC)
     - 413,879 (sign-off cell area)
     - 024_version_1_4.rst
   * - 29 release of version 1.4, with the AHB slave's crossing bench among the own checks: make signoff SIGNOFF_ARGS=--release, lock beside the clone, from an empty build folder
     - 5e4d0db
     - whole flow and release sign-off: SIGNOFF PASS, 32 passed (lock, rebuilt, faults 11 of 11, record 18 of 18); every own check passed, the crossing bench with 186 STATUS reads; the same eco.def as run 26
     - +0.430 (sign-off)
     - 0
     - +0.055 (sign-off)
     - 0
     - 0 (router, sign-off DRC)
     - 413,879 (sign-off cell area)
     - 024_version_1_4.rst
   * - 30 version 1.5, new layout from the repaired RTL: make views from an empty build folder, then the quick sign-off
     - c13caeb
     - whole flow; the reset reach check passed on the hand-off netlist (1,006 listed pins); sign-off electrical failed 2 pins (0.7507 and 0.7501 ns against 0.75 ns) that the ECO stage's own extraction read at 0.675 and 0.664 ns
     - +0.291 (sign-off)
     - 0
     - +0.075 (sign-off)
     - 0
     - 0 (router)
     - -
     - 025_version_1_5.rst
   * - 30a trial: the ECO stage with a sizing round and last check on OpenROAD's extraction, stand-in buffer always buf_4
     - working tree on 0e3e0f3
     - ECO stage and quick sign-off: load_slew13101/A still 0.7553 ns (its driver found no room for a buf_6 and got a buf_4 beside it); electrical failed 1 pin
     - +0.291 (sign-off)
     - 0
     - +0.075 (sign-off)
     - 0
     - 0 (router)
     - -
     - 025_version_1_5.rst
   * - 31 version 1.5 layout and record: the ECO stage of 204ac9f from run 30's finishing stage, then make signoff SIGNOFF_ARGS=--record on a clean clone of 4cab182 with that build
     - 4cab182 (layout inputs of 204ac9f)
     - whole flow and sign-off: SIGNOFF PASS, 31 passed (faults 11 of 11); every own check passed; the two pins at 0.601 and 0.620 ns on OpenROAD's extraction; band centre met3 93.6% (313 edges over), met4 74.5% (230)
     - +0.291 (sign-off)
     - 0
     - +0.075 (sign-off)
     - 0
     - 0 (router, sign-off DRC)
     - 417,477 (sign-off cell area)
     - 025_version_1_5.rst
   * - 32 release of version 1.5: make signoff SIGNOFF_ARGS=--release, lock beside the clone, from an empty build folder
     - d18fb37
     - whole flow and release sign-off: SIGNOFF PASS, 32 passed (lock, rebuilt, faults 12 of 12, record 18 of 18); every own check passed, the reset reach check on the hand-off netlist among them; the same eco.def as run 31
     - +0.291 (sign-off)
     - 0
     - +0.075 (sign-off)
     - 0
     - 0 (router, sign-off DRC)
     - 417,477 (sign-off cell area)
     - 025_version_1_5.rst

Trials 3b to 5b ran the flow scripts of the named commit while they were being
written, in folders of their own. Run 8 is the first build of a clean checkout
by ``make signoff``; run 9 rebuilt from run 8's power grid with the flow of its
commit.

Trials 10a to 10g ran on the way to run 10 and are described in its record;
"working tree" means the named commit with the flow change of the row, which
was committed in 08d4cf2 where it was kept.

Trials 11a to 11m ran on the way to run 11 and are described in its record;
trials 12a to 12c ran on the release layout and are described in the records
of the ECO stage and of the release;
"working tree" means the named commit with the tree script of the row.
Trials 13a to 13q started from run 12's placement and are described in the
run-13 record, where the rows above are the ones that reached a stage of
their own.
Trials 14a to 14n started from run 12's placement too (the stages up to
placement were unchanged) and are described in the run-14 record; "working
tree on" names the commit whose scripts the trial changed.
Trials 15a to 15g started from run 14's power grid (15e to 15g from 15c's
placement) and are described in the run-15 record; 15h rerouted two nets
of 15i's layout in a script run on its own.

``layout.png`` is the routed layout of run 12 (finishing stage), drawn by
``flow/layout_picture.py``; ``layout_run13q.png`` is trial 13q's finishing
stage at commit 8aa9e03, ``layout_run14.png`` run 14's ECO stage at commit
9ab54cf, ``layout_run15.png`` run 15's ECO stage at commit 383acf6 (the
layout of version 1.1), and ``layout_run20.png`` run 20's ECO stage at
commit 0766a40 (version 1.2), all drawn the same way.
``layout_run25.png`` is version 1.3's GDS from run 25 at commit 4ec2aa6,
drawn the same way; at its 800 pixels it is identical to run 20's, since
the change moves only small met1 to met3 shapes.
``status_error_nets_run23.png`` and ``status_error_nets_run24.png`` draw
the new nets of runs 23 and 24 over the die, by ``scripts/eco_picture.py``
of commit 4ec2aa6; tries 23a to 23g and 24a to 24d are described in the
record of those runs. ``layout_run26.png`` is version 1.4's GDS from run 26,
drawn by ``flow/layout_picture.py``, and ``spares_run26.png``,
``placement_run26.png`` and ``clock_tree_run26.png`` are the same three
pictures of run 26's layout, which runs 27 to 29 rebuilt, by ``make
pictures``.
``layout_run31.png`` is version 1.5's GDS from run 31, drawn by
``flow/layout_picture.py``, and ``spares_run31.png``, ``placement_run31.png``
and ``clock_tree_run31.png`` are the same three pictures of run 31's
layout, by ``make pictures``.
``spares_run20.png`` (the spare groups with their 150 um reach),
``placement.png`` (placement by unit) and ``clock_tree.png`` (the clk tree
as built, from the ECO stage) come from run 20, drawn by
``scripts/draw_pictures.py`` (``make pictures``).
