read_lef $env(TECH_LEF)
read_lef $env(SC_LEF)
foreach lef $env(MACRO_LEFS) {
    read_lef $lef
}

# one corner a session: setup at the slow corner, hold at the fast one
set corner $env(CORNER)
switch $corner {
    slow {
        set libs [concat $env(SLOW_LIB_FILES) $env(SLOW_MACRO_LIB_FILES)]
        set check setup
        set delay max
    }
    fast {
        set libs [concat $env(FAST_LIB_FILES) $env(FAST_MACRO_LIB_FILES)]
        set check hold
        set delay min
    }
    default { error "corner $corner is neither slow nor fast" }
}
foreach lib $libs {
    read_liberty $lib
}
read_db $env(IN_DB)

# the extracted wires with the given factor (1 for a sign-off run's own)
source scripts/scaled_spef.tcl
set copy [file join [file dirname $env(REPORT)] $corner.spef]
read_scaled_spef $env(SPEF) $env(CAP_SCALE) $copy
file delete $copy

set ::clock_tree_built 1
read_sdc $env(SDC)
set_propagated_clock [all_clocks]

# the timer leaves the arcs through clear and preset pins out unless asked
set sta_preset_clear_arcs_enabled $env(CLEAR_ARCS)

# the core reset leaves its synchronizer at one register
set launch [get_pins -quiet $env(RESET_REGISTER)/CLK]
if {[llength $launch] != 1} {
    error "$env(RESET_REGISTER) names [llength $launch] register clock pins, not one"
}

# endpoints: every memory input but the clock, every clock gate input but the clock, every output
set groups [dict create memory {} clock_gate {} output [all_outputs]]
foreach cell [get_cells *] {
    if {[get_property $cell is_memory]} {
        set group memory
    } elseif {[get_property $cell is_clock_gate]} {
        set group clock_gate
    } else {
        continue
    }
    foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
        if {![get_property $pin is_clock]} { dict lappend groups $group $pin }
    }
}

set report [open $env(REPORT) w]
puts $report "# core reset assertion from [get_full_name $launch], $check at the $corner corner, on $env(IN_DB)"
puts $report "# group\tendpoint\tslack_ns\tarrival_ns\tclear_pin"
dict for {group pins} $groups {
    set ends [find_timing_paths -from $launch -to $pins -path_delay $delay -group_path_count 1000000 \
        -endpoint_path_count 1]
    foreach end $ends {
        set clear -
        set points [get_property $end points]
        foreach point $points {
            set pin [get_property $point pin]
            if {$clear eq "-" && [get_property $pin lib_pin_name] in {RESET_B SET_B}} {
                set clear [get_full_name $pin]
            }
        }
        puts $report [format "%s\t%s\t%.4f\t%.4f\t%s" $group [get_full_name [get_property $end endpoint]] \
            [get_property $end slack] [get_property [lindex $points end] arrival] $clear]
    }
    puts $report "# end\t$group\t[llength $pins]\t[llength $ends]"
}
close $report
puts "reset_timing: $corner report written to $env(REPORT)"
