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

# the new cells, and a frame of 15 um around them
set boxes {}
foreach inst [$block getInsts] {
    if {[string match "$env(PREFIX)*" [$inst getName]]} {
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {[llength $boxes] == 0} { error "no cell is named $env(PREFIX)*" }
set frame [expr {15 * $units}]
set x0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] - $frame}]
set y0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] - $frame}]
set x1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] + $frame}]
set y1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]] + $frame}]
set area [lmap value [list $x0 $y0 $x1 $y1] {expr {double($value) / $units}}]
puts "picture: area $area um, [llength $boxes] new cells"

# cells as outlines, and the wires of the nets that touch a new cell alone
set shown {}
foreach inst [$block getInsts] {
    if {![string match "$env(PREFIX)*" [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set shown [$net getName] 1 }
    }
}
foreach net [$block getNets] {
    if {[dict exists $shown [$net getName]] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
}
puts "picture: wires of [dict size $shown] nets"
save_image -width $env(PICTURE_WIDTH) -area $area $env(PICTURE)
