# Placement regions: registers that must stay inside a box, while other cells may share it

proc region_with {name box insts} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign $box x0 y0 x1 y1
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {int($x0 * $dbu)}] [expr {int($y0 * $dbu)}] [expr {int($x1 * $dbu)}] [expr {int($y1 * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts { $group addInst $inst }
    puts "Region $name: [llength $insts] cells"
}

proc registers_named {prefix} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match "$prefix.*" [$inst getName]] && [[$inst getMaster] isSequential]} { lappend found $inst }
    }
    return $found
}

# Port registers
# A register is a port register when it loads straight from a port, or drives one through at most an
# inverter or a buffer. Registers that already belong to a region stay there.
proc port_registers {ports} {
    set block [ord::get_db_block]
    set found {}
    foreach name $ports {
        set bterm [$block findBTerm $name]
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isSequential] && [[$iterm getMTerm] getName] eq "D"} {
                dict set found [$inst getName] $inst
            } elseif {[$iterm isOutputSignal] && [regexp {^(INV|BUF)} [$master getName]]} {
                set input [[$inst findITerm A] getNet]
                foreach driver [$input getITerms] {
                    if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] isSequential]} {
                        dict set found [[$driver getInst] getName] [$driver getInst]
                    }
                }
            } elseif {[$iterm isOutputSignal] && [$master isSequential]} {
                dict set found [$inst getName] $inst
            }
        }
    }
    return [lmap inst [dict values $found] { expr {[$inst getGroup] eq "NULL" ? $inst : [continue]} }]
}
