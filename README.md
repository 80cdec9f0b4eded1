# nr_demosaic

nr_demosaic is the raw noise-reduction and demosaic stage of an automotive
camera ISP. It takes a 10-bit Bayer stream at one pixel per cycle, removes
noise on the CFA mosaic with a patch-weighted filter (eight same-colour
candidates, 3x3 patch distances, programmable noise and exponential tables),
interpolates green along a voted direction and red and blue on colour
differences, and sends 30-bit RGB at the same rate. Software sets it up over a
32-bit AHB-Lite slave on its own clock. It is one flat sky130_fd_sc_hd block at
78 MHz with ten 512x32 SRAM macros as line buffers.

![Routed layout](runs/layout.png)

**Status: release 1.0, not signed off.** Release 1.0 was built and checked at
commit 86748cc by run 12: a clone whose build folder started empty built the
layout from synthesis at commit 5070e41, the ECO stage ran again there after
each of four fixes to it (no input of the earlier stages changed), and
`make update-views` and `make signoff SIGNOFF_ARGS=--record` then ran at
86748cc. It ended in SIGNOFF FAIL: 26 checks passed, DRC failed on one met3 hole marker (m3.7), slack on a 2 ps hold miss at one pixel input, and electrical on 20 clock-buffer input pins at up to 0.756 ns against 0.75 ns, and the clocks check stays open on the hclk port skew and the clock-pin slew at the typical corner. The project's own clock report misses skew by 0.021 ns. Version 1.0 is therefore not signed off. What is closed and what
is open is listed below; `signoff/pending` holds every open item with its
figure, and the [release notes](doc/release_notes.rst) list the hand-off views.

**The flow at HEAD is ahead of the release and does not close yet.** Run 14
([record](runs/018_closure_run14.rst)) holds the taps of the clock tree at
clkinv_16 (commit 7f9f73b) and rebuilds the ECO stage on the router's own
repair of routed layouts (commit 9ab54cf). `make eco` at 9ab54cf failed its
last check, as it must, on two data nets and one SRAM address pin (5 slew and
2 load pins in its own extraction), so `make signoff` at HEAD stops at the
ECO stage. The whole `signoff run` ran on the layout that the stage saved
before that check ([picture](runs/layout_run14.png)): SIGNOFF FAIL, 25
checks passed. Electrical and clocks are open. Slack and DRC failed only on
their run-12 rows in `signoff/pending`, under which nothing failed any more
(both rows are now removed). The `rebuilt` check could not run, since the
hand-off views were not built. The `record` check failed against run 12's
recorded figures (wire length 2.894e6 um against 2.802e6 um, 24,647 excepted
endpoints against 24,639), since no `--record` was given to a run that could
not pass. Against run 12 it closes the hold miss (setup +0.263 ns, hold
+0.039 ns), the hclk port skew, the 20 clock-buffer slew misses and the m3.7
hole (0 DRC markers); left are one data net at 3.02 ns and 44.9 fF
(electrical) and 21 clock pins at up to 157.9 ps at the typical corner
(clocks). The project's own
clock report on that layout misses both targets: insertion 3.537 ns and skew
0.960 ns. Every figure in the table below is still run 12's.

## Targets and measured results

Figures come from run 12 at commit 86748cc: the whole `signoff run` on the
ECO stage's layout and the project's own checks, except where another run is
named. Records are in [runs/](runs/README.rst).

| Target | Required | Measured | Source | Status |
|---|---|---|---|---|
| Sustained rate inside a line | 78.0 Mpix/s | 78.003 Mpix/s, latency 25 cycles | bench `+test=workload` | met |
| Setup, ss_100C_1v60, 5% OCV, 0.4 ns uncertainty | >= 0 | +0.367 ns | sign-off slack | met |
| Hold at every corner, 50 ps uncertainty | >= 0 | -0.002 ns at ff_n40C_1v95, `pix_in_data[1]` to `u_stream.in_data[1]` (2 endpoints) | sign-off slack | **failed** |
| Clock insertion delay, slow corner | <= 3.5 ns | 3.473 ns (run 10: 5.755 ns) | `make clock-report` | met |
| Clock skew, slow corner, macros included | <= 0.6 ns | 0.621 ns | `make clock-report` | **open** |
| Clock-pin slew, typical corner (sign-off) | <= 150 ps | 194.8 ps worst, 313 of 6,335 pins over | sign-off clocks | **open** |
| Port-register skew (sign-off) | <= 0.6 ns (func) | clk met; hclk 1.823 ns at ss_100C_1v60 | sign-off clocks | **open** |
| Slew, capacitance, fanout (sign-off) | Liberty and SDC | 20 pins over, worst 0.756 ns at hclk tree buffer inputs | sign-off electrical | **failed** |
| Antenna (sign-off) | clean | clean | sign-off antenna | met |
| Static IR drop, 3 mW per SRAM | <= 3% | 0.060%, power 96.2 mW | sign-off ir, power | met |
| Rule 1, clock trunks on met3 and met4 | 0 | 0 | `make rules-report` | met |
| Rule 2, pin-dense cells padded | 0 | 0 | `make rules-report` | met |
| Rule 3, every fifth met4 track free | 0 | 0 | `make rules-report` | met |
| Routing and LVS | clean | 0 router violations, 0 opens, 0 shorts, LVS clean | sign-off routing, lvs | met |
| DRC (kit deck) | clean | 1 marker, m3.7 (met3 hole area) at (1422.34, 886.86) um | sign-off drc | **failed** |
| Standard cells | about 26,000 | 26,226 logic cells at CANDIDATES = 8, 6,335 flops | sign-off size | met |
| Utilization over the placeable area | 46% | 45.1% | `make check-floorplan` | met within 2 points |
| Outline | die 2,507.46 x 1,653.76 um, fixed | 4,146,740 um2 (goal 4,140,000 to 4,150,000) | sign-off goals | met |
| Scan | eight chains, longest within 10% of the mean | 7 x 803 and 1 x 714 flops, longest 1.4% above the mean of 791.9; all 8 shift | `make check-floorplan`, `make scan-sim` | met |
| Coverage | 90% lines and branches | 99.9% and 99.4% | sign-off coverage | met |
| Mutants | 85% of all, 70% of control | 30 of 30, 19 of 20 | sign-off mutants | met |
| Equivalence | proved | sign-off equiv and rtl pass on the routed netlist; own job proves the placed netlist in CI | sign-off, `make equiv` | met |
| Hand-off views | built and checked | LEF, Liberty at two corners, GDS, scan netlist and chains, SPEF, SDC; `rebuilt` 3 of 3 | `make views`, sign-off rebuilt | met |

## What is closed and what is open

Closed: the specification, interface, review, integration and release
documents; the bit-exact reference model with its cases; the RTL at full size;
the self-checking testbench with every review finding covered; constraints by
mode, with the scan-enable change timed in the shift mode; the flow from
synthesis to GDS with a scripted clock tree, an ECO stage that ends clean or
fails, and every hand-off view written and checked; the three
manufacturability rules; the fixed outline and the scan balance.

Open, each in `signoff/pending` with its figure from run 14, the last whole
sign-off (run on the ECO stage's saved layout at commit 9ab54cf):

- Electrical: one data net, `_42704_/Y` (a nor4bb_1) at 3.02 ns and
  44.9 fF at ss_100C_1v60. The ECO stage buffers a data net whose driver has
  no room to grow, but this buffer found free sites only far from the
  driver, in the full north-east of the band.
- Clock-pin slew at the typical corner: 21 of 6,335 pins over 150 ps (worst
  157.9 ps), registers in the band about 380 um from their leaf
  `clock_leaf_341`, which the ECO stage's hand-over of registers between
  leaves (within 150 um) leaves on it.
- The project's clock targets: insertion 3.537 ns against 3.5 ns and skew
  0.960 ns against 0.6 ns (`make clock-report` on the same database). The
  taps now stay at clkinv_16 for the sign-off's slew limit, which took away
  the step that had evened out the tap branches, and the ECO stage makes no
  hold-backs of early registers any more, since legalizing their buffers in
  the full rows moved up to 1,981 cells.
- The ECO stage fails its last check on the electrical net above, a second
  net that the sign-off's extraction puts under the limit, and
  `u_dm_lines.u_line4.u_sram/addr0[5]` at 0.88 ns in its own extraction, so
  `make signoff` stops there; its databases and GDS are saved before the
  check, and the whole `signoff run` above was run on them by hand. For the
  same reason the hand-off views were not rebuilt, and the sign-off's
  `rebuilt` check could not run (no `build/views`).
- The sign-off's size check reads `cells = 52000` as the planned count
  ("52000 planned", up to 78,000 allowed), while the limits file calls it a
  ceiling at twice the plan of 26,000; the check passes either way.

Closed by run 14 against run 12 and removed from `signoff/pending`: hold
(slack), the hclk port-register skew, the 20 clock-buffer inputs at
0.756 ns, and the m3.7 hole (0 DRC markers). `signoff/pending` also lists
the `rebuilt` check, which could not run without views, the two `record`
items that moved from run 12's recorded figures, and, as a row of the
project's own, the ECO stage's failed last check.

The sign-off's record of the main figures, `runs/signoff.csv`, was written by
run 12 (`--record`), so later runs are compared with it.

The project's own equivalence job proves the last netlist of placement against
the RTL in CI. The routed netlist is judged by the sign-off's own equivalence
and RTL checks, so `make signoff` runs no copy of them.

Size and outline: the plan takes the measured size of about 26,000 logic cells
at `CANDIDATES = 8` (the first estimate was 38,000; nothing was padded or cut).
The outline is fixed at its frozen figures, die 2,507.46 x 1,653.76 um, which
at the floorplan's margins is a core of 2,498.26 x 1,642.88 um. The RTL has
been frozen since commit 3ddbbcc apart from the one-gate test-mode fix of
commit d38955d.

![Placement by unit](runs/placement.png)

![Clock tree as built](runs/clock_tree.png)

## Documents

| Document | Content |
|---|---|
| [doc/specification.rst](doc/specification.rst) | function, arithmetic, stream timing, errors, settings, resets, clocking, floorplan, sizes and margins, verification |
| [doc/interface.rst](doc/interface.rst) | ports, registers, bus and stream protocol, requests that meet |
| [doc/integration.rst](doc/integration.rst) | outline and pins, clocks, resets, budgets, power, reserved tracks, scan, hand-off views, rebuilding |
| [doc/design_review.rst](doc/design_review.rst) | review findings, both reviews, and the test or run that covers each |
| [doc/release_notes.rst](doc/release_notes.rst) | release 1.0: its commit and run, the hand-off views and their checks, open items |
| [runs/README.rst](runs/README.rst) | table of runs and a record of each run that decided something |
| [tools/README.rst](tools/README.rst) | the tools, their versions and which one runs each step |

## Building

The flow needs the sky130A PDK (`$PDK_ROOT`), the open tools of the machine
(OpenROAD, Yosys, Verilator, KLayout, Magic, Netgen), the four tools named in
[tools/](tools/README.rst), and the `signoff` command, which is the project's
sign-off. Everything is driven by make from the repository root, and `build/`
holds all results.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: installs what it needs and runs `make ci` |
| `make ci` | model self-tests, the testbench with coverage and mutants, synthesis, floorplan to placement, the early sign-off on the placed design, equivalence of the placed netlist with the RTL, the floorplan check and the scan shift simulation |
| `make signoff` | the whole flow from a clean checkout to GDS and the hand-off views, the whole `signoff run`, and every check of the project's own; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make views` | GDS, abstract LEF, Liberty at both corners, scan-inserted netlist with its chain listing, SPEF and SDC of each mode under `build/views/`, each checked |
| `make update-views` | copies the abstract and both timing models into `views/` for a commit; the sign-off holds them equal to those `make views` builds |
| `make clock-report`, `make rules-report` | clock insertion and skew, and the three manufacturability rules, on the last routed database |
| `make pictures` | placement by unit and the clock tree as built, under `build/pictures/` |

A stage is redone only when the content of its inputs changes.
