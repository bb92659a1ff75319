======================
hdrr integration notes
======================

hdrr is the SL-HDR1 HDR reconstructor, hardened as one flat block in ASAP7.
It takes the decoder's SDR 4:4:4 Y'CbCr on an input lane with its own clock
(clk_rx), and returns linear-light RGB, 16 bits a component, on three
transmit lanes, each with a clock forwarded from clk_pix. Per-frame
variables arrive over a 32-bit AHB-Lite slave on hclk. The block holds six
macros: five fakeram_256x64 SRAMs for the tables and the forward curve, and
one fakeregfile_32x46 register file for the elastic buffer. The
specification and the interface document define its function, ports and
registers.

Every measured figure below comes from run 24, one ``make signoff`` from a
clean checkout and an empty build folder at commit 247c0ad, resumed at
d4101fc after the pin-order table was regenerated, and signed off there
(SIGNOFF PASS in func and shift at SS, TT and FF, with every goal and every
own check passing). Release 1.2 is that database, and its hand-off is built
from it (README, Release 1.2). Release 1.2 gates the table SRAMs, the idle
engine and the pixel path in blanking, which brings the workload's power
from 63.9 to 48.5 mW. The ports, clocks, SDC exceptions and function are
those of release 1.1, but the die is 0.108 um wider and 161 of the 199 pins
moved east by 0.048 to 0.144 um, so a parent takes the new LEF and pin
order. The figures stand in two tables, `Figures of run 24`_ and `Crossing
and lane reports`_, so that a later run replaces them in one place.

Release 1.3, not yet released, adds the SLIP_STATUS register at 0x014
(interface, Registers) as a functional ECO on release 1.2's database. Its
outline, pins and pin order are release 1.2's, so a parent keeps release
1.2's LEF and pin order; `Release 1.3`_ below gives what changes for
integration and the figures of run 30.

Views
=====

``make handoff`` (flow/handoff.mk) builds the hand-off views in
build/hdrr/handoff/, and ``make signoff`` builds them as well. Apart from
the pin order, nothing in the list is committed, since GDS, netlists and
SPEF are build results.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - view
     - contents
   * - GDS
     - The routed block, streamed by KLayout from the final database. The
       macros have no layout in the kit, so sign-off's DRC and LVS take them
       as their LEF pins.
   * - LEF abstract
     - Outline, signal pins on M5 at the north and south edges and on M4
       for rst_rx_n at the west edge, VDD and VSS straps on M7, and
       obstructions on M1 to M7.
   * - Liberty, SS, TT and FF
     - Timing models written by OpenSTA from the routed block and its
       extracted parasitics, one corner a session. Inputs are modelled with
       an ideal drive and the clocks with no source latency, so the
       parent's own drivers and clock latency are counted once.
   * - netlist
     - The final netlist, without taps, fill and decap cells.
   * - SPEF
     - Parasitics extracted from the final database with the kit's rules,
       which have one set for every corner.
   * - block SDC, func and shift
     - Plain SDC for the parent, one file a mode and corner
       (hdrr_func_SS.sdc to hdrr_shift_FF.sdc), with resolved objects and
       the reason next to every exception. The project's own SDC in
       flow/sdc/ finds its objects by query and sources the sign-off
       command's helper for the port budgets, which count from the register
       nearest the mean clock arrival. That register differs by corner, so
       each corner has its own file. ``make handoff-sdc-check`` reads each
       one into a session with the netlist, SPEF and the kit's Liberty only
       and compares its worst slack and exceptions with the project's SDC
       (runs/handoff.rst).
   * - pin order
     - `Pin order`_ below (doc/pin_order.rst).
   * - crossing and lane reports
     - The timing report of the routed database at SS and FF, summarized in
       `Crossing and lane reports`_.

Clocks
======

=========================  ==========  ==================================  ===================
clock                      period      relation                            uncertainty, setup
                                                                           and hold (ps)
=========================  ==========  ==================================  ===================
clk_pix                    841.75 ps   pixel clock                         25, 8
clk_rx                     841.75 ps   same source as clk_pix, unknown     25, 8
                                       phase, timed as asynchronous
clk_tx0, clk_tx1, clk_tx2  841.75 ps   generated from clk_pix on their     10, 8
                                       output ports, each from the clock
                                       tree leaf of its own lane
hclk                       2,500 ps    AHB clock, asynchronous             75, 8
=========================  ==========  ==================================  ===================

clk_rx must run at the frequency of clk_pix. The elastic buffer absorbs
only the phase between them, as the specification explains in Receive and
elastic buffer. If clk_rx stops long enough for the read side to run dry,
the lanes carry blank words and resume at the next VSYNC once clk_rx runs
again. A shorter stop of either clock moves the latency instead, as the
specification gives in the same section. The block's crossings between clk_pix, clk_rx
and hclk are bounded inside it at one clk_pix period (specification, Timing
exceptions). A parent that times the block flat must therefore not declare
these clocks asynchronous with set_clock_groups or a false path between
them, because either would remove the bounds.

In shift mode every register runs from the clk_pix pin at 200 MHz (5 ns),
through the clock muxes on clk_rx and hclk, with 25 ps of setup and 8 ps of
hold uncertainty on every clock.

Port budgets
============

The functional SDC gives these budgets. Every input is driven by a BUFx4
and every output carries 4 fF. Budgets against the mean arrival count from
the mean clock arrival at the block's own registers once the tree is built,
and `Figures of run 24`_ gives those arrivals.

=================  ==================================  ==========================  ==============================
interface          ports                               timed against               budget
=================  ==================================  ==========================  ==============================
input lane         rx_y, rx_cb, rx_cr, rx_de, rx_hs,   clk_rx at the pin           data changes 300 to 460 ps
                   rx_vs                                                           after the rising edge
transmit lanes     tx0_*, tx1_*, tx2_*                 the lane's own clock at     every bit switches within
                                                       the pin, on the same edge   35 ps of the clock's edge
AHB inputs         hresetn, hsel, haddr, htrans,       hclk, mean arrival          input delay 0 to 1,100 ps
                   hwrite, hsize, hready, hwdata
AHB outputs        hrdata, hreadyout, hresp            hclk, mean arrival          output delay 0 to 1,000 ps
test controls      test_mode, scan_en                  clk_pix, mean arrival       0 to 420.875 ps, held at 0
scan ports         scan_in, scan_out                   the clock of the port's     0 to half that clock's period
                                                       chain, mean arrival
pin resets         rst_pix_n, rst_rx_n                 no clock                    841.75 ps from the pin to
                                                                                   every reset synchronizer
=================  ==================================  ==========================  ==============================

In shift mode every input but clk_pix, and the lane, AHB and scan outputs,
have 0 to 2,000 ps against the mean clk_pix arrival over every register,
those behind clock gates included. The shift SDC holds scan_en at 1, and
OpenSTA then passes no edge through the clock gates and leaves the gated
registers untimed, which sign-off times. A parent that times shift
mode in OpenSTA should therefore read the SDC, then release scan_en
(``unset_case_analysis [get_ports scan_en]``) and drop its own paths
(``set_false_path -from [get_ports scan_en]``), as the flow's sessions and
``make handoff-sdc-check`` do. The SDC sets scan_en's case analysis after
the port budgets, so that the budgets count from the same register as
sign-off's; set before them, release 1.0's flow read 1.3 ps less hold at FF
and 5.8 ps less setup at SS than sign-off in shift (runs/handoff.rst). The transmit lanes use
a multicycle of 0 for setup and -1 for hold, so each bit is compared with
the clock edge launched by the same clk_pix edge (specification, Clocking).

Resets
======

Each domain has its own reset, and the specification (Resets) gives what a
reset of one domain alone does. rst_pix_n and rst_rx_n are asserted
asynchronously and released through a reset synchronizer in every domain
that uses them. hresetn must be released synchronously to hclk, as AMBA
requires. The hclk registers take it directly as a synchronous reset, and
only its copy into clk_pix passes a reset synchronizer. No port accepts a
transfer while the logic behind it is in reset. The input lane writes no
entry while its side of the buffer is held, and COMMIT gets an ERROR
response while the clk_pix domain is in reset.

.. list-table::
   :header-rows: 1
   :widths: 11 18 33 38

   * - reset
     - minimum pulse
     - this reset alone
     - first access after it
   * - rst_rx_n
     - 8 cycles of both clk_rx and clk_pix
     - The buffer's write side stops, the read side is reset through a
       copy, and the lanes go blank until the next VSYNC after the buffer
       refills.
     - Words sampled from the third rising edge of clk_rx after rst_rx_n
       rises, or the fourth by the synchronizer's phase, are written again,
       and the first of them with VSYNC set is the first word delivered. AHB is not affected, and a STATUS read and a
       variable write right after the release complete with no wait state
       (bench run ``rx_reset``).
   * - rst_pix_n
     - 8 cycles of both clk_rx and clk_pix, and low at power-up
     - Pipeline, active set, engine and the clk_pix side of the handshake
       reset. COMMIT gets ERROR and a raised request is withdrawn. The lanes
       then carry timing with RGB 0 until a committed set is swapped in.
     - Words sampled from the fifth or sixth rising edge of clk_rx after
       rst_pix_n rises are written again, and the first of them with VSYNC
       set is the first word delivered. Variable writes are taken
       throughout. A COMMIT in the first hclk
       cycle after the release gets either a two-cycle ERROR with no wait,
       while hclk still sees the copy of the reset, or OKAY and a
       handshake (bench run ``pix_reset``). STATUS.PIX_RESET shows when
       the copy has ended.
   * - hresetn
     - low at one rising edge of hclk at least, since the hclk registers
       and the copy's first register act on that edge, and at three rising
       edges of hclk after power-up
     - The shadow registers return to their defaults and a handshake in
       progress is dropped. The committed set, the active set and the
       tables are kept, so video goes on.
     - A transfer in the first hclk cycle after the release is answered
       with no wait state, whatever the clk_pix side is doing. A write there is taken and reads back, and an
       ID read returns its value (bench run ``ahb_reset``).

Scan
====

With test_mode and scan_en at 1, both clock muxes select clk_pix, every
clock gate is open and every scan flop takes its SI input, so all eight
chains shift from the clk_pix pin at 200 MHz. Chain k runs from scan_in[k]
to scan_out[k]. No chain crosses a domain, because the kit's SI setup and
hold arcs are timed in func as well, and a hop between two of the
asynchronous domains would fail there. The chains are stitched by location
after global placement (flow/scripts/scan_stitch.tcl, which lists them in
build/hdrr/scan_chains.txt) and stitched again by clock leaf once the tree
is built (flow/scripts/scan_order.tcl), which writes the flops of each
chain in shift order to build/hdrr/scan_chains_cts.txt, the order of the
final netlist. SDFHx1 has only QN, so a chain with an odd number of stages
inverts.

======== ======== ======== ==================
chain    domain   stages   output
======== ======== ======== ==================
0 to 5   clk_pix  1,320    unchanged
6        clk_rx   59       inverted
7        hclk     1,138    unchanged
======== ======== ======== ==================

The chains hold 9,117 scan flops (run 24). The 12 flops of the six reset
synchronizers are not scanned, because they set and clear asynchronously
and ASAP7 has no scan flop with an asynchronous reset. test_mode holds
every reset synchronizer out of reset, because scan controls every
register. ``make scan-shift`` (scripts/scan_shift.sh, tests/scan/hdrr_scan_tb.sv)
shifts a pattern through every chain of the final netlist. The SDC has two
modes, func and shift, so capture with scan_en at 0 and test_mode at 1 is
not constrained, and the repository has no ATPG patterns.

Power
=====

The block's supply pins are its VDD and VSS straps on M7, 17 for VDD and 18
for VSS, each 0.544 um wide at a 10.8 um pitch and running north to south
over the core. Below them the grid has M1 and M2 followpin rails and M5 and M6
straps at 2.7 um pitch, and the macros' M4 supply pins are joined by the M5
straps that cross them. The block routes nothing above M7, and its abstract
obstructs M1 to M7, so the parent connects to the M7 straps from M8 and
crosses the block only above M7.

Sign-off holds the static drop to 2% of 0.63 V (12.6 mV) on each rail. It is
measured at SS on the workload's power, with ideal supplies on the block's
M7 pins, so the parent's own drop down to those pins adds to the block's
figure. Power comes from the final netlist with its parasitics on the
bench's sustained workload at SS. Its activity is from a simulation without
cell delays, so glitch power is left out.

Latency
=======

A word leaves on the transmit lanes 30 clk_pix cycles after its read
address is presented to the elastic buffer, where 36 are allowed
(specification, Pixel path). The buffer adds its start-up fill ahead of
that. A word is in the buffer's output register 11 to 12 clk_pix periods
after the clk_rx edge that writes it, depending on the phase between the
two clocks. The sum stays fixed while both clocks run without a stop, and
the specification (Receive and elastic buffer) gives what a stop does.

Estimates
=========

The SRAM and register-file macros have typical timing views only, so these
figures are estimates:

* The timing of every path that touches a macro, and the macros' own
  period checks. The SDC derates macro delays by 10%, against
  5% for the cells.
* The macros' power, which is only what their Liberty views and the 4 mW
  per macro of signoff/hdrr.limits.toml give, and with it the total power
  and the static IR drop.

The macros are also black boxes in the GDS, so DRC and LVS see only their
LEF pins.

Open items
==========

The block is signed off, and these points stand open:

* The sign-off DRC deck ran on 48 of the die's 240 windows, and 35,617
  markers in 16 rules that stock blocks break too are not judged.
* ASAP7 has no LVS deck, so the GDS's metal and vias were traced to the
  cells' pins without device extraction.
* The IR drop is static only, fed at the M7 pin shapes.
* The clk_tx0 to clk_tx2 arcs of the Liberty models carry the clock's delay
  without the shared clock path, so a parent that derates them loses the
  common-path credit that the block's own timing has, and the lane report
  stays the reference for the 35 ps window.
* Four small register groups with a load enable (20 bits) keep it in a
  multiplexer instead of a clock gate (specification, Ungated registers).
* Hold takes 5,054 buffers in run 24; 1,172 of them serve scan inputs
  where a chain passes from one clock leaf to the next
  (runs/hold-buffers.rst, README).
* Two control mutants survive the bench, ``u_tse.walk_first`` stuck at 1
  and ``phase == TABLES`` stuck at 0, which the README explains.
* The lane-output multicycle rests on a testbench assertion and the timing
  argument in the specification, not on a formal proof.

Figures of run 24
=================

Run 24, commit 247c0ad. Slack is sign-off's, with its own extraction and 5%
OCV. Clock and lane figures come from our timing report, and the rest from
the command or script named. Release 1.1's figures (run 13) stand in
runs/release-1.2.rst beside them.

==============================================  ===========================================  =================
figure                                          run 24                                       source
==============================================  ===========================================  =================
die                                             191.538 x 119.61 um                          abstract, sign-off
                                                                                             placement
worst setup slack                               func +6.5 ps at SS (u_recon.gen_colour[2].   sign-off slack
                                                partial[78]), shift +1,753.7 ps at SS
worst hold slack                                func +4.1 ps at FF, shift +4.1 ps at FF and  sign-off slack
                                                +14.0 ps at SS
clk_pix insertion, latest, and skew             337.8 ps and 65.6 ps at SS,                  timing report
                                                213.2 ps and 45.5 ps at FF
mean clock arrival at the port registers, func  clk_pix 274.9 ps, clk_rx 122.3 ps,           sign-off clocks
                                                hclk 227.3 ps at SS; 174.5, 69.9 and
                                                133.5 ps at FF
static IR drop                                  1.26% (7.9 mV) on VDD and on VSS,            sign-off ir
                                                limit 2%
power on the workload at SS                     48.5 mW, 34.8 mW of it in the macros         sign-off power
latency, buffer read address to pins            30 cycles for all 32 marked words,           ``make latency``
                                                limit 36
scan shift                                      8 of 8 chains pass on the final netlist      ``make scan-shift``
SLVT cells                                      0 of 57,985                                  timing report
==============================================  ===========================================  =================

Crossing and lane reports
=========================

``make timing-report`` (scripts/timing_report.tcl) reads the final database
of run 24 with the SPEF of the views, one corner a session
(runs/timing-report.rst). Every crossing path is listed with the requirement
it was timed against, and each was timed against the 841.75 ps bound. The
input lane's figures are from its 33 capture registers on clk_rx. A
transmit lane's offset is the arrival of each bit at its pin less that of
the lane clock, and its slack is against the 35 ps window.

======================================================  ============  ============
figure                                                  SS            FF
======================================================  ============  ============
bounded crossing paths                                  1,137         1,137
of which clk_rx to clk_pix, clk_pix to clk_rx           6, 6          6, 6
of which hclk to clk_pix, clk_pix to hclk               1,109, 6      1,109, 6
of which from rst_pix_n and rst_rx_n                    10            10
worst crossing slack (ps)                               +553.9        +698.2
input lane capture insertion (ps)                       95.2, 100.3   51.1, 56.3
input lane setup slack spread (ps)                      14.2          7.8
input lane hold slack spread (ps)                       10.3          7.9
lane 0 offset, spread (ps)                              -1.3 to 3.0,  -1.1 to 2.7,
                                                        4.3           3.8
lane 1 offset, spread (ps)                              -2.8 to 0.6,  -2.3 to 1.0,
                                                        3.4           3.3
lane 2 offset, spread (ps)                              -2.6 to 4.1,  -2.3 to 2.6,
                                                        6.7           4.9
lane 0 setup and hold slack (ps)                        +9.5, +13.2   +16.0, +19.5
lane 1 setup and hold slack (ps)                        +11.7, +11.5  +17.5, +18.2
lane 2 setup and hold slack (ps)                        +8.1, +11.6   +15.9, +18.2
======================================================  ============  ============

Pin order
=========

All video and AHB pins are on the north edge, with each lane's clock in the
middle of its lane. rst_rx_n is on the west edge near the north-west corner,
and clk_pix, rst_pix_n and the test pins are on the south edge.

.. include:: pin_order.rst

Release 1.3
===========

Release 1.3 is an ECO on release 1.2's final database (runs/release-1.3.rst).
For integration:

* SLIP_STATUS at 0x014 is new, read-write-one-to-clear, with SLIP in bit 0
  (interface, Registers and Requests that meet). hresetn clears it; a
  reset of clk_pix or clk_rx alone neither sets nor clears it.
* After an overrun the read side follows the write side for seven entries
  before it fills again, so video resumes later than in release 1.2, and
  without a gap (specification, Receive and elastic buffer). Where the last
  VSYNC words of a frame fall among those entries, video resumes with the
  next frame.
* After hresetn, and while the clk_pix domain is in reset, no transfer
  waits on an acknowledge left from a dropped handshake, and BUSY reads 0
  (specification, Variables and commit). Every other register and every
  port behave as in release 1.2.
* The slip toggle crosses from clk_pix to hclk through a two-stage
  synchronizer and is bounded at 841.75 ps like the other crossings, so the
  block SDC holds 1,138 bounded crossing paths against 1,137. Its slack in
  run 37, with the mends, is +659.6 ps at SS and +746.9 ps at FF.
* LEF and pin order are release 1.2's; ``make eco-handoff-compare`` holds
  the ECO's hand-off to release 1.2's by cmp.
* The scan chains grow by the seventeen new flops: chains 0 to 2 have 1,322
  stages and chains 3 to 5 1,321 on clk_pix, chain 6 59 on clk_rx and
  chain 7 1,146 on hclk, 9,134 scan flops in all. The ECO's chain list is
  build/hdrr_eco/scan_chains_cts.txt.
* Run 37, the ECO with the mends, is signed off (hdrr-eco, SIGNOFF PASS
  at 8f22f61; runs/release-1.3-mends.rst): func setup at SS +11.4 ps to
  registers and +7.7 ps at the lane outputs, hold +3.2 ps at FF, clk_pix
  skew 64.9 ps and insertion 338.1 ps at SS, cell area 8,530.7 um2 and
  48.53 mW on the workload.
* Until the release run is made, release 1.2 stays the signed-off hand-off.
