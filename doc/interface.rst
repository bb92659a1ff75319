===============
hdrr interface
===============

This document specifies what is seen at the ports and registers of hdrr. The
arithmetic behind the video outputs is in the specification.

Ports
=====

All video and AHB pins are on the north edge, west to east in the order
below, with each lane's clock in the middle of its lane.

============================== ====== ============================================
port                           dir    function
============================== ====== ============================================
rx_y[9:0], rx_cb[9:0],         in     input lane, sampled on the rising edge of
rx_cr[9:0], rx_de, rx_hs,             clk_rx; data changes 300 to 460 ps after
rx_vs                                 that edge
clk_rx                         in     input lane clock, 1,188 MHz, asynchronous to clk_pix
rst_rx_n                       in     input lane reset, active low, asynchronous
tx0_data[15:0], tx0_de,        out    transmit lane 0: R, DE, HSYNC, VSYNC
tx0_hs, tx0_vs
clk_tx0                        out    lane 0 clock, forwarded clk_pix
tx1_data[15:0], tx1_de         out    transmit lane 1: G, DE
clk_tx1                        out    lane 1 clock
tx2_data[15:0], tx2_de         out    transmit lane 2: B, DE
clk_tx2                        out    lane 2 clock
hclk                           in     AHB clock, 400 MHz, asynchronous
hresetn                        in     AHB reset, active low, released synchronously to hclk
hsel, haddr[11:0],             in     AHB-Lite slave inputs
htrans[1:0], hwrite,
hsize[2:0], hready,
hwdata[31:0]
hrdata[31:0], hreadyout, hresp out    AHB-Lite slave outputs
clk_pix                        in     pixel clock, 1,188 MHz
rst_pix_n                      in     pixel-domain reset, active low, asynchronous
test_mode                      in     1 in test; selects clk_pix for every domain
scan_en                        in     scan shift enable
scan_in[7:0]                   in     scan chain inputs
scan_out[7:0]                  out    scan chain outputs (0 until the chains are stitched)
============================== ====== ============================================

rst_rx_n and rst_pix_n must each be held low for at least 8 cycles of both
video clocks, so that both sides of the elastic buffer see the reset
(specification, section Receive and elastic buffer).

Video lanes
===========

Every rising edge of clk_rx takes one word from the input lane, blanking
included. DE is never set in a word with VSYNC set. Every rising edge of clk_pix puts one word on the transmit lanes,
in the same order, with DE, HSYNC and VSYNC carried unchanged. A transmit
lane's data and DE switch within 35 ps of the rising edge of its clock at
the pins. The transmit data are 0 whenever DE is 0, and while no variable set
has been swapped in since the last clk_pix reset.

Words reach the transmit lanes 30 clk_pix cycles after they are read from
the elastic buffer. The buffer adds its start-up fill of 8 entries plus the
synchronizer delay ahead of that, and the sum stays fixed while both clocks
run without a stop. The specification (Receive and elastic buffer) gives
what a stop does. After a reset of either video domain the lanes carry blank words
(DE, HSYNC, VSYNC and data 0) until the first word with VSYNC set arrives
after the fill.

AHB-Lite slave
==============

The slave answers word transfers (HSIZE = 2, HADDR[1:0] = 0) to the
registers below. A transfer is started by HSEL, HREADY and HTRANS NONSEQ or
SEQ in the address phase. IDLE and BUSY get a zero-wait OKAY. Any other size,
a misaligned or unmapped address, a write to a read-only register and a
COMMIT while the clk_pix domain is in reset get the two-cycle ERROR response
(HREADYOUT low with HRESP high, then HREADYOUT and HRESP high) and change
nothing. Reads have no wait states. Writes to a variable or to COMMIT wait,
with HREADYOUT low, while a commit handshake is in progress, and complete when
it ends. HRDATA is 0 outside a read's data phase.

Registers
=========

============= =========== ======= ==================================================
address       name        access  contents
============= =========== ======= ==================================================
0x000         ID          RO      0x48445231
0x004         STATUS      RO      [0] DONE, [1] LATE, [2] ACTIVE, [3] PIX_RESET,
                                  [4] BUSY; other bits 0
0x008         COMMIT      WO      a write of any value starts a commit; reads 0
0x014         SLIP_STATUS RW1C    [0] SLIP; other bits 0. Writing 1 to bit 0
                                  clears SLIP, and other bits are ignored
0x100 + 4 n   VAR n       RW      variable n = 0 .. 68 in bits [15:0]; [31:16]
                                  read 0 and are ignored on writes
============= =========== ======= ==================================================

STATUS bits:

========== ==================================================================
bit        meaning
========== ==================================================================
DONE       the tables of the latest accepted COMMIT are complete; cleared by
           every COMMIT write that is accepted, and while PIX_RESET is set
LATE       a frame started while a regeneration was still running; cleared
           when the clk_pix side accepts a commit
ACTIVE     a variable set is in use by the pixel path
PIX_RESET  the clk_pix domain is in reset
BUSY       a commit handshake is in progress: its request is high, or the
           acknowledge that answered it has not yet fallen
========== ==================================================================

LATE, ACTIVE and PIX_RESET pass through synchronizers. LATE and ACTIVE show
a change from the second or third rising edge of hclk after it. A clk_pix
reset clears them at the first clk_pix edge after rst_pix_n falls, so after
power-up they hold any value until clk_pix runs. PIX_RESET
sets from the second or third edge after rst_pix_n falls and clears from the
fourth or fifth after it rises, and COMMIT gets ERROR while it is set.

SLIP_STATUS (release 1.3) holds one sticky bit:

========== ==================================================================
bit        meaning
========== ==================================================================
SLIP       the elastic buffer's read side went back to its fill while video
           ran, after an underflow (clk_rx stopped) or a level of 16 or more
           (clk_pix stopped while the buffer filled), and the lanes carry
           blank words until the next VSYNC after the refill. Set within
           10.1 ns (about four hclk cycles) of the event, cleared by hresetn and by a word
           write of 1 to bit 0. The fill after a reset of either video domain
           does not set it. hclk must run at 400 MHz for SLIP to see every
           slip.
========== ==================================================================

Reads and writes of SLIP_STATUS have no wait states and never wait for a
commit handshake. A byte or halfword access gets ERROR and clears nothing.
Software that counts slips reads SLIP_STATUS and, when SLIP is set, writes 1
back. Slips that come between that read and the write's data phase are
counted once with the slip that was read, so the count is exact only for
slips further apart than software's read-to-clear time.

Variables
---------

Each variable is 16 bits. Signed variables are two's complement.

===== ================= ========= ======== ==========================================
n     name              format    default  use
===== ================= ========= ======== ==========================================
0     LM_BLACK          Q0.16     0        input black level offset
1     LM_WHITE_SCALE    Q2.14     16384    input white level scale
2     LM_SHADOW_GAIN    Q2.14     16384    shadow line slope
3     LM_HIGHLIGHT_GAIN Q2.14     16384    highlight line slope
4     LM_MIDTONE_WIDTH  Q0.16     0        mid-tone blend width
5     LM_FT_COUNT       integer   0        fine-tuning points used, 0 to 10
6-15  LM_FT_X[0..9]     Q0.16     0        fine-tuning point inputs
16-25 LM_FT_Y[0..9]     Q0.16     0        fine-tuning point outputs
26    CC_SAT_COUNT      integer   0        saturation-gain points used, 0 to 6
27-32 CC_SAT_X[0..5]    Q0.16     0        saturation-gain point luma
33-38 CC_SAT_Y[0..5]    Q4.12     0        saturation-gain point gain
39-54 TF_C[s][k]        s Q1.14   below    transfer polynomial, n = 39 + 4 s + k
55    INJ_A             s Q2.14   0        chroma injection, U weight
56    INJ_B             s Q2.14   0        chroma injection, V weight
57-59 K0, K1, K2        s Q2.13   0        T coefficients
60-68 M00 .. M22        s Q3.12   below    matrix, row-major
===== ================= ========= ======== ==========================================

Counts above their maximum act as the maximum. The transfer defaults make
the polynomial the identity: TF_C[s][0] = 4096 s, TF_C[s][1] = 4096,
TF_C[s][2] = TF_C[s][3] = 0. The matrix defaults are the BT.709 conversion:
M00 = M10 = M20 = 4096, M01 = 0, M02 = 6450, M11 = -767, M12 = -1917,
M21 = 7600, M22 = 0.

Commit handshake and status
===========================

The specification describes the handshake. Seen from the bus:

* A COMMIT write clears DONE and sets BUSY. BUSY stays set until the
  handshake ends, a few hclk and clk_pix cycles later.
* DONE is set once the tables of that commit are complete, at most 32,768
  clk_pix cycles after the COMMIT write ends.
* The new set is used from the first active word of the first frame that
  starts after DONE, and ACTIVE is then set.

Requests that meet
==================

================================================ ==============================================
case                                             outcome
================================================ ==============================================
variable write or COMMIT while BUSY              waits, then completes; a waiting COMMIT starts
                                                 a new handshake with the shadow set as it then is
COMMIT while clk_pix is in reset                 ERROR; no handshake
COMMIT waiting when PIX_RESET sets               ERROR; no handshake
clk_pix reset asserted during a handshake        the request is withdrawn, BUSY clears, no accept
hresetn during a handshake                       shadow set to defaults, the capture is dropped
                                                 unless already accepted; BUSY reads 0 and no
                                                 transfer waits, even while clk_pix still holds
                                                 the old acknowledge or is stopped
COMMIT after hresetn while clk_pix holds the     OKAY with no wait (ERROR while PIX_RESET is
old acknowledge, or before clk_pix has run       set); the set is accepted once the clk_pix side
                                                 has left its hresetn copy, exactly once
COMMIT accepted while a regeneration runs        the engine restarts with the new set; the older
                                                 set's tables are never swapped in
accept in the same cycle as a frame's first      the accept wins: no swap, LATE cleared, the
active word with a completed regeneration        new regeneration starts
regeneration completes in the same cycle as a    the frame counts as started during the
frame's first active word                        regeneration: LATE set, swap at the next frame
status read in the cycle DONE is set             either value; the order is free
slip in the data phase of a write of 1 to SLIP   SLIP stays set; the set wins over the clear
SLIP_STATUS read in the cycle SLIP is set        either value; the order is free
SLIP_STATUS access in the first cycle after      reads 0 after hresetn; after a clk_pix or
a reset                                          clk_rx reset alone reads SLIP as it was,
                                                 which that reset does not set
slip while clk_pix or clk_rx is reset, or        not taken; a slip taken before the reset
during the refill after it                       still sets SLIP
slip before the last three hclk cycles of        cleared with SLIP
hresetn
slip in the last three hclk cycles of hresetn    cleared, or sets SLIP from the third cycle
                                                 after hresetn; the first transfer reads 0
table access                                     the engine uses only the idle banks and the
                                                 pixel path only the active ones; roles change
                                                 only at a swap, when the engine is idle
================================================ ==============================================
