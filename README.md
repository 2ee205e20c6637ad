# aci: adjacent-channel interference canceller

`aci` cancels adjacent-channel leakage in one Wi-Fi 7 receive chain. It takes one 12-bit I/Q sample
per cycle from the ADC at 1.2 GS/s (600 MS/s in narrow mode), splits off the two adjacent 320 MHz
channels as references, subtracts their leakage image and third-order intermodulation from the
desired channel with a complex FIR per reference, and sends the desired channel, decimated by two,
to the baseband. A sign-error LMS engine trains the taps on captured samples of each adjacent
packet's training field, and a backoff unit asks the RF front end for attenuation before the ADC
clips. The block is flat, in ASAP7, with ten SRAM macros, built with OpenROAD-flow-scripts.

![layout](runs/layout.png)

The specification is in `doc/plan.rst` (structure, arithmetic, clocking, resets, floorplan) and
`doc/interface.rst` (ports, packets, registers, collisions). `doc/design_review.rst` keeps the
review findings and the tests that cover them.

## Status

Not signed off. The RTL is frozen at commit 32314de; later RTL changes need a reason from a report,
a review or a failing test. The full design (`TAPS` = 4) passes every testbench run bit-exact
against the reference model, with mutants and coverage above their bars. Open items, with their
figures, are listed in `signoff/pending`.

## Targets and results

| target | specification | result | run |
|---|---|---|---|
| throughput, wide | 1 sample/cycle | 1.0 | `make bench`, commit 40e878c |
| throughput, narrow | 1 sample/cycle | 1.0 | `make bench`, commit 40e878c |
| backoff latency | 7 cycles at most | 5 cycles | `make bench`, commit 40e878c |
| LMS loop latency | 9 cycles at most | 8 cycles (repeater on the replay bus) | tests/units/lms_loop, RTL of this commit and later |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 | `make bench`, commit 40e878c |
| coverage | 90% of lines and branches | 99.1% and 97.9% | `make bench`, commit 40e878c |
| clock switch | 8 slow cycles, no clipped pulse | 6.5 `adc_n` cycles, no pulse under 416.7 ps (RTL) | tests/switch, commit b175979 |
| setup, slow corner, wide, after placement | WNS -42 ps or better | WNS -105.0 ps, TNS -10,521 ps, ideal clocks (open) | runs/second_placement.rst |
| setup, slow corner, narrow, after placement | met | `core` WNS +530.5 ps | runs/second_placement.rst |
| setup and hold after the tree and repair, wide | met | WNS -19.1 ps, TNS -714.5 ps; hold +6.5 ps (placement parasitics) | runs/clock_tree.rst |
| skew | 80 ps at most | 102.4 ps over the registers, wide, slow corner, after repair (open) | checks/clock_tree on 4_1_cts, commit 40e878c |
| insertion delay | 350 ps at most | 465.7 ps, wide, slow corner, after repair (open) | checks/clock_tree on 4_1_cts, commit 40e878c |
| clock switch on the netlist | 8 slow cycles, no clipped pulse | 6.26 `adc_n` cycles, no clipped pulse at the mux or 650 leaves (SDF from placement parasitics) | checks/switch_sdf on 4_1_cts, commit 40e878c |
| scan shift, four-state reset | every chain shifts, no unknown control output | 8 chains, 15,737 flops clean; no unknown output | checks/scan, checks/xprop on 4_1_cts, commit 40e878c |
| routing | no overflow, no DRC | global route: no overflow; detailed route: 29,502 violations after the first pass, not finished (open) | runs/first_route.rst |
| SLVT share | 32% at most | 8.1% after placement | runs/second_placement.rst |
| static IR drop | 3% per rail | not run yet | |
| cells | about 50,000 | 106,840 at synthesis, 104,016 placed, TAPS 4 (open) | runs/second_placement.rst |
| outline | 1.5:1 at 54% | 254.9 x 170.6 um, 53.9% from synthesis, 56.7% placed | runs/second_placement.rst |

Timing, skew and insertion figures that involve an SRAM rest on the fakeram typical-only Liberty
model (with 10% derates) and are estimates at the slow and fast corners.

## Building and testing

The tools are the machine's: OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys, Verilator,
Icarus Verilog, and the `signoff` command, which is the project's sign-off and a required tool.
rumur (Debian package `rumur`) runs the protocol models.

| command | what it does |
|---|---|
| `make ci` | the test command, run by `.ci/run`: vectors, unit tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through detailed placement, the floorplan, scan and constraint checks, and `signoff run --early` on the placed database |
| `make model` | the Murphi protocol models (outside CI) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | the flow stages, into `build/aci` |
| `make signoff` | the whole flow to GDS, `signoff run` in every mode with `--record`, then the own checks: LMS loop latency, clock switch in RTL, checks/run_all.sh (scan shift, four-state reset, clock switch on the netlist with SDF, skew and insertion, SLVT share, utilization and keep-out) |
| `make views` | hand-off views into `build/views`: GDS, LEF, Liberty for each mode and corner, netlist, SPEF, SDC and the scan chains |
| `make unit-place UNIT=name`, `make unit-timing UNIT=name` | one unit placed alone and timed, for quick timing work |

`build/` may be a link to a cache folder. Every result is rebuilt from the committed files.
