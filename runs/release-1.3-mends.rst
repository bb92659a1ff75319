===========================
Release 1.3, the five mends
===========================

The release 1.3 candidate of 38ea2b2 had five faults, each reached with
inputs that the specification, the interface and the integration notes
allow. The commit messages of 131a55f to fa145f5 give each fault and its
mend; the specification (Receive and elastic buffer, Slip status, Variables
and commit) and design review rows R41 to R49 say what the mended design
does. This record gives the runs.

Tests
=====

Each new check in eco/tb.patch was seen to fail on 38ea2b2's RTL patch and
to pass on the mended one (first failing lines, from the bench logs):

========================= ======================= ==========================================================
fault                     run or check            38ea2b2
========================= ======================= ==========================================================
overrun, data lost        rx_reset                stop of 20 clk_rx cycles: ``expected vs hs de 1 1 0, seen
                                                  ... 1 0 0 0 0`` at frame 42 line 0 column 68
overrun, not a Gray step  ``make eco-gray-mix``   ``(frame 4 line 0 column 68): expected vs hs de 1 1 0,
                                                  seen vs hs de0 de1 de2 1 0 0 0 0``
stale acknowledge         ahb_reset, pix_reset    ``variable write after hresetn 4 hclk edges after COMMIT
                                                  waited 1 hclk cycles``; ``transfer to 1dc waited more
                                                  than 16 hclk cycles``
SLIP after hresetn        slip_timing             ``SLIP reads 1 in the first transfer of a master leaving
                                                  hresetn``
SLIP at power-up          slip_registers          ``SLIP after clk_pix started in rst_pix_n: SLIP reads 1,
                                                  expected 0``
========================= ======================= ==========================================================

The mixed capture of the overrun's move cannot be shown in two-state
simulation, and sign-off's bench may not reach inside the design, so
``make eco-gray-mix`` runs the bench's gray_mix test in Verilator with a
probe (tests/eco_gray_mix) that forces, for one clk_rx edge, a mix of old
and new Gray bits that reads as a full buffer onto the read pointer
synchronizer's first stage at every move, and fails on any other change of
more than one bit. It also failed with the follow count forced to 1. A first
form of the follow, seven clk_pix cycles, failed the clk_rx stop right after
the move and the clk_pix stop during the follow (design review R46, R47)
through the pins, and the probe flagged its nine-entry jump after the clk_pix
stop.

The locked bench's three clk_pix stops resumed at exactly rx_count + 2, the
word written first after the restart. The fill now starts seven entries
past the move, so eco/tb.patch moves that point to rx_count + 9, and the
three trials resume there.

Sign-off's function checks on the final patch, from the CI dry run at
fa145f5 (``signoff run signoff/hdrr_eco.toml --only
lock,design,bench,coverage,mutants``): bench 17 of 17, lines 100% (1,124),
branches 99.4% (328 of 330), mutants 30 of 30 and control mutants 16 of 20.
One control survivor, ``u_eb.restart`` stuck at 0, is in the new logic.

Release 1.2 rebuilt
===================

The machine was new, so the build folder started empty. ``make gds`` at
38ea2b2 with the shift SDC's comment already changed rebuilt release 1.2 in
3 hours 9 minutes, 1 hour 56 minutes of it in the detailed route (6,946 s,
with the ECO's trials and the testbench work beside it; 3,230 s in run 30).
While the route ran, the read pointer's comment in
flow/sdc/hdrr_crossings.sdc changed again, which changes the input hashes of
the stages from global placement to the global route of shift mode. No tool
reads a comment, so those hash files were written again (``make
build/hdrr/global_place.hash`` and the others) and the stages' outputs
touched in order (``make -t gds``); ``make gds`` then found nothing to do.
A clean build runs those stages with the new file. Release 1.2's sign-off
was not run again in this session.

Run 34: the count on far leaves
===============================

``make eco-synth eco eco-handoff`` at 1d39a5f. The ECO gives each new
clk_pix flop a chain of its own while the chains are equal, on the leaf of
that chain nearest the buffer, and the six clk_pix chains are shared out
west to east, so three of the new flops stood 108.9, 122.7 and 164.4 um
from the buffer. The follow count was three of them, and its D pins took
the level compare's overrun. The hold steps on global-route parasitics
read::

    endpoint u_eb.follow_count[1]_reg/D: setup -32.0 ps, hold 93.3 ps
    endpoint u_eb.follow_count[2]_reg/D: setup -60.4 ps, hold 87.9 ps
    new paths, func: worst setup -60.4 ps, worst hold 16.9 ps; hold buffers added 1

Detailed routing does not recover 60 ps, so the run was stopped in the
router's second pass. The forms tried next were judged on placement
estimates of the edit applied to release 1.2's clock-tree database in a
scratch folder (the commit messages of 3d96666 and fa145f5 give them): the
count's bits met each other and the level compare over the same long wires,
up to -325 ps. The form laid out in run 35 keeps the level compare to the
flops beside the buffer (following, restart, the slip event), registers
each step before the far count takes it, keeps the logic beside the buffer,
and gives the far flops and the cells that drive long wires a stronger
drive.

Run 35
======

``make eco-synth eco eco-handoff`` at fa145f5 (the testbench patch changed
after it, at d59a4a5, and the ECO's synthesis and sign-off read that one).
The first edit stopped with DPL-0036 on eight cells whose start lay where
the legalizer's default window found no free site; fa145f5 clears a larger
window of fill and lets it search further.

Stage log (build/hdrr_eco/runtimes.txt and the .changes files)::

    slip_edit        128 s   17 registers, 72 logic cells; 3,059 fill cells out;
                             8 cells given a stronger drive; 158 nets to route
    slip_hold_func   161 s   1 hold buffer; new paths: setup +55.5 ps, hold +16.8 ps
    slip_hold_shift  218 s   4 hold buffers; new paths in shift: hold +16.5 ps

The registers: following and the slip event on chain 0's leaf 3.3 um from
the buffer, restart and armed on chain 1's at 35.2 um, follow_stepped and
the toggle on chain 2's at 75.7 um, and the count on chains 3 to 5 at 108.9
to 164.4 um, as SDFHx4; chains 0 to 2 grow to 1,322 and 3 to 5 to 1,321.
The hclk chain takes its eight flops as before. Cells added: 17 registers,
72 logic cells and 5 hold buffers, 94 of the 100 allowed.

The detailed route read 16,672 markers after its first pass, then 2,140,
1,532, 54, 6 and 6, and 2 at 80% of the next pass; each late pass walked
the whole block for about 13 minutes. It was stopped there, 2 hours 31
minutes in, so that no run was left in flight at the end of the session.
Extraction, sign-off and the own checks on the ECO's database were not run,
and the mends are not signed off. Run 30's route, on 8 threads without
other work beside it, took 54 minutes; this one shared the machine with the
ECO's trials, the testbench work and three CI dry runs.

Run 36: routed, one path short
==============================

``make eco-synth eco`` at 81703c5, on the release 1.2 database of the
previous record in the same build folder (its stage outputs and hash files
were current; only the ECO's patched sources and synthesis were made again,
for the testbench patch of d59a4a5). The stages from the edit to the hold
steps were run 35's, and their outputs unchanged.

The detailed route (8 threads, nothing else on the machine for most of it)
took 7,738 s for the stage, 2 hours 2 minutes of it in the router. Its
passes read 16,672, 2,140, 1,532, 54, 6, 6 and 0 markers, the same counts
as run 35 at the same thread count; 3,093 fill and decap cells went back
(73,549 to 76,642), and no antenna violation was found. Total wire
265,292 um and 550,335 vias.

``signoff run signoff/hdrr_eco.toml -D build=build/hdrr -D
eco=build/hdrr_eco -j 8 --out build/signoff/eco --record``: SIGNOFF FAIL,
28 passed, failed only slack: func setup at SS -0.1 ps, from
u_recon.gen_colour[0].u_v_product.multiplier[9]_reg to
u_recon.gen_colour[2].partial[78]_reg, release 1.2's own worst path
(+6.5 ps in run 24), one endpoint of 18,822. The ECO touches no cell on it.
Read in one session a database each (SS, the views' SPEF): the 42-load net
of place4510 went from 33.3 to 33.6 fF, the AO22 that it feeds on this path
from 128.1 to 132.9 ps, and the AO21 before it from 55.0 to 56.0 ps. Routing
every net again along the same global routes moved this path by 6.6 ps.

Run 37: setup swaps
===================

8f22f61 adds a stage, flow/scripts/eco_setup.tcl, after the func step's
hold swaps on the same parasitics: an RVT cell on a path below +8.0 ps of
func setup takes its LVT twin (same outline, pins and metal, so no wire
changes), kept only where the endpoint gains and worst setup and hold do not
fall. ``make eco`` then ran the stages from extraction on (the tail's input
hash changed). Two endpoints were below +8.0 ps; two cells were swapped::

    _70702_ AND3x1_ASAP7_75t_R   endpoint -0.1 -> +1.6 ps
    _70703_ AO21x2_ASAP7_75t_R   endpoint +1.6 -> +16.9 ps
    after the setup swaps: setup +11.4 ps, hold +3.2 ps (SS and FF)

The shift steps swapped nothing. Sign-off as in run 36 (--record, which
wrote runs/signoff.csv): ``SIGNOFF PASS hdrr-eco: 29 passed; not
applicable: antenna, rebuilt, levels, faults, record``, with every goal met.

========================================= ==================== ====================
figure                                    run 24 (1.2)         run 37 (1.3, ECO)
========================================= ==================== ====================
setup, func SS / TT / FF (ps)             +6.5 / +13.7 / +15.9 +11.4 / +235.0 /
                                                               +278.6 (internal);
                                                               outputs +7.7 / +13.4
                                                               / +15.5
hold, func FF / SS (ps)                   +4.1 / +10.1         +3.2 / +10.7
setup, shift SS (ps)                      +1,753.7             +1,720.5 (outputs)
hold, shift FF / SS (ps)                  +4.1 / +14.0         +3.2 / +10.7
cell area (um2), goal 8,600               8,516.4              8,530.7
power on the workload (mW), goal 52.0     48.50                48.53
registers, synthesized cells              9,129, 51,014        9,146, 51,194
cells added, removed, resized, moved      --                   94, 0, 2, 0
nets rerouted                             --                   24,847
clk_pix skew, insertion at SS (ps)        65.6, 337.8          64.9, 338.1
input lane capture insertion (ps)         100.3                100.5
input lane slack spread (ps)              14.2                 13.6
crossing paths; new path's slack SS, FF   1,137                1,138; +659.6, +746.9
static IR drop                            1.26%                1.26%
wire length (um), vias                    263,117, 548,124     265,292, 550,335
bench, coverage (lines, branches)         --                   17 of 17, 100%, 99.4%
mutants, control mutants                  --                   30 of 30, 17 of 20
========================================= ==================== ====================

Run 24's column is copied from release-1.3.rst. Sign-off gives setup to
registers and to output ports as separate items; run 37's column gives both,
and its worst func setup at SS with the output ports counted is tx2's
+7.7 ps, above the +4.2 ps that release 1.1 set. The
skew, insertion, lane and crossing figures are from ``make
eco-timing-report`` (build/hdrr_eco/reports/timing_SS.rpt, timing_FF.rpt).

Own checks on run 37's database (``make -k eco-own-checks NUM_THREADS=4``,
then ``make -k eco-handoff-compare eco-gray-mix NUM_THREADS=4``): xcheck on
the final netlist, latency, scan shift (8 of 8 chains: 1,322 x 3 and 1,321
x 3 on clk_pix, 59 on clk_rx, 1,146 on hclk), check-chains, timing report at
SS and FF, hold buffers, clock gating, the hand-off compare (LEF and pin
order equal release 1.2's) and eco-gray-mix (15 moves, 15 mixed captures, 0
errors at each of two phases) pass.

The first ``make eco-own-checks`` ran the hand-off, whose rule for the
timing reports calls ``make timing-report`` in a sub-make; make passes no
``-o`` to a sub-make, so that call rebuilt the flow from floorplan to global
route in the ECO folder from the patched synthesis, as in run 30, and
overwrote the ECO's chain list and the route stage's log before it was
stopped in the detailed route. It did not reach 5_route.odb or any later
file; sign-off had read them already. The commit after 8f22f61 passes the
kept stage files to that sub-make (STAGE_KEEP in flow/handoff.mk). The
stray stage files were deleted, and the chain list was restored from a rerun
of the edit step at 8 threads into a scratch folder, whose database was
byte-identical to the run's eco_1_edit.odb. The chain checks above had run
on the ECO's list before the rebuild. The route figures of run 36 were
taken from its log before it was overwritten.

release-1.3-eco.png is drawn again from run 37's GDS by the command line of
``make eco-picture`` (94 new cells and 2,576 wire segments of the 163 nets
whose pins the ECO changed).

Still open: the release run of release 1.3, one ``make signoff
SIGNOFF_FLAGS=--record`` from a clean checkout and an empty build folder,
then ``signoff run signoff/hdrr_eco.toml --release``. Run 37 ran its stages
at three commits in one build folder (81703c5, 8f22f61, and the own checks
from the working tree of the commit that follows), so it does not stand in
for it.
