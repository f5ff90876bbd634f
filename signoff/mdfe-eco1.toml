# Sign-off configuration of release 1.2, whose change 1 was made on the routed layout of release 1.1

include = ["signoff/mdfe.limits.toml", "signoff/power_sources.toml", "signoff/mdfe.common.toml"]
name = "mdfe-eco1"
design = "build/eco/src/design.json"
patience = 4

[vars]
build = "build/eco"

[files]
synth = "$build/synth/mdfe.v"
def = "$build/final.def"
gds = "$build/final.gds"

# The change starts from the routed layout of release 1.1 as make rebuilds it from the frozen sources.
# Excepted: u_regs._1124_, the AND gate of two synchronizer outputs that the change removes; the two stages of
# the new status-copy reset synchronizer, which are new clock-tree sinks; and the spare cells, whose flops are
# clock-tree sinks with their clock pins tied low. The fill cells that new cells displace are not counted as
# placed cells.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_regs._1124_", "u_regs.u_reset_sync_status.stage_q*", "spare_*"]
reason = "The change removes the old status-copy reset gate and adds a synchronizer, and spare cells are seeded for later fixes."

# Targets of the change: no start cell moved, cells removed no more than the gate that the patch leaves dead, cells
# added no more than the patch (two flops, an AND, a mux and a tie), the spares (122 clusters of 13) and repair
# (none), and timing and power within 10 ps and 0.5 mW of release 1.1 (run r13: setup 0.575894 ns, hold
# 0.06918 ns, 107.986 mW)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 1

[[goal]]
figure = "cells_added"
max = 1591

[[goal]]
figure = "nets_rerouted"

[[goal]]
figure = "setup_slack_ns"
min = 0.565894

[[goal]]
figure = "hold_slack_ns"
min = 0.05918

[[goal]]
figure = "power_mw"
max = 108.486

# hand-off views of release 1.2, built by make eco-views
[[rebuilt]]
committed = "views/eco1/mdfe.lef"
built = "$build/views/mdfe.lef"

[[rebuilt]]
committed = "views/eco1/mdfe_slow.lib"
built = "$build/views/mdfe_slow.lib"

[[rebuilt]]
committed = "views/eco1/mdfe_typ.lib"
built = "$build/views/mdfe_typ.lib"

[[rebuilt]]
committed = "views/eco1/mdfe_fast.lib"
built = "$build/views/mdfe_fast.lib"

[[rebuilt]]
committed = "views/eco1/mdfe_shift_*.lib"
built = "$build/views/mdfe_shift_*.lib"

# timing views of the switch between shift and capture, with scan_en free
[[rebuilt]]
committed = "views/eco1/mdfe_scan_*.lib"
built = "$build/views/mdfe_scan_*.lib"
