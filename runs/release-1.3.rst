===========
Release 1.3
===========

Release 1.3 adds SLIP_STATUS at 0x014, a sticky bit that tells software that
the elastic buffer's read side went back to its fill while video ran
(doc/interface.rst, Registers; the specification, Receive and elastic
buffer, Slip status and Resets). It is a functional ECO on release 1.2's
routed database: rtl/ and tb/ stay release 1.2's, the RTL and testbench
changes are eco/rtl.patch and eco/tb.patch, which make applies to a copy in
build/hdrr_eco/src, and the ECO's stages (flow/eco.mk) edit, route and sign
off a copy of release 1.2's final database. The reason for a change after
the freeze at 1d05f92 is a review of doc/interface.rst: nothing at the
registers showed a slip, so software could not tell a source that was lost
and resynchronized from a dark frame.

Run 30 was ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone at
80cb359 with build/ linked to an empty folder, started at 10:36 UTC. While
it built release 1.2, the ECO's detailed route became a stage of its own
(e74151d), and the clone took that commit before make reached the ECO, so
the ECO stages ran at e74151d. It rebuilt release 1.2 and signed it off
(``SIGNOFF PASS hdrr: 28 passed``, its recorded figures unchanged in
runs/signoff.csv, so equal to run 24's), every own check on release 1.2
passed, and the ECO ran, was handed off and signed off::

    SIGNOFF PASS hdrr-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The run did not end there. Its hand-off of the ECO, a sub-make with
VARIANT=hdrr_eco, joined the flow's rule for 5_route.odb with the ECO's
(make merges the prerequisites of two rules for one target) and rebuilt
the flow from floorplan to global route in the ECO folder, from the patched
synthesis, and then the ECO's route and its later stages again (about 80
minutes). Those stages rewrote final.odb, final.def and final.v with the
same content (the stream script's copy of final.def, made from the first
final.def, equals the second byte for byte, and every stage runs at a fixed
thread count), but the scan_order stage also overwrote the ECO's chain
list with one for the rebuilt flow, so ``make eco-scan-shift`` failed on
all eight chains (1,315 to 1,321 listed flops a chain not at their place)
and make stopped. The ECO's sub-makes now take every flow stage file of the
ECO folder as it is (b81bac6). The chain list was written again by running
the edit step on the same input into a scratch folder: its database is
byte-identical to the run's eco_1_edit.odb and its change log is the same.
``make -k eco-own-checks`` at b81bac6 then ran in the same build folder
without rebuilding a stage.

So run 30 is not the uninterrupted ``make signoff`` from a clean checkout
that the release asks for: its ECO part ran at e74151d, its chain list was
restored by hand from a rerun of a stage, and its ECO own checks ran
separately at b81bac6. That run is still to be made.

Run 33 was ``signoff run signoff/hdrr_eco.toml -D build=build/hdrr -D
eco=build/hdrr_eco -j 8 --out build/signoff/release-eco --release`` on run
30's build folder at 6f3fcc5, the commit that records run 30. It printed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 129 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS hdrr-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

It shows that run 30's ECO passes the release bars and its figures match
runs/signoff.csv. It does not stand in for the missing release run.

The logic
---------

The read side registers the event, ``slip <= (underflow | overrun) & armed &
~rrst & ~rx_reset_async`` (eb_slip_reg), and a toggle without reset
(slip_toggle_reg) flips on it. The toggle crosses to hclk through a
sync_2ff (u_ahb.u_slip_sync), whose first stage the crossing queries of
flow/sdc/hdrr_crossings.sdc find like the other crossings, and
hdrr-eco lists it as a ``[[crossing]]``. The sticky bit, its clear and the
read and write flags of the new register live in hclk. Nine registers are
new; the patched synthesis has 9,138 flops and 51,159 cells, against 9,129
and 51,014.

An event taken straight from the buffer's level compare, without the
register, gave -114 ps of setup on the toggle's D pin at global route on
the ECO's first placement, and +72.6 ps with it, which is why the event is
registered (the specification states the one-cycle delay).

The ECO stages
--------------

Each stage writes its database and a change log (build/hdrr_eco/*.changes).
Times are run 30's, at 8 threads.

==================  =========  ===============================================================
stage               time       what it changed
==================  =========  ===============================================================
map                 1 s        eco/slip_cells.v mapped with release 1.2's libraries
slip_edit           41 s       9 registers (SDFHx1) and 38 logic cells added; 745 fill and
                               decap cells taken out where they go; each register on the
                               nearest free-running leaf of its clock (62 clk_pix and 4 hclk
                               leaves free), spliced at its leaf's run edge: one new flop on
                               each of chains 0 to 2, six on chain 7; every other cell locked
                               while the new ones were legalized; 47 nets added, 90 to route
slip_hold_func      61 s       2 hold buffers; new paths: worst setup +72.6 ps, worst hold
                               +15.1 ps on global-route parasitics, SS and FF
slip_hold_shift     53 s       1 hold buffer; new paths in shift: worst hold +15.1 ps
slip_route          3,230 s    780 fill and decap cells back (75,884 before, 76,664 after);
                               wires of 57,856 nets removed and routed again; 16,810
                               markers after the first pass, then 2,330, 1,672, 64, 4, 4, 0;
                               no antenna violation
eco_extract         20 s       parasitics, in a session that writes no database
eco_func, shift     54, 24,    no threshold swap needed (0, 0, 0)
                    25 s
final, stream       47, 11 s   final database, netlist, DEF and GDS
==================  =========  ===============================================================

Cells added: 9 registers, 38 logic cells and 3 hold buffers, 50 in all, as
sign-off's frozen check counts them. No start cell moved, was resized or
was removed.

The detailed route
------------------

The work order asked for an incremental detailed route of the changed nets
(R31). Three ways of doing that were tried on run 24's database before this
run, in a build folder that the machine took with it, so their logs are
lost and the figures below are those written down at the time:

* With all the fill out, as the first hold ECO of release 1.0 had learnt,
  the router stopped with DRT-1231 (a pin without an access point) on an
  old net.
* With the fill taken out only where a new cell goes (745 fill and decap
  cells), the route of the 94 changed nets (550 pins) left 400 to 630
  markers after its first pass (about 12 minutes) and 870 to 1,200 after
  later passes, and stopped 20 to 35 minutes in with DRT-1231, each time on
  an untouched pin far from the change: scale_sum[12]_reg/SE (net6157),
  committed_set[875]_reg/D and mixed[13]_reg/D in turn. The sign-off
  command's notes (closing, asap7) give this trap and its cure, to remove
  the wires of that net too. Doing so in the same session started the
  second route from the first one's half-routed state.
* Done instead in a new session from the edited database, each time with
  one more net, the route found a new such pin in each session, at 20 to 35
  minutes a session, and had not finished when the machine was replaced.

Run 30's release 1.2 database then showed why. Row 31 ran the detailed
router, first pass only, on release 1.2's final.odb as it is, with nothing
changed and no wire removed: 287 markers at 30% of the pass, 418 at 60%, and
DRT-1231 on u_recon.gen_colour[0].scale_sum[12]_reg/SE, the pin of the
second trial above. Row 32 did the same on release 1.2's 5_route.odb, the
router's own output before the threshold swaps and the final stage, and got
the same 287 and 418 markers and the same pin. The router run again on a
database it routed itself does not find that database clean, so an
incremental route on this block starts from hundreds of markers that have
nothing to do with the ECO, rips up old nets around them, and stops where an
old wire reaches a pin at a point that the new pin-access pass no longer
offers. Sign-off's DRC and routing checks passed release 1.2 (run 24 and
run 30), so the markers are the router's own view. Neither run was carried
further, and no DRC report was written, since the error ends the pass.

The route stage (flow/scripts/eco_route.tcl) therefore routes as release
1.2's detailed route stage did, the other cure that the notes give: the fill
goes back first, every signal and clock wire is removed, and the router
routes every net along the global route that the database keeps. The
placement, pins and global routes are those of the edited database, so the
frozen figures below stand, and nets_rerouted counts every net.

This is the fourth way, and the one that converged: 3,230 s at 8 threads,
against 3,197 s for release 1.2's own detailed route in run 11 and 61
minutes in run 24. Sign-off's frozen check counts 24,427 nets rerouted. Total
wire grew from 263,117 to 264,091 um and vias from 548,124 to 549,783.

Sign-off
--------

signoff/hdrr_eco.toml (name hdrr-eco) includes the locked limits and
signoff/hdrr_common.toml, which it shares with signoff/hdrr.toml, and
judges the ECO's synthesis of the patched RTL, its final database and GDS,
the patched design and bench, and the frozen table against release 1.2's
final database. In run 30 (build/signoff/eco/report.json) it passed 29
checks and all seven goals::

    PASS  frozen       placement, pins, pin_order, outline: 0 changes
    PASS  goals        7 of 7 items passed
        bench_pixels_per_clock 1 (at least 1), bench_regen_clocks 20650 (at most 32768),
        die_area_um2 22910 (at most 23100), cell_area_um2 8523 (at most 8600),
        power_mw 48.509 (at most 52), cells_moved 0 (at most 0), cells_added 50 (at most 100)
        note: nets_rerouted = 24427, with no bound

Frozen figures: cells_added 50, cells_removed 0, cells_resized 0,
cells_moved 0, nets_rerouted 24,427.

Own checks on the ECO's files, ``make -k eco-own-checks`` at b81bac6 on
run 30's build folder: every one passed (exit 0)::

    XCHECK PASS (28 s)                four-state run after each reset, final netlist
    LATENCY PASS                      30 cycles for all 32 words, patched RTL
    SCAN PASS (58 s)                  8 of 8 chains: 1,321 x 3 and 1,320 x 3 on
                                      clk_pix, 59 on clk_rx, 1,144 on hclk
    check-chains: all passed          one run a leaf, balance, ends, domains
    timing report SS: pass
    timing report FF: pass
    hold buffers                      5,054 counted, as in run 24; the script
                                      counts the flow's hold buffers by name, so
                                      the ECO's three (slip_eco_*) are not in it
    clock gating                      8,013 of 9,138 registers (87.7%) behind
                                      138 gates as the script counts them; the
                                      nine new registers are ungated
    eco-handoff-compare               LEF and pin order equal release 1.2's

The new crossing
----------------

The toggle reaches hclk through u_ahb.u_slip_sync, whose first stage the
query of the acknowledge and status crossings finds (R36). ``make
eco-timing-report`` lists it with the other 1,137 crossing paths, each timed
against 841.75 ps (build/hdrr_eco/reports/timing_SS.rpt, timing_FF.rpt)::

    crossing clk_pix hclk slip_toggle_reg/CLK u_ahb.u_slip_sync.meta_reg/D 841.75 221.0 567.9   (SS)
    crossing clk_pix hclk slip_toggle_reg/CLK u_ahb.u_slip_sync.meta_reg/D 841.75 106.5 713.3   (FF)

The columns are the bound, the data arrival with clock latency ignored,
and the slack, which also takes off the capture flop's setup time, in ps:
+567.9 ps at SS and +713.3 ps at FF. Sign-off's crossings check passed with the
``[[crossing]]`` entry of hdrr-eco (synchroniser scheme, from
slip_toggle_reg), and it counts 1,138 crossings against 1,137.

Against run 24
--------------

Sign-off's figures are from build/signoff/full/report.json (release 1.2,
rebuilt in run 30 with run 24's recorded figures) and
build/signoff/eco/report.json; skew, insertion and lanes from ``make
timing-report`` and ``make eco-timing-report`` at SS.

=========================================  ==================  ==================
figure                                     run 24 (1.2)        run 30 (1.3, ECO)
=========================================  ==================  ==================
setup, func SS / TT / FF (ps)              +6.5 / +13.7 /      +8.1 / +13.7 /
                                           +15.9               +15.8
setup, shift SS (ps)                       +1,753.7            +1,705.6
hold, func FF / SS (ps)                    +4.1 / +10.1        +3.5 / +9.6
hold, shift FF / SS (ps)                   +4.1 / +14.0        +3.5 / +13.4
cell area (um2), goal 8,600                8,516.4             8,523.0
power on the workload (mW), goal 52.0      48.50               48.51
registers                                  9,129               9,138
synthesized cells                          51,014              51,072
placed cells                               57,979              58,029
clk_pix skew, insertion at SS (ps)         65.6, 337.8         64.7, 337.9
input lane capture insertion (ps)          100.3               100.5
input lane slack spread (ps)               14.2                13.5
lane worst setup, hold (ps)                +8.1, +11.5         +8.1, +11.6
crossing paths, worst slack (ps)           1,137               1,138, +554.8
static IR drop                             1.26%               1.26%
wire length (um), vias                     263,117, 548,124    264,091, 549,783
DRC markers not judged (stock rules)       34,472              34,377
scan chains (clk_pix, clk_rx, hclk)        6 x 1,320, 59,      1,321 x 3, 1,320 x 3,
                                           1,138               59, 1,144
=========================================  ==================  ==================

Worst hold at FF fell from +4.1 to +3.5 ps and func setup at SS rose from
+6.5 to +8.1 ps. The worst paths were not compared one by one; the ECO
changed no cell beyond its 50, and the threshold-swap steps found nothing
to swap, so the route of every net is what moved them.

Hand-off
--------

``make eco-handoff`` builds the hand-off from the ECO's database in
build/hdrr_eco/handoff (18 files, manifest at e74151d in run 30), and
``make eco-handoff-compare`` compares its LEF and pin order with release
1.2's hand-off in build/hdrr/handoff by cmp: both equal (``eco-handoff-compare: LEF and pin order
of build/hdrr_eco equal those of build/hdrr``). The LEF abstract obstructs
each occupied layer whole, so the new route leaves it unchanged.

The picture
-----------

.. image:: release-1.3-eco.png

release-1.3-eco.png is drawn by flow/scripts/eco_picture.py (``make
eco-picture``) from run 30's ECO GDS and DEF: the routing layers M2 to M7
dim, the 50 new cells in red and the wires of the 93 nets whose pins the ECO
changed in blue (1,517 segments). The read-side cells sit in the north-west
corner beside the elastic buffer's register file, the AHB cells in the
north-east under the AHB pins, and the three clk_pix flops on their leaves
along the north rows. The picture was made outside make, by the same
command line as the rule, since the build folder's own checks were running.

GATE.S.1 trace of release 1.2
-----------------------------

Release 1.2's trace of the GATE.S.1 markers (release-1.2.rst) ran a copy of
one rule of sign-off's deck on the whole die. The project does not copy a
check of sign-off's, so that trace is not repeated in that form: a later
trace reads sign-off's own report (build/signoff/NAME/drc) and the layout.
This release made no such trace.

Open
----

* The release run is still to be made: one ``make signoff
  SIGNOFF_FLAGS=--record`` from a clean checkout and an empty build folder
  at the fixed commit, and then ``signoff run signoff/hdrr_eco.toml
  --release``. Run 30 signed both configurations off, but not in one
  uninterrupted run (see above).
* The route is not incremental: every net was routed again (sign-off
  counts 24,427 nets rerouted), since the router does not find its own finished database
  clean (rows 31 and 32). The wire and via counts and slacks moved by a few
  tenths of a percent and picoseconds.
* The rx_reset_async guard of the slip event cannot be shown in zero-delay
  simulation; the bench shows only its logic (R38).
* A variant in which slip_seen is held during hresetn is not visible at the
  pins.
* The bench checks SLIP within 10.0 ns of the event, against the
  specification's 10.1 ns.
* Sign-off's mutants drew 30 and 20 of the patched design; the new logic
  was drawn only lightly (the earlier seeds 7 and 11 drew one new-logic
  mutant each, and both were caught).
* Release 1.2's open items stand.
