source flow/libraries.tcl
read_def $env(DEF)
set block [ord::get_db_block]

# this session only draws: the supply wires and pins, and the fill cells, would cover the rest
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach wire [$net getSWires] {
        odb::dbSWire_destroy $wire
    }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            odb::dbBPin_destroy $pin
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $env(FILL_CELLS)} {
        odb::dbInst_destroy $inst
    }
}

# layers to hide, or a heat map in place of the layers
set options {}
foreach layer $env(HIDDEN_LAYERS) {
    lappend options -display_option [list Layers/$layer false]
}
if {$env(HEAT_MAP) ne ""} {
    lappend options -display_option [list "Heat Maps/$env(HEAT_MAP)" true] -display_option {Layers/* false}
}
save_image -width $env(PICTURE_WIDTH) {*}$options $env(PICTURE)
