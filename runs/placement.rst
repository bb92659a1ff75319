===========================
Placement at the real clock
===========================

The full block was placed on its designed floorplan with the scan flops,
clock gates, 5% OCV and the clock uncertainties in, and timed at SS with
placement parasitics and ideal clocks. Commands: ``make place`` (4 threads).

================================= ============== ==============
figure                            FRAC_W 12,     FRAC_W 12,
                                  ABC at 841.75  ABC at 1,100
================================= ============== ==============
die                               201.6 x 126.1  191.4 x 119.6
utilization after the scan swap   52.01%         52.00%
utilization after placement       53.06%         52.46%
placed cells (without taps)       68,507         50,894
taps                              2,820          2,606
clk_pix worst setup slack         +0.7 ps        0.0 ps
clk_rx worst setup slack          +39.2 ps       +24.0 ps
hclk worst setup slack            +343 ps        +330 ps
lane outputs, worst               -61.7 ps       -59.8 ps
total negative slack              -3,105.6 ps    -3,107.2 ps
global placement / placement      486 / 416 s    505 / 469 s
================================= ============== ==============

Every negative slack sits on the 53 transmit-lane outputs. With ideal clocks
the forwarded clock reaches its pin at time 0, while the data carries the
register's clock-to-output, an inverter and the output buffer, as in this
path of lane 0::

       0.0    0.0 ^ tx0_data[8]_reg/CLK (SDFHx4_ASAP7_75t_L)
      50.4   50.4 v tx0_data[8]_reg/QN (SDFHx4_ASAP7_75t_L)
      11.8   62.2 ^ _43863_/Y (INVx2_ASAP7_75t_L)
      21.3   83.6 ^ output5610/Y (BUFx6f_ASAP7_75t_L)
      35.0   25.0   output external delay
     -59.0   slack (VIOLATED)

This is not a path that synthesis or placement can fix. After the tree each
lane clock is taken from its lane's leaf through a delay matched to that
clock-to-output (runs/clock_tree.rst), and the lanes are judged there. The
internal paths meet at SS with no margin left on clk_pix, so the placed
design is within the issue's bound of about 5% of the period on everything
but the forwarded-clock artifact.

The scan chains are stitched by location after global placement: six of
1,319 flops on clk_pix, 59 on clk_rx and 1,138 on hclk at FRAC_W 12 with
ABC at the period (build/hdrr/scan_chains.txt holds the current ones). The
floorplan check passes all 58 items on the placed database, and failed as it
should on a copy with two input-lane pins swapped and on a run with the top
routing layer set to M8.
