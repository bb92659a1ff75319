=========================================
Synthesis: fraction width and ABC target
=========================================

The plan estimates about 50,000 placed cells. The first full synthesis with
the flow's script (ABC mapping for delay against the 841.75 ps period) came
out well above that at every allowed fraction width:

======== ================= ============
FRAC_W   synthesized cells  build
======== ================= ============
12       64,294            build/fw12
14       66,721            build/hdrr
16       69,813            build/fw16
======== ================= ============

FRAC_W moves the count by only about 4% per two bits, because the engine,
the three variable sets and the control logic do not depend on it. We set
FRAC_W to 12, the allowed width nearest the estimate, and regenerated the
bench's vectors at 12.

The reconstruction alone, synthesized by itself, showed where the rest went:
ABC's delay model against the SS Liberty reads slower than OpenSTA on the
same cells, so with the period as its target it maps every cone for speed.
With a target of 1,200 ps the unit came out 37% smaller and OpenSTA still gave
it 73 ps of slack. We therefore tried the whole block at 1,100 ps, through
placement with the unchanged floorplan and placement scripts:

=========================== ============== ==============
figure                      ABC at 841.75  ABC at 1,100
=========================== ============== ==============
synthesized cells           64,604         50,950
placed cells (no taps)      68,507         50,894
cell area after placement   9,480 um2      7,704 um2
clk_pix worst slack (SS)    +0.7 ps        0.0 ps
lane outputs, ideal clocks  -61.7 ps       -59.8 ps
global placement            486 s          505 s
=========================== ============== ==============

Placement repair took what the looser mapping left (78 endpoints, 45
buffers), and the pixel clock still meets at SS after placement. The lane
outputs miss by the same amount in both, because before the clock tree the
forwarded clock reaches its pin with no insertion delay while the data
carries a register's clock-to-output. That is settled by the tree, not by
synthesis. The flow now maps with ABC_DELAY_PS = 1100, and the block is at
its planned size with FRAC_W 12.
