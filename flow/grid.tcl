source flow/libraries.tcl
read_db $env(IN_DB)

# supply nets, the memories' array and periphery supplies included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core: rails, horizontal Metal5 and vertical TopMetal1 straps; TopMetal1 carries the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_ring -grid core -layers {Metal5 TopMetal1} -widths 5 -spacings 2 -core_offsets 4
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
# Metal5 straps run midway between rails, because a strap over a rail of the other net blocks that rail's
# vias up to TopMetal1
add_pdn_stripe -grid core -layer Metal5 -width 1.8 -pitch 60.48 -offset 28.35 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 3.0 -pitch 75.6 -offset 37.8 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# memories: their supply pins run upright on Metal4 over the full height, VDD! in the lower third and
# VDDARRAY! above it, so Metal5 straps at a quarter of the core pitch cross each kind several times
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_1P_.*} -voltage_domains CORE -halo 2 -starts_with POWER
add_pdn_stripe -grid memories -layer Metal5 -width 1.8 -pitch 15.12 -offset 5
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $env(OUT_DB)
