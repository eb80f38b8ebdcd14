source flow/corners.tcl
read_db $env(IN_DB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source flow/parasitics.tcl

set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
source $env(CONES)
set summary [open $env(OUT_DIR)/summary.txt w]

proc note {text} {
    puts "strobe_eco: $text"
    puts $::summary $text
}

proc extract {} {
    global env
    extract_parasitics -ext_model_file $env(EXTRACTION_RULES)
    write_spef [file rootname $env(OUT_DB)].spef
    read_extracted [file rootname $env(OUT_DB)].spef
}

# worst setup and hold slack at the changed registers
proc root_slack {} {
    set setup 1e9
    set hold 1e9
    foreach root $::eco_roots {
        set pin [get_pins "[lindex $root 0]/[lindex $root 1]"]
        set setup [expr {min($setup, [get_property $pin slack_max])}]
        set hold [expr {min($hold, [get_property $pin slack_min])}]
    }
    return [list $setup $hold]
}

# slack of the release layout
extract
lassign [root_slack] setup_before hold_before
note [format "before: setup %.3f ns, hold %.3f ns; at the changed registers setup %.3f ns, hold %.3f ns" \
    [sta::worst_slack -max] [sta::worst_slack -min] $setup_before $hold_before]

# the start: every cell's master and place, every net's pins
set start {}
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set start_pins {}
foreach net [$block getNets] {
    dict set start_pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
}

# the start's logic ahead of the changed register inputs, the most that the sweep can remove
set start_cone {}
set queue [lmap root $eco_roots {[[$block findInst [lindex $root 0]] findITerm [lindex $root 1]] getNet}]
while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] ||
            [dict exists $start_cone [$inst getName]]} continue
        dict set start_cone [$inst getName] 1
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend queue [$input getNet] }
        }
    }
}
note "start cones of the [llength $eco_roots] changed register inputs: [dict size $start_cone] cells"

global_route -start_incremental

# leaves: register and macro outputs by instance and pin, ports behind their input buffers
set buffer_master [[ord::get_db] findMaster $env(ECO_INPUT_BUFFER)]
set leaf_nets {}
foreach leaf $eco_leaves {
    lassign $leaf name kind object pin
    if {$kind eq "pin"} {
        set inst [$block findInst $object]
        if {$inst eq "NULL"} { error "register or macro $object is not in the layout" }
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "$eco_prefix$name"]
            $iterm connect $net
        }
    } else {
        set bterm [$block findBTerm $object]
        if {$bterm eq "NULL"} { error "port $object is not in the layout" }
        set net [$bterm getNet]
        set loads [$net getITerms]
        if {[llength $loads] == 1 && [[[lindex $loads 0] getInst] getMaster] ne "NULL" &&
            [string match *buf* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
            set buffer [[lindex $loads 0] getInst]
            set net [[$buffer findITerm X] getNet]
        } elseif {[llength $loads] == 0} {
            # A port that nothing read so far gets its input buffer, as the flow gives every input. The
            # name keeps no bit index, which parasitics would read as a bus.
            set buffer_name [regsub -all {\[([0-9]+)\]} "${eco_prefix}input_$object" {_\1}]
            set buffer [odb::dbInst_create $block $buffer_master $buffer_name]
            [$buffer findITerm A] connect $net
            set net [odb::dbNet_create $block "${buffer_name}_net"]
            [$buffer findITerm X] connect $net
            set box [[lindex [$bterm getBPins] 0] getBBox]
            $buffer setLocation [$box xMin] [expr {[$box yMin] - 10 * $units}]
            $buffer setPlacementStatus PLACED
        }
    }
    dict set leaf_nets $name $net
}

# the new cones, with names of their own
set new_insts {}
set new_nets {}
foreach cell $eco_cells {
    lassign $cell name master_name connections
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master "$eco_prefix$name"]
    lappend new_insts $inst
    foreach {pin net_name} $connections {
        if {[dict exists $leaf_nets $net_name]} {
            set net [dict get $leaf_nets $net_name]
        } elseif {[dict exists $new_nets $net_name]} {
            set net [dict get $new_nets $net_name]
        } else {
            set net [odb::dbNet_create $block "$eco_prefix$net_name"]
            dict set new_nets $net_name $net
        }
        [$inst findITerm $pin] connect $net
    }
}

# every new net needs a driver among the new cells
dict for {net_name net} $new_nets {
    set driven 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driven 1 }
    }
    if {!$driven} { error "cone net $net_name has no driver in the layout" }
}

# the changed register inputs move onto the new cones
set released {}
foreach root $eco_roots {
    lassign $root name pin net_name
    set iterm [[$block findInst $name] findITerm $pin]
    lappend released [[$iterm getNet] getName]
    $iterm disconnect
    if {[dict exists $new_nets $net_name]} {
        $iterm connect [dict get $new_nets $net_name]
    } else {
        $iterm connect [dict get $leaf_nets $net_name]
    }
}

# sweep the logic that fed only the old inputs
set removed 0
set queue $released
while {[llength $queue] > 0} {
    set net [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
    set drivers {}
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers $iterm } else { incr sinks }
    }
    if {$sinks > 0} continue
    foreach iterm $drivers {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend queue [[$input getNet] getName] }
        }
        odb::dbInst_destroy $inst
        incr removed
    }
    if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
}

# new cells start at the mean place of the cells that they connect, then at that of their neighbours
proc neighbour_places {inst} {
    set places {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst} continue
            # of a wide net only the driver counts
            if {[llength [$net getITerms]] > 8 && ![$other isOutputSignal]} continue
            lappend places [$other_inst getLocation]
        }
    }
    return $places
}
foreach inst $new_insts {
    $inst setPlacementStatus PLACED
}
for {set round 0} {$round < 9} {incr round} {
    foreach inst $new_insts {
        set places [neighbour_places $inst]
        if {[llength $places] == 0} continue
        set x 0
        set y 0
        foreach place $places { incr x [lindex $place 0]; incr y [lindex $place 1] }
        $inst setLocation [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]
    }
}

# The cones' wires run from the north edge to the slave's registers, so their drivers get the release's
# slew limit and buffers. Only new nets and nets with new pins may change: the others, and every start
# cell, are held. The start's extracted wires stay loaded, and the new ones are estimated.
source flow/repair_view.tcl
set memories [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
repair_view $memories
set held_cells {}
foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]] && [[$inst getMaster] getName] ni $env(FILL_CELLS)} {
        lappend held_cells [$inst getName]
    }
}
set held_nets {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || ![dict exists $start_pins $name]} continue
    if {[dict get $start_pins $name] eq [lsort [lmap iterm [$net getITerms] {$iterm getId}]]} {
        lappend held_nets $name
    }
}
set_dont_touch [get_cells $held_cells]
set_dont_touch [get_nets $held_nets]
repair_design -cap_margin $env(CAP_MARGIN)

# room for the new cells: the fill cells around each go, and every start cell is held in place
set fill_removed 0
set margin [expr {int($env(ECO_FILL_CLEARANCE) * $units)}]
set moved_names {}
foreach inst [$block getInsts] {
    if {![dict exists $start [$inst getName]]} {
        lappend moved_names [$inst getName]
    }
}
foreach name $moved_names {
    set box [[$block findInst $name] getBBox]
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $env(FILL_CELLS)} continue
        set fill [$inst getBBox]
        if {[$fill xMax] > $x0 && [$fill xMin] < $x1 && [$fill yMax] > $y0 && [$fill yMin] < $y1} {
            odb::dbInst_destroy $inst
            incr fill_removed
        }
    }
}
# only cells that the start lacks move, hold buffers and antenna diodes too; the start cells get their status
# back afterwards
proc place_new_cells {} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $::start [$inst getName]]} continue
        set status [$inst getPlacementStatus]
        if {$status in {PLACED FIRM}} {
            lappend held [list $inst $status]
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach entry $held {
        [lindex $entry 0] setPlacementStatus [lindex $entry 1]
    }
}
place_new_cells
check_placement

# timing of the new paths on the placed cells; hold is repaired only where it fails
estimate_parasitics -placement
lassign [root_slack] setup_placed hold_placed
note [format "placed: at the changed registers setup %.3f ns, hold %.3f ns" $setup_placed $hold_placed]
set hold_buffers 0
if {$hold_placed < $env(ECO_HOLD_TARGET)} {
    set count_before [llength [$block getInsts]]
    repair_timing -hold -hold_margin $env(ECO_HOLD_TARGET)
    place_new_cells
    set hold_buffers [expr {[llength [$block getInsts]] - $count_before}]
}
unset_dont_touch [get_cells $held_cells]
unset_dont_touch [get_nets $held_nets]

# wires of every net whose cells were added, moved or resized, or whose pins changed, are routed anew
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name] && [dict get $start $name] eq
        [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { dict set touched [[$iterm getNet] getName] [$iterm getNet] }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $start_pins $name] ||
        [dict get $start_pins $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getId}]]} {
        dict set touched $name $net
    }
}
set rerouted 0
dict for {name net} $touched {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
global_route -end_incremental

set round 0
while 1 {
    detailed_route -output_drc $env(OUT_DIR)/route_drc.rpt -bottom_routing_layer $env(BOTTOM_ROUTING_LAYER) \
        -top_routing_layer $env(TOP_ROUTING_LAYER)
    if {[file size $env(OUT_DIR)/route_drc.rpt] > 0} {
        error "the router left violations, see $env(OUT_DIR)/route_drc.rpt"
    }
    set antennas [check_antennas -report_file $env(OUT_DIR)/antenna.rpt]
    if {$antennas == 0} break
    incr round
    if {$round > 3} { error "antenna violations left after $round rounds, see $env(OUT_DIR)/antenna.rpt" }
    note "antenna round $round: $antennas nets"
    repair_antennas $env(ANTENNA_CELL)
    place_new_cells
}

filler_placement $env(FILL_CELLS)
global_connect
check_placement

extract
lassign [root_slack] setup_after hold_after
note [format "after: setup %.3f ns, hold %.3f ns; at the changed registers setup %.3f ns, hold %.3f ns" \
    [sta::worst_slack -max] [sta::worst_slack -min] $setup_after $hold_after]
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name] && [lindex [dict get $start $name] 0] ne [[$inst getMaster] getName] &&
        [[$inst getMaster] getName] ni $env(FILL_CELLS)} { incr resized }
}
note "cells added: [llength $new_insts] in the cones, [expr {[llength $moved_names] - [llength $new_insts]}] input\
 and repair buffers, $hold_buffers hold buffers; start cells resized: $resized; cells swept: $removed;\
 fill cells cleared: $fill_removed; nets routed anew: $rerouted"
close $summary

write_db $env(OUT_DB)
