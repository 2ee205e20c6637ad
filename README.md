# aci: adjacent-channel interference canceller

`aci` cancels adjacent-channel leakage in one Wi-Fi 7 receive chain. It takes one 12-bit I/Q sample
per cycle from the ADC at 1.2 GS/s (600 MS/s in narrow mode), splits off the two adjacent 320 MHz
channels as references, subtracts their leakage image and third-order intermodulation from the
desired channel with a complex FIR per reference, and sends the desired channel, decimated by two,
to the baseband. A sign-error LMS engine trains the taps on captured samples of each adjacent
packet's training field, and a backoff unit asks the RF front end for attenuation before the ADC
clips. The block is flat, in ASAP7, with ten SRAM macros, built with OpenROAD-flow-scripts.

![layout](runs/layout.png)

The picture is drawn from the final database of the closing run (02972ad): placed cells in grey, the ten SRAMs
in blue, the keep-out for the RF synthesizer in the south-east corner in pink, the M8 and M9 supply
straps in orange and green, and the signal pins in black on the north and south edges.

The specification is in `doc/plan.rst` (structure, arithmetic, clocking, resets, floorplan) and
`doc/interface.rst` (ports, packets, registers, collisions). `doc/release.rst` records release 1.0. `doc/integration.rst` gives chip
integration the clocks, budgets, pins, power, scan protocol and views. `doc/design_review.rst`
keeps the review findings and the tests that cover them.

## Status

The block is **not signed off**. Release 1.0 is commit 768b8de (doc/release.rst). The latest whole
run is the closing run: `make signoff` from a clean checkout of commit 02972ad with an empty build
folder (runs/signoff.rst), which gave SIGNOFF FAIL with 25 checks passed, rtl open under its pending
row, and three failures:

- slack: setup in `wide` at SS -0.2 ps, and hold in `shift` -2.9 ps at TT and -7.1 ps at FF, each on
  one endpoint;
- clocks: clock slew at TT 103.8 ps against 60 on the ten far pins of one leaf net;
- rebuilt: the committed views were the release database's. The closing run's SDCs and Liberty
  models are now committed under `views/`, and `signoff run --only rebuilt,slack` on the same
  database passed rebuilt 12 of 12 (runs/signoff.rst).

Every miss now stands in `signoff/pending` with its figure and cause; `signoff run --only
slack,clocks` on the closing run's database then gave OPEN for both (runs/signoff.rst).

Closed in the closing run: setup in `narrow` and `shift` at every corner and in `wide` at TT and FF;
hold in `wide` and `narrow` at every corner and in `shift` at SS; output hold; insertion delay (342.8
ps against 350); register skew in every mode, `shift` over both trees included (70.4 ps against 80);
data slew; crossings, DRC, LVS, routing, IR drop, power, the four-state reset on the netlist and the
clock switch on the netlist at both corners. The own checks (checks/run_all.sh, six of six), the LMS
loop measurement and the clock switch in RTL pass. The commits after 02972ad add tools that the flow does not run (`make shift-gap`,
`make scan-en-timing`, `make report-path`), the run's records, views and pending rows, and
documents.

What the closing run changed and gained against the release run, each at its cause
(runs/clock_tree.rst): the flow's SDC now carries `scan_clk` on to the core registers once the tree
is built (`core_scan`), counts the tester's budgets from the core registers' mean as sign-off does,
and gives paths from the core tree into the baseband tree 17 ps more hold uncertainty for the
estimate's measured bias; the delay chain stops against that bias. Hold in `shift` went from 133
failing endpoints at TT (-12.9 ps) to one; every path between the two trees and from `cfg_data` into
the config FIFO words passes; the trees' extracted mean arrivals lie within 9 ps (32 ps before); and
`scan_en`, which no sign-off mode times, now meets the flow's budget by +227.9 ps at SS where the
release run missed it by 1.4 ns.

Open, with their causes:

| item | figure | cause | in `signoff/pending` |
|---|---|---|---|
| hold in `shift` | -2.9 ps at TT, -7.1 ps at FF, 1 endpoint | `scan_in[2]` into chain 2's first flop, on a leaf 47 ps after the tester's reference register; the placement estimate gave the wire 65.1 ps, routing 27.3 ps, so the flow saw +30.9 ps; the ECO's one cell is at its slowest flavor | yes, after four attempts |
| setup in `wide` at SS | -0.2 ps, 1 endpoint | twenty cells from the canceller's basis squaring rows into its product rows; the ECO took it from -19.5 ps and found no faster flavor left | yes, no attempt of its own |
| clock slew at TT | 103.8 ps against 60, 10 pins | the far end of `clknet_leaf_12_core_regs`, 30 registers over 29 um; the same leaf met in the release run; this time it was routed longer (16.5 fF of wire against 9.9 in the TT SPEF); not read further | yes, no attempt of its own |
| rtl | 2 of 16,731 registers differ | synthesis merges two down-mix sine-product bits with equal registers | yes, after three attempts |
| desired tone | -22.6 dB at +140 MHz | the channel filter's transition band overlaps the desired channel's outer 40 MHz | yes |

Weaknesses seen and left: the margins are thin (hold +0.7 ps at FF in `wide` and `narrow`, into an
SRAM address pin, an estimate); the core tree's register skew is 70.4 ps; on the release run's database, with the same tree, the
latest register leaf shared a level-5 net with an SRAM's feed 117 um away (runs/clock_tree.rst), and
the closing run's was not read again; capture mode is not
timed; the ECO's timing sessions read the delay chain's nets with a name that clashes with their
driving buffers in the routed database, which a SPEF reader takes for pins (147 STA-1652
warnings in each of the closing run's ECO timing sessions; the final database renames them;
runs/clock_tree.rst).

## Targets and results

Figures from the closing run (`make signoff` on 02972ad) unless the row names another. SRAM paths and
power rest on the fakeram typical-only Liberty model with 10% derates, so their slow and fast figures
are estimates.

| target | specification | result | run |
|---|---|---|---|
| throughput, wide and narrow | 1 sample/cycle | 1.0 and 1.0 | sign-off bench, 02972ad |
| backoff latency | 7 cycles at most | 5 cycles | sign-off bench, 02972ad |
| LMS loop latency | 9 cycles at most | 8 cycles | tests/units/lms_loop, 02972ad |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | sign-off mutants, 02972ad |
| coverage | 90% of lines and branches | 99.4% and 98.1% | sign-off coverage, 02972ad |
| setup, SS | met | wide -0.2 ps (1 endpoint, open), narrow +35.8 ps, shift +611.3 ps | sign-off slack, 02972ad |
| setup, TT and FF | met | wide +179.4 and +246.3 ps, narrow +205.8 and +299.4 ps, shift +666.8 and +698.3 ps | sign-off slack, 02972ad |
| hold, wide and narrow | met | +20.9 ps (SS), +12.1 ps (TT), +0.7 ps (FF) | sign-off slack, 02972ad |
| hold, shift | met | +0.7 ps (SS), -2.9 ps (TT), -7.1 ps (FF), 1 endpoint each (open) | sign-off slack, 02972ad |
| insertion delay, SS | 350 ps at most in wide and narrow | 341.8 ps wide, 342.8 ps narrow, at a register (the SRAM clock pins 329.2 ps at most, an estimate); shift 458.7 ps reported | checks/clock_tree, 02972ad |
| skew | 80 ps at most | 70.4 ps in every mode, shift over both trees | checks/clock_tree, 02972ad |
| clock slew | 60 ps at TT | 103.8 ps on 10 of 16,359 clock pins (open) | sign-off clocks, 02972ad |
| data slew | 320 ps | 262.3 ps worst (SS) | sign-off electrical, 02972ad |
| clock switch | 8 slow cycles, no clipped pulse | 6.22 (SS) and 6.33 (FF) `adc_n` cycles on the netlist, 6.42 in RTL, no short pulse | checks/switch_sdf, tests/switch, 02972ad |
| scan shift | every chain shifts | 8 chains, 16,265 flops, core chains 2,216 or 2,217, chain 7 751 on `bb_clk` | checks/scan, 02972ad |
| four-state reset | no unknown control output | RTL and netlist pass, 7,198 output samples | checks/xprop, 02972ad |
| routing, DRC, LVS | clean | 0 router violations, drc and lvs pass | sign-off, 02972ad |
| static IR drop | 3% per rail | 2.00% VDD, 1.98% VSS (estimate) | sign-off ir, 02972ad |
| power | not bounded | 113.2 mW, workload in wide at TT (SRAMs 72.8 mW, an estimate) | sign-off power, 02972ad |
| SLVT share | 32% at most | 10.3% of 119,309 placed cells | checks/layout, 02972ad |
| cells | 115,000 (specification's limit); about 50,000 in the requirements' estimate | 114,178 at synthesis, 119,309 placed (TAPS 4) | sign-off size, 02972ad |
| die area | 45,000 um2 at most | 259.20 x 173.34 um, 44,930 um2 | sign-off size, 02972ad |
| utilization | 54% at synthesis | 54.1% at synthesis, 58.5% routed | checks/layout, 02972ad |
| CI time | 20 minutes | 15.1 minutes | `.ci/run` on a clean clone of cd2e1ab with an empty HOME |

The requirements estimated about 50,000 cells; the measured count at the lowest accepted tap count
is 114,178 in the closing run, broken down by unit in `doc/plan.rst` (from an earlier synthesis of
114,683 cells).

## Building and testing

The tools are the machine's: OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys, Verilator,
Icarus Verilog, and the `signoff` command, which is the project's sign-off and a required tool.
rumur (Debian package `rumur`) runs the protocol models.

| command | what it does |
|---|---|
| `make ci` | the test command, run by `.ci/run` on 6 cores: vectors, unit tests and `signoff run --only lock,design,bench,coverage,mutants` beside synthesis and the floorplan, then the flow through global placement with scan stitched (`3_3_place_gp.odb`), the floorplan, scan, constraint and supply checks on that database legalized in memory, and `signoff run --early` on it |
| `make model` | the Murphi protocol models (outside CI) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | the flow stages, into `build/aci` |
| `make place-timing` | slack per mode at the slow corner after placement, ideal clocks |
| `make place-paths MODE=wide` | the worst setup paths of a mode after placement |
| `make picture` | the layout picture `runs/layout.png` from the ECO's final database |
| `make signoff` | the whole flow to GDS, the ECO stage, `make views`, `signoff run` on the ECO's database in every mode with `--record`, then the own checks: LMS loop latency, clock switch in RTL, checks/run_all.sh (scan shift, four-state reset, clock switch on the netlist with SDF at the slow and fast corners, skew and insertion, SLVT share, utilization and keep-out) |
| `make eco` | the ECO stage on the routed database, as the flow variant `eco`: parasitics extracted in a session of their own, then rounds of timing in every mode at the slow and fast corners and threshold-voltage swaps on the failing paths and slew drivers, which move no wire, then fill and the final stage (runs/eco.rst) |
| `make eco-timing MODE=m CORNER_NAME=c` | per-cell slack and failing paths of one mode at one corner, on any database with a clock tree |
| `make shift-gap GAP_ODB=db GAP_PARASITICS=p CORNER_NAME=c` | how far the baseband tree's mean arrival is ahead of the core tree's in `shift`, and the arrivals at both roots, under the placement estimate, the global-route estimate or a SPEF |
| `make scan-en-timing SPEF=f CORNER_NAME=c` | `scan_en`'s buffer stages and its slack against the flow's budget, on the ECO's final database |
| `PATH_TO=pin make report-path MODE=m CORNER_NAME=c PATH_SIDE=min` | the worst path into one pin with its clocks expanded |
| `make views` | hand-off views into `build/views` from the ECO's `6_final.odb`, which it never rebuilds: GDS, LEF abstract, netlist, SPEF and Liberty at SS, TT and FF, a standalone SDC for each mode and the scan chains with their table, each then read back in OpenROAD, OpenSTA or KLayout; `make views-update` copies the SDCs and Liberty models to `views/` for sign-off's comparison |
| `make unit-place UNIT=name`, `make unit-timing UNIT=name` | one unit placed alone and timed, for quick timing work |

`.ci/run` took 15.1 minutes on a clean clone of cd2e1ab with an empty HOME and an environment
cleared to PATH, FLOW_HOME and PYTHON_EXE, with nothing else running, and passed, within the
20-minute aim. On 76ed8ef it took 16.8 minutes beside the closing run's own checks. The commits
after cd2e1ab change only this README and the run records.

`build/` may be a link to a cache folder. Every result is rebuilt from the committed files.
