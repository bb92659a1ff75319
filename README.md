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

The picture shows the final placement of run 24 (runs/README.rst), drawn by
flow/scripts/unit_picture.py (`make unit-picture`): the four table SRAMs on
the south edge with their keep-outs and read channels, the forward-curve
SRAM in the south-east corner, the elastic buffer's register file in the
north-west corner under the input pins, each unit's cells in its own colour
and the pin groups on the north and south edges. runs/layout.png shows the
routing layers M2 to M7 of the same database.

## Release 1.3 (not yet released)

Release 1.3 adds SLIP_STATUS at 0x014, a sticky, write-one-to-clear bit
that shows that the elastic buffer's read side went back to its fill while
video ran (doc/interface.rst, Registers; the specification, Slip status).
After an overrun the read side follows the write side for seven entries
before it fills again, so the video that resumes has no gap; hclk counts a
commit acknowledge only once it has seen it low during its own request; and
SLIP reads 0 in the first transfer after hresetn and after power-up
(the specification, Receive and elastic buffer and Variables and commit).

It is a functional ECO on release 1.2's routed database: rtl/ and tb/ stay
release 1.2's, and eco/rtl.patch and eco/tb.patch are applied by make to a
copy in build/hdrr_eco/src. The ECO's stages (flow/eco.mk) add
17 registers, 72 logic cells and 5 hold buffers to a copy of release 1.2's final database, hang each register
on an existing clock leaf, splice it into a scan chain, route every net
again along the kept global routes and sign off with signoff/hdrr_eco.toml
(hdrr-eco). No start cell moves, and the outline, pins and pin order stay
release 1.2's, so a parent keeps release 1.2's LEF and pin order.

Run 37 (runs/release-1.3-mends.rst) lays out the mends on release 1.2's
database and signs them off: `signoff run signoff/hdrr_eco.toml --record`
gave SIGNOFF PASS hdrr-eco (29 passed) with every goal, at 8f22f61. Func
setup at SS is +11.4 ps to registers and +7.7 ps at the tx2 outputs, hold
+3.2 ps at FF, cell area 8,530.7 um2, power 48.53 mW, 94 cells added, 2
resized, none moved, and the new crossing's slack +659.6 ps at SS. The ECO
routes every net again, which left one untouched u_recon path 0.1 ps short
in run 36; a stage of threshold swaps after extraction
(flow/scripts/eco_setup.tcl) swapped two cells to LVT. Every own check
passed on run 37's database, the hand-off compare among them.

The release run, one `make signoff SIGNOFF_FLAGS=--record` from a clean
checkout and an empty folder and `signoff run signoff/hdrr_eco.toml
--release`, is still to be made, so release 1.2 is the released hand-off.
Runs 30 to 33 (runs/release-1.3.rst) signed off the ECO before the mends.

## Release 1.2

Release 1.2 is commit 171541d: the database of run 24, one
`make signoff SIGNOFF_FLAGS=--record` from a clean checkout and an empty
build folder at 247c0ad, which reached SIGNOFF PASS with every goal and
every own check passing. It differs from 247c0ad only in documents,
runs/ and runs/signoff.csv, none of them an input to a stage. Run 25,
`signoff run signoff/hdrr.toml --release` on run 24's build at 171541d,
passed the release bars (29 checks, the lock and the record against
runs/signoff.csv among them; runs/release-1.2.rst).

The RTL changed after the freeze at ddac591, for the power that runs/power.rst
and runs/clock-gating.rst showed going to clocks that did no work. The RTL is
frozen again at 1d05f92. The locked testbench is unchanged.

What changed from 1.1:

* Each of the five 256x64 SRAMs is clocked through a gate of its own that
  opens on its chip enable, and the active table banks are read only for
  words with DE high (the specification, Tables). The tree stage hangs
  each gate, an ICGx4 beside the macro's clock pin, on the tree net that
  keeps the pin at the arrival of its old leaf.
* The engine's divider, multiply-add, sequencer and point counts are gated
  while the engine is idle, with a drain window of 23 cycles after busy
  and after reset (four gates).
* The computing stages of the luma path, the chroma path and the
  reconstruction load only when the word entering the stage has DE high
  (26 gates). The DE, HSYNC, VSYNC and valid delay lines, the pure delays
  and the lane output registers stay on the free-running clock.
* A gate stands on every register group with a load enable of three bits
  or more, a width derived in the specification (Clock gating and test).
  The window count and the AHB address index gained one each; the
  sequence numbers and the gather count, two bits each, keep their
  multiplexers.
* After the tree is built, each clk_pix gate whose registers fall outside
  a window of -30 to +35 ps around the free-running median moves to a
  nearer tree net, because the tree builder leaves a gate's own delay out
  of its branch (the specification, Clocking; runs/release-1.2.rst).
* `make clock-gating` also lists the macro clock pins and their sources,
  and signoff/hdrr.toml holds the release's power goal, at most 52.0 mW.

Release 1.2 is rebuilt from its own commit: `git checkout 171541d`, then
`make signoff` with build/ pointing at an empty folder (run 26 did so at
0768d69, which differs only in documents, and equalled run 24 byte for
byte; run 30 rebuilt it again ahead of the ECO). Release 1.1 is rebuilt the
same way from 7b90ac2, and release 1.0 from 2950f93 (run 14 did so for 1.0
and equalled run 11).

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
routed figures come from run 24 (runs/README.rst), with sign-off's own
extraction for slack, clocks, power and drop, and our timing report (`make
timing-report`) for the rest; release 1.1's figure (run 13) follows.
Figures that rest on the SRAM and register-file models, which have typical
views only, are estimates.

| target | limit | measured, run 24 | release 1.1 (run 13) | source |
|---|---|---|---|---|
| throughput (bench_pixels_per_clock) | at least 1 | 1 | 1 | sign-off bench, goals |
| table regeneration (bench_regen_clocks) | at most 32,768 | 20,650 | 20,650 | sign-off bench, goals |
| latency, buffer read to pins | at most 36 | 30 cycles, 32 words measured | 30 | `make latency` |
| setup, every mode and corner | at least 0; release 1.1: func SS at least +4.2 ps | func +6.5 ps at SS (u_recon.gen_colour[0].u_v_product.multiplier[9] to u_recon.gen_colour[2].partial[78]), shift +1,753.7 ps | func +8.3, shift +1,818.0 ps | sign-off slack |
| hold, every mode and corner | at least 0 | +4.1 ps at FF in func and shift (luma_tse_wdata[30]_reg to u_luma.u_bank_b.u_macro/wd_in[30]), +10.1 ps func and +14.0 ps shift at SS | func +5.0, shift +3.1 ps at FF | sign-off slack |
| hold buffers | release 1.1: at most 6,750 | 5,054 (1,172 serving scan inputs) | 6,181 (893) | `make hold-buffers` |
| standard-cell area | release 1.1 goal: at most 8,600 um2 | 8,516.4 um2 | 8,518.5 um2 | sign-off goals |
| power on the workload | release 1.2 goal: at most 52.0 mW | 48.5 mW, 34.8 mW of it in the six macros (10.8 mW from their Liberty views and the given 4 mW each) | 63.9 mW | sign-off power, goals, runs/release-1.2.rst |
| clk_pix skew and insertion | 80 ps, 350 ps | 65.6 ps, 337.8 ps latest | 54.9, 331.7 ps | timing report, SS |
| capture-clock insertion, input lane | at most 150 ps | 100.3 ps | 95.0 ps | timing report, SS |
| capture slack spread, input lane | at most 30 ps | 14.2 ps (SS), 7.8 ps (FF) | 11.5, 6.2 ps | timing report |
| output lanes within 35 ps of their clock | setup and hold slack at least 0 | worst +8.1 ps setup (tx2, SS), +11.5 ps hold (tx1, SS); bit spread 3.4 to 6.7 ps | +10.1, +11.9 ps | timing report |
| crossings | bounded at 841.75 ps, no clock group | 1,137 paths, each timed against 841.75 ps | the same | timing report, sign-off crossings |
| SLVT share | at most 25% | 0 of 57,985 cells | 0 of 58,707 | timing report |
| static IR drop | 2% per rail | 1.26% (7.9 mV) on VDD and VSS | 1.26% | sign-off ir |
| cells | about 50,000 (ceiling 100,000) | 51,014 synthesized (49,035 without buffers and ties), 57,979 placed with 5,054 hold buffers | 50,950, 58,701 | sign-off size, placement |
| utilization | 52% at the floorplan | 56.5% routed | 56.6% routed | check-floorplan, sign-off placement |
| outline | 1.6:1, long edge north; die at most 23,100 um2 | die 191.538 x 119.61 um, 22,909.9 um2 | 191.43 x 119.61 um | check-floorplan, sign-off goals |
| function coverage | 90% lines and branches | 100% of 1,087 lines, 319 of 321 branches | 1,065 lines, 313 of 314 | sign-off coverage |
| mutants | 85% of 30, 70% of 20 | 30 of 30 and 18 of 20 caught | 30 and 19 | sign-off mutants |
| clock gating | throughout | 8,013 of 9,129 registers (87.8%) behind 133 gates, and the five table SRAMs behind their own; each ungated group and its reason in the specification (Ungated registers) | 4,671 of 9,123 (51.2%) | `make clock-gating` |

## Status

hdrr is signed off at release 1.2. Run 24, one `make signoff
SIGNOFF_FLAGS=--record` in a fresh clone at 247c0ad with build/ linked to
an empty folder, built every stage from synthesis to GDS and stopped at the
hand-off's pin-order check, since the pins had moved with the die
(runs/release-1.2.rst). With the table regenerated (d4101fc, documents
only) it resumed in the same build folder, ran the whole sign-off in the
func and shift modes at SS, TT and FF and ended in SIGNOFF PASS (28 checks
passed; frozen, antenna, rebuilt, levels, faults and record had nothing to
judge), with all five goals met, and every own check that followed passed.
It took 2 hours 17 minutes in all, 61 minutes of it in the detailed route.
runs/signoff.csv holds its figures. signoff/pending is empty. hdrr is the
only level, so no flat timing across levels is needed.

Hold is repaired to 15 ps on global-route parasitics in both modes, a
margin derived in the specification (Hold margins) and measured again on
run 24 (-14.1 ps at the 0.1% rank in func, -22.7 ps worst, 7 endpoints
beyond 15 ps, none missing once routed; build/hdrr/reports/hold_loss_func.txt).
The input lane stays out of the shift-mode repair after global route. Every
flow session reads its parasitics before its SDC, as sign-off does.

What the sign-off does not cover, as its notes say: its DRC deck ran on 48
of the die's 240 windows, and 35,617 markers in 16 rules that stock blocks
break too are not judged (34,472 in 14 rules in run 24; the GATE.S.1
markers at half-width fillers in the top row are the kit's and were in 1.0
too, runs/release-1.2.rst); ASAP7
has no LVS deck, so the GDS's metal and vias
were traced to the cells' pins without device extraction; the SRAM and
register-file macros are black boxes with typical timing views and a given 4
mW each on top of their Liberty power, so their paths, power and drop are
estimates; the IR drop is static, fed at the 17 VDD and 18 VSS pin shapes on
M7.

The RTL is frozen at 1d05f92, the last commit that changed rtl/, and every
sign-off check of the function and logic groups passed on it in run 24
(bench, gate simulation of the synthesized and final netlists, equivalence,
RTL match, structure and crossings). The RTL match notes that 5 of its
28,001 compare points (the top carry bits of the reconstruction's squares)
rest on 20,000 random cycles rather than a proof. A later RTL change needs
a reason from a report, a review or a failing test.

Our own scripts cover what the command does not measure:

| check | command | result on run 24 |
|---|---|---|
| floorplan, pins, macros, layers, chains after the stitch (on the placed database) | `make check-floorplan` | 61 of 61 pass |
| chains of the final database: ends, domains, balance, one run per clock leaf | `make check-chains` | 37 of 37 pass |
| no standard cell without a load, after global placement and in the final database | part of the global_place and final stages; `make check-loads-selftest` | 0 unloaded cells in the final database |
| four-state run after each reset, RTL, synthesized and final netlist | `make xcheck xcheck-final` | pass on all three |
| latency from buffer read to pins | `make latency` | 30 cycles for all 32 measured words |
| scan shift through every chain of the final netlist | `make scan-shift` | 8 of 8 chains pass (6 x 1,320 on clk_pix, 59 on clk_rx, 1,138 on hclk) |
| clk_pix skew and insertion, capture insertion and spread, lane skew at SS and FF, SLVT share, crossing report | `make timing-report` | pass at SS and FF |
| block SDC for a parent, each mode and corner, against the project's SDC | `make handoff-sdc-check` | 6 of 6 pass (func and shift at SS, TT and FF) |

Each was seen to fail once on a planted fault (a swapped pin, a reset
removed, an extra pipeline stage, a broken chain link, one unloaded buffer
for the load check, for the timing report each limit tightened below its
figure, a netlist made SLVT, a reset bound of 50 ps and an asynchronous
clock group, by `make timing-report-selftest`, and for the SDC check the SS
file read at FF and a deleted false path, runs/handoff.rst).

Open:

* Release 1.3's release run is still to be made (Release 1.3 above and
  runs/release-1.3-mends.rst).
* 1,172 hold buffers serve scan inputs (893 in 1.1), where a chain passes
  from one clock leaf to the next; 204 SI pins would fail hold at FF
  without them. The leaves' order within a chain is nearest first, not by
  clock arrival.
* Two control mutants survive the bench, both in the engine (the
  specification, Gates on the macros, the engine and the pixel path).
  `u_tse.walk_first` stuck at 1 only holds open the gate of the walk's step
  registers, whose extra loads are overwritten before use; it is a gate
  enable that no pin can show, and the locked bench cannot look inside.
  `phase == TABLES` stuck at 0 sends the engine after its last phase to an
  unused phase code, which every decode treats as idle, until the next
  start pulse; a per-cycle record of every macro pin and lane output was
  the same with and without it in the workload, extremes and commits runs
  of release 1.1. Neither can be reached by a test at the pins.
* A gate held open does not show at the pins, so only sign-off's power
  figure and `make clock-gating` show that the gates close.
* The engine's drain window (23 cycles) was compared cycle by cycle with an
  ungated copy of the engine once, outside the repository; the bench's
  restart and reset runs are the committed evidence.
* The lane-output multicycle rests on a testbench assertion and the timing
  argument in the specification, not on a formal proof.
* The power at the requirements' frame, about 50 mW, is an estimate scaled
  from the workload's per-instance figures (runs/release-1.2.rst).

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
checks, and `signoff run --early` on the placed database. It also runs
hdrr-eco's lock, design, bench, coverage and mutant checks on the patched
copy of the RTL and testbench, the latency check on the patched RTL, and
`make eco-gray-mix`, the bench's gray_mix test in Verilator with mixed Gray
captures forced at each overrun's move (tests/eco_gray_mix). A dry run of
CI (clean clone, CI=true, empty HOME) passed at fa145f5 in 36 minutes with
a place-and-route run beside it, and at d59a4a5.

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
every result.

`make signoff` then runs the ECO of release 1.3 on release 1.2's final
database and signs it off (build/signoff/eco), and runs the ECO's own
checks. The ECO's targets are `make eco-src` (the patched copy in
build/hdrr_eco/src), `make eco-synth`, `make eco` (its stages up to the
GDS, views and reports), `make eco-handoff` (the hand-off from the ECO's
database in build/hdrr_eco/handoff), `make eco-own-checks` (xcheck on the
final netlist, latency, scan shift, check-chains, timing report, hold
buffers, clock gating and the LEF and pin-order compare with release 1.2's
hand-off, and `make eco-gray-mix`) and `make eco-picture`. They take the
ECO folder's files as they are and rebuild no flow stage. In run 30 the
ECO's stages took 64 minutes,
54 of them in the detailed route.

In run 11, on 15 cores to itself, the detailed route took 50
minutes at 8 threads, the sign-off 11 minutes and the whole `make signoff`
from empty 1 hour 47 minutes; run 24 took 2 hours 17 minutes, 61 minutes
of it in the detailed route.
