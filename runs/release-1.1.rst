==========================================================
Release 1.1: scan chains ordered on the clock tree, run 13
==========================================================

Release 1.1 changes the flow only. The RTL stays at ddac591, and the
testbench is the locked one that judged release 1.0. Against release 1.0
(2950f93) the flow differs in three ways and the sign-off
configuration in one:

* 25c05a6: a new stage, ``scan_order`` (flow/scripts/scan_order.tcl), runs
  on the built tree before the first hold repair and stitches every chain
  again so that the flops of one clock leaf follow each other (the
  specification, Clock gating and test, gives the order and its rules).
  Output registers whose QN also drives a functional output port get an
  isolation buffer between QN and the next SI. The stitch after global
  placement now removes the buffers that it leaves without a load, which
  were the 43 BUFx2 place5410 to place5452 of runs 10 and 11, and a load
  check (flow/scripts/check_loads.tcl) stops global placement and the final
  stage on any standard cell that drives nothing outside the exempt
  classes. scripts/check_chains.tcl and ``make check-chains`` check the
  chains of the final database, one run per clock leaf included.
* 5b39be0: in the shift SDC, scan_en's case analysis comes after the port
  budgets, so that the flow's timing sessions count the budgets from the
  same register as sign-off (handoff.rst, Shift mode, flow against
  sign-off).
* 2507e59: the tree stage centres each forwarded lane clock on its data
  after the whole delay buffers, by swapping chain buffers to their RVT
  twins.
* signoff/hdrr.toml: a ``[[goal]]`` on cell_area_um2 of at most 8,600 um2.

Run 13: make signoff from empty
===============================

Run 13 is one ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
7dcdfda, with build/ linked to a new, empty folder and the lock beside the
clone, on 15 cores with 4 threads up to placement and 8 after. 7dcdfda
differs from 2507e59, the last commit that changed a stage's input, in
doc/integration.rst and runs/handoff.rst only. It started at 20:35 UTC and
make ended with status 0 at 22:32, after 1 hour 57 minutes. Run 14 (below)
shared the cores for most of that time, and the detailed route took 3,551
s, against 2,996 s in run 11::

    SIGNOFF PASS hdrr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  goals        4 of 4 items passed, 0 s
    XCHECK PASS (2 s)
    XCHECK PASS (19 s)
    XCHECK PASS (35 s)
    LATENCY PASS (1 s)
    SCAN PASS (53 s)
    check-floorplan: all passed
    check-chains: all passed
    timing report SS: pass
    timing report FF: pass
    handoff sdc check SS hdrr_func_SS.sdc: pass
    handoff sdc check TT hdrr_func_TT.sdc: pass
    handoff sdc check FF hdrr_func_FF.sdc: pass
    handoff sdc check SS hdrr_shift_SS.sdc: pass
    handoff sdc check TT hdrr_shift_TT.sdc: pass
    handoff sdc check FF hdrr_shift_FF.sdc: pass

The goals passed with the rest: cell area 8,518.5 um2 against at most
8,600, and the die 22,896.9 um2 against at most 23,100. The lock check
passed (3 of 3 items). The run wrote runs/signoff.csv. The load check
found no unloaded cell after global placement (exempt: 2,606 taps, 2 tie
cells, 6 macros) and none in the final database (exempt: 2,606 taps, 34,517
fill, 41,444 decaps, 94 tie cells, 501 clkload cells, 6 macros). The scan
shift passed on all eight chains of the final netlist with the new chain
list.

``make check-loads-selftest`` (tests/check_loads/selftest.tcl, part of
``make ci``) adds one BUFx2 on a scan flop's QN whose output drives nothing
and requires the load check to fail on it. On run 13's globally placed
database, after the run::

    cells without a load: 0; exempt: tap 2606, fill 0, decap 0, tie 2, clkload 0, macro 6
    cells without a load: 1; exempt: tap 2606, fill 0, decap 0, tie 2, clkload 0, macro 6
    check-loads-selftest: the check failed as it should: 1 standard cells drive nothing: unloaded_probe (BUFx2_ASAP7_75t_R)
    check-loads-selftest: pass

Run 15: the release run
=======================

Release 1.1 is commit 7b90ac2, which differs from run 13's 7dcdfda in
README.md, doc/, runs/ and a reason text in signoff/hdrr.toml, none of them
an input to a stage. In run 13's clone, moved to 7b90ac2 with its build
folder kept, ``signoff run signoff/hdrr.toml -D build=build/hdrr -j 8
--out build/signoff/release --release`` ran from 23:17 to 23:29 UTC and
passed the release bars::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS hdrr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the run's figures with runs/signoff.csv, which
run 13 wrote.

Run 14: release 1.0 rebuilt
===========================

Run 14 rebuilt release 1.0 beside run 13, as the README says it is rebuilt:
a fresh clone checked out at 2950f93, build/ linked to a new, empty folder,
then ``make hold-buffers timing-report`` and, once that had passed, ``make
signoff`` without ``--record``. It reached SIGNOFF PASS (29 checks), every
own check of release 1.0 passed, and its sign-off figures equal those that run 11 wrote to runs/signoff.csv at
2950f93 in every one of the 16 recorded figures. Run 11's build folder did
not survive a change of machine, so run 14 serves as its stand-in for the
figures below that run 11's records did not keep, the hold-buffer classes
in shift mode and slack at TT among them.

Run 11 against run 13
=====================

Slack, clocks, power and drop are sign-off's, with its own extraction and
5% OCV; the lane, capture and clock-tree figures are from our timing report
on the views' SPEF; hold buffers are ``make hold-buffers`` at FF. The run 11
column was read on run 14, which equals run 11 in every figure that run 11
recorded.

=========================================  ====================  ====================
figure                                     run 11 (release 1.0)  run 13 (release 1.1)
=========================================  ====================  ====================
verdict                                    SIGNOFF PASS          SIGNOFF PASS
placed cells (sign-off placement)          63,798                58,701
hold buffers                               11,246                6,181
  serving scan inputs, func / shift        6,539 / 6,539         893 / 893
  serving macro inputs, func / shift       1,058 / 1,058         1,039 / 1,039
  serving output ports, func               1,899                 1,818
  serving other endpoints, func / shift    1,750 / 3,649         2,431 / 4,249
scan links across clock leaves             5,280 of 9,103        633 of 9,103
flop-to-flop scan length                   17,830 um             21,346 um
SI pins failing hold without buffers, FF   1,652                 148
standard-cell area                         8,888.9 um2           8,518.5 um2
utilization, routed                        58.3%                 56.6%
wire length                                259,184 um            256,357 um
vias                                       567,635               545,768
setup, func SS / TT / FF                   +4.2 / +11.5 / +14.1  +8.3 / +14.9 / +16.2
setup, shift SS / TT / FF                  +1,823.9 / +2,204.5   +1,818.0 / +2,199.1
                                           / +2,424.6            / +2,417.5
hold, func SS / TT / FF                    +17.6 / +11.2 / +3.1  +10.6 / +5.4 / +5.0
hold, shift SS / TT / FF                   +12.5 / +7.1 / +2.5   +11.2 / +9.0 / +3.1
worst setup path, func SS                  tx0_data[14] output   u_tse.knot_index[1]
                                                                 to u_tse.knot_x[9]
clk_pix insertion, latest, SS / FF         330.3 / 217.3 ps      331.7 / 216.9 ps
clk_pix skew, SS / FF                      53.4 / 42.2 ps        54.9 / 42.0 ps
clock skew, port skew (sign-off)           114.2, 66.8 ps        106.7, 60.8 ps
clock slew, worst (sign-off)               48.8 ps               46.7 ps
input lane capture insertion, SS           91.3 to 95.5 ps       91.2 to 95.0 ps
input lane setup slack spread, SS / FF     11.7 / 6.2 ps         11.5 / 6.2 ps
input lane hold slack spread, SS / FF      8.7 / 6.0 ps          8.8 / 6.0 ps
lane setup slack tx0, tx1, tx2, SS         +4.2, +6.9, +4.5      +10.1, +11.2, +10.5
lane hold slack tx0, tx1, tx2, SS          +19.1, +17.6, +19.6   +12.0, +12.1, +11.9
lane offset spread tx0, tx1, tx2, SS       5.6, 4.7, 5.1 ps      4.5, 3.7, 4.3 ps
worst crossing slack, SS / FF              +588.5 / +727.7 ps    +587.2 / +706.8 ps
power on the workload, SS                  64.0 mW               63.9 mW
  of it leakage, clock network, macros     1.16, 5.72, 47.2 mW   1.16, 5.71, 47.2 mW
static IR drop                             1.26% (7.9 mV)        1.26% (7.9 mV)
DRC stock markers not judged               35,681                35,617
router violations                          0                     0
=========================================  ====================  ====================

Setup and hold are in ps. Hold buffers serve the class of the endpoint
with the least hold slack in their fanout (hold-buffers.rst); the output
ports' class exists in func only, where the read-data path to hrdata is
timed, and in shift those buffers count as other endpoints. The scan
figures come from the scan_order stage's log. Run 14's lane and clock
figures equal those that run 11's records give (integration notes, Figures
of run 11).

What the new order gained
-------------------------

Hold buffers fell by 5,065 (45%) to 6,181, under the release's ceiling of
6,750, and 5,646 of the saved buffers had served scan inputs. The
remaining 893 on scan inputs sit where a chain must change leaf: 148 SI
pins would fail hold at FF without their buffers; of the 142 among them
that another flop feeds, none is fed from its own clock leaf, and 73 join
a gated and an ungated leaf. Cell
area fell by 370.4 um2 to 8,518.5 um2, under the goal of 8,600. The chains
grew by 3,516 um of wire, most of it on the hclk chain (2,397 to 4,662 um),
whose 142 leaves lie far apart, but the routed wire length fell by
2,827 um with the buffers. Power at SS on the workload fell by 0.1 mW; the
macros give 47.2 of the 63.9 mW in both runs.

Setup
-----

The worst func setup at SS is +8.3 ps, on u_tse.knot_index[1] to
u_tse.knot_x[9], which was run 11's worst register path too (+8.2 ps). The
transmit lanes, which set run 11's +4.2 ps at the tx0_data[14] pin, now
read +10.1 to +11.2 ps of setup and +11.9 to +12.1 ps of hold at SS, as the
lane clocks are centred on their data (2507e59).

At global route the worst path was inj_a[5]_reg to u_luma.product4[7]_reg,
-6.4 ps at SS (run 11: -3.9 ps on the same path). The launch register is
clocked 60 ps after the capture register, sits 31 um from the inverter that
its QN drives (7.9 fF on QN), and that RVT INVx1 drives ten loads over 21
um at a 153 ps slew. The scan order adds only the wire to the next SI,
2 um away. Setup is repaired last in the tree stage, on placement
parasitics with a 40 ps margin, and routing gave the path back: the
routed database read +8.3 ps at SS before the ECO, and no setup change was
made.

Hold margin
-----------

``make reports`` measured the change from global-route to extracted
parasitics on this run's database, at FF (build/hdrr/reports/hold_loss_*):

=========================  ==========  ==========
figure                     func        shift
=========================  ==========  ==========
endpoints within 40 ps     13,115      14,257
median change              -0.72 ps    -0.66 ps
1% worst                   -8.68 ps    -9.23 ps
0.1% worst                 -12.69 ps   -13.54 ps
worst                      -19.47 ps   -18.90 ps
lost more than 15 ps       5           6
worst slack, global route  +14.58 ps   +14.58 ps
worst slack, extracted     +4.98 ps    +3.14 ps
=========================  ==========  ==========

This is the same picture as run 9's, from which the specification (Hold
margins) derived 15 ps (-14.2 ps at the 0.1% rank, -18.0 ps worst), so the
margin stays at 15 ps. No endpoint missed hold once routed and extracted,
and the ECO made no swap in any of its steps.

Shift mode, flow against sign-off
---------------------------------

With 5b39be0 the flow's own shift sessions and the hand-off SDC check read
sign-off's shift figures on run 13's database (ps):

======  =========================  ===================  ========================
corner  sign-off setup, hold       stage report         hand-off check, project
                                   (final_shift)        and plain SDC
======  =========================  ===================  ========================
SS      +1,817.971, +11.246        +1,818.0, +11.2      +1,817.971, +11.246
TT      +2,199.138, +8.982         --                   +2,199.138, +8.982
FF      +2,417.469, +3.142         +2,417.5, +3.1       +2,417.469, +3.142
======  =========================  ===================  ========================

Pictures
--------

runs/units.png is run 13's final placement by unit (``make unit-picture``);
against release 1.0's picture the hold buffers (brown) thin out most in
the AHB slave and variables and in the table synthesis engine. The 44 cells in no unit are the
scan_isolation buffers. runs/layout.png shows
the routing layers M2 to M7 of the same database (``make picture``).

Stage times
-----------

Seconds, from build/hdrr/runtimes.txt, run 13 beside run 11. Run 14 shared
the cores with run 13 from its synthesis to its sign-off.

==========================  =========  =========
stage                       run 11     run 13
==========================  =========  =========
synth                       43         62
floorplan                   40         38
global_place                111        138
place                       166        198
cts                         104        147
scan_order                  --         9
cts_repair                  175        139
cts_shift                   44         48
global_route                572        398
global_route_shift          84         95
detail_route                2,996      3,551
eco (extract, func, shift)  132        139
final                       48         53
==========================  =========  =========

What was not checked
--------------------

Sign-off's DRC deck found 22 markers of GATE.S.1 (gate spacing) in run 13,
a rule with no marker in run 14. It does not judge the rule, which stock
blocks break too. All 22 lie in the top row at x = 10.68 to 10.76 um and
11.27 to 11.36 um, where a FILLERxp5 stands between a TIEHIx1 and a hold
buffer, and between two hold buffers. The cause was not traced further, and
no other FILLERxp5 was checked.

Run 13 was not rebuilt a second time, so its checkpoints were not compared
byte for byte with another build of the same commit. Run 11's database was
not available, so the run 11 column rests on run 14's rebuild; their 16
recorded figures are equal, but their checkpoints were not compared. The
hold buffers' classes are an attribution by the endpoint of least slack,
as in hold-buffers.rst, not a proof of which buffer a path needs.
