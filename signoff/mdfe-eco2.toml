# Sign-off configuration of release 1.3, whose change 2 was made on the routed layout of release 1.2 in the lower metal
# layers alone

include = ["signoff/mdfe.limits.toml", "signoff/power_sources.toml", "signoff/mdfe.common.toml"]
name = "mdfe-eco2"
design = "build/eco2/src/design.json"
patience = 4

[vars]
build = "build/eco2"

[files]
synth = "$build/synth/mdfe.v"
def = "$build/final.def"
gds = "$build/final.gds"

# The change starts from the routed layout of release 1.2 as make rebuilds it. It adds, removes, resizes and moves no
# cell, fill included, and rewires only Metal1 to Metal3 with Via1 and Via2; the layers above keep every wire and via.
# Excepted: the spare flop that becomes the status copy's valid flag, a new sink of the clock tree.
[frozen]
start = "build/eco/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["spare_48_flop"]
reason = "The spare flop that the change uses as the status copy's valid flag is clocked from a leaf of the status copy's clock tree."

# Targets of the change: no cell added, removed, resized or moved, and timing and power within 10 ps and 0.5 mW of
# release 1.2 (run r14: setup 0.57594 ns, hold 0.069174 ns, 108.003 mW)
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

[[goal]]
figure = "nets_rerouted"

[[goal]]
figure = "setup_slack_ns"
min = 0.56594

[[goal]]
figure = "hold_slack_ns"
min = 0.059174

[[goal]]
figure = "power_mw"
max = 108.503

# hand-off views of release 1.3, built by make eco2-views
[[rebuilt]]
committed = "views/eco2/mdfe.lef"
built = "$build/views/mdfe.lef"

[[rebuilt]]
committed = "views/eco2/mdfe_slow.lib"
built = "$build/views/mdfe_slow.lib"

[[rebuilt]]
committed = "views/eco2/mdfe_typ.lib"
built = "$build/views/mdfe_typ.lib"

[[rebuilt]]
committed = "views/eco2/mdfe_fast.lib"
built = "$build/views/mdfe_fast.lib"

[[rebuilt]]
committed = "views/eco2/mdfe_shift_*.lib"
built = "$build/views/mdfe_shift_*.lib"

[[rebuilt]]
committed = "views/eco2/mdfe_scan_*.lib"
built = "$build/views/mdfe_scan_*.lib"
