# Hold-buffer area and threshold-voltage mix of one level's final database
read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(CHECK_REPORT) w]
puts $report "level [$block getName]"
puts $report "database $::env(CHECK_DATABASE)"

# Cells by kind
# The hold buffers are those that the stages add for hold: repair names them hold<N>, and the partition's
# ECO stage eco_hold<N>. Fill, decap and tap cells are physical only and count in neither share.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set logic_count 0
set flavours {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match FILLER* $name] || [string match DECAP* $name]} continue
    set cell_area [expr {$cell_area + $area}]
    if {[string match TAPCELL* $name]} continue
    incr logic_count
    if {[string match hold* [$inst getName]] || [string match eco_hold* [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
        puts "FAIL no threshold voltage in $name"
        exit 1
    }
    dict incr flavours $flavour
}

puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report "logic_cells $logic_count"
puts $report [format "hold_buffers %d area_um2 %.1f" $hold_count $hold_area]
dict for {flavour count} $flavours {
    puts $report "vt $flavour $count"
}
puts $report "end"
close $report
