===========
Release 1.2
===========

Release 1.2 gates the clocks that ran without doing work in release 1.1:
the five table SRAMs, the table synthesis engine while it is idle, and the
computing stages of the pixel path in blanking (the specification, Clock
gating and test). Its database is run 24, one ``make signoff
SIGNOFF_FLAGS=--record`` in a fresh clone at 247c0ad with build/ linked to
an empty folder, from 03:01 to 05:18 UTC. It reached SIGNOFF PASS (28
checks; frozen, antenna, rebuilt, levels, faults and record had nothing to
judge) with all five goals, and every own check that ``make signoff`` runs
passed.

Run 25 was ``signoff run signoff/hdrr.toml -D build=build/hdrr -j 8 --out
build/signoff/release --release`` on run 24's build folder at 171541d, the
release commit, which differs from 247c0ad only in documents, runs/ and
runs/signoff.csv. It printed::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS hdrr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Run 24 stopped once, at the hand-off. Its last step before sign-off
compares doc/pin_order.rst with the pins of the final database, and the
table was still release 1.1's::

    doc/pin_order.rst differs from the pins of build/hdrr/final.odb, see build/hdrr/pin_order.rst

The new netlist is 63 cells larger after synthesis, so the floorplan's 52%
utilization gave a die 0.108 um wider (191.538 um against 191.43), and 161
of the 199 pins moved east by 0.048 to 0.144 um, in the same order and on
the same edges. The commit message of d4101fc gives 22 pins, which was a
miscount. The table was regenerated from that build (d4101fc, documents
only), and ``make signoff SIGNOFF_FLAGS=--record`` resumed in the same
build folder at d4101fc. It rebuilt only the pin order, the hand-off and
what follows, since no stage's inputs changed. Integration must take the
new LEF and pin order.

After the run, ``make hold-buffers`` and ``make clock-gating`` were first
started side by side in the build folder and one of them stopped on the
other's temporary hash file, and a second call with NUM_THREADS=8 rewrote
global_place.hash, whose inputs name the thread count, and started global
placement again. It was stopped within seconds, before it wrote a database
(3_1_place_gp.odb and everything after it kept their times and contents),
and global_place.hash was written back with the run's own 4 threads and its
old time. The reviews then ran one at a time at NUM_THREADS=4 without
rebuilding any stage.

Results against release 1.1
---------------------------

Sign-off's figures are from build/signoff/full/report.json of each run,
hold buffers from ``make hold-buffers``, skew and insertion from ``make
timing-report`` (SS) and the share from ``make clock-gating``.

=========================================  ==================  ==================
figure                                     run 13 (1.1)        run 24 (1.2)
=========================================  ==================  ==================
power on the workload at SS                63.9 mW             48.5 mW
macros, from their Liberty views           23.15 mW            10.77 mW
macros, given 4 mW each                    24.00 mW            24.00 mW
clock network                              5.71 mW             5.49 mW
sequential cells                           6.75 mW             5.11 mW
combinational cells                        4.26 mW             3.13 mW
registers behind a clock gate              4,671 of 9,123      8,013 of 9,129
clock gates                                101                 138
setup, func, SS                            +8.3 ps             +6.5 ps
hold, func, FF                             +5.0 ps             +4.1 ps
setup, shift, SS                           +1,818.0 ps         +1,753.7 ps
hold, shift, FF                            +3.1 ps             +4.1 ps
hold buffers (FF, func)                    6,181               5,054
standard-cell area                         8,518.5 um2         8,516.4 um2
placed cells                               58,701              57,979
synthesized cells                          50,950              51,014
die                                        191.43 x 119.61 um  191.538 x 119.61 um
wire length                                256,357 um          263,117 um
clk_pix skew and latest insertion, SS      54.9, 331.7 ps      65.6, 337.8 ps
capture insertion, spread, SS              95.0, 11.5 ps       100.3, 14.2 ps
lanes, worst setup and hold at SS          +10.1, +11.9 ps     +8.1, +11.5 ps
IR drop                                    1.26%               1.26%
DRC markers in stock rules (not judged)    35,617 in 16 rules  34,472 in 14 rules
mutants (all, control)                     30 of 30, 19 of 20  30 of 30, 18 of 20
branch coverage                            313 of 314          319 of 321
=========================================  ==================  ==================

Of the 5,054 hold buffers, 1,172 serve scan inputs (893 in run 13), 687
macro inputs (1,039), 906 output ports (1,818) and 2,289 other endpoints
(2,431), each shared buffer counted with its worst class. ``make
clock-gating`` by unit:

==========================  =========  =====  ======  =====
unit                        registers  gated  share   gates
==========================  =========  =====  ======  =====
receive and elastic buffer  116        22     19.0%   2
luma path                   189        92     48.7%   5
chroma path                 178        132    74.2%   5
reconstruction              2,489      1,727  69.4%   20
transmit lanes              53         0      0.0%    0
table synthesis engine      2,494      2,492  99.9%   32
AHB slave and variables     3,589      3,548  98.9%   74
resets and clock muxes      21         0      0.0%    0
total                       9,129      8,013  87.8%   138
==========================  =========  =====  ======  =====

The gate counts include the SRAM gates (two in each of the luma and chroma
paths, one in the engine). Run 13 had 51.2%. The ungated registers and
their reasons are in the specification (Ungated registers).

The worst func setup path at SS is now in the reconstruction
(u_recon.gen_colour[0].u_v_product.multiplier[9]_reg to
u_recon.gen_colour[2].partial[78]_reg, +6.5 ps), and the worst hold at FF
in both modes is luma_tse_wdata[30]_reg into the luma bank B macro's
wd_in[30] (+4.1 ps). The tree's detailed route took 61 minutes (3,681 s).

Power by macro
--------------

The macros' own Liberty power fell from 23.15 to 10.77 mW
(power/instances.tsv, total_w). The forward-curve SRAM and the idle banks
are clocked only for the engine's accesses, and the active banks only for
the 27,136 active words of the workload's 50,812.

=========================  ==============  ===========  ===========
instance                   macro           run 13 (mW)  run 24 (mW)
=========================  ==============  ===========  ===========
u_luma.u_bank_a.u_macro    luma, bank A    3.325        1.046
u_luma.u_bank_b.u_macro    luma, bank B    3.329        1.016
u_chroma.u_bank_a.u_macro  chroma, bank A  3.324        1.013
u_chroma.u_bank_b.u_macro  chroma, bank B  3.328        0.982
u_tse.u_fwd.u_macro        forward curve   3.325        0.194
u_eb.u_buf.u_macro         register file   6.521        6.522
=========================  ==============  ===========  ===========

The workload runs 50,923 clk_pix cycles with two regenerations of 20,650
cycles each, so the engine is busy for about 81% of it and its gates save
little there, and both banks of each table serve as the active one in turn
as the sets swap. At the requirements' frame (4,400 x 2,250 cycles, 84%
active) with one regeneration a frame, the engine would be busy for 0.2% of
the cycles. Scaling the run-24 figures by those shares, as an estimate only:
the four banks' clock-edge power (3.4 mW without leakage) rises by 84/53.4
to about 5.3 mW, the gated stages of the pixel path (u_luma, u_chroma and
u_recon take 6.9 mW in all) rise by up to about 2 mW, and the engine's cells
and the clock buffers under its gates (about 3 mW) fall nearly to their
leakage. That gives about 50 mW. It rests on the macros' typical-only views
and on a zero-delay activity, like sign-off's figure, and was not
simulated.

Clock network
-------------

The tree has 138 gates, 133 on the way to registers and five on the SRAM
pins. The tree stage printed, for each table SRAM::

    u_chroma.u_bank_a.u_macro/clk through u_chroma.u_bank_a.u_gate.u_icg on delaynet_18_clk_pix, 51.8 um away,
        gate 73.3 ps, clock at 301.6 ps for 302.1 ps
    u_chroma.u_bank_b.u_macro/clk through u_chroma.u_bank_b.u_gate.u_icg on clknet_leaf_14_clk_pix, 23.0 um away,
        gate 66.0 ps, clock at 329.0 ps for 326.5 ps
    u_luma.u_bank_a.u_macro/clk through u_luma.u_bank_a.u_gate.u_icg on clknet_1_0_0_clk_pix_regs, 62.6 um away,
        gate 66.6 ps, clock at 308.0 ps for 312.6 ps
    u_luma.u_bank_b.u_macro/clk through u_luma.u_bank_b.u_gate.u_icg on clknet_1_0_0_clk_pix_regs, 49.6 um away,
        gate 73.3 ps, clock at 310.5 ps for 310.4 ps
    u_tse.u_fwd.u_macro/clk through u_tse.u_fwd.u_gate.u_icg on delaynet_3_clk_pix, 56.5 um away,
        gate 77.9 ps, clock at 317.4 ps for 326.2 ps

and for the gated branches::

    gated branches: free-running median 311.3 ps, registers from 273.4 to 359.9 ps
    gated branches: 8 gates moved, registers from 289.2 to 356.2 ps

The register file's clock pins hang on leaves as in 1.1. At SS the tree
reaches the registers from 272.2 to 337.8 ps (65.6 ps of skew), against
80 and 350 ps allowed.

Trial runs of the tree stage
----------------------------

Runs 16 to 23 took the new RTL from synthesis (runs 16 and 17) or from run
17's placement (runs 18 to 23) to global route, each in a build folder of
its own with 4 threads, to judge the tree before the release run. Figures
are placement estimates from the tree stage (M5 clock wiring), or the
global-route stage's own report; none of these runs was routed in detail.

Run 16 had only the SRAM gates and the two small-group gates. The tree
stage hung each macro's gate as planned, and the stage log read, for
example::

    u_luma.u_bank_a.u_macro/clk through u_luma.u_bank_a.u_gate.u_icg on delaynet_14_clk_pix,
        32.7 um away, gate 64.5 ps, clock at 290.5 ps for 301.9 ps

The gate's delay, measured with its clock pin on the pin's own leaf, was
60 to 65 ps, so a gate hung on the leaf itself would have clocked the
macros that much late. Hold repair inserted 3,725 buffers in the three
repair steps against 4,892 in run 13.

Run 17 had the whole RTL. Setup met at global route (WNS 0.0 ps), but the
tree came out with 94 ps of skew at placement, from 273.3 ps
(luma_tse_wdata[62]_reg) to 367.6 ps (u_tse.count[8]_reg), against 51 ps
in run 13 at the same point. Grouping the registers by the gate above them
showed the cause: the tree builder hangs a gate as one more sink and leaves
the gate's own delay out of its branch, so every small gate's registers
came one gate delay late::

    latest   earliest  mean     regs  gate CLK  gate
    367.6    367.4     367.5    14    291.3     u_tse.u_count_gate.u_icg
    359.8    358.4     359.0    28    280.0     u_recon.gen_stage_gate[14].u_gate.u_icg
    356.0    355.7     355.8    10    279.9     u_luma.u_index_gate.u_icg
    335.1    300.2     312.7    1035  --        (free-running)

Run 13 had the same effect with fewer small gates (up to 351 ps). The
tree builder's -balance_levels option (run 18) gave the same tree. Sizing
every gate up to ICGx2, x3 or x4 moved all arrivals by about 8 ps and left
the spread as it was.

Runs 19 to 23 tried moving the late gates to earlier tree nets after the
tree is built:

===  ==================================================  =========  ===========  =================
run  rule                                                 moved      span (ps)    WNS at grt (ps)
===  ==================================================  =========  ===========  =================
19   to the median of the free-running registers, no      44         239.6 to     --
     check, any number of gates a net                                361.9
20   to the median, each move checked, one gate a net     18         273.4 to     -20.7
                                                                     352.8
21   as run 20, a second round                            20         273.4 to     stopped at the
                                                                     352.8        tree stage
22   to the median, checked, three gates a net, two       27         289.2 to     -21.5
     rounds                                                          345.9
23   into a window of -30 to +35 ps around the median,    8          289.2 to     0.0
     checked, three gates a net, two rounds                          356.2
===  ==================================================  =========  ===========  =================

Run 19 piled up to nine gates on one net, and the added pins and wire made
everything below those nets later, the register file's read clock among
them. Runs 20 and 21 ran out of nets, since every net within 40 um of the
chroma path's clamp gate already carried one gate. Moving a gate to the
median takes slack from the paths into its registers. In run 20 the worst
path at global route ran into the square root's step registers, whose gate
had moved 42 ps earlier::

    Startpoint: u_recon.gen_root_step[7].root[0]_reg
    Endpoint: u_recon.gen_root_step[9].remainder[7]_reg
                      325.0  325.0   clock network delay (propagated)
                      296.2 1138.0   clock network delay (propagated)
                             -20.7   slack (VIOLATED)

The window of run 23 moves a gate only as far as its registers stand
outside, 8 to 14 ps. It gave 68 ps of skew at placement (289.0 to 357.1 ps
on the tree stage's database) and met setup at global route, with 4,821
buffers from the three hold repairs. That is the committed rule (the
specification, Clocking).

GATE.S.1 markers of release 1.1
-------------------------------

Release 1.1 listed 22 GATE.S.1 (gate spacing) markers in run 13's top row,
at a half-width filler, as new against release 1.0. We traced them on run
13's final.gds and on run 14's, the rebuild of 1.0, by running only that
rule of sign-off's deck (copied from its drc/deck.drc into a scratch
folder) on the whole die instead of sign-off's 48 windows.

Both runs have them. Run 13 has 66 markers at 6 places and run 14 has 44 at
4. Each place but one is a lone FILLERxp5_ASAP7_75t_R between two cells in
the top row, R0, with no row above. The kit's layout of that filler ends
its one gate 0.5 nm below those of BUFx2_ASAP7_75t_R and
TIEHIx1_ASAP7_75t_R::

    FILLERxp5_ASAP7_75t_R  gate (0.017,-0.005;0.037,0.275)
    BUFx2_ASAP7_75t_R      gates up to y = 0.2755

The rule then sees the two outer gates, 88 nm apart, past the end of the
filler's gate, and cutting the marker by the fins gives 11 boxes a place.
In an inner row the mirrored row above covers the gate ends, and the same
three masters in the same order (row 424 of run 13) give no marker. A lone
row of kit cells in that order gave the same 11 markers a place, and none
with a mirrored row above or a two-site filler in between. The sixth place,
at (170.3, 46.4) beside a placement blockage, is the same in both runs and
was not traced further.

Only one of sign-off's windows reaches the top row, the same square (x 10.4
to 19.8 um) in both runs. Run 13's placement put a place inside it, and run
14's did not. Release 1.0 therefore had the same markers, outside the
sampled windows. Sign-off counts GATE.S.1 among the rules that the kit's
stock blocks break (drc_stock_markers) and does not judge it. The cause is
the kit's filler, not a flow step, so the flow is unchanged. Moving the
cells by hand on a copy of run 13 so that a two-site filler took the gap
removed the two places in the window and left the others, which shows the
cause but is not a fix we apply.
