# A metal-only change: every cell of release 1.3 stays as it is, where it is
# Sign-off holds the layers named here unchanged, so they are the two above the signal layers, which carry the
# supply grid. The change itself lies on Metal1 to Metal5 and Via1 to Via4, and base_layers holds the rest.
[frozen]
start = "build/flow/results/ihp-sg13g2/rhodesite_vce/base_eco/6_final.odb"
keep = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Deliberate bugs that the bench must catch: a converter reset alone taken as a loop start (R48), release
# 1.3's abort monitor in the patched copy, and the power limits tripping at the first judgement
[[fault]]
patch = "tests/faults/conv_reset_restarts_loop.patch"
build = "make eco-sources"
fails = "bench"

[[fault]]
name = "eco_abort_req_counted"
build = "make eco-sources ECO_FAULT=tests/faults/eco_abort_req_counted.patch"
fails = "bench"

[[fault]]
name = "eco_power_limits_first_judgement"
build = "make eco-sources ECO_FAULT=tests/faults/eco_power_limits_first_judgement.patch"
fails = "bench"
