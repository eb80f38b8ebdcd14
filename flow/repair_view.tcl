# the constraints as the repairs see them, from the tree on. scan_en is left free, so that the shift paths
# get hold repair in the same pass; its own setup is timed in shift mode alone. The resets keep the hold
# check that shift mode gives them, where the tester drives them with the clocks. The memories' clock pins
# get more hold uncertainty than the constraints' 0.05 ns, so that their inputs keep the wider margin,
# since their hold needs grow most from placement to extraction. A slew limit well under the library's keeps
# weak cells off long wires, whose delay grows fastest at the sign-off's slow corner.
proc repair_view {memories} {
    global env
    set_max_transition $env(MAX_SLEW) [current_design]
    unset_case_analysis [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]
    unset_path_exceptions -hold -from [get_ports {rst_n s_axi_aresetn}]
    set clock_pins [lmap memory $memories {expr {"[$memory getName]/A_CLK"}}]
    set_clock_uncertainty -hold [expr {0.05 + $env(HOLD_MARGIN_MEMORY) - $env(HOLD_MARGIN)}] [get_pins $clock_pins]
}
