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
and the whole sign-off runs on it, but it has not given SIGNOFF PASS: run 9
ended in SIGNOFF FAIL, with four open items (clock-pin slew, scan-enable slew,
four DRC markers, no recorded run) and nineteen checks that failed only on
pending rows left from before routing, which have since been removed. What is
closed and what is open is listed below; `signoff/pending` holds every open item
with its figure.

## Targets and measured results

Figures come from run 9 (commit 3efbdaf, the flow of this commit): the whole
`signoff run` on the ECO stage's layout and the project's own checks, except
where another run is named. Records are in [runs/](runs/README.rst).

| Target | Required | Measured | Source | Status |
|---|---|---|---|---|
| Sustained rate inside a line | 78.0 Mpix/s | 78.003 Mpix/s, latency 25 cycles | bench `+test=workload` | met |
| Setup, ss_100C_1v60, 5% OCV, 0.4 ns uncertainty | >= 0 | +0.587 ns (func); +9.35 ns in shift | sign-off slack | met |
| Hold at every corner, 50 ps uncertainty | >= 0 | +0.072 ns (ff_n40C_1v95) | sign-off slack | met |
| Clock insertion delay, slow corner | <= 3.5 ns | 5.959 ns | `make clock-report` | **open** |
| Clock skew, slow corner, macros included | <= 0.6 ns | 0.587 ns | `make clock-report` | met |
| Clock-pin slew, typical corner (sign-off) | <= 150 ps | 206 ps on 268 of 6,333 pins | sign-off clocks | **open** |
| Slew, capacitance, fanout (sign-off) | Liberty and SDC | 376 scan-enable pins over 0.75 ns slew | sign-off electrical | **open** |
| Static IR drop, 3 mW per SRAM | <= 3% | 0.036% (0.66 mV), power 94.5 mW | sign-off ir | met |
| Rule 1, clock trunks on met3 and met4 | 0 | 0 | `make rules-report` | met |
| Rule 2, pin-dense cells padded | 0 | 0 on 12,875 cells | `make rules-report` | met |
| Rule 3, every fifth met4 track free | 0 | 0 | `make rules-report` | met |
| Routing, antennas, LVS | clean | 0 router markers, 0 antenna nets, LVS clean | sign-off | met |
| DRC (kit deck) | clean | 4 npc.2 markers | sign-off drc | **open** |
| Standard cells | about 38,000 | 26,198 logic cells at CANDIDATES = 8 (ceiling 114,000) | sign-off size | 31% below the plan |
| Utilization over the placeable area | 46% | 45.0% | `make check-floorplan` | met within 2 points |
| Outline | rectangle about 1.5:1 | die 2,507.46 x 1,653.76 um (1.52:1) | sign-off placement | met |
| Scan | eight chains, balanced within 10% | 8 chains shift correctly, 714 to 803 flops (11.1%) | `make scan-sim` | balance **open** |
| Coverage | 90% lines and branches | 99.9% and 99.1% | sign-off coverage | met |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 | sign-off mutants | met |
| Equivalence | proved | sign-off equiv and rtl pass; own job proves the placed netlist, no answer on the routed one | sign-off, `make equiv` | **open** (own job) |


## What is closed and what is open

Closed: the specification, interface, review and integration documents; the
bit-exact reference model with its cases; the RTL at full size; the
self-checking testbench with every review finding covered; constraints by mode;
the flow from synthesis to GDS with ECO and hand-off views; the three
manufacturability rules; timing at every corner in both modes; routing,
antennas and LVS; power and IR drop; scan stitching and shift.

Open, each in `signoff/pending` with its figure:

- Clock insertion delay 5.959 ns against 3.5 ns. The farthest sink is 3.35 mm
  from the southwest clock pin and every routed trunk stage costs 0.6 to 0.7 ns
  at the slow corner. A hand-built inverter trunk routed to 5.76 ns with a
  setup miss (run 4). Three attempts have missed, so this target stays listed.
- Clock-pin slew at the typical corner (206 ps against 150 ps). A slew bound on
  the tree builder cured it but cost 1.8 ns of setup (run 8).
- Scan-enable slew at the scan flops' SCE pins (1.195 ns against 0.75 ns on
  376 pins).
- Four npc.2 markers of the kit's DRC deck, each where an and2_0 cell abuts a
  neighbour. Padding and2_0 at placement or in the ECO stage cost setup and was
  dropped (run 5).
- Scan chain balance 11.1% against the specification's 10%. The hclk domain
  holds 714 flops and the clk domain 5,606, so seven clk chains and one hclk
  chain cannot come within 10%.
- The project's own equivalence job gives no answer on the routed netlist
  (the tree builder's clock-gate copies have no partner); it proves the placed
  netlist, and the sign-off's own equiv and rtl checks pass on the final
  netlist.
- `runs/signoff.csv` has no recorded run, so the sign-off's record check
  fails.
- The design is 31% below the planned 38,000 cells with `CANDIDATES` at its
  maximum of 8. Nothing was padded or cut.

RTL freeze: the RTL is frozen at commit 2c1ba90 (no RTL file has changed since)
after the full pass of runs 8 and 9, which called for no RTL change. Final
count 26,198 logic cells and 6,333 flip-flops at `CANDIDATES = 8`. The outline
that the 46% utilization gives is a die of 2,507.46 x 1,653.76 um
(die_area_um2 4,146,737) and a core of 2,498.26 x 1,618.40 um (sign-off's
placement figures, run 9). After freeze an RTL change needs a reason from a
report, a review or a failing test.


## Documents

| Document | Content |
|---|---|
| [doc/specification.rst](doc/specification.rst) | function, arithmetic, stream timing, errors, settings, clocking, floorplan, sizes and margins, verification |
| [doc/interface.rst](doc/interface.rst) | ports, registers, bus and stream protocol, requests that meet |
| [doc/integration.rst](doc/integration.rst) | clocks, resets, budgets, hand-off views, rebuilding |
| [doc/design_review.rst](doc/design_review.rst) | review findings and the test or run that covers each |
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
| `make signoff` | the whole flow from a clean checkout to GDS and the hand-off views, the whole `signoff run`, and every check of the project's own |
| `make views` | GDS, abstract LEF, Liberty at both corners, scan-inserted netlist, SPEF and SDC under `build/views/` |

A stage is redone only when the content of its inputs changes.
