Hold buffers of run 9 and the scan-input hold requirement
=========================================================

Run 9's final database (built at 8a49e8f) has 7,952 hold buffers, 13% of
its 60,504 placed cells. All are BUFx2_ASAP7_75t_R, inserted by
``repair_timing -hold -hold_margin 10`` and named holdN, with N counting on
from one repair to the next. The stage logs and the names in each
checkpoint give their origin:

=================================  =======  ===================  =============================
stage                              buffers  names                timing
=================================  =======  ===================  =============================
tree repair (cts_repair.tcl)       6,020    hold5999-hold12018   func, SS and FF, placement
shift repair (cts_shift.tcl)       1,520    hold12019-hold13538  shift, SS and FF, placement
global route (global_route.tcl)    412      hold13539-hold13950  func, SS and FF, global route
=================================  =======  ===================  =============================

::

    cts_repair.log:   [INFO RSZ-0032] Inserted 6020 hold buffers.
    cts_shift.log:    [INFO RSZ-0032] Inserted 1520 hold buffers.
    global_route.log: [INFO RSZ-0032] Inserted 412 hold buffers.

``make hold-buffers`` runs scripts/hold_buffers.tcl on the final database
with the SPEF of ``make views``, at FF, once in func and once in shift mode.
For this record we ran the script the same way by hand on a snapshot of
run 9's build folder, and checked the make rule with ``make -n`` only. The
figures below come from those two sessions.

Where the buffers go
--------------------

For each buffer the script collects the timing endpoints in its fanout,
through any logic after it, and sorts them into scan inputs (SI of the
SDFH flops), macro inputs (fakeram and fakeregfile pins), output ports and
the rest (D of the flops and ENA of the clock gates). A buffer whose fanout
holds one class counts for it. A buffer that reaches several classes is
listed under all of them, and then given to the class of the endpoint with
the least hold slack in the session, the one it most likely serves. The
split by stage was taken once from the name ranges above and is not part of
the script.

===================================  =======  ====  =====  ======
endpoint classes reached             buffers  tree  shift  global
                                                           route
===================================  =======  ====  =====  ======
scan inputs only                     3,475    3204  22     249
macro inputs only                    538      509   0      29
output ports only                    0        0     0      0
other (D, ENA) only                  1,112    517   559    36
scan inputs and other                1,424    1371  6      47
scan and macro inputs                85       72    0      13
scan and macro inputs and other      69       59    0      10
macro inputs and other               316      288   0      28
other and output ports               931      0     931    0
other, output ports and scan inputs  2        0     2      0
total                                7,952    6020  1520   412
===================================  =======  ====  =====  ======

With each shared buffer given to its endpoint of least slack:

=================  ==========  ===========
class              func at FF  shift at FF
=================  ==========  ===========
scan inputs        4,744       4,743
macro inputs       981         981
output ports       931         0
other              1,296       2,228
=================  ==========  ===========

So about 60% of the hold buffers serve scan inputs, not nearly all. The
shift repair's 1,520 buffers are almost all on functional paths that run
from one clock in shift mode only: 1,445 of them reach the D pins of the
holding set behind the shadow registers, and 933 the hrdata ports through
the read-data multiplexer. In func mode the shadow-to-holding crossing has
a false path for hold, so the 931 shared buffers count for the hrdata
ports there. The macro inputs take 981, because the
macro views give a library hold time of 50 ps (for example at the
forward-curve macro's wd_in). Those views are typical only, so that figure
is an estimate.

What sets the scan-input hold requirement
-----------------------------------------

For each of the 9,111 SI pins the script takes the worst hold path and
splits the requirement, counted from the launch flop's clock pin, into the
Liberty hold time of the SI pin, the clock skew (capture arrival less
launch arrival less the reconvergence pessimism) and the uncertainty of
8 ps. The path delay without buffers is the arrival at SI less the launch
clock arrival less the hold buffers' own cell delays. The wires between the
buffers stay in it, so it is an estimate. Eight SI pins are fed by the
scan_in ports and have no launch flop, so they are left out of the skew.

At FF in func mode (min / median / max, ps):

===========================  ===================  ===================  ===================
figure                       all 9,111            with hold buffers    failing without
                                                  3,361                buffers 1,627
===========================  ===================  ===================  ===================
SI hold time (Liberty)       -2.2 / 5.3 / 8.4     2.5 / 5.6 / 8.4      2.5 / 5.8 / 8.4
clock skew with CRPR         -35.8 / 3.9 / 50.2   2.2 / 15.5 / 50.2    12.2 / 24.5 / 50.2
hold requirement             -21.2 / 17.1 / 65.2  15.9 / 29.0 / 65.2   26.5 / 38.3 / 65.2
path delay without buffers   25.3 / 30.2 / 66.2   25.3 / 28.5 / 61.8   25.3 / 27.9 / 53.7
hold buffer delay            0 / 0 / 82.4         13.5 / 15.5 / 82.4   13.7 / 25.9 / 82.4
slack                        0.4 / 17.2 / 112.9   0.4 / 18.7 / 63.7    0.4 / 15.2 / 50.4
===========================  ===================  ===================  ===================

Shift mode gives the same figures within 0.2 ps, apart from the slack of
the scan_in port paths (least -2.9 ps, from scan_in[7] into
shadow_set[862]_reg, as in route.rst). Without their buffers 1,627 SI pins
would fail hold at FF (1,525 on clk_pix chains, 7 on clk_rx and 95 on hclk
in func), and 3,394 would be under the repair's 10 ps margin.

The SI hold time is small (6 ps at the median) and so is the uncertainty.
Together they stay under the 25 to 30 ps of clock-to-QN and wire, so two
neighbours on one clock leaf need no buffer. The clock skew between chain
neighbours decides it. 3,823 of the 9,103 flop-to-flop links have launch
and capture on one clock leaf, and none of them has a hold buffer. Every
buffered link joins two leaves. Of the 1,622 links that would fail, 583
join a flop behind a clock gate to one that is not, and the other 1,039
join two leaves that are both ungated or both gated. The chains are
stitched by location alone, so a link often crosses from an early leaf to a
late one. The worst links without their buffers::

    least slack without buffers (ps): endpoint, launch, hold, skew, unbuffered delay, buffer delay, buffers
      -36.5 u_pix_rst_rx_2ff.meta_reg/SI rx_word[32]_reg/CLK 7.4 49.7 28.7 64.5 5
      -34.8 u_eb.u_buf.waddr[4]_reg/SI rx_word[14]_reg/CLK 4.1 50.2 27.5 81.8 7
      -34.6 chroma_tse_wdata[43]_reg/SI u_tse.u_div.bits[130]_reg/CLK 7.2 47.9 28.5 59.2 5
      -34.0 chroma_tse_wdata[29]_reg/SI u_tse.advance_line[2]_reg/CLK 7.2 48.4 29.6 59.8 5

The first two launch from the input-lane capture registers, which hang on
their own leaf straight off the clk_rx multiplexer, into flops on the gated
or main clk_rx tree about 50 ps later. The report of the link with the most
buffer delay shows the same pattern (func, FF)::

      20.6   40.4 ^ clk_rx_capture_buffer/Y (BUFx12_ASAP7_75t_L)
       3.1   43.5 ^ rx_word[0]_reg/CLK (SDFHx1_ASAP7_75t_L)
      27.7   71.2 v rx_word[0]_reg/QN (SDFHx1_ASAP7_75t_L)
      13.0   84.2 v hold13710/Y (BUFx2_ASAP7_75t_R)
      ...
      12.7  153.9 v hold6425/Y (BUFx2_ASAP7_75t_R)
       0.1  154.0 v u_eb.u_buf.waddr[1]_reg/SI (SDFHx1_ASAP7_75t_L)
            154.0   data arrival time
      ...
      14.0   67.5 ^ u_eb.u_write_ptr_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
      15.4   82.9 ^ clkbuf_0_u_eb.u_write_ptr_gate.gclk/Y (BUFx16f_ASAP7_75t_L)
      12.9   95.9 ^ clkbuf_1_0__f_u_eb.u_write_ptr_gate.gclk/Y (BUFx16f_ASAP7_75t_L)
       0.6   96.4 ^ u_eb.u_buf.waddr[1]_reg/CLK (SDFHx1_ASAP7_75t_L)
       8.0  104.4   clock uncertainty
      -4.3  100.1   clock reconvergence pessimism
       4.1  104.2   library hold time
            104.2   data required time
      ...
             49.8   slack (MET)

The scan-input hold requirement is therefore set by the clock skew between
chain neighbours on different leaves, with the SI hold time and the
uncertainty adding about 14 ps. The flops of final.v hang on 636 distinct
clock nets, so a chain order that kept each leaf's flops together would
change leaf at about 630 links instead of today's 5,280, and only those
links could need buffers. This record changes nothing in the design.

Trial: scan chains ordered by clock leaf
----------------------------------------

The record above counted 5,280 links between chain neighbours on different
clock leaves, and only such links need hold buffers on scan inputs. To see
what an order by leaf would save, flow/trials/scan_by_leaf.sh takes run
10's 4_1_cts.odb (built at 9abd073, the tree before any hold repair) and
its scan_chains.txt, stitches every chain again with
flow/trials/scan_by_leaf.tcl, and runs the flow's own cts_repair.tcl,
cts_shift.tcl, global_route.tcl and global_route_shift.tcl on the result,
with the settings of the Makefile, at 4 threads. The new order visits the
leaves of a chain nearest first from its first flop, and the flops within
a leaf nearest first. Each chain keeps its flops, ends and length. Where
placement's repair had put a buffer between a flop's QN and the SI it fed,
the flop's new successor hangs on that buffer again, so no cell is added or
removed. The trial's scripts were removed from flow/trials/ once the order
became the flow's scan_order stage (25c05a6); they stand in the history
before that commit. `Release 1.1: the order in the flow`_ gives the routed
result.

The same four stages ran on the unchanged 4_1_cts.odb at 4 threads as the
baseline. Its 4_2_cts.odb, 4_cts.odb and 5_1_1_grt.odb came out
byte-identical to run 10's (built at 8 threads), and its 5_1_grt.odb to run
11's, which has the input lane out of the shift repair. The trial therefore
differs from the committed flow only in the scan order. Global-route
figures from stage_report.tcl, setup at SS and hold at FF, in ps:

===================================  ===============  ===============
figure                               baseline (flow)  by clock leaf
===================================  ===============  ===============
links across clock leaves            5,280            779
flop-to-flop scan length (um)        17,830           20,071
hold buffers, tree repair (func)     6,020            2,794
hold buffers, tree repair (shift)    1,520            1,300
hold buffers, global route (func)    2,629            1,238
hold buffers, global route (shift)   1,077            1,087
hold buffers in all                  11,246           6,419
placed cells                         63,798           58,973
standard-cell area (um2)             8,888.9          8,538.5
global-route wire length (um)        344,702          339,832
global-route overflow                0                0
setup WNS at SS, TNS                 -3.9, -3.9       -6.8, -12.6
worst path at SS                     inj_a[5] to      the same path
                                     product4[7]
hold WNS at FF                       +15.0            +14.6
lane setup slack, tx0, tx1, tx2      +4.7, +8.1,      +4.7, +7.7,
                                     +4.8             +1.9
input lane setup slack spread at SS  15.4             15.4
===================================  ===============  ===============

An order by clock leaf needs 4,827 fewer hold buffers (43%) and 350 um2 less
cell area. The hclk chain's length nearly doubles (2,397 to 4,584 um),
because its leaves lie apart, while the six clk_pix chains change by -13%
to +7%. The same worst setup path reads 2.9 ps worse at global route, where
run 10 gained 7.8 ps between global route and sign-off, and tx2 reads 2.9 ps
less. The trial was not routed, so its final slack is not known. The
trial's netlist, written from its 5_1_grt.odb, passed ``scan_shift.sh``
(8 of 8 chains) with the new chain list.

A first version of the trial script removed every buffer left without a
load after the new stitch. That took out 107 of CTS's clkload cells, which
balance the tree's leaves, 45 rebuffer cells of placement's setup repair
that isolate a critical QN from its SI load, and 43 BUFx2 named place5410
to place5452 that drive nothing already in 3_place.odb. With those gone the
lanes lost up to 6.2 ps of setup at global route, so the script was changed
to keep every cell and to stop if a buffer loses its last load. The 43
unloaded BUFx2 are still in the final databases of runs 10 and 11. They come from
placement's repair and serve no function. Their cause was the stitch after
global placement: before it, each scan flop's SI is tied to its own QN,
timing-driven placement buffered those QN nets, and the stitch then moved
every SI to its chain neighbour and left the buffers without a load. Since
25c05a6 the stitch removes such buffers, and run 13 had none.

What was not checked
--------------------

The figures above are read at FF, the corner that decides. One func session
at SS gave 1,007 SI pins that would fail without their buffers, with skews
up to 86.4 ps against an unbuffered delay of 48.8 to 143.9 ps. Some links
carry more buffer delay than either corner needs (the link above keeps
49.8 ps at FF), and we did not find out why. Their buffers were inserted on
placement or global-route parasitics. The path delay without buffers keeps
the buffers' wires and the SI slew that they give, so the count of 1,627 is
an estimate. The global-route stage has since moved to a 15 ps margin and a
shift-mode pass, which run 9 did not have.

The script stops with an error on a missing database or SPEF, an unknown
mode, a database without hold buffers, an SI pin without a hold path, or a
report whose uncertainty or pessimism it cannot read or match. On run 9's
4_1_cts.odb, before any hold repair::

    Error: hold_buffers.tcl, 73 .../4_1_cts.odb has no hold buffers (cells named holdN)

Release 1.1: the order in the flow
----------------------------------

Since 25c05a6 the scan_order stage (flow/scripts/scan_order.tcl) stitches
every chain again by clock leaf on the built tree, ahead of the first hold
repair, and run 13 routed and signed it off (release-1.1.rst). Its log::

    chain 0 clk_pix: 1319 -> 1319 flops, leaf changes 509 -> 81, flop-to-flop length 2559 -> 2400 um
    chain 2 clk_pix: 1319 -> 1319 flops, leaf changes 822 -> 86, flop-to-flop length 2639 -> 3279 um
    chain 6 clk_rx: 59 -> 59 flops, leaf changes 23 -> 5, flop-to-flop length 132 -> 114 um
    chain 7 hclk: 1138 -> 1138 flops, leaf changes 906 -> 141, flop-to-flop length 2397 -> 4662 um
    output registers: 53; isolation buffers added: 44
    scan order: leaf changes 5280 -> 633, flop-to-flop length 17830 -> 21346 um

Unlike the trial, the stage shares each domain's flops among its chains in
whole leaves, so a chain's membership changes, and the lengths within a
domain stay within one flop. It also puts a buffer between the QN of each
register that drives an output port and the next SI (9 such registers
already had one). Without it, a build of the same order at global route
read 4.2 fF on a transmit register's QN against 2.0 fF, the scan wire
included, and the trial had read tx2 2.9 ps less setup there.

Hold buffers by stage (RSZ-0032 in each log), run 11 against run 13:

=================================  =======  =======
stage                              run 11   run 13
=================================  =======  =======
tree repair, func                  6,020    2,632
tree repair, shift                 1,520    1,289
global route, func                 2,629    1,189
global route, shift                1,077    1,071
in all                             11,246   6,181
=================================  =======  =======

``make hold-buffers`` on the final databases of run 13 and of run 14, the
rebuild of release 1.0 whose figures equal run 11's, at FF, each buffer
given to the class of its endpoint of least slack:

================  ==============  ==============  ==============  ==============
class             run 11, func    run 11, shift   run 13, func    run 13, shift
================  ==============  ==============  ==============  ==============
scan inputs       6,539           6,539           893             893
macro inputs      1,058           1,058           1,039           1,039
output ports      1,899           --              1,818           --
other             1,750           3,649           2,431           4,249
total             11,246          11,246          6,181           6,181
================  ==============  ==============  ==============  ==============

Links with launch and capture on one clock leaf rose from 3,823 to 8,470 of
9,103. SI pins that would fail hold at FF without their buffers fell from
1,652 to 148, and none of the 142 among them that a flop feeds is fed from
its own leaf. The worst of them now join leaves far apart in arrival, such
as::

    -36.3 chroma_tse_wdata[29]_reg/SI u_tse.u_div.bits[96]_reg/CLK 7.3 50.0 29.0 60.4 5

where a chain crosses from one leaf to the next at a skew of 50 ps at FF.
