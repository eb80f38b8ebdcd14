source flow/libraries.tcl
read_db $env(IN_DB)

# Spare cells in the base layers, so that a later fix needs only metal masks. Each unit of SPARE_UNITS gets
# one group for every SPARE_GROUP_REGISTERS of its registers (rounded up), and at least SPARE_GROUP_MIN; a
# group is the cells of SPARE_CELLS, placed together at the register of
# the unit nearest the middle of one slice of the unit's registers, so that the groups spread over the unit's
# region. Every input is tied low by tie cells of the group (at most SPARE_TIE_FANOUT inputs each), outputs
# stay open. The spare register is therefore held in reset with its clock low; a fix connects its clock to a
# leaf of the tree, its reset to the unit's reset and its scan pins into a chain, and cuts them from the tie.
# Names: spare_UNIT_K_CELL for the cells, spare_UNIT_K_tie_N for the tie cells and spare_UNIT_K_low_N for
# their nets. A net must not share a cell's name, which some netlist readers refuse.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc master {name} {
    set found [[ord::get_db] findMaster $name]
    if {$found eq "NULL"} { error "spares: no cell $name" }
    return $found
}

# the unit's registers, with their places
proc registers {unit} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[string first "$unit." [$inst getName]] == 0 && [$master isSequential] && ![$master isBlock]} {
            lassign [$inst getLocation] x y
            lappend found [list $x $y]
        }
    }
    return $found
}

# K places spread over the unit: its registers in K slices of equal count along the longer side of their
# bounding box; in each slice, the register nearest the slice's median place
proc spread {places k} {
    set xs [lmap p $places {lindex $p 0}]
    set ys [lmap p $places {lindex $p 1}]
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 0 : 1}]
    set sorted [lsort -integer -index $axis $places]
    set n [llength $sorted]
    set result {}
    for {set i 0} {$i < $k} {incr i} {
        set slice [lrange $sorted [expr {$i * $n / $k}] [expr {($i + 1) * $n / $k - 1}]]
        set sx [lsort -integer [lmap p $slice {lindex $p 0}]]
        set sy [lsort -integer [lmap p $slice {lindex $p 1}]]
        set mx [lindex $sx [expr {[llength $sx] / 2}]]
        set my [lindex $sy [expr {[llength $sy] / 2}]]
        set best ""
        set best_distance 0
        foreach p $slice {
            set distance [expr {abs([lindex $p 0] - $mx) + abs([lindex $p 1] - $my)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $p
                set best_distance $distance
            }
        }
        lappend result $best
    }
    return $result
}

set vdd [$block findNet VDD]
set vss [$block findNet VSS]
if {$vdd eq "NULL" || $vss eq "NULL"} { error "spares: no VDD or VSS net" }

proc supply {inst} {
    global vdd vss
    foreach iterm [$inst getITerms] {
        switch [[$iterm getMTerm] getSigType] {
            POWER { $iterm connect $vdd }
            GROUND { $iterm connect $vss }
        }
    }
}

set tie_master [master $env(SPARE_TIE_CELL)]
set tie_output ""
foreach mterm [$tie_master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} { set tie_output [$mterm getName] }
}
set total_cells 0
set total_area 0.0

foreach unit $env(SPARE_UNITS) {
    set places [registers $unit]
    set groups [expr {max($env(SPARE_GROUP_MIN), int(ceil(double([llength $places]) / $env(SPARE_GROUP_REGISTERS))))}]
    if {[llength $places] < $groups} { error "spares: $unit has [llength $places] registers for $groups groups" }
    puts [format "spares: %-20s %5d registers, %d groups" $unit [llength $places] $groups]
    set short [string range $unit 2 end]
    set k 0
    foreach place [spread $places $groups] {
        lassign $place x y
        set prefix spare_${short}_$k
        set inputs {}
        set fixed {}
        set offset 0
        foreach {name cell} $env(SPARE_CELLS) {
            set m [master $cell]
            set inst [odb::dbInst_create $block $m ${prefix}_$name]
            $inst setLocation [expr {$x + $offset}] $y
            $inst setPlacementStatus PLACED
            set offset [expr {$offset + [$m getWidth]}]
            supply $inst
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} { lappend inputs $iterm }
            }
            if {![$m isSequential]} { lappend fixed $inst }
            incr total_cells
            set total_area [expr {$total_area + double([$m getWidth]) * [$m getHeight] / $dbu / $dbu}]
        }
        set ties [expr {int(ceil(double([llength $inputs]) / $env(SPARE_TIE_FANOUT)))}]
        for {set t 0} {$t < $ties} {incr t} {
            set tie [odb::dbInst_create $block $tie_master ${prefix}_tie_$t]
            $tie setLocation [expr {$x + $offset}] $y
            $tie setPlacementStatus PLACED
            set offset [expr {$offset + [$tie_master getWidth]}]
            supply $tie
            set net [odb::dbNet_create $block ${prefix}_low_$t]
            [$tie findITerm $tie_output] connect $net
            foreach iterm [lrange $inputs [expr {$t * $env(SPARE_TIE_FANOUT)}] \
                               [expr {($t + 1) * $env(SPARE_TIE_FANOUT) - 1}]] {
                $iterm connect $net
            }
            lappend fixed $tie
            incr total_cells
            set total_area [expr {$total_area + double([$tie_master getWidth]) * [$tie_master getHeight] / $dbu / $dbu}]
        }
        # gates and ties keep their place and pins in every repair; the register stays free for the tree builder
        foreach inst $fixed { $inst setDoNotTouch 1 }
        puts [format "spares: %-24s %3d inputs, %d ties, at %9.2f %9.2f um" $prefix [llength $inputs] $ties \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        incr k
    }
}
puts [format "spares: total %d cells, %.1f um2" $total_cells $total_area]

write_db $env(OUT_DB)
