# hdrr: SL-HDR1 HDR reconstructor

hdrr turns the SDR 4:4:4 Y'CbCr of a 4K set-top decoder back into
linear-light RGB, 16 bits a component, one pixel per clock at 1,188 MHz. It
follows the HDR reconstruction of ETSI TS 103 433-1 (SL-HDR1), clause 7, in
fixed point. Per-frame variables arrive over AHB-Lite, and a table synthesis
engine builds the luma and chroma tables into the idle half of a double
buffer while the pixel path reads the other half. The block is one flat
level in ASAP7, with six SRAM macros, taken from SystemVerilog to GDS by our
own Yosys and OpenROAD scripts.

![placed hdrr](runs/layout.png)

The picture is the placed block (run 5 in runs/README.rst): the four table
macros on the south edge with their read channels, the forward-curve macro in
the south-east corner and the register file in the north-west corner under
the input pins.

## Targets and results

Figures at SS (0.63 V, 100 C) with 5% OCV, from the commit named. Figures
that rest on the SRAM and register-file models, which have typical views
only, are estimates.

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput (bench_pixels_per_clock) | at least 1 | 1 | workload run, signoff bench, 9239d5d |
| table regeneration (bench_regen_clocks) | at most 32,768 | 20,650 | workload run, 9239d5d |
| engine schedule | planned 24,576 | 20,623 cycles from start to done | engine unit test, fc5dd75 |
| latency, buffer read to pins | at most 36 | 30 cycles, 32 words measured | `make latency`, 0356b61 |
| cells | about 50,000 (ceiling 100,000) | 50,950 synthesized, 50,894 placed (FRAC_W 12) | runs/placement.rst, fa04592 |
| utilization at the floorplan | 52% after the scan swap | 52.00% | floorplan report, fa04592 |
| outline | 1.6:1, long edge north | die 191.4 x 119.6 um | floorplan report, fa04592 |
| north pins | 178 in the display order | 178, order checked | check-floorplan, fa04592 |
| clk_pix setup after placement | about -42 ps or better | 0.0 ps register to register; lane outputs -59.8 ps with ideal clocks | runs/placement.rst, fa04592 |
| crossings bounded | 841.75 ps, no clock group | every crossing bounded, 24 exceptions, early sign-off passes | CI early run, 266be1f |
| clk_pix skew and insertion | 80 ps, 350 ps | trial tree: 55 ps, 339 ps mean, placement parasitics; final tree not yet measured | runs/clock_tree.rst |
| lane skew, capture insertion | 35 ps, 150 ps | trial tree: capture insertion 144 ps, capture slack spread 13.5 ps; lane skew not yet measured | runs/clock_tree.rst |
| SLVT share | at most 25% | 0% after placement (repair uses RVT and LVT) | place.tcl dont-use list |
| static IR drop | 2% (12.6 mV) per rail | 8.0 mV VDD, 7.4 mV VSS on an early placement, uniform activity | spec, power grid |
| function coverage | 90% lines and branches | 100% of 1,065 lines, 313 of 314 branches | CI, 9239d5d |
| mutants | 26 of 30 and 14 of 20 | 30 of 30 and 19 of 20 caught | CI, 9239d5d |

## Status

The block is built at full size and placed on its designed floorplan at
1.188 GHz. The RTL, the bench, the model and the constraints are complete,
and CI holds them to the sign-off command's lock, design, bench, coverage,
mutant and early checks, to the floorplan and scan targets, and to our own
four-state and latency checks. It is **not signed off**. The clock trees,
global and detailed routing have run as trials (runs/clock_tree.rst,
runs/global_route.rst), but no committed run has yet reached the GDS, and
the whole sign-off has not been run. signoff/pending lists every check that
cannot pass yet and why. hdrr is the only level, so no flat timing across
levels is needed. The RTL is not frozen yet.

Our own scripts cover what the command does not measure:

| check | command | result |
|---|---|---|
| floorplan, pins, macros, layers, chains | `make check-floorplan` | 58 of 58 pass on the placed database |
| four-state run after each reset, RTL and netlist | `make xcheck` | pass |
| latency from buffer read to pins | `make latency` | 30 cycles for all 32 marked words |
| scan shift through every chain | `make scan-shift` | 8 of 8 chains pass (6 x 1,319 on clk_pix, 59 on clk_rx, 1,138 on hclk) |
| clk_pix skew and insertion, lane skew, capture spread, crossing report | | not written yet: they need the routed database |

Each was seen to fail once on a planted fault (a swapped pin, a reset
removed, an extra pipeline stage, a broken chain link).

One mutant survives the bench: `phase == TABLES` stuck at 0 in
rtl/hdrr_tse.sv sends the engine, after its last phase, to an unused phase
code instead of idle. Every decode compares the phase with one of the four
working phases, so that code acts as idle, and the next start pulse clears
it. A per-cycle record of every macro pin and lane output was the same with
and without the mutant in the workload, extremes and commits runs. The
command could not prove it harmless within its time, so it stays listed
here as a survivor that no test can reach.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file; rtl/models/ holds our simulation models of the two macros |
| tb/ | the self-checking top-level testbench |
| model/ | the bit-exact Python model and the generator of the bench's vectors |
| tests/cases/ | vectors written by model/gen_vectors.py |
| flow/ | synthesis and layout scripts, one per stage, and the SDC for each mode |
| scripts/ | own checks that the sign-off command does not make |
| signoff/ | the sign-off configuration, the locked limits and the list of open items |
| doc/ | specification, interface, design review |
| runs/ | the table of runs and a record of each run that decided something |

## Tools

The flow needs Yosys with read_slang, OpenROAD, KLayout, Verilator, Icarus
Verilog, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`. Sign-off is the installed `signoff` command,
which the project needs and does not contain: only its SIGNOFF PASS counts
as signed off.

## Use

The test command, which CI runs, is

    make ci

It runs the model's self-test and checks the committed vectors, the
sign-off command's lock, design, bench, coverage and mutant checks, the flow
through global placement (which stops on an unconstrained endpoint, an SDC
object that matches nothing, an illegal macro or an unconnected supply), the
floorplan and scan checks, and `signoff run --early` on the placed database.

`make place` builds up to placement. `make gds`, `make views` and `make
signoff` (everything from a clean checkout, the whole sign-off and our own
scripts) are written but have not yet run end to end. build/ holds every
result.
