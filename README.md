# aci: adjacent-channel interference canceller

`aci` cancels adjacent-channel leakage in one Wi-Fi 7 receive chain. It takes one 12-bit I/Q sample
per cycle from the ADC at 1.2 GS/s (600 MS/s in narrow mode), splits off the two adjacent 320 MHz
channels as references, subtracts their leakage image and third-order intermodulation from the
desired channel with a complex FIR per reference, and sends the desired channel, decimated by two,
to the baseband. A sign-error LMS engine trains the taps on captured samples of each adjacent
packet's training field, and a backoff unit asks the RF front end for attenuation before the ADC
clips. The block is flat, in ASAP7, with ten SRAM macros, built with OpenROAD-flow-scripts.

![layout](runs/layout.png)

The picture is drawn from the final database of the release run: placed cells in grey, the ten SRAMs
in blue, the keep-out for the RF synthesizer in the south-east corner in pink, the M8 and M9 supply
straps in orange and green, and the signal pins in black on the north and south edges.

The specification is in `doc/plan.rst` (structure, arithmetic, clocking, resets, floorplan) and
`doc/interface.rst` (ports, packets, registers, collisions). `doc/release.rst` records release 1.0. `doc/integration.rst` gives chip
integration the clocks, budgets, pins, power, scan protocol and views. `doc/design_review.rst`
keeps the review findings and the tests that cover them.

## Status

Release 1.0 is commit 768b8de. It is **not signed off**: `make signoff` from a clean checkout of that
commit with an empty build folder (runs/signoff.rst, doc/release.rst) gave SIGNOFF FAIL, with 25 checks
passed, hold in `shift` and rtl open under their pending rows, and two failures that the run itself
resolves: electrical failed only on a pending row for data slew with nothing left under it, and
rebuilt on the views committed from the previous database. After `make views-update` and the
pending rows rewritten, `signoff run --only rebuilt,electrical,slack` on the same database passed
rebuilt 12 of 12 and electrical 19 of 19, and left slack open. The own checks (checks/run_all.sh,
six of six), the LMS loop measurement and the clock switch in RTL pass. The SDCs and Liberty models
of that run are committed under `views/`. The commits after 768b8de add the run's records, views and
pending rows, and change nothing that the flow reads.

The clock-gating checks on the mux's branch gates (`u_clock_mux.u_gate_wide` and `u_gate_narrow`) are
endpoints of sign-off's `setup/MODE/CORNER` and `hold/MODE/CORNER` items and are met in all three
modes at SS, TT and FF (the sign-off reports `setup.rpt` and `hold.rpt` of each mode and corner).

Closed in the release run: setup in every mode at SS, TT and FF; hold in `wide` and `narrow`; output
hold; insertion delay (343.1 ps against 350); register skew in every mode, `shift` included (70.1 ps
against 80); data slew; the four-state reset on the netlist; crossings, DRC, LVS, routing, IR drop,
clocks and the clock switch on the netlist at both corners. The margins are thin: +1.8 ps of setup in
`wide` at SS and +1.7 ps of hold at FF.

Open, each in `signoff/pending` with its cause:

| item | figure | cause |
|---|---|---|
| hold in `shift` | -11.9 ps at SS, -12.9 ps at TT, -11.8 ps at FF, 2 to 133 endpoints | `cfg_data` into the config FIFO words and the core-to-baseband synchronizers: the baseband tree runs 32 ps behind the core mean after extraction, and the flow's SDC times no path between the two trees on `scan_clk` |
| rtl | 2 of 16,731 registers differ | synthesis merges two down-mix sine-product bits with equal registers |
| desired tone | -22.6 dB at +140 MHz | the channel filter's transition band overlaps the desired channel's outer 40 MHz |

The hold miss has a fix tried in a trial: a second clock on the mux output, generated from
`scan_clk`, lets the flow repair the paths between the trees. After global routing on placement
parasitics it gave +23.8 ps at SS and +6.6 ps at FF, against -9.9 and -10.6 ps for the release run at
that stage. Taken through detailed routing and timed on extracted wires before any ECO, it left only
`cfg_data` into the config FIFO words failing (-6.4 ps at SS, against -30.6 ps for the release run at
that point), at 9 ps of `wide` setup. It has not been through the ECO or sign-off, and it is left out
of the committed flow, which rebuilds the released results; runs/clock_tree.rst gives its lines.

Weaknesses seen and left: `scan_en` reaches the farthest scan enable through up to 37 buffer stages
(22 before the fanout bound), about 4.1 ns at SS on the placement estimate, and no sign-off mode
times that net (runs/clock_tree.rst); the core tree's register skew rose from 49.9 to 70.1 ps against
the previous layout, because the latest register leaf shares a level-5 net with an SRAM's feed
117 um away (runs/clock_tree.rst); capture mode is not timed.

## Targets and results

Figures from the release run (768b8de) unless the row names another. SRAM paths and power rest on the
fakeram typical-only Liberty model with 10% derates, so their slow and fast figures are estimates.

| target | specification | result | run |
|---|---|---|---|
| throughput, wide and narrow | 1 sample/cycle | 1.0 and 1.0 | sign-off bench, 768b8de |
| backoff latency | 7 cycles at most | 5 cycles | sign-off bench, 768b8de |
| LMS loop latency | 9 cycles at most | 8 cycles | tests/units/lms_loop, 768b8de |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | sign-off mutants, 768b8de |
| coverage | 90% of lines and branches | 99.4% and 98.1% | sign-off coverage, 768b8de |
| setup, SS | met | wide +1.8 ps, narrow +94.5 ps, shift +611.0 ps; TNS 0 | sign-off slack, 768b8de |
| setup, TT and FF | met | wide +190.3 and +256.1 ps, narrow +247.6 and +314.0 ps, shift +666.6 and +698.2 ps | sign-off slack, 768b8de |
| hold, wide and narrow | met | +21.6 ps (SS), +13.4 ps (TT), +1.7 ps (FF) | sign-off slack, 768b8de |
| hold, shift | met | -11.9 ps (SS), -12.9 ps (TT), -11.8 ps (FF); TNS -12.7, -262.1, -210.9 ps (open) | sign-off slack, 768b8de |
| insertion delay, SS | 350 ps at most in wide and narrow | 342.1 ps wide, 343.1 ps narrow, at a register (the SRAM clock pins 332.3 ps at most, an estimate); shift 458.1 ps reported | checks/clock_tree, 768b8de |
| skew | 80 ps at most | 70.1 ps in every mode, shift over both trees | checks/clock_tree, 768b8de |
| clock slew | 60 ps at TT | 52.7 ps | sign-off clocks, 768b8de |
| data slew | 320 ps | 261.4 ps worst (SS) | sign-off electrical, 768b8de |
| clock switch | 8 slow cycles, no clipped pulse | 6.22 (SS) and 6.33 (FF) `adc_n` cycles on the netlist, 6.42 in RTL, no short pulse | checks/switch_sdf, tests/switch, 768b8de |
| scan shift | every chain shifts | 8 chains, 16,265 flops, core chains 2,216 or 2,217, chain 7 751 on `bb_clk` | checks/scan, 768b8de |
| four-state reset | no unknown control output | RTL and netlist pass, 7,198 output samples | checks/xprop, 768b8de |
| routing, DRC, LVS | clean | 0 router violations, drc and lvs pass | sign-off, 768b8de |
| static IR drop | 3% per rail | 2.00% VDD, 1.98% VSS (estimate) | sign-off ir, 768b8de |
| power | not bounded | 113.1 mW, workload in wide at TT (SRAMs 72.8 mW, an estimate) | sign-off power, 768b8de |
| SLVT share | 32% at most | 9.9% of 118,856 placed cells | checks/layout, 768b8de |
| cells | 115,000 (specification's limit); about 50,000 in the requirements' estimate | 114,178 at synthesis, 118,856 placed (TAPS 4) | sign-off size, 768b8de |
| die area | 45,000 um2 at most | 259.20 x 173.34 um, 44,930 um2 | sign-off size, 768b8de |
| utilization | 54% at synthesis | 54.1% at synthesis, 58.4% routed | checks/layout, 768b8de |
| CI time | 20 minutes | 16.6 minutes | `.ci/run` on a clean clone of 35fcb90 with an empty HOME |

The requirements estimated about 50,000 cells; the measured count at the lowest accepted tap count
is 114,178 in the release run, broken down by unit in `doc/plan.rst` (from an earlier synthesis of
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
| `make views` | hand-off views into `build/views` from the ECO's `6_final.odb`, which it never rebuilds: GDS, LEF abstract, netlist, SPEF and Liberty at SS, TT and FF, a standalone SDC for each mode and the scan chains with their table, each then read back in OpenROAD, OpenSTA or KLayout; `make views-update` copies the SDCs and Liberty models to `views/` for sign-off's comparison |
| `make unit-place UNIT=name`, `make unit-timing UNIT=name` | one unit placed alone and timed, for quick timing work |

`.ci/run` took 16.6 minutes on a clean clone of 35fcb90 with an empty HOME and an environment
cleared to PATH and FLOW_HOME, passed, within the 20-minute aim; for its first minutes a sign-off run of up to 8 jobs and two
OpenSTA sessions of 2 threads ran beside it. The commits after 35fcb90 change only documents.

`build/` may be a link to a cache folder. Every result is rebuilt from the committed files.
