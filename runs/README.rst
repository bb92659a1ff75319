====
Runs
====

Each row is one run of the flow that decided something, with the stage it
reached. Slack is at SS with 5% OCV unless marked. Hold is at FF. Overflow is
global-route overflow and DRC the detailed router's count. Area is the
standard-cell area without macros. The records beside this file give the
cause and fix for each.

=== ================================ ========= ========= ========== ======= ======== ===== ========= =========================
#   run                              stage     WNS (ps)  TNS (ps)   hold    overflow DRC   area um2  record
=== ================================ ========= ========= ========== ======= ======== ===== ========= =========================
1   FRAC_W 14, ABC at the period     synth     --        --         --      --       --    8,592     synthesis-size.rst
2   FRAC_W 12 (of 12, 14, 16)        synth     --        --         --      --       --    8,221     synthesis-size.rst
3   FRAC_W 14, ABC at the period     place     -99.2     -3,234     --      --       --    9,522     placement.rst
4   FRAC_W 12, ABC at the period     place     -61.7     -3,106     --      --       --    9,480     placement.rst
5   FRAC_W 12, ABC at 1,100 ps       place     -59.8     -3,107     --      --       --    7,704     placement.rst
6   run 5, tree, repair, global rt.  grt       +1.3      0          +0.1    0        --    --        global_route.rst
7   scan stitch fix, run 5 again     place     -59.8     -3,107     --      --       --    7,704     scan-shift.rst
8   run 6 to detailed route          final     +4.0      0          -9.3    0        0     8,500     route.rst
9   run 7, shift-mode tree, ECO      final     +4.2      0          +0.3    0        0     8,649     route.rst
10  from empty, hold margin 15 ps    final     +3.9      0          +0.3    0        0     8,891     clean-build.rst
11  from empty, lane left out        final     +4.2      0          +2.5    0        0     8,889     clean-build.rst
12  release run at 2950f93           final     +4.2      0          +2.5    0        0     8,889     clean-build.rst
13  from empty, scan order by leaf   final     +8.3      0          +3.1    0        0     8,519     release-1.1.rst
14  release 1.0 rebuilt at 2950f93   final     +4.2      0          +2.5    0        0     8,889     release-1.1.rst
15  release run at 7b90ac2           final     +8.3      0          +3.1    0        0     8,519     release-1.1.rst
16  gated SRAMs and small groups     grt       -8.3      -27.9      +14.8   0        --    --        release-1.2.rst
17  release 1.2 RTL, tree as 1.1     grt       0.0       0          +14.7   0        --    --        release-1.2.rst
18  run 17, -balance_levels          cts       --        --         --      --       --    --        release-1.2.rst
19  gates to the median, unchecked   grt       -13.3     -90.3      +15.0   0        --    --        release-1.2.rst
20  gates to the median, checked     grt       -20.7     -77.7      +15.0   0        --    --        release-1.2.rst
21  run 20, second round             cts       --        --         --      --       --    --        release-1.2.rst
22  median, three gates a net        grt       -21.5     -154.5     +15.0   0        --    --        release-1.2.rst
23  window -30 to +35 ps             grt       0.0       0          +15.0   0        --    --        release-1.2.rst
24  release 1.2 from empty           final     +6.5      0          +4.1    0        0     8,516     release-1.2.rst
25  release run at 171541d           final     +6.5      0          +4.1    0        0     8,516     release-1.2.rst
26  release 1.2 rebuilt at 0768d69   final     +6.5      0          +4.1    0        0     8,516     release-1.3.rst
27  ECO route, all fill out          route     --        --         --      --       --    --        release-1.3.rst
28  ECO route, fill kept, retries    route     --        --         --      --       >400  --        release-1.3.rst
29  ECO route, a session a retry     route     --        --         --      --       >400  --        release-1.3.rst
30  release 1.3 ECO, --record        final     +8.1      0          +3.5    0        0     8,523     release-1.3.rst
31  router on 1.2's final.odb        route     --        --         --      --       418   --        release-1.3.rst
32  router on 1.2's 5_route.odb      route     --        --         --      --       418   --        release-1.3.rst
33  ECO --release at 6f3fcc5         final     +8.1      0          +3.5    0        0     8,523     release-1.3.rst
34  ECO of the mends, count far      grt       -60.4     --         +16.9   --       --    --        release-1.3-mends.rst
35  ECO of the mends                 route     +55.5     --         +16.5   --       --    --        release-1.3-mends.rst
36  ECO of the mends, routed        final     -0.1      -0.1       +3.2    0        0     8,531     release-1.3-mends.rst
37  run 36, setup swaps             final     +11.4     0          +3.2    0        0     8,531     release-1.3-mends.rst
=== ================================ ========= ========= ========== ======= ======== ===== ========= =========================

In rows 3 to 5 every negative slack is on the transmit-lane outputs, timed
with ideal clocks; register-to-register paths meet (clk_pix +0.1, +0.7 and
0.0 ps). Row 6 is a trial of the back-end scripts on run 5's placement,
before the scan tie fix, read at each corner in a session of its own with
global-route parasitics: clk_pix insertion 307 ps mean with 53 ps of skew,
the lanes at +4.7 to +8.2 ps of setup and +15.3 to +18.8 ps of hold at SS,
capture insertion 144.5 ps and capture slack spread 16.3 ps.

Rows 8 and 9 are read on the final database with its extracted parasitics,
one corner a session. Row 8 also missed hold in shift mode by 498 ps, which
led to the tree changes in clock_tree.rst. Row 9 is the committed flow from
run 7's placement: tree, repair, global and detailed route, the threshold
ECO, the GDS and the whole sign-off (route.rst).

Row 10 is one ``make signoff`` from an empty build folder at 9abd073, with
the hold repair after global route at 15 ps in both modes and every session
reading its parasitics before its SDC (hold-margin.rst). It reproduced run
9's checkpoints up to the clock tree byte for byte and reached SIGNOFF
PASS, but our timing report failed on the input lane's setup slack spread
at SS (clean-build.rst).

Row 11 is one ``make signoff`` from an empty build folder at 225fcda, with
the input lane left out of the shift-mode hold repair after global route
and the timing models written with ideal drives. It signed off with every
own check passing and is release 1.0 (clean-build.rst).

Row 12 is the release run: one ``make signoff SIGNOFF_FLAGS=--release``
from an empty build folder at 2950f93, which differs from
225fcda only in documents. It rebuilt run 11 byte for byte and passed the
release bars (clean-build.rst).

Row 13 is one ``make signoff SIGNOFF_FLAGS=--record`` from an empty build
folder at 7dcdfda, with the scan chains stitched again by clock leaf after
the tree, the shift SDC's case analysis after the port budgets and the
lane clocks centred. It signed off with every own check passing, with
6,181 hold buffers instead of 11,246, and is release 1.1
(release-1.1.rst).

Row 14 rebuilt release 1.0 from an empty build folder at 2950f93 beside
run 13, for the figures of run 11 that its records had not kept. Its 16
recorded sign-off figures equal run 11's (release-1.1.rst).

Row 15 is the release run of release 1.1: ``signoff run --release`` on run
13's build folder at 7b90ac2, which differs from 7dcdfda only in documents,
runs/ and a reason text of the sign-off configuration. It passed the
release bars, the record against runs/signoff.csv among them
(release-1.1.rst).

Rows 16 to 23 are trial runs of release 1.2's RTL to global route, each
from synthesis (16, 17) or from run 17's placement, to judge the clock tree
with the new gates. Row 16 had only the SRAM gates. Row 17 showed the tree
builder leaving each gate's own delay out of its branch (94 ps of skew at
placement), and rows 18 to 23 tried ways to correct it after the tree;
row 23's window is the committed rule (release-1.2.rst). Rows 18 and 21
were stopped at the tree stage once their tree was read. Hold in these rows
is the global-route stage's own figure with both corners loaded.

Row 24 is one ``make signoff SIGNOFF_FLAGS=--record`` from an empty build
folder at 247c0ad, with the clock gates of release 1.2. It signed off with
every goal and own check passing and is release 1.2 (release-1.2.rst).

Row 25 is the release run of release 1.2: ``signoff run --release`` on run
24's build folder at 171541d, which differs from 247c0ad only in
documents, runs/ and runs/signoff.csv. It passed the release bars, the
record against runs/signoff.csv among them (release-1.2.rst).

Row 26 is one ``make signoff`` from an empty build folder at 0768d69. It
rebuilt release 1.2 with final.odb and final.v byte-identical to run 24's
and reached SIGNOFF PASS (29 checks) with every own check passing. Its build
folder was lost with the machine; the figures are those written down then.

Rows 27 to 29 are trials of an incremental detailed route of the ECO on run
24's database, with only the changed nets' wires removed. Each stopped with
DRT-1231 on a pin that the ECO had not touched; 28 and 29 had 400 to 630
markers after the router's first pass and 870 to 1,200 later. Their logs
were lost with the machine (release-1.3.rst).

Row 30 is ``make signoff SIGNOFF_FLAGS=--record`` from an empty build
folder at 80cb359, whose ECO stages ran at e74151d. It rebuilt and signed
off release 1.2 (its recorded figures unchanged) and signed off the ECO,
hdrr-eco, with every goal; the ECO's own checks ran afterwards at b81bac6,
once a hand-off sub-make that had rebuilt stages in the ECO folder was
fixed (release-1.3.rst). Its WNS, hold and area are the ECO's.

Rows 31 and 32 ran the detailed router, first pass only, on run 30's
release 1.2 final.odb and 5_route.odb as they are. Both stopped with the
same DRT-1231 after 287 and then 418 markers, which is why the ECO routes
every net (release-1.3.rst). Their DRC column is the marker count when the
error came.

Row 33 is ``signoff run signoff/hdrr_eco.toml --release`` on run 30's build
folder at 6f3fcc5. It passed the release bars (30 checks, the lock and the
record against runs/signoff.csv among them), but run 30 was not one
uninterrupted run, so release 1.3 is not yet released (release-1.3.rst).

Rows 34 and 35 lay out the five mends of release 1.3 as the ECO on a
release 1.2 database rebuilt from empty in the same build folder
(release-1.3-mends.rst). Row 34's WNS and hold are those of the ECO's new
paths at global route, SS and FF, and it was stopped in the detailed route.
Row 35's WNS and hold are the new paths' at global route. Its detailed
route was stopped at 2 markers in its seventh pass, at the end of the
session, so it reached no extraction or sign-off.

Row 36 is ``make eco-synth eco`` at 81703c5 on the same release 1.2
database: its route converged (0 markers) and its sign-off failed only
func setup at SS. Row 37 is the same database after the setup swaps of
8f22f61 (``make eco``, which ran the stages from extraction on), signed off
with ``--record``: SIGNOFF PASS. Both rows give sign-off's figures.
