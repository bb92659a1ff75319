Global route: repair moved to the tree stage
============================================

The first routed run repaired setup after the tree with a 10 ps margin and
again on global-route parasitics, as the stock flow does. The tree stage
left the FRAC_W 14 netlist at +5.6 ps of setup slack at SS. Global routing
then reported 0 overflow, and the same design on its parasitics read::

       0* |  0 |  0 |  0 |  0 |  0 | +0.0% | -36.977 | -30128.8 | -6642.6 | 621 | u_recon.gen_colour\[0\].partial\[88\]_reg/D

Setup repair on these parasitics reroutes every touched net after each move.
It had not printed its second progress line after an hour on six threads,
and we stopped it. This is a known limit of the tool's incremental
global route.

The step from placement estimates to global-route parasitics cost 43 ps, so
the tree stage now repairs setup with a 40 ps margin, and global route only
repairs electrical rules and hold, which touch few nets. On the FRAC_W 12
netlist the tree stage then took 6 minutes and global route 7.

=========================  ==========  ==========  =========  =========
stage (FRAC_W 12)          SS setup    SS hold     FF setup   FF hold
=========================  ==========  ==========  =========  =========
tree built, before repair  -64.7       -67.2       16.0       -46.3
global route               1.3         15.3        14.6       0.1
=========================  ==========  ==========  =========  =========

Slack in ps, worst endpoint, each corner read in a session of its own with
the lane checks included. The tree stage added 5,838 hold buffers (3.6% of
cell area), nearly all on scan inputs at FF, and 424 cells were resized or
moved to LVT for setup.

Congestion
----------

Global routing at the platform's adjustment of 0.25 on every layer left no
overflow. Use of each layer after routing::

    M2  36.05%   M3  24.13%   M4  16.52%   M5  2.15%   M6  5.98%   M7  0.00%

Nothing crowds, so the adjustments stay at 0.25.

Electrical repair
-----------------

The first tree-stage reports listed 9,500 slew violations. scan_en drove all
9,485 scan-enable pins from its pin with no buffer (60 ns of slew), because
case analysis holds it constant in the functional mode and placement repair
skips constant nets. One TIEHI fed 65 reset-synchronizer pins and one TIELO
fed 12 read-data ports, 13 unused register file bits and constant registers
(2 ns). The repair stage now gives each tie load its own tie cell and lifts
the case analysis on scan_en and test_mode for electrical repair behind a
buffer at each pin. Both corners then report no slew, capacitance or fanout
violation.
