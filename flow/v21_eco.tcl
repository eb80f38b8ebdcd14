source flow/corners.tcl
read_db $env(IN_DB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source flow/parasitics.tcl

set block [ord::get_db_block]
source $env(WIRING)
set summary [open $env(OUT_DIR)/summary.txt w]

proc note {text} {
    puts "v21_eco: $text"
    puts $::summary $text
}

proc extract {} {
    global env
    extract_parasitics -ext_model_file $env(EXTRACTION_RULES)
    write_spef [file rootname $env(OUT_DB)].spef
    read_extracted [file rootname $env(OUT_DB)].spef
}

# setup from desc_ready at the slow corner and hold through the fix at the fast one
proc fix_timing {when} {
    global env
    set paths $env(OUT_DIR)/paths_$when.txt
    report_checks -from [get_ports desc_ready] -path_delay max -scene slow -group_path_count 5 -digits 3 \
        -fields {slew cap fanout} > $paths
    set setup [sta::worst_slack -max -scene slow]
    set ready_setup [get_property [lindex [find_timing_paths -from [get_ports desc_ready] -path_delay max \
        -scene slow] 0] slack]
    set through {}
    foreach edit $::eco_edits {
        lassign $edit inst pin from to
        if {$to in $::eco_new_nets} { lappend through [get_pins $inst/$pin] }
    }
    set fix_hold 1e9
    set fix_setup 1e9
    foreach pin $through {
        set fix_hold [expr {min($fix_hold, [get_property $pin slack_min])}]
        set fix_setup [expr {min($fix_setup, [get_property $pin slack_max])}]
    }
    report_checks -through [lindex $through 0] -path_delay min -scene fast -group_path_count 3 -digits 3 >> $paths
    note [format "%s: worst setup %.3f ns, hold %.3f ns; from desc_ready setup %.3f ns (slow); through the fix\
 setup %.3f ns, hold %.3f ns" $when $setup [sta::worst_slack -min] $ready_setup $fix_setup $fix_hold]
}

extract
fix_timing before

# the start: every cell's master and place, every net's pins
set start {}
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set start_pins {}
foreach net [$block getNets] {
    dict set start_pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
}

# the spares must still be spares: inputs on their group's ties, outputs open
foreach name $eco_spares {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "spare $name is not in the layout" }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} { error "spare $name drives [$net getName] already" }
        } elseif {$net eq "NULL" || ![string match spare_*_low_* [$net getName]]} {
            error "spare $name/[$iterm getMTerm] is not on a tie"
        }
    }
}
dict for {net_name driver} $eco_drivers {
    set net [$block findNet $net_name]
    lassign $driver inst_name pin
    if {$net eq "NULL"} { error "net $net_name is not in the layout" }
    set iterm [[$block findInst $inst_name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] ne $net} { error "net $net_name is not driven by $inst_name/$pin" }
}

global_route -start_incremental

foreach name $eco_new_nets {
    if {[$block findNet $name] ne "NULL"} { error "new net $name exists already" }
    odb::dbNet_create $block $name
}
foreach edit $eco_edits {
    lassign $edit inst_name pin from to
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "cell $inst_name is not in the layout" }
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    set current [expr {$net eq "NULL" ? "" : [$net getName]}]
    if {$current ne $from} { error "$inst_name/$pin is on '$current', not on '$from'" }
    if {[$inst isDoNotTouch]} { $inst setDoNotTouch 0 }
    if {$net ne "NULL"} {
        if {[$net isDoNotTouch]} { $net setDoNotTouch 0 }
        $iterm disconnect
    }
    $iterm connect [$block findNet $to]
}

# the used spares stay held as the design's logic
foreach name $eco_spares { [$block findInst $name] setDoNotTouch 1 }

# nothing added, removed, moved or resized
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name] ||
        [dict get $start $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        error "cell $name was added, moved or resized"
    }
}
if {[llength [$block getInsts]] != [dict size $start]} { error "cells were removed" }

# wires of every net whose pins changed are routed anew
set rerouted {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $start_pins $name] &&
        [dict get $start_pins $name] eq [lsort [lmap iterm [$net getITerms] {$iterm getId}]]} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    lappend rerouted $name
}
note "nets routed anew: [llength $rerouted] ([join [lsort $rerouted] {, }])"
set file [open $env(OUT_DIR)/rerouted.txt w]
puts $file [join [lsort $rerouted] \n]
close $file
global_route -end_incremental

detailed_route -output_drc $env(OUT_DIR)/route_drc.rpt -bottom_routing_layer $env(BOTTOM_ROUTING_LAYER) \
    -top_routing_layer $env(TOP_ROUTING_LAYER)
if {[file size $env(OUT_DIR)/route_drc.rpt] > 0} {
    error "the router left violations, see $env(OUT_DIR)/route_drc.rpt"
}

# a metal-only fix can add no diode: the wiring itself must meet the antenna rule
set antennas [check_antennas -report_file $env(OUT_DIR)/antenna.rpt]
if {$antennas > 0} { error "$antennas nets break the antenna rule, see $env(OUT_DIR)/antenna.rpt" }

# the router moved no cell either
foreach inst [$block getInsts] {
    if {[dict get $start [$inst getName]] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        error "cell [$inst getName] moved in routing"
    }
}
check_placement

extract
fix_timing after
close $summary

write_db $env(OUT_DB)
