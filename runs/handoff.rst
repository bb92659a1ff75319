Hand-off views
==============

``make handoff`` (flow/handoff.mk) collects in build/hdrr/handoff/ what chip
integration needs from the final database: the GDS (final.gds), the LEF
abstract, Liberty at SS, TT and FF, the netlist (final.v), the SPEF, a plain
block SDC for each mode and corner, the pin order as CSV, and the crossing
and lane skew reports at SS and FF. MANIFEST.tsv names each file with the
stage and script that made it, its size and SHA-256, and the commit it was
taken at, marked -dirty when the tree has changes. The views, GDS and timing
reports are copied from the stages that already make them.

Run 11: make handoff and the SDC check
--------------------------------------

In run 11 (clean-build.rst) ``make signoff`` built the hand-off from the
final database at 225fcda, and the own checks ran ``make
handoff-sdc-check``. The manifest, without its SHA-256 column::

    # hdrr hand-off from build/hdrr at commit 225fcdab708245b4927e9ee08b40bb4133d1626c
    file               stage                script                       bytes
    final.gds          stream               flow/scripts/stream.py       77378446
    final.v            final                flow/scripts/final.tcl       7158375
    hdrr.lef           views_SS             flow/scripts/views.tcl       32507
    hdrr_SS.lib        views_SS             flow/scripts/views.tcl       147520
    hdrr_TT.lib        views_TT             flow/scripts/views.tcl       147019
    hdrr_FF.lib        views_FF             flow/scripts/views.tcl       146787
    hdrr.spef          views_SS             flow/scripts/views.tcl       82640571
    hdrr_func_SS.sdc   handoff_sdc_func_SS  flow/scripts/handoff_sdc.tcl 234554
    hdrr_func_TT.sdc   handoff_sdc_func_TT  flow/scripts/handoff_sdc.tcl 234442
    hdrr_func_FF.sdc   handoff_sdc_func_FF  flow/scripts/handoff_sdc.tcl 234218
    hdrr_shift_SS.sdc  handoff_sdc_shift_SS flow/scripts/handoff_sdc.tcl 81977
    hdrr_shift_TT.sdc  handoff_sdc_shift_TT flow/scripts/handoff_sdc.tcl 86267
    hdrr_shift_FF.sdc  handoff_sdc_shift_FF flow/scripts/handoff_sdc.tcl 81197
    pin_order.csv      pin_order            scripts/pin_order.tcl        10508
    crossings_SS.rpt   timing-report        scripts/timing_report.tcl    108794
    lane_skew_SS.rpt   timing-report        scripts/timing_report.tcl    1047
    crossings_FF.rpt   timing-report        scripts/timing_report.tcl    107666
    lane_skew_FF.rpt   timing-report        scripts/timing_report.tcl    1050

The pin order of the final database equalled doc/pin_order.rst, which
``make handoff`` requires. The SDC check, each mode and corner in sessions
of its own with the hand-off netlist, the SPEF of the views and the kit's
Liberty (slack in ps):

=====  ======  ==============  ==============  ===============  ==============  ==========  =======
mode   corner  setup, project  setup, plain    hold, project    hold, plain     exceptions  result
=====  ======  ==============  ==============  ===============  ==============  ==========  =======
func   SS      +4.233          +4.233          +17.617          +17.617         22, 22      pass
func   TT      +11.485         +11.485         +11.244          +11.244         22, 22      pass
func   FF      +14.053         +14.053         +3.080           +3.080          22, 22      pass
shift  SS      +1,818.079      +1,818.079      +19.548          +19.548         2, 2        pass
shift  TT      +2,201.176      +2,201.176      +10.763          +10.763         2, 2        pass
shift  FF      +2,422.129      +2,422.129      +4.610           +4.610          2, 2        pass
=====  ======  ==============  ==============  ===============  ==============  ==========  =======

In func these equal sign-off's figures. In shift they differ from
sign-off's (+1,823.9 ps setup at SS, +2.5 ps hold at FF), as they did in
run 9 (+2.9 against +0.3 ps of hold at FF). The check compares the plain
SDC with the project's SDC in the same kind of session, not with sign-off.
The cause was traced later and is in `Shift mode, flow against sign-off`_.

The Liberty models of run 11 are the first written with ideal drives
(`Driving cell in the timing models`_). The figures of the sections below
are those of runs 9 and 10, as each says.

Shift mode, flow against sign-off
---------------------------------

On run 12's final database (byte-identical to run 11's), sign-off read
+1,823.9 ps of setup at SS and +2.5 ps of hold at FF in shift mode. The
flow's own stage report read +1,818.1 and +1.2 ps, and the hand-off SDC
check, whose sessions keep scan_en at 1, read +1,818.1 and +4.6 ps. Func
agreed to the last digit.

We compared the worst paths line by line. Parasitics are not the cause:
sign-off's parasitics/FF.spef equals views/hdrr.spef apart from its date
line. Nor are the clock muxes. The worst hold path at FF, scan_in[7] to
shadow_set[862]_reg/SI, has the same capture clock (203.9 ps, through the
same mux cells and the same clock gate) and the same data path on both
sides. The one line that differs is the input external delay, that is the
register that the port budgets count from:

=========  ==============================  ============================  ======
side       reference register (FF)         input external delay, min     slack
=========  ==============================  ============================  ======
sign-off   u_luma.product4[7]_reg          161.5 ps                      +2.5
flow       u_tse.u_div.bits[233]_reg       160.2 ps                      +1.2
=========  ==============================  ============================  ======

At SS the setup budget counts from u_tse.walk_next_word[46]_reg for
sign-off (clock arrival 304.5 ps) and from u_recon.luma_delay[244]_reg for
the flow (298.7 ps), and those 5.8 ps are the whole setup difference.

The cause is the order of the shift SDC. It set scan_en's case analysis
before ``at_mean_arrival clk_pix``. With the ICG's SE held at 1, OpenSTA
passes no edge through the clock gates, so the mean left out every gated
register: at FF it covered 4,452 clock pins at 174.349 ps, against 9,123
pins at 176.254 ps with scan_en released. Sign-off's clk_pix arrival in
shift at FF is 176.254 ps, the mean over all registers. The flow releases
scan_en only after the SDC is read, when the reference register is already
chosen. The specification (Hold margins) wants the budgets to count from
the same register as sign-off's, so sign-off's figures are the intended
ones, and the flow was pessimistic by 1.3 ps of hold and 5.8 ps of setup.

The fix (5b39be0) moves scan_en's case analysis after the port budgets in
flow/sdc/hdrr_shift.sdc; test_mode stays before them, since it selects the
clock muxes. By-hand OpenROAD sessions on run 12's final.odb and SPEF, one
corner each, with scan_en released after the SDC as the flow does:

====================================  ============  ==========  ============  ==========
session                               setup SS      hold SS     setup FF      hold FF
====================================  ============  ==========  ============  ==========
SDC of run 12, as the stage report    +1,818.079    +9.089      +2,422.129    +1.179
SDC of run 12, scan_en kept at 1      +1,818.079    +19.548     +2,422.129    +4.610
scan_en after the budgets             +1,823.860    +12.489     +2,424.643    +2.474
sign-off (run 12)                     +1,823.860    +12.489     +2,424.643    +2.474
====================================  ============  ==========  ============  ==========

The hand-off SDC check kept scan_en at 1 after reading, so it left the
gated registers untimed. It now releases scan_en in shift as the flow's
sessions do. Run that way on run 12's hand-off netlist and SPEF with the
fixed project SDC, it read +2,424.643 ps of setup and +2.474 ps of hold at
FF. The integration notes (Port budgets) tell a parent to do the same.
The TT corner was not read by hand; run 13 below reads all three.

Run 13: the hand-off of release 1.1
-----------------------------------

In run 13 (release-1.1.rst) ``make signoff`` built the hand-off from the
final database at 7dcdfda, which carries the fixed shift SDC and the fixed
check, and the own checks ran ``make handoff-sdc-check``. The manifest,
without its SHA-256 column::

    # hdrr hand-off from build/hdrr at commit 7dcdfda07cf3f787a6f6704a75a7c999549eff4b
    file               stage                script                       bytes
    final.gds          stream               flow/scripts/stream.py       74998310
    final.v            final                flow/scripts/final.tcl       6757747
    hdrr.lef           views_SS             flow/scripts/views.tcl       32507
    hdrr_SS.lib        views_SS             flow/scripts/views.tcl       147517
    hdrr_TT.lib        views_TT             flow/scripts/views.tcl       147026
    hdrr_FF.lib        views_FF             flow/scripts/views.tcl       146794
    hdrr.spef          views_SS             flow/scripts/views.tcl       79130928
    hdrr_func_SS.sdc   handoff_sdc_func_SS  flow/scripts/handoff_sdc.tcl 234442
    hdrr_func_TT.sdc   handoff_sdc_func_TT  flow/scripts/handoff_sdc.tcl 234442
    hdrr_func_FF.sdc   handoff_sdc_func_FF  flow/scripts/handoff_sdc.tcl 234554
    hdrr_shift_SS.sdc  handoff_sdc_shift_SS flow/scripts/handoff_sdc.tcl 80305
    hdrr_shift_TT.sdc  handoff_sdc_shift_TT flow/scripts/handoff_sdc.tcl 77185
    hdrr_shift_FF.sdc  handoff_sdc_shift_FF flow/scripts/handoff_sdc.tcl 86935
    pin_order.csv      pin_order            scripts/pin_order.tcl        10508
    crossings_SS.rpt   timing-report        scripts/timing_report.tcl    108793
    lane_skew_SS.rpt   timing-report        scripts/timing_report.tcl    1053
    crossings_FF.rpt   timing-report        scripts/timing_report.tcl    107667
    lane_skew_FF.rpt   timing-report        scripts/timing_report.tcl    1052

The SDC check, each mode and corner in a session of its own with the
hand-off netlist, the SPEF of the views and the kit's Liberty, scan_en
released in shift (slack in ps). Project and plain SDC read the same in
every row, and every figure equals sign-off's on the same database:

=====  ======  ==========  =======  ==========  =======
mode   corner  setup       hold     exceptions  result
=====  ======  ==========  =======  ==========  =======
func   SS      +8.300      +10.605  22, 22      pass
func   TT      +14.918     +5.394   22, 22      pass
func   FF      +16.177     +4.984   22, 22      pass
shift  SS      +1,817.971  +11.246  2, 2        pass
shift  TT      +2,199.138  +8.982   2, 2        pass
shift  FF      +2,417.469  +3.142   2, 2        pass
=====  ======  ==========  =======  ==========  =======

The flow's own shift stage reports (final_shift_SS and final_shift_FF)
read +1,818.0 and +11.2 ps at SS and +2,417.5 and +3.1 ps at FF, the same
to their one decimal. The difference that release 1.0 showed is gone.

Runs 9 and 10: building the hand-off
------------------------------------

The figures below are from run 9's final database, built at 8a49e8f. We ran
the scripts (flow/scripts/handoff_sdc.tcl,
flow/scripts/handoff_sdc_check.tcl, flow/scripts/views.tcl and
scripts/pin_order.tcl) directly on a snapshot of run 9's build folder, one
corner a session, the SDC comparison in the same loop as the
``handoff-sdc-check`` target, and views.tcl on a separate build folder that
links run 9's final.odb. The make rules were checked with ``make -n`` only,
so ``make handoff`` and ``make handoff-sdc-check`` themselves were not run,
and the timing report was not run again: its figures here are those of run
9's own reports (runs/timing-report.rst).

Block SDC
---------

The project's SDC finds its crossing and clock-mux objects with OpenSTA's
graph queries and takes its port budgets from ``at_mean_arrival``, a
procedure that the sign-off command ships, neither of which a parent's
timing tool has. flow/scripts/handoff_sdc.tcl reads the final database, the
SPEF and one mode's SDC at one corner, the SPEF first as sign-off does, and
records every exception command as it is made, with its objects by full name
and the comment above it in the project's SDC as its reason. Clocks, port
delays, drive, load and derates come from OpenSTA's write_sdc, whose
exceptions are dropped, since they carry no reason. Units are ps and fF, as
the project's SDC and the kit's Liberty use, and the file says so with
``set_units``.

``at_mean_arrival`` counts each port budget from the register whose clock
arrival is nearest the mean arrival of its clock in the session that reads
the SDC, so the register depends on the corner and the parasitics loaded. A
plain SDC has to name the register, so there is one file a mode and corner
(hdrr_func_SS.sdc to hdrr_shift_FF.sdc), and the first lines of each say
which corner it is for and why. On run 9 the procedure picks these:

=====  =======  ===========================  =============================  ============================
mode   clock    SS                           TT                             FF
=====  =======  ===========================  =============================  ============================
func   clk_pix  committed_set[750]_reg       u_tse.u_mac.rows_2[7]_reg      u_recon.k_partial[142]_reg
func   clk_rx   rx_word_valid_reg            rx_word_valid_reg              rx_word_valid_reg
func   hclk     shadow_set[118]_reg          shadow_set[87]_reg             shadow_set[803]_reg
shift  clk_pix  u_recon.luma_delay[179]_reg  u_tse.u_mac.sum_low_4[4]_reg   green[3]_reg
=====  =======  ===========================  =============================  ============================

With one plain SDC a mode, written at SS, the check failed in shift at FF,
where the SS register arrives 0.42 ps later than the FF pick and the worst
setup path (u_ahb.index[0]_reg to hrdata[5]) read +2,427.776 ps against
+2,427.351 ps. Picking across corners in one session failed func hold at SS
instead, so neither way serves every corner with one file.

The func SDC holds 26 exception commands: two case analyses, two disabled
clock-mux inputs, six lane multicycles (setup and hold for each lane), and
eight ``set_max_delay -ignore_clock_latency`` bounds, each with its
``set_false_path -hold``. The shift SDC holds its two case analyses. OpenSTA
merges the three lanes' multicycles into one setup and one hold exception,
so it holds 22 exceptions in func for either SDC, and 24 over both modes,
the count sign-off gives.

flow/scripts/handoff_sdc_check.tcl reads one SDC into a fresh session with
the hand-off netlist, the SPEF and the kit's Liberty of one corner (and the
kit's LEF, which OpenROAD needs to link a netlist), no database. The
project's SDC is read in one session and that corner's plain SDC in
another, at SS, TT and FF in both modes. The check compares worst setup and
hold slack (0.1 ps allowed), the count of each kind of exception, and the
exceptions themselves as OpenSTA writes them back. Any warning while either
SDC is read, a command or query outside plain SDC, or a plain SDC whose
first line names another corner fails it as well. Slack in ps:

=====  ======  ==============  ==============  ===============  ==============  ==========  =======
mode   corner  setup, project  setup, plain    hold, project    hold, plain     exceptions  result
=====  ======  ==============  ==============  ===============  ==============  ==========  =======
func   SS      +4.219          +4.219          +15.138          +15.138         22, 22      pass
func   TT      +11.498         +11.498         +7.239           +7.239          22, 22      pass
func   FF      +14.091         +14.091         +0.307           +0.307          22, 22      pass
shift  SS      +1,840.760      +1,840.760      +27.791          +27.791         2, 2        pass
shift  TT      +2,211.548      +2,211.548      +12.606          +12.606         2, 2        pass
shift  FF      +2,427.351      +2,427.351      +2.931           +2.931          2, 2        pass
=====  ======  ==============  ==============  ===============  ==============  ==========  =======

The 22 func exceptions are 8 false paths, 2 multicycles, 8 maximum delays,
2 case analyses and 2 disabled pins, and each was the same in both SDCs at
every corner. No session gave a warning.

The check was seen to fail on planted inputs. Given the shift SDC of SS at
FF, it failed twice, and once more with only the first line changed to FF::

    FAIL: as_is.sdc is written for SS, not FF
    FAIL: setup_wns_ps 2427.776, project SDC 2427.351
    handoff sdc check FF as_is.sdc: 2 failed

Earlier, on the single func SDC, deleting the commit request's
``set_false_path -hold`` gave::

    FAIL: hold_wns_ps -14.050, project SDC 15.138
    FAIL: exceptions 21, project SDC 22
    FAIL: set_false_path 7, project SDC 8
    FAIL: exception of the project SDC missing: set_false_path -hold ...

With one disabled pin misspelled and a get_fanout query added, it gave six
failures, among them the two STA warnings and ``uses get_fanout in
set_input_delay``. A missing SPEF stops it before the kit is read. The
generator stopped on a copy of the project's SDC with the reason above one
false path removed (``no reason above or after line 124``), on one with a
``set_max_fanout`` (``write_sdc gave set_max_fanout, which the plain SDC
does not take``), on one whose first line gave other units, and on a missing
database.

Views
-----

Two faults of run 9's views were found by reading them, and
flow/scripts/views.tcl now corrects both. We ran it on a separate build
folder holding a link to run 9's final.odb, one corner a session. Its
netlist, SPEF (apart from its date line) and every Liberty pin but clk_tx0
to clk_tx2 came out as in run 9.

In the Liberty models the lane clock pins had arcs related to themselves,
while the lane data pins are related to clk_pix. The SDC generates clk_tx0
to clk_tx2 on those output ports, so OpenSTA's model writer found at each
port only the arrival of its own generated clock and related the arcs to
that clock's pin. A parent reads those arcs as timing groups from an output
and drops them, so its lane clocks have no path from clk_pix. views.tcl now
deletes the three generated clocks before the model is written, and the
clk_pix tree then reaches the ports. The writer also gives each clock arc
both output transitions, and fills in the one that no path makes with a
meaningless delay, which a parent's generated clock would take as its
latency. The tables of those transitions are taken out, guided by the
arrivals that OpenSTA reports at each port for each clk_pix edge, and the
script stops when clk_pix does not reach a port on both edges (as it did at
TT with the deletion left out). Before and after, at SS (first of seven load
points)::

    pin("clk_tx0") {
      timing() {
        related_pin : "clk_tx0";
        timing_type : falling_edge;
        cell_rise(template_1) { values("-418.07349,...
        cell_fall(template_1) { values("408.55576,...
      timing() {
        related_pin : "clk_tx0";
        timing_type : rising_edge;
        cell_rise(template_1) { values("379.38617,...
        cell_fall(template_1) { values("-143.12291,...

    pin("clk_tx0") {
      timing() {
        related_pin : "clk_pix";
        timing_type : rising_edge;
        cell_rise(template_1) { values("379.38617,...
      timing() {
        related_pin : "clk_pix";
        timing_type : falling_edge;
        cell_fall(template_1) { values("408.55582,...

We timed lane 0 in a small parent with OpenSTA from the model alone:
clk_pix on a port, clk_tx0 generated from it on the parent's clk_tx0
port, and the block's own lane budget (output delay -35 and 35 ps, 10 ps
setup and 8 ps hold uncertainty, multicycle 0 and -1), with no derate.
With run 9's models OpenSTA warned ``generated clock clk_tx0 source pin
clk_tx0 missing paths from master clock clk_pix`` and timed the lane
against a clock with no latency. With the new models the lane clock's
latency comes through the model (380.76 ps at SS with 4 fF).

======  ===================  ===================
corner  run 9 model (ps)     new model (ps)
        setup, hold          setup, hold
======  ===================  ===================
SS      -364.552, +410.989   +16.206, +30.232
TT      -266.163, +314.909   +19.962, +28.784
FF      -213.134, +261.083   +20.360, +27.590
======  ===================  ===================

The model has no common clock path, so a parent that derates the model's
arcs for OCV loses the common-path credit that the block's own timing
takes. The lane figures under `Crossing and lane reports`_ below stay the
reference for the 35 ps window.

The abstract's cover obstructions on M1 to M7 ended at x = 189.27 um. With
-bloat_occupied_layers, write_abstract_lef obstructs each occupied layer
with the bounding box of the block's shapes, not with the die. Pins reach
the die edge on the west, north and south, but no pin, wire or cell lies
in the 2.16 um margin east of the core, so the box stopped at the core's
east edge. views.tcl now widens each obstruction to the die::

    LAYER M1 ;
     RECT  0 0 189.27 119.61 ;

    LAYER M1 ;
     RECT  0 0 191.43 119.61 ;

The pins and the rest of the abstract are as in run 9. The cover still lies
over the edge pins, as the writer makes it. In a parent of 260 x 200 um with
the block at (30, 30) um and 30 nets to its pins on all three edges,
OpenROAD's ``pin_access`` on M2 to M7 completed all 201 of the block's pins
with the new abstract as with run 9's, and the detailed route of those nets
ended with no violation with either. We also tried cutting each
obstruction back from every pin shape by the layer's minimum spacing, which
left no access point for clk_pix (``[ERROR DRT-0073] No access point for
u_hdrr/clk_pix``), so that version was dropped.

Driving cell in the timing models
---------------------------------

The models of runs 9 and 10 were meant to have ideal input drives, but
they did not. views.tcl read the SDC, whose set_driving_cell puts a
BUFx4_ASAP7_75t_R on every input, clk_pix included, and then gave every
input ``set_drive 0``. OpenSTA keeps the driving cell when a drive
resistance is set after it. On run 10's final database and SPEF at FF,
clk_pix read a slew of 13.39 ps rise and 12.48 ps fall at its port after
``set_drive 0``, the same as before it, and a clock path from the port
still started with 4.64 ps of driver delay. So every arc of the models
held the driver's delay, which a parent with its own drivers counts twice.
On a clock-to-output arc that makes the output look later, and the parent
then reads hold at the block's outputs as better than it is.

From commit ba9be31, views.tcl reads the SDC with set_driving_cell
skipped. It counts the one call that the SDC makes, and it stops unless
clk_pix reads no slew at its port. We wrote the FF model again from run
10's final database in a separate build folder and compared it with run
10's, at the first load point of each table:

=====================  =====  ==========================
arc                    arcs   new less old (ps)
=====================  =====  ==========================
clock to output        83     -9.45 to -3.03
setup                  82     -2.12 to +4.86
hold                   77     -6.91 to +1.66
=====================  =====  ==========================

The clk_tx0 to clk_tx2 arcs are not in the table, because views.tcl
changed them between the two runs (`Views`_). With the check's regular
expression run on a session that kept the driving cell, it stopped with
``clk_pix has a slew at its own port without a driving cell: clk_pix ^
13.39:16.07 v 12.48:14.83``. The models of run 11 and later are written
this way.

Pin order
---------

scripts/pin_order.tcl lists every signal port of the final database with
its edge, layer, position and interface group, the north edge west to east,
then rst_rx_n on the west edge and the south edge west to east. It stops
unless the north edge carries the input lane, the three transmit lanes and
the AHB-Lite ports in that order, each group in one piece. On run 9 it finds
199 ports, 178 of them on the north edge, and writes doc/pin_order.rst and
pin_order.csv. ``make handoff`` fails when the committed doc/pin_order.rst
differs from the table of the database. The script stopped as it should on
a floorplan database with the hclk and clk_tx0 pins swapped.

Crossing and lane reports
-------------------------

The hand-off splits each corner's timing report (scripts/timing_report.tcl)
into a list of the bounded crossing paths, each with the requirement it was
timed against, and the lane skew figures. In run 9 all 1,137 crossing paths
were timed against the 841.75 ps bound at both corners.

===================  =====  ===============  ===============
from, to             paths  worst slack SS   worst slack FF
===================  =====  ===============  ===============
clk_rx, clk_pix      6      +656.5           +750.7
clk_pix, clk_rx      6      +687.2           +766.3
hclk, clk_pix        1,109  +611.8           +736.9
clk_pix, hclk        6      +618.1           +734.1
rst_pix_n, rst_rx_n  10     +621.0           +731.7
===================  =====  ===============  ===============

The input lane is measured at its 33 capture registers, and each transmit
lane as the offset of every bit from its forwarded clock at the pins, late
against late and early against early. Figures in ps.

=======================================  ===========  ===========
figure                                   SS           FF
=======================================  ===========  ===========
input lane clock insertion, least, most  91.4, 96.1   49.7, 54.5
input lane setup slack spread            12.8         7.0
input lane hold slack spread             9.8          6.9
lane 0 offset, least and most            3.6, 9.2     0.4, 4.9
lane 1 offset, least and most            2.2, 7.6     -0.1, 3.9
lane 2 offset, least and most            4.0, 9.0     0.5, 4.5
lane 0 setup and hold slack              +4.2, +19.0  +14.1, +21.4
lane 1 setup and hold slack              +6.0, +17.9  +15.2, +21.0
lane 2 setup and hold slack              +4.7, +19.7  +14.6, +21.5
=======================================  ===========  ===========

Not checked
-----------

The plain SDC and the views were read by OpenROAD and OpenSTA only, not by
another vendor's tool. The parent tests covered lane 0, pin access and a
route of 30 nets, not a parent's full timing. The crossing and lane figures
were not measured again for the hand-off.
