# Floorplan and scan check

source [file join [file dirname [info script]] .. flow lib common.tcl]

# Targets of the specification
set targets {
    beam_port {
        utilization 0.52 utilization_floor 0.50 sram_halo 10.0 chains 4 scan_cell sg13g2_sdfrbp_1
        scan_cells sg13g2_sdfrbp_?
        signal_top Metal5 grid_layers {Metal1 Metal5 TopMetal1} supply_pin_layer TopMetal1
        pin_layers {Metal3 Metal5} test_pin_reach 100.0
    }
    channelizer {
        channel 20.0 bank_halo 10.0 chains 8 partition_chains 4 scan_cell sg13g2_sdfrbp_1 signal_top Metal5
        scan_cells sg13g2_sdfrbp_?
        grid_layers {Metal1 Metal5 TopMetal1 TopMetal2} supply_pin_layer TopMetal2
        pin_layers {Metal3 Metal5}
    }
}

set failures 0
set lines {}

# Record a result
proc result {ok name detail} {
    global failures lines
    set line [format "%s %s: %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { incr failures }
    lappend lines $line
    puts $line
    flush stdout
}

# Compare two lengths in microns
proc near {a b {tolerance 0.006}} {
    expr {abs($a - $b) <= $tolerance}
}

# Centre of a box in microns
proc centre {box} {
    list [flow::um [expr {([$box xMin] + [$box xMax]) / 2}]] [flow::um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Box of a port's first pin and its layer
proc port_pin {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set bpin [lindex [$bterm getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    list [$box getTechLayer] $box
}

# Layer name of a port's pin
proc port_layer {name} {
    [lindex [port_pin $name] 0] getName
}

# Routing layer number of a layer name
proc layer_number {name} {
    [[[ord::get_db] getTech] findLayer $name] getRoutingLevel
}

# Area of the synthesized netlist's cells and macros
proc netlist_area {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set area 0.0
    foreach {match master} [regexp -all -inline -line {^\s*(\w+)\s+\\?\S+\s*\(\s*$} $text] {
        set cell [[ord::get_db] findMaster $master]
        if {$cell eq "NULL"} continue
        set area [expr {$area + [flow::um [$cell getWidth]] * [flow::um [$cell getHeight]]}]
    }
    return $area
}

# Follow a net through buffers and inverter pairs to the loads it reaches upright
proc loads {net {inverted 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set name [[[$iterm getInst] getMaster] getName]
        if {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name]} {
            set out [[$iterm getInst] findITerm [expr {[string match *inv* $name] ? "Y" : "X"}]]
            if {[$out getNet] ne "NULL"} {
                lappend found {*}[loads [$out getNet] [expr {$inverted ^ [string match *inv* $name]}]]
            }
        } elseif {!$inverted} {
            lappend found $iterm
        }
    }
    return $found
}

# Ports reached upright by a net through buffers and inverter pairs
proc reached_ports {net {inverted 0}} {
    set found [expr {$inverted ? {} : [lmap bterm [$net getBTerms] { $bterm getName }]}]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set name [[[$iterm getInst] getMaster] getName]
        if {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name]} {
            set out [[$iterm getInst] findITerm [expr {[string match *inv* $name] ? "Y" : "X"}]]
            if {[$out getNet] ne "NULL"} {
                lappend found {*}[reached_ports [$out getNet] [expr {$inverted ^ [string match *inv* $name]}]]
            }
        }
    }
    return $found
}

# Trace one chain from a port; return the scan cells, latches and block pins passed, in order
proc trace_chain {start finish} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $start] getNet]
    set path {}
    for {set guard 0} {$guard < 100000} {incr guard} {
        if {$finish in [reached_ports $net]} { return $path }
        set next ""
        foreach iterm [loads $net] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [$inst getMaster]
            if {$pin eq "SCD" || ([string match sg13g2_dl* [$master getName]] && $pin eq "D") ||
                ([$master isBlock] && [string match scan_in* $pin])} {
                if {$next ne ""} { error "chain from $start forks at [$inst getName]/$pin" }
                set next $iterm
            }
        }
        if {$next eq ""} { error "chain from $start stops after [llength $path] steps" }
        set inst [$next getInst]
        set pin [[$next getMTerm] getName]
        if {[[$inst getMaster] isBlock]} {
            lappend path [list block [$inst getName] $pin]
            set out [$inst findITerm [string map {scan_in scan_out} $pin]]
        } elseif {$pin eq "D"} {
            lappend path [list latch [$inst getName]]
            set out [$inst findITerm Q]
        } else {
            lappend path [list flop [$inst getName]]
            set out [$inst findITerm Q]
        }
        set net [$out getNet]
        if {$net eq "NULL"} { error "chain from $start ends open at [$inst getName]" }
    }
    error "chain from $start does not end"
}

# Check settings against the targets
proc check_settings {goal} {
    global design floorplan scan power
    set top_layer [lindex [split $design(signal_layers) -] end]
    result [expr {$top_layer eq [dict get $goal signal_top]}] settings.signal_layers "signals on $design(signal_layers)"
    result [expr {$scan(cell) eq [dict get $goal scan_cell]}] settings.scan_cell "flip-flops swap to $scan(cell)"
    set chains [expr {[info exists scan(plan)] ? [llength $scan(plan)] / 2 : $scan(chains)}]
    result [expr {$chains == [dict get $goal chains]}] settings.chains "$chains chains"
    if {[dict exists $goal utilization]} {
        result [expr {$floorplan(utilization) == [dict get $goal utilization]}] settings.utilization \
            "starting utilization set to $floorplan(utilization)"
    }
}

# Check signal and supply layers of the layout
proc check_layers {goal} {
    set block [ord::get_db_block]
    set top [layer_number [dict get $goal signal_top]]
    set high {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > $top} { lappend high [$bterm getName] }
            }
        }
    }
    result [expr {![llength $high]}] layers.signal_pins "[llength $high] signal pins above [dict get $goal signal_top]"
    set used {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set layer [$box getTechLayer]
                if {[$box isVia]} continue
                if {$layer ne "NULL"} { dict set used [$layer getName] 1 }
            }
        }
    }
    set extra [lmap layer [dict keys $used] { expr {$layer in [dict get $goal grid_layers] ? [continue] : $layer} }]
    result [expr {![llength $extra]}] layers.grid "grid on [lsort [dict keys $used]]"
    set pins {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] { dict set pins [[$box getTechLayer] getName] 1 }
        }
    }
    result [expr {[dict keys $pins] eq [list [dict get $goal supply_pin_layer]]}] layers.supply_pins \
        "supply pins on [dict keys $pins]"
}

# Check that every flip-flop is a scan cell with its enable on scan_en
proc check_scan_cells {goal} {
    set plain {}
    set loose {}
    set scan_en [[[ord::get_db_block] findBTerm scan_en] getNet]
    set enabled [lmap iterm [loads $scan_en] { expr {[[$iterm getMTerm] getName] eq "SCE" ? [$iterm getInst] : [continue]} }]
    set enabled [lsort -unique $enabled]
    set flops 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {[string match sg13g2_*df* $name] && ![string match [dict get $goal scan_cells] $name]} {
            lappend plain [$inst getName]
        }
        if {[string match [dict get $goal scan_cells] $name]} {
            incr flops
            if {$inst ni $enabled} { lappend loose [$inst getName] }
        }
    }
    result [expr {![llength $plain]}] scan.cells "$flops scan flip-flops, [llength $plain] others"
    result [expr {![llength $loose]}] scan.enable "[llength $loose] scan flip-flops not enabled by scan_en"
    set gates 0
    set closed {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} continue
        incr gates
        if {$inst ni $enabled} { lappend closed [$inst getName] }
    }
    result [expr {![llength $closed]}] scan.gates "[llength $closed] of $gates clock gates without scan_en on SCE"
    return $flops
}

# Check the partition
proc check_partition {goal netlist} {
    global floorplan scan
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set die_x [flow::um [$die dx]]
    set die_y [flow::um [$die dy]]

    # Outline and starting utilization
    result [near $die_x $die_y] outline.square [format "die %.2f by %.2f um" $die_x $die_y]
    set start [expr {[netlist_area $netlist] / ([flow::um [$core dx]] * [flow::um [$core dy]])}]
    result [expr {$start <= [dict get $goal utilization] + 1e-4 && $start >= [dict get $goal utilization_floor]}] \
        utilization.start [format "%.1f%% of the core from the synthesized cells and SRAMs" [expr {100 * $start}]]
    set placed [expr {[flow::instance_area] / ([flow::um [$core dx]] * [flow::um [$core dy]])}]
    result 1 utilization.placed [format "%.1f%% after placement" [expr {100 * $placed}]]

    # SRAM strips
    set north [flow::macro $floorplan(sram_north)]
    set south [flow::macro $floorplan(sram_south)]
    foreach {inst orient edge} [list $north R0 north $south MX south] {
        set box [$inst getBBox]
        set against [expr {$edge eq "north" ? [$box yMax] == [$core yMax] || [near [flow::um [$box yMax]] [flow::um [$core yMax]] 0.01]
                          : [$box yMin] == [$core yMin]}]
        set west [expr {[$box xMin] == [$core xMin]}]
        result [expr {[$inst getOrient] eq $orient && $against && $west}] macro.[$inst getName] \
            "[$inst getOrient] on the $edge edge, against the west edge: [expr {$against && $west}]"
        set facing {}
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set pin [$iterm getBBox]
            if {$edge eq "north" ? [$pin yMin] > [$box yMin] + [flow::dbu 1.0] : [$pin yMax] < [$box yMax] - [flow::dbu 1.0]} {
                lappend facing [[$iterm getMTerm] getName]
            }
        }
        result [expr {![llength $facing]}] macro.[$inst getName].pins "[llength $facing] signal pins away from the core"
    }

    # Keep-outs beside the SRAMs
    set halo [flow::dbu [dict get $goal sram_halo]]
    set inside {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set cell [$inst getBBox]
        foreach macro [list $north $south] {
            set box [$macro getBBox]
            if {[$cell xMin] < [$box xMax] + $halo && [$cell xMax] > [$box xMin] - $halo &&
                [$cell yMin] < [$box yMax] + $halo && [$cell yMax] > [$box yMin] - $halo} {
                lappend inside [$inst getName]
            }
        }
    }
    result [expr {![llength $inside]}] keepout.sram "[llength $inside] cells within [dict get $goal sram_halo] um of an SRAM"

    # East pins: each own pin one step above its feedthrough end, pairs in the spine's order, in the middle band
    set band_low [[$south getBBox] yMax]
    set band_high [[$north getBBox] yMin]
    set previous Inf
    set faults {}
    set pairs 0
    foreach {bus own thru} $floorplan(east_buses) {
        set bits [flow::bus_bits $own]
        set width [llength $bits]
        set index 0
        foreach bit $bits {
            set end "$thru\[[expr {$width - 1 - $index}]\]"
            lassign [port_pin $bit] own_layer own_box
            lassign [port_pin $end] end_layer end_box
            lassign [centre $own_box] own_x own_y
            lassign [centre $end_box] end_x end_y
            if {![near [flow::um [$own_box xMax]] $die_x] || ![near [flow::um [$end_box xMax]] $die_x]} {
                lappend faults "$bit off the east edge"
            }
            if {![near [expr {$own_y - $end_y}] $floorplan(pin_step)]} { lappend faults "$bit not one step above $end" }
            if {$own_layer ne $end_layer || [$own_layer getName] ni [dict get $goal pin_layers]} {
                lappend faults "$bit on [$own_layer getName]"
            }
            if {$own_y >= $previous} { lappend faults "$bit out of order" }
            if {[flow::dbu $end_y] < $band_low || [flow::dbu $own_y] > $band_high} { lappend faults "$bit outside the middle band" }
            set previous $end_y
            incr index
            incr pairs
        }
    }
    result [expr {![llength $faults]}] pins.east "$pairs pairs; [llength $faults] faults [lrange $faults 0 4]"

    # West ends at the heights of the east ends
    set faults {}
    foreach {east west} $floorplan(west_ends) {
        set width [llength [lsearch -all -glob [lmap bterm [$block getBTerms] { $bterm getName }] "$east\\\[*"]]
        for {set bit 0} {$bit < $width} {incr bit} {
            lassign [port_pin "$east\[$bit\]"] east_layer east_box
            lassign [port_pin "$west\[$bit\]"] west_layer west_box
            if {![near [lindex [centre $east_box] 1] [lindex [centre $west_box] 1]] || $east_layer ne $west_layer ||
                [$west_box xMin] != [$die xMin]} {
                lappend faults "$west\[$bit\]"
            }
        }
    }
    result [expr {![llength $faults]}] pins.west "[llength $faults] west ends off their east ends [lrange $faults 0 4]"

    # Clock, reset and test pins on the south edge near the east corner
    set faults {}
    foreach pin $floorplan(test_pins) {
        lassign [port_pin $pin] layer box
        if {[$box yMin] != [$die yMin] || [flow::um [$box xMin]] < $die_x - [dict get $goal test_pin_reach]} {
            lappend faults $pin
        }
    }
    result [expr {![llength $faults]}] pins.south "[llength $faults] test pins away from the south-east corner $faults"

    # Chains from scan_in to scan_out, all flip-flops once, balanced
    set flops [check_scan_cells $goal]
    set seen {}
    set lengths {}
    for {set chain 0} {$chain < [dict get $goal chains]} {incr chain} {
        if {[catch {trace_chain "scan_in\[$chain\]" "scan_out\[$chain\]"} path]} {
            result 0 scan.chain$chain $path
            continue
        }
        lappend lengths [llength $path]
        foreach step $path { dict incr seen [lindex $step 1] }
    }
    set twice [lmap {name count} $seen { expr {$count > 1 ? $name : [continue]} }]
    result [expr {[dict size $seen] == $flops && ![llength $twice]}] scan.chains \
        "lengths $lengths cover [dict size $seen] of $flops flip-flops, [llength $twice] twice"
    if {[llength $lengths]} {
        set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
        result [expr {$spread <= 1}] scan.balance "lengths differ by $spread"
    }
}

# Check the top
proc check_top {goal} {
    global floorplan scan
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set core [$block getCoreArea]

    # Partitions in a 2x2 grid, south pair mirrored
    set boxes {}
    foreach {name column tier orient} $floorplan(partitions) {
        set inst [$block findInst $name]
        result [expr {$inst ne "NULL" && [$inst getOrient] eq $orient}] macro.$name \
            "[expr {$inst eq "NULL" ? "missing" : [$inst getOrient]}] in the $tier-$column place"
        dict set boxes $column,$tier [$inst getBBox]
    }
    set nw [dict get $boxes west,north]
    set ne [dict get $boxes east,north]
    set sw [dict get $boxes west,south]
    set se [dict get $boxes east,south]
    set grid [expr {[$nw xMin] == [$sw xMin] && [$ne xMin] == [$se xMin] && [$nw yMin] == [$ne yMin] &&
                    [$sw yMin] == [$se yMin] && [$nw xMax] < [$ne xMin] && [$sw yMax] < [$nw yMin]}]
    result $grid outline.grid "partitions aligned in two columns and two rows"

    # No signal over a partition: its view closes every signal layer over its whole area
    set master [[$block findInst u_beam_nw] getMaster]
    set closed {}
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} continue
        if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
            dict set closed [$layer getName] 1
        }
    }
    set open {}
    for {set level 1} {$level <= [layer_number [dict get $goal signal_top]]} {incr level} {
        set name [[[[ord::get_db] getTech] findRoutingLayer $level] getName]
        if {![dict exists $closed $name]} { lappend open $name }
    }
    result [expr {![llength $open]}] partition.closed "signal layers open over the partition: $open"

    # Channels between partitions
    set between_columns [flow::um [expr {[$ne xMin] - [$nw xMax]}]]
    set between_rows [flow::um [expr {[$nw yMin] - [$sw yMax]}]]
    set limit [dict get $goal channel]
    result [expr {$between_columns <= $limit && $between_columns > 0}] channel.columns [format "%.2f um" $between_columns]
    result [expr {$between_rows <= $limit && $between_rows > 0}] channel.rows [format "%.2f um" $between_rows]

    # Spine at least one bank wide, east of the partitions
    set banks [lmap inst [$block getInsts] {
        expr {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "beam_port" ? $inst : [continue]}
    }]
    set bank_width [flow::um [[[lindex $banks 0] getMaster] getWidth]]
    set spine [flow::um [expr {[$core xMax] - [$ne xMax]}]]
    result [expr {$spine >= $bank_width}] spine.width [format "%.2f um east of the partitions for %.2f um banks" $spine $bank_width]
    set west_of [lmap inst $banks { expr {[[$inst getBBox] xMin] < [$ne xMax] ? [$inst getName] : [continue]} }]
    result [expr {![llength $west_of]}] spine.banks "[llength $banks] banks, [llength $west_of] outside the spine"

    # Banks 0 and 1 in the north half, 2 and 3 in the south half, mirrored
    set middle [expr {([$core yMin] + [$core yMax]) / 2}]
    set sorted [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]
    set faults {}
    foreach inst $sorted {half beside orient} $floorplan(banks) {
        set box [$inst getBBox]
        set north [expr {[$box yMin] > $middle}]
        if {$north != ($half eq "north") || [$inst getOrient] ne $orient} { lappend faults [$inst getName] }
    }
    result [expr {![llength $faults]}] spine.halves "[llength $faults] banks out of their half or orientation $faults"

    # Keep-outs beside the banks
    set halo [flow::dbu [dict get $goal bank_halo]]
    set inside 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set cell [$inst getBBox]
        foreach macro $banks {
            set box [$macro getBBox]
            if {[$cell xMin] < [$box xMax] + $halo && [$cell xMax] > [$box xMin] - $halo &&
                [$cell yMin] < [$box yMax] + $halo && [$cell yMax] > [$box yMin] - $halo} {
                incr inside
            }
        }
    }
    result [expr {!$inside}] keepout.banks "$inside cells within [dict get $goal bank_halo] um of a bank"

    # Tie cells: west edge ties in the strip, east edge ties in the channel, one per feedthrough input
    set strip_faults {}
    set channel_faults {}
    set shared {}
    set tied 0
    foreach {name column tier orient} $floorplan(partitions) {
        if {$column ne "west"} continue
        set inst [$block findInst $name]
        set box [$inst getBBox]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || ![string match $floorplan(tie_pins) [[$iterm getMTerm] getName]]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} { lappend shared [[$iterm getMTerm] getName]; continue }
            set drivers [lmap other [$net getITerms] { expr {[$other isOutputSignal] ? [$other getInst] : [continue]} }]
            if {[llength $drivers] != 1 || [llength [$net getITerms]] != 2 ||
                [[[lindex $drivers 0] getMaster] getName] ne $floorplan(tie_cell)} {
                lappend shared "$name/[[$iterm getMTerm] getName]"
                continue
            }
            incr tied
            set tie [[lindex $drivers 0] getBBox]
            set pin [$iterm getBBox]
            if {abs([$pin xMin] - [$box xMin]) < abs([$pin xMax] - [$box xMax])} {
                if {[$tie xMin] < [$core xMin] || [$tie xMax] > [$box xMin]} { lappend strip_faults [$iterm getMTerm] }
            } else {
                if {[$tie xMin] < [$box xMax] || [$tie xMax] > [$ne xMin]} { lappend channel_faults [$iterm getMTerm] }
            }
        }
    }
    set strip [flow::um [expr {[$nw xMin] - [$core xMin]}]]
    result [expr {![llength $shared] && $tied > 0}] ties.own "$tied feedthrough inputs tied, [llength $shared] without a tie of their own"
    result [expr {![llength $strip_faults] && $strip > 0}] ties.strip \
        [format "strip %.2f um wide, %d ties outside it" $strip [llength $strip_faults]]
    result [expr {![llength $channel_faults]}] ties.channel "[llength $channel_faults] ties outside the channel"

    # Chains: a top segment, then a lockup latch ahead of each of two partition chains
    check_scan_cells $goal
    set used {}
    for {set chain 0} {$chain < [dict get $goal chains]} {incr chain} {
        if {[catch {trace_chain "scan_in\[$chain\]" "scan_out\[$chain\]"} path]} {
            result 0 scan.chain$chain $path
            continue
        }
        set kinds [lmap step $path { lindex $step 0 }]
        set blocks [lmap step $path { expr {[lindex $step 0] eq "block" ? [lrange $step 1 2] : [continue]} }]
        set latched 1
        foreach index [lsearch -all $kinds block] {
            if {[lindex $kinds [expr {$index - 1}]] ne "latch"} { set latched 0 }
        }
        foreach entry $blocks { dict incr used $entry }
        result [expr {[llength $blocks] == 2 && $latched}] scan.chain$chain \
            "[llength [lsearch -all $kinds flop]] top flip-flops, partition chains [join $blocks {, }], latched $latched"
    }
    set expected [expr {[llength $floorplan(partitions)] / 4 * [dict get $goal partition_chains]}]
    result [expr {[dict size $used] == $expected && [lsort -unique [dict values $used]] eq {1}}] scan.partition_chains \
        "[dict size $used] of $expected partition chains used once"
}

# Run the checks; a check that cannot run fails
set status [catch {
    set stage [flow::env FLOW_STAGE place]
    flow::begin check
    set goal [dict get $targets $::flow::block]
    flow::read_lefs
    read_def [flow::path $stage $stage.def]
    check_settings $goal
    check_layers $goal
    if {$::flow::block eq "beam_port"} {
        check_partition $goal [flow::path synth synth.v]
    } else {
        check_top $goal
    }
} message]
if {$status} { result 0 check.run $message }

# Write the report
set channel [open [flow::env FLOW_REPORT] w]
puts $channel [join $lines \n]
close $channel
puts "check_floorplan: $failures failed"
exit [expr {$failures ? 1 : 0}]
