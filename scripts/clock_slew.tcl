read_lef $env(TECH_LEF)
read_lef $env(SC_LEF)
foreach lef $env(MACRO_LEFS) {
    read_lef $lef
}

# one corner a session, with its own views and sign-off's factor on the extracted capacitance
set corner $env(CORNER)
switch $corner {
    slow {
        set libs [concat $env(SLOW_LIB_FILES) $env(SLOW_MACRO_LIB_FILES)]
        set scale $env(SLOW_CAP_SCALE)
    }
    fast {
        set libs [concat $env(FAST_LIB_FILES) $env(FAST_MACRO_LIB_FILES)]
        set scale $env(FAST_CAP_SCALE)
    }
    default { error "corner $corner is neither slow nor fast" }
}
foreach lib $libs {
    read_liberty $lib
}
read_db $env(IN_DB)
set ::clock_tree_built 1
read_sdc $env(SDC)

source scripts/scaled_spef.tcl
set copy [file join [file dirname $env(REPORT)] $corner.spef]
read_scaled_spef $env(SPEF) $scale $copy

# drivers whose nets the file leaves without wires
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> driver]} {
        dict set unannotated $driver 1
    }
}

# spares that a fix has taken are the design's logic
set used_spares [expr {[info exists env(SPARE_USED)] ? $env(SPARE_USED) : {}}]

proc kind {pin} {
    set cell [get_cells -of_objects $pin]
    if {[string match $::env(SPARE_CELLS) [get_full_name $cell]] &&
        [get_full_name $cell] ni $::used_spares} { return spare }
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} { return memory }
    if {[get_property $cell is_clock_gate]} { return [expr {[get_property $pin is_clock] ? "gate" : "other"}] }
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} { return buffer }
    if {[get_property $pin is_register_clock]} { return register }
    if {[llength [get_pins -of_objects $cell -filter "direction==output"]] == 0} { return diode }
    return other
}

# the tree from each clock's source port: buffers and clock gates pass the clock on, and every input pin
# that a clock net reaches is reported. A spare cell's pin is reported but never followed.
set report [open $env(REPORT) w]
puts $report "# clock tree pins at the $corner corner on the extracted wires of $env(IN_DB)"
puts $report "# pin\tkind\tcell\tclock\tslew_ns"
set pins 0
set seen {}
foreach clock [all_clocks] {
    set front [get_nets -of_objects [get_property $clock sources]]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            set name [get_full_name $net]
            if {[dict exists $seen $name]} continue
            dict set seen $name [get_name $clock]
            set drivers [concat [get_pins -of_objects $net -filter "direction==output"] \
                [get_ports -quiet -of_objects $net -filter "direction==input"]]
            foreach driver $drivers {
                if {[dict exists $unannotated [get_full_name $driver]]} {
                    puts $report "unannotated\t$name"
                }
            }
            foreach pin [get_pins -of_objects $net -filter "direction==input"] {
                set kind [kind $pin]
                set cell [get_cells -of_objects $pin]
                puts $report [format "%s\t%s\t%s\t%s\t%.4f" [get_full_name $pin] $kind [get_property $cell ref_name] \
                    [get_name $clock] [get_property $pin slew_max]]
                incr pins
                if {$kind ni {buffer gate}} continue
                foreach output [get_pins -of_objects $cell -filter "direction==output"] {
                    set output_net [get_nets -quiet -of_objects $output]
                    if {$output_net ne ""} { lappend next $output_net }
                }
            }
        }
        set front $next
    }
}

# spare cells: each clock pin of a register or clock gate, its net and driver, and the clocks that reach it
puts $report "# spare\tpin\tcell\tnet\tdriver\tclocks"
set spares 0
foreach cell [get_cells -quiet $env(SPARE_CELLS)] {
    if {[get_full_name $cell] in $used_spares} continue
    foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
        if {![get_property $pin is_register_clock] && ![get_property $pin is_clock]} continue
        set net [get_nets -quiet -of_objects $pin]
        set net_name -
        set driver -
        set clocks {}
        if {$net ne ""} {
            set net_name [get_full_name $net]
            set driver_pins [get_pins -quiet -of_objects $net -filter "direction==output"]
            if {[llength $driver_pins]} {
                set driver [get_property [get_cells -of_objects [lindex $driver_pins 0]] ref_name]
            } elseif {[llength [get_ports -quiet -of_objects $net]]} {
                set driver port
            }
            if {[dict exists $seen $net_name]} { lappend clocks [dict get $seen $net_name] }
        }
        foreach clock [get_property $pin clocks] {
            lappend clocks [get_name $clock]
        }
        set clocks [lsort -unique $clocks]
        puts $report [format "spare\t%s\t%s\t%s\t%s\t%s" [get_full_name $pin] [get_property $cell ref_name] \
            $net_name $driver [expr {[llength $clocks] ? [join $clocks ,] : "-"}]]
        incr spares
    }
}
puts $report "# end\t$pins\t$spares"
close $report
file delete $copy
puts "clock_slew: $pins pins and $spares spare clock pins written to $env(REPORT)"
