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

Not signed off. The full design (`TAPS` = 4) passes every testbench run bit-exact against the
reference model and has been taken through detailed placement. Its placed timing in wide mode and
its cell count are open, and the clock tree, routing and the whole sign-off run are the next work.
Open items are listed in `signoff/pending`.

## Targets and results

| target | specification | result | run |
|---|---|---|---|
| throughput, wide | 1 sample/cycle | 1.0 | bench run `workload`, commit c29c4a2 |
| throughput, narrow | 1 sample/cycle | 1.0 | bench run `workload`, commit c29c4a2 |
| backoff latency | 7 cycles at most | 5 cycles | bench run `workload`, commit c29c4a2 |
| LMS loop latency | 9 cycles at most | 7 cycles | tests/units/lms_loop, commit c29c4a2 |
| clock switch | 8 slow cycles, no clipped pulse | 6.5 `adc_n` cycles, no pulse under 416.7 ps (RTL only) | tests/switch, commit b175979 |
| setup, slow corner, wide | met | WNS -106.4 ps, TNS -70,252 ps after placement (open) | runs/first_placement.rst |
| setup, slow corner, narrow | met | `core` WNS +549.0 ps, TNS 0 after placement | runs/first_placement.rst |
| hold, SS and FF | met | not run yet | |
| skew | 80 ps at most | not run yet (no clock tree) | |
| insertion delay | 350 ps at most | not run yet (no clock tree) | |
| SLVT share | 32% at most | 15.8% at synthesis, 8.8% after placement | runs/first_placement.rst |
| static IR drop | 3% per rail | not run yet | |
| cells | about 50,000 | 115,049 at synthesis, 117,621 placed, TAPS 4 (open) | runs/first_placement.rst |
| outline | 1.5:1 at 54% | 257.5 x 172.3 um, 57.8% after placement | runs/first_placement.rst |

## Building and testing

The tools are the machine's: OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys, Verilator,
Icarus Verilog, and the `signoff` command, which is the project's sign-off and a required tool.
rumur (Debian package `rumur`) runs the protocol models.

| command | what it does |
|---|---|
| `make ci` | the test command, run by `.ci/run`: vectors, unit tests, `signoff run --only lock,design,bench,mutants`, the flow through detailed placement, the floorplan, scan and constraint checks, and `signoff run --early` on the placed database |
| `make model` | the Murphi protocol models (outside CI) |
| `make synth`, `make floorplan`, `make place` | the flow stages, into `build/aci` |

`build/` may be a link to a cache folder. Every result is rebuilt from the committed files.
