Clock gating share of run 9
===========================

Every clock gate in hdrr is a ``clock_gate`` wrapper around an ICGx1 whose
enable is the group's load enable OR its domain's reset, with scan_en on the
test enable. The requirements ask for clock gating throughout, so we counted
on the final database of run 9 (built at 8a49e8f) which flip-flops are
clocked through such a gate. ``make clock-gating`` runs
scripts/clock_gating.tcl, which follows each flip-flop's clock pin back
through clock buffers and inverters until it meets an ICG output, a clock
port or another cell. The only other cells it met are the two clock
multiplexers, whose outputs feed the clk_rx and hclk trees. final.v is
written from the same database, so the count holds for the final netlist.
For this record we ran the script by hand on a snapshot of run 9's build
folder and checked the make rule with ``make -n`` only.

A register belongs to the unit of its top-level instance. Yosys names a
register after the wire that it drives, so a register on a wire of the top
level (``committed_set[5]_reg``) belongs to the unit whose output drives that
wire, which the script reads from rtl/hdrr.sv and the unit's own file. The
six macros are left out.

Share by unit
-------------

==========================  =========  =====  ======  ===========
unit                        registers  gated  share   clock gates
==========================  =========  =====  ======  ===========
receive and elastic buffer  116        22     19.0%   2
luma path                   191        0      0.0%    0
chroma path                 175        0      0.0%    0
reconstruction              2,490      0      0.0%    0
transmit lanes              53         0      0.0%    0
table synthesis engine      2,488      1,111  44.7%   27
AHB slave and variables     3,589      3,538  98.6%   72
resets and clock muxes      21         0      0.0%    0
total                       9,123      4,671  51.2%   101
==========================  =========  =====  ======  ===========

The lines from the report::

    clock sources of the ungated registers:
      port clk_pix 4364
      cell _85502_ (AO21x2_ASAP7_75t_SL) driving hclk_int 36
      cell _85503_ (AO21x2_ASAP7_75t_L) driving clk_rx_int 52

Half of the flip-flops are gated, and 3,538 of the 4,671 gated ones hold
variables: the 69 shadow registers, the holding, committed and active sets.
The other gated groups are the two buffer pointers and 27 groups of the
table synthesis engine (the phase count, derived constants, knots, slopes,
samples, walk and gather registers and the memory addresses). The pixel path
from the buffer output to the pins has no gate at all.

Ungated groups
--------------

We read the RTL of each group that the script lists as ungated. All of
them fall into the groups below.

==========================  ===============================================  =========  ==========================================================
unit                        group                                            registers  reason
==========================  ===============================================  =========  ==========================================================
luma, chroma,               pipeline stages, cycles 3 to 30, with the        2,909      no enable: every word, blanking included, moves one
reconstruction, transmit    delay lines of sync, valid, luma, U and V                   stage a cycle and the pipeline never stalls
receive and elastic buffer  capture registers at the pins (rx_word,          34         no enable: the pins are taken on every clk_rx edge
                            rx_word_valid)
receive and elastic buffer  buffer output word (eb_word, eb_word_valid)      34         no enable: a word or a blank word every cycle
receive and elastic buffer  reading, read_pending                            2          read-side control, evaluated every cycle
table synthesis engine      divider pipeline (u_div)                         815        no valid bits: the schedule takes each quotient at a fixed
                                                                                        cycle, so the stages run every cycle
table synthesis engine      multiply-add pipeline (u_mac, mac_result)        412        same as the divider
table synthesis engine      sequencer, schedule decodes, steps in flight,    111        state and decodes that change every cycle while the engine
                            gather count, memory controls and addresses                 runs
table synthesis engine      ft_points, sat_points, sat_first, sat_last       39         no enable: recomputed every cycle from the committed set
AHB slave and variables     data phase (read_id to error_second) and the     14         the data phase is decoded every hclk cycle, and the index
                            address index                                               loads whenever HREADYOUT is high
AHB slave and variables     handshake, sequence and swap state (commit_req,  27         one to three bits each with a set or hold condition, where
                            window_count, engine_seq, bank_sel, late_flag)              a gate costs more than the multiplexer it saves
every domain                synchronizers (sync_2ff) and reset copies        55         must sample the other domain on every edge; the reset
                            (reset_sync, hresetn_q)                                     synchronizers use asynchronous set and clear
==========================  ===============================================  =========  ==========================================================

The pipeline is by far the largest group (2,909 of the 4,452 ungated
registers, 2,490 of them in the reconstruction). Blanking takes 16% of the
clk_pix cycles (3,840 x 2,160 of 4,400 x 2,250 are active), so a gate on DE
could stop the pipeline's clock for at most that share. The engine's
multiply-add and divider pipelines run through the whole regeneration and
keep running when the engine is idle. Their operands then stay constant
(the operation is OP_NONE and the phase IDLE), so only their clock pins
toggle.

A gate (ICGx1, 0.26 um2) has the area of two AO22 multiplexers and gets a
branch of the clock tree of its own, so for the one- to three-bit state
registers of the handshake the enable multiplexer is the cheaper choice.
Note that the specification's rule, a gate on every register group with a
load enable, is not met by a few small groups that load on an enable and
have no clock gate in the RTL: the sequence numbers (commit_seq,
returned_seq, engine_seq and done_seq, 8 bits), the 3-bit window count,
the 7-bit AHB address index and the engine's 2-bit gather count.

What was not checked
--------------------

The count is structural. It does not say how often each enable is active,
and no power figure was taken for this record. The reasons were read from
the RTL, not measured. The script stops with an error when the database,
rtl/hdrr.sv or the file of an instantiated module is missing, or when a
unit has no register. We saw it fail on a copy of rtl/ without
hdrr_tse.sv::

    Error: clock_gating.tcl, 69 .../rtl_partial/hdrr_tse.sv, the module of u_tse, not found
