# Metal-only spare-cell trial

set trial_dir [file dirname [file normalize [info script]]]
source [file join $trial_dir .. .. flow lib common.tcl]
source [file join $trial_dir .. .. flow lib checks.tcl]
source [file join $trial_dir .. .. flow lib eco.tcl]
source [file join $trial_dir .. metal_only branch.tcl]
namespace eval trial {}
set started [clock seconds]

proc trial::fail {text} {
    puts "trial: FAIL $text"
    flush stdout
    error "trial failed: $text"
}

# Pin name as instance/pin
proc trial::pin_name {iterm} {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
}

# Driver of a net, or NULL for a port or an undriven net
proc trial::driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Clock root of a pin through buffers and inverters, and whether it arrives inverted
proc trial::clock_root {iterm} {
    set inverted 0
    set net [$iterm getNet]
    while 1 {
        set driver [trial::driver $net]
        if {$driver eq "NULL"} { return [list [$net getName] $inverted] }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match sg13g2_inv_* $master]} {
            set net [[$inst findITerm A] getNet]
            set inverted [expr {!$inverted}]
        } else {
            return [list [$inst getName] $inverted]
        }
    }
}

# Loads of a net that carry its function: no driver, scan input or diode
proc trial::function_loads {net} {
    lmap iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] in {SCD SCE}} continue
        if {[$master getType] eq "CORE_ANTENNACELL"} continue
        set iterm
    }
}

# A net that only standard cells touch, with no port
proc trial::internal {net} {
    if {[llength [$net getBTerms]]} { return 0 }
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} { return 0 }
    }
    return 1
}

proc trial::distance {first second} {
    lassign [$first getLocation] x1 y1
    lassign [$second getLocation] x2 y2
    expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

# Whether a pin still sits on its cluster's tie net
proc trial::on_tie {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return 0 }
    set driver [trial::driver $net]
    expr {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}
}

# Move a pin to another net, lifting dont_touch from the cell and both nets for the move only
proc trial::reconnect {iterm net} {
    set inst [$iterm getInst]
    set old [$iterm getNet]
    set marked {}
    foreach object [list $inst $old $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend marked $object
        }
    }
    if {$old ne "NULL"} { $iterm disconnect }
    $iterm connect $net
    foreach object $marked { $object setDoNotTouch 1 }
    set from [expr {$old eq "NULL" ? "open" : [$old getName]}]
    set line "pin [trial::pin_name $iterm] $from -> [$net getName]"
    flow::step "trial: $line"
    return $line
}

# Spare flip-flop as a clone of a nearby register
# The free spare nearest to the core's south-west corner that has such a register takes the D net of the
# nearest register on its own reset net and clock root, and the register's loads that lie nearer to the spare.
# Registers fed by a macro or a port are passed over to keep the change off the SRAM read paths and the port
# budgets, and so are those whose output has wires above the top layer, since that net loses loads and is
# routed anew.
proc trial::clone_register {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set spares {}
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]] || [$inst findITerm CLK] eq "NULL"} continue
        if {![trial::on_tie [$inst findITerm D]]} continue
        lassign [$inst getLocation] x y
        lappend spares [list [expr {$x - [$core xMin] + $y - [$core yMin]}] $inst]
    }
    if {![llength $spares]} { trial::fail "no free spare flip-flop" }

    # Take the spares from the corner outwards until one has a register to clone
    set register ""
    foreach item [lsort -integer -index 0 $spares] {
        set spare [lindex $item 1]
        set reset [[$spare findITerm RESET_B] getNet]
        set root [trial::clock_root [$spare findITerm CLK]]
        set best Inf
        foreach inst [$block getInsts] {
            if {[string match spare_* [$inst getName]] || [$inst getMaster] ne [$spare getMaster]} continue
            if {[[$inst findITerm RESET_B] getNet] ne $reset} continue
            if {[trial::clock_root [$inst findITerm CLK]] ne $root} continue
            if {[[$inst findITerm Q_N] getNet] ne "NULL"} continue
            set d [[$inst findITerm D] getNet]
            set q [[$inst findITerm Q] getNet]
            if {$d eq "NULL" || $q eq "NULL" || ![trial::internal $d] || ![trial::internal $q] || [trial::above $q]} continue
            if {[llength [trial::function_loads $q]] < 2} continue
            set distance [trial::distance $inst $spare]
            if {$distance < $best} {
                set best $distance
                set register $inst
            }
        }
        if {$register ne ""} break
        flow::step "trial: [$spare getName] has no register to clone on its reset net [$reset getName]"
    }
    if {$register eq ""} { trial::fail "no spare flip-flop has a register to clone" }
    flow::step [format "trial: %s clones %s, %.2f um apart, reset net %s, clock root %s" [$spare getName] \
        [$register getName] [flow::um $best] [$reset getName] [lindex $root 0]]

    # Split the loads by the nearer of the two flip-flops, leaving at least one on each
    set loads [lmap iterm [trial::function_loads [[$register findITerm Q] getNet]] {
        list [trial::distance [$iterm getInst] $spare] [trial::distance [$iterm getInst] $register] $iterm
    }]
    set loads [lsort -integer -index 0 $loads]
    set moved [lmap load $loads { expr {[lindex $load 0] < [lindex $load 1] ? [lindex $load 2] : [continue]} }]
    if {![llength $moved]} { set moved [list [lindex $loads 0 2]] }
    if {[llength $moved] == [llength $loads]} { set moved [lrange $moved 0 end-1] }

    set lines [list "instance [$spare getName] clone of [$register getName]"]
    lappend lines [trial::reconnect [$spare findITerm D] [[$register findITerm D] getNet]]
    set q [[$spare findITerm Q] getNet]
    foreach iterm $moved { lappend lines [trial::reconnect $iterm $q] }
    return $lines
}

# Pair of spare inverters on a config parser's register output
# The parser register nearest to a cluster whose two inverters are both free drives the first inverter, and
# the second takes every function load of the register. The scan link stays on the register. A register whose
# output has wires above the top layer is passed over, since that net loses its loads and is routed anew.
proc trial::insert_pair {pattern} {
    set block [ord::get_db_block]
    set free [dict create]
    foreach inst [$block getInsts] {
        if {![regexp {^(spare_\d+_\d+)_} [$inst getName] -> cluster]} continue
        if {![string match sg13g2_inv_* [[$inst getMaster] getName]]} continue
        if {[trial::on_tie [$inst findITerm A]]} { dict lappend free $cluster $inst }
    }
    set pairs {}
    dict for {cluster inverters} $free {
        if {[llength $inverters] < 2} continue
        set inverters [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $inverters]
        lappend pairs {*}[lrange $inverters 0 1]
    }
    if {![llength $pairs]} { trial::fail "no cluster with two free inverters" }

    set best Inf
    set register ""
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]] || [$inst findITerm CLK] eq "NULL"} continue
        set q [[$inst findITerm Q] getNet]
        if {$q eq "NULL" || ![trial::internal $q] || ![llength [trial::function_loads $q]] || [trial::above $q]} continue
        foreach {first second} $pairs {
            set distance [trial::distance $inst $first]
            if {$distance < $best} {
                set best $distance
                set register $inst
                set chosen [list $first $second]
            }
        }
    }
    if {$register eq ""} { trial::fail "no register matches $pattern" }
    lassign $chosen first second
    set q [[$register findITerm Q] getNet]
    flow::step [format "trial: %s and %s on %s, %.2f um from the register" [$first getName] [$second getName] \
        [$q getName] [flow::um $best]]

    set loads [trial::function_loads $q]
    set inverted [odb::dbNet_create $block "[$first getName]_Y"]
    set restored [odb::dbNet_create $block "[$second getName]_Y"]
    set lines [list "instance [$first getName] inverts [$q getName]" "instance [$second getName] restores [$q getName]"]
    lappend lines "net [$inverted getName] created" "net [$restored getName] created"
    lappend lines [trial::reconnect [$first findITerm A] $q]
    lappend lines [trial::reconnect [$first findITerm Y] $inverted]
    lappend lines [trial::reconnect [$second findITerm A] $inverted]
    lappend lines [trial::reconnect [$second findITerm Y] $restored]
    foreach iterm $loads { lappend lines [trial::reconnect $iterm $restored] }
    return $lines
}

# Whether a net has wires above the layers that the trial routes on
proc trial::above {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0 }
    foreach shape [branch::wire_shapes $wire] {
        set layer [[[ord::get_db] getTech] findLayer [lindex $shape 0]]
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $::top_level} { return 1 }
    }
    return 0
}

# Whether every function input of a spare still sits on a tie
proc trial::free {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK RESET_B SCD SCE}} continue
        if {![trial::on_tie $iterm]} { return 0 }
    }
    return 1
}

# Spare inverter as a new load on a released net with wires above the top layer
# The free spare inverter nearest to a pin of such a net reads it, and its output stays open. Clock nets, nets
# at the fanout limit and nets that touch a port or macro are passed over.
proc trial::add_load {} {
    set block [ord::get_db_block]
    set inverters {}
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]] || ![string match sg13g2_inv_* [[$inst getMaster] getName]]} continue
        if {[trial::free $inst]} { lappend inverters [list $inst {*}[$inst getLocation]] }
    }
    if {![llength $inverters]} { trial::fail "no free spare inverter" }
    set pairs {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || ![trial::internal $net]} continue
        if {[llength [trial::function_loads $net]] >= 7 || [trial::driver $net] eq "NULL"} continue
        if {![trial::above $net]} continue
        set best Inf
        foreach iterm [$net getITerms] {
            lassign [[$iterm getInst] getLocation] x y
            foreach item $inverters {
                lassign $item inst ix iy
                set distance [expr {abs($x - $ix) + abs($y - $iy)}]
                if {$distance < $best} {
                    set best $distance
                    set pair [list $distance $net $inst]
                }
            }
        }
        if {$best < Inf} { lappend pairs $pair }
    }
    if {![llength $pairs]} { trial::fail "no net with wires above $::top_layer" }

    # Of the nearest twenty, take the one whose wire offers a tap nearest to the inverter
    # A net's wires below the top layer near its pins are often short via landings with no room for a tap.
    lassign [branch::layers $::route(bottom_layer) $::top_layer] layers
    branch::index_shapes $layers
    set best Inf
    set chosen ""
    foreach pair [lrange [lsort -integer -index 0 $pairs] 0 19] {
        lassign $pair distance net inst
        set tap [branch::tap $net [list [$inst findITerm A]] $layers]
        if {$tap eq ""} continue
        set length [lindex $tap 6]
        if {$length < $best} {
            set best $length
            set chosen [list $net $inst $distance]
        }
    }
    if {$chosen eq ""} { trial::fail "no tap on the nets with wires above $::top_layer near a free inverter" }
    lassign $chosen net inst distance
    flow::step [format "trial: %s reads %s, which has wires above %s, %.2f um from its pins and %.2f um from a tap" \
        [$inst getName] [$net getName] $::top_layer [flow::um $distance] [flow::um $best]]
    set lines [list "instance [$inst getName] new load of [$net getName]"]
    lappend lines [trial::reconnect [$inst findITerm A] $net]
    return $lines
}

# Spare flip-flop as a new member of a clock-gated group
# The spare flip-flops run on the ungated clock, so the spare takes the group's enable through a hold
# multiplexer of its own cluster's gates (D = enable ? new : Q, from two inverters and an a22oi) and mirrors the
# gated register nearest to it on its reset net, whose loads nearer to the spare move to the spare's Q.
proc trial::gated_register {} {
    set block [ord::get_db_block]
    set clusters {}
    foreach inst [$block getInsts] {
        if {![regexp {^(spare_\d+_\d+)_flop$} [$inst getName] -> cluster] || ![trial::free $inst]} continue
        set cells [list $inst]
        foreach part {inv0 inv1 a22oi} {
            set cell [$block findInst ${cluster}_$part]
            if {$cell eq "NULL" || ![trial::free $cell]} break
            lappend cells $cell
        }
        if {[llength $cells] == 4} { lappend clusters [list $cluster {*}$cells] }
    }
    if {![llength $clusters]} { trial::fail "no cluster with a free flip-flop, two inverters and an a22oi" }

    set best Inf
    set chosen ""
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]] || [$inst findITerm CLK] eq "NULL" || [$inst findITerm D] eq "NULL"} continue
        set root [lindex [trial::clock_root [$inst findITerm CLK]] 0]
        set gate [$block findInst $root]
        if {$gate eq "NULL" || ![string match sg13g2_*lgcp_* [[$gate getMaster] getName]]} continue
        if {[[$inst findITerm Q_N] getNet] ne "NULL"} continue
        set d [[$inst findITerm D] getNet]
        set q [[$inst findITerm Q] getNet]
        if {$d eq "NULL" || $q eq "NULL" || ![trial::internal $d] || ![trial::internal $q] || [trial::above $q]} continue
        if {[llength [trial::function_loads $q]] < 2} continue
        foreach cluster $clusters {
            set flop [lindex $cluster 1]
            if {[[$inst findITerm RESET_B] getNet] ne [[$flop findITerm RESET_B] getNet]} continue
            set distance [expr {[trial::distance $inst $flop] + [trial::distance $gate $flop]}]
            if {$distance < $best} {
                set best $distance
                set chosen [list $inst $gate $cluster]
            }
        }
    }
    if {$chosen eq ""} { trial::fail "no gated register on the reset net of a free cluster" }
    lassign $chosen register gate cluster
    lassign $cluster name flop invert restore mux
    set enable [[$gate findITerm GATE] getNet]
    flow::step [format "trial: %s joins the group of %s as a mirror of %s, %.2f um from both, enable %s" [$flop getName] \
        [$gate getName] [$register getName] [flow::um $best] [$enable getName]]

    set loads [lmap iterm [trial::function_loads [[$register findITerm Q] getNet]] {
        list [trial::distance [$iterm getInst] $flop] [trial::distance [$iterm getInst] $register] $iterm
    }]
    set loads [lsort -integer -index 0 $loads]
    set moved [lmap load $loads { expr {[lindex $load 0] < [lindex $load 1] ? [lindex $load 2] : [continue]} }]
    if {![llength $moved]} { set moved [list [lindex $loads 0 2]] }
    if {[llength $moved] == [llength $loads]} { set moved [lrange $moved 0 end-1] }

    set enable_n [odb::dbNet_create $block ${name}_enable_n]
    set hold_n [odb::dbNet_create $block ${name}_hold_n]
    set hold [odb::dbNet_create $block ${name}_hold]
    set q [[$flop findITerm Q] getNet]
    set lines [list "instance [$flop getName] gated by [$gate getName] as [$register getName]"]
    lappend lines "net [$enable_n getName] created" "net [$hold_n getName] created" "net [$hold getName] created"
    lappend lines [trial::reconnect [$invert findITerm A] $enable]
    lappend lines [trial::reconnect [$invert findITerm Y] $enable_n]
    lappend lines [trial::reconnect [$mux findITerm A1] $enable]
    lappend lines [trial::reconnect [$mux findITerm A2] [[$register findITerm D] getNet]]
    lappend lines [trial::reconnect [$mux findITerm B1] $enable_n]
    lappend lines [trial::reconnect [$mux findITerm B2] $q]
    lappend lines [trial::reconnect [$mux findITerm Y] $hold_n]
    lappend lines [trial::reconnect [$restore findITerm A] $hold_n]
    lappend lines [trial::reconnect [$restore findITerm Y] $hold]
    lappend lines [trial::reconnect [$flop findITerm D] $hold]
    foreach iterm $moved { lappend lines [trial::reconnect $iterm $q] }
    set ::trial::gated [list $flop $register $gate]
    return $lines
}

# Routing of every signal net, as opcodes and data
proc trial::wire_signatures {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set data {}
        for {set index 0} {$index < [$wire length]} {incr index} {
            lappend data [$wire getOpcode $index] [$wire getData $index]
        }
        dict set signatures [$net getName] $data
    }
    return $signatures
}

proc trial::corners {tag} {
    set figures [dict create]
    foreach corner {slow fast} {
        set setup [worst_slack -max -corner $corner]
        set hold [worst_slack -min -corner $corner]
        dict set figures $corner [list $setup $hold]
        flow::step [format "trial: %s %s: setup %.3f ns, hold %.3f ns" $tag $corner $setup $hold]
    }
    return $figures
}

proc trial::limit_violations {} {
    expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] +
        [sta::max_fanout_violation_count]}
}

proc trial::count_lines {path} {
    if {![file exists $path]} { trial::fail "no report $path" }
    set channel [open $path r]
    set text [string trim [read $channel]]
    close $channel
    expr {$text eq "" ? 0 : [llength [split $text "\n"]]}
}

# Read the level's settings from the release, then write into the trial's folder
set ::flow::stage final
set ::flow::block [flow::env FLOW_BLOCK]
set ::flow::build [file normalize [flow::env FLOW_BUILD]]
set ::flow::platform [flow::env PLATFORM_DIR]
set ::flow::strict [flow::env FLOW_STRICT 0]
uplevel #0 [list source [file join $::flow::root flow $::flow::block setup.tcl]]
set released $::flow::build
set ::flow::build [file normalize [flow::env TRIAL_BUILD]]
file mkdir [flow::path final ""]
set database [file join $released final final.odb]
set change [flow::env TRIAL_CHANGE]
flow::step "trial: $::flow::block from $database, change $change"
flow::hook begin

# Open the routed level, port delays on the built tree
set ::clock_tree_built 1
read_db $database
flow::read_liberty_files {slow fast}
flow::read_constraints
flow::set_layers
flow::hook opened
set_propagated_clock [all_clocks]

# Time the release with its own extraction
read_spef [file join $released final final.spef]
set before [trial::corners released]
set limits_before [trial::limit_violations]
set cells_before [dict get [flow::cell_counts] cells]

# Record the layout
set snapshot [eco::snapshot]
set wires_before [trial::wire_signatures]

# Open an incremental route with the routing stage's room on the lower layers, and none above the top layer
set top_layer [flow::env TRIAL_TOP_LAYER Metal4]
set top_level [[[[ord::get_db] getTech] findLayer $top_layer] getRoutingLevel]
foreach {layer adjustment} $route(adjustments) {
    if {[[[[ord::get_db] getTech] findLayer $layer] getRoutingLevel] > $top_level} { set adjustment 1.0 }
    set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $route(bottom_layer)-$top_layer
flow::hook global_route
global_route -start_incremental

# Reconnect the spares
set edits {}
set ::trial::gated {}
foreach item $change {
    switch -- $item {
        clone { lappend edits {*}[trial::clone_register] }
        pair { lappend edits {*}[trial::insert_pair u_config_parser_*] }
        load { lappend edits {*}[trial::add_load] }
        gated { lappend edits {*}[trial::gated_register] }
        default { trial::fail "unknown change $item" }
    }
}

# Route the change up to the top layer, each released net that only gains loads by a branch from its wire
lassign [branch::route $snapshot $top_layer [flow::path final trial_drc.rpt]] unrouted created tapped
flow::step "trial: $unrouted nets unrouted, $created new, $tapped tapped"

# No cell may have moved, changed or gone
lassign $snapshot cells
set moved {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} {
        lappend moved "$name added"
    } elseif {[dict get $cells $name] ne [eco::cell_state $inst]} {
        lappend moved "$name changed"
    }
}
if {[dict size $cells] != [llength [[ord::get_db_block] getInsts]]} { lappend moved "cells removed" }
if {[llength $moved]} { trial::fail "[llength $moved] cells changed, such as [lindex $moved 0]" }

# Check antennas at the full ratio, the routes and the supplies
set antennas [check_antennas -report_file [flow::path final antenna.rpt]]
flow::step "trial: antenna: $antennas violations"
flow::hook checked
flow::check_supplies
set violations [trial::count_lines [flow::path final trial_drc.rpt]]
set markers [trial::count_lines [flow::path final drc.rpt]]

# Extract the changed layout and time it
set ::flow::extract_options [list -ext_model_file [file join $::flow::platform IHP_rcx_patterns.rules]]
flow::hook extract
extract_parasitics {*}$::flow::extract_options
write_spef [file join $::flow::build final.spef]
read_spef [file join $::flow::build final.spef]
set after [trial::corners trial]
set limits_after [trial::limit_violations]
foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -group_path_count 10 -digits 3 > [flow::path final setup_$corner.rpt]
    report_checks -path_delay min -corner $corner -group_path_count 10 -digits 3 > [flow::path final hold_$corner.rpt]
}

# Time the changed pins' paths
set changed_pins {}
foreach line $edits {
    if {[regexp {^pin (\S+)/(\S+) } $line -> inst pin]} { lappend changed_pins [get_pins -quiet $inst/$pin] }
}
foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -through [concat {*}$changed_pins] -group_path_count 10 \
        -digits 3 > [flow::path final trial_setup_$corner.rpt]
    report_checks -path_delay min -corner $corner -through [concat {*}$changed_pins] -group_path_count 10 \
        -digits 3 > [flow::path final trial_hold_$corner.rpt]
}

# Compare the gated change's clock arrival with its group's, and time the paths into and out of the spare
set gated_lines {}
if {[llength $::trial::gated]} {
    lassign $::trial::gated flop register gate
    proc trial::clock_arrival {inst corner} {
        set paths [find_timing_paths -from [get_pins -quiet [$inst getName]/CLK] -path_delay max -corner $corner \
            -group_path_count 1]
        if {![llength $paths]} { trial::fail "no path from [$inst getName] at $corner" }
        get_property [lindex [get_property [lindex $paths 0] points] 0] arrival
    }
    proc trial::worst {args} {
        set paths [find_timing_paths {*}$args -group_path_count 1]
        if {![llength $paths]} { trial::fail "no path $args" }
        get_property [lindex $paths 0] slack
    }
    foreach corner {slow fast} {
        set own [trial::clock_arrival $flop $corner]
        set group [trial::clock_arrival $register $corner]
        lappend gated_lines [format "gated_clock_%s_ns %.3f %.3f %.3f" $corner $own $group [expr {$own - $group}]]
    }
    set pin_d [get_pins -quiet [$flop getName]/D]
    set pin_clock [get_pins -quiet [$flop getName]/CLK]
    lappend gated_lines [format "gated_setup_slow_ns %.3f %.3f" [trial::worst -to $pin_d -path_delay max -corner slow] \
        [trial::worst -from $pin_clock -path_delay max -corner slow]]
    lappend gated_lines [format "gated_hold_fast_ns %.3f %.3f" [trial::worst -to $pin_d -path_delay min -corner fast] \
        [trial::worst -from $pin_clock -path_delay min -corner fast]]
    foreach line $gated_lines { flow::step "trial: $line" }
    foreach corner {slow fast} {
        report_checks -path_delay max -corner $corner -to $pin_d -format full_clock_expanded -digits 3 \
            > [flow::path final gated_setup_$corner.rpt]
        report_checks -path_delay min -corner $corner -to $pin_d -format full_clock_expanded -digits 3 \
            > [flow::path final gated_hold_$corner.rpt]
    }
}

# Count the rerouted nets
set wires_after [trial::wire_signatures]
set rerouted {}
dict for {name data} $wires_after {
    if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $data} { lappend rerouted $name }
}
dict for {name data} $wires_before {
    if {![dict exists $wires_after $name]} { lappend rerouted $name }
}

# Write the hand-off files
write_sdc [file join $::flow::build final.sdc]
write_db [file join $::flow::build final.odb]
write_def [file join $::flow::build final.def]
write_verilog [file join $::flow::build final.v]

# Record the change and the figures
set channel [open [file join $::flow::build changes.txt] w]
puts $channel [join $edits "\n"]
foreach name [lsort $rerouted] { puts $channel "rerouted $name" }
close $channel
set channel [open [file join $::flow::build summary.txt] w]
puts $channel "database $database"
puts $channel "change $change"
puts $channel "cells $cells_before [dict get [flow::cell_counts] cells]"
puts $channel "cells_changed [llength $moved]"
puts $channel "nets_unrouted $unrouted"
puts $channel "nets_created $created"
puts $channel "nets_tapped $tapped"
puts $channel "nets_rerouted [llength $rerouted]"
foreach corner {slow fast} {
    lassign [dict get $before $corner] setup_before hold_before
    lassign [dict get $after $corner] setup_after hold_after
    puts $channel [format "%s_setup_ns %.3f %.3f" $corner $setup_before $setup_after]
    puts $channel [format "%s_hold_ns %.3f %.3f" $corner $hold_before $hold_after]
}
foreach line $gated_lines { puts $channel $line }
puts $channel "limit_violations $limits_before $limits_after"
puts $channel "router_violations $violations"
puts $channel "router_markers $markers"
puts $channel "antenna_violations $antennas"
puts $channel "seconds [expr {[clock seconds] - $started}]"
close $channel
flow::step "trial: [llength $rerouted] nets rerouted, $violations router violations, $markers check markers,\
    $antennas antenna violations, [expr {[clock seconds] - $started}] s"

# Fail on whatever the changed layout misses
set failures {}
foreach corner {slow fast} {
    lassign [dict get $after $corner] setup hold
    if {$setup < 0} { lappend failures [format "setup %.3f ns at %s" $setup $corner] }
    if {$hold < 0} { lappend failures [format "hold %.3f ns at %s" $hold $corner] }
}
if {$violations} { lappend failures "$violations lines of router violations" }
if {$markers} { lappend failures "$markers lines of check markers" }
if {$antennas} { lappend failures "$antennas antenna violations" }
if {$limits_after > $limits_before} { lappend failures "limit violations from $limits_before to $limits_after" }
if {[llength $failures]} { trial::fail [join $failures {, }] }
flow::step "trial: passed"
