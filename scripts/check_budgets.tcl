# Partition budgets and bus plan in the placed contexts

namespace eval flat { variable library 1 }
source [file join [file dirname [info script]] flat_timing.tcl]

namespace eval budget {
    # Budget table, ns
    variable period 7.2727
    variable uncertainty 0.22
    variable pin_budget 1.0
    variable thru_budget 2.5
    # Clock pin: largest edge at the first cell inside, and the window around the spine's mean insertion
    variable clock_transition 0.25
    variable clock_window 0.15

    variable failures 0
    variable lines {}
    variable top_parasitics {}
    variable partition_parasitics {}
    variable flat_nets
    array set flat_nets {}
    variable loops 0
}

# Add a value to a dict entry, which starts at zero
proc budget::add {name key value} {
    upvar 1 $name table
    dict set table $key [expr {([dict exists $table $key] ? [dict get $table $key] : 0.0) + $value}]
}

# Record a result line
proc budget::result {ok text} {
    variable failures
    variable lines
    set line [format "%s %s" [expr {$ok ? "PASS" : "FAIL"}] $text]
    if {!$ok} { incr failures }
    lappend lines $line
    puts $line
    flush stdout
}

# Leaf pins of a partition port's net inside the instance, antenna diodes aside unless asked for
proc budget::inside_pins {instance port {diodes 0}} {
    set net [get_nets -quiet "$instance/$port"]
    if {![llength $net]} { error "timing: no net $instance/$port inside the partition" }
    set found {}
    foreach pin [get_pins -of_objects $net] {
        if {[get_property $pin is_hierarchical]} continue
        if {!$diodes && [string match sg13g2_antenna* [get_property [$pin instance] ref_name]]} continue
        lappend found $pin
    }
    return $found
}

# How the top holds a partition port that carries no timing: tied, held by case analysis or unloaded
proc budget::held {instance port direction} {
    set net [flat_net $instance $port]
    foreach pin [dict get $net drivers] {
        set cell [get_property [$pin instance] ref_name]
        if {[string match sg13g2_tie* $cell]} { return "tied by $cell" }
    }
    if {$direction eq "input" && [regexp {^(scan_en|test_mode)$} $port]} { return "held by case analysis" }
    set loads 0
    set constrained 0
    foreach pin [dict get $net loads] {
        if {[string match "$instance/*" [get_full_name $pin]]} continue
        if {[string match sg13g2_antenna* [get_property [$pin instance] ref_name]]} continue
        incr loads
        foreach edge {rise fall} {
            if {abs([get_property $pin slack_max_$edge]) < 1e9} { incr constrained }
        }
    }
    if {$direction eq "output" && !$loads} { return "unloaded outside" }
    if {$direction eq "output" && !$constrained} { return "reaching no register" }
    return ""
}

# Parasitic nets of a SPEF: a dict of net name and its nodes' ground capacitance (pF) and resistors (ohm)
# Nodes are named as the timer names pins, instance:pin, and ports by their own name. Coupling capacitance is
# grounded at the net's own node, as the timer does when it reads a SPEF without coupling.
proc budget::spef_nets {path wanted} {
    set channel [open $path r]
    set names [dict create]
    set nets [dict create]
    set cap_scale ""
    set res_scale ""
    set section ""
    set current ""
    while {[gets $channel line] >= 0} {
        if {[string match {\*C_UNIT *} $line]} {
            lassign $line - value unit
            set cap_scale [expr {$value * [dict get {PF 1.0 FF 1e-3} [string toupper $unit]]}]
            continue
        }
        if {[string match {\*R_UNIT *} $line]} {
            lassign $line - value unit
            set res_scale [expr {$value * [dict get {OHM 1.0 KOHM 1e3} [string toupper $unit]]}]
            continue
        }
        if {[string match {\*NAME_MAP*} $line]} { set section names; continue }
        if {[string match {\*PORTS*} $line]} { set section ports; continue }
        if {[string match {\*D_NET *} $line]} {
            set id [lindex $line 1]
            set name [string map {\\ ""} [expr {[dict exists $names $id] ? [dict get $names $id] : $id}]]
            set current [expr {[dict exists $wanted $name] ? $name : ""}]
            set caps [dict create]
            set resistors {}
            set section ""
            continue
        }
        if {$section eq "names"} {
            if {[regexp {^(\*\d+) (\S+)$} $line -> id name]} { dict set names $id $name }
            continue
        }
        if {$current eq ""} continue
        switch -glob -- $line {
            {\*CAP*} { set section caps; continue }
            {\*RES*} { set section resistors; continue }
            {\*CONN*} { set section conn; continue }
            {\*END*} {
                dict set nets $current [dict create caps $caps resistors $resistors]
                set current ""
                set section ""
                continue
            }
        }
        set fields [split [string trim $line] " "]
        if {$section eq "caps"} {
            set node [spef_node $names [lindex $fields 1]]
            add caps $node [expr {[lindex $fields end] * $cap_scale}]
        } elseif {$section eq "resistors"} {
            lappend resistors [list [spef_node $names [lindex $fields 1]] [spef_node $names [lindex $fields 2]] \
                [expr {[lindex $fields 3] * $res_scale}]]
        }
    }
    close $channel
    if {$cap_scale eq "" || $res_scale eq ""} { error "timing: $path has no units" }
    return $nets
}

# Node name of a SPEF node, with the name map applied
proc budget::spef_node {names token} {
    if {[regexp {^(\*\d+)(:.*)?$} $token -> id rest]} {
        if {![dict exists $names $id]} { error "timing: SPEF node $token is not in the name map" }
        set token "[dict get $names $id]$rest"
    }
    string map {\\ ""} $token
}

# Read the parasitics of every net through a partition port, at both levels
proc budget::read_parasitics {} {
    variable top_parasitics
    variable partition_parasitics
    set top_nets [dict create]
    set port_nets [dict create]
    foreach instance $::flat::instances {
        foreach pin [get_pins "$instance/*"] {
            set name [get_full_name $pin]
            dict set port_nets [string range $name [string length $instance/] end] 1
            dict set top_nets [get_full_name [get_nets -of_objects $pin]] 1
        }
    }
    set path [flat::input TIMING_TOP_SPEF]
    flat::say "parasitics of [dict size $top_nets] top nets at the partition pins: $path"
    set top_parasitics [spef_nets $path $top_nets]
    set path [flat::input TIMING_PARTITION_SPEF]
    flat::say "parasitics of [dict size $port_nets] partition port nets: $path"
    set partition_parasitics [spef_nets $path $port_nets]
}

# Node of a leaf pin, as the SPEF names it
proc budget::pin_node {pin} {
    set name [get_full_name $pin]
    set slash [string last / $name]
    string replace $name $slash $slash :
}

# Pieces of the routed net through a partition port: the top net and the port nets of every instance on it
proc budget::flat_net {instance port} {
    variable flat_nets
    set top [get_nets -of_objects [get_pins "$instance/$port"]]
    set top_name [get_full_name $top]
    if {[info exists flat_nets($top_name)]} { return $flat_nets($top_name) }
    set ports {}
    set leaves {}
    foreach pin [get_pins -of_objects $top] {
        if {[get_property $pin is_hierarchical]} {
            set name [get_full_name $pin]
            set slash [string first / $name]
            set member [string range $name 0 $slash-1]
            set member_port [string range $name $slash+1 end]
            lappend ports [list $member $member_port]
            lappend leaves {*}[inside_pins $member $member_port 1]
        } else {
            lappend leaves $pin
        }
    }
    set drivers [lmap pin $leaves { expr {[get_property $pin direction] eq "output" ? $pin : [continue]} }]
    set loads [lmap pin $leaves { expr {[get_property $pin direction] eq "input" ? $pin : [continue]} }]
    set flat_nets($top_name) [dict create top $top_name ports $ports drivers $drivers loads $loads elmore {}]
}

# Elmore delay of every node of a routed net from its driver, in ohm pF
# Port nodes join the top net to the partition's own net of that port. A resistor that closes a loop is
# left out and counted.
proc budget::elmore {net} {
    variable top_parasitics
    variable partition_parasitics
    variable loops

    # Join the pieces
    set resistor_count 0
    set caps [dict create]
    set adjacent [dict create]
    set pieces [list [list "" [dict get $net top] $top_parasitics]]
    foreach member_port [dict get $net ports] {
        lassign $member_port member port
        lappend pieces [list $member $port $partition_parasitics]
    }
    foreach piece $pieces {
        lassign $piece member name parasitics
        if {![dict exists $parasitics $name]} continue
        set rc [dict get $parasitics $name]
        set rename [node_namer $member $name]
        dict for {node value} [dict get $rc caps] {
            set node [{*}$rename $node]
            add caps $node $value
        }
        foreach resistor [dict get $rc resistors] {
            lassign $resistor from to value
            set from [{*}$rename $from]
            set to [{*}$rename $to]
            dict lappend adjacent $from [list $to $value]
            dict lappend adjacent $to [list $from $value]
            incr resistor_count
        }
    }

    # Load pins add their Liberty capacitance
    foreach pin [dict get $net loads] {
        set cell [get_property [$pin instance] ref_name]
        set lib_pin [get_lib_pins -quiet "*/$cell/[get_name $pin]"]
        if {![llength $lib_pin]} continue
        add caps [pin_node $pin] [get_property $lib_pin capacitance]
    }

    # Walk the tree from the driver
    if {[llength [dict get $net drivers]] != 1} { return {} }
    set root [pin_node [lindex [dict get $net drivers] 0]]
    if {![dict exists $adjacent $root]} { return {} }
    set order [list $root]
    set parent [dict create $root ""]
    set resistance [dict create $root 0.0]
    for {set index 0} {$index < [llength $order]} {incr index} {
        set node [lindex $order $index]
        foreach edge [dict get $adjacent $node] {
            lassign $edge other value
            if {[dict exists $parent $other]} continue
            dict set parent $other $node
            dict set resistance $other $value
            lappend order $other
        }
    }
    incr loops [expr {$resistor_count - ([llength $order] - 1)}]
    set downstream [dict create]
    foreach node $order { dict set downstream $node [expr {[dict exists $caps $node] ? [dict get $caps $node] : 0.0}] }
    foreach node [lreverse $order] {
        set up [dict get $parent $node]
        if {$up ne ""} { dict set downstream $up [expr {[dict get $downstream $up] + [dict get $downstream $node]}] }
    }
    set delays [dict create $root 0.0]
    foreach node [lrange $order 1 end] {
        set up [dict get $delays [dict get $parent $node]]
        dict set delays $node [expr {$up + [dict get $resistance $node] * [dict get $downstream $node]}]
    }
    return $delays
}

# Command prefix that names a piece's node as the joined net does: a partition's nodes under its instance,
# its port node as the instance pin
proc budget::node_namer {member name} {
    if {$member eq ""} { return [list ::budget::same] }
    list ::budget::inside_node $member $name
}

proc budget::same {node} { return $node }

proc budget::inside_node {member port node} {
    if {$node eq $port} { return "$member:$port" }
    return "$member/$node"
}

# Share of the wire delay from the driver to a load that lies before a node, by Elmore delay
proc budget::share {delays node load} {
    set key [pin_node $load]
    if {![dict exists $delays $node] || ![dict exists $delays $key]} { return "" }
    set whole [dict get $delays $key]
    if {$whole <= 0} { return 0.0 }
    expr {min(1.0, [dict get $delays $node] / $whole)}
}

# Time at a partition pin, from the timer's times at the net's driver and at its loads on the pin's far side
# The pin lies inside a routed net that the timer sees whole, so the wire delay to each load is split at the
# pin in proportion to the Elmore delays. measure: arrival (latest), earliest or required (setup); side:
# whether the loads are inside the instance or outside it.
proc budget::pin_time {instance port measure side} {
    variable flat_nets
    set net [flat_net $instance $port]
    if {[llength [dict get $net drivers]] != 1} { return "" }
    set driver [lindex [dict get $net drivers] 0]
    set delays [dict get $net elmore]
    if {![dict size $delays]} {
        set delays [elmore $net]
        dict set net elmore $delays
        set flat_nets([dict get $net top]) $net
    }
    set node "$instance:$port"
    set found ""
    foreach load [dict get $net loads] {
        if {[string match sg13g2_antenna* [get_property [$load instance] ref_name]]} continue
        set inside [string match "$instance/*" [get_full_name $load]]
        if {$inside != ($side eq "inside")} continue
        set share [share $delays $node $load]
        if {$share eq ""} { error "timing: no parasitics between [get_full_name $driver] and [get_full_name $load]" }
        foreach edge {rise fall} {
            set kind [expr {$measure eq "earliest" ? "min" : "max"}]
            set at_driver [get_property $driver arrival_${kind}_$edge]
            set at_load [get_property $load arrival_${kind}_$edge]
            if {abs($at_driver) > 1e9 || abs($at_load) > 1e9} continue
            set wire [expr {$at_load - $at_driver}]
            if {$measure eq "required"} {
                set slack [get_property $load slack_max_$edge]
                if {abs($slack) > 1e9} continue
                set value [expr {$at_load + $slack - $wire * (1.0 - $share)}]
                if {$found eq "" || $value < $found} { set found $value }
            } else {
                set value [expr {$at_driver + $wire * $share}]
                if {$found eq "" || ($measure eq "earliest" ? $value < $found : $value > $found)} { set found $value }
            }
        }
    }
    return $found
}

# Mean clock arrival at the registers of each instance, midway between early and late, as the SDC counts it
proc budget::mean_arrivals {} {
    set sums {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set name [get_full_name [$pin instance]]
        set slash [string first / $name]
        set group [expr {$slash < 0 ? "spine" : [string range $name 0 $slash-1]}]
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {abs($early) > 1e9 || abs($late) > 1e9} { error "timing: $name has no clock arrival" }
        dict incr counts $group
        add sums $group [expr {($early + $late) / 2}]
    }
    dict map {group sum} $sums { expr {$sum / [dict get $counts $group]} }
}

# Ports of a partition instance by direction and name patterns
proc budget::ports {instance direction patterns} {
    set found {}
    foreach pin [get_pins "$instance/*"] {
        if {[get_property $pin direction] ne $direction} continue
        set port [string range [get_full_name $pin] [string length $instance/] end]
        foreach pattern $patterns {
            if {[string match $pattern $port]} { lappend found $port; break }
        }
    }
    return [lsort -dictionary $found]
}

# Check one class of partition ports against a limit, times counted from the instance's mean clock arrival
# measure: arrival (latest), earliest or required, each taken at the pin
proc budget::check_class {instance mean class direction patterns measure limit} {
    set ports [ports $instance $direction $patterns]
    if {![llength $ports]} { error "timing: $instance has no ports for $class" }
    set worst ""
    set worst_port ""
    set checked 0
    set held {}
    set misses {}
    foreach port $ports {
        set pins [inside_pins $instance $port]
        if {$direction eq "input"} {
            set pins [lmap pin $pins { expr {[get_property $pin direction] eq "input" ? $pin : [continue]} }]
        } else {
            set pins [lmap pin $pins { expr {[get_property $pin direction] eq "output" ? $pin : [continue]} }]
            if {[llength $pins] != 1} { error "timing: $instance/$port has [llength $pins] drivers inside" }
        }
        if {![llength $pins]} {
            dict lappend held "unloaded inside" $port
            continue
        }
        set value [pin_time $instance $port $measure [expr {$direction eq "input" ? "inside" : "outside"}]]
        if {$value eq ""} {
            set reason [held $instance $port $direction]
            if {$reason eq ""} { lappend misses "$port has no $measure time"; continue }
            dict lappend held $reason $port
            continue
        }
        set value [expr {$value - $mean}]
        incr checked
        set ok [expr {$measure eq "arrival" ? $value <= $limit : $value >= $limit}]
        if {!$ok} { lappend misses [format "%s %.3f" $port $value] }
        set worse [expr {$worst eq "" || ($measure eq "arrival" ? $value > $worst : $value < $worst)}]
        if {$worse} { set worst $value; set worst_port $port }
    }
    set relation [expr {$measure eq "arrival" ? "<=" : ">="}]
    set shown [if {$worst eq ""} { string cat "      -" } else { format %7.3f $worst }]
    set text [format "%-10s %-30s %4d pins  %-8s %s %s %.4f" $instance $class $checked $measure $shown \
        $relation $limit]
    if {$worst ne ""} { append text "  ($worst_port)" }
    dict for {reason held_ports} $held { append text "; [llength $held_ports] $reason" }
    if {!$checked && ![dict size $held]} { lappend misses "no port checked" }
    result [expr {![llength $misses]}] $text
    foreach miss [lrange $misses 0 9] { puts "     miss: $miss" }
}

# Clock pin of a partition: the edge that the top delivers and when it arrives
# The edge is taken at the first cell inside. The arrival must put the partition's mean register insertion
# within the window of the spine's, using the partition's own insertion below the pin as placed.
proc budget::check_clock_pin {instance means} {
    variable clock_transition
    variable clock_window
    set net [get_nets -quiet "$instance/clk"]
    if {![llength $net]} { error "timing: no net $instance/clk inside the partition" }
    set slew ""
    set arrival ""
    foreach pin [get_pins -of_objects $net] {
        if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} continue
        if {[string match sg13g2_antenna* [get_property [$pin instance] ref_name]]} continue
        foreach edge {rise fall} {
            set value [get_property $pin slew_max_$edge]
            if {$slew eq "" || $value > $slew} { set slew $value }
        }
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {abs($early) > 1e9 || abs($late) > 1e9} { error "timing: $instance/clk has no clock arrival inside" }
        set time [expr {($early + $late) / 2}]
        if {$arrival eq "" || $time < $arrival} { set arrival $time }
    }
    if {$slew eq "" || $arrival eq ""} { error "timing: $instance/clk reaches no cell inside" }
    result [expr {$slew <= $clock_transition}] [format "%-10s %-30s %4d pins  %-8s %7.3f <= %.4f" $instance         "clock pin, transition" 1 edge $slew $clock_transition]
    set inside [expr {[dict get $means $instance] - $arrival}]
    set centre [expr {[dict get $means spine] - $inside}]
    set low [expr {$centre - $clock_window}]
    set high [expr {$centre + $clock_window}]
    result [expr {$arrival >= $low && $arrival <= $high}] [format \
        "%-10s %-30s %4d pins  %-8s %7.3f in %.3f to %.3f  (%.3f inside, spine mean %.3f)" $instance \
        "clock pin, insertion" 1 arrival $arrival $low $high $inside [dict get $means spine]]
}

# Through delay of every feedthrough bit, pin to pin
proc budget::check_feedthroughs {instance limit} {
    set worst ""
    set worst_bit ""
    set checked 0
    set tied 0
    set unloaded 0
    set misses {}
    foreach {in out} {thru_beam_in_east thru_beam_in_west thru_subband_in_east thru_subband_in_west
            thru_beam_out_west thru_beam_out_east thru_subband_out_west thru_subband_out_east} {
        foreach port [ports $instance input [list "$in*"]] {
            regexp {\[(\d+)\]$} $port -> bit
            if {[string match "tied*" [held $instance $port input]]} { incr tied; continue }
            if {[held $instance "$out\[$bit\]" output] ne ""} { incr unloaded; continue }
            set start [pin_time $instance $port arrival inside]
            set end [pin_time $instance "$out\[$bit\]" arrival outside]
            if {$start eq "" || $end eq ""} {
                lappend misses "$port to $out\[$bit\] has no path"
                continue
            }
            set delay [expr {$end - $start}]
            incr checked
            if {$delay > $limit} { lappend misses [format "%s %.3f" $port $delay] }
            if {$worst eq "" || $delay > $worst} { set worst $delay; set worst_bit "$port -> $out\[$bit\]" }
        }
    }
    set shown [if {$worst eq ""} { string cat "      -" } else { format %7.3f $worst }]
    set text [format "%-10s %-30s %4d bits  %-8s %s <= %.4f" $instance "feedthrough, pin to pin" $checked delay \
        $shown $limit]
    if {$worst ne ""} { append text "  ($worst_bit)" }
    if {$tied} { append text "; $tied tied at the top" }
    if {$unloaded} { append text "; $unloaded lead to no register" }
    result [expr {![llength $misses]}] $text
    foreach miss [lrange $misses 0 9] { puts "     miss: $miss" }
}

# Data pins that continue a bus: a register's D, or any input of a macro but its clock
proc budget::continues {pin} {
    set name [get_name $pin]
    set cell [$pin instance]
    if {[get_property $cell ref_name] eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
        return [expr {![string match *_CLK $name]}]
    }
    expr {$name eq "D"}
}

# Clock edges from one bit's register to the named end, searching register by register
# forward: from the cell's outputs to the end pins; backward: from the cell's D pin to the start cells.
proc budget::edges {cell direction targets limit} {
    set frontier [list $cell]
    set seen [dict create [get_full_name $cell] 1]
    for {set depth 1} {$depth <= $limit} {incr depth} {
        set next {}
        if {$direction eq "forward"} {
            set outputs {}
            foreach member $frontier { lappend outputs {*}[get_pins -of_objects $member -filter "direction == output"] }
            set reached [get_fanout -from $outputs -flat -endpoints_only]
            foreach pin $reached {
                if {![continues $pin]} continue
                if {[dict exists $targets [get_full_name $pin]]} { return $depth }
                set name [get_full_name [$pin instance]]
                if {[dict exists $seen $name]} continue
                dict set seen $name 1
                lappend next [$pin instance]
            }
        } else {
            set inputs {}
            foreach member $frontier { lappend inputs {*}[get_pins -quiet "[get_full_name $member]/D"] }
            if {![llength $inputs]} break
            foreach pin [get_fanin -to $inputs -flat -startpoints_only] {
                if {[get_property $pin is_port]} continue
                set name [get_full_name [$pin instance]]
                if {[dict exists $targets $name]} { return $depth }
                if {[dict exists $seen $name]} continue
                dict set seen $name 1
                lappend next [$pin instance]
            }
        }
        if {![llength $next]} break
        set frontier $next
    }
    return ""
}

# Register name without the synthesis suffix
proc budget::bit_name {cell} {
    regsub {\$.*$} [get_full_name $cell] {} name
    return $name
}

# Clock edges of every bit of a bus, as a dict of bit and count
proc budget::bus_edges {bus} {
    set direction [dict get $bus search]
    set limit [dict get $bus limit]
    set targets [dict create]
    if {$direction eq "forward"} {
        set bits [flat::objects [dict get $bus start]]
        set end [dict get $bus end]
        if {[lindex $end 0] eq "pins"} {
            foreach pin [flat::objects $end] { if {[continues $pin]} { dict set targets [get_full_name $pin] 1 } }
        } else {
            foreach cell [flat::objects $end] { dict set targets "[get_full_name $cell]/D" 1 }
        }
    } else {
        set bits [flat::objects [dict get $bus end]]
        foreach cell [flat::objects [dict get $bus start]] { dict set targets [get_full_name $cell] 1 }
    }
    set counts [dict create]
    foreach cell $bits { dict set counts [bit_name $cell] [edges $cell $direction $targets $limit] }
    return $counts
}

# Routed length and layers of named nets in a DEF, lengths in microns
proc budget::def_routes {path names} {
    set wanted [dict create]
    foreach name $names { dict set wanted $name 1 }
    set routes [dict create]
    set channel [open $path r]
    set scale ""
    set inside 0
    set current ""
    while {[gets $channel line] >= 0} {
        if {!$inside} {
            if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> scale]} continue
            if {[string match "NETS *" $line]} { set inside 1 }
            continue
        }
        if {[string match "END NETS*" $line]} break
        set trimmed [string trimleft $line]
        if {[string match "- *" $trimmed]} {
            set name [string map {\\ ""} [lindex [split $trimmed " "] 1]]
            set current [expr {[dict exists $wanted $name] ? $name : ""}]
            if {$current ne ""} { dict set routes $current {} }
        }
        if {$current eq ""} continue
        if {![regexp {(?:ROUTED|FIXED|COVER|NEW) (\S+) (.*)$} $trimmed -> layer rest]} continue
        regsub -all {RECT \([^)]*\)} $rest {} rest
        regsub -all {VIRTUAL \([^)]*\)} $rest {} rest
        set last ""
        foreach {-> x y} [regexp -all -inline {\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)} $rest] {
            if {$last ne ""} {
                lassign $last last_x last_y
                if {$x eq "*"} { set x $last_x }
                if {$y eq "*"} { set y $last_y }
                dict update routes $current route {
                    dict incr route $layer [expr {abs($x - $last_x) + abs($y - $last_y)}]
                }
            }
            set last [list $x $y]
        }
        if {[string match "*;" $trimmed]} { set current "" }
    }
    close $channel
    if {$scale eq ""} { error "timing: $path has no distance units" }
    foreach name $names {
        if {![dict exists $routes $name]} { error "timing: net $name is not in $path" }
    }
    dict map {name route} $routes { dict map {layer length} $route { expr {double($length) / $scale} } }
}

# Nets on a path at both levels: each pin's own net, and the top net beyond a partition port
proc budget::path_nets {end} {
    set nets {}
    foreach point [get_property $end points] {
        set net [get_nets -quiet -of_objects [get_property $point pin]]
        if {![llength $net]} continue
        set name [get_full_name $net]
        lappend nets $name
        if {[string first / $name] >= 0} {
            set port [get_pins -quiet $name]
            if {[llength $port] && [get_property $port is_hierarchical]} {
                lappend nets [get_full_name [get_nets -of_objects $port]]
            }
        }
    }
    lsort -unique $nets
}

# Transport nets of every bit of a bus: a list of net lists, one a bit
proc budget::transport_nets {bus} {
    lassign [dict get $bus transport] from to
    set ends [find_timing_paths -from [flat::objects $from] -to [flat::objects $to] -path_delay max \
        -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {![llength $ends]} { error "timing: [dict get $bus kind] [dict get $bus beam] has no transport path" }
    lmap end $ends { path_nets $end }
}

# Read a flat run's bus table: kind beam -> setup and hold slack
proc budget::flat_slacks {session} {
    set path [file join [flat::setting TIMING_BUILD build/timing] flat $session buses.tsv]
    if {![file readable $path]} { error "timing: missing input $path (run the flat timing of $session first)" }
    set channel [open $path r]
    set found [dict create]
    if {[gets $channel line] < 0 || ![regexp {^# inputs\t(.*)$} $line -> stamp]} {
        close $channel
        error "timing: $path has no record of its inputs"
    }
    set fresh [expr {[lrange $stamp 0 3] eq [lrange [flat::input_stamp] 0 3]}]
    foreach {file time} $stamp {
        if {![file exists $file] || [file mtime $file] != $time} { set fresh 0 }
    }
    if {!$fresh} {
        close $channel
        error "timing: $path was timed on other netlists or parasitics; run the flat timing of $session again"
    }
    while {[gets $channel line] >= 0} {
        set fields [split $line \t]
        if {[llength $fields] != 11} { error "timing: unreadable line in $path: $line" }
        lassign $fields kind beam instance setup - - - hold
        dict set found "$kind $beam" [list $setup $hold]
    }
    close $channel
    if {[dict size $found] != 16} { error "timing: $path holds [dict size $found] buses, not 16" }
    return $found
}

# Write the bus plan for the documents
proc budget::write_plan {path rows} {
    set header {Bus Beam Instance Feedthrough "Length (um)" "Layers (share of wire)" Stations Cycles
        "Setup slack (ns)" "Hold slack (ns)"}
    set table [linsert $rows 0 $header]
    set widths {}
    foreach column [lindex $table 0] { lappend widths 0 }
    foreach row $table {
        set index 0
        foreach cell $row {
            lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
            incr index
        }
    }
    set rule [join [lmap width $widths { string repeat = $width }] " "]
    set lines [list ".. Generated by scripts/check_budgets.tcl from the flat timing run. Do not edit." ""]
    lappend lines "The length is the routed wire of the bus's longest bit from its launch to its capture register, at"
    lappend lines "both levels, and each layer's share is taken over the wire of all its bits. Stations are the"
    lappend lines "registers between the bus's named ends. The slacks are the worst of the bus's register stages in"
    lappend lines "functional mode, setup at the slow corner and hold at the worse of the two corners." ""
    lappend lines $rule
    foreach row $table {
        set index 0
        set cells {}
        foreach cell $row {
            lappend cells [format "%-*s" [lindex $widths $index] $cell]
            incr index
        }
        lappend lines [string trimright [join $cells " "]]
        if {$row eq $header} { lappend lines $rule }
    }
    lappend lines $rule
    file mkdir [file dirname $path]
    set channel [open $path w]
    puts $channel [join $lines \n]
    close $channel
}

# Budgets at the slow corner, then the bus plan
proc budget::slow {} {
    variable period
    variable uncertainty
    variable pin_budget
    variable thru_budget

    # Derive the port delays as the partition's constraints do
    set own_delay [expr {$period - $uncertainty - $pin_budget}]
    set thru_far_delay [expr {$period - $uncertainty - $thru_budget - $pin_budget}]
    flat::say [format "budgets: own pins %.4f ns, feedthrough near ends %.4f ns, from the mean clock arrival" \
        $own_delay $thru_far_delay]
    set clock_period [get_property [get_clocks clk] period]
    result [expr {abs($clock_period - $period) < 1e-4}] [format "clock period %.4f ns, budget table %.4f ns" \
        $clock_period $period]

    # Every port of every placed instance
    read_parasitics
    set means [mean_arrivals]
    foreach instance $::flat::instances {
        set mean [dict get $means $instance]
        flat::say [format "%s: mean clock arrival %.3f ns" $instance $mean]
        check_class $instance $mean "own inputs, arrival" input \
            {rst_n scan_en test_mode scan_in* beam_in_* subband_in_*} arrival $own_delay
        check_class $instance $mean "own outputs, required" output \
            {scan_out* beam_out_* subband_out_*} required [expr {$period - $uncertainty - $own_delay}]
        check_class $instance $mean "feedthrough east in, arrival" input \
            {thru_beam_in_east* thru_subband_in_east*} arrival $thru_far_delay
        check_class $instance $mean "feedthrough west out, required" output \
            {thru_beam_in_west* thru_subband_in_west*} required [expr {$period - $uncertainty - $pin_budget}]
        check_class $instance $mean "feedthrough west in, arrival" input \
            {thru_beam_out_west* thru_subband_out_west*} arrival $pin_budget
        check_class $instance $mean "feedthrough east out, required" output \
            {thru_beam_out_east* thru_subband_out_east*} required [expr {$period - $uncertainty - $thru_far_delay}]
        check_feedthroughs $instance $thru_budget
        check_clock_pin $instance $means
    }

    # Clock edges and stations of every bus
    set plan_rows {}
    set counts_by_kind [dict create]
    set measured [dict create]
    set slow_slacks [flat_slacks func_slow]
    set fast_slacks [flat_slacks func_fast]
    set wanted_top {}
    set wanted_partition {}
    set bus_nets [dict create]
    foreach beam {0 1 2 3} {
        foreach bus [flat::buses $beam] {
            set kind [dict get $bus kind]
            set planned [dict get $bus planned]
            flat::say "stations: $kind $beam"
            set counts [bus_edges $bus]
            set values [lsort -unique [lmap {bit count} $counts { expr {$count eq "" ? [continue] : $count} }]]
            set dropped [lmap {bit count} $counts { expr {$count eq "" ? $bit : [continue]} }]
            set expected_dropped {}
            foreach bit [dict keys $counts] {
                foreach pattern [dict get $bus aside] {
                    if {[string match $pattern $bit]} { lappend expected_dropped $bit }
                }
            }
            set ok [expr {$values eq [list $planned] && $dropped eq $expected_dropped}]
            set text [format "%-10s %-10s %d of %d bits take %s edges, planned %d" [dict get $bus instance] $kind \
                [expr {[dict size $counts] - [llength $dropped]}] [dict size $counts] \
                [expr {[llength $values] ? [join $values ,] : "no"}] $planned]
            if {[llength $dropped]} {
                append text "; not between the ends: [join [lmap bit $dropped { lindex [split $bit .] end }] {, }]"
            }
            result $ok $text
            dict lappend counts_by_kind $kind $values
            dict set measured "$kind $beam" $values

            # Nets of the transport, for the lengths
            set bits [transport_nets $bus]
            dict set bus_nets "$kind $beam" $bits
            foreach nets $bits {
                foreach net $nets {
                    if {[regexp {^(u_beam_\w+)/(.*)$} $net -> instance local]} {
                        lappend wanted_partition $local
                    } else {
                        lappend wanted_top $net
                    }
                }
            }
        }
    }
    dict for {kind values} $counts_by_kind {
        result [expr {[llength [lsort -unique $values]] == 1}] \
            "$kind: identical edges on all four beams ([join $values { }])"
    }

    # Routed lengths from both layouts
    set top_def [flat::input TIMING_TOP_DEF]
    set partition_def [flat::input TIMING_PARTITION_DEF]
    flat::say "routes: $top_def"
    set top_routes [def_routes $top_def [lsort -unique $wanted_top]]
    flat::say "routes: $partition_def"
    set partition_routes [def_routes $partition_def [lsort -unique $wanted_partition]]

    # One row a bus, by kind
    foreach kind {upstream downstream ingress egress} {
        foreach beam {0 1 2 3} {
            set bus [lindex [flat::buses $beam] [lsearch {upstream downstream ingress egress} $kind]]
            set host [lindex $::flat::hosts $beam]
            set feedthrough [expr {$host eq [dict get $bus instance] ? "none" : $host}]
            set longest 0.0
            set layers [dict create]
            foreach nets [dict get $bus_nets "$kind $beam"] {
                set length 0.0
                foreach net $nets {
                    if {[regexp {^(u_beam_\w+)/(.*)$} $net -> instance local]} {
                        set route [dict get $partition_routes $local]
                    } else {
                        set route [dict get $top_routes $net]
                    }
                    dict for {layer part} $route {
                        set length [expr {$length + $part}]
                        add layers $layer $part
                    }
                }
                set longest [expr {max($longest, $length)}]
            }
            set total [tcl::mathop::+ 0.0 {*}[dict values $layers]]
            set shares {}
            foreach layer [lsort [dict keys $layers]] {
                set share [expr {round(100.0 * [dict get $layers $layer] / $total)}]
                if {$share >= 1} { lappend shares "$layer $share%" }
            }
            lassign [dict get $slow_slacks "$kind $beam"] setup slow_hold
            lassign [dict get $fast_slacks "$kind $beam"] - fast_hold
            set cycles [dict get $measured "$kind $beam"]
            set stations [join [lmap count $cycles { expr {$count - 1} }] ,]
            lappend plan_rows [list $kind $beam [dict get $bus instance] $feedthrough [format %.0f $longest] \
                [join $shares ", "] $stations [join $cycles ,] [format %.3f $setup] \
                [format %.3f [expr {min($slow_hold, $fast_hold)}]]]
        }
    }
    set plan [file join [flat::setting TIMING_BUILD build/timing] bus_plan.rst]
    write_plan $plan $plan_rows
    flat::say "bus plan: $plan"
    set channel [open $plan r]
    puts [read -nonewline $channel]
    close $channel
}

# Budgets at the fast corner: no input may change before the mean clock arrival
proc budget::fast {} {
    read_parasitics
    set means [mean_arrivals]
    foreach instance $::flat::instances {
        set mean [dict get $means $instance]
        flat::say [format "%s: mean clock arrival %.3f ns" $instance $mean]
        check_class $instance $mean "own inputs, earliest" input \
            {rst_n scan_en test_mode scan_in* beam_in_* subband_in_*} earliest 0.0
        check_class $instance $mean "feedthrough inputs, earliest" input \
            {thru_beam_in_east* thru_subband_in_east* thru_beam_out_west* thru_subband_out_west*} earliest 0.0
        check_clock_pin $instance $means
    }
}

# Run
set corner [flat::setting TIMING_CORNER]
flat::load func $corner
switch $corner {
    slow { budget::slow }
    fast { budget::fast }
}
if {$budget::loops} {
    flat::say "note: $budget::loops resistors that close loops or hang apart were left out of the pin times"
}
set report [file join [flat::folder budgets] budgets_$corner.txt]
set channel [open $report w]
puts $channel [join $budget::lines \n]
close $channel
if {$budget::failures} {
    flat::say "FAIL budgets at $corner: $budget::failures failures, see $report"
    exit 1
}
flat::say "PASS budgets at $corner"
