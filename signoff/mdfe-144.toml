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
