# aci: adjacent-channel interference canceller

`aci` cancels adjacent-channel leakage in one Wi-Fi 7 receive chain. It takes one 12-bit I/Q sample
per cycle from the ADC at 1.2 GS/s (600 MS/s in narrow mode), splits off the two adjacent 320 MHz
channels as references, subtracts their leakage image and third-order intermodulation from the
desired channel with a complex FIR per reference, and sends the desired channel, decimated by two,
to the baseband. A sign-error LMS engine trains the taps on captured samples of each adjacent
packet's training field, and a backoff unit asks the RF front end for attenuation before the ADC
clips. The block is flat, in ASAP7, with ten SRAM macros, built with OpenROAD-flow-scripts.

![layout](runs/layout.png)

The picture is drawn from the final database of the closing run (da1ce96): placed cells in grey, the ten SRAMs
in blue, the keep-out for the RF synthesizer in the south-east corner in pink, the M8 and M9 supply
straps in orange and green, and the signal pins in black on the north and south edges.

The specification is in `doc/plan.rst` (structure, arithmetic, clocking, resets, floorplan) and
`doc/interface.rst` (ports, packets, registers, collisions). `doc/release.rst` records release 1.0. `doc/integration.rst` gives chip
integration the clocks, budgets, pins, power, scan protocol and views. `doc/design_review.rst`
keeps the review findings and the tests that cover them.

## Status

The block is **not signed off**: sign-off gives SIGNOFF OPEN, with rtl open under its pending row;
every other item passes. The project's own desired-tone test still fails (-22.6 dB at +140 MHz,
`make desired-tone` run again on this commit) and stays listed.
Release 1.0 is commit 768b8de (doc/release.rst). The latest whole run of the main line's design is `make signoff` from a clean
checkout of commit 3f17405 with an empty build folder, 2 h 58 min (runs/signoff.rst): **SIGNOFF
OPEN: 28 passed; open: rtl**, with `rebuilt` passing on the committed views. It repeated the
closing run of da1ce96 (the same floorplan, placed and tree databases, the same ECO, every
sign-off item alike), so the figures below, which name da1ce96, stand for both. The own checks
(checks/run_all.sh, six of six), the LMS loop measurement (8 cycles) and the clock switch in RTL
and on the netlist pass on that run.

The rtl miss has a fix at its cause, but **no run of it has signed off**, so the main line keeps
3f17405's RTL. The two registers differ because two sum bits of the down-mix sine product pair are
constant (the Booth correction row), which synthesis removes. Commit a5ab68a on the branch
`rtl-matching` wires the fixed bits of every mixer product pair and keeps the estimator's two-entry
state in vectors (runs/rtl_matching.rst). Two full runs of that RTL passed rtl 7 of 7 through the
flow (runs/signoff.rst):

- a5ab68a itself missed setup in `wide` at SS by 11.7 ps after the ECO, with data slew at 332.8 ps
  against 320, clock slew at 69.7 ps at TT against 60, and its own clock-tree check failed on
  insertion (355.2 ps against 350). The setup miss comes from placement: the
  LMS basis's I product rows were placed about 130 um in x from the square rows that feed them (161
  um between their medians, against 57 um on 3f17405, runs/placement.rst).
- Global placement's timing-driven mode read a worst slack of -2 ns from the shift budgets before
  the tree. Leaving those out of its session, with twelve ECO rounds (70e8fbc, branch
  `gpl-timing`), closed setup (+0.06 ps) and every sign-off item but clock slew (66.4 ps at TT on
  9 register clock pins of one leaf behind a configuration staging gate) and `rebuilt`, which read
  views not yet made from its layout. Its own clock-tree check
  failed on insertion, 360.5 ps at SS in `narrow` against 350.

With c89374b (stopped in detailed routing, runs/signoff.rst), three attempts at the rtl miss
through the flow have not closed it, so it stays pending with its cause and best figures. The
pending row's wording changed after the clean run of 3f17405; the row is otherwise the same.
Besides that row and the records, the main line changed after 3f17405 only in `make clock-breakdown`
and flow/clock_breakdown.tcl, which `make signoff` does not run.

What the closing run changed, each at a cause read on the previous closing run (02972ad):

- A clock leaf whose registers stood on both sides of an SRAM was routed 22 um round it on M1 to M4,
  to 103.8 ps of clock slew at TT. Such leaves are now split at the SRAM (flow/leaf_split.tcl). The
  worst clock slew is 52.97 ps (runs/clock_tree.rst).
- The placement estimate over-read the wire from `scan_in[2]`'s port buffer, so the flow saw +30.9 ps
  of hold where extraction gave -7.1 ps. The flow's budget for `scan_in[*]` is now 40 ps earlier than
  sign-off's. That path now reads +41.0 ps at FF (runs/clock_tree.rst).
- The ECO gives a setup path that its own cells leave short a faster capture register (runs/eco.rst).
  With 20 such swaps among 97, setup in `wide` at SS went from -18.9 ps to +0.01 ps.

Open, with their causes (rtl from the clean run of 3f17405 and runs/rtl_matching.rst, the tone from
tests/units/band_splitter/desired_tone.py):

| item | figure | cause | in `signoff/pending` |
|---|---|---|---|
| rtl | 2 of 16,731 registers differ | two sum bits of the down-mix sine product pair are constant, synthesis removes them, and the output rows they feed have no partner | yes; fixed at the cause (a5ab68a, branch `rtl-matching`); its best run (70e8fbc, branch `gpl-timing`) passes rtl and setup but fails clock slew (66.4 ps at TT) and insertion (360.5 ps) |
| desired tone | -22.6 dB at +140 MHz | the channel filter's transition band overlaps the desired channel's outer 40 MHz | yes |

Weaknesses seen and left, with figures from the closing run (da1ce96):

- **Setup margin.** Setup in `wide` at SS closes by 0.01 ps, with 39 endpoints within 5 ps. The ECO
  stops as soon as no path fails.
- **Insertion delay and skew margins.** Insertion is 347.0 ps against 350, and skew is 74.6 ps
  against 80. Both rest on `clknet_5_10_0_core_regs`, a level-5 net of 108 um that also feeds SRAM
  bank 0's buffer; its far leaf buffer inputs see 126 ps of slew at TT (runs/signoff.rst). Feeding each
  SRAM buffer from a tap one level up was tried on the tree and made the latest register 20 ps later
  (runs/clock_tree.rst).
- **Hold margin.** Hold is +2.8 ps at FF into an SRAM write-data pin (an estimate). `signoff help
  closing` (asap7, at 20,000 cells and more) reports hold inside a block reading 4 to 6 ps worse in
  flat timing at a top than alone; this block keeps less than that, so chip integration should time
  it flat at FF (doc/integration.rst).
- **Capture mode** is not timed.
- **ECO port guard.** The ECO's capture-register step skips paths that end at an output port, where
  it would have stopped; the guard came after the closing run. It was tried on a database copy, and
  has not been through a full run. No failing path of the closing run's ECO ended at a port.

## Targets and results

Figures from the closing run (`make signoff` on da1ce96; sign-off figures from `signoff run` on its
final database with 0c30171's views and rows, runs/signoff.rst) unless the row names another. The
clean run of 3f17405 gave the same figures in every sign-off item. SRAM
paths and power rest on the fakeram typical-only Liberty model with 10% derates, so their slow and fast
figures are estimates.

| target | specification | result | run |
|---|---|---|---|
| throughput, wide and narrow | 1 sample/cycle | 1.0 and 1.0 | sign-off bench, da1ce96 |
| backoff latency | 7 cycles at most | 5 cycles | sign-off bench, da1ce96 |
| LMS loop latency | 9 cycles at most | 8 cycles | tests/units/lms_loop, da1ce96 |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | sign-off mutants, da1ce96 |
| coverage | 90% of lines and branches | 99.4% and 98.1% | sign-off coverage, da1ce96 |
| setup, SS | met | wide +0.01 ps, narrow +32.6 ps, shift +610.9 ps | sign-off slack, da1ce96 |
| setup, TT and FF | met | wide +177.0 and +243.7 ps, narrow +201.9 and +295.0 ps, shift +666.5 and +698.1 ps | sign-off slack, da1ce96 |
| hold, every mode | met | +24.3 ps (SS), +14.1 ps (TT), +2.8 ps (FF, into an SRAM pin, an estimate) | sign-off slack, da1ce96 |
| insertion delay, SS | 350 ps at most in wide and narrow | 346.0 ps wide, 347.0 ps narrow, at a register (the SRAM clock pins 336.2 ps at most, an estimate); shift 462.7 ps reported | checks/clock_tree, da1ce96 |
| skew | 80 ps at most | 74.6 ps in every mode, shift over both trees | checks/clock_tree, da1ce96 |
| clock slew | 60 ps at TT | 52.97 ps worst of 16,359 clock pins | sign-off clocks, da1ce96 |
| data slew | 320 ps | 281.8 ps worst (SS) | sign-off electrical, da1ce96 |
| clock switch | 8 slow cycles, no clipped pulse | 6.22 (SS) and 6.33 (FF) `adc_n` cycles on the netlist, 6.42 in RTL, no short pulse | checks/switch_sdf, tests/switch, da1ce96 |
| scan shift | every chain shifts | 8 chains, 16,265 flops, core chains 2,216 or 2,217, chain 7 751 on `bb_clk` | checks/scan, da1ce96 |
| four-state reset | no unknown control output | RTL and netlist pass, 7,198 output samples | checks/xprop, da1ce96 |
| routing, DRC, LVS | clean | 0 router violations, drc and lvs pass | sign-off, da1ce96 |
| static IR drop | 3% per rail | 2.00% VDD, 1.98% VSS (estimate) | sign-off ir, da1ce96 |
| power | not bounded | 113.2 mW, workload in wide at TT (SRAMs 72.8 mW, an estimate) | sign-off power, da1ce96 |
| SLVT share | 32% at most | 10.2% of 119,325 placed cells | checks/layout, da1ce96 |
| cells | 115,000 (specification's limit); about 50,000 in the requirements' estimate | 114,178 at synthesis, 119,325 placed (TAPS 4) | sign-off size, da1ce96 |
| die area | 45,000 um2 at most | 259.20 x 173.34 um, 44,930 um2 | sign-off size, da1ce96 |
| utilization | 54% at synthesis | 54.1% at synthesis, 58.5% routed | checks/layout, da1ce96 |
| CI time | 20 minutes | 16.4 minutes on an idle machine; 20.5 minutes on 8dae0a1, also idle | `.ci/run` on clean clones of b56e983 and 8dae0a1 with an empty HOME |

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
| `make eco` | the ECO stage on the routed database, as the flow variant `eco`: parasitics extracted in a session of their own, then rounds of timing in every mode at the slow and fast corners and threshold-voltage swaps on the failing paths (their cells, then a faster capture register where hold allows) and slew drivers, which move no wire, then fill and the final stage (runs/eco.rst) |
| `make eco-timing MODE=m CORNER_NAME=c` | per-cell slack and failing paths of one mode at one corner, on any database with a clock tree |
| `make shift-gap GAP_ODB=db GAP_PARASITICS=p CORNER_NAME=c` | how far the baseband tree's mean arrival is ahead of the core tree's in `shift`, and the arrivals at both roots, under the placement estimate, the global-route estimate or a SPEF |
| `make scan-en-timing SPEF=f CORNER_NAME=c` | `scan_en`'s buffer stages and its slack against the flow's budget, on the ECO's final database |
| `PATH_TO=pin make report-path MODE=m CORNER_NAME=c PATH_SIDE=min` | the worst path into one pin with its clocks expanded |
| `make clock-nets CORNER_NAME=c SPEF=f` | every clock net with its sinks, their spread, how far its global-route guides reach outside its pins, and its worst sink slew, on the ECO's final database or any `CLOCK_NETS_ODB` |
| `make clock-breakdown MODE=m CORNER_NAME=c SPEF=f` | the clock path of the latest register, the latest SRAM and the median register of a mode, stage by stage, and the arrival spread of registers and SRAM pins, on the ECO's final database or any `BREAKDOWN_ODB` |
| `make views` | hand-off views into `build/views` from the ECO's `6_final.odb`, which it never rebuilds: GDS, LEF abstract, netlist, SPEF and Liberty at SS, TT and FF, a standalone SDC for each mode and the scan chains with their table, each then read back in OpenROAD, OpenSTA or KLayout; `make views-update` copies the SDCs and Liberty models to `views/` for sign-off's comparison |
| `make unit-place UNIT=name`, `make unit-timing UNIT=name` | one unit placed alone and timed, for quick timing work |

`.ci/run` on a clean clone with an empty HOME and an environment cleared to PATH, FLOW_HOME and
PYTHON_EXE passed on b56e983 in **16.4 minutes** with nothing else running (global placement 254 s).
It passed on 1375e94 in **14.4 minutes** (864 s) the same way, with nothing else running; only the
README and records changed after that. It passed on a5ab68a of the branch `rtl-matching` in 16.8
minutes, beside a sign-off rtl check. It had passed on three earlier commits after the closing run
started; its time varied with the machine more than with the commit:

- **8dae0a1:** 20.5 minutes, with nothing else running. That is over the 20-minute aim by 27 s.
- **57be46b:** 19.4 minutes, beside short two-thread probe sessions.
- **7875443:** 13.3 minutes, beside the closing run's clock tree and global-route stages.

The flow's stages took about half as long again in the last two runs as in the first, the global
placement 336 s and 323 s against 218 s. The earlier measurement was 15.1 minutes on cd2e1ab.
Between 7875443 and 8dae0a1 only records, documents, views, pending rows and the ECO's port guard
changed; CI's flow, checks and sign-off subsets read none of the views or the ECO.

`build/` may be a link to a cache folder. Every result is rebuilt from the committed files.
