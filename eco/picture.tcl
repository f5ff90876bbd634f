# Pictures of the changed layout: the patch's cells and the spare clusters marked

set eco $::env(ECO_BUILD)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $eco/final.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Patch cells in one highlight group, spare cells in another
select -type Inst -name spare_* -highlight 2
foreach pattern {u_regs.u_reset_sync_status.* eco1_*} {
    select -type Inst -name $pattern -highlight 0
}

set plain [list -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Layers/* false} \
    -display_option {Misc/Instances/Names false} -display_option [list "Instances/Physical/Fill cell" false] \
    -display_option {Instances/StdCells/* false} -display_option [list "Misc/Scale bar" true]]
save_image -width 1800 {*}$plain $eco/eco.png

# The patch's corner with its wires
set box [[$block findInst eco1_u_regs._1120_] getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
save_image -width 1800 -area [list [expr {$x - 80}] [expr {$y - 45}] [expr {$x + 80}] [expr {$y + 45}]] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option [list "Instances/Physical/Fill cell" false] -display_option [list "Misc/Scale bar" true] \
    $eco/eco_patch.png
