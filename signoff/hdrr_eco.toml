# Release 1.3: the slip status, a functional ECO on release 1.2's database
include = ["signoff/hdrr.limits.toml", "signoff/hdrr_common.toml"]
name = "hdrr-eco"
design = "$eco/src/design.json"
# Each tool's time-out, four times the default for 50,000 cells and 76,000 fill cells
patience = 4

[vars]
build = "build/hdrr"
eco = "build/hdrr_eco"

[files]
synth = "$eco/synth.v"
odb = "$eco/final.odb"
gds = "$eco/final.gds"

[[crossing]]
scheme = "synchroniser"
from = ["slip_toggle_reg"]
reason = "the slip toggle changes once a slip and has no reset, and hclk takes each change through u_slip_sync"

# Release 1.2's final database is the start.
[frozen]
start = "$build/final.odb"
keep = ["placement", "pins", "pin_order", "outline"]

# Release 1.2's goals
[[goal]]
figure = "cell_area_um2"
max = 8600

[[goal]]
figure = "power_mw"
max = 52.0

# The ECO's own: no start cell moves, at most 100 cells are added, and the
# nets routed again are recorded.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 100

[[goal]]
figure = "nets_rerouted"
