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
