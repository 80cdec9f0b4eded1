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

**Status: not signed off.** The block is placed, routed and streamed to GDS,
and the whole sign-off runs on it, but it has not given SIGNOFF PASS. Run 10
(`make signoff SIGNOFF_ARGS=--record` on the layout of commit 08d4cf2) ended in
SIGNOFF FAIL on one antenna net, with the clock-pin slew and 15 slew pins
open, and 26 checks passed, DRC and LVS among them. What is closed and what is
open is listed below; `signoff/pending` holds every open item with its figure.

## Targets and measured results

Figures come from run 10: `make signoff SIGNOFF_ARGS=--record` on the layout
of commit 08d4cf2, that is the whole `signoff run` on the ECO stage's layout and the
project's own checks, except where another run is named. Records are in
[runs/](runs/README.rst).

| Target | Required | Measured | Source | Status |
|---|---|---|---|---|
| Sustained rate inside a line | 78.0 Mpix/s | 78.003 Mpix/s, latency 25 cycles | bench `+test=workload` | met |
| Setup, ss_100C_1v60, 5% OCV, 0.4 ns uncertainty | >= 0 | +0.240 ns (func); +8.58 ns in shift | sign-off slack | met |
| Hold at every corner, 50 ps uncertainty | >= 0 | +0.059 ns (ff_n40C_1v95) | sign-off slack | met |
| Clock insertion delay, slow corner | <= 3.5 ns | 5.755 ns | `make clock-report` | **open** |
| Clock skew, slow corner, macros included | <= 0.6 ns | 0.804 ns (useful skew of the ECO included) | `make clock-report` | **open** |
| Clock-pin slew, typical corner (sign-off) | <= 150 ps | 409 ps on 1,013 of 6,335 pins | sign-off clocks | **open** |
| Slew, capacitance, fanout (sign-off) | Liberty and SDC | 15 slew pins on ECO buffer nets (worst 2.845 ns) | sign-off electrical | **open** |
| Antenna (sign-off) | clean | 1 net (ratio 440.6 against 400) | sign-off antenna | **open** |
| Static IR drop, 3 mW per SRAM | <= 3% | 0.050%, power 97.5 mW | sign-off ir, power | met |
| Rule 1, clock trunks on met3 and met4 | 0 | 1 (a 2.86 um met2 wire) | `make rules-report` | **open** |
| Rule 2, pin-dense cells padded | 0 | 0 | `make rules-report` | met |
| Rule 3, every fifth met4 track free | 0 | 0 | `make rules-report` | met |
| Routing, DRC (kit deck), LVS | clean | 0 router markers, 0 DRC markers, LVS clean | sign-off | met |
| Standard cells | about 38,000 | 26,072 logic cells at CANDIDATES = 8 | sign-off size | 31% below the plan |
| Utilization over the placeable area | 46% | 45.0% (placement of run 10) | `make check-floorplan` | met within 2 points |
| Outline | rectangle about 1.5:1 | die 2,507.46 x 1,653.76 um (1.52:1) | sign-off placement | met |
| Scan | eight chains, balanced within 10% | 8 chains shift correctly, 714 to 803 flops (11.1%) | `make scan-sim` | balance **open** |
| Coverage | 90% lines and branches | 99.9% and 99.1% | sign-off coverage | met |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20 (30 of 30 at fdfa6de in CI, with the test-mode test) | sign-off mutants | met |
| Equivalence | proved | sign-off equiv and rtl pass; own job proves the placed netlist | sign-off, `make equiv` | **open** (own job, routed) |

## What is closed and what is open

Closed: the specification, interface, review and integration documents; the
bit-exact reference model with its cases and its model of the settings
control; the RTL at full size; the self-checking testbench with every review
finding covered, the five cases of the second review included; constraints by
mode; the flow from synthesis to GDS with ECO and hand-off views; the three
manufacturability rules; timing at every corner in both modes; routing,
antennas and LVS; power and IR drop; scan stitching and shift.

Open, each in `signoff/pending` with its figure:

- One antenna net (ratio 440.6 against 400 on met3 at a cloned clock gate)
  and 15 slew pins on nets of the ECO stage's own last buffers, where the
  router took a 3.6 mm detour. The ECO stage reports both but ends after its
  fourth round without repairing them again.
- Clock-pin slew at the typical corner (409 ps on 1,013 pins against 150 ps).
  A leaf repair after the tree and a slew bound on the tree builder both
  cured it and both cost setup (0.6 ns in run 10, 1.8 ns in run 8).
- Clock insertion delay 5.755 ns against 3.5 ns, and skew 0.804 ns against
  0.6 ns, which includes the clock delays that the ECO stage adds on purpose
  to close setup. The farthest sink is 3.35 mm from the southwest clock pin.
- Rule 1 has one violation: a clock trunk net kept 2.86 um of met2 after the
  ECO stage rerouted it.
- Scan chain balance 11.1% against the specification's 10%. The hclk domain
  holds 714 flops and the clk domain 5,621, so seven clk chains and one hclk
  chain cannot come within 10%.
- The project's own equivalence job gave no answer on the routed netlist of
  run 9 and was not run on run 10. It proves the placed netlist, and the
  sign-off's equiv and rtl checks pass on the routed netlist of run 10.
- The layout of run 10 was built from commit 08d4cf2. Commit d38955d then
  fixed the settings reset in test mode (one gate, found by a surviving
  mutant), and no layout has been built since, so the next `make signoff`
  rebuilds everything and its figures will differ.
- The design is 31% below the planned 38,000 cells with `CANDIDATES` at its
  maximum of 8. Nothing was padded or cut.

The sign-off's record of the main figures, `runs/signoff.csv`, was written by
run 10 (`--record`), so later runs are compared with it.

RTL freeze: the RTL changed after the first freeze for two reasons. The second
review of the plan called for the settings reset (commits 6590c60 and 68fa3ac),
and the timing report of its layout for a carry select in the weight unit
(commit 3ddbbcc). The RTL is frozen again at commit 3ddbbcc. Final count
26,072 logic cells and 6,335 flip-flops at `CANDIDATES = 8`. The outline that
the 46% utilization gives is a die of 2,507.46 x 1,653.76 um and a core of
2,498.26 x 1,618.40 um. After freeze an RTL change needs a reason from a
report, a review or a failing test.


## Documents

| Document | Content |
|---|---|
| [doc/specification.rst](doc/specification.rst) | function, arithmetic, stream timing, errors, settings, resets, clocking, floorplan, sizes and margins, verification |
| [doc/interface.rst](doc/interface.rst) | ports, registers, bus and stream protocol, requests that meet |
| [doc/integration.rst](doc/integration.rst) | clocks, resets, budgets, hand-off views, rebuilding |
| [doc/design_review.rst](doc/design_review.rst) | review findings, both reviews, and the test or run that covers each |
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
| `make views` | GDS, abstract LEF, Liberty at both corners, scan-inserted netlist, SPEF and SDC under `build/views/` |

A stage is redone only when the content of its inputs changes.
