=======================
Power of run 9 by group
=======================

Sign-off's power check runs the bench's workload on the final netlist with
the extracted parasitics, in the func mode at SS, with clk_pix at the
signed-off period. Every cell's power comes from its Liberty view, and each
macro instance gets the figure of ``power.macro_mw`` added on top. The locked
limits give both macro types 4 mW::

    [power]
    corner = "SS"
    macro_mw = { fakeram_256x64 = 4.0, fakeregfile_32x46 = 4.0 }

and ``signoff help layout`` describes the key as::

    macro_mw.core = 1.2         # added to each instance of this macro; default for a hardened block: its own run's

Run 9 (commit 8a49e8f, ``make signoff``, output in build/signoff/full/)
printed::

    PASS  power        5 of 5 items passed, 762 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeram_256x64, fakeregfile_32x46 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates

and its report.json holds::

    "text": "63.92 mW on the run test=workload,rx_phase=0.37, mode func, corner SS"

    "power_mw": 63.9237544648487,
    "internal_power_mw": 33.83640566969665,
    "switching_power_mw": 4.927945023155455,
    "leakage_power_mw": 1.1594039065578876,
    "clock_power_mw": 5.71489760033328,
    "sequential_power_mw": 6.7495376263595475,
    "combinational_power_mw": 4.3068910246493175,
    "macro_power_mw": 47.152428213506944,
    "pad_power_mw": 0.0,

What the macro group holds
--------------------------

The six macros take 47.15 mW, and only 24.00 mW of that is the given 4 mW
each. The other 23.15 mW is the macros' own Liberty power, which sign-off
lists with every other instance in power/instances.tsv (watts)::

    instance	cell	internal_w	switching_w	leakage_w	total_w
    u_chroma.u_bank_a.u_macro	fakeram_256x64	0.003195089753717184	3.861035793306655e-7	0.00012889999197795987	0.003324375720694661
    u_chroma.u_bank_b.u_macro	fakeram_256x64	0.003195089753717184	3.6096928397455486e-6	0.00012889999197795987	0.0033275994937866926
    u_eb.u_buf.u_macro	fakeregfile_32x46	0.0063895173370838165	2.813921810229658e-6	0.00012889999197795987	0.00652123149484396
    u_luma.u_bank_a.u_macro	fakeram_256x64	0.003195555415004492	7.730829452157195e-7	0.00012889999197795987	0.0033252283465117216
    u_luma.u_bank_b.u_macro	fakeram_256x64	0.003195555415004492	4.791474566445686e-6	0.00012889999197795987	0.0033292467705905437
    u_tse.u_fwd.u_macro	fakeram_256x64	0.0031957027968019247	1.436102650131943e-7	0.00012889999197795987	0.003324746387079358

A 256x64 macro's view charges 1.345 pJ on each edge of its clock pin, which
is 3.20 mW at 1,188 MHz, plus 0.13 mW of leakage. The register file has two
clock pins (rclk and wclk), both running at 1,188 MHz, so it draws twice the
internal power. The sum of instances.tsv is 39.92 mW, which is exactly the
internal, switching and leakage figures added up. The given 24 mW therefore
appears only in the macro group and in the total: 39.92 + 24.00 = 63.92 mW.

====================================  =======================  ========  =======
group                                 sign-off figure          mW        share
====================================  =======================  ========  =======
clock network                         clock_power_mw           5.71      8.9%
sequential cells                      sequential_power_mw      6.75      10.6%
combinational cells                   combinational_power_mw   4.31      6.7%
macros, from their Liberty views      macro_power_mw           23.15     36.2%
macros, given 4 mW each               macro_power_mw           24.00     37.5%
pads                                  pad_power_mw             0.00      0.0%
total                                 power_mw                 63.92     100%
====================================  =======================  ========  =======

The groups are sign-off's own, and we split its macro group in two by
reading instances.tsv.

=========================  =========================  ========  =====  ======
instance                   macro                      Liberty   given  total
=========================  =========================  ========  =====  ======
u_luma.u_bank_a.u_macro    luma table, bank A         3.325     4.0    7.325
u_luma.u_bank_b.u_macro    luma table, bank B         3.329     4.0    7.329
u_chroma.u_bank_a.u_macro  chroma table, bank A       3.324     4.0    7.324
u_chroma.u_bank_b.u_macro  chroma table, bank B       3.328     4.0    7.328
u_tse.u_fwd.u_macro        forward curve              3.325     4.0    7.325
u_eb.u_buf.u_macro         elastic buffer (regfile)   6.521     4.0    10.521
all six                                               23.152    24.0   47.152
=========================  =========================  ========  =====  ======

Six macros at 4 mW make only 24 mW, so the macro group is not the given
figure alone. Of the 63.9 mW, the macros take 47.2 mW, 23.2 mW from their
Liberty views and 24.0 mW given (4 mW added to each).

Effect on the IR drop
---------------------

The IR check runs at this power. Its VDD script (ir/VDD.tcl) gives each macro
its Liberty power plus the given 4 mW, in watts, and its log reads the same
total::

    "u_eb.u_buf.u_macro" "0.01052123149484396"
    "u_luma.u_bank_a.u_macro" "0.0073252283465117226"

    Total power      : 6.39e-02 W
    Worstcase IR drop: 7.92e-03 V
    Percentage drop  : 1.26 %

Each SRAM was therefore counted at about 7.3 mW and the register file at
10.5 mW, more than the 4 mW per SRAM at which the specification sized the
grid. The worst drop sits at the register file::

    "text": "1.2579 % (at most 2), 7.92 mV at u_eb.u_buf.u_macro (5.2, 109.152)"

What was not checked
--------------------

Every figure here was read from run 9's sign-off output, and the power check
was not run again. The macros' Liberty views are typical only and serve
every corner, so their 23.15 mW is an estimate like the given 4 mW. The
activity comes from a zero-delay run, so glitch power is not counted in any
group.
