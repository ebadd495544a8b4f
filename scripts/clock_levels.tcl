# Clock arrival across both levels

namespace eval flat { variable library 1 }
source [file join [file dirname [info script]] flat_timing.tcl]

namespace eval clocks {
    variable sram RM_IHPSG13_2P_256x32_c2_bm_bist
    # SRAMs of each group, as the floorplan places them
    variable srams {u_beam_nw 2 u_beam_ne 2 u_beam_sw 2 u_beam_se 2 spine 4}
    # Largest offset of a partition's mean insertion delay from the spine's, ns
    # The top's tree takes each partition's insertion delay from its timing view and is built to the same
    # 0.15 ns skew target as the partition's own tree, so a larger offset means the view and the layout differ.
    variable offset_limit 0.15
    # Largest offset between the mean insertion of a partition's gated and free registers, ns
    variable gating_limit 0.1
    # Register stages of the beam ports at the east edge
    variable stations {u_ingress_station u_egress_station}
    # Mean clock arrival at those registers in release 1.2.1, ns, measured by this script in run 041 on commit
    # 960997f (both release 1.2.1 levels with the sign-off extraction)
    # The converter interface's clock is balanced to this mean and the east-edge input and output delays count
    # from it, so a later release must hold it within station_limit.
    variable station_reference {slow 2.227 fast 0.956}
    variable station_limit 0.05
    variable failures 0
    variable lines {}
}

# Print and keep a line of the report
proc clocks::say {line} {
    variable lines
    lappend lines $line
    puts $line
    flush stdout
}

# Record a failure
proc clocks::fail {text} {
    variable failures
    incr failures
    say "FAIL $text"
}

# Group of a cell: its partition instance, or the spine
proc clocks::group {cell} {
    set name [get_full_name $cell]
    set slash [string first / $name]
    expr {$slash < 0 ? "spine" : [string range $name 0 $slash-1]}
}

# Insertion delay of the rising edge at a clock pin, midway between early and late
proc clocks::arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {abs($early) > 1e9 || abs($late) > 1e9} { return "" }
    expr {($early + $late) / 2}
}

# Count, least, mean, largest and spread of a list of numbers
proc clocks::spread {values} {
    set count [llength $values]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    list $count $low [expr {[tcl::mathop::+ {*}$values] / $count}] $high [expr {$high - $low}]
}

# Clock sinks of each group: registers and SRAM clock pins
proc clocks::sinks {} {
    variable sram
    set found [dict create]
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set group [group [$pin instance]]
        set time [arrival $pin]
        if {$time eq ""} { fail "[get_full_name $pin] has no clock arrival"; continue }
        dict lappend found $group,register $time
    }
    foreach cell [get_cells -hierarchical *] {
        if {[get_property $cell ref_name] ne $sram} continue
        set group [group $cell]
        dict incr found $group,macros
        foreach port {A_CLK B_CLK} {
            set pin [get_pins "[get_full_name $cell]/$port"]
            set time [arrival $pin]
            if {$time eq ""} { fail "[get_full_name $pin] has no clock arrival"; continue }
            dict lappend found $group,sram $time
        }
    }
    return $found
}

# Arrival at a partition's clock pin, taken at the first cell inside
proc clocks::pin_arrival {instance} {
    set net [get_nets "$instance/clk"]
    set found ""
    foreach pin [get_pins -of_objects $net] {
        if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} continue
        if {[string match sg13g2_antenna* [get_property [$pin instance] ref_name]]} continue
        set time [arrival $pin]
        if {$time eq ""} continue
        if {$found eq "" || $time < $found} { set found $time }
    }
    if {$found eq ""} { fail "$instance/clk has no clock arrival inside" }
    return $found
}

# Clock pins of a partition's registers behind a clock gate, found forward from each gate through buffers
proc clocks::gated_pins {instance} {
    set gated [dict create]
    foreach cell [get_cells "$instance/*"] {
        if {![string match sg13g2_*lgcp* [get_property $cell ref_name]]} continue
        set queue [get_nets -of_objects [get_pins "[get_full_name $cell]/GCLK"]]
        while {[llength $queue]} {
            set net [lindex $queue 0]
            set queue [lrange $queue 1 end]
            foreach pin [get_pins -of_objects $net] {
                if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} continue
                set load [$pin instance]
                set master [get_property $load ref_name]
                if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
                    lappend queue {*}[get_nets -of_objects [get_pins -of_objects $load -filter "direction == output"]]
                } else {
                    dict set gated [get_full_name $pin] 1
                }
            }
        }
    }
    return $gated
}

# Mean insertion of a partition's gated and free registers, and the largest difference between them
proc clocks::gating_skew {instance} {
    variable gating_limit
    set gated [gated_pins $instance]
    set times [dict create gated {} free {}]
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        if {![string match "$instance/*" $name]} continue
        set time [arrival $pin]
        if {$time eq ""} continue
        dict lappend times [expr {[dict exists $gated $name] ? "gated" : "free"}] $time
    }
    if {![llength [dict get $times gated]] || ![llength [dict get $times free]]} {
        fail "$instance: no gated or no free registers found"
        return
    }
    lassign [spread [dict get $times gated]] gated_count gated_low gated_mean gated_high
    lassign [spread [dict get $times free]] free_count free_low free_mean free_high
    set skew [expr {max($gated_high - $free_low, $free_high - $gated_low)}]
    say [format "  %-10s gated %5d mean %.3f, free %5d mean %.3f: means %+.3f ns apart, largest skew %.3f ns" \
        $instance $gated_count $gated_mean $free_count $free_mean [expr {$gated_mean - $free_mean}] $skew]
    if {abs($gated_mean - $free_mean) > $gating_limit} {
        fail [format "%s: gated and free means are %.3f ns apart, beyond %.3f ns" $instance \
            [expr {$gated_mean - $free_mean}] $gating_limit]
    }
}

# Report one corner
proc clocks::report {} {
    variable srams
    set sinks [sinks]
    say [format "%-10s %9s %9s %8s %8s %8s %8s %8s %8s %8s" group registers "SRAM pins" min mean max spread \
        "SRAM min" "SRAM max" "clk in"]
    set all {}
    set means [dict create]
    foreach group [concat $::flat::instances spine] {
        if {![dict exists $sinks $group,register]} { fail "$group has no registers"; continue }
        set macros [expr {[dict exists $sinks $group,macros] ? [dict get $sinks $group,macros] : 0}]
        if {$macros != [dict get $srams $group]} {
            fail "$group has $macros SRAMs, not [dict get $srams $group]"
            continue
        }
        set registers [dict get $sinks $group,register]
        set sram_pins [dict get $sinks $group,sram]
        lassign [spread [concat $registers $sram_pins]] count low mean high width
        lassign [spread $sram_pins] - sram_low - sram_high
        dict set means $group $mean
        lappend all {*}$registers {*}$sram_pins
        set pin [if {$group eq "spine"} { string cat "-" } else { format %.3f [pin_arrival $group] }]
        say [format "%-10s %9d %9d %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %8s" $group [llength $registers] \
            [llength $sram_pins] $low $mean $high $width $sram_low $sram_high $pin]
    }
    lassign [spread $all] count low mean high width
    say [format "%-10s %9s %9s %8.3f %8.3f %8.3f %8.3f" "both" "" "" $low $mean $high $width]

    # Offsets between the levels
    variable offset_limit
    say ""
    say "Mean insertion delay against the spine's, and the partition's own tree below its first clock cell:"
    foreach instance $::flat::instances {
        if {![dict exists $means $instance] || ![dict exists $means spine]} continue
        set mean [dict get $means $instance]
        set offset [expr {$mean - [dict get $means spine]}]
        say [format "  %-10s %+7.3f ns against the spine, %6.3f ns inside" $instance $offset \
            [expr {$mean - [pin_arrival $instance]}]]
        if {abs($offset) > $offset_limit} {
            fail [format "%s is %+.3f ns from the spine's mean insertion delay, beyond %.3f ns" $instance $offset \
                $offset_limit]
        }
    }
    say ""
    say "Registers behind the partitions' clock gates against the free ones:"
    foreach instance $::flat::instances { gating_skew $instance }
    set partition_means [lmap instance $::flat::instances { dict get $means $instance }]
    say [format "  partitions among themselves: %.3f ns" \
        [expr {[tcl::mathfunc::max {*}$partition_means] - [tcl::mathfunc::min {*}$partition_means]}]]
}

# Clock arrival at the east-edge port registers against release 1.2.1
proc clocks::stations {corner} {
    variable stations
    variable station_reference
    variable station_limit
    set times [dict create]
    set names [dict create]
    set cells {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set cell [$pin instance]
        set name [get_full_name $cell]
        set station ""
        foreach candidate $stations {
            if {[string match $candidate.* $name] || [string match $candidate/* $name]} { set station $candidate }
        }
        if {$station eq ""} continue
        set time [arrival $pin]
        if {$time eq ""} { fail "[get_full_name $pin] has no clock arrival"; continue }
        dict lappend times $station $time
        regsub {\$.*$} [string range $name [string length $station]+1 end] {} register
        regsub -all {\[[0-9]+\]} $register {} register
        dict incr names $station,$register
        lappend cells [format "%-48s %-18s %8.3f" $name [get_property $cell ref_name] $time]
    }

    # Cells taken, by station and register name
    say ""
    say "East-edge port registers, clock pins of every register whose name begins with [join $stations { or }]:"
    set all {}
    foreach station $stations {
        if {![dict exists $times $station]} { fail "no register of $station found"; continue }
        set registers [lsort [lmap key [dict keys $names $station,*] {
            format "%s %d" [lindex [split $key ,] 1] [dict get $names $key] }]]
        lassign [spread [dict get $times $station]] count low mean high
        say [format "  %-18s %4d registers, least %.3f, mean %.3f, largest %.3f ns: %s" $station $count $low \
            $mean $high [join $registers {, }]]
        lappend all {*}[dict get $times $station]
    }
    set listing [file join [flat::folder clocks] east_edge_$corner.txt]
    set channel [open $listing w]
    puts $channel [join [lsort $cells] \n]
    close $channel
    say "  every cell with its master and arrival: $listing"
    if {![llength $all]} return

    # Mean against release 1.2.1
    lassign [spread $all] count low mean high
    say [format "  %-18s %4d registers, least %.3f, mean %.3f, largest %.3f ns" both $count $low $mean $high]
    if {![dict exists $station_reference $corner]} {
        fail "no release 1.2.1 reference for the east-edge port registers at $corner"
        return
    }
    set reference [dict get $station_reference $corner]
    set difference [expr {$mean - $reference}]
    say [format "  mean %.3f ns against %.3f ns in release 1.2.1: %+.3f ns, limit %.3f ns" $mean $reference \
        $difference $station_limit]
    if {abs($difference) > $station_limit} {
        fail [format "east-edge port registers: mean clock arrival %.3f ns is %+.3f ns from release 1.2.1's\
            %.3f ns, beyond %.3f ns" $mean $difference $reference $station_limit]
    }
}

# Run
set corner [flat::setting TIMING_CORNER]
flat::load func $corner
clocks::say "Clock insertion delay at $corner in ns, rising edge midway between early and late"
clocks::report
clocks::stations $corner
set channel [open [file join [flat::folder clocks] clock_levels_$corner.txt] w]
puts $channel [join $clocks::lines \n]
close $channel
if {$clocks::failures} {
    flat::say "FAIL clock levels at $corner: $clocks::failures failures"
    exit 1
}
flat::say "PASS clock levels at $corner"
