# Sign-off configuration of mdfe, RTL revision 2.0 at the 144 MHz speed grade; limits come from the specification's locked file

include = ["signoff/mdfe-144.limits.toml", "signoff/power_sources.toml", "signoff/mdfe.common.toml"]
design = "design.json"
patience = 4

[vars]
build = "build/flow"

[files]
synth = "$build/synth/mdfe.v"
def = "$build/final.def"
gds = "$build/final.gds"

# hand-off views, built by make views
[[rebuilt]]
committed = "views/mdfe.lef"
built = "$build/views/mdfe.lef"

# functional timing views, one a corner
[[rebuilt]]
committed = "views/mdfe_slow.lib"
built = "$build/views/mdfe_slow.lib"

[[rebuilt]]
committed = "views/mdfe_typ.lib"
built = "$build/views/mdfe_typ.lib"

[[rebuilt]]
committed = "views/mdfe_fast.lib"
built = "$build/views/mdfe_fast.lib"

# shift-mode timing views
[[rebuilt]]
committed = "views/mdfe_shift_*.lib"
built = "$build/views/mdfe_shift_*.lib"

# scan switch views, with scan_en free
[[rebuilt]]
committed = "views/mdfe_scan_*.lib"
built = "$build/views/mdfe_scan_*.lib"

# Targets of the 144 MHz grade beside the locked ones: no negative slack in any mode and corner, power at the
# sign-off's workload within 125 mW (release 1.3's 107.83 mW scaled to 144 MHz, plus 3%), and the cell count and
# area recorded against the plan of about 105,000 cells
[[goal]]
figure = "setup_slack_ns"
min = 0.0

[[goal]]
figure = "hold_slack_ns"
min = 0.0

[[goal]]
figure = "power_mw"
max = 125.0

[[goal]]
figure = "synth_cells"

[[goal]]
figure = "cell_area_um2"
