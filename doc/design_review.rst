=============
Design review
=============

The plan was reviewed before design work by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, clock and power plans, and the design's own hazards.
Each finding below has a failing case, a severity, the fix taken (or the
reason for none) and the test or run that covers it. R1 to R14 come from the
first round. R15 and R16 come from a second reading of the plan and the
requirements. R17 to R19 come from reading the work order of release 1.2
(clock gating of the SRAMs, the engine and the pixel path) against the
specification, the RTL and the tree stage, before the RTL changed. R20 to
R28 come from a review of that change by a reviewer who had no part in it
and read only the requirements, the specification and the change itself.
R29 to R33 come from reading the work order of release 1.3 (the slip status,
a functional ECO) against the requirements, the specification, the RTL, the
testbench, the flow, the chain check and the run records, before the RTL
changed. R34 to R39 come from a review of the specification's change by a
reviewer who had no part in it and read only the requirements, the
specification and the change. R40 comes from the ECO's route trials. R41 to
R45 come from a reading of the release 1.3 candidate against the
specification, the interface and the integration notes, each with an input
that is legal under them. R46 to R49 come from a review of the mends of R41
to R45 by a reviewer who had no part in them and read only the
requirements, the specification and the change, with simulations of its own.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The luma path summed uncentred Cb and Cr into the injection term.
       Y' = 500, Cb = 400, Cr = 420 with a = b = 0.125 gave index 474 where
       SL-HDR1 gives 500, so every colour with a negative term read the wrong
       table entries.
     - serious
     - U = Cb - 512 and V = Cr - 512 first; Y'post = clamp(Y' + max(0, s)).
       The same U and V feed the chroma scaling.
     - bench run ``extremes`` (pixels with negative, positive and zero terms
       against the model under every set); the model's self-test holds the example to 500.
   * - R2
     - A write-pointer bit bounded at 2.5 ns (three clk_pix periods) let the
       synchronizer see Gray 01 then 10, read as 3 with two entries written.
     - serious
     - Every crossing, into hclk too, is bounded at one clk_pix period,
       841.75 ps, with set_max_delay -ignore_clock_latency.
     - sign-off sdc and constrained checks in both modes; the crossing report
       from the routed database.
   * - R3
     - With hresetn through a reset synchronizer, hclk logic stayed in reset
       for two edges after the bus was released, and a NONSEQ write at the
       first edge completed OKAY and was lost.
     - serious
     - hclk logic takes hresetn directly as a synchronous reset, timed as an
       AHB input. Only its copy into clk_pix is synchronized.
     - bench run ``ahb_reset``: a write and a read in the first hclk cycle
       after release; ``rx_reset`` and ``pix_reset`` for the other resets.
   * - R4
     - An hresetn asserted one hclk edge before the request fell could clear
       part of the shadow set while clk_pix captured it; a four-cycle check
       (3.4 ns) still saw the request high and committed a mixed set.
     - serious
     - The capture is accepted only if the synchronized request is still
       high eight clk_pix cycles later (6.7 ns, more than one hclk period
       plus the synchronizer).
     - bench run ``handoff`` (hresetn at several hclk phases from 0.1 to
       13 ns after COMMIT; the set in use is wholly old, wholly new or
       dropped); the
       timing argument in the specification.
   * - R5
     - COMMIT written while rst_pix_n was held left the request high with no
       acknowledge, and the next variable write waited for the whole reset,
       stalling the single-master bus.
     - serious
     - A synchronized copy of the clk_pix reset enters hclk. While it is set
       COMMIT gets ERROR and a raised request is withdrawn.
     - bench run ``pix_reset`` (the reset at six points of a handshake).
   * - R6
     - The late flag was set whenever a regeneration finished after a frame's
       first active pixel, so a mid-frame commit for the next frame read as
       late every frame.
     - minor
     - LATE is set when a frame's first active word arrives while a
       regeneration is still running.
     - bench run ``late``.
   * - R7
     - Counting active pixels per elapsed clock gives 0.838 at 4K120, not 1.
     - minor
     - pixels_per_clock is the least, over output lines, of active pixels
       over the cycles from the line's first to last active pixel.
     - workload run, goal bench_pixels_per_clock.
   * - R8
     - The plan said about 48 variables, its own list came to 53 before the
       transfer coefficients.
     - minor
     - The register map fixes 69 variables and sizes the sets from them.
     - register map in the interface specification; bench run ``registers``
       over every register.
   * - R9
     - The lane word is 33 bits (the 34th wire is clk_rx), and the north edge
       has 178 pins, not 179.
     - minor
     - Corrected.
     - the pin script and the floorplan check use 178.
   * - R10
     - Utilization was defined with scan flops but the swap came after the
       floorplan, so the planned core started at 55%.
     - minor
     - Utilization is measured after the scan swap at the floorplan
       checkpoint, and the core is sized from the synthesized area.
     - floorplan check in CI.
   * - R11
     - Chains hopping between clk_pix and hclk were still timed in func
       through SDFHx1's unconditioned SI arcs and failed setup by about 75 ps.
     - minor
     - No chain crosses a domain: six on clk_pix, one on clk_rx, one on hclk.
     - chain check in the floorplan check; scan shift simulation; func
       timing.
   * - R12
     - A gated group with only its load enable on the gate saw no edge in
       reset, so its synchronous reset never acted.
     - minor
     - A gate's enable is the load enable OR the domain's reset.
     - four-state Icarus run after each reset on the synthesized netlist
       (``make xcheck``; the RTL run alone cannot show it, since an RTL
       register is clocked by a 0 to X edge); gate-level simulation from
       random starts (sign-off gatesim).
   * - R13
     - The limit of 100,000 cells lets synthesis reach 150,000, three times
       the estimate.
     - minor
     - No change: the ceiling is twice the estimate on purpose, and the size
       is steered by FRAC_W against the 50,000 estimate.
     - cell counts at synthesis and after placement in the README.
   * - R14
     - clk_rx carries 25 ps of setup uncertainty on the lane, where the
       requirement gives 10 ps.
     - minor
     - Kept as the stricter value; the capture window has about 330 ps to
       spare.
     - capture slack and spread report at both corners.
   * - R15
     - A reset copied into a running domain through a reset synchronizer
       alone asserts asynchronously. hresetn falling just before a clk_pix
       edge can reach some clock gates and registers of the commit logic and
       not others, so part of a new set loads over the old one. The rst_rx_n
       copy into the buffer's read side and the rst_pix_n copies into clk_rx
       and hclk behave the same way.
     - serious
     - Every reset copy into another domain passes a reset synchronizer and
       then a two-stage synchronizer, and only that output is used, so it
       asserts synchronously too.
     - sign-off crossings (the reset scheme) on the netlist; bench run
       ``handoff``.
   * - R16
     - A STATUS read right after COMMIT returned the previous
       regeneration's DONE, because the clk_pix side clears it only after its
       synchronizer and eight-cycle check. Software took the old tables as
       ready, and the bench recorded about 3 clocks for regen_clocks.
     - serious
     - DONE is cleared in hclk when the COMMIT write is accepted, and set
       again only by a completion that returns that commit's sequence number.
     - bench run ``commits`` (a STATUS read in the next transfer after
       COMMIT, and a COMMIT just before an older regeneration completes),
       and the workload's regen_clocks.
   * - R17
     - A gate inside the SRAM wrapper leaves the macro's clock pin on the
       gate's output. The tree stage takes the macro pins off before the
       tree and hangs each on a register leaf afterwards, which the gate's
       output is not, so the stage stops. Hung on a leaf as it stands, an
       ICGx1 drives the 25 fF pin in about 170 ps, with a transition near the
       320 ps limit. Even a buffered gate below today's leaf puts the pins at
       370 to 380 ps, over the 350 ps insertion limit and about 33 ps after
       the registers that feed the macros' 370 inputs at FF.
     - serious
     - The gate's clock pin comes off the tree instead. The gate becomes an
       ICGx4 next to the macro pin and hangs on the tree net whose arrival
       plus the gate's delay comes nearest the pin's old leaf (Clocking).
     - the tree stage's log (each pin against its leaf), sign-off clocks
       (skew and insertion), ``make hold-buffers`` (macro inputs).
   * - R18
     - Gating the transmit lanes' output registers on DE holds the last
       active word's data on tx*_data as DE falls, which the bench rejects,
       and leaves them unknown after reset. The tree stage builds each lane's
       leaf from the net that feeds most of its registers, so clk_txN, DE,
       HSYNC and VSYNC would be gated with them.
     - serious
     - The lanes' output registers and the DE, HSYNC, VSYNC and valid delay
       lines stay on the free-running clock.
     - bench runs (blank-word checks on every lane), ``make xcheck``.
   * - R19
     - A register-to-register hop between two differently gated leaves picks
       up their skew. The pixel path has about 800 such hops in its pure
       delays at FRAC_W 12, and the 1.1 release saved about 1.1 hold buffers
       for each link moved off a leaf boundary, so gating every stage could
       add about 900 hold buffers against the 569 left under 6,750.
     - moderate
     - Only stages whose logic computes are gated. The pure delays stay
       ungated and are listed under Ungated registers.
     - ``make hold-buffers`` on the release run.
   * - R20
     - The tree stage put each table SRAM's gate 1.5 um west of the macro's
       clock pin. Two banks are placed MY with their pins on the east edge,
       so their gates landed inside the macro, and the others inside the
       keep-out, and the gate's delay was measured there before legalization
       moved it.
     - moderate
     - The gate stands just outside the keep-out on the side that the pin
       faces and is legalized before its delay is measured.
     - the tree stage's log and check_placement, sign-off placement.
   * - R21
     - A gate hung on a trunk net adds its pin and wire to a net that drives
       other buffers and moves every leaf below it, and nothing reported the
       skew afterwards. The pin's reference is the ungated leaf beside the
       macro, although the registers that launch into the macro (the index
       and the engine's memory controls) are now behind gates.
     - moderate
     - The stage prints each pin's arrival against its leaf and the tree's
       latency at its end, and the timing report holds skew and insertion to
       80 and 350 ps on the routed database. The reference stays the
       ungated leaf, and the hold cost at the macro inputs is measured.
     - ``make timing-report``, ``make hold-buffers`` (macro inputs class
       against run 13).
   * - R22
     - About 1,950 pixel-path flops moved behind 26 stage gates, so every
       computing-stage boundary is now a hop between two gated leaves, and
       the hold margin, hold-loss tables, skew and insertion all predate the
       change.
     - moderate
     - Measured again on the release run. The trial runs of the change
       showed the tree builder leaving each small gate's own delay out of
       its branch, which the tree stage now corrects (Clocking).
     - ``make reports`` (hold loss), ``make hold-buffers``, ``make
       timing-report`` on the release run.
   * - R23
     - A gate held open (an enable stuck at 1, a bank's chip enable back at
       1, a drain window of 0) changes nothing at the pins, so the bench,
       the mutant check and equivalence cannot see it.
     - moderate
     - No change to the locked bench. The specification says which checks
       show the gates (Clock gating and test), and survivors of that kind
       are listed with their reason.
     - sign-off power, ``make clock-gating``, sign-off mutants.
   * - R24
     - The specification gave the macro's 1.345 pJ per edge without saying
       that both edges count, and gave no figure for what the DE gates of
       the pixel path save (about 0.2 mW at the requirements' frame by its
       own numbers, against their hold cost).
     - minor
     - Both edges are named. The saving is measured by sign-off's power
       groups on the release run.
     - sign-off power on the release run against run 13.
   * - R25
     - The three-bit rule counts only the cycles in which a group holds. The
       AHB address index's gate is open in almost every hclk cycle, so it
       saves area and no power.
     - minor
     - The specification states the rule as one of width and names the
       index as a gate that saves area only.
     - none needed.
   * - R26
     - The claim that every engine register behind the new gates holds the
       value of a free-running clock after the drain window rests on the
       operand multiplexers' idle values, which the change does not show.
     - minor
     - A cycle-by-cycle comparison of the gated engine with an ungated copy
       through random commits, restarts, idle gaps and resets of one to four
       cycles showed no mismatch at 23 cycles (nor at 22) and failed at 21.
       That comparison was run outside the repository and is not kept.
     - bench runs ``commits`` and ``pix_reset`` (restart and reset).
   * - R27
     - Several figures in the change had no source: the 1.1 release's 1.1
       hold buffers a link and the 569 left under the ceiling, the merged
       DE copy, and the counts of ungated groups.
     - minor
     - Each figure names its run (run 13 for the 1.1 figures), and the
       counts come from ``make clock-gating`` on the release run.
     - ``make clock-gating`` on the release run.
   * - R28
     - The change edits rtl/ in place although the RTL was frozen at
       ddac591.
     - moderate
     - Release 1.2 reopens the freeze for this change, names its reason
       (the power and clock-gating records of release 1.1) and freezes the
       RTL again at its own commit. Release 1.1 stays buildable from its
       commit.
     - the release run from a clean checkout.
   * - R29
     - The work order's first draft put the slip bit in STATUS, or a new
       register at 0x00C or 0x010. The locked testbench writes STATUS and
       expects ERROR, requires the STATUS bits above BUSY to read 0, polls
       STATUS with OKAY while clk_pix is in reset, and expects ERROR at 0x00C
       (read and write), 0x010, 0x0FC, 0x800 and 0xFFC, so either placement
       fails it.
     - serious
     - STATUS stays as it is. SLIP goes into SLIP_STATUS at 0x014 (word 5),
       read-write-one-to-clear.
     - the locked testbench on the patched RTL (sign-off bench of hdrr-eco),
       and the patched bench's address checks.
   * - R30
     - Joining the new flops "at the nearest link" can put three clk_pix
       flops into one chain (1,323 against 1,320, where the chains of a
       domain may differ by one) and can split a leaf's run, which ``make
       check-chains`` fails (one run a leaf).
     - serious
     - Each new flop joins at the edge of the run of the leaf that clocks it,
       with at most one new flop a clk_pix chain and the shortest chains
       first (flow/scripts/eco_slip.tcl, step edit).
     - ``make eco-check-chains`` and ``make eco-scan-shift`` on the ECO's
       database and chain list.
   * - R31
     - Routing an ECO with the fill in place gave over half a million
       violations against the old wires (the first hold ECO of release 1.0),
       and a stage that extracts and then writes its database drops the
       router's min-area patches.
     - serious
     - The ECO takes the fill out where a new cell goes, places and edits,
       puts the fill back before the detailed route, as release 1.2's route
       stage does, and extracts in a session that writes no database
       (eco.tcl, step extract). R40 gives the route itself.
     - sign-off routing and drc on the ECO's database and GDS.
   * - R32
     - A hold buffer or an upsized cell placed after the final route lands
       on fill, with unrouted pins.
     - serious
     - The new cells and paths are hold-buffered before the incremental
       route, on global-route parasitics with the 15 ps hold margin in both
       modes at FF. After extraction only threshold swaps follow.
     - the ECO's change logs (eco_2_hold, eco_3_hold) and sign-off slack in
       both modes.
   * - R33
     - ``make VARIANT=... check-chains`` and the other review targets chain
       back through the flow to synthesis of rtl/, so in an ECO folder make
       would rebuild the unpatched block and judge it, and ``make
       scan-shift`` needs a chain list that matches the netlist.
     - serious
     - The ECO writes its own netlist, DEF, SPEF and chain list, and make has
       ECO rules (flow/eco.mk) that run the own scripts on those files with
       the files taken as they are, so no flow stage is rebuilt.
     - ``make eco-own-checks`` in the release run.
   * - R34
     - With a one- or two-cycle hresetn, a slip taken just before the
       sampling edge set SLIP after the reset, and the clk_pix copy of
       hresetn then cleared the toggle. Once ``slip_ready`` had risen, that
       clear read as a second slip and set SLIP again, even after software
       had cleared it.
     - serious
     - The toggle has no reset, so no reset of any domain changes it, and
       ``slip_ready`` is gone. SLIP is held at 0 through hresetn and one
       cycle after it, so the first transfer reads 0. A slip in the last
       three cycles of hresetn is a real slip and may set SLIP after it.
     - run slip_timing of the patched testbench: 48 trials with hresetn
       pulses of one to three hclk cycles and a slip from four hclk cycles
       before the pulse to just after it (first transfer reads 0, at most
       one set, none after the clear). Without the hold of SLIP for the
       cycle after hresetn, the run fails.
   * - R35
     - With clk_pix stopped during hresetn, the copy held the cleared
       toggle for only two clk_pix cycles after clk_pix restarted, and an
       underflow two cycles later flipped it back. hclk could miss the 0, so
       ``slip_ready`` stayed low and every later slip was lost.
     - serious
     - As for R34: nothing resets the toggle, so hclk never waits for it.
     - run slip_resets of the patched testbench: eight trials of hresetn
       (one and five hclk cycles) with clk_pix stopped and a slip after the
       restart, at restart phases 0.19 to 2.24 ns after an hclk edge. With
       the toggle cleared by the copy of hresetn, as first specified, the
       run fails.
   * - R36
     - The path from ``slip_toggle_reg`` to the first stage of
       ``u_slip_sync`` had no row in the timing exceptions, so it seemed to
       be timed as a synchronous clk_pix to hclk path.
     - minor
     - The query of the acknowledge and status crossings finds it as a fifth
       launch register, under the same two commands, so the count of 24
       stands. The row names it, and hdrr-eco lists the crossing.
     - sign-off crossings, constrained and exceptions on hdrr-eco, and the
       crossing list of ``make eco-timing-report``.
   * - R37
     - Software that counts slips by reading SLIP and writing 1 back counts
       two slips as one when the second comes between the read and the
       write's data phase. The interface said such a slip is kept.
     - serious
     - None in the design: the order asks for one sticky bit. The interface
       says that the count is exact only for slips further apart than the
       read-to-clear time.
     - the patched testbench's check that a set in the data phase of a write
       of 1 leaves SLIP set.
   * - R38
     - The slip guard takes the clk_pix copy of rst_rx_n ahead of its
       two-stage synchronizer, which the Resets section forbids. When
       rst_rx_n falls in the cycle of a real slip, the event register can
       go metastable.
     - minor
     - The Resets section states the exception and its reason: the guard
       only blocks an event, so the slip is taken or not, and either is
       correct. The event register feeds the toggle, which reaches hclk
       through u_slip_sync.
     - sign-off crossings (reset scheme) on hdrr-eco. RTL simulation has no
       metastability, so the bench shows only the guard's logic.
   * - R39
     - Several figures and rules were unclear: the 4.2 ns hold of the
       cleared toggle (the reviewer found 3.4 ns with clk_pix running and
       1.7 ns with it stopped), the ten-cycle spacing of slips (they can be
       four clk_pix edges apart when clk_pix stops between them), the
       overrun test, whether a byte write to SLIP_STATUS clears it, and the
       outcome of a slip between the end of hresetn and its copy.
     - minor
     - The hold figure went with ``slip_ready``. The spacing is given as at
       least 10 ns, the overrun as a level of 16 or more whether reading or
       filling, the clear as a word write only (other sizes get ERROR), and
       the copy of hresetn no longer touches the toggle.
     - the specification's Slip status; the patched testbench's byte and
       halfword accesses to 0x014.
   * - R40
     - The incremental detailed route of the ECO, with only the changed
       nets' wires removed, did not converge. The router walks the whole
       block, left 400 to 630 markers after its first pass and 870 to 1,200
       later, and stopped each time, 20 to 35 minutes in, with DRT-1231 (a
       pin without an access point) on a net that the ECO had not touched,
       far from the change: scale_sum[12]_reg/SE, committed_set[875]_reg/D
       and mixed[13]_reg/D in turn. Removing each such net's wires too and
       routing again from the edited database found the next one.
     - serious
     - The route stage (flow/scripts/eco_route.tcl) puts the fill back,
       removes every signal and clock wire and routes every net along the
       global route that the database keeps, as release 1.2's detailed route
       stage did from its global route. Placement, pins and global routes
       are the edited database's. nets_rerouted records the count.
     - sign-off routing, drc, slack and frozen on hdrr-eco in the release
       run (runs/release-1.3.rst).
   * - R41
     - clk_pix stops for 19 to 21 periods while the level is 9, so the
       write side reaches 32 entries about when clk_pix restarts. The write
       side writes entry 47 and drops the next word. The read side reads
       entries 16 and 17 on its stale copy of the write pointer, the write
       side writes the two words after the dropped one into 48 and 49, and
       the read side then sees the overrun with the write pointer at 47 and
       fills again from there: the resumed video lacks the dropped word.
     - serious
     - After the move to the synchronized write pointer the read side steps
       one entry for each of the next seven writes it sees, without reading,
       and fills again from there (specification, Receive and elastic
       buffer). The slip event is masked while it follows.
     - the patched testbench's overrun runs, with clk_pix stopped at
       phases across the full-buffer edge (runs/release-1.3.rst)
   * - R42
     - The overrun's move changes up to six bits of the Gray read pointer
       at once. A clk_rx edge inside their skew can take a mix of old and
       new bits: with the write pointer at 36 and a move from 7 to 34, 16 of
       the 30 mixed values read as 32 entries or more, and the word that
       arrives then is dropped while the read side refills.
     - serious
     - The follow of R41 covers the mixed capture: the write side can drop
       for at most three clk_rx edges after the move, so at most six
       entries ahead of the move's target were written before its last
       drop, and the follow passes seven. The specification and the SDC
       reason of the read pointer's bound say so.
     - the patched testbench forces mixed old and new bits onto the read
       pointer synchronizer's first stage in the cycles of the move
   * - R43
     - A COMMIT is acknowledged, and hresetn is low at one hclk edge before
       the clk_pix side has run its hresetn copy, or while clk_pix is
       stopped, or at power-up before clk_pix runs. The synchronized
       acknowledge of the dropped handshake or its power-up value holds
       ``busy``, so the first variable write waits one cycle, for as long as
       clk_pix is stopped, or until clk_pix starts, and STATUS.BUSY reads 1.
     - serious
     - hclk counts the acknowledge only after it has seen it low while its
       request is high (``ack_armed``, cleared by hresetn and the clk_pix
       reset's copy). BUSY is the request or that owned acknowledge.
     - the patched testbench's hresetn runs after an accept, with clk_pix
       running, stopped and not yet started, and a COMMIT after hresetn
       while the old acknowledge is high
   * - R44
     - A slip in the last three hclk cycles of hresetn, read by the first
       transfer after it at the earliest cycle: SLIP was held at 0 at the
       last edge of hresetn and the one after it, and the slip still in
       u_slip_sync set it at the start of that transfer's data phase, so
       HRDATA[0] read 1.
     - minor
     - SLIP is held at 0 for two cycles after hresetn (``hresetn_q2``), so
       a late slip sets it from the third cycle.
     - the patched testbench's read of SLIP_STATUS in the first cycle after
       hresetn with a slip in its last three cycles
   * - R45
     - Power-up with clk_pix not yet running: the event register ``slip``,
       which has no reset, powers up at 1 about half the time, and the first
       clk_pix edge flips ``slip_toggle`` after hclk has taken the toggle's
       value as its reference, so SLIP sets without a slip.
     - minor
     - The toggle takes the event only while rst_pix is low. rst_pix
       asserts asynchronously with rst_pix_n, which is low at power-up, so
       the event register holds 0 before the toggle can take it.
     - the patched testbench's power-up run with the event register at 1
   * - R46
     - A first form of R41's mend followed the write pointer for seven
       clk_pix cycles. clk_rx stops within one clk_pix cycle after the move
       for 6 to 20 cycles: the follow ends on a write pointer that has not
       moved, and when clk_rx runs again the write side, which has not yet
       seen the move, writes one word, drops the next and writes on. The
       lanes delivered input words 93 and 95 (12 of 40 random cases).
     - minor
     - The follow counts writes seen, not cycles, so it waits while clk_rx
       is stopped.
     - the patched testbench's clk_rx stop right after an overrun
   * - R47
     - With the same first form, clk_pix stops for about nine cycles during
       the follow. On restart the read pointer moved nine entries at once,
       the write side took a mix of old and new bits that read as a full
       buffer, and a word was dropped (input words 106, 107, 109).
     - minor
     - Each follow step moves the read pointer by one entry, so every step
       is a one-bit Gray change, and the read side catches up one entry a
       cycle after a clk_pix stop.
     - the patched testbench's clk_pix stop during the follow
   * - R48
     - The accept's cycle was given as the tenth or eleventh clk_pix edge
       after the hclk edge that ends the COMMIT write. With the request's
       crossing delay near its bound of one clk_pix period and the second
       edge resolving old, the accept begins at the twelfth.
     - minor
     - The specification names the twelfth for a delay near the bound.
     - the specification's Variables and commit
   * - R49
     - The integration notes' release 1.3 figures (nine new flops, chain
       lengths, 9,126 scan flops, run 30's timing) and the claim that video
       resumes at most eight words later predated the mends. Where the last
       VSYNC words of a frame fall in the entries that the follow passes,
       video resumes with the next frame.
     - minor
     - The notes give the figures of the run that laid out the mends and
       state the next-frame case.
     - runs/release-1.3.rst
