source flow/libraries.tcl
read_db $env(IN_DB)

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# scan flops in place of plain ones, under the same names so that equivalence pairs them
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $env(SCAN_TWINS) $name]} continue
    set twin [$db findMaster [dict get $env(SCAN_TWINS) $name]]
    set inst_name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $inst_name]
    foreach {pin net} $connections {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops swapped for their scan twins"

# every clock gate opens on scan_en; synthesis ties the inferred gates' test enable low
set moved 0
set tie_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $env(CLOCK_GATE_CELL)} continue
    set iterm [$inst findITerm SCE]
    set net [$iterm getNet]
    if {$net eq $scan_enable} continue
    $iterm disconnect
    $iterm connect $scan_enable
    if {$net ne "NULL"} {
        dict set tie_nets [$net getName] $net
    }
    incr moved
}
puts "scan: $moved clock gates moved onto scan_en"

# tie cells left without loads
foreach net [dict values $tie_nets] {
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        foreach driver $drivers {
            odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $net
    }
}

write_db $env(OUT_DB)
