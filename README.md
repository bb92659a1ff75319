# hdrr: SL-HDR1 HDR reconstructor

hdrr turns the SDR 4:4:4 Y'CbCr of a 4K set-top decoder back into
linear-light RGB, 16 bits a component, one pixel per clock at 1,188 MHz. It
follows the HDR reconstruction of ETSI TS 103 433-1 (SL-HDR1), clause 7, in
fixed point. Per-frame variables arrive over AHB-Lite, and a table synthesis
engine builds the luma and chroma tables into the idle half of a double
buffer while the pixel path reads the other half. The block is one flat
level in ASAP7, with six SRAM macros, taken from SystemVerilog to GDS by our
own Yosys and OpenROAD scripts.

![placed hdrr](runs/layout.png)

__LAYOUT_NOTE__

## Targets and results

__RESULTS_TABLE__

## Status

__STATUS__

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file; rtl/models/ holds our simulation models of the two macros |
| tb/ | the self-checking top-level testbench |
| model/ | the bit-exact Python model and the generator of the bench's vectors |
| tests/cases/ | vectors written by model/gen_vectors.py |
| flow/ | synthesis and layout scripts, one per stage, and the SDC for each mode |
| scripts/ | own checks that the sign-off command does not make |
| signoff/ | the sign-off configuration, the locked limits and the list of open items |
| doc/ | specification, interface, design review |
| runs/ | the table of runs and a record of each run that decided something |

## Tools

The flow needs Yosys with read_slang, OpenROAD, KLayout, Verilator, Icarus
Verilog, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`. Sign-off is the installed `signoff` command,
which the project needs and does not contain: only its SIGNOFF PASS counts
as signed off.

## Use

The test command, which CI runs, is

    make ci

It runs the model's self-test and checks the committed vectors, the
sign-off command's lock, design, bench, coverage and mutant checks, the flow
through global placement (which stops on an unconstrained endpoint, an SDC
object that matches nothing, an illegal macro or an unconnected supply), the
floorplan and scan checks, and `signoff run --early` on the placed database.

`make place` builds up to placement, `make gds` to the GDS, `make views` the
hand-off views, and `make signoff` rebuilds everything from a clean checkout
and runs the whole sign-off and our own scripts. build/ holds every result.
