include = ["signoff/hdrr.limits.toml", "signoff/hdrr_common.toml"]
design = "design.json"
# Each tool's time-out, four times the default for 50,000 cells and 76,000 fill cells
patience = 4

[vars]
build = "build/hdrr"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

# Release 1.1: standard-cell area on the final database at most 8,600 um2
# (release 1.0, run 11: 8,888.9), the hold buffers that an order of the scan
# chains by clock leaf saves.
[[goal]]
figure = "cell_area_um2"
max = 8600

# Release 1.2: power on the workload at SS at most 52.0 mW (release 1.1, run
# 13: 63.9), with the table SRAMs, the idle engine and the pixel path in
# blanking behind clock gates.
[[goal]]
figure = "power_mw"
max = 52.0
