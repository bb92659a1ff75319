===============================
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

Stage times
-----------

==========================  =========
stage                       seconds
==========================  =========
synth                       111
floorplan                   74
global_place                220
place                       347
cts                         222
cts_repair                  369
cts_shift                   92
global_route                1,499
global_route_shift          211
detail_route                9,562
eco (extract, func, shift)  326
final                       95
stream                      27
views (SS, TT, FF)          273
stage reports               524
hold loss reports           223
sign-off                    1,422
own checks                  376
==========================  =========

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
