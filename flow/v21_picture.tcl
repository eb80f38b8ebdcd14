source flow/libraries.tcl
read_def $env(DEF)
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

# supply wires and pins, and fill cells, would cover the rest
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

# the cells on the rewired nets, and a frame of 15 um around them
set boxes {}
foreach name $env(NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "no net $name" }
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set frame [expr {15 * $units}]
set x0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] - $frame}]
set y0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] - $frame}]
set x1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] + $frame}]
set y1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]] + $frame}]
set area [lmap value [list $x0 $y0 $x1 $y1] {expr {double($value) / $units}}]
puts "picture: area $area um, [llength $boxes] pins"

# cells as outlines, and the rewired nets' wires alone
foreach net [$block getNets] {
    if {[$net getName] in $env(NETS) || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
}
puts "picture: wires of [llength $env(NETS)] nets"
save_image -width $env(PICTURE_WIDTH) -area $area $env(PICTURE)
