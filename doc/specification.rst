=====================================
hdrr: HDR reconstructor specification
=====================================

The HDR reconstructor takes SDR 4:4:4 Y'CbCr from the decoder, one pixel per
clock, and returns linear-light RGB, 16 bits a component, on three transmit
lanes. It follows the HDR reconstruction process of ETSI TS 103 433-1
(SL-HDR1), clause 7, in fixed point. Per-frame variables arrive over
AHB-Lite. From them a table synthesis engine builds the luma inverse-mapping
table and the chroma-correction table into the idle half of a double buffer
while the pixel path reads the other half.

The block is one flat level, ``hdrr``, in ASAP7 at a 1,188 MHz pixel clock.
Ports, registers and the order of competing requests are specified in
the interface document. This document gives the function of every unit, the
arithmetic, the schedules and the physical plan.

Notation
========

All arithmetic is on integers. ``a >> n`` is an arithmetic shift right, which
rounds toward minus infinity. ``clamp(x, lo, hi)`` limits ``x`` to the closed
range. ``u16(x)`` is ``clamp(x, 0, 65535)``. A format Qm.n has n fraction
bits, so Q0.16 value 32768 means 0.5 and Q2.14 value 16384 means 1.0.
``F`` is the parameter ``FRAC_W``, the fraction width of the reconstruction
(14 planned, 12 to 16 allowed). ``One`` is ``2^F``.

The divider used by the table synthesis engine is one function::

    DIV(n, d) = 65535                   if d == 0
              = min(65535, n // d)      otherwise

with ``n`` below ``2^32`` and ``d`` below ``2^17``, both non-negative.
Each use states how its operands are scaled.

Pixel path
==========

Every clk_pix cycle the elastic buffer delivers one 33-bit word, blanking
included, and the word leaves on the transmit lanes exactly 30 cycles after
its read address was presented. The pipeline never stalls. Cycle 0 is the
cycle in which the read address is presented to the elastic buffer. The
requirement is at most 36 cycles, so six cycles are spare for timing fixes.

=========  ===============  ================================================
cycles     unit             work
=========  ===============  ================================================
1-2        elastic buffer   register-file read, word registered
3-5        luma path        U, V, injection term, Y'post
6-7        luma, chroma     both tables read at Y'post, entry and bank select
8-9        chroma path      U and V scaled by the chroma-correction value
10-14      reconstruction   T
15-21      reconstruction   S0 and the scaled U, V (both branches, one kept)
22-24      reconstruction   3x3 matrix
25-26      reconstruction   squaring
27-29      reconstruction   luma scaling, rounding, clamping
30         transmit         output registers at the pins
=========  ===============  ================================================

A cycle number in this table is the cycle in which a value is held in the
register that ends the step. The word fields are ``Y' = word[9:0]``,
``Cb = word[19:10]``, ``Cr = word[29:20]``, ``DE = word[30]``,
``HSYNC = word[31]`` and ``VSYNC = word[32]``. DE, HSYNC and VSYNC travel down
a delay line beside the data and leave with it.

Luma path
---------

The chroma components are centred first, and the same U and V feed the chroma
scaling::

    U = Cb - 512                       (signed, -512 to 511)
    V = Cr - 512
    s = (a * U + b * V) >> 14          (a, b: INJ_A, INJ_B, signed Q2.14 read as 16-bit two's complement)
    Y'post = clamp(Y' + max(0, s), 0, 1023)

For example Y' = 500, Cb = 400, Cr = 420 and a = b = 0.125 (2048) give
U = -112, V = -92 and s = -26, so Y'post stays 500.

The luma path takes INJ_A and INJ_B, and the flag that says an active set is
in use, in the cycle in which the word is at cycle 3. That is the first cycle
of a new set after a swap. Y' + s and the sign of s come from two adders side
by side in cycle 5, since the sum a * U + b * V already has Y' added in
carry-save form.

Tables
------

Each table holds 1,024 entries of 16 bits in a 256x64 macro, four entries a
word. Entry ``j`` lies in word ``j >> 2`` at bits ``16*(j & 3) + 15`` down to
``16*(j & 3)``. Both tables are read at index Y'post in the same cycles. The
luma table gives ``L`` (Q0.16, linear light normalized to the peak) and the
chroma table gives ``beta`` (Q4.12).

Each table has two banks, A and B. The active bank is read by the pixel path
and the idle bank belongs to the table synthesis engine. ``bank_sel`` names
the active bank (0 for A) and changes only at a set swap.

The pixel path reads the active bank at ``Y'post >> 2`` held in cycle 5, for
a word with DE high only (``table_read``, the DE bit held beside it). A copy
of ``bank_sel`` taken with the same word selects the macro output in cycle 6,
so a word's address and data always come from one bank. The engine's port
reaches the idle bank through the same multiplexers, and its read data comes
back in the cycle after the read.

Each 256x64 macro is clocked through a clock gate of its own whose enable is
the macro's chip enable, so a macro is clocked only in cycles that read or
write it. Its view charges 1.345 pJ on each rising and each falling edge of
its clock pin, accessed or not, so an idle bank or the forward-curve memory
would otherwise cost 3.2 mW at 1,188 MHz.
In a cycle without an access the macro keeps its output word. A blank word
therefore carries the last active word's table value down the path, or an
unknown value before the first active word after reset, and no pin depends on
it, because the lanes send 0 whenever DE is low.

Chroma path
-----------

::

    U' = clamp((U * beta) >> (22 - F), -2^(F+1), 2^(F+1) - 1)
    V' = clamp((V * beta) >> (22 - F), -2^(F+1), 2^(F+1) - 1)

U' and V' are signed with F fraction bits and F + 2 bits in all, so they stay
below 2 in magnitude. The clamp limits are 2^23 before the shift for every F,
so the overflow test looks at the same three product bits whatever F is.

Reconstruction
--------------

The coefficients k0, k1 and k2 (K0 to K2) are signed Q2.13 and the matrix
coefficients m00 to m22 (M00 to M22, row-major) are signed Q3.12::

    UV = (U' * V') >> F
    UU = (U' * U') >> F
    VV = (V' * V') >> F
    T  = clamp((k0 * UV + k1 * UU + k2 * VV) >> 13, 0, 4 * One - 1)

Both branches are computed and one is kept::

    if T <= One:
        S0 = isqrt((One - T) << F)            exact integer square root
        U'' = U'
        V'' = V'
    else:
        r   = rsqrt(T)                        table with linear interpolation, below
        S0  = 0
        U'' = (U' * r) >> F
        V'' = (V' * r) >> F

``rsqrt`` covers T from One to 4 * One - 1. With ``G = F - 5``::

    idx  = T >> G                         (32 to 127)
    frac = T & (2^G - 1)
    base(i) = isqrt((2^(2F + 5)) // i)    for i = 32 .. 128, so base(32) = One and base(128) = One / 2
    r = base(idx) - (((base(idx) - base(idx + 1)) * frac + 2^(G-1)) >> G)

The RTL holds the table as base(idx) and the step base(idx) - base(idx + 1)
for idx = 32 to 127, of F + 1 and F - 6 bits, both computed from the formula
when the RTL is elaborated. The interpolation step is rounded. The largest
error against 1/sqrt(T) is below 2^-13 for FRAC_W of 14 and above, and below
2^-11 at 12 and 13.

The matrix, squaring and luma scaling follow::

    R1 = clamp((m00 * S0 + m01 * U'' + m02 * V'') >> 12, 0, 2 * One - 1)
    G1 = clamp((m10 * S0 + m11 * U'' + m12 * V'') >> 12, 0, 2 * One - 1)
    B1 = clamp((m20 * S0 + m21 * U'' + m22 * V'') >> 12, 0, 2 * One - 1)
    R2 = (R1 * R1) >> F                   and likewise G2, B2
    R  = min(65535, (L * R2 + 2^(F-1)) >> F)   and likewise G, B

R, G and B are Q0.16 linear light on lanes 0, 1 and 2.

Every product takes two cycles, a carry-save tree and then the final adder,
and the square root is a restoring recurrence of one bit a step over cycles
15 to 21. The reconstruction reads k0 to k2 while the word is at cycle 11 and
the matrix coefficients while it is at cycle 21. Both come after the swap, so
a frame's first active word always meets the new set.

Transmit
--------

The output registers at cycle 30 hold, for each word::

    tx0_data = R, tx1_data = G, tx2_data = B   if DE and valid, else 0
    tx0_de = tx1_de = tx2_de = DE
    tx0_hs = HSYNC, tx0_vs = VSYNC

``valid`` is 1 when an active set was in use at the table read, which is
false from a clk_pix reset until the first set swap. Each forwarded clock
clk_tx0 to clk_tx2 is clk_pix taken from the clock-tree branch that clocks
its own lane's output registers, so the data of a lane switches within 35 ps
of its clock's rising edge at the pins.

Receive and elastic buffer
==========================

The capture registers at the input pins take rx_y, rx_cb, rx_cr, rx_de,
rx_hs and rx_vs on every rising edge of clk_rx, and the word is written into
the 32-entry register file on the next edge, one entry a cycle, blanking
included. The 13 upper bits of each entry are written as 0.

Write and read pointers are 6-bit binary counters whose low 5 bits address
the register file. Each side passes its pointer in Gray code through a
two-stage synchronizer to the other side. After a reset of either side the
read side waits until the synchronized write pointer is at least 8 entries
ahead (the start-up fill), and then reads one entry every cycle. The two
clocks come from the same source, so the fill level only moves by the
synchronizer's phase uncertainty, which is well inside 8 entries.

The level is the synchronized write pointer minus the read pointer. Reading
starts in the cycle after the level reaches 8, and from then on the level is
9 in every cycle, give or take one entry of phase uncertainty. Either video
clock may stop for any time. A stop that ends before the read side runs dry
or sees a level of 16 moves the level, and with it the latency from the input
pins, by the missed edges, until the next slip or reset. Without a stop, a
word is in the buffer's output register 11 to 12 clk_pix periods after the
clk_rx edge that writes it, depending on the phase between the two clocks.

The read side delivers blank words (all 33 bits 0) until the first word with
VSYNC set has been read after the fill, so video always resumes at a frame
boundary. That VSYNC word is the first one delivered, and ``word_valid`` is 1
with it and with every word read after it without a gap. The read side stops
reading after the entry that brings the level to 0 (an underflow, for
example when clk_rx stops), returns to the fill state and then again waits
for VSYNC.

The write side uses the synchronized read pointer only to stop writing while
the buffer holds 32 entries, so an entry is never overwritten before it is
read, and words that arrive then are dropped. A level of 16 or more never
occurs while both clocks run. The read side takes it as a sign that clk_pix
has stopped while the buffer filled (an overrun). It moves its pointer to the
synchronized write pointer and then follows the write side for seven more
entries without reading: in each cycle in which the synchronized write
pointer differs from its own, it steps its pointer by one entry. It then
fills again from there, so the video that resumes is an unbroken copy of the
input from its first VSYNC word.

The follow is needed because the write side can still drop words after the
move. Its synchronized read pointer lags, and after a restart of clk_pix the
read side may first read two entries on its own stale copy of the write
pointer, which lets the write side write two more words and then find the
buffer full again. The move is also the one change of the read pointer by
more than one step while both sides run, so several bits of its Gray code
change at once, and the clk_rx edge that first samples them can take a mix of
old and new bits that reads as a full buffer. Either way the write side
drops words for at most three clk_rx edges after the move, and at most three
more entries written before the move are still on their way through the
read side's synchronizer. So at most six entries ahead of the move's target
were written before the last drop, and seven steps put the fill behind all
of them, whatever the synchronizers resolve to. The steps are counted in
writes seen, not in cycles, so a stop of clk_rx during the follow only delays
it, and after a stop of clk_pix the read side catches up one entry a cycle
and fills again at the level it then sees, so the latency moves as for any
short stop.
Each step changes one bit of the Gray code, and every other change of either
pointer while both sides run is one Gray step or, when the synchronized
write pointer moves by two, two, which the other side sees as a pointer
within the old and the new one and never as a full buffer. Video resumes at
the first VSYNC word read after the fill. When the last VSYNC words of a
frame are among the entries that the follow passes, video resumes with the
next frame.

Both pointers restart from 0 only if the two sides are in reset together.
The copy of a reset that reaches the other side lags by up to four cycles, so
rst_rx_n and rst_pix_n must each be held low for at least 8 cycles of both
video clocks. A shorter pulse can leave the read side filling from entries
written before the reset, with a wrong fill level until the next reset.

Slip status
-----------

Release 1.3 adds a sticky status bit, SLIP, so that software can tell a
source that was lost and resynchronized from a dark frame. A slip is one of
the two events that send the read side back to its fill while it runs: the
underflow (it stops reading after the entry that brings the level to 0) and
the recovery from a level of 16 or more, whether the read side was reading
or filling. The fill after a reset of either video domain is not a slip,
because software knows about the reset. SLIP lives in hclk in the register
SLIP_STATUS (interface document) and stays set until software writes 1 to
it.

The read side takes a slip in the cycle in which it decides to stop reading
or to skip::

    slip_event = (underflow | overrun) & ~following & armed & ~read_reset & ~rx_reset_async
    underflow  = reading & ~overrun & (level < 2)
    overrun    = level >= 16

``armed`` is cleared by the read side's reset and set in the cycle after the
first cycle with ``reading`` high, so the start-up fill after a reset never
counts. ``following`` is high from the cycle after an overrun until the
follow's seventh step, and those cycles take no event; an overrun during
them moves the read pointer again and restarts the follow. A slip's cycle is the one in which the read
address of the run's last word is presented, 30 clk_pix cycles before that
word leaves. ``read_reset`` is the read side's reset, rst_pix or the clk_pix copy
of rst_rx_n.

On a reset of clk_rx alone the write pointer is cleared at a clk_rx edge, and
its Gray code can change several bits at once, so the read side can see a
zero or mixed pointer one clk_pix edge before the synchronized reset copy
arrives, and the overrun or underflow test would act first. The guard
``rx_reset_async`` is the output of the copy's reset synchronizer, ahead of
the two-stage synchronizer that follows it. It asserts asynchronously with
rst_rx_n, so it is set before the write side can clear its pointer and that
pointer can pass two clk_pix edges. It stays set until two clk_pix edges
after rst_rx_n rises, and the synchronized copy holds the read side in reset
for two edges after that. The guard and the read side's reset therefore
overlap whatever the two synchronizers resolve to, and no slip is taken from
the start of a clk_rx reset to the end of the refill after it. This is the
one use of a reset copy ahead of its two-stage synchronizer (section
Resets). The guard only blocks an event, so when rst_rx_n falls in the cycle
of a real slip the slip is taken or not, and either is correct.

The event is registered (``slip``) because it comes at the end of the level
compare, and each registered slip flips ``slip_toggle``, a clk_pix register
without a reset. Only its changes carry information, so no reset ever
changes it: a video reset cannot make a change that hclk could take for a
slip, and a change made before any reset still reaches hclk. The event
register has no reset either and powers up at any value, so the toggle takes
it only while rst_pix is low::

    slip_toggle <= slip_toggle ^ (slip & ~rst_pix)

rst_pix asserts asynchronously with rst_pix_n, which is low at power-up, so
the event register has been loaded with 0 before the toggle can take it,
even where clk_pix starts long after hresetn. When rst_pix_n falls in the
cycle after a real slip, that slip is taken or not, and either is correct. In hclk the toggle passes a
``sync_2ff`` (``u_slip_sync``), and ``slip_seen`` holds the synchronized
value of the cycle before. A change between the two sets SLIP::

    slip_set   = slip_sync ^ slip_seen
    SLIP       <= hresetn & hresetn_q & hresetn_q2 ? (slip_set | (SLIP & ~slip_clear)) : 0

``slip_clear`` is a word write to SLIP_STATUS with HWDATA[0] = 1, in its
data phase, and ``hresetn_q`` and ``hresetn_q2`` are hresetn registered once
and twice in hclk. A set and a clear in the same hclk cycle leave SLIP set.
While hresetn is low, and in the first two cycles after it, ``slip_seen``
keeps following the synchronizer and SLIP is held at 0. hresetn therefore
clears SLIP together with every slip whose change has reached ``slip_seen``
by then, and the first transfer after hresetn, whose address phase can be in
the first cycle after it, reads SLIP at 0 in its data phase. A slip taken in
the last three hclk cycles of hresetn can still be in the synchronizer, and
it then sets SLIP from the third cycle after hresetn ends. After power-up the three registers hold
random values, so hresetn must be low for at least three hclk cycles before
SLIP is used, which fills the synchronizer with the toggle's value. In a
four-state simulation the toggle and SLIP stay unknown, because nothing
resets them. The testbench runs in two states, and sign-off's gate-level
runs start from random states.

A slip sets SLIP at most 10.1 ns after the start of its cycle: two clk_pix
cycles for the event register and the toggle, the crossing bound of one
clk_pix period, and three hclk edges for the synchronizer and SLIP. That is
about four hclk cycles. The testbench checks 10.0 ns, because the crossing's
real delay is far below its bound. Two slips are at least 10 ns apart, since a
refill takes eight clk_rx cycles and a restart of clk_pix after an overrun
needs 16 writes. That is four hclk periods, so hclk sees each change, and
hclk must run at 400 MHz for SLIP to see every slip.

============================ ==================================================
case                         outcome
============================ ==================================================
slip while hclk runs         SLIP set within 10.1 ns
clk_pix reset alone          SLIP unchanged; a slip already taken still sets
                             it; none is taken during the reset or its refill
clk_rx reset alone           as for a clk_pix reset alone
hresetn alone                SLIP cleared, with every slip taken before the
                             last three hclk cycles of hresetn; a later slip
                             sets SLIP from the third cycle after it
set and clear in one cycle   SLIP stays set
============================ ==================================================

Variables and commit
====================

Software writes 69 variables of 16 bits (the interface document gives the map)
into shadow registers in the hclk domain, then writes COMMIT. A commit moves
the shadow set into clk_pix through a four-phase handshake:

1. hclk raises ``commit_req``, together with a two-bit commit sequence number
   that counts commits. From then on the shadow set is held, and writes to
   variables or COMMIT wait (HREADYOUT low) until the handshake ends.
2. clk_pix synchronizes the request. On its rising edge it captures the shadow
   set and the sequence number into the holding set.
3. Eight clk_pix cycles later it checks the synchronized request again. If it
   has stayed high all that time, the commit is accepted: the holding set
   moves to the committed set, the table synthesis engine (re)starts, and
   ``commit_ack`` rises. If it has fallen, the capture is dropped and no
   acknowledge is given. The accept is in the clk_pix cycle that begins at
   the tenth rising edge of clk_pix after the hclk edge that ends the COMMIT
   write, or the eleventh when the synchronizer takes the request one edge
   late (the twelfth only where the crossing's delay nears its bound of one
   clk_pix period).
4. hclk sees the acknowledge and lowers the request; clk_pix sees the request
   low and lowers the acknowledge; the handshake ends in hclk when the
   synchronized acknowledge is low again.

hclk counts the synchronized acknowledge only once it has seen it low while
the request is high. This state (``ack_armed``) is cleared by hresetn and
by the copy of the clk_pix reset, and held while the acknowledge is high::

    ack_armed <= hresetn & ~pix_in_reset ? (ack_sync ? ack_armed : commit_req) : 0
    ack        = ack_sync & ack_armed
    BUSY       = commit_req | ack

After hresetn the clk_pix side holds the acknowledge of the dropped
handshake until its hresetn copy has run, and at power-up the acknowledge
has any value until clk_pix runs. Neither belongs to a request of hclk, so
neither makes a transfer wait, sets BUSY or ends a new request. A COMMIT
after hresetn gets OKAY at once (ERROR while the clk_pix domain is in reset),
and its request stays high until the hresetn copy has cleared the old
acknowledge and the clk_pix side has accepted the new set, which is
therefore committed exactly once.

Eight cycles are 6.7 ns, more than one hclk period (2.5 ns) plus the
synchronizer and the crossing bound. An hresetn that clears some shadow bits
one hclk edge before the request falls is therefore always seen as a fallen
request, and the mixed capture is dropped instead of committed.

A synchronized copy of the clk_pix reset enters hclk. While it is set, COMMIT
gets an ERROR response, and a raised request is withdrawn, which ends the
handshake. No AHB transfer ever waits on a domain in reset. A request that is
still high when the clk_pix side leaves its own reset is therefore never
taken as new. After the hresetn copy alone it is, because hclk can raise the
next request before the copy has ended in clk_pix.

The holding set, the committed set and the active coefficients hold data
only, so they have no reset. Each is loaded through its own clock gate, and
``active_valid`` qualifies the active coefficients.

The DONE status belongs to one commit. It is cleared in hclk in the cycle in
which a COMMIT write is accepted. The clk_pix side returns, with each
completed regeneration, the sequence number of the set it was built from: it
updates ``done_seq`` and toggles ``done_toggle`` one cycle later. hclk
synchronizes the toggle and sets DONE only if the returned sequence number
equals the number of the latest accepted COMMIT and that commit's acknowledge
has been seen. A status read right after COMMIT therefore shows DONE low
until that commit's own tables are complete.

The number returned is that of the set the engine was started with. It
changes with the start pulse and not with the accept, because the engine can
still complete the older set in the cycle of the pulse. hresetn restarts the
numbering on both sides, so the first commit after it is number 1, and a
regeneration that runs through it returns 0. The acknowledge condition keeps
a return from such a regeneration from setting DONE while the numbering in
hclk has just restarted.

Set swap
--------

The pixel path uses the active set: the table bank named by ``bank_sel``, the
injection coefficients, k0 to k2 and the matrix. A frame's first active word
is the first word with DE set after a word with VSYNC set. When that word is
in the elastic buffer's output register (cycle 2):

* if a regeneration has completed since the last swap, the active set
  changes in the next cycle: ``bank_sel`` toggles and the injection, k and
  matrix coefficients are copied from the committed set. That word and all
  later words use the new set.
* if a regeneration is still running, the sticky LATE flag is set and the old
  set stays in use for the frame.

Vertical blanking lasts at least 30 words, from a frame's last active word
to the next frame's first. Active video therefore never mixes two sets,
because no active word is in the pipeline during vertical blanking. A commit accepted while a regeneration runs
restarts the engine with the new set, and clears the completed-but-unswapped
state. A completion in the cycle of the start pulse belongs to the older set
and is not swapped in either. LATE is cleared when a commit is accepted.

Table synthesis engine
======================

A regeneration has a fixed schedule that does not depend on the data. It runs
in four phases. Its datapath is one pipelined multiply-add unit and one
pipelined divider that returns a quotient every cycle. The macros have no
write mask, so four 16-bit entries are gathered into each 64-bit write.

The committed variables used here are, by name (formats in
the interface document): ``black`` (LM_BLACK), ``ws`` (LM_WHITE_SCALE),
``sg`` (LM_SHADOW_GAIN), ``hg`` (LM_HIGHLIGHT_GAIN), ``mw`` (LM_MIDTONE_WIDTH),
``nft = min(LM_FT_COUNT, 10)``, ``ftx[0..9]``, ``fty[0..9]``,
``nsat = min(CC_SAT_COUNT, 6)``, ``satx[0..5]``, ``saty[0..5]`` and the
transfer coefficients ``c[seg][k]`` (TF_C, signed Q1.14).

Phase 0: derived constants
--------------------------

::

    dg = sg - hg                                   (signed)
    if dg > 0:
        xc = DIV(max(0, 16384 - hg) << 16, dg)     crossing of the two lines, Q0.16
        x0 = clamp(xc - (mw >> 1), 0, 65535)
        x1 = clamp(xc + (mw >> 1), 0, 65535)
        A  = (dg * mw) >> 15
    c2 = 65536 - 4 * hg                            (signed)

    Fine-tuning knots, k = 0 .. nft + 1:
        FX = [0, ftx[0], ..., ftx[nft-1], 65535]
        FY = [0, fty[0], ..., fty[nft-1], 65535]
    Saturation knots, k = 0 .. nsat + 1:
        SX = [0, satx[0], ..., satx[nsat-1], 65535]
        SY = [s0, saty[0], ..., saty[nsat-1], s1]
        where s0 = saty[0] and s1 = saty[nsat-1], or 4096 for both when nsat = 0

    For each segment k of each knot list (k = 0 .. n):
        dx = X[k+1] - X[k],  dy = Y[k+1] - Y[k]
        slope[k] = DIV(|dy| << 12, dx) if dx > 0, else 0
        negative slope if dy < 0          (signed Q4.12 slope, magnitude from DIV)

Phase 1: forward curve
----------------------

For each sample i = 0 .. 1023::

    x  = i << 6                                                Q0.16
    xs = u16(((x - black) * ws) >> 14)                         offset and white scale
    l1 = (sg * xs) >> 14                                       shadow line
    l2 = ((hg * xs) >> 14) + c2                                highlight line
    if dg <= 0:          y = l1
    elif xs < x0:        y = l1
    elif xs > x1:        y = l2
    else:
        t  = xs - x0
        s  = DIV(t << 16, mw)                                  position in the blend, Q0.16
        s2 = (s * s) >> 16
        y  = l1 - ((A * s2) >> 16)                             mid-tone blend
    y = u16(y)
    k = number of m in 0 .. nft-1 with ftx[m] <= y             segment, by count
    f = u16(FY[k] + ((sign[k] * slope[k] * (y - FX[k])) >> 12))  output fine-tuning
    F[i] = f

F is written into the forward-curve memory, four samples a word, as the
tables are.

Phase 2: inversion
------------------

The curve is inverted by a two-pointer walk over the forward samples, one
division per entry. For each entry j = 0 .. 1023 with target ``g = j << 6``::

    (i starts at 0 for j = 0 and is kept from entry to entry)
    while i < 1022 and F[i+1] <= g:  i = i + 1
    lo = F[i], hi = F[i+1]
    if g <= lo:    P = i << 6
    elif g >= hi:  P = (i + 1) << 6
    else:          P = (i << 6) + DIV((g - lo) << 6, hi - lo)
    P[j] = P                                                   Q0.16 perceptual HDR luma

The walk takes at most 1,022 advances and 1,024 emits. P is written into the
idle luma bank, four entries a word, as an intermediate.

Phase 3: luma and chroma tables
-------------------------------

For each entry j = 0 .. 1023, with P = P[j] read back from the idle luma bank::

    seg = P >> 14,  t = P & 16383
    h3 = c[seg][3]
    h2 = c[seg][2] + ((h3 * t) >> 14)
    h1 = c[seg][1] + ((h2 * t) >> 14)
    h0 = c[seg][0] + ((h1 * t) >> 14)
    L[j] = u16(h0 * 4)                                         perceptual to linear, Q0.16

    xj  = j << 6
    k   = number of m in 0 .. nsat-1 with satx[m] <= xj
    sat = u16(SY[k] + ((sign[k] * slope[k] * (xj - SX[k])) >> 12))   saturation gain, Q4.12
    beta[j] = DIV(sat * P, max(xj, 64))                        chroma correction, Q4.12

L overwrites P in the idle luma bank and beta goes into the idle chroma bank.
The intermediate products h1 and h0 are not clamped; their ranges stay below
2^17 and 2^18 in magnitude.

Schedule
--------

The engine's schedule is a fixed number of clk_pix cycles from the accept of
a commit to its completion, the same for every set. The planned count is at
most 24,576 cycles and the requirement is 32,768 from the end of the COMMIT
write, which leaves room for the handshake (about 15 clk_pix cycles).

===== ======================= =======
phase work                    cycles
===== ======================= =======
0     derived constants       49
1     forward curve           8,235
2     inversion               4,114
3     luma and chroma tables  8,224
===== ======================= =======

The start pulse is high for one cycle, one cycle after the accept. The phases
follow it without a gap, 20,622 cycles in all, and done is high for one cycle
right after them, 20,623 cycles after the start pulse and 20,624 after the
accept. Busy is high from the cycle after the start pulse through the cycle
in which done is high. The tables are complete when done rises, so the
requirement leaves some 12,000 cycles to spare.

The multiply-add unit computes ``c + ((a * b) >> s)`` with a signed 18-bit
``a``, 17-bit ``b`` and 19-bit ``c``, and ``s`` one of 0, 12, 14, 15 and 16.
It can negate the product before the shift, clamp the result to 0 to 65535,
or clamp four times the result for L. A subtraction ``c - ((a * b) >> s)`` is
done exactly as ``c + ((-(a * b) + 2^s - 1) >> s)``. Its result is registered
six cycles after the operands are presented. Every denominator in the phases
above is below 2^16, so the divider is built for 16-bit denominators. It
starts a division every cycle and its quotient is ready 17 cycles after the
operands.

Phases 1 and 3 start one sample (one entry) every 8 cycles, and each
operation of a sample runs at a fixed offset from its start, so the
operations of up to seven samples overlap. In phase 1 the multiply-add
computes xs, then only the line that the case of xs selects (l1, or l2
clamped), then s2, the blend and the fine-tuning, with one division for s.
Outside the blend the blend operation subtracts nothing, so y comes out of
the same operation in every case. Phase 3 uses the multiply-add for h2, h1,
h0, sat and ``sat * P`` and the divider for beta.

Phase 2 reads forward words 0 and 1 in its first cycles and then runs exactly
2,046 walk steps of two cycles. The first cycle of a step compares, and the
second advances i or starts the division of entry j. Steps after entry 1,023
do nothing. The two end cases go through the divider too, as DIV(0, 1) for
``g <= lo`` and DIV(64, 1) for ``g >= hi``, so P is always ``(i << 6)`` plus the
quotient. The last 18 cycles let the final division and write finish.

Phase 1 writes forward words 0 to 255 once each, in order. Phase 2 reads
forward words in order, each at most once, and writes P words 0 to 255 to
the idle luma bank. Phase 3 reads each P word once, writes its L word to the
same address later, and writes beta words 0 to 255 to the idle chroma bank.

A start pulse while the engine is busy restarts it at phase 0 with the
committed set as it then is. The abandoned run gives no done, and none of its
writes reaches a macro after the cycle of the start pulse. A start pulse in
the cycle in which done is high begins a new run, and that done still
belongs to the completed one. The engine reads the committed set throughout
a run, which is safe because only an accept changes the set and every accept
restarts the engine.

Resets
======

Each clock domain has its own reset. rst_pix_n and rst_rx_n are asserted
asynchronously and released through a reset synchronizer. hresetn is
released synchronously to hclk by the system, as AMBA requires, so hclk
registers take it directly as a synchronous reset and the first transfer
after it is answered. Where a reset is copied into another, running domain,
its reset synchronizer is followed by a two-stage synchronizer and only that
output is used, so the copy asserts synchronously as well.

========= ====================================================================
reset     effect of this reset alone
========= ====================================================================
rst_rx_n  The buffer's write side stops. The read side is reset through a
          synchronized copy, so the lanes go blank (DE, HSYNC and VSYNC low)
          and resume at the next VSYNC after the buffer refills. SLIP is
          not set (section Slip status).
rst_pix_n Pipeline, active set, engine and the clk_pix side of the handshake
          reset, and the buffer's write side is held through a synchronized
          copy. COMMIT gets ERROR and a raised request is withdrawn. The
          lanes are blank from the first clk_pix edge after rst_pix_n falls.
          After release they carry timing with RGB 0 until a committed set
          has been swapped in. LATE is cleared. SLIP and ``slip_toggle`` keep
          their values.
hresetn   Shadow registers return to their defaults and a handshake in
          progress is dropped. The committed set, the active set and the
          tables are kept. SLIP reads 0 in the first transfer after it, and
          no transfer waits on a handshake dropped by it.
========= ====================================================================

The slip guard is the one exception to the rule above: it takes the clk_pix
copy of rst_rx_n ahead of its two-stage synchronizer (section Slip status).

Registers use synchronous resets, because ASAP7 has no scan flip-flop with an
asynchronous reset. Only the reset synchronizers themselves use asynchronous
set and clear, and they are not scanned.

Clock gating and test
=====================

Every register group of three bits or more that has a load enable is clocked
through a clock gate whose enable is the load enable OR the domain's reset,
so a gated group still sees its synchronous reset. The gate's test enable is
scan_en. Narrower groups keep their load enable in a multiplexer, because
below three bits a gate costs more than it saves. An ICGx1 takes 0.262 um2
and loads the clock with 2.14 fF, where a load enable in the data path costs
one AO22x1 (0.131 um2) a bit and a scan flop's clock pin is 0.46 fF. At SS
(0.63 V) each flop's clock pin takes about 0.57 fJ a cycle, 0.39 fJ inside
the flop and 0.18 fJ on the wire, and a closed gate about 1.0 fJ, 0.16 fJ
inside and 0.85 fJ on its own clock pin. A two-bit group therefore breaks
even in area and saves almost no clock power, with a tree branch of its own
on top, while a three-bit group saves 0.13 um2 and about 0.7 fJ a cycle
while it holds. The rule is one of width, as a synthesis tool's minimum bit
width is, so a group whose gate is open in most cycles, such as the AHB
address index that loads whenever HREADYOUT is high, saves area but no
power.

In the shift mode test_mode and scan_en are 1, and the clock multiplexers on
clk_rx and hclk select clk_pix, so every register runs from the clk_pix pin
at 200 MHz. Eight scan chains are stitched by location after global
placement: six on clk_pix, one on clk_rx and one on hclk. No chain crosses a
domain and none ends on a synchronizer's first stage. The chains of one
domain differ in length by at most one flop.

Once the clock tree is built, and before any hold repair, the chains are
stitched again by clock leaf (flow/scripts/scan_order.tcl). A leaf is the
clock net at a flop's CLK pin, so a leaf behind a clock gate and one that is
not count apart. The flops of a domain are shared out again among its
chains in whole leaves, sorted west to east, and a leaf is split only where
one chain's share ends. Within a chain the leaves follow each other nearest
first from the scan_in pin, and each leaf's flops follow each other nearest
first. Neighbours on one leaf see almost no clock skew, so their scan links
need no hold buffer; only the links between leaves can. Each chain keeps its
ports, its domain and the end rule above. A buffer that placement's repair
put between a QN and its SI stays with its flop where that QN also drives
functional loads, and goes where it served the scan link alone.
``make check-chains`` holds the final database to these rules.

Groups that hold data only (the holding, committed and active variable sets)
have no reset, so their gates open on the load alone.

Gates on the macros, the engine and the pixel path
--------------------------------------------------

Three kinds of gate stop clocks that run without doing work.

==================  =====  ===================================  ==============================
group               gates  enable                               registers
==================  =====  ===================================  ==============================
table SRAMs         5      the macro's chip enable (an access)  the five 256x64 macros
engine              4      ``engine_enable``                    divider, multiply-add,
                                                                sequencer, point counts
luma path           3      DE of the word entering the stage    cycles 4, 5 and 7
chroma path         3      DE of the word entering the stage    cycles 7, 8 and 9
reconstruction      20     DE of the word entering the stage    cycles 10 to 29, all colours
==================  =====  ===================================  ==============================

The active bank of each table is read only for a word with DE high, and an
idle bank or the forward-curve memory only when the engine reads or writes
it (Tables).

The engine's divider and multiply-add carry no valid bits, so their stages
run on for a drain window after the work ends. ``engine_enable`` is
``engine_on OR start OR rst``, where ``engine_on`` is high from the start
pulse through busy and for 23 cycles (the multiply-add's 6 and the
divider's 17) after busy falls or the reset ends. From the cycle after the
last phase the operands are constant (phase IDLE, OP_NONE, count 0), so by the
end of the window every register behind these gates holds the value that
it would keep on a free-running clock, and stopping the clock changes
nothing. A start pulse opens the gates in its own cycle, so a commit, a
restart while busy and a reset behave as before. The point counts and
saturation end values follow the committed set, which changes only on the
edge that raises the start pulse, so they take a new set with their gate
open.

In the pixel path, a stage whose logic computes loads only when the word
entering it has DE high. Each gate's enable is the DE bit one cycle earlier,
straight from a register of the sync delay line, so the enable path is
short although the gate is clocked ahead of its registers. The chroma path
keeps a three-bit copy of that delay line (``de_delay``), which synthesis
merges with the luma path's. Through blanking a gated stage holds the last
active word's values, and after reset it holds unknown values until the
first active word. No pin sees either, because the lanes send 0 whenever DE
is low and ``valid`` and DE come from registers with a reset. Every word
meets its own data, because each gated stage loads for the same words as
the stage before it and the pure delays load every cycle.

The bench sees a gate only where its enable is wrong for an active word. A
gate held open (an enable stuck at 1, or a table bank's chip enable back at
1) changes nothing at the pins, so no pin-level test or mutant can catch it,
and equivalence compares the function only. The sign-off power figure and
``make clock-gating`` on the final database are what show that the gates
are there and close.

The mutant check of release 1.2 (run 24) left two survivors among the
control mutants, both in the engine. ``u_tse.walk_first`` stuck at 1 holds
open the gate of the walk's step registers, which then also load in the
second cycle of each step, and the first cycle of the next step overwrites
them before any use. ``phase == TABLES`` stuck at 0 sends the engine after
its last phase to an unused phase code, which every decode treats as idle,
until the next start pulse. Neither reaches a pin, and the locked bench
cannot be changed to look inside.

Ungated registers
-----------------

The registers below run on the plain clock of their domain, 1,116 of the
9,129 in run 24 (8,013, or 87.8%, sit behind 133 gates). ``make
clock-gating`` counts them on the final database. The counts by group come
from a synthesis of the RTL alone and add up to the 905 ungated registers
of the luma, chroma and reconstruction units on run 24's database.

=================================  =========  ==================================================
group                              registers  reason
=================================  =========  ==================================================
DE, HSYNC, VSYNC and valid delay   107        they carry blanking and the lanes' timing, and
lines of the pixel path                       drive the stage gates
pure delays of the pixel path      797        a register-to-register hop between two gated
(luma, U, V, entry, flags,                    leaves picks up their skew, and the 1.1 release
radicand, fraction, base)                     saved about 1.1 hold buffers for each link moved
                                              off a leaf boundary, so these 800 hops could cost
                                              about 900 buffers against the 569 left under the
                                              ceiling
bank select at the macro outputs   1          it steers the engine's read-back of the idle bank
                                              and carries state across words
transmit lane output registers     53         they send 0 in blanking, and each lane's leaf
                                              also gives its forwarded clock
capture registers at the input     34         the pins are taken on every clk_rx edge
pins
buffer output word and read-side   36         a word or a blank word leaves every cycle
control
engine gather count                2          narrower than three bits
AHB data phase                     7          decoded every hclk cycle
handshake, sequence and swap       24         one or two bits each, narrower than three bits
state (sequence numbers 4 x 2)
synchronizers and reset copies     55         they sample the other domain on every edge, and
                                              the reset synchronizers have asynchronous set
                                              and clear
follow count of release 1.3        3          the ECO adds no cell to the clock tree, and the
                                              count changes only in a follow after an overrun
=================================  =========  ==================================================

The register file is not gated on either side. Every word, blank ones
included, is written on its clk_rx edge, because the sync bits travel in
the word, and the read side delivers one word every clk_pix cycle once the
buffer runs. A gate would stop either clock only while the buffer refills
after a reset.

Size
====

The plan estimated 50,000 cells. FRAC_W moves the size by only about 4% per
two bits, because the engine, the variable sets and the control do not
depend on it, so the block is built with FRAC_W = 12, the allowed width
nearest the estimate. Synthesis maps with ABC against a 1,100 ps target
rather than the period, since ABC's delay model at SS reads slower than the
timer and otherwise sizes every cone for speed. The block then has 50,950
cells after synthesis (9,123 flip-flops) and 50,894 after placement, without
taps.

Floorplan
=========

The core is sized from the synthesized netlist. Scan flip-flops are 25%
larger than the plain ones they replace, so the cell area is taken after the
scan swap: 7,604 um2 of cells and 3,613 um2 of macros, 11,217 um2 in all. At
52% utilization that needs 21,571 um2 of core. With the die 1.6 times as
wide as it is tall and a 2.16 um margin round the core, the die is
191.4 x 119.6 um and the core 187.1 x 115.3 um, with the long edge north.

All 178 video and AHB pins are on the north edge on M5, spread evenly over
the die less 4 um at each corner, about 1.04 um apart. Buses run MSB first
from the west, and each lane's clock sits in the middle of its lane:

============== ====================================================
lane           order, west to east
============== ====================================================
input          rx_y[9:0], rx_cb[9:4], clk_rx, rx_cb[3:0],
               rx_cr[9:0], rx_de, rx_hs, rx_vs
transmit 0     tx0_data[15:7], clk_tx0, tx0_data[6:0], tx0_de,
               tx0_hs, tx0_vs
transmit 1, 2  txN_data[15:8], clk_txN, txN_data[7:0], txN_de
AHB            hclk, hresetn, hsel, haddr, htrans, hwrite, hsize,
               hready, hwdata, hrdata, hreadyout, hresp
============== ====================================================

rst_rx_n is on the west edge next to the north-west corner, and clk_pix,
rst_pix_n, test_mode, scan_en, scan_in and scan_out are on the south edge
east of the table macros.

The pixel path runs south from the input pins to the table channels and back
north to the transmit pins. The four table macros stand in a row on the
south edge of the core: luma A (MY, pins east), the luma read channel, luma
B (R0, pins west), then chroma A, the chroma channel and chroma B in the
same way. A channel is 12.96 um wide: the 2.16 um keep-outs of both macros
and room for the address, entry-select and engine write registers and the
hold buffers that the macro pins need. The forward-curve macro is in the
south-east corner with its pins facing west to the engine, and the register
file is in the north-west corner under the input pins with its pins facing
east. Macros are placed R0 or MY only, at positions derived from the core.

Clocking
========

clk_pix drives the pipeline, the engine, the clk_pix side of the handshake
and the read side of the buffer. Its tree is built with LVT buffers on M5
wiring estimates, with the root buffers moved to the pin once the tree is
built, so that the pin's own driver sees one load. The register file's
clock pins are taken off the tree before it is built and hung on the nearest
ungated leaf of their own clock afterwards, so the macro is clocked with the
registers around it rather than on a macro tree of its own. The target is
80 ps of skew and 350 ps of insertion at SS.

The tree builder hangs a clock gate on the tree as one more sink and
leaves the gate's own delay out of its branch. In the trial runs of release
1.2 the registers behind a gate of a few dozen flops therefore came up to
45 ps after the free-running ones, with 94 ps of skew at placement (runs/,
release 1.2). Once the tree is built, each clk_pix gate whose registers
reach outside a window from 30 ps before to 35 ps after the median of the
free-running registers moves to the tree net within 40 um that brings them
back inside, at most three gates a net, in two rounds. A move stays only if
it brings the gate's registers at least 3 ps nearer the window and makes
neither the earliest nor the latest register of the tree worse, since a
gate's pin and wire on a trunk net delay all below it. The window keeps the
moves short. A trial that moved every gate to the median instead reached
57 ps of skew at placement but lost 21.5 ps of setup at global route, on
paths into the moved registers.

A table SRAM's gate comes off the tree instead of its pin. Afterwards the
gate takes an ICGx4 next to the macro's clock pin, since an ICGx1 is
slow into the pin's 25 fF, and hangs on the tree net whose arrival plus the
gate's own delay comes nearest the leaf that the pin would have taken. A
leaf alone would put the pins 60 to 78 ps late (the gate's delay in the
trial runs of release 1.2), near the insertion limit and
behind the registers that feed the macros' 370 inputs, and each ps there
costs hold buffers at FF. The stage measures the gate's delay on the leaf,
tries the six nets whose estimate comes nearest, and prints each pin's
arrival against its leaf.

clk_rx has a short local tree. The 33 capture registers of the input lane
sit on one leaf of their own next to the input pins, which keeps the capture
insertion under 150 ps and the spread of capture slack across the lane
small. hclk has its own tree, and in shift mode the clock multiplexers put
both clk_rx and hclk behind the clk_pix pin.

Each transmit lane's output registers share one leaf of the clk_pix tree,
and the lane's forwarded clock is taken from that same leaf. Between the leaf
and the clock's output buffer a short chain of buffers stands in for the
registers' clock-to-output delay and output inverter, and the clock's output
buffer is the same cell as the data's. Data and clock therefore leave on the
same edge with matched delays, and every bit switches within 35 ps of its
lane clock at the pins.

The constraints time each lane against its own forwarded clock on that same
edge: a multicycle of 0 for setup and -1 for hold, with output delays of -35
and +35 ps. This follows from the requirement itself, which compares each
bit's transition with the edge of the lane clock that the same clk_pix edge
launches, not with the next one. Launch and capture then come from one
clk_pix edge through the lane's one leaf, so the check is the skew between
the data and clock branches below that leaf. The testbench asserts the
other half: every lane output changes only in the time step of its own
clock's rising edge.

Hold margins
============

Hold is repaired three times, each time with a margin for what the next
step takes. The tree stage repairs to 10 ps on placement estimates. The
global-route stage repairs to 15 ps on global-route parasitics, in the
functional mode and again in the shift mode, both corners loaded. The
input lane stays out of the shift-mode repair there, so that its 33 capture
paths stay matched; the tree stage's shift repair covers it. After
detailed routing the aim is 0 ps or more at FF in both modes, and the few
endpoints below it are mended on the routed database by swapping LVT cells
on their paths for their RVT twins, which needs no new wire.

The 15 ps come from run 9, which repaired to only 10 ps in func at global
route. Between its global-route parasitics and the extracted ones, at FF,
the hold slack of the 13,152 functional endpoints within 40 ps changed as
follows:

=====================  ========
rank                   change
=====================  ========
median                 -0.8 ps
1% worst               -10.8 ps
0.1% worst             -14.2 ps
worst                  -18.0 ps
=====================  ========

The shift mode gave the same picture (-14.6 ps at the 0.1% rank, -17.0 ps
worst). The global routes overestimate the clock wires, by 20 to 35 ps of
insertion at FF, and unevenly between leaves, so that a launch leaf can end
up 10 ps later against its capture leaf once routed. They overestimate the
data wires too, which hides hold misses on long nets such as the write data
of the forward-curve SRAM, 12 ps faster once extracted. With 15 ps, 7
functional and 10 shift endpoints of run 9 would still have lost more than
the margin. Those are left to the threshold swaps, which gained 1.5 to 8.4
ps a swap in run 9. A margin of 18 ps would have covered them all, but the
repair would then have had 5,692 functional endpoints of run 9 to mend, for
2,288 at 15 ps. ``make reports`` measures the change again on every
routed database (build/hdrr/reports/hold_loss_func.txt and
hold_loss_shift.txt).

Run 13, with the scan chains ordered by clock leaf, measured the same
picture: -12.7 ps at the 0.1% rank and -19.5 ps worst in func, -13.5 ps and
-18.9 ps in shift, with 5 functional and 6 shift endpoints beyond 15 ps. No
endpoint missed hold once extracted (worst +5.0 ps in func and +3.1 ps in
shift at FF), so the margin stays at 15 ps.

The port budgets count from the clk_pix register nearest the mean arrival,
which the SDC picks when it is read. Every flow session therefore reads its
parasitics before its SDC, as sign-off does, so that the repairs and the
reports count from the same register as sign-off.

Timing exceptions
=================

Both modes read flow/sdc/hdrr_common.sdc, which sets the port drive and load
and the derates, and holds no exception. The functional mode
(flow/sdc/hdrr_func.sdc) adds two case analyses, the two disabled clock-mux
inputs and the lane multicycles, and sources flow/sdc/hdrr_crossings.sdc for
the crossings and pin resets. It also sources the sign-off command's helper
for the port budgets, which holds no exception either. The shift mode
(flow/sdc/hdrr_shift.sdc) has no exception but its two case analyses.
Neither mode declares a clock group, a minimum delay or a false path
without -hold. The crossing and clock-mux exceptions find their objects by
query when the SDC is read, and a query that finds nothing stops the read,
so the table gives what the queries find in run 9's final netlist. Each
crossing row stands for two commands with the same -from and -to,
``set_max_delay 841.75 -ignore_clock_latency`` and ``set_false_path -hold``.

.. list-table::
   :header-rows: 1
   :widths: 13 25 7 28 27

   * - kind
     - objects
     - mode
     - reason
     - covered by
   * - case analysis, 0
     - test_mode
     - func
     - The clock muxes pass clk_rx and hclk, and the reset synchronizers
       follow their pins.
     - Mode setting. Every bench run ties test_mode to 0 (tb/hdrr_tb.sv).
   * - case analysis, 0
     - scan_en
     - func
     - Every scan flop takes its D input and every clock gate follows its
       enable.
     - Mode setting. Every bench run ties scan_en to 0.
   * - disable timing
     - the input of the clk_rx mux cell that clk_pix alone reaches
       (``_85503_/B`` in run 9)
     - func
     - clk_pix never passes the mux in this mode. The case analysis keeps it
       out of timing, but the clock network that check_setup reads ignores
       constants and would give every register behind the mux two clocks.
     - Follows from test_mode at 0. Sign-off check crossings (item
       clocked/func) and constrained (clock/func).
   * - disable timing
     - the input of the hclk mux cell that clk_pix alone reaches
       (``_85502_/B`` in run 9)
     - func
     - As for the clk_rx mux.
     - As for the clk_rx mux.
   * - multicycle 0 (setup) and -1 (hold), one pair a lane
     - ``-to`` tx0_*, tx1_*, tx2_* (53 ports)
     - func
     - Each lane is timed against its own forwarded clock on the clk_pix edge
       that launches both (Clocking). With output delays of -35 ps (max) and
       +35 ps (min), every bit must switch within 35 ps of that edge at the
       pins.
     - Testbench assertion ``lane_changed`` in tb/hdrr_tb.sv, which fails
       when a lane output changes outside the time step of its clock's last
       rising edge, and the checks in the clk_pix edge blocks of the same
       file that every lane clock rises and falls in the time steps of
       clk_pix. They run in every bench run on the RTL, and in sign-off's
       gatesim on the synthesized and final netlists. Sign-off checks sdc
       (output_delay/func) and slack (output_setup, output_hold) cover the
       window itself.
   * - crossing: write pointer
     - 6 Gray registers ``u_eb.g_write_gray_sync[*].u_sync.d_reg`` (clk_rx)
       to their first stages in clk_pix
     - func
     - One clk_pix period keeps the skew between the pointer bits below one
       sample, so the read side sees the old or the new pointer. There is no
       hold relation between asynchronous clocks.
     - Sign-off checks crossings (synchroniser), constrained
       (crossings/func) and sdc (longest set_max_delay at most 0.84175 ns);
       the crossing list of ``make timing-report``.
   * - crossing: read pointer
     - 6 Gray registers ``u_eb.g_read_gray_sync[*].u_sync.d_reg``
       (clk_pix) to their first stages in clk_rx
     - func
     - As for the write pointer. The move after an overrun changes several
       bits at once, and the read side's follow covers a mixed capture
       (section Receive and elastic buffer).
     - As for the write pointer.
   * - crossing: commit request
     - ``commit_req_reg`` (hclk) to ``u_vars.u_req_sync.meta_reg``
     - func
     - The bound is part of the eight-cycle acceptance window (Variables and
       commit), which must cover one hclk period, the synchronizer and this
       delay.
     - As for the write pointer.
   * - crossing: acknowledge and status
     - ``commit_ack_reg``, ``done_toggle_reg``, ``late_flag_reg``,
       ``active_valid_reg`` and, from release 1.3, ``slip_toggle_reg``
       (clk_pix) to their first stages in ``u_ahb``
     - func
     - hclk alone would allow 2.5 ns, but one clk_pix period keeps one
       bound for every crossing.
     - As for the write pointer.
   * - crossing: shadow set
     - 1,106 registers ``shadow_set[*]_reg`` and ``commit_seq[*]_reg``
       (hclk) to ``u_vars.holding_set[*]_reg`` and
       ``u_vars.holding_seq[*]_reg``
     - func
     - The shadow set and commit number are held while the request is high
       and loaded only after the synchronized request has risen, so they
       take the request's bound.
     - Sign-off crossings (qualified), constrained and sdc; the crossing
       list.
   * - crossing: done number
     - ``done_seq[1:0]`` (clk_pix) to ``u_ahb.returned_seq[1:0]``
     - func
     - done_seq changes a cycle before done_toggle and is loaded only when
       the synchronized toggle has changed.
     - As for the shadow set.
   * - crossing: pin resets
     - ``-from`` rst_pix_n and rst_rx_n, no ``-to`` (the 10 reset pins of
       the five reset synchronizers they feed)
     - func
     - The pins have no clock. They clear the reset synchronizers of every
       domain asynchronously, and one clk_pix period keeps the release at
       all of them within a cycle of the pin.
     - Sign-off crossings (reset) and constrained, which notes the two pins
       as timed by set_max_delay alone; the crossing list.
   * - crossing: hresetn copy
     - ``hresetn_q_reg`` (hclk) to the two reset pins of
       ``u_h_rst_pix_sync``
     - func
     - The clk_pix copy of hresetn starts from an hclk register, so it is
       bounded like the other crossings.
     - As for the pin resets.
   * - case analysis, 1
     - test_mode
     - shift
     - Both clock muxes select clk_pix, and the reset synchronizers ignore
       their pins.
     - Mode setting. The scan shift simulation (``make scan-shift``,
       tests/scan/hdrr_scan_tb.sv) shifts every chain with test_mode and
       scan_en at 1.
   * - case analysis, 1
     - scan_en
     - shift
     - Every scan flop takes SI and every clock gate is open. OpenSTA then
       passes no edge through the gates and leaves the gated registers
       untimed in its own reports, while sign-off times them.
     - As for test_mode, and sign-off slack in shift.

Sign-off's exceptions check counts 24 exceptions over the two modes, finds
a reason and matching paths for each, and finds no blanket exception
(run 9).

Precedence
----------

When two exceptions match one path, the timer does not combine them. It
takes set_false_path over set_max_delay and set_min_delay, and those over
set_multicycle_path, so a false path that also matches a bounded path
leaves the bound silently unused on that path (PDVerse STA Mentor Guide,
"What is the difference between set_false_path/set_max_delay and the more
surgical set_disable_timing, and how does exception precedence resolve
conflicts between them?", Short Answer and Technical Explanation; same
guide, "What is timing-exception precedence, and why can a broad false path
silently swallow an intended multicycle exception?", Technical
Explanation). Reading the SDC gives no warning when that happens (same
guide, "How do you find every timing exception in a design that PrimeTime
silently ignored because a higher-priority exception overrode it on the same
path?", Technical Explanation). The guide describes PrimeTime. OpenSTA,
which the flow and sign-off use, behaved the same way in the check below.

The SDC is written so that no bound meets a stronger exception:

* No clock group is declared, although clk_pix, clk_rx and hclk are
  asynchronous. An asynchronous group would cut every path between its
  clocks, the bounded ones too (see the check below).
* Every false path names only the hold check, with the same -from and -to
  as its bound. The bound is a max (setup or recovery) requirement, so the
  two never apply to the same check. No false path uses -through or a clock
  as its object, so none reaches beyond its own crossing.
* The only multicycles end at the transmit-lane ports, which no crossing
  reaches, and a multicycle ranks below a bound anyway.
* The two disabled pins are clock-mux inputs on the clock network.
* hdrr_crossings.sdc stops the read when data or a reset of clk_rx reaches
  clk_pix or hclk, or the reverse, outside a synchronizer, so such a path
  cannot be left without a bound.

We checked this on run 9's final database and SPEF at SS, in an OpenSTA
session of its own with the functional SDC. The command::

    report_checks -through [get_pins {u_vars.holding_set[922]_reg/D}] -path_delay max

reports the path from ``shadow_set[922]_reg`` (hclk) in path group
``path delay``, with the line::

     841.75  841.75   max_delay

and 611.79 ps of slack, the worst crossing of run 9. The same command
through ``u_eb.g_write_gray_sync[0].u_sync.meta_reg/D`` shows the same line
and 656.52 ps. With ``-path_delay min`` both give ``No paths found.``, which
is the hold false path at work. After
``set_clock_groups -asynchronous -group {clk_pix clk_tx0 clk_tx1 clk_tx2} -group clk_rx -group hclk``
in the same session, both max reports also give ``No paths found.``, so
the group takes the bound away. In another session, a full
``set_false_path -from [get_clocks hclk] -to [get_clocks clk_pix]`` left
the shadow-set path with ``No paths found.``, while the write pointer, which
it does not match, kept its 841.75 ps bound.

On each routed database, ``make timing-report`` lists every path of the
``path delay`` group with the requirement it was timed against, and fails
if one is timed against other than 841.75 ps or if a kind of crossing has
no bounded path (runs/timing-report.rst, 1,137 paths in run 9). Its
self-test plants an asynchronous clock group and sees the report fail.

Proofs and assertions
---------------------

Sign-off times the exceptions but leaves it to the project to show that a
multicycle, or a false path inside one clock, is true. In run 9 its
exceptions check names the two lane multicycles of hdrr_func.sdc as the ones
that need it. They are covered by the testbench assertion in the table and
by the argument in Clocking. The assertion runs in zero-delay simulation, so
it shows that a lane's data and clock leave on the same clk_pix edge, which
is what makes the same-edge check the right one. How close they stay at the
pins is left to the timing checks. The repository holds no formal proof.

Every false path in the SDC is a hold false path between two asynchronous
clocks or from an unclocked reset pin, so none lies inside one clock. No
multicycle or false path is left without a cover.

Some flow sessions add exceptions of their own, which are not in the SDC,
the hand-off views or sign-off. With both corners loaded, the repair after
the clock tree, the repair after global route and the functional ECO
(flow/scripts/cts_repair.tcl, global_route.tcl and eco.tcl) drop the lane
checks with ``set_false_path -to`` the lane ports, because a forwarded
clock's latency mixes the corners. The shift-mode repairs after the tree and
after global route, the shift ECO and the shift-mode stage report release
scan_en from case analysis, so that the gated registers are timed, and drop
the paths from scan_en with ``set_false_path -from``, and so does the hold
study of scripts/hold_endpoints.tcl in shift. Sign-off and the timing report
read the SDC alone, without them.

Power grid
==========

The grid has M1 and M2 followpin rails, M5 and M6 straps at 2.7 um pitch,
and M7 straps at 10.8 um pitch that are the block's supply pins. The macros'
M4 supply pins are joined by the M5 straps that cross them. Nothing is
routed above M7. The pitch comes from the static drop on an early placement
at 184 mW with 4 mW for each SRAM, against 12.6 mV (2% of 0.63 V): M5 and
M6 at 5.4 um with M7 at 21.6 um dropped 35.5 mV, and the chosen grid 8.0 mV
on VDD and 7.4 mV on VSS. The grid takes about a quarter of the M6 tracks
and an eighth of the M5 tracks.
