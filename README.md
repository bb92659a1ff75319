# hdrr: SL-HDR1 HDR reconstructor

hdrr turns the SDR 4:4:4 Y'CbCr of a 4K set-top decoder back into
linear-light RGB, 16 bits a component, one pixel per clock at 1,188 MHz. It
follows the HDR reconstruction of ETSI TS 103 433-1 (SL-HDR1), clause 7, in
fixed point. Per-frame variables arrive over AHB-Lite, and a table synthesis
engine builds the luma and chroma tables into the idle half of a double
buffer while the pixel path reads the other half. The block is one flat
level in ASAP7, with six SRAM macros, taken from SystemVerilog to GDS by our
own Yosys and OpenROAD scripts.

![hdrr placement by unit](runs/units.png)

The picture shows the final placement of run 13 (runs/README.rst), drawn by
flow/scripts/unit_picture.py (`make unit-picture`): the four table SRAMs on
the south edge with their keep-outs and read channels, the forward-curve
SRAM in the south-east corner, the elastic buffer's register file in the
north-west corner under the input pins, each unit's cells in its own colour
and the pin groups on the north and south edges. runs/layout.png shows the
routing layers M2 to M7 of the same database.

## Release 1.1

Release 1.1 is commit 7b90ac2: the database of run 13, one
`make signoff SIGNOFF_FLAGS=--record` from a clean checkout and an empty
build folder at 7dcdfda that reached SIGNOFF PASS with every goal and every
own check passing. 7b90ac2 differs from 7dcdfda only in documents, runs/
and a reason text in signoff/hdrr.toml, none of them an input to a stage.
Run 15, `signoff run signoff/hdrr.toml --release` on run 13's build at
7b90ac2, passed the release bars (29 checks, the lock and the record
against runs/signoff.csv among them; runs/release-1.1.rst). It changes the flow only; the RTL is the
same as in 1.0 (ddac591), and so is the locked testbench.

What changed from 1.0:

* The scan chains are stitched again on the built clock tree, before the
  first hold repair, so that the flops of one clock leaf follow each other
  (flow/scripts/scan_order.tcl, the stage `scan_order`; the specification,
  Clock gating and test). Links between chain neighbours on different
  leaves fell from 5,280 to 633 of 9,103, hold buffers from 11,246 to 6,181,
  placed cells from 63,798 to 58,701 and standard-cell area from 8,888.9 to
  8,518.5 um2. Registers that drive an output port get a buffer between
  their QN and the next SI.
* The 43 BUFx2 that drove nothing in 1.0 (place5410 to place5452) are gone:
  the stitch after global placement removes the buffers that it leaves
  without a load, and a load check (flow/scripts/check_loads.tcl) stops
  global placement and the final stage on any standard cell that drives
  nothing, apart from taps, fill, decaps, tie cells and the tree's clkload
  cells. `make check-loads-selftest`, part of `make ci`, plants one unloaded
  buffer and requires the check to fail on it.
* The shift SDC applies scan_en's case analysis after the port budgets, so
  that the flow's sessions and a parent reading the plain SDC count the
  budgets from the same register as sign-off; the shift figures of the
  flow, the hand-off SDC check and sign-off are now equal (runs/handoff.rst,
  Shift mode, flow against sign-off).
* The tree stage centres each forwarded lane clock on its data, so the
  lanes no longer set the block's worst setup (+10.1 ps at tx0, was +4.2).
* signoff/hdrr.toml holds the release's cell-area goal, at most 8,600 um2.

Release 1.0 is rebuilt from its own commit: `git checkout 2950f93`, then
`make signoff` with build/ pointing at an empty folder. Run 14 did so
beside run 13 and reached SIGNOFF PASS with the same 16 recorded
figures as run 11 (runs/release-1.1.rst).

## Release 1.0

Release 1.0 is commit 2950f93: the database of run 11, one
`make signoff` from a clean checkout and an empty build folder at 225fcda
that reached SIGNOFF PASS with every own check passing, and its hand-off
(`make handoff`, described in doc/integration.rst). Run 12, the release
run, was one `make signoff SIGNOFF_FLAGS=--release` from a clean checkout
of 2950f93 and an empty build folder; it rebuilt run 11 byte for byte
(runs/clean-build.rst).

## Targets and results

Figures at SS (0.63 V, 100 C) with 5% OCV unless a corner is named. The
routed figures come from run 13 (runs/README.rst), with sign-off's own
extraction for slack, clocks, power and drop, and our timing report (`make
timing-report`) for the rest; release 1.0's figure follows where it
differs. Figures that rest on the SRAM and register-file models, which have
typical views only, are estimates.

| target | limit | measured, run 13 | release 1.0 (run 11) | source |
|---|---|---|---|---|
| throughput (bench_pixels_per_clock) | at least 1 | 1 | 1 | sign-off bench, goals |
| table regeneration (bench_regen_clocks) | at most 32,768 | 20,650 | 20,650 | sign-off bench, goals |
| latency, buffer read to pins | at most 36 | 30 cycles, 32 words measured | 30 | `make latency` |
| setup, every mode and corner | at least 0; release 1.1: func SS at least +4.2 ps | func +8.3 ps at SS (u_tse.knot_index[1] to u_tse.knot_x[9]), shift +1,818.0 ps | func +4.2 ps (tx0_data[14]), shift +1,823.9 ps | sign-off slack |
| hold, every mode and corner | at least 0 | func +5.0 ps at FF (scan_in[0] to u_tse.perceptual_word[3]), shift +3.1 ps at FF (u_eb.g_read_gray_sync[5].u_sync, d_reg to meta_reg), +11.2 ps at SS | func +3.1, shift +2.5 ps at FF | sign-off slack |
| hold buffers | release 1.1: at most 6,750 | 6,181 (893 serving scan inputs) | 11,246 (6,539) | `make hold-buffers` |
| standard-cell area | release 1.1 goal: at most 8,600 um2 | 8,518.5 um2 | 8,888.9 um2 | sign-off goals |
| clk_pix skew and insertion | 80 ps, 350 ps | 54.9 ps, 331.7 ps latest | 53.4, 330.3 ps | timing report, SS |
| capture-clock insertion, input lane | at most 150 ps | 95.0 ps | 95.5 ps | timing report, SS |
| capture slack spread, input lane | at most 30 ps | 11.5 ps (SS), 6.2 ps (FF) | 11.7, 6.2 ps | timing report |
| output lanes within 35 ps of their clock | setup and hold slack at least 0 | worst +10.1 ps setup (tx0, SS), +11.9 ps hold (tx2, SS); bit spread 3.7 to 4.5 ps | +4.2, +17.6 ps | timing report |
| crossings | bounded at 841.75 ps, no clock group | 1,137 paths, each timed against 841.75 ps, worst slack +587.2 ps | +588.5 ps | timing report, sign-off crossings |
| SLVT share | at most 25% | 0 of 58,707 cells | 0 of 63,804 | timing report |
| static IR drop | 2% per rail | 1.26% (7.9 mV) on VDD and VSS | 1.26% | sign-off ir |
| power | none | 63.9 mW at SS on the workload, 47.2 mW of it in the six macros: 23.2 mW from their Liberty views and the given 4 mW each (24.0 mW) | 64.0 mW | sign-off power, runs/power.rst |
| cells | about 50,000 (ceiling 100,000) | 50,950 synthesized (48,971 without buffers and ties), 58,701 placed with 6,181 hold buffers | 63,798 placed | sign-off size, placement |
| utilization | 52% at the floorplan | 52.00% after the scan swap, 56.6% routed | 58.3% routed | check-floorplan, sign-off placement |
| outline | 1.6:1, long edge north; die at most 23,100 um2 | die 191.43 x 119.61 um, 22,896.9 um2 | the same | check-floorplan, sign-off goals |
| function coverage | 90% lines and branches | 100% of 1,065 lines, 313 of 314 branches | the same | sign-off coverage |
| mutants | 85% of 30, 70% of 20 | 30 of 30 and 19 of 20 caught | the same | sign-off mutants |
| clock gating | throughout | 4,671 of 9,123 registers (51.2%) behind 101 gates; each ungated group and its reason in the specification (Ungated registers) | the same | `make clock-gating` |

## Status

hdrr is signed off at release 1.1. Run 13, one `make signoff
SIGNOFF_FLAGS=--record` in a fresh clone at 7dcdfda with build/ linked to
an empty folder, built every stage from synthesis to GDS, ran the whole
sign-off in the func and shift modes at SS, TT and FF and ended in SIGNOFF
PASS (28 checks passed; frozen, antenna, rebuilt, levels, faults and record
had nothing to judge), with all four goals met, the die and cell area among
them, and
every own check that followed passed. It took 1 hour 57 minutes in all, 59
minutes of it in the detailed route, with run 14 sharing the cores
(runs/release-1.1.rst). runs/signoff.csv holds its figures. signoff/pending
is empty. hdrr is the only level, so no flat timing across levels is
needed.

Hold is repaired to 15 ps on global-route parasitics in both modes, a
margin derived in the specification (Hold margins) from run 9 and measured
again on run 13 (-12.7 ps at the 0.1% rank in func, -19.5 ps worst, 5
endpoints beyond 15 ps, none missing once routed). The input lane stays out
of the shift-mode repair after global route, so that its capture spread
stays at 11.5 ps. Every flow session reads its parasitics before its SDC,
as sign-off does, and the shift SDC sets scan_en after the port budgets, so
our reports and sign-off count the port budgets from the same register.

What the sign-off does not cover, as its notes say: its DRC deck ran on 48
of the die's 240 windows, and 35,617 markers in 16 rules that stock blocks
break too are not judged (22 of them, of GATE.S.1, are new against 1.0 and
lie in the top row around a half-width filler, runs/release-1.1.rst); ASAP7
has no LVS deck, so the GDS's metal and vias
were traced to the cells' pins without device extraction; the SRAM and
register-file macros are black boxes with typical timing views and a given 4
mW each on top of their Liberty power, so their paths, power and drop are
estimates; the IR drop is static, fed at the 17 VDD and 18 VSS pin shapes on
M7.

The RTL is frozen at ddac591, the last commit that changed rtl/, and every
sign-off check of the function and logic groups passed on it (bench, gate
simulation of the synthesized and final netlists, equivalence, RTL match,
structure and crossings). A later RTL change needs a reason from a report,
a review or a failing test.

Our own scripts cover what the command does not measure:

| check | command | result on run 13 |
|---|---|---|
| floorplan, pins, macros, layers, chains after the stitch (on the placed database) | `make check-floorplan` | 61 of 61 pass |
| chains of the final database: ends, domains, balance, one run per clock leaf | `make check-chains` | 37 of 37 pass |
| no standard cell without a load, after global placement and in the final database | part of the global_place and final stages; `make check-loads-selftest` | 0 unloaded cells in both |
| four-state run after each reset, RTL, synthesized and final netlist | `make xcheck xcheck-final` | pass on all three |
| latency from buffer read to pins | `make latency` | 30 cycles for all 32 measured words |
| scan shift through every chain of the final netlist | `make scan-shift` | 8 of 8 chains pass (6 x 1,319 on clk_pix, 59 on clk_rx, 1,138 on hclk) |
| clk_pix skew and insertion, capture insertion and spread, lane skew at SS and FF, SLVT share, crossing report | `make timing-report` | pass at SS and FF |
| block SDC for a parent, each mode and corner, against the project's SDC | `make handoff-sdc-check` | 6 of 6 pass (func and shift at SS, TT and FF), each equal to sign-off's slack |

Each was seen to fail once on a planted fault (a swapped pin, a reset
removed, an extra pipeline stage, a broken chain link, one unloaded buffer
for the load check, for the timing report each limit tightened below its
figure, a netlist made SLVT, a reset bound of 50 ps and an asynchronous
clock group, by `make timing-report-selftest`, and for the SDC check the SS
file read at FF and a deleted false path, runs/handoff.rst).

Open:

* Four small register groups with a load enable (20 bits) keep it in a
  multiplexer instead of a clock gate, against the specification's rule,
  and the RTL is frozen (specification, Ungated registers).
* 893 hold buffers still serve scan inputs, where a chain must pass from
  one clock leaf to the next; 148 SI pins would fail hold at FF without
  them, with up to 50 ps of skew between the two leaves
  (runs/hold-buffers.rst). The leaves' order within a chain is nearest
  first, not by clock arrival.
* One mutant survives the bench: `phase == TABLES` stuck at 0 in
  rtl/hdrr_tse.sv sends the engine, after its last phase, to an unused
  phase code instead of idle. Every decode compares the phase with one of
  the four working phases, so that code acts as idle, and the next start
  pulse clears it. A per-cycle record of every macro pin and lane output was
  the same with and without the mutant in the workload, extremes and
  commits runs. The command could not prove it harmless within its time, so
  it stays listed here as a survivor that no test can reach.
* The lane-output multicycle rests on a testbench assertion and the timing
  argument in the specification, not on a formal proof.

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
| doc/ | specification, interface, integration notes with the generated pin order, design review |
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
object that matches nothing, an illegal macro, an unconnected supply or a
cell without a load), the load check's self-test, the floorplan and scan
checks, and `signoff run --early` on the placed database.

`make place` builds up to placement, `make gds` to the GDS and `make
handoff` the hand-off for chip integration in build/hdrr/handoff/ (GDS, LEF
abstract, Liberty at SS, TT and FF, netlist, SPEF, a plain block SDC for
each mode and corner, the pin order and the crossing and lane reports, with
a manifest), which doc/integration.rst describes. `make signoff` builds
everything that is missing or whose inputs changed, runs the whole sign-off
and then our own scripts; `make signoff SIGNOFF_FLAGS=--record` also writes
runs/signoff.csv. `make reports`, `make hold-buffers`, `make clock-gating`
and `make unit-picture` write the stage reports, the hold-loss and
hold-buffer counts, the clock-gating share and the placement picture.
`make check-chains` checks the chains of the final database. build/ holds
every result. In run 11, on 15 cores to itself, the detailed route took 50
minutes at 8 threads, the sign-off 11 minutes and the whole `make signoff`
from empty 1 hour 47 minutes; run 13, sharing the cores with another build,
took 1 hour 57 minutes.
