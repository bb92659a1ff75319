====================================
Hold margin lost in routing (run 10)
====================================

Run 9 met hold at FF by +0.3 ps in func and in shift at sign-off, and our
own shift report at FF read -2.9 ps on scan_in[7]. The tree stage repairs
to 10 ps, the global-route stage repaired func only, to 10 ps, and the
threshold ECO after routing mended what was left. We read every endpoint
within 40 ps of hold at FF twice on run 9's databases, on the global-route
parasitics of 5_1_grt.odb and on the extracted parasitics of 5_route.odb
(``make reports`` now does the same on every run, with
scripts/hold_endpoints.tcl and scripts/hold_loss.py)::

    endpoints within 40 ps: 13193 global route, 13297 extracted, 13152 in both
    slack change, extracted minus global route (ps): worst -17.95, 0.1% -14.23, 1% -10.76, median -0.78, best 18.07
    endpoints that lost more than the 15 ps margin: 7
      macro input: 384 endpoints, worst -15.34, median -6.33
      other register input: 3669 endpoints, worst -14.66, median -1.40
      port: 53 endpoints, worst -0.12, median 0.85
      scan input: 9046 endpoints, worst -17.95, median -0.61
    worst slack: global route 7.09, extracted -0.53

Shift mode gave the same spread (0.1% rank -14.57 ps, worst -16.96 ps), and
its worst endpoint went from -0.63 ps at global route, where nothing
repaired shift, to -8.89 ps extracted.

Cause
-----

The global routes overestimate every wire at FF, the clock's most. The
path that missed after routing, into ``u_tse.mac_op[13]_reg/SI``, reads::

    global route   launch clock 194.29   capture clock 214.64   slack  11.57
    extracted      launch clock 163.48   capture clock 196.37   slack  -0.53

Both clocks arrive about 20 to 30 ps earlier once extracted, but not by the
same amount, so the capture leaf ends up 12.6 ps later against the launch
leaf, and that is the slack lost. The data side loses too: the write data
into the forward-curve SRAM (``wd_in[3]``) arrives 12.5 ps faster once
extracted while both clock pins move alike, so the macro inputs lost 6.3 ps
at the median. Against a 10 ps margin, 195 functional endpoints lost more
than the margin, and two of them ended below zero before the ECO.

A second cause lay in the order in which the sessions read their inputs.
The SDC's port budgets count from the clk_pix register nearest the clock's
mean arrival, which the sign-off helper picks when the SDC is read. The flow
read the SDC before any parasitics, so it picked a register by the ideal
wires; sign-off reads the SPEF first. In run 9's own shift report at FF the
register picked arrived at 156.8 ps against a routed mean of 190.2 ps, and
scan_in[7] read -2.9 ps where sign-off, with its own register at 160.8 ps,
read +1.1 ps.

Fix
---

* The global-route stage repeats the func hold repair on global-route
  parasitics until the worst slack holds 15 ps (at most three rounds, each
  followed by an incremental route), and a new stage (global_route_shift.tcl)
  does the same in shift mode. New cells there still cost no reroute. The
  margin is derived in the specification (Hold margins).
* Every flow session reads its parasitics before its SDC: the global-route
  stages, the ECO, the stage reports and the timing report.

Result
------

Run 10 (``make signoff`` from an empty build folder at 9abd073) took the
same 4_cts.odb as run 9, byte for byte. The two repairs after global route
read::

    global_route.log:        hold round 1: worst slack -5.8 ps
                             [INFO RSZ-0032] Inserted 2610 hold buffers.
                             hold round 2: worst slack 14.3 ps
                             [INFO RSZ-0032] Inserted 19 hold buffers.
                             hold round 3: worst slack 15.0 ps
    global_route_shift.log:  hold round 1: worst slack -1.0 ps
                             [INFO RSZ-0032] Inserted 1070 hold buffers.
                             hold round 2: worst slack 11.3 ps
                             [INFO RSZ-0032] Inserted 30 hold buffers.
                             hold round 3: worst slack 15.0 ps

and routing then took less than the margin from every endpoint but a few
(build/hdrr/reports/hold_loss_func.txt and hold_loss_shift.txt)::

    func:  slack change worst -20.60, 0.1% -13.60, 1% -10.00, median -0.77
           endpoints that lost more than the 15 ps margin: 4
           worst slack: global route 15.00, extracted 2.37
    shift: slack change worst -20.14, 0.1% -13.60, 1% -9.96, median -0.69
           endpoints that lost more than the 15 ps margin: 5
           worst slack: global route 14.99, extracted 0.23

The ECO found no hold miss in any step (0 threshold swaps). The worst
shift endpoint is still scan_in[7] into ``shadow_set[862]_reg``, which lost
14.8 ps: its capture clock runs through the shift-mode clock mux and the
hclk tree, whose global-route estimate differs most from the extraction.
Our stage report and sign-off now count its port budget from the same
register (``committed_set[31]_reg`` at 160.0 ps) and agree on it.

====================================  ===========  ===========
hold at FF                            run 9        run 10
====================================  ===========  ===========
func, sign-off                        +0.3 ps      +2.4 ps
func, own stage report                +0.3 ps      +2.4 ps
shift, sign-off                       +0.3 ps      +0.3 ps
shift, own stage report               -2.9 ps      +0.2 ps
shift at SS, sign-off                 +15.8 ps     +12.2 ps
threshold swaps in the ECO            8            0
hold buffers                          7,952        11,269
placed cells                          60,504       63,821
utilization, routed                   57.2%        58.3%
detailed route, 8 threads             7,819 s      9,562 s
====================================  ===========  ===========

The margin costs 3,317 more hold buffers than run 9 had and 29 more
minutes of detailed routing. Shift at SS reads 3.6 ps less than in run 9.
Run 9's ECO had made the shift-mode clock mux and its two repeaters SLVT to
mend a shift miss at SS, which run 10 did not have, and we did not trace
the difference further.

What was not done
-----------------

Global-route parasitics were not calibrated against the extraction, which
would attack the cause rather than cover it with a margin. The scan chains
change clock leaf at about 5,280 of their 9,103 links (runs/hold-buffers.rst),
and a chain order that kept each leaf's flops together would need fewer
hold buffers; neither was tried here.
