# The timer leaves the arcs through asynchronous clear and preset pins out unless asked, so nothing times
# the core reset's assertion from its synchronizer through the registers it clears. A variant that names
# the synchronizer's output register in RESET_ARCS turns them on, so that the repairs and the stage reports
# see those paths into the memories, the clock gates' enables and the outputs. Paths through a clear pin
# stay untimed, as without the arcs, where they start elsewhere (the AXI reset asserts asynchronously) or
# end at a flip-flop's data pin (a register cleared by the reset captures its own clear). Each exception
# names its ends, since the timer counts the memories' pins and the clear pins among the registers' data
# pins, and the recovery and removal checks that end at a clear pin must stay.
if {[info exists env(RESET_ARCS)] && $env(RESET_ARCS) ne ""} {
    set sta_preset_clear_arcs_enabled 1
    set clear_pins [get_pins -hierarchical -quiet {*/RESET_B */SET_B}]
    set flop_pins [lmap pin [all_registers -edge_triggered -data_pins] {
        expr {[get_property [get_cells -of_objects $pin] is_memory] ||
              [get_property $pin lib_pin_name] in {RESET_B SET_B} ? [continue] : $pin}
    }]
    set further_pins [all_outputs]
    foreach cell [concat [get_cells -quiet -filter is_memory *] [get_cells -quiet -filter is_clock_gate *]] {
        foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
            if {![get_property $pin is_clock]} { lappend further_pins $pin }
        }
    }
    set reset_register [get_full_name [get_cells $env(RESET_ARCS)]]
    set other_starts [concat [all_inputs] [lmap cell [all_registers] {
        expr {[get_full_name $cell] eq $reset_register ? [continue] : $cell}
    }]]
    set_false_path -from $other_starts -through $clear_pins -to [concat $flop_pins $further_pins]
    set_false_path -through $clear_pins -to $flop_pins
    unset clear_pins flop_pins further_pins other_starts
}
