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

The picture shows the final placement of run 11 (runs/README.rst), drawn by
flow/scripts/unit_picture.py (`make unit-picture`): the four table SRAMs on
the south edge with their keep-outs and read channels, the forward-curve
SRAM in the south-east corner, the elastic buffer's register file in the
north-west corner under the input pins, each unit's cells in its own colour
and the pin groups on the north and south edges. runs/layout.png shows the
routing layers M2 to M7 of the same database.

## Release 1.0

Release 1.0 is commit 2950f93, tagged v1.0: the database of run 11, one
`make signoff` from a clean checkout and an empty build folder at 225fcda
that reached SIGNOFF PASS with every own check passing, and its hand-off
(`make handoff`, described in doc/integration.rst). 2950f93 differs from
225fcda only in documents, runs/ and signoff/pending, none of which is an
input to a stage. Run 12, the release run, was one `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout of 2950f93 and an empty
build folder. It ended in SIGNOFF PASS with the release bars (29 checks
passed, the lock and the record against runs/signoff.csv among them; frozen,
antenna, rebuilt, levels and faults had nothing to judge), and every own
check passed. Its synthesized netlist, every checkpoint, the final database
and netlist came out byte-identical to run 11's; its GDS and SPEF differ
only in their time stamps (runs/clean-build.rst).

## Targets and results

Figures at SS (0.63 V, 100 C) with 5% OCV unless a corner is named. The
routed figures come from run 11 (runs/README.rst), with sign-off's own
extraction for slack, clocks, power and drop, and our timing report (`make
timing-report`) for the rest. Figures that rest on the SRAM and
register-file models, which have typical views only, are estimates.

| target | limit | measured | source |
|---|---|---|---|
| throughput (bench_pixels_per_clock) | at least 1 | 1 | sign-off bench, goals |
| table regeneration (bench_regen_clocks) | at most 32,768 | 20,650 | sign-off bench, goals |
| latency, buffer read to pins | at most 36 | 30 cycles, 32 words measured | `make latency` |
| setup, every mode and corner | at least 0 | func +4.2 ps at SS (tx0_data[14] output; registers +8.2 ps, u_tse.knot_x[9]), shift +1,823.9 ps | sign-off slack |
| hold, every mode and corner | at least 0 | func +3.1 ps at FF (SI of u_tse.u_div.bits[131]), shift +2.5 ps at FF (scan_in[7]), +12.5 ps at SS | sign-off slack |
| clk_pix skew and insertion | 80 ps, 350 ps | 53.4 ps, 330.3 ps latest | timing report, SS |
| capture-clock insertion, input lane | at most 150 ps | 95.5 ps | timing report, SS |
| capture slack spread, input lane | at most 30 ps | 11.7 ps (SS), 6.2 ps (FF) | timing report |
| output lanes within 35 ps of their clock | setup and hold slack at least 0 | worst +4.2 ps setup (tx0, SS), +17.6 ps hold (tx1, SS); bit spread 4.7 to 5.6 ps | timing report |
| crossings | bounded at 841.75 ps, no clock group | 1,137 paths, each timed against 841.75 ps, worst slack +588.5 ps | timing report, sign-off crossings |
| SLVT share | at most 25% | 0 of 63,804 cells | timing report |
| static IR drop | 2% per rail | 1.26% (7.9 mV) on VDD and VSS | sign-off ir |
| power | none | 64.0 mW at SS on the workload, 47.2 mW of it in the six macros: 23.2 mW from their Liberty views and the given 4 mW each (24.0 mW) | sign-off power, runs/power.rst |
| cells | about 50,000 (ceiling 100,000) | 50,950 synthesized (48,971 without buffers and ties), 63,798 placed with 11,246 hold buffers | sign-off size, placement |
| utilization | 52% at the floorplan | 52.00% after the scan swap, 58.3% routed | check-floorplan, sign-off placement |
| outline | 1.6:1, long edge north; die at most 23,100 um2 | die 191.43 x 119.61 um, 22,896.9 um2 | check-floorplan, sign-off goals |
| function coverage | 90% lines and branches | 100% of 1,065 lines, 313 of 314 branches | sign-off coverage |
| mutants | 85% of 30, 70% of 20 | 30 of 30 and 19 of 20 caught | sign-off mutants |
| clock gating | throughout | 4,671 of 9,123 registers (51.2%) behind 101 gates; each ungated group and its reason in the specification (Ungated registers) | `make clock-gating`, run 11 |

## Status

hdrr is signed off. Run 11, one `make signoff SIGNOFF_FLAGS=--record` in a
fresh clone at 225fcda with build/ linked to an empty folder, built every
stage from synthesis to GDS, ran the whole sign-off in the func and shift
modes at SS, TT and FF and ended in SIGNOFF PASS (27 checks passed; lock,
frozen, antenna, rebuilt, levels, faults and record had nothing to judge,
the lock because the clone had no lock folder beside it), with the outline
goal met, and every own check that followed passed. It took 1 hour 47
minutes in all, 50 minutes of it in the detailed route
(runs/clean-build.rst). runs/signoff.csv holds its figures. signoff/pending
is empty. hdrr is the only level, so no flat timing across levels is needed.

Run 10 at 9abd073 had reached SIGNOFF PASS but failed our timing report on
the input lane's setup slack spread (34.2 ps at SS against 30), because the
shift-mode hold repair after global route had put a buffer on 23 of the
lane's 33 capture paths. Since 56f7092 that repair leaves the lane out, and
run 11 reads 11.7 ps of spread at SS and 6.2 ps at FF.

Hold is repaired to 15 ps on global-route parasitics in both modes, a margin
derived in the specification (Hold margins) from the slack that routing took
in run 9, and every flow session reads its parasitics before its SDC, as
sign-off does, so our reports and sign-off count the port budgets from the
same register (runs/hold-margin.rst). Hold takes 11,246 buffers, 17.6% of
the placed cells; by the endpoint of least slack, 6,539 of them serve scan
inputs, where the clock skew between chain neighbours on different clock
leaves sets the requirement (runs/hold-buffers.rst).

What the sign-off does not cover, as its notes say: its DRC deck ran on 48
of the die's 240 windows, and 35,681 markers in 15 rules that stock blocks
break too are not judged; ASAP7 has no LVS deck, so the GDS's metal and vias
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

| check | command | result on run 11 |
|---|---|---|
| floorplan, pins, macros, layers, chains | `make check-floorplan` | 58 of 58 pass |
| four-state run after each reset, RTL, synthesized and final netlist | `make xcheck xcheck-final` | pass on all three |
| latency from buffer read to pins | `make latency` | 30 cycles for all 32 measured words |
| scan shift through every chain of the final netlist | `make scan-shift` | 8 of 8 chains pass (6 x 1,319 on clk_pix, 59 on clk_rx, 1,138 on hclk) |
| clk_pix skew and insertion, capture insertion and spread, lane skew at SS and FF, SLVT share, crossing report | `make timing-report` | pass at SS and FF |
| block SDC for a parent, each mode and corner, against the project's SDC | `make handoff-sdc-check` | 6 of 6 pass (func and shift at SS, TT and FF) |

Each was seen to fail once on a planted fault (a swapped pin, a reset
removed, an extra pipeline stage, a broken chain link, for the timing report
each limit tightened below its figure, a netlist made SLVT, a reset bound of
50 ps and an asynchronous clock group, by `make timing-report-selftest`, and
for the SDC check the SS file read at FF and a deleted false path,
runs/handoff.rst).

Open:

* Four small register groups with a load enable (20 bits) keep it in a
  multiplexer instead of a clock gate, against the specification's rule,
  and the RTL is frozen (specification, Ungated registers).
* Hold takes 11,246 buffers, 17.6% of the placed cells. A trial that
  ordered every scan chain by clock leaf on run 10's tree
  (flow/trials/scan_by_leaf.sh) needed 6,419 instead of 11,246 at global
  route, with 350 um2 less cell area, but read 2.9 ps less setup on the
  worst path there. It was not routed, and the flow does not use it yet
  (runs/hold-buffers.rst).
* 43 BUFx2 from placement's setup repair drive nothing in the final database
  (place5410 to place5452, the same in runs 10 and 11). They serve no
  function and are left for the next change to the flow.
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
object that matches nothing, an illegal macro or an unconnected supply), the
floorplan and scan checks, and `signoff run --early` on the placed database.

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
build/ holds every result. In run 11, on 15 cores, the detailed route took
50 minutes at 8 threads, the sign-off 11 minutes and the whole `make
signoff` from empty 1 hour 47 minutes.
