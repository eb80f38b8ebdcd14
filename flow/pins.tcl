source flow/libraries.tcl
read_db $env(IN_DB)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set halo $env(MACRO_HALO)

# ports by edge
set edge_patterns {
    left   {clk rst_n in_* sf_tick}
    right  {out_* desc_*}
    top    {s_axi_* irq}
    bottom {scan_*}
}
dict for {edge patterns} $edge_patterns {
    dict set ports $edge {}
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set found 0
    dict for {edge patterns} $edge_patterns {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                dict lappend ports $edge $name
                set found 1
                break
            }
        }
        if {$found} break
    }
    if {!$found} {
        error "port $name has no edge"
    }
}

# free stretch of each edge: the core's side, less the macros (with their halo) that stand on it
proc free_stretch {edge} {
    global block core dbu halo
    set margin [expr {2 * $halo * $dbu}]
    if {$edge in {left right}} {
        set stretches [list [list [$core yMin] [$core yMax]]]
    } else {
        set stretches [list [list [$core xMin] [$core xMax]]]
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        switch $edge {
            left   { set near [expr {[$box xMin] - [$core xMin] < $margin}] }
            right  { set near [expr {[$core xMax] - [$box xMax] < $margin}] }
            bottom { set near [expr {[$box yMin] - [$core yMin] < $margin}] }
            top    { set near [expr {[$core yMax] - [$box yMax] < $margin}] }
        }
        if {!$near} continue
        if {$edge in {left right}} {
            set cut [list [expr {[$box yMin] - $halo * $dbu}] [expr {[$box yMax] + $halo * $dbu}]]
        } else {
            set cut [list [expr {[$box xMin] - $halo * $dbu}] [expr {[$box xMax] + $halo * $dbu}]]
        }
        set left_over {}
        foreach stretch $stretches {
            lassign $stretch low high
            lassign $cut cut_low cut_high
            if {$cut_high <= $low || $cut_low >= $high} {
                lappend left_over $stretch
                continue
            }
            if {$cut_low > $low} { lappend left_over [list $low $cut_low] }
            if {$cut_high < $high} { lappend left_over [list $cut_high $high] }
        }
        set stretches $left_over
    }
    set longest {0 0}
    foreach stretch $stretches {
        if {[lindex $stretch 1] - [lindex $stretch 0] > [lindex $longest 1] - [lindex $longest 0]} {
            set longest $stretch
        }
    }
    return [lmap end $longest {expr {double($end) / $dbu}}]
}

# order along each edge; clk sits in the middle of the west edge, level with the clock root
set west [lsort -dictionary [dict get $ports left]]
set west [lsearch -all -inline -not -exact $west clk]
set west [linsert $west [expr {[llength $west] / 2}] clk]
dict set ports left $west
dict set ports right [lsort -dictionary [dict get $ports right]]
dict set ports top [lsort -dictionary [dict get $ports top]]
set scan [lsort -dictionary [lsearch -all -inline -not [dict get $ports bottom] {scan_*\[*}]]
foreach port [lsort -dictionary [lsearch -all -inline [dict get $ports bottom] scan_in*]] {
    lappend scan $port [string map {scan_in scan_out} $port]
}
dict set ports bottom $scan

# spread evenly over the free stretch
set die_lx [expr {double([$die xMin]) / $dbu}]
set die_ly [expr {double([$die yMin]) / $dbu}]
set die_ux [expr {double([$die xMax]) / $dbu}]
set die_uy [expr {double([$die yMax]) / $dbu}]
dict for {edge names} $ports {
    lassign [free_stretch $edge] low high
    set step [expr {($high - $low) / [llength $names]}]
    set position [expr {$low + $step / 2}]
    set layer [expr {$edge in {left right} ? $env(PIN_LAYER_HORIZONTAL) : $env(PIN_LAYER_VERTICAL)}]
    foreach name $names {
        switch $edge {
            left   { set location [list $die_lx $position] }
            right  { set location [list $die_ux $position] }
            bottom { set location [list $position $die_ly] }
            top    { set location [list $position $die_uy] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $step}]
    }
    puts [format "pins: %-6s %3d pins on %s from %.1f to %.1f um, %.2f um apart" $edge [llength $names] $layer \
        $low $high $step]
}

write_db $env(OUT_DB)
