# nr_demosaic

nr_demosaic is the raw noise-reduction and demosaic stage of an automotive
camera ISP. It takes a 10-bit Bayer stream at one pixel per cycle, removes
noise on the CFA mosaic with a patch-weighted filter (eight same-colour
candidates, 3x3 patch distances, programmable noise and exponential tables),
interpolates green along a voted direction and red and blue on colour
differences, and sends 30-bit RGB at the same rate. Software sets it up over a
32-bit AHB-Lite slave on its own clock. It is one flat sky130_fd_sc_hd block at
78 MHz with ten 512x32 SRAM macros as line buffers.

![Routed layout of version 1.5, run 31](runs/layout_run31.png)

**Status: version 1.5, commit d18fb37, signed off by run 32.** Version 1.5
is a new layout. A core reset that falls as a settings copy is due can no
longer leave the active settings mixed: the copy's clock gates and its
acknowledge read a start-of-frame flop of their own that takes the reset at
a `clk` edge, and each error toggle reads one registered error of its
pixel. `make reset-reach`, a check of the netlist
that runs in CI and in `make signoff`, fails on any register, clock gate or
macro outside the core reset that the reset's assertion reaches through
logic and that its list does not hold. It fails on version 1.4's netlist
(the acknowledge, the copy's 42 clock gates, and the toggles with up to
nine sources each) and passes on this one. The ECO stage now also judges
slew on OpenROAD's extraction, which the sign-off reads. `make signoff
SIGNOFF_ARGS=--release` ran in a clean clone of d18fb37, with the locked
limits beside it, an empty build folder and an empty HOME, and ended in
**SIGNOFF PASS**, with every check of the project's own passing (`make
signoff: every check passed`). It rebuilt the layout of run 31, the record
run, to the same eco.def. The commits after d18fb37 change documents only.
The record is
[runs/025_version_1_5.rst](runs/025_version_1_5.rst), and the
[release notes](doc/release_notes.rst) list the views with their checks and
checksums. `signoff/pending` is empty. Versions 1.4 (commit 5e4d0db, run
29), 1.3 (commit 4ec2aa6, run 25) and 1.2 (commit 0766a40, run 20) build
from their own commits. Version 1.3's metal-only change is kept as a record
in [eco/status_error/](eco/status_error/README.rst); its scripts and patches
run only at commit 4ec2aa6.

## Targets and measured results

The figures come from run 31 on the layout of commit 204ac9f's flow with
commit c13caeb's RTL (`make signoff SIGNOFF_ARGS=--record`, which ran the
sign-off and the project's own checks on the same build, eco.def SHA-256
999dc0b4...), and run 32 rebuilt the same layout from an empty build folder
and signed it off with the same figures. Records of every run are in
[runs/](runs/README.rst).

| Target | Required | Measured | Source | Status |
|---|---|---|---|---|
| Sustained rate inside a line | 78.0 Mpix/s | 78.003 Mpix/s, latency 25 cycles | bench `+test=workload` | met |
| Setup, ss_100C_1v60, 5% OCV, 0.4 ns uncertainty | >= 0 | +0.291 ns | sign-off slack | met |
| Hold at every corner, 50 ps uncertainty | >= 0 | +0.075 ns at ff_n40C_1v95 | sign-off slack | met |
| Clock insertion delay, slow corner | <= 3.5 ns | 3.123 ns | `make clock-report` | met |
| Clock skew, slow corner, macros included | <= 0.6 ns | 0.452 ns | `make clock-report` | met |
| Clock-pin slew, typical corner (sign-off) | <= 150 ps | 136.3 ps worst, 0 of 6,341 pins over | sign-off clocks | met |
| Port-register skew (sign-off) | <= 0.5 ns clk, 0.6 ns hclk (func) | clk 0.160 ns, hclk 0.187 ns at ss_100C_1v60 | sign-off clocks | met |
| Slew, capacitance, fanout (sign-off) | Liberty and SDC | 0 pins over; worst slew 0.640 ns at an SRAM address pin | sign-off electrical | met |
| Antenna (sign-off) | clean | clean | sign-off antenna | met |
| Static IR drop, 3 mW per SRAM, fed at the 18 strap ends of each rail | <= 3% | 1.04% (18.7 mV) on vccd1, 1.01% on vssd1; power 95.0 mW | sign-off ir, power | met |
| Reset spacing where rst_n meets the fabric-reset flag, and where it clears the error toggles ahead of their synchronizers | within the integration notes' 4 ns and 5 ns | 1.859, 3.126 and 3.500 ns needed at ss_100C_1v60, 0.677, 1.103 and 1.025 ns at ff_n40C_1v95 | `make reset-spacing` | met |
| Core reset reach: captures outside the core reset that the assertion of rst_n reaches through logic, not listed with their outcome | 0 | 0; 1,006 listed pins, the copy's start-of-frame flop, the toggles and hold counts and the hclk synchronizers with one source each | `make reset-reach` | met |
| Rule 1, clock trunks on met3 and met4 | 0 | 0 (491 trunk nets, the tap nets into the clock gates included) | `make rules-report` | met |
| Rule 2, pin-dense cells padded | 0 | 0 (12,908 padded cells) | `make rules-report` | met |
| Rule 3, every fifth met4 track free | 0 | 0 | `make rules-report` | met |
| Routing and LVS | clean | 0 router violations, LVS clean | sign-off routing, lvs | met |
| DRC (kit deck) | clean | 0 markers | sign-off drc | met |
| Standard cells | about 26,000 | 26,748 logic cells at CANDIDATES = 8, 6,341 flops (spares not counted) | sign-off size | met |
| Spare cells | about 1 to 2% of the logic, every logic cell within about 150 um | 44 groups, 484 logic cells (1.85%) and 44 tie cells, all unused; farthest logic cell 135.7 um from a spare; every input tied, every output open | `make check-views` (spare listing) | met |
| Utilization over the placeable area | 46% | 45.4% without the spares, 46.4% with them | `make check-floorplan` | met within 2 points |
| Outline | die 2,507.46 x 1,653.76 um, fixed | 4,146,737 um2 (goal 4,140,000 to 4,150,000) | sign-off goals | met |
| Scan | eight chains, longest within 10% of the mean | 1 x 803, 6 x 804 and 1 x 714 flops, longest 1.4% above the mean of 792.6; all 8 shift; 88 spare flops on no chain | `make check-floorplan`, `make scan-sim` | met |
| Coverage | 90% lines and branches | 99.886% and 99.399% | sign-off coverage | met |
| Mutants | 85% of all, 70% of control | 30 of 30, 19 of 20 | sign-off mutants | met |
| Equivalence | proved | sign-off equiv and rtl pass on the routed netlist, spares included; own job proves the placed netlist in CI | sign-off, `make equiv` | met |
| Hand-off views | built and checked | LEF, Liberty at two corners, GDS, scan netlist and chains, spare listing, SPEF, SDC; `rebuilt` 3 of 3 | `make views`, sign-off rebuilt | met |

Sign-off report lines of run 32 (excerpt of its log):

```
PASS  lock         2 of 2 items passed, 0 s
PASS  rebuilt      3 of 3 items passed, 0 s
PASS  bench        16 of 16 items passed, 29 s
PASS  electrical   19 of 19 items passed, 94 s
PASS  slack        48 of 48 items passed, 96 s
PASS  ir           2 of 2 items passed, 282 s
PASS  lvs          10 of 10 items passed, 549 s
PASS  drc          3 of 3 items passed, 814 s
PASS  faults       12 of 12 items passed, 165 s
PASS  record       18 of 18 items passed, 0 s
SIGNOFF PASS nr_demosaic: 32 passed; not applicable: frozen, levels
check_reset_reach: PASS, every capture outside the core reset that its assertion reaches is listed (1006 pins)
RULE 1 clock trunks on met3 and met4: 0 violations
CROSSING PASS: 186 STATUS reads checked
make signoff: every check passed
```

## What is closed and what is open

Closed: the specification, interface, review, integration and release
documents; the bit-exact reference model with its cases; the RTL at full
size; the self-checking testbench with every review finding covered or its
gap listed below; constraints by mode, with the scan-enable change timed in
the shift mode; the flow from synthesis to GDS with a scripted clock tree,
an ECO stage that ends clean or fails, and every hand-off view written and
checked; the three manufacturability rules, with rule 1 traced through the
clock gates; the fixed outline and the scan balance; spare cells for
metal-only fixes with their listing and its check; the reset spacing
measured on every layout; the reach of the core reset's assertion checked
on the netlist; a planted fault for each check of the project's own; and
the whole sign-off with its release bars (run 32). How the layout
got there is told in the [run records](runs/README.rst).

Open: nothing fails. `signoff/pending` is empty and no check of the
project's own misses. What remains open are the weaknesses below, none of
them a failing check:

- The reset reach check is structural and covers the assertion of `rst_n`
  in functional mode. No timing simulation of the routed netlist was run,
  and test mode, where `rst_n` reaches the settings and the toggles
  directly, is not traced. Its entries for the line buffers, window
  registers and pipeline data rest on the design and on the bench's resets
  in mid-frame, after which every frame is checked against the model.
- A toggle and its hold count can take the withdrawal of an event at
  different instants as `rst_n` falls. With no event during the reset's 10
  cycles the count runs out, so nothing follows from it.
- In test mode, an `rst_n` pulse much shorter than the port's 10-cycle
  minimum that the fabric side sees at one `hclk` edge only, some 12 to
  21 ns after an `hresetn` release, set SHORT_FRAME and LONG_FRAME in a
  scratch simulation. No rule of the interface allows that pulse, and
  pulses of 20 ns and more raised nothing.
- A hand mutant that drops the fabric side's test-mode hold of its
  reference, keeping the mask, passes every bench. While the mask is up the
  toggles are 0 in test mode, so the hold cannot be told apart at the
  ports. The mask itself survived the system testbench and is now checked
  by `make crossing-bench`, which crosses the toggles one `hclk` edge apart
  from core in reset.
- The flow's antenna check is the router's, and it credits a diode that
  the sign-off's check does not credit: a diode that reaches a met4 leg
  only through another met4 leg. The layer range on the SRAM tie nets
  removes that pattern where it was seen. The ECO stage's last check could
  still pass such a net elsewhere; only the sign-off would find it.
- An ECO cell that finds no free site within 10 um of its driver keeps its
  old size. A buffer of the size that did not fit stands in beside the
  driver, and that buffer is legalized wherever a site is free.
- The router's own extraction read up to 13% less slew than OpenROAD's on
  the longest data nets of run 30 (the tool notes, section Extraction).
  Only the ECO stage's last sizing round and last check use OpenROAD's;
  placement, the clock tree and the routed repair judge slew on the
  router's, and every stage but that check takes the platform's via
  resistances, which give via3 and via4 a tenth or less of the kit's.
- Control mutant 99 (`flush_step == 2'd2` stuck at 0 in row 4 of the
  demosaic window) survives. It cannot be reached, as
  [runs/006_mutants.rst](runs/006_mutants.rst) explains.
- Routing margin in the middle of the band. On the release layout the
  global router's routes use 69.8% of the met2 tracks, 93.6% of met3 and 74.5% of
  met4 between x = 1,100 and 1,500 um, and 313 met3 and 230 met4 gcell edges
  there are over their tracks (`make band-routing`, run 31; run 26 had 103
  and 66). Detailed
  routing clears them, but a later change that adds wires there has little
  room on met3, and the 40% placement bound on that stretch must stay. A
  metal-only change near the band centre meets the same limit, as version
  1.3's did (run 23).
- The floorplan check holds the chain balance on the placed layout; the
  routed netlist's chains are traced and shifted, with their lengths
  printed, but no balance bound is held there.
- The sign-off's size check reads `cells = 52000` as the planned count
  ("52000 planned", up to 78,000 allowed). The limits file calls it a
  ceiling at twice the plan of 26,000. The check passes either way.
- The pin placer orders each pin group within its fixed region by the
  netlist, so a new layout can move pins: version 1.5's `pix_in_*` group
  lies 74.8 um south of version 1.4's, and its `rgb_out_*` group 8.2 um
  north.

The project's own equivalence job proves the last netlist of placement against
the RTL in CI. The routed netlist is judged by the sign-off's own equivalence
and RTL checks, so `make signoff` runs no copy of them.

Size and outline: the plan takes the measured size of about 26,000 logic cells
at `CANDIDATES = 8` (the first estimate was 38,000; nothing was padded or cut).
The outline is fixed at its frozen figures, die 2,507.46 x 1,653.76 um, which
at the floorplan's margins is a core of 2,498.26 x 1,642.88 um.

![Spare cell groups with their 150 um reach, run 31](runs/spares_run31.png)

![Placement by unit, run 31](runs/placement_run31.png)

![Clock tree as built, run 31](runs/clock_tree_run31.png)

## Documents

| Document | Content |
|---|---|
| [doc/specification.rst](doc/specification.rst) | function, arithmetic, stream timing, errors, settings, resets, clocking, floorplan, sizes and margins, verification |
| [doc/interface.rst](doc/interface.rst) | ports, registers, bus and stream protocol, requests that meet |
| [doc/integration.rst](doc/integration.rst) | outline and pins, clocks, resets, budgets, power, reserved tracks, scan, spare cells, hand-off views, rebuilding |
| [doc/design_review.rst](doc/design_review.rst) | review findings, both reviews, and the test or run that covers each |
| [doc/release_notes.rst](doc/release_notes.rst) | releases 1.5, 1.4, 1.3, 1.2, 1.1 and 1.0: commit and run of each, the hand-off views with their checks and checksums, figures, what changed, weaknesses |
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
| `make ci` | model self-tests, the testbench with coverage and mutants, the fabric-side crossing bench, synthesis, floorplan to placement, the early sign-off on the placed design, equivalence of the placed netlist with the RTL, the floorplan check, the reset reach check on the placed netlist and the scan shift simulation |
| `make signoff` | the whole flow from a clean checkout to GDS and the hand-off views, the whole `signoff run`, and every check of the project's own; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make views` | GDS, abstract LEF, Liberty at both corners, scan-inserted netlist with its chain listing, spare listing, SPEF and SDC of each mode under `build/views/`, each checked |
| `make update-views` | copies the abstract and both timing models into `views/` for a commit; the sign-off holds them equal to those `make views` builds |
| `make clock-report`, `make rules-report` | clock insertion and skew (and the spread of the hclk sinks), and the three manufacturability rules, on the last routed database |
| `make reset-spacing` | the spacing that rst_n needs from hresetn and hclk where the two resets meet, and where the settings reset clears the error toggles ahead of their synchronizers, at both corners, against the integration notes' 4 and 5 ns |
| `make crossing-bench` | the AHB slave alone in the simulator, with error toggles that cross one `hclk` edge ahead of or behind core in reset in both modes, and a fabric reset with toggles at 1 (log in `build/crossing/`) |
| `make reset-reach` | the registers, clock gates and macros outside the core reset that a falling `rst_n` reaches through logic, traced on the placed netlist (or, with `RESET_REACH_NETLIST`, the hand-off netlist) against `scripts/reset_reach.toml` |
| `make band-routing` | the global router's use of met2, met3 and met4 in the band centre, per gcell edge, on the last routed database |
| `make prerequisites` | checks that every prerequisite above is on the machine |
| `make pictures` | placement by unit, the clock tree as built and the spare groups, under `build/pictures/` |

A stage is redone only when the content of its inputs changes.

One checkout builds one version. An earlier version builds from its own
commit (version 1.4 from 5e4d0db, version 1.3 from 4ec2aa6, version 1.2
from 0766a40), with the
targets that its own README gives.
