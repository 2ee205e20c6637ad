# aci: adjacent-channel interference canceller

`aci` cancels adjacent-channel leakage in one Wi-Fi 7 receive chain. It takes one 12-bit I/Q sample
per cycle from the ADC at 1.2 GS/s (600 MS/s in narrow mode), splits off the two adjacent 320 MHz
channels as references, subtracts their leakage image and third-order intermodulation from the
desired channel with a complex FIR per reference, and sends the desired channel, decimated by two,
to the baseband. A sign-error LMS engine trains the taps on captured samples of each adjacent
packet's training field, and a backoff unit asks the RF front end for attenuation before the ADC
clips. The block is flat, in ASAP7, with ten SRAM macros, built with OpenROAD-flow-scripts.

![layout](runs/layout.png)

The picture is drawn from the final database of the run of 4fa9276 (runs/signoff.rst): placed cells in grey,
the ten SRAMs in blue, the keep-out for the RF synthesizer in the south-east corner in pink, the M8
and M9 supply straps in orange and green, and the signal pins in black on the north and south edges.

The specification is in `doc/plan.rst` (structure, arithmetic, clocking, resets, floorplan) and
`doc/interface.rst` (ports, packets, registers, collisions). `doc/release.rst` records release 1.1,
the last release, which has the four faults mended since (Status), and the superseded release 1.0.
`doc/integration.rst` gives chip integration the clocks, budgets, pins, power, scan protocol and
views. `doc/design_review.rst` keeps the review findings and the tests that cover them.

## Status

The design on the main line is the RTL of 4fa9276, laid out from it by one `make signoff` run with
the ECO of 951aacd (runs/signoff.rst, runs/mends.rst). **Sign-off gives SIGNOFF PASS: 29 passed** in
`wide`, `narrow` and `shift` at SS, TT and FF on that run's final database. The own checks pass
five of six: **checks/clock_tree fails on register skew**, 83.5 ps at SS in `wide` and `narrow` and
104.2 ps at FF in `shift` over both trees, against the requirements' 80 ps. The design is therefore
not a release. The flow on the main line has since changed its clock tree stage to answer that miss
(SRAM taps, and the shift delay chain judged by skew; runs/clock_tree.rst, Register skew on the
layout of 4fa9276). Those changes were tried at the tree stage only; the next `make signoff` builds a
new layout, and until then the views, the picture and the figures here are those of the layout of
4fa9276. Release 1.1 (e7ec661, doc/release.rst) is the last release, and it has the four faults below,
so it should not be integrated either.

4fa9276 mends four faults of release 1.1, each with a test that fails on release 1.1's RTL and passes
now (runs/mends.rst, runs/clock_switch.rst):

- **PLAN limit.** A `PLAN` write with any data bit above bit 3 set was ignored, because the limit
  compared all 32 bits. It now compares `data[3:0]`.
- **Packet detection.** A packet that stayed present started one training after another, as its flag
  fell and rose with the envelope's dips, and the silence after a packet could start one too. A
  detection is now the rise of `packet` on a quiet reference, one whose flag has been low for 256
  samples, and the floor holds until the reference is quiet again (plan, Training).
- **Switch after a switch.** The clock select held for 8 `core` edges after a change, most of them on
  the new clock, so a switch asked for just after another took up to 8.47 `adc_n` cycles in RTL. It
  now holds for the old branch's last two pulses. Both switch benches hold every switch to 8 cycles,
  counted from the later of its request and the previous switch's completion, and sweep the second
  request to 3 cycles past that completion.
- **Torn set write.** A core reset between the two SRAM words of a set write or write-back left the
  set half old and half new (visible from `TAPS` 5). The first word is now dropped under the reset
  and the second written, so the set is whole.

The layout run was not a repeat of release 1.1's. Its ECO of 4fa9276 left hold at FF at -0.74 ps into
capture bank 2's write-data pins and setup in `wide` at SS at -9.5 ps with the paths' cells spent.
The ECO of 951aacd also slows a leaf clock buffer where a path has no other candidate, and closed
both in five rounds (runs/eco.rst).

Open:

| item | figure | cause | in `signoff/pending` |
|---|---|---|---|
| register skew | 83.5 ps at SS in `wide` and `narrow`, 104.2 ps at FF in `shift` over both trees (limit 80) | the level-5 clock net `clknet_5_14_0_core_regs` carries 191 um of wire, mostly on M5, to 7 leaves and capture bank 3's SRAM buffer 99.3 um away, with 52 to 60 ps of wire delay, and the registers behind it arrive last (p99 of the register arrivals 322.4 ps, latest 347.3 ps at SS in `wide`); in `shift` the baseband tree also comes early at FF | yes (the project's own row; sign-off's clocks check passes) |
| desired tone | -22.6 dB at +140 MHz (`make desired-tone` on 290ac2d) | the channel filter's transition band overlaps the desired channel's outer 40 MHz | yes (the project's own row; no sign-off check reads it) |

A reroute of the trunk nets at 0.16 um on M6 and M7 and a split of wide trunk nets were tried and
rejected (runs/clock_tree.rst). The flow now feeds each SRAM's buffer through a tap of its own and
stops the shift delay chain by the skew over both trees. `make cts` of f3a96fe on the placed
database of the run above, read with `make clock-breakdown` under the placement estimate, left the
`wide` register arrivals as they were, brought the SRAM pins 11.5 to 25.5 ps earlier at FF, and took
the `shift` skew from 86.0 and 93.0 ps to 62.9 and 78.6 ps (SS and FF). The estimates did not show the
extracted tail, so only a routed run can tell whether the miss is gone. Release 1.1's tree, on release 1.1's placement, met the limit (54.1 ps and 73.5
ps). No ECO script or patch of release 1.1 is left unused: the ECO stage of 042758d runs in every
`make signoff`.

Weaknesses seen and left, with figures from the run above:

- **Setup margin.** Setup in `wide` at SS closes by +0.06 ps. The ECO stops as soon as no path
  fails.
- **Hold margin.** Hold is +0.34 ps at FF, into capture bank 0's write-data pin `wd_in[32]` (an
  estimate). `signoff help closing` (asap7, at 20,000 cells and more) reports hold inside a block
  reading 4 to 6 ps worse in flat timing at a top than alone. This block keeps less than that, so chip integration should time it flat at FF
  (doc/integration.rst).
- **Insertion margin.** The latest register's clock arrives at 348.1 ps at SS in `narrow`, against 350.
- **Port skew margin.** `core`'s port registers lie 38.6 ps from the mean arrival at FF in `wide`,
  against 41.7 ps.
- **rtl proof.** 17 of 50,471 compare points of sign-off's rtl check rest on 20,000 random cycles
  rather than a proof: squares' rows of the canceller's basis.
- **`scan_en`** reaches the scan enables through a tree of buffers that no sign-off mode times. On
  the final database at SS (`make scan-en-timing`) it has up to 40 stages, and the latest of its
  16,272 pins arrives at 5,025.0 ps from the `scan_clk` edge, meeting the flow's 2000 ps budget by
  146.8 ps. doc/integration.rst asks the tester for two `scan_clk` periods after a change.
- **Liberty views.** Read back against their SDCs (flow/views_check.py), the models show negative
  boundary slack where sign-off's port paths pass: `wide` at SS setup -0.7 ps and hold -12.0 ps,
  `shift` hold -246.0 ps. The cause was not found (doc/integration.rst).
- **Capture mode** is not timed.
- **Detection test level.** At the depth scenario's 330 LSB RMS on the complex sample the earlier
  detection rule did not fail, so the two detection cases use 330 LSB RMS on each rail (runs/mends.rst).

## Targets and results

Figures from the run of the design above (runs/signoff.rst): `make signoff` on 4fa9276 from a clean
clone with an empty build folder beside the specification's lock, whose ECO was stopped and run again
with the script of 951aacd, then `make views`, `signoff run` with `--record` and the own checks on
the ECO's final database, in the same checkout at 951aacd and c57b51a. SRAM paths and power rest on
the fakeram typical-only Liberty model with 10% derates, so their slow and fast figures are
estimates.

| target | specification | result | run |
|---|---|---|---|
| throughput, wide and narrow | 1 sample/cycle | 1.0 and 1.0 | sign-off bench |
| backoff latency | 7 cycles at most | 5 cycles | sign-off bench |
| LMS loop latency | 9 cycles at most | 8 cycles | tests/units/lms_loop |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | sign-off mutants |
| coverage | 90% of lines and branches | 99.6% and 98.4% | sign-off coverage |
| setup, SS | met | wide +0.06 ps, narrow +68.1 ps, shift +618.0 ps; TNS 0 | sign-off slack |
| setup, TT and FF | met | wide +191.8 and +250.7 ps, narrow +216.6 and +291.6 ps, shift +672.6 and +703.1 ps | sign-off slack |
| hold, every mode | met | +23.8 ps (SS), +13.2 ps (TT), +0.34 ps (FF, into an SRAM pin, an estimate) | sign-off slack |
| insertion delay, SS | 350 ps at most in wide and narrow | 347.3 ps wide, 348.1 ps narrow, at a register; latest SRAM clock pin 345.3 ps (an estimate); shift 455.5 ps reported | checks/clock_tree |
| skew | 80 ps at most | **missed**: 83.5 ps in wide and narrow (SS), 104.2 ps in shift over both trees (FF); sign-off's clock_skew figure 99.6 ps | checks/clock_tree (fails) and sign-off clocks |
| clock slew | 60 ps at TT | 45.1 ps worst of 16,366 clock pins | sign-off clocks |
| data slew | 320 ps | 281.9 ps worst (SS) | sign-off electrical |
| clock switch | 8 slow cycles for every switch, no clipped pulse | RTL 6.47 `adc_n` cycles worst (a switch just after another; alone 6.42); netlist with SDF 6.42 at SS and 6.34 at FF (562 and 594 cases); no short pulse | `tests/switch/run.sh` and checks/switch_sdf |
| scan shift | every chain shifts | 8 chains, 16,272 flops, core chains 2,217 or 2,218, chain 7 751 on `bb_clk` | checks/scan |
| four-state reset | no unknown control output | RTL and netlist pass, 7,198 output samples | checks/xprop |
| routing, DRC, LVS | clean | 0 router violations, drc and lvs pass | sign-off |
| static IR drop | 3% per rail | 2.01% (estimate) | sign-off ir |
| power | not bounded | 114.9 mW, workload in wide at TT (SRAMs 72.8 mW, an estimate; clock 8.9 mW) | sign-off power |
| SLVT share | 32% at most | 9.5% of 121,507 placed cells | checks/layout |
| cells | 115,000 (specification's limit); about 50,000 in the requirements' estimate | 114,541 at synthesis, 121,507 placed (TAPS 4) | sign-off size |
| die area | 45,000 um2 at most | 259.20 x 173.34 um, 44,930 um2 | sign-off size |
| utilization | 54% at synthesis | 54.2% at synthesis, 59.1% routed | checks/layout |
| CI time | 20 minutes | 19.9 minutes on fdd17bc and 18.0 minutes on 5f7a1e3 with nothing else running; 21.2 minutes on 6198ffa and 22.4 minutes on f3a96fe beside 8-thread clock tree runs; 19.4 minutes on a07dc82 with a short timing session beside it; 20.4 minutes on 02196fc beside a detailed route | `.ci/run` on clean clones with an empty HOME |

The requirements estimated about 50,000 cells; the measured count at the lowest accepted tap count
is 114,541 in the run above, broken down by unit in `doc/plan.rst` (from an earlier synthesis of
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
| `make eco` | the ECO stage on the routed database, as the flow variant `eco`: parasitics extracted in a session of their own, then rounds of timing in every mode at the slow and fast corners and threshold-voltage swaps on the failing paths (their cells, then a faster capture register where hold allows, then a slower leaf clock buffer at the launch or capture register where that leaf's registers leave room) and slew drivers, and, while a tree spreads over the skew target, slower leaf clock buffers at its early end and in `shift` flavors of the baseband delay chain, which move no wire, then fill and the final stage (runs/eco.rst) |
| `make eco-timing MODE=m CORNER_NAME=c` | per-cell slack and failing paths of one mode at one corner, on any database with a clock tree |
| `make shift-gap GAP_ODB=db GAP_PARASITICS=p CORNER_NAME=c` | how far the baseband tree's mean arrival is ahead of the core tree's in `shift`, and the arrivals at both roots, under the placement estimate, the global-route estimate or a SPEF |
| `make scan-en-timing SPEF=f CORNER_NAME=c` | `scan_en`'s buffer stages and its slack against the flow's budget, on the ECO's final database |
| `PATH_TO=pin make report-path MODE=m CORNER_NAME=c PATH_SIDE=min` | the worst path into one pin with its clocks expanded |
| `make clock-nets CORNER_NAME=c SPEF=f` | every clock net with its sinks, their spread, how far its global-route guides reach outside its pins, its routed wire's length on each layer, and its worst sink slew, on the ECO's final database or any `CLOCK_NETS_ODB` |
| `make clock-breakdown MODE=m CORNER_NAME=c SPEF=f` | the clock path of the latest register, the latest SRAM and the median register of a mode, stage by stage, and the arrival spread of registers and SRAM pins, on the ECO's final database or any `BREAKDOWN_ODB`; `SPEF=global_route` routes a database from before the global route stage in the session and reads the global-route estimate |
| `make views` | hand-off views into `build/views` from the ECO's `6_final.odb`, which it never rebuilds: GDS, LEF abstract, netlist, SPEF and Liberty at SS, TT and FF, a standalone SDC for each mode and the scan chains with their table, each then read back in OpenROAD, OpenSTA or KLayout; `make views-update` copies the SDCs and Liberty models to `views/` for sign-off's comparison |
| `make unit-place UNIT=name`, `make unit-timing UNIT=name` | one unit placed alone and timed, for quick timing work |

`.ci/run` on a clean clone with an empty HOME and an environment cleared to PATH, FLOW_HOME and
PYTHON_EXE passed on fdd17bc in **19.9 minutes** (1,195 s) with nothing else running, on f3a96fe in
22.4 minutes (1,343 s) beside an 8-thread clock tree stage, and on
6198ffa in 21.2 minutes (1,271 s) beside 8-thread clock tree trials, both over the 20-minute aim;
before that, on 5f7a1e3 in **18.0 minutes** (1,081 s) with nothing else running, on a07dc82 in
19.4 minutes (1,166 s), with a short single-thread timing session beside it for four minutes, and on 02196fc in 20.4 minutes (1,223 s) beside the 8-thread
detailed route of the layout run, 23 s over the 20-minute aim. The clock switch bench now sweeps
every second request (35 s, from 5 s) and the bench's training run plays two more cases. Before
these, it passed on e7ec661 in 16.8 minutes (1,008 s) beside the release run's synthesis and
placement, and on a31787d in 16.1 minutes (968 s) with nothing else running. It passed on f447304 in 15.0 minutes
(902 s) beside an 8-thread timing session, and on 125d203 in 14.8 minutes (888 s, global placement
265 s) with nothing else running, and on 6564bd4 in 16.3 minutes (976 s) beside a clock-tree stage.
Earlier times, on the RTL before the rtl fix: 14.4 minutes on 1375e94 and 16.4 minutes on b56e983,
each with nothing else running; 20.5 minutes on 8dae0a1, also idle, which is over the 20-minute aim
by 27 s. The time varies with the machine more than with the commit.

`build/` may be a link to a cache folder. Every result is rebuilt from the committed files.
