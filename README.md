# nr_demosaic

nr_demosaic is the raw noise-reduction and demosaic stage of an automotive
camera ISP. It takes a 10-bit Bayer stream at one pixel per cycle, removes
noise on the CFA mosaic with a patch-weighted filter (eight same-colour
candidates, 3x3 patch distances, programmable noise and exponential tables),
interpolates green along a voted direction and red and blue on colour
differences, and sends 30-bit RGB at the same rate. Software sets it up over a
32-bit AHB-Lite slave on its own clock. It is one flat sky130_fd_sc_hd block at
78 MHz with ten 512x32 SRAM macros as line buffers.

![Routed layout of version 1.3, run 25 at commit 4ec2aa6](runs/layout_run25.png)

**Status: version 1.3, commit 4ec2aa6, signed off by run 25.** Version 1.3
adds STATUS bit 3 (ERROR), the OR of the sticky error bits, as a metal-only
change on the spare cells of version 1.2
([eco/status_error/](eco/status_error/README.rst)). `make signoff
SIGNOFF_ARGS=--release` ran in a clean clone of 4ec2aa6, with the locked
limits beside it, an empty build folder and an empty HOME. It built and
signed off version 1.2 and then the change, and ended in **SIGNOFF PASS**
for both: 32 checks passed for version 1.2 and 33 for the change, whose
frozen check found no cell added, removed, moved or resized and via3 to met5
unchanged (lock, faults, rebuilt and record judged for both). Every check of
the project's own passed (`make signoff: every check passed`). The
record is [runs/023_status_error.rst](runs/023_status_error.rst), and the
[release notes](doc/release_notes.rst) list each version's views with their
checks and checksums.

Version 1.2 (commit 0766a40, run 20) is unchanged: the same checkout
rebuilds its routed database to the same bytes (eco.def SHA-256
7148f652..., again in run 25), and version 1.1 (commit 0ae58e8, run 17)
still builds from its commit to the same bytes (run 21). `signoff/pending`
is empty.

![New nets of version 1.3 over the die](runs/status_error_nets_run24.png)

## Targets and measured results

Version 1.3's sign-off figures in run 25 equal those below, which come from
run 20 at commit 0766a40 (version 1.2), apart from the wire (2,364,955 um
against 2,363,153) and the spares, of which 11 are now used; the
[release notes](doc/release_notes.rst) compare the two. The figures below
come from the whole `signoff run` on the
ECO stage's layout and the project's own checks in the same `make signoff`,
and `make band-routing` on the same build. Records of every run are in
[runs/](runs/README.rst).

| Target | Required | Measured | Source | Status |
|---|---|---|---|---|
| Sustained rate inside a line | 78.0 Mpix/s | 78.003 Mpix/s, latency 25 cycles | bench `+test=workload` | met |
| Setup, ss_100C_1v60, 5% OCV, 0.4 ns uncertainty | >= 0 | +0.484 ns | sign-off slack | met |
| Hold at every corner, 50 ps uncertainty | >= 0 | +0.078 ns at ff_n40C_1v95 | sign-off slack | met |
| Clock insertion delay, slow corner | <= 3.5 ns | 3.122 ns | `make clock-report` | met |
| Clock skew, slow corner, macros included | <= 0.6 ns | 0.455 ns | `make clock-report` | met |
| Clock-pin slew, typical corner (sign-off) | <= 150 ps | 129.5 ps worst, 0 of 6,335 pins over | sign-off clocks | met |
| Port-register skew (sign-off) | <= 0.5 ns clk, 0.6 ns hclk (func) | clk 0.211 ns, hclk 0.252 ns at ss_100C_1v60 | sign-off clocks | met |
| Slew, capacitance, fanout (sign-off) | Liberty and SDC | 0 pins over; worst slew 0.604 ns at an SRAM address pin | sign-off electrical | met |
| Antenna (sign-off) | clean | clean | sign-off antenna | met |
| Static IR drop, 3 mW per SRAM | <= 3% | 0.029%, power 93.7 mW | sign-off ir, power | met |
| Rule 1, clock trunks on met3 and met4 | 0 | 0 (459 trunk nets) | `make rules-report` | met |
| Rule 2, pin-dense cells padded | 0 | 0 (13,103 padded cells) | `make rules-report` | met |
| Rule 3, every fifth met4 track free | 0 | 0 | `make rules-report` | met |
| Routing and LVS | clean | 0 router violations, LVS clean | sign-off routing, lvs | met |
| DRC (kit deck) | clean | 0 markers | sign-off drc | met |
| Standard cells | about 26,000 | 26,226 logic cells at CANDIDATES = 8, 6,335 flops (spares not counted) | sign-off size | met |
| Spare cells | about 1 to 2% of the logic, every logic cell within about 150 um | 44 groups, 484 logic cells (1.85%) and 44 tie cells; farthest logic cell 136.0 um from a spare; every input tied, every output open | `make check-views` (spare listing) | met |
| Utilization over the placeable area | 46% | 45.1% without the spares, 46.1% with them | `make check-floorplan` | met within 2 points |
| Outline | die 2,507.46 x 1,653.76 um, fixed | 4,146,737 um2 (goal 4,140,000 to 4,150,000) | sign-off goals | met |
| Scan | eight chains, longest within 10% of the mean | 7 x 803 and 1 x 714 flops, longest 1.4% above the mean of 791.9; all 8 shift; 88 spare flops on no chain | `make check-floorplan`, `make scan-sim` | met |
| Coverage | 90% lines and branches | 99.9% and 99.4% | sign-off coverage | met |
| Mutants | 85% of all, 70% of control | 30 of 30, 19 of 20 | sign-off mutants | met |
| Equivalence | proved | sign-off equiv and rtl pass on the routed netlist, spares included; own job proves the placed netlist in CI | sign-off, `make equiv` | met |
| Hand-off views | built and checked | LEF, Liberty at two corners, GDS, scan netlist and chains, spare listing, SPEF, SDC; `rebuilt` 3 of 3 | `make views`, sign-off rebuilt | met |

Sign-off report lines of run 20 (excerpt of its log):

```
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
```

## What is closed and what is open

Closed: the specification, interface, review, integration and release
documents; the bit-exact reference model with its cases; the RTL at full size;
the self-checking testbench with every review finding covered; constraints by
mode, with the scan-enable change timed in the shift mode; the flow from
synthesis to GDS with a scripted clock tree, an ECO stage that ends clean or
fails, and every hand-off view written and checked; the three
manufacturability rules; the fixed outline and the scan balance; spare cells
for metal-only fixes with their listing and its check; a planted fault for
each check of the project's own; the whole sign-off with its release bars
(run 20); and the first metal-only change, STATUS.ERROR, as version 1.3 on
version 1.2's database, with its own configuration, views and release
sign-off (run 25). How the layout got there is told in the
[run records](runs/README.rst).

Open: nothing fails. `signoff/pending` is empty and no check of the
project's own misses; what remains open are the weaknesses below, none of
them a failing check:

- The flow's antenna check is the router's, and it credits a diode that
  the sign-off's check does not credit: a diode that reaches a met4 leg
  only through another met4 leg. The layer range on the SRAM tie nets
  removes that pattern where it was seen. The ECO stage's last check could
  still pass such a net elsewhere; only the sign-off would find it.
- An ECO cell that finds no free site within 10 um of its driver keeps its
  old size. Only a buffer beside the driver stands in, and that buffer is
  legalized wherever a site is free.
- Control mutant 99 (`flush_step == 2'd2` stuck at 0 in row 4 of the
  demosaic window) survives. It cannot be reached, as
  [runs/006_mutants.rst](runs/006_mutants.rst) explains.
- Routing margin in the middle of the band. On the release layout the
  global router's routes use 64% of the met2 tracks, 90% of met3 and 64% of
  met4 between x = 1,100 and 1,500 um, and 126 met3 and 64 met4 gcell edges
  there are over their tracks (`make band-routing`, run 20; 54 and 89 on
  version 1.1). Detailed routing clears them, but a later change that adds
  wires there has little room on met3, and the 40% placement bound on that
  stretch must stay.
- The spare cells are of drive 2 and the band's met1 to met3 are full.
  Version 1.3 met the slew limit only with its new term built whole in one
  group (g05) and carried out of the band by four spare buffers, after a
  first layout that spread it over three groups missed by up to 1.736 ns
  (run 23). The flow's own extraction still reads the select net
  `net3611` at 0.80 ns (layout stage of run 24), where the sign-off of
  runs 24 and 25 reads it within 0.75 ns. A
  later change near the band centre will meet the same limits, and a spare
  flop in a register strip can be some 600 um from the nearest clock leaf.
  The 150 um reach is held between cell centres, not along routed wire,
  which runs up to twice as long in the band.
- The change's routing may move other nets that lie wholly on met1 to met3
  (66 besides the 24 changed ones in run 24); only nets with wire on via3 to
  met5 are held, so version 1.3 changes six masks, mcon to met3. Holding
  met3 as well routed clean but left a buffer hop at 0.97 ns of slew (try
  25a). The
  rerouted sticky nets make the clock-to-output of `hrdata[9]`, `hrdata[8]`
  and `hrdata[12]` up to 0.58, 0.18 and 0.17 ns longer than in version 1.2
  (timing models of run 25 against those of run 20).
- The spare mapping handles a change that adds a term to one output
  (new = old | D); any other change needs more of the script.
- The sign-off takes at most twelve bench runs, so version 1.3's patched
  run list plays the two `gaps` seeds in one run to make room for
  `status_error`; its second pass is not an exact copy of version 1.2's
  seed-7 run.
- The floorplan check holds the chain balance on the placed layout; the
  routed netlist's chains are traced and shifted, with their lengths
  printed, but no balance bound is held there.
- The sign-off's size check reads `cells = 52000` as the planned count
  ("52000 planned", up to 78,000 allowed). The limits file calls it a
  ceiling at twice the plan of 26,000. The check passes either way.

The project's own equivalence job proves the last netlist of placement against
the RTL in CI. The routed netlist is judged by the sign-off's own equivalence
and RTL checks, so `make signoff` runs no copy of them.

Size and outline: the plan takes the measured size of about 26,000 logic cells
at `CANDIDATES = 8` (the first estimate was 38,000; nothing was padded or cut).
The outline is fixed at its frozen figures, die 2,507.46 x 1,653.76 um, which
at the floorplan's margins is a core of 2,498.26 x 1,642.88 um. The RTL has
been frozen since commit 3ddbbcc apart from the one-gate test-mode fix of
commit d38955d.

![Spare cell groups with their 150 um reach](runs/spares_run20.png)

![Placement by unit](runs/placement.png)

![Clock tree as built](runs/clock_tree.png)

## Documents

| Document | Content |
|---|---|
| [doc/specification.rst](doc/specification.rst) | function, arithmetic, stream timing, errors, settings, resets, clocking, floorplan, sizes and margins, verification |
| [doc/interface.rst](doc/interface.rst) | ports, registers, bus and stream protocol, requests that meet |
| [doc/integration.rst](doc/integration.rst) | outline and pins, clocks, resets, budgets, power, reserved tracks, scan, spare cells, hand-off views, rebuilding |
| [doc/design_review.rst](doc/design_review.rst) | review findings, both reviews, and the test or run that covers each |
| [doc/release_notes.rst](doc/release_notes.rst) | releases 1.3, 1.2, 1.1 and 1.0: commit and run of each, the hand-off views with their checks and checksums, figures, masks changed by 1.3, weaknesses |
| [eco/status_error/README.rst](eco/status_error/README.rst) | version 1.3: the STATUS.ERROR change, its patches, spare table and layout steps |
| [runs/README.rst](runs/README.rst) | table of runs and a record of each run that decided something |
| [tools/README.rst](tools/README.rst) | the tools, their versions and which one runs each step |

## Building

You need these on the machine:

- the sky130A PDK under `$PDK_ROOT`, with sky130_fd_sc_hd and sky130_sram_macros;
- the OpenROAD flow's sky130hd platform under `$FLOW_HOME`
  (`platforms/sky130hd`: its technology LEF, merged cell LEF and
  `setRC.tcl`), from which `make kit` builds the run-time kit;
- the four tools named in [tools/](tools/README.rst) and the `signoff`
  command, which is the project's sign-off;
- OpenROAD (for the placement picture), Verilator, KLayout with its Python
  module for `python3` and for `$PYTHON_EXE`;
- make, bash, python3 with pip, tclsh and coreutils;
- the Python packages pytest, numpy and klayout.

`bash scripts/install_prerequisites.sh` installs the system and Python
packages that are missing and then checks the rest, naming anything that it
cannot install. `make prerequisites` only checks. The continuous integration
runs the same script, and every make target stops at once, naming the
command, package or kit that it lacks. Everything is driven by make from the
repository root, and `build/` holds all results.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: installs what it needs and runs `make ci` |
| `make ci` | model self-tests, the testbench with coverage and mutants, the STATUS.ERROR bench on the patched copy, synthesis, floorplan to placement, the early sign-off on the placed design, equivalence of the placed netlist with the RTL, the floorplan check and the scan shift simulation |
| `make signoff` | the whole flow from a clean checkout to GDS and the hand-off views, the whole `signoff run`, and every check of the project's own; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make views` | GDS, abstract LEF, Liberty at both corners, scan-inserted netlist with its chain listing, spare listing, SPEF and SDC of each mode under `build/views/`, each checked |
| `make update-views` | copies the abstract and both timing models into `views/` for a commit; the sign-off holds them equal to those `make views` builds |
| `make clock-report`, `make rules-report` | clock insertion and skew, and the three manufacturability rules, on the last routed database |
| `make band-routing` | the global router's use of met2, met3 and met4 in the band centre, per gcell edge, on the last routed database |
| `make status-error` | the STATUS.ERROR change on version 1.2's routed database: patched copy, its synthesis, the spare mapping checked against `eco/status_error/spare_map.csv`, the edit, routing with via3 to met5 held, and the checks and timing, under `build/eco/status_error/` |
| `make check-status-error` | the spare listing and the manufacturability rules on the change's layout |
| `make prerequisites` | checks that every prerequisite above is on the machine |
| `make pictures` | placement by unit, the clock tree as built and the spare groups, under `build/pictures/` |

A stage is redone only when the content of its inputs changes.

Both versions build from the same checkout. `make views` builds version 1.2
(its eco.def is still SHA-256 7148f652..., as in run 20), and `make
status-error` then builds the change on that database, leaving version 1.2's
files as they are. `make signoff` signs off version 1.2 with
`signoff/nr_demosaic.toml` and then the change with
`signoff/nr_demosaic_status_error.toml`. `make ci` also runs the patched
bench (`make status-error-bench`).
