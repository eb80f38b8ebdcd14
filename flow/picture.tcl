source flow/libraries.tcl
read_def $env(DEF)

# this session only draws, and the viewer's display controls need a window: drop the supply wires and
# pins so that the cells show
foreach net [[ord::get_db_block] getNets] {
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
save_image -width 800 $env(PICTURE)
