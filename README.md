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

**The flow at HEAD is ahead of the release and does not close yet.** Run 13
([record](runs/017_closure_run13.rst)) changed the tree, route and ECO
stages at the cause of each release miss (commits 988e15f to 8aa9e03). The
stages up to finishing build a clean layout (trial 13j at commit 182665b:
setup +0.019 ns, hold +0.089 ns, no router violation; a clean clone built
the same databases to the byte), but the ECO stage on that layout did not converge in its last
trial (13o): its rounds and cleanup passes kept changing cells beside the
corner of SRAM `u_dm_lines.u_line4`, where incremental routing fails, and
it was stopped in its second cleanup pass with 651 routing violations left.
`make signoff` at HEAD is therefore expected to stop at the ECO stage; the
stage saves its database before its last check, so what is left can be read. No whole sign-off ran on a layout of HEAD's flow; every
figure below is still run 12's. The sign-off's clocks, slack, electrical and
parasitics checks alone, on HEAD's finished layout before the ECO stage
(trial 13q at commit 8aa9e03, picture in
[runs/layout_run13q.png](runs/layout_run13q.png)), passed every port-skew item (hclk included) and every slack
item (setup +0.242 ns, hold +0.090 ns), found 20 of 6,335 clock pins over
150 ps at the typical corner (worst 164.7 ps), and 224 pins over the
0.75 ns slew limit, 148 of them on the tap nets.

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

Open, each in `signoff/pending` with its run-12 figure, and what run 13
did about it (not yet through a sign-off):

- Clock skew 0.621 ns against 0.6 ns (insertion 3.473 ns meets 3.5 ns). The
  eleven tap nets of the scripted tree arrive up to 0.4 ns apart, and the ECO
  stage's clkbuf_8 on the earliest registers holds them back by less than
  the clkbuf_2 of a trial that reached 0.569 ns but broke the clock-pin slew.
  Run 13: the finished layout of trial 13j spreads 2.711 to 3.442 ns before
  the ECO stage.
- Clock-pin slew at the typical corner: 313 pins over 150 ps (worst 195 ps)
  on 16 drivers: 12 leaves that the sizing rounds had stepped down to
  clkbuf_8 and could not step back, 3 ECO hold-back buffers, 2 clkbuf_16
  leaves. Run 13: a leaf steps down only within 0.18 ns at the slow corner,
  hold-backs above 12 registers use clkbuf_16, and the ECO sizes up clock
  drivers whose register pins pass 0.21 ns. Up to 10 clkbuf_16 leaves stay
  over that bound, since splitting them on the routed layout broke routing.
- hclk port-register skew 1.823 ns at the slow corner: the tree builder,
  given the hclk gate outputs as nets of their own, did not balance the
  gated branches against the ungated registers. Run 13: it builds the whole
  hclk tree with the clk nets skipped; its estimate is 2.80 to 2.91 ns.
- Electrical: 20 input pins of hclk tree buffers at up to 0.756 ns, where
  the ECO stage's own extraction put them under its 0.72 ns sizing margin.
  Run 13: the ECO bound is 0.70 ns.
- Hold: -0.002 ns at the fast corner on two pixel-input endpoints, where the
  ECO stage's own extraction gave +0.032 ns. Run 13: the ECO keeps input-port
  hold paths 0.06 ns clear with a delay cell at the register.
- DRC: one m3.7 marker (met3 hole under 0.2 um2) at (1422.34, 886.86) um.
  Run 13: the ECO lists every met1 to met4 hole under the kit's minimum
  from the streamed layout, patches it with the net round it, and fails if
  one is left; the listing found this hole in run 12's layout and none after
  the patch.
- The ECO stage at HEAD does not converge (trial 13o, above).
- The sign-off's size check reads `cells = 52000` as the planned count
  ("52000 planned", up to 78,000 allowed), while the limits file calls it a
  ceiling at twice the plan of 26,000; the check passes either way.

Rows for electrical, slack and DRC were added to `signoff/pending` after run
12 from its results; the release commit's pending file listed only clocks
and the clock tree. Every row still has a miss under it in run 12, the last
whole sign-off. Trial 13q's partial reading of HEAD's finished layout, before
the ECO stage, had nothing failing under the slack row and under the hclk
part of the clocks row; those go once a whole sign-off of HEAD's flow
confirms it. The ECO stage's failure to converge is no sign-off check, so it
stands in the open list above and not in `signoff/pending`.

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
