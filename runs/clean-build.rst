======================================
Runs 10 to 12: make signoff from empty
======================================

Run 12: the release run
=======================

Run 12 is one ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of
2950f93, the release commit, with build/ linked to a new, empty
folder and the lock beside the clone, on the same machine as run 11 and
with the same thread counts. 2950f93 changes only README.md, doc/, runs/
and signoff/pending against run 11's 225fcda. It started at 14:36 UTC,
while a CI run of the same commit took some of the cores, reached SIGNOFF
PASS after 1 hour 45 minutes, and make ended with status 0 after 1 hour 55
minutes (detailed route 3,197 s, sign-off 744 s, own checks 597 s)::

    SIGNOFF PASS hdrr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    XCHECK PASS (2 s)
    XCHECK PASS (15 s)
    XCHECK PASS (39 s)
    LATENCY PASS (1 s)
    SCAN PASS (62 s)
    check-floorplan: all passed
    timing report SS: pass
    timing report FF: pass
    handoff sdc check SS hdrr_func_SS.sdc: pass
    handoff sdc check TT hdrr_func_TT.sdc: pass
    handoff sdc check FF hdrr_func_FF.sdc: pass
    handoff sdc check SS hdrr_shift_SS.sdc: pass
    handoff sdc check TT hdrr_shift_TT.sdc: pass
    handoff sdc check FF hdrr_shift_FF.sdc: pass

With ``--release`` the lock check passed (2 of 2 items) and the record
check compared the run's figures with runs/signoff.csv, written by run 11
(18 of 18 items passed). The hand-off manifest names commit 2950f93.

Compared with run 11's build folder by cmp: synth.v, 2_floorplan.odb,
3_1_place_gp.odb, 3_place.odb, 4_1_cts.odb, 4_2_cts.odb, 4_cts.odb,
5_1_1_grt.odb, 5_1_grt.odb, 5_route.odb, final.odb and final.v are
byte-identical. final.gds differs only in the time stamps of its library
record and its 151 structure records; each of its 8,498,058 records is
otherwise the same. The SPEF of the views differs in its ``*DATE`` line
only. Of the hand-off's other files, the Liberty models, the LEF, the six
block SDCs, the pin order, both lane reports and the SS crossing report
have the same SHA-256 as run 11's. The FF crossing report differs in one
path's slack, shadow_set[456] into u_vars.holding_set[456], 748.9 ps
against 749.0 ps, from the same database and parasitics. Its cause was not
traced.

Run 11: signed off
==================

Run 11 is one ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
commit 225fcda, with build/ linked to a new, empty folder, on 15 cores with
4 threads up to placement and 8 after. Against run 10's commit it carries
the input lane's exclusion from the shift-mode hold repair after global
route (56f7092), the timing models written with ideal drives (ba9be31), and
documents and flow/trials/, which no stage reads. It started at 12:33 UTC,
reached SIGNOFF PASS after 1 hour 38 minutes, and make ended with status 0
after 1 hour 47 minutes, every own check passing::

    SIGNOFF PASS hdrr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    XCHECK PASS (2 s)
    XCHECK PASS (18 s)
    XCHECK PASS (38 s)
    LATENCY PASS (1 s)
    SCAN PASS (55 s)
    check-floorplan: all passed
    timing report SS: pass
    timing report FF: pass
    handoff sdc check SS hdrr_func_SS.sdc: pass
    handoff sdc check TT hdrr_func_TT.sdc: pass
    handoff sdc check FF hdrr_func_FF.sdc: pass
    handoff sdc check SS hdrr_shift_SS.sdc: pass
    handoff sdc check TT hdrr_shift_TT.sdc: pass
    handoff sdc check FF hdrr_shift_FF.sdc: pass

The lock check had nothing to judge because the clone had no lock folder
beside it, as the command's note says (``there is no ../shared/lock``); in
the project's own checkout it passes. The outline goal passed with the rest
(goals, 3 of 3): the die is 191.43 x 119.61 um, 22,896.9 um2 against at
most 23,100. The run wrote runs/signoff.csv.

The machine ran the stages two to three times as fast as run 10's, with the
same tools and thread counts. Run 10's build folder did not survive a
change of machine, so run 11's checkpoints could not be compared with it
byte for byte. An earlier attempt at ba9be31, whose stages read the same
inputs as 225fcda's, had found synth.v and every checkpoint up to
5_1_1_grt.odb byte-identical to run 10's before it was cut off in its
detailed route. Run 11's figures up to the first hold repair after global
route agree with it: 6,020 and 1,520 hold buffers from the tree stages, as
in runs 9 and 10, and 2,610 plus 19 functional and 1,047 plus 30 shift
buffers after global route.

Stage times
-----------

Seconds, from build/hdrr/runtimes.txt. The sign-off is from its folder's
creation to its report, the own checks from there to the end of make.

==========================  =========  =========
stage                       run 10     run 11
==========================  =========  =========
synth                       111        43
floorplan                   74         40
global_place                220        111
place                       347        166
cts                         222        104
cts_repair                  369        175
cts_shift                   92         44
global_route                1,499      572
global_route_shift          211        84
detail_route                9,562      2,996
eco (extract, func, shift)  326        132
final                       95         48
stream                      27         11
views (SS, TT, FF)          273        126
stage reports               524        229
hold loss reports           223        104
hand-off SDC (6 files)      --         166
sign-off                    1,422      642
own checks                  376        533
==========================  =========  =========

Run 10 against run 11
---------------------

Slack, power and drop are sign-off's. Hold is at FF unless marked.

====================================  =================  =================
figure                                run 10 (9abd073)   run 11 (225fcda)
====================================  =================  =================
verdict                               SIGNOFF PASS       SIGNOFF PASS
own checks                            timing report      all pass
                                      failed at SS
setup, func SS                        +3.9 ps            +4.2 ps
setup, shift SS                       +1,829.9 ps        +1,823.9 ps
hold, func FF                         +2.4 ps            +3.1 ps
hold, func TT                         +10.5 ps           +11.2 ps
hold, shift FF                        +0.3 ps            +2.5 ps
hold, shift SS                        +12.2 ps           +12.5 ps
input lane setup slack spread, SS     34.2 ps            11.7 ps
input lane setup slack spread, FF     15.2 ps            6.2 ps
placed cells                          63,821             63,798
hold buffers                          11,269             11,246
cell area                             8,890.6 um2        8,888.9 um2
utilization, routed                   58.3%              58.3%
die                                   22,896.9 um2       22,896.9 um2
wire length                           259,278 um         259,184 um
vias                                  568,500            567,635
router violations                     0                  0
DRC stock markers not judged          35,689             35,681
power on the workload at SS           64.0 mW            64.0 mW
static IR drop                        1.26% (7.9 mV)     1.26% (7.9 mV)
detailed route                        9,562 s            2,996 s
====================================  =================  =================

The 23 fewer cells are the 23 shift-mode hold buffers that run 10 put on
the input lane's capture paths. The worst setup path at SS is again the
tx0_data[14] output (+4.2 ps), with u_tse.knot_x[9] the worst register
endpoint (+8.2 ps). Worst func hold at FF is a scan input,
u_tse.u_div.bits[131]_reg/SI (+3.1 ps), and worst shift hold at FF is
scan_in[7] into shadow_set[862]_reg/SI (+2.5 ps).

Hand-off of run 11
------------------

``make signoff`` built the hand-off in build/hdrr/handoff/ (runs/handoff.rst
gives the manifest), and ``make handoff-sdc-check`` passed in both modes at
SS, TT and FF.

Run 10: make signoff from empty
===============================

Run 10 is one ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
commit 9abd073, with build/ linked to a new, empty folder, on 15 cores with
4 threads up to placement and 8 after. It started at 23:46 and reached
SIGNOFF PASS after 4 hours 22 minutes, then ran the own checks, of which
one failed, so make stopped with an error after 4 hours 28 minutes::

    SIGNOFF PASS hdrr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    XCHECK PASS (6 s)
    XCHECK PASS (59 s)
    LATENCY PASS (3 s)
    SCAN PASS (100 s)
    check-floorplan: all passed
    FAIL: rx setup slack spread at SS is 34.2 ps, above 30 ps
    timing report SS: 1 failed, see build/hdrr/reports/timing_SS.rpt
    timing report FF: pass

The outline goal passed with the rest (goals, 3 of 3): the die is
191.43 x 119.61 um, 22,896.9 um2 against at most 23,100. The run wrote
runs/signoff.csv.

Same as run 9
-------------

Run 9's checkpoints were still at hand. synth.v, 2_floorplan.odb,
3_1_place_gp.odb, 3_place.odb, 4_1_cts.odb, 4_2_cts.odb and 4_cts.odb came
out byte-identical, so nothing before global route depends on the build
folder's history. From global route on the flow changed (runs/hold-margin.rst),
so the later checkpoints differ. 5_1_1_grt.odb and 5_1_grt.odb were the same
bytes as the trial of the new global-route stages on run 9's 4_cts.odb.

Run 9 against run 10
--------------------

Slack, power and drop are sign-off's. Hold is at FF unless marked.

====================================  =================  =================
figure                                run 9 (8a49e8f)    run 10 (9abd073)
====================================  =================  =================
verdict                               SIGNOFF PASS       SIGNOFF PASS
setup, func SS                        +4.2 ps            +3.9 ps
setup, shift SS                       +1,842.4 ps        +1,829.9 ps
hold, func FF                         +0.3 ps            +2.4 ps
hold, func TT                         +7.2 ps            +10.5 ps
hold, shift FF                        +0.3 ps            +0.3 ps
hold, shift SS                        +15.8 ps           +12.2 ps
placed cells                          60,504             63,821
hold buffers                          7,952              11,269
cell area                             8,648.8 um2        8,890.6 um2
utilization, routed                   57.2%              58.3%
die                                   22,896.9 um2       22,896.9 um2
wire length                           254,692 um         259,278 um
vias                                  547,472            568,500
router violations                     0                  0
DRC stock markers not judged          35,360             35,689
power on the workload at SS           63.9 mW            64.0 mW
static IR drop                        1.26% (7.9 mV)     1.26% (7.9 mV)
detailed route                        7,819 s            9,562 s
====================================  =================  =================

The worst setup path at SS is now ``u_tse.knot_x[9]_reg`` in the engine
(+3.9 ps), ahead of tx0_data[14] (+4.3 ps).

The miss
--------

The input lane's capture registers take the 33 rx pins on one clk_rx leaf
so that their setup slack stays within 30 ps. At SS it spread from 347.2 to
381.4 ps (12.8 ps in run 9), and at FF over 15.2 ps. In the final netlist
23 of the 33 paths run through a hold buffer ahead of their input buffer,
numbered hold16916 to hold17227, which places them in the new shift-mode
repair after global route::

    rx_y[0] -> hold16916 (BUFx2_ASAP7_75t_R) -> input5545 (BUFx2_ASAP7_75t_R) -> rx_word[0]_reg/D

In shift the rx pins carry nothing, but the shift SDC gives every input a
budget against the mean clk_pix arrival, and the repair, with both corners
loaded, found 23 of the paths under its 15 ps margin. In
run 9, which had no such repair, the same paths read 15.4 ps and more of shift
hold at FF once routed. The fix leaves the lane out of the shift-mode repair
after global route (global_route_shift.tcl), with its reason in the script;
the tree stage's shift repair still covers it. The miss stands in
signoff/pending until the next run from empty.

A trial of the fixed stage on run 10's 5_1_1_grt.odb inserted 1,047 shift
hold buffers instead of 1,070, and the global-route reports read an input
lane setup slack spread of 15.4 ps at SS (33.1 ps in run 10 at the same
stage) and a worst shift hold of 12.1 ps at FF. It was not routed.
