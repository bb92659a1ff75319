==========================
Scan shift through chain 0
==========================

The shift simulation (``make scan-shift``) writes the placed database's
netlist, loads the kit's cell models and shifts a pattern from each
``scan_in[k]`` to ``scan_out[k]`` with test_mode and scan_en high and every
domain on clk_pix at 200 MHz. On the first placement with chains it failed
on chain 0 alone::

    chain 0: 1319 stages, first known bit after 1319 edges, 48 of 97 bits wrong, FAIL
    chain 1: 1319 stages, first known bit after 1319 edges, 97 bits out inverted, pass

The RTL ties scan_out low, and the stitching script moved each port off its
tie net onto the last flop's QN. For scan_out[0] the tie also drove spare
register-file inputs and AHB read-data bits, so the net stayed, still named
``scan_out[0]``. write_verilog then emitted ``TIELOx1 (.L(scan_out[0]))``,
which a simulator reads as a second driver of the port. Sign-off's gate
simulation on that database passed, because it does not shift the chains.

The stitching script now renames such a tie net. After the fix all eight
chains pass:

======== ========= ======== ===========
chain    domain    stages   output
======== ========= ======== ===========
0 to 5   clk_pix   1,319    inverted
6        clk_rx    59       inverted
7        hclk      1,138    unchanged
======== ========= ======== ===========

SDFHx1 has only QN, so a chain with an odd number of stages inverts. The
script also checks that each listed flop stands where the list says and that
all 9,111 scan flops are on a chain. It failed as it should on a chain list
with two wrong lengths and on a netlist with one link of chain 5 broken.
