# Channelizer top floorplan

# Measure the partition and the bank
set block [ord::get_db_block]
set partition_master [[ord::get_db] findMaster beam_port]
set side [flow::um [$partition_master getWidth]]
if {abs($side - [flow::um [$partition_master getHeight]]) > 0.005} { error "floorplan: the partition is not square" }
set bank_master [[ord::get_db] findMaster $sram]
set bank_width [flow::um [$bank_master getWidth]]
set bank_height [flow::um [$bank_master getHeight]]

# Lay out the columns, west to east: tie strip, partitions, spine
set margin_x $floorplan(margin_x)
set margin_y $floorplan(margin_y)
set west_x [expr {$margin_x + $floorplan(tie_strip)}]
set east_x [expr {$west_x + $side + $floorplan(channel_x)}]
set spine_x [expr {$east_x + $side + $floorplan(side_channel)}]
set spine_width [flow::ceil_to [expr {$bank_width + 2 * $floorplan(spine_margin)}] 0.48]
set die_x [expr {$spine_x + $spine_width + $margin_x}]

# Lay out the rows, south to north
# The middle channel is at least channel_y wide and grows to complete a whole row.
set rows [expr {int(ceil((2 * $side + $floorplan(channel_y)) / 3.78 - 1e-9))}]
set core_top [expr {$margin_y + $rows * 3.78}]
set die_y [expr {$core_top + $margin_y}]
set south_y $margin_y
set north_y [expr {$core_top - $side}]
flow::step [format "die %.2f by %.2f um, middle channel %.2f um" $die_x $die_y [expr {$north_y - $south_y - $side}]]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_x $die_y] \
    -core_area [list $margin_x $margin_y [expr {$die_x - $margin_x}] $core_top]

# Make tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_pitch 0.48 -x_offset 0.24 -y_pitch 0.42 -y_offset 0.21
}
make_tracks TopMetal1 -x_pitch 2.28 -x_offset 1.46 -y_pitch 2.28 -y_offset 1.46
make_tracks TopMetal2 -x_pitch 4.0 -x_offset 2.0 -y_pitch 4.0 -y_offset 2.0

# Place the partitions in a 2x2 grid, the south pair mirrored
foreach {name column tier orient} $floorplan(partitions) {
    set x [expr {$column eq "west" ? $west_x : $east_x}]
    set y [expr {$tier eq "north" ? $north_y : $south_y}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
}

# Centre each corridor on its partitions' east-edge pin band
set corridor(north) [expr {$north_y + $side / 2}]
set corridor(south) [expr {$south_y + $side / 2}]

# Place the banks beside the corridors, pins toward the centre of the spine
set banks [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [flow::macros "*"]]
set banks [lmap inst $banks { expr {[[$inst getMaster] getName] eq $sram ? $inst : [continue]} }]
if {[llength $banks] != 4} { error "floorplan: [llength $banks] banks found" }
set bank_x [expr {round(($spine_x + ($spine_width - $bank_width) / 2) / 0.005) * 0.005}]
foreach inst $banks {half beside orient} $floorplan(banks) {
    set centre $corridor($half)
    set above [expr {($half eq "north") == ($beside eq "outer")}]
    if {$above} {
        set y [expr {$centre + $floorplan(corridor) / 2}]
    } else {
        set y [expr {$centre - $floorplan(corridor) / 2 - $bank_height}]
    }
    place_macro -macro_name [$inst getName] -location [list $bank_x [expr {round($y / 0.005) * 0.005}]] \
        -orientation $orient -exact
}

# Cut rows under the partitions and keep cells clear of the banks
cut_rows
foreach inst $banks {
    set box [$inst getBBox]
    set halo [flow::dbu 10.0]
    create_blockage -region [list [flow::um [expr {[$box xMin] - $halo}]] [flow::um [expr {[$box yMin] - $halo}]] \
        [flow::um [expr {[$box xMax] + $halo}]] [flow::um [expr {[$box yMax] + $halo}]]]
}

# Give every tied feedthrough input of a partition a tie cell of its own
# Ties of the west edge stand in the strip along the die's west edge, and those of the east edge in the channel
# beside the partition, at the pin's row.
set tie_master [[ord::get_db] findMaster $floorplan(tie_cell)]
set core_box [$block getCoreArea]
set tie_width [flow::um [$tie_master getWidth]]
set used [dict create]
set count 0
foreach {name column tier orient} $floorplan(partitions) {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || ![$iterm isInputSignal]} continue
        if {![string match $floorplan(tie_pins) [[$iterm getMTerm] getName]]} continue
        set driver [lindex [lmap other [$net getITerms] {
            expr {[$other isOutputSignal] ? $other : [continue]}
        }] 0]
        if {$driver eq "" || [[[$driver getInst] getMaster] getName] ne $floorplan(tie_cell)} continue
        set pin [$iterm getBBox]
        set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set west_side [expr {abs([$pin xMin] - [$box xMin]) < abs([$pin xMax] - [$box xMax])}]
        set row_index [expr {int(([flow::um $pin_y] - $margin_y) / 3.78)}]
        set row_y [flow::dbu [expr {$margin_y + $row_index * 3.78}]]
        set low [expr {$west_side ? [$core_box xMin] : [$box xMax]}]
        set high [expr {$west_side ? [$box xMin] : [$box xMax] + [flow::dbu $floorplan(channel_x)]}]
        set row [lindex [lmap candidate [$block getRows] {
            set row_box [$candidate getBBox]
            expr {[$row_box yMin] == $row_y && [$row_box xMin] >= $low && [$row_box xMax] <= $high ? $candidate : [continue]}
        }] 0]
        if {$row eq ""} { error "floorplan: no row for the tie of $name/[[$iterm getMTerm] getName]" }
        set key [$row getName]
        set slot [expr {[dict exists $used $key] ? [dict get $used $key] : 0}]
        dict set used $key [expr {$slot + 1}]
        set x [expr {[flow::um [[$row getBBox] xMin]] + $slot * $tie_width}]
        set y [flow::um $row_y]
        set tie [odb::dbInst_create $block $tie_master "tie_[regsub -all {\W} "$name/[[$iterm getMTerm] getName]" _]"]
        set tie_net [odb::dbNet_create $block "[$tie getName]_net"]
        $iterm disconnect
        $iterm connect $tie_net
        [$tie findITerm L_LO] connect $tie_net
        $tie setOrient [$row getOrient]
        $tie setLocation [flow::dbu $x] [flow::dbu $y]
        $tie setPlacementStatus FIRM
        incr count
    }
}
flow::step "placed $count tie cells"

# Remove shared ties left without loads
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $floorplan(tie_cell) || [$inst isFixed]} continue
    set net [[$inst findITerm L_LO] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
    }
}

# Keep the spine's logic out of the strip and the channels
set strip_right [expr {$west_x - 0.005}]
create_blockage -soft -region [list $margin_x $margin_y $strip_right $core_top]
create_blockage -soft -region [list [expr {$west_x + $side}] $margin_y $east_x $core_top]
create_blockage -soft -region [list $west_x [expr {$south_y + $side}] [expr {$east_x + $side}] $north_y]

# Place each corridor's stream pins on the east edge, north to south
set step $floorplan(pin_step)
foreach {half names} $floorplan(stream_pins) {
    set bits [flow::bus_bits $names]
    set y [expr {round(($corridor($half) + [llength $bits] * $step / 2) / 0.42) * 0.42 + 0.21}]
    set index 0
    foreach pin $bits {
        set layer [lindex $floorplan(pin_layers) [expr {$index % 2}]]
        place_pin -pin_name $pin -layer $layer -location [list $die_x $y] -force_to_die_boundary
        set y [expr {$y - $step}]
        incr index
    }
}

# Place clock, reset and test pins at the middle of the east edge
set bits [flow::bus_bits $floorplan(centre_pins)]
set y [expr {round(($die_y / 2 + [llength $bits] * $step / 2) / 0.42) * 0.42 + 0.21}]
set index 0
foreach pin $bits {
    set layer [lindex $floorplan(pin_layers) [expr {$index % 2}]]
    place_pin -pin_name $pin -layer $layer -location [list $die_x $y] -force_to_die_boundary
    set y [expr {$y - $step}]
    incr index
}
