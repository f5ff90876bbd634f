# Picture of the routed block

set build $::env(FLOW_BUILD)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $build/final.def

# Signal routing with the cells, without the supply wiring and fill
save_image -width 900 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} -display_option [list "Instances/Physical/Fill cell" false] \
    $build/routed.png
